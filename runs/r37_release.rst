..
   ----------------------------------------------------------------------------
   r37_release.rst  Release 1.4 sign-off of both blocks
   ----------------------------------------------------------------------------

r37 Release 1.4 sign-off of both blocks
=======================================

1 Runs
------

Release 1.4 is commit 85ab311. A clean clone of it, beside the locked limits
and with an empty build folder, ran ``make -j3 signoff RELEASE=--release``
and ``make -j3 signoff BLOCK=douala_peq_2lane RELEASE=--release`` side by
side, each with 8 threads, while CI and the extra-rules DRC ran beside them.

.. code-block:: text

   SIGNOFF PASS douala_peq: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 4273 s
   SIGNOFF PASS douala_peq_2lane: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 4936 s

The final DEFs have md5 56b61eaf792b1509f931daede0a95971 (``douala_peq``)
and 51c339b2de01105725f4d47cbfa41e35 (``douala_peq_2lane``), equal to those
of the working tree from which the views and recorded figures were made.
``rebuilt`` held the seven committed views of each block equal to the built
ones, the spare view among them, and ``record`` the figures to
``runs/signoff.csv``. ``goals`` passed with the power goals. The release DRC left the kit's
extra rules out. Every own check and failing-input test passed on both
blocks: scan shift through every chain, TopMetal2 spacing, the IR and EM
report, the clock report, utilization of the L, the four-state reset check,
the views' tables, the port traces of all 12 runs of each block equal to the
baseline's, the timing models' corner order and the spare check.

The kit's extra DRC rules ran once on each final layout of the working tree,
with ``signoff run --only drc`` and no ``--release``, each into a folder of
its own:

.. code-block:: text

   douala_peq        PASS  drc  3 of 3 items passed, 2679 s; ran 862 KLayout rules, 0 markers
   douala_peq_2lane  PASS  drc  3 of 3 items passed, 4187 s; ran 862 KLayout rules, 0 markers

``make ci`` passed in 1,498 s on a clean clone of 85ab311 with an empty
HOME, beside the two release runs.

2 Spares
--------

The spare check on the final layouts gave the figures below, with the
planned sites of specification section 12.2.

.. table::

   ====================================  ==============  ====================
   Figure                                ``douala_peq``  ``douala_peq_2lane``
   ====================================  ==============  ====================
   Clusters, whole                       121 of 121      139 of 139
   In lane regions                       10              11 and 10
   In the multiplier region              6               10
   In the input buffer region                            2
   Spare cells                           1,331           1,529
   Share of synthesized cells            3.6%            3.1%
   Share of placed standard cells        2.4%            2.3%
   Spare area, um2 (share)               18,276 (1.9%)   20,962 (1.8%)
   Spare flops, of them sdfrbp_2         121, 15         139, 8
   Worst logic cell to a whole cluster   185.6 um        189.4 um
   Worst control cell                    107.9 um        104.2 um
   Fewest clusters by a control cell     3               3
   Largest cluster side                  37.0 um         41.8 um
   Utilization of the L, final           55.86%          56.04%
   Utilization without the spares        55.50%          55.67%
   ====================================  ==============  ====================

Each core chain holds 1,160 or 1,161 flops in ``douala_peq`` and 1,453 or
1,454 in ``douala_peq_2lane``, against 1,143 or 1,144 and 1,433 or 1,434 in
release 1.3, and the register clock's chain 141. The spare flops per chain
are 23, 11, 15, 19, 14, 16 and 23 in ``douala_peq``, and 22, 7, 13, 19, 12,
30 and 36 in ``douala_peq_2lane``. On the failing inputs the check reported:

.. code-block:: text

   spare_check_fails: cluster 60 deleted (11 cells): caught, clusters by region, clusters whole, control reach missed
   spare_check_fails: spare_0_nand2_0/A untied: caught, inputs tied missed

3 Figures
---------

Sign-off's worst slack in ns per mode and corner; func and bist are equal.

.. table::

   =====  ===============  =======  =======  =======  =======
   Mode   Corner           1 lane   1 lane   2 lanes  2 lanes
                           setup    hold     setup    hold
   =====  ===============  =======  =======  =======  =======
   func   slow_1p08V_125C  +0.439   +0.202   +0.626   +0.262
   func   typ_1p20V_25C    +2.102   +0.168   +2.425   +0.148
   func   fast_1p32V_m40C  +2.673   +0.080   +2.898   +0.083
   shift  slow_1p08V_125C  +12.454  +0.202   +21.052  +0.262
   shift  typ_1p20V_25C    +19.472  +0.168   +24.630  +0.148
   shift  fast_1p32V_m40C  +23.388  +0.080   +26.629  +0.083
   =====  ===============  =======  =======  =======  =======

Release 1.3 (run r32) had +0.351 and +0.677 ns of setup slack at slow and
+0.069 and +0.060 ns of hold slack at fast. The shift setup slack fell from
about 17 ns to 12.5 ns in ``douala_peq`` with the longer scan enable
branches, against a 40 ns period.

The clock report at each corner, in ns, against the targets of 0.40 ns of
register offset, 0.60 ns of bank capture skew and a tree transition of
0.30 ns at slow and 0.20 ns at typical and fast:

.. table::

   ===============  ==========  ==========  ==========  ==========  ==========  ==========
   Corner           1 lane      1 lane      1 lane      2 lanes     2 lanes     2 lanes
                    offset      capture     worst slew  offset      capture     worst slew
   ===============  ==========  ==========  ==========  ==========  ==========  ==========
   slow_1p08V_125C  0.345       0.306       0.254       0.244       0.258       0.241
   typ_1p20V_25C    0.259       0.238       0.197       0.157       0.159       0.156
   fast_1p32V_m40C  0.195       0.192       0.170       0.107       0.112       0.108
   ===============  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.3 gave 0.374 and 0.299 ns of offset, 0.441 and 0.229 ns of
capture skew and 0.218 and 0.244 ns of worst transition at slow.

Power at the typical corner by cell class is in the README. The spare flops
take 0.642 mW in ``douala_peq`` and 0.743 mW in ``douala_peq_2lane``, and
the spare gates and ties under 0.001 mW. The IR and EM report at 1.25 times
each corner's peak gives a worst drop of 0.252% and 0.447% at slow, and a
worst supply cut of 0.652 (VDD Via1) and 0.720 (VDD Via4) of the allowed
density at fast, with the worst wire at 0.346 (VSS Metal1) and 0.323
(VDD Metal1).

The worst data transition per corner, read as in run r34 in mode ``func``
on sign-off's parasitics of the final layouts, against release 1.3:

.. table::

   ======================  =====  ==============  ==============  ====================  ====================
   Corner                  Limit  ``douala_peq``  ``douala_peq``  ``douala_peq_2lane``  ``douala_peq_2lane``
                                  1.3, ns         1.4, ns         1.3, ns               1.4, ns
   ======================  =====  ==============  ==============  ====================  ====================
   slow_1p08V_125C         0.80   1.95            0.71            1.84                  0.57
   typ_1p20V_25C           0.62   1.14            0.42            1.06                  0.38
   fast_1p32V_m40C         0.50   0.65            0.31            0.61                  0.28
   ======================  =====  ==============  ==============  ====================  ====================

Sign-off's electrical check, which also reads the nets that case analysis
holds constant in a mode, passed in every mode and corner of both blocks.
