..
   ----------------------------------------------------------------------------
   r41_signoff.rst  Release 1.6 layouts and their sign-off
   ----------------------------------------------------------------------------

r41 Release 1.6 layouts and their sign-off
==========================================

1 Runs
------

Release 1.5's RTL had three faults: a first symbol held through a requested
sequence was decided when the sequence ended, so a busy modem could get a
second set; the register port was refused the store for the whole drain, so
a MAC that held ``coef_ready`` low blocked every register access; and a
burst's hand-off waited for the second symbol of the next burst on its lane.
Each was mended in the RTL with a bench case that fails on release 1.5's
RTL, and mode ``shift`` was made to time the register port's paths between
``clk`` and ``reg_clk`` for scan capture. A metal-only change could not carry
the lane's new state, so both blocks were built again from synthesis, with
ECO 2's patch folded into the RTL.

``make gds views grid-report`` built both blocks side by side from the RTL of
commit 5d27717 with 8 threads each. The final databases were written within
4 minutes of the start, and the grid reports, after the power runs at three
corners, after 26 and 31 minutes. ``make
committed-views`` wrote the views, and ``make signoff RECORD=--record`` then
ran sign-off and every own check on both blocks side by side, with the tree
of commit da9614d. Sign-off ran without the release bars, so DRC took the
kit's extra rules too.

.. code-block:: text

   SIGNOFF PASS douala_peq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS douala_peq_2lane: 30 passed; not applicable: frozen, levels, faults, record

The record was written by this run, so ``record`` had nothing to compare.
``drc`` took 2,977 s and 3,949 s, and ``gatesim`` 2,418 s and 3,076 s. Every
own check and failing-input test passed on both blocks. The faults of the
next section were added after this run and tried with ``signoff run --only
bench,faults`` on both blocks, 3 of 3 caught each.

2 Function
----------

The faults put release 1.5's code back in a copy of the RTL, one at a time,
and each failed the run that holds its cases:

.. code-block:: text

   held_symbol_decided_at_release  BENCH FAIL busy at 12023400.000 ns, cycle 1477439: DROPS_BUSY reads 00000200
                                   after INIT, expected 00000201: the first symbol of busy modem 405 held through INIT
                                   was not dropped
   store_shut_while_draining       BENCH FAIL store_access at 740142.962 ns, cycle 90949: STORE_DATA read in an INIT
                                   drain: no reg_ack within 528 cycles while coef_ready stays low, so the register
                                   port waits for the MAC
   handoff_waits_for_next_sender   BENCH FAIL lanes at 2679298.154 ns, cycle 329233: no set of modem 338 (burst
                                   1249) within 1029 cycles of its first symbol: its hand-off waits for a second
                                   symbol of the stopped burst 1251, sent 430 edges after it

The ``tags`` run's store read in a drain had asserted that the read waits
for the sequence, and now asserts that it is answered with the stored set
within 256 cycles of the ``CONTROL`` request. Sign-off's bench gave these
waits in both blocks:

.. table::

   ==================================================  ==========  ==============  ====================
   Read                                                Bound       ``douala_peq``  ``douala_peq_2lane``
   ==================================================  ==========  ==============  ====================
   ``STORE_DATA`` in a drain, from ``CONTROL``         256         57 to 58        57 to 58
   ``STORE_DATA`` while the MAC stalls, from request   528         29              28
   ``STATUS``, ``CONTROL`` after it                    28          20 to 21        21
   ``STATUS`` after ``reg_rst_n`` cut such a read      538         28 to 29        28 to 29
   ==================================================  ==========  ==============  ====================

Port traces were made again from the RTL of commit 5d27717. With the same
bench, release 1.5's RTL (commit 1224ef7) gave equal traces in 8 of 12 runs
of each block. The first differences of the other four lie in the cases
above: ``busy`` at the ``DROPS_BUSY`` read, ``lanes`` at the symbol of the
stopped burst, ``store_access`` at the first store read in a drain, and
``tags`` at its store read in a drain.

Coverage, by the design's own bench, was 98.7% of lines and 98.3% of
branches in both blocks. Mutants caught were 29 of 30 and 19 of 20 control
in ``douala_peq``, and 27 of 30 and 19 of 20 in ``douala_peq_2lane``, with
the extra bench. Two survivors were new. ``douala_peq``'s 103,
``address_repeat`` of the lane without its reset, is rewritten at every edge
from a term that is low in reset. ``douala_peq_2lane``'s 108,
``ring_repeat`` stuck at 0, applies a repeated pass's error twice, which
only ``MAIN_TAP`` 0 shows. The bench cases of the repeated pass were added
after this run for it.

3 Scan capture timing
---------------------

Mode shift no longer sources the crossings' exceptions, and the flow's
constraints keep the crossings' hold checks, so the flow repaired their
hold. The query ``runs/r41_capture_hold.tcl`` timed each crossing group of
the sign-off netlist in mode shift at the fast corner, with the sign-off's
parasitics:

.. table::

   ================  =========  ==============  ====================
   Group             Flops      ``douala_peq``  ``douala_peq_2lane``
   ================  =========  ==============  ====================
   Request toggle    1          +0.496 ns       +0.380 ns
   Port ready        1          +0.477 ns       +0.353 ns
   Held command      45         +0.295 ns       +0.230 ns
   Core ready        1          +0.817 ns       +0.915 ns
   Done toggle       1          +0.811 ns       +0.976 ns
   Read data         32         +0.861 ns       +0.847 ns
   ================  =========  ==============  ====================

The first three groups are launched on ``reg_clk`` and captured on ``clk``,
whose registers the tree reaches 0.68 ns (one lane) and 0.60 ns (two
lanes) later on average at the fast corner. Release 1.5's layouts were not timed this way here. Sign-off's
``constrained``, ``exceptions`` and ``crossings`` checks passed with mode
shift free of crossing exceptions.

4 Figures
---------

.. table::

   ========================================  ==============  ====================
   Figure                                    ``douala_peq``  ``douala_peq_2lane``
   ========================================  ==============  ====================
   Synthesized cells                         37,142          49,613
   Setup slack, slow, func and bist          +0.458 ns       +0.490 ns
   Setup slack, slow, shift                  +20.165 ns      +21.752 ns
   Hold slack, fast, every mode              +0.075 ns       +0.083 ns
   Power, sustained peak run, typical        31.71 mW        49.83 mW
   IR drop at 1.25 times peak, worst         0.222%          0.443%
   Supply cut ratio, worst                   0.685           0.715
   Register offset, bank capture skew        0.321, 0.425    0.308, 0.235
   Clock transition, slow and typical        0.265, 0.168    0.273, 0.176
   Utilization of the L                      55.65%          55.98%
   Spare clusters, all free                  124             135
   ========================================  ==============  ====================

Nothing failed and nothing was left out of this run.
