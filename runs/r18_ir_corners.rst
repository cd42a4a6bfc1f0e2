..
   ----------------------------------------------------------------------------
   r18_ir_corners.rst  IR and EM at every corner, buffer straps doubled
   ----------------------------------------------------------------------------

r18 IR and EM at every corner
=============================

1 Cause
-------

The IR and EM report scaled one sign-off run at the typical corner, while the
specification's targets stand at the slow corner and the rail current is
highest where the supply is highest. Sign-off's power and ir checks were run
at each corner on the r13 layout and judged at 1.25 times peak:

.. code-block:: text

   Corner           Power mW  mA per rail  Worst drop  Worst via ratio
   slow_1p08V_125C  35.92     41.58        0.317%      0.829 VDD Via4
   typ_1p20V_25C    43.63     45.45        0.314%      0.901 VDD Via4
   fast_1p32V_m40C  53.50     50.67        0.316%      1.019 VDD Via4, missed

The fast corner bounds the current density. The worst cut array is
via4_5_4420_2000_4_9 (36 cuts) at (2959.4, 870.3) um, where the lowest Metal5
strap crosses a VDD pin of the symbol buffer: 0.0103 mA per cut, 0.285 mA/um2
against 0.280 allowed. The drop in percent of the supply is about the same at
every corner.

2 Fix
-----

The report now reads one run per corner, gives every corner's figures, names
the corner of highest rail current and drop, and fails on a miss at any
corner. For the cut array, the buffer's macro grid was changed in a copy of
the flow and judged at the fast corner:

.. table::

   ==========================================  ================  ================
   Buffer's Metal5 straps                      Via4 arrays       VDD Via4 ratio
   ==========================================  ================  ================
   2 um every 30 um (r13)                      4 x 9             1.019
   3 um every 30 um                            6 x 9             0.946
   4 um every 30 um                            8 x 9             1.143
   2 um, a second set between the first        4 x 9, twice      0.725
   ==========================================  ================  ================

Wider straps drew more current through the buffer's Metal4 pins (the sum of
its Via4 currents rose from 4.22 to 5.73 mA while its power stayed at
4.18 mW), so the worst cut gained little or lost. A second set of 2 um
straps between the first, with the first unchanged, gives each pin twice the
crossings, one of them nearer the macro's lower edge, where the solver puts
its current. That set is now in the grid. Routing and timing were unchanged
by it (+0.556 ns setup, +0.094 ns hold in the flow's routed timing).

3 Results
---------

``make ir-em-report`` on the layout of runs/ r19:

.. code-block:: text

   Corner           Power mW  VDD mA  VDD drop %  VSS drop %  Worst wire         Worst via
   slow_1p08V_125C  36.12     41.80   0.319       0.295       0.267 VSS Metal1   0.591 VDD Via4
   typ_1p20V_25C    43.87     45.69   0.314       0.290       0.289 VSS Metal1   0.643 VDD Via4
   fast_1p32V_m40C  53.78     50.93   0.319       0.295       0.321 VSS Metal1   0.725 VDD Via4
   The rail current and the drop in percent of the supply are highest at
   fast_1p32V_m40C, which bounds the grid.
   IR and EM report: PASS

The solver gives the buffer's VDD pins about 4.2 mA, more than its own power
at 1.32 V accounts for (3.2 mA), so some grid current passes through the
macro's pins. That was not explained further. The SRAM macros' share rests on
their power models.
