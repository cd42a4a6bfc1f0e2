..
   ----------------------------------------------------------------------------
   r27_eco1_signoff.rst  First sign-off runs of the ECO 1 layouts
   ----------------------------------------------------------------------------

r27 First sign-off runs of the ECO 1 layouts
============================================

1 Runs
------

``make -j3 signoff ECO=eco1`` ran for both blocks side by side from the
working tree, on the layouts of run r26 after the stitch fix. Both runs were
stopped in the DRC with the kit's extra rules, once the other checks had
reported, because the clock check had failed. Every check but ``clocks`` and
``electrical`` passed on both blocks, ``rebuilt`` aside, which had no
committed views yet.

.. code-block:: text

   douala_peq_eco1
   FAIL  clocks       21 of 24 items passed, 322 s
           fail slew/func/typ_1p20V_25C: 296.11 ps (at most 150), u_regs.drops_cut_q[2]$_DFFE_PP0P_/CLK; 26 of 8063 pins over
   PASS  gatesim      24 of 24 items passed, 1998 s
   douala_peq_2lane_eco1
   FAIL  electrical   19 of 28 items passed, 453 s
           fail fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_leaf_51_clk/X 20 (at most 8), clkbuf_leaf_173_clk/X 12 (at most 8)
   FAIL  clocks       21 of 24 items passed, 956 s
           fail slew/func/typ_1p20V_25C: 451.72 ps (at most 150), u_peq.u_capture.burst_chan_q[1]$_DFFE_PP0P_/CLK; 56 of 10015 pins over
   PASS  gatesim      24 of 24 items passed, 2193 s

2 Cause and fix
---------------

The import chose each new flop's clock leaf before placement, as the nearest
leaf with fewer sinks than the tree's cluster size of 8, or else the nearest.
Nearly every leaf drives 8 sinks (924 of 1,418 leaves of the two-lane block),
so new flops were clocked from leaves up to 980 um away, and one leaf took
12 new flops. After placement each new flop now joins a leaf with room
within 60 um of its driver, or else a new leaf cell, a copy of the nearest
leaf driver whose input net has room (no such input net drives 8), fed from
that net. 19 and 20 flops joined leaves and 16 got new leaf cells in each
block. The 16 cells are listed among the frozen check's exceptions.

.. table::

   ===========================================  ==================  ==================
   Check on the layout after the fix            ``douala_peq``      ``douala_peq_2lane``
   ===========================================  ==================  ==================
   ``clocks``                                   24 of 24            24 of 24
   ``electrical``                                                   28 of 28
   ``slack``, setup and hold                    +0.179, +0.081 ns   +0.235, +0.083 ns
   ``frozen``                                                       11 of 11
   ``drc``, without the extra rules                                 3 of 3, 706 s
   ``goals`` of the ECO                                             5 of 5
   ===========================================  ==================  ==================

The figures above came from ``signoff run --only`` on the same layouts, with
copies of the configurations that named them. The faults of both
configurations first failed because they named ``bench:test=tags``, an item
that does not exist. Named ``bench:run/test=tags`` they passed on both blocks:
release 1.1's RTL stops at its ID check, and its logic with the ECO's ID at
the cut cases (``register 00a reads 00000000, expected 00000001``).

``make ci`` passed on a clean clone of commit 5590925 with an empty HOME in
2,666 s, niced beside the two sign-off runs of section 1.

3 Not run
---------

The DRC with the kit's extra rules was not run on the final layouts. The
release run r28 runs the DRC at the release bars, which leave them out.
