..
   ----------------------------------------------------------------------------
   r25_release.rst  Release 1.1 sign-off of both blocks
   ----------------------------------------------------------------------------

r25 Release 1.1 sign-off of both blocks
=======================================

1 Run
-----

Release 1.1 is commit 5a63029. A clean checkout of it, beside the locked
limits, ran ``make -j3 signoff RELEASE=--release`` for ``douala_peq`` and
``make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release`` side by side,
each with its own build folder (``build`` and ``build/2lane``) and 8 threads,
with every time-out doubled (``patience = 2``). Both final DEFs had the same
checksums as those of run r24.

.. code-block:: text

   SIGNOFF PASS douala_peq: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3051 s
   SIGNOFF PASS douala_peq_2lane: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3401 s

The ``lock`` check compared the project's limits with the locked ones, and
``rebuilt`` held the six committed views of each block equal to the built
ones. The gate simulation of the ``busy`` run on each final netlist, which had
timed out in run r24, ended with ``busy: 4096 sets checked of 4096 received``
and ``gatesim 24 of 24 items passed``. ``signoff/pending`` and ``tb/pending``
list nothing.

2 Own checks
------------

Every own check and every failing-input test passed for both blocks. The
table below gives their figures.

.. table::

   ==============================================  ===============  ================
   Check                                           douala_peq       douala_peq_2lane
   ==============================================  ===============  ================
   Scan shift, every chain on the final netlist    pass             pass
   TopMetal2 spacing beside wide lines             10.00 um         10.00 um
   IR and EM report at 1.25 times peak             pass             pass
   Utilization of the L, routed                    53.77%           53.91%
   Four-state reset check                          pass             pass
   Views check, pin order and grid taps            pass             pass
   Failing inputs (scan, clock, L, IR, GDS, views  all caught       all caught
   and the four-state check)
   ==============================================  ===============  ================

3 Clock tree
------------

The table below gives insertion delay (mean register arrival) and skew per
group in ``func`` from ``make clock-report``, in ns.

.. table::

   ==========================  ===============================  ===============================
   Figure                      douala_peq slow / typ / fast     douala_peq_2lane slow / typ / fast
   ==========================  ===============================  ===============================
   Insertion, registers        2.010 / 1.340 / 0.953            1.869 / 1.211 / 0.839
   Skew, other registers       0.565 / 0.405 / 0.299            0.539 / 0.334 / 0.252
   Offset from the mean        0.293 / 0.225 / 0.176            0.279 / 0.186 / 0.144
   Skew, bank capture flops    0.435 / 0.337 / 0.275            0.524 / 0.328 / 0.219
   Worst transition            0.265 / 0.194 / 0.167            0.257 / 0.167 / 0.116
   ==========================  ===============================  ===============================

Both blocks meet the specification's clock targets, but the skew among the
other registers exceeds 0.4 ns at the slow corner in both. In
``douala_peq`` the earliest of them is ``gen_lane[0].u_lane.u_ring.tap_tag[1]``
(1.716 ns), in the lane region of the south leg on a short branch of the
trunk, and the latest ``u_post.u_divider.remainder_q[28]`` (2.282 ns), in
the first bank channel of the east column, which the tree reaches only
around the banks. In ``douala_peq_2lane`` both are result words of the
post-processor, ``u_post.gen_result[21].re_q[14]`` (1.609 ns) and
``u_post.gen_result[3].re_q[6]`` (2.148 ns): each word has a clock gate of
its own and its flops spread over about 500 um between the multiplier and
the first bank channel (run r23).

4 Not checked here
------------------

The DRC of a release run leaves out the kit's extra rules; run r24 ran them
on the same layouts and passed. Density rules and metal fill, the SRAMs'
insides in DRC and LVS, and any chip-level check are left to the chip.
