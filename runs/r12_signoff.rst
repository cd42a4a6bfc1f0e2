..
   ----------------------------------------------------------------------------
   r12_signoff.rst  First full sign-off and the project's own checks
   ----------------------------------------------------------------------------

r12 First full sign-off
=======================

1 Run
-----

``make signoff RECORD=--record`` ran on the database of r11 after the ECO
round (commit eae58ce for the layout; the scripts' files are unchanged since).
It builds the GDS and the hand-off views, runs ``signoff run`` with every
group, and then the project's own checks with their failing inputs. A clean
clone of the same commit rebuilt ``build/flow/eco.def`` with the same
checksum from ``make gds`` in 90 s on 8 threads.

2 Verdict
---------

The verdict and its figures, from the run's log:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_cycles_per_symbol=24 bench_post_cycles=466 synth_cells=33976
     cell_area_um2=8.6543e+05 wire_length_um=3.6788e+06 power_mw=43.721
     period_ns=8.138 setup_slack_ns=0.49654 hold_slack_ns=0.09315
   SIGNOFF PASS douala_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The checks not listed above passed too. ``record`` wrote the figures to
``runs/signoff.csv``, and later runs are held to them.

The notes that limit what passed are these:

.. code-block:: text

   drc       the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   drc       density was not checked
   drc, lvs  black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   mutants   survivor 107 (control): rtl/peq_mbist.sv:177: 'running && (element == LAST_ELEMENT)' stuck at 0
   power     activity comes from a run without cell delays, so glitch power is left out
   equiv     compared only with scan_en = 0, test_mode = 0

The extra rules passed with 0 markers on the routed layout of r10's netlist
in the west slot, in a separate run of 73 minutes. That run is not of this
layout.

3 Own checks
------------

Each check passed, and each failing-input script made its check fail on
every bad input that it builds.

.. table::

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   Scan shift          8 chains at their lengths (7 of 1,126 or 1,127 on clk, 141
                       on reg_clk), SCAN SHIFT PASS
   TopMetal2 spacing   974 wide shapes, smallest spacing beside a run of over
                       50 um 10.00 um, PASS
   IR and EM at 1.25   drop VDD 3.74 mV (0.312%), VSS 3.55 mV (0.296%); worst
   times peak          cut VDD Via4 at 0.885 of 70% of its limit (over an SRAM),
                       VSS Via1 at 0.804; worst wire VDD Metal1 at 0.321
   Clock report        clk skew 0.412, 0.290, 0.223 ns at slow, typical, fast;
                       insertion 1.500 to 1.912 ns at slow; reg_clk skew 0.033 ns
   Clock slew          worst 0.211 ns at typical on 6 of 11,254 tree pins,
                       0.301 ns at slow on 257; no SDC limit on clock paths
   L utilization       54.13% (0.865 mm2 of cells, 1.897 mm2 of macros, L of
                       5.104 mm2)
   Four-state reset    X CHECK PASS, 0 unknown control outputs in 1,255 cycles
   ==================  ============================================================

The IR and EM report takes sign-off's workload run (``test=workload``, 43.72
mW at typ_1p20V_25C) as peak. The SRAM macros draw 3.27 mW of it, from their
Liberty power models, so the figures over the macros rest on those models.
The worst cut, VDD Via4 at (2959.4, 870.3) um, lies over the symbol buffer.
