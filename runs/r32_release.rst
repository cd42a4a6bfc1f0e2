..
   ----------------------------------------------------------------------------
   r32_release.rst  Release 1.3 with far clock loads split
   ----------------------------------------------------------------------------

r32 Release 1.3 with far clock loads split
==========================================

1 Cause and fix
---------------

In run r31 one tree pin of ``douala_peq``, ``clkbuf_leaf_7_clk/A``, stayed
over the specification's clock transition targets (0.316, 0.250 and
0.206 ns against 0.30, 0.20 and 0.20), so the own clock report failed on the
release commit b48284f. The routed round had found three slow leaf inputs
on ``clknet_5_3__f_clk`` and put one buffer halfway between the driver and
the mean of the three. Two of them lie 611 um east of that buffer and
``clkbuf_leaf_7_clk`` 613 um north, so the buffer drove 1,625 um of wire,
longer than the net that it split.

The routed round now groups a net's slow loads by a radius of 150 um and
gives each group its own buffer halfway to the group. On that net two
buffers serve the leaf pair and the single leaf. Only the routed round and
its settings changed (commit 894cbb0), so both blocks were taken from their
routed databases of run r31 through the round again:

.. code-block:: text

   douala_peq        ECO: 10 clock nets split halfway by 16 buffers ...
                     ECO: 396 cells added or resized, 694 nets routed again
                     Routing: 0 violations after the ECO
   douala_peq_2lane  ECO: 3 macro clock pins given a buffer of their own
                     ECO: 17 clock nets split halfway by 18 buffers ...
                     ECO: 528 cells added or resized, 964 nets routed again
                     Routing: 0 violations after the ECO

The worst tree pin at the slow corner fell to 0.218 ns in ``douala_peq``
and is 0.244 ns in ``douala_peq_2lane``, where one net now has two buffers.
The final DEFs have the checksums 22438a58 (``douala_peq``) and 40d982a0
(``douala_peq_2lane``).

2 Sign-off with the kit's extra rules
-------------------------------------

``make -j3 signoff RECORD=--record`` ran on both new layouts side by side,
without ``--release``, so that sign-off's drc check ran the kit's extra
rules, each block into its own output folder. Every check passed but
``rebuilt``, since the committed views were still those of run r31. The
views of this run were then committed with the recorded figures as the
release commit 91be049.

.. code-block:: text

   douala_peq        SIGNOFF FAIL: 29 passed; failed: rebuilt
                     PASS drc  3 of 3 items passed, 3352 s
                               ran 862 KLayout rules, 0 markers
   douala_peq_2lane  SIGNOFF FAIL: 29 passed; failed: rebuilt
                     PASS drc  3 of 3 items passed, 3822 s
                               ran 862 KLayout rules, 0 markers

Every own check and failing-input test passed on both blocks, the clock
report included.

3 Release run
-------------

Release 1.3 is commit 91be049. A clean clone of it, beside the locked limits
and with an empty build folder, ran ``make -j3 signoff RELEASE=--release``
and ``make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release`` side by
side, each with 8 threads. The final DEFs had the checksums above.

.. code-block:: text

   SIGNOFF PASS douala_peq: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3099 s
   SIGNOFF PASS douala_peq_2lane: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 3679 s

``rebuilt`` held the six committed views of each block equal to the built
ones, ``record`` the figures to ``runs/signoff.csv``, and ``goals`` passed
with the power goals. The release DRC left the kit's extra rules out, as
sign-off does for a release of this size. Every own check and failing-input
test passed on both blocks: scan shift through every chain, TopMetal2
spacing, the IR and EM report, the clock report, utilization of the L, the
four-state reset check, the views' tables, and the port traces of all 12
runs of each block equal to the baseline's.

Coverage and mutants are those of run r31, since the RTL and bench did not
change: 98.6% of lines and 97.9% and 98.1% of branches, 29 of 30 and 18 of
20 mutants caught in ``douala_peq`` and 27 of 30 and 20 of 20 in
``douala_peq_2lane``. Each survivor has a proof that it changes no output
(``make survivor-tests``).

``make ci`` passed in 845 s on a clean clone of commit dfb57b4 with an empty
HOME, and in 811 s on a second clone run beside it with a bare PATH, which
took pytest from the distribution.

4 Figures
---------

Sign-off's worst slack in ns per mode and corner; func and bist are equal.

.. table::

   =====  ===============  =======  =======  =======  =======
   Mode   Corner           1 lane   1 lane   2 lanes  2 lanes
                           setup    hold     setup    hold
   =====  ===============  =======  =======  =======  =======
   func   slow_1p08V_125C  +0.351   +0.301   +0.677   +0.268
   func   typ_1p20V_25C    +2.211   +0.173   +2.251   +0.139
   func   fast_1p32V_m40C  +2.740   +0.069   +2.783   +0.060
   shift  slow_1p08V_125C  +16.987  +0.301   +16.823  +0.268
   shift  typ_1p20V_25C    +22.251  +0.172   +22.094  +0.139
   shift  fast_1p32V_m40C  +25.184  +0.069   +25.041  +0.060
   =====  ===============  =======  =======  =======  =======

The clock report at each corner, in ns, against the specification's targets
of 0.40 ns of register offset, 0.60 ns of bank capture skew and a tree
transition of 0.30 ns at slow and 0.20 ns at typical and fast:

.. table::

   ===============  ==========  ==========  ==========  ==========  ==========  ==========
   Corner           1 lane      1 lane      1 lane      2 lanes     2 lanes     2 lanes
                    offset      capture     worst slew  offset      capture     worst slew
   ===============  ==========  ==========  ==========  ==========  ==========  ==========
   slow_1p08V_125C  0.374       0.441       0.218       0.299       0.229       0.244
   typ_1p20V_25C    0.255       0.348       0.179       0.193       0.144       0.161
   fast_1p32V_m40C  0.186       0.278       0.151       0.141       0.093       0.136
   ===============  ==========  ==========  ==========  ==========  ==========  ==========

Power of the sustained peak run at the typical corner by cell class, in mW
(``make power-table``), against run r31:

.. table::

   =============  ==========  ==========  ==========  ==========
   Class          1 lane      1 lane      2 lanes     2 lanes
                  r31         r32         r31         r32
   =============  ==========  ==========  ==========  ==========
   Flops          15.18       15.18       23.72       23.72
   Clock network  7.17        7.24        8.98        8.99
   Combinational  4.13        4.12        8.92        8.92
   Macros         3.42        3.42        6.67        6.67
   Total          29.90       29.97       48.28       48.29
   =============  ==========  ==========  ==========  ==========

The six new midpoint buffers of ``douala_peq`` add 0.07 mW to its clock
network. The lane taps take 1.58 and 4.78 mW and the busy flags under
0.01 mW, as in run r31.

The IR and EM report at 1.25 times each corner's peak gives a worst drop of
0.225% (one lane) and 0.427% (two lanes) at slow, and a worst supply cut of
0.511 and 0.693 of the allowed density at VDD Via4 at fast. The utilization
of the L on the routed DEF is 54.92% and 55.18%.
