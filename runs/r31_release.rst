..
   ----------------------------------------------------------------------------
   r31_release.rst  Release 1.3 sign-off of both blocks
   ----------------------------------------------------------------------------

r31 Release 1.3 sign-off of both blocks
=======================================

1 Runs
------

Release 1.3 is commit b48284f. A clean clone of it, beside the locked limits
and with an empty build folder, ran ``make -j3 signoff RELEASE=--release``
and ``make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release`` side by
side, each with 8 threads.

.. code-block:: text

   SIGNOFF PASS douala_peq: 31 passed; not applicable: frozen, levels, faults
   exit 2 after 3986 s        (own checks: clock-report and clock-report-fails failed)
   SIGNOFF PASS douala_peq_2lane: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 4811 s

``lock`` compared the project with the locked files, ``rebuilt`` held the
six committed views of each block equal to the built ones, ``goals`` passed
with the power goals, and ``record`` held the figures to
``runs/signoff.csv``. The release DRC ran 590 rules of the kit's deck with no
marker. The own checks passed on both blocks: scan shift through every chain
(seven clk chains of 1,143 or 1,144 flops in ``douala_peq`` and 1,433 or 1,434 in
``douala_peq_2lane``, and a reg_clk chain of 141), TopMetal2 spacing, the IR and EM report, utilization of
the L, the four-state reset check, the views' tables and the port traces of
all 12 runs, with every failing-input test caught. The clock report passed
on ``douala_peq_2lane`` and failed on ``douala_peq`` on one tree pin,
``clkbuf_leaf_7_clk/A`` at 0.316, 0.250 and 0.206 ns against 0.30, 0.20 and
0.20 ns, so its failing-input test, which first needs the report to pass on
the layout as built, counted 5 of 6 cases.

The final DEFs had the checksums of run r30's last layouts (0d1716c9 for
``douala_peq`` and a4999249 for ``douala_peq_2lane``), from which the
committed views and recorded figures were made.

The kit's extra DRC rules ran once on each final layout, with ``signoff run
--only drc`` and no ``--release``, each into a folder of its own:

.. code-block:: text

   douala_peq        PASS  drc  3 of 3 items passed, 3707 s; ran 862 KLayout rules, 0 markers
   douala_peq_2lane  not finished: started with -j 2 beside the release runs;
                     its base decks had passed and the maximal deck had run
                     for over an hour on one core when this record was written

``make ci`` passed in 1,078 s on a clean clone of commit d2030f4, whose
design and flow files equal the release's, with an empty HOME, while two
other runs shared the machine.

2 Power
-------

The table below gives the sustained peak run's power by unit at the typical
corner in mW, before (run r29, the baseline) and after, from ``make
power-table``. The clock tree's buffers and logic that synthesis names at
the top level count under others.

.. table::

   ============  ==========  ==========  ==========  ==========
   Unit          1 lane      1 lane      2 lanes     2 lanes
                 base (r29)  1.3         base (r29)  1.3
   ============  ==========  ==========  ==========  ==========
   lane 0        11.76       7.58        14.08       9.77
   lane 1        n/a         n/a         14.17       9.92
   capture       7.13        4.46        10.73       7.88
   post          8.92        7.14        8.91        7.21
   store         1.88        1.33        1.82        1.34
   sequencer     0.40        0.19        0.39        0.21
   regs          1.30        0.41        1.30        0.41
   mbist         0.27        0.27        0.27        0.27
   others        10.91       8.53        14.29       11.27
   total         42.57       29.90       65.96       48.28
   ============  ==========  ==========  ==========  ==========

The named register groups, flops only, in mW:

.. table::

   ===========================  ==========  ==========  ==========  ==========
   Group                        1 lane      1 lane      2 lanes     2 lanes
                                base (r29)  1.3         base (r29)  1.3
   ===========================  ==========  ==========  ==========  ==========
   lane taps                    5.94        1.58        13.71       4.78
   busy flags                   2.63        0.00        2.63        0.00
   multiply-accumulate          5.21        4.90        5.23        4.88
   divider                      0.41        0.06        0.41        0.06
   store commands               0.39        0.02        0.39        0.02
   merge word and beat          0.75        0.05        0.75        0.04
   register counters            0.50        0.00        0.50        0.00
   ===========================  ==========  ==========  ==========  ==========

The lane taps count 960 flops a lane in the baseline, and 1,040 in release
1.3 with the head and update registers. The power at the slow and fast
corners was 24.76 and 36.73 mW (one lane) and 40.40 and 59.48 mW (two
lanes).

3 Timing, clocks and grid
-------------------------

Sign-off's worst slack in ns per mode and corner; func and bist are equal.

.. table::

   =====  ===============  =======  =======  =======  =======
   Mode   Corner           1 lane   1 lane   2 lanes  2 lanes
                           setup    hold     setup    hold
   =====  ===============  =======  =======  =======  =======
   func   slow_1p08V_125C  +0.343   +0.290   +0.677   +0.213
   func   typ_1p20V_25C    +2.208   +0.173   +2.251   +0.106
   func   fast_1p32V_m40C  +2.740   +0.073   +2.782   +0.042
   shift  slow_1p08V_125C  +16.974  +0.290   +16.823  +0.213
   shift  typ_1p20V_25C    +22.244  +0.173   +22.094  +0.106
   shift  fast_1p32V_m40C  +25.180  +0.073   +25.041  +0.042
   =====  ===============  =======  =======  =======  =======

The update loop of the tap words, from the update register through the
add, saturation and unity select to the words, is not among the 20 worst
setup paths of ``douala_peq`` at the slow corner in the flow's routed timing
of the final database. The worst there run from the store's ``rs_stage_q``
into a channel's tap select (+0.340 ns), into the lane filter's products and
through the post-processor's multiplier, and from the banks to their
capture flops.

The clock report at the slow corner gives the registers' offset from the
clk mean as 0.382 ns (one lane) and 0.307 ns (two lanes) against 0.40, the
bank capture skew as 0.440 and 0.229 ns against 0.60, and the 64 busy-group
gates' subtrees within 0.007 ns inside a group. Release 1.2 had 0.298 and
0.275 ns of offset and 0.439 and 0.525 ns of capture skew (run r28). One
tree pin of ``douala_peq`` misses the tree transition target at every corner
(run r30).

The IR and EM report at 1.25 times each corner's peak gives a worst drop of
0.224% and 0.427% and a worst supply cut at 0.510 and 0.693 of the allowed
density, both at VDD Via4 at the fast corner, against 0.716 and 0.924 in
release 1.2.
