..
   ----------------------------------------------------------------------------
   r19_signoff.rst  Full sign-off after the closure round
   ----------------------------------------------------------------------------

r19 Full sign-off after the closure round
=========================================

1 Run
-----

``make signoff RECORD=--record`` ran on the layout that the flow of commit
3adae4e builds, with the findings of runs/ r14 to r18 in it. It built the
GDS, the hand-off views and the per-corner IR runs, ran ``signoff run`` with
every group and then the project's own checks with their failing inputs. It
took 37 minutes on 8 threads, 32 of them in the DRC. ``record`` wrote the
figures to runs/signoff.csv.

2 Verdict
---------

The verdict and its figures, from the run's log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  goals        3 of 3 items passed
   figures: bench_cycles_per_symbol=24 bench_post_cycles=466 synth_cells=33976
     die_area_um2=6.1246e+06 cell_area_um2=8.5535e+05 wire_length_um=3.5575e+06
     power_mw=43.865 setup_slack_ns=0.55622 hold_slack_ns=0.096838
   SIGNOFF PASS douala_peq: 30 passed; not applicable: frozen, levels, faults, record

``record`` counts as not applicable in a run that writes it. Every own check
passed but the clock report's failing inputs, which still ran the report
without the routed SPEF that it now reads; that script was mended at commit
9853775 and then passed 5 of 5 cases on this database.

3 Slack per mode and corner
---------------------------

The table below gives sign-off's worst setup and hold slack in ns. The
``bist`` mode times the same paths as ``func``.

.. table::

   =====  ===============  ========  ========
   Mode   Corner           Setup     Hold
   =====  ===============  ========  ========
   func   slow_1p08V_125C  +0.556    +0.287
   func   typ_1p20V_25C    +2.145    +0.171
   func   fast_1p32V_m40C  +2.709    +0.097
   shift  slow_1p08V_125C  +15.617   +0.287
   shift  typ_1p20V_25C    +21.472   +0.171
   shift  fast_1p32V_m40C  +24.701   +0.097
   bist   slow_1p08V_125C  +0.556    +0.287
   bist   typ_1p20V_25C    +2.145    +0.171
   bist   fast_1p32V_m40C  +2.709    +0.097
   =====  ===============  ========  ========

The worst setup path at slow is bank 4's read data into its capture flop,
and the worst shift setup path is ``scan_en`` to the filter's registers.

4 Own checks
------------

The table below gives the own checks' figures from the same run.

.. table::

   =========================================  ==================================================
   Check                                      Result
   =========================================  ==================================================
   Clock skew, registers, slow/typ/fast       0.532, 0.356, 0.243 ns against 0.60, 0.40, 0.30
   Clock skew, bank capture, slow/typ/fast    0.501, 0.316, 0.214 ns against 0.60, 0.40, 0.30
   Clock transition, slow/typ/fast            0.240, 0.184, 0.156 ns against 0.30, 0.20, 0.20
   IR drop per rail, worst corner             0.319% at fast_1p32V_m40C against 2%
   Current density, worst cut                 VDD Via4, 0.725 of 70% of the limit, fast corner
   TopMetal2 spacing beside wide lines        10.00 um against 5 um
   Utilization of the L                       53.94%
   Scan shift, 8 chains, final netlist        pass
   Four-state reset check                     pass
   Views complete, grid report taps           pass
   =========================================  ==================================================

5 Not checked
-------------

DRC ran the kit's main and extra rules without density, since the layout has
filler cells but no metal fill. The SRAM macros are the kit's black boxes in
DRC and LVS. Power and the IR figures rest on the SRAM power models for the
macros' share (3.27 mW of 43.87 mW at typical).
