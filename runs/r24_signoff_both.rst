..
   ----------------------------------------------------------------------------
   r24_signoff_both.rst  Sign-off of both blocks after the hand-off fix
   ----------------------------------------------------------------------------

r24 Sign-off of both blocks after the hand-off fix
==================================================

1 Cause
-------

The two-lane bench's hand-off order cases failed (review row V1): with two
lanes, 22 of 510 order pairs of the ``lanes`` run left out of finishing
order, because a lane's next burst joined the hand-off queue only when the
lane's grant for the burst before was released. The RTL was fixed at that
cause (commit d56ef0a), which changes ``douala_peq`` too, so both blocks were
built again (run r23) and signed off from the same working tree with
``make signoff RECORD=--record``, side by side on 8 threads each. Power and
the IR and EM report now take the sustained run as their workload, in place
of the throughput run.

2 Result
--------

``douala_peq`` gave ``SIGNOFF PASS douala_peq: 30 passed; not applicable:
frozen, levels, faults, record``. ``douala_peq_2lane`` gave ``SIGNOFF FAIL
douala_peq_2lane (not signed off): 29 passed; failed: gatesim``, with this
item:

.. code-block:: text

   fail final/test=busy: fails from seed1, seed2, seed3: no verdict after 20 minutes

The ``busy`` run had just been lengthened to count 4,096 kept bursts (about
1.5 million cycles), to catch a mutant of the burst counter. On the final
netlist, with two sign-offs and their deck runs loading the machine to about
27, its simulation ran past the 20-minute time-out; ``douala_peq``'s passed
in 16 minutes. Run alone, the same simulation of ``douala_peq_2lane`` passed
in 13 minutes (``busy: 4096 sets checked of 4096 received ... 0 errors``).
Both configurations now double every time-out (``patience = 2``), and run r25
repeats the sign-off.

The table below gives the main figures of run r24.

.. table::

   ==========================================  ===============  ================
   Figure                                      douala_peq       douala_peq_2lane
   ==========================================  ===============  ================
   Synthesized cells                           34,157           44,527
   Setup slack, func and bist, slow (ns)       +0.279           +0.264
   Setup slack, shift, slow (ns)               +13.350          +16.912
   Hold slack, every mode, fast (ns)           +0.085           +0.083
   Hold slack, every mode, slow (ns)           +0.236           +0.293
   Clock-pin slew at typical (ps)              134              112
   Cycles per symbol, workload run             24.00            23.92
   Cycles per symbol, sustained run            24.00            24.00
   Post-processor duty, sustained run          97.08%           99.57%
   Cycles per symbol, 32-symbol bursts         24.00            29.13
   Power, sustained run, typical (mW)          42.67            65.32
   Static IR drop at peak, typical             0.242%           0.452%
   Mutants, all and control                    100%, 100%       96.7%, 100%
   Line and branch coverage                    98.8%, 98.2%     98.8%, 98.4%
   Router violations, DRC, LVS                 0, pass, pass    0, pass, pass
   ==========================================  ===============  ================

``douala_peq``'s setup slack at the slow corner is 0.277 ns less than in
release 1.0 (+0.556 ns, run r19), on a new layout of the changed netlist,
and its power at typical is 42.67 mW on the sustained run against 43.87 mW
on the throughput run of release 1.0.

3 Not checked here
------------------

The project's own checks of the final layouts were stopped when the
configurations changed. By then the scan shift of both blocks and
``douala_peq``'s TopMetal2 spacing (10.00 um) had passed; run r25 runs every
one of them on both blocks. The IR and EM reports at every corner
and the views were built before this run, from the same layouts and
workload, and are committed in ``views/``.
