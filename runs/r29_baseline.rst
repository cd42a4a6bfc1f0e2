..
   ----------------------------------------------------------------------------
   r29_baseline.rst  Baseline respin of release 1.2's function
   ----------------------------------------------------------------------------

r29 Baseline respin of release 1.2's function
=============================================

1 Run
-----

Commit c336028 holds ECO 1's changes in the RTL, testbench and cases, and no
power change. A separate checkout of it ran ``make gds ir-em-report`` for
each block, side by side with 8 threads each, through the release's flow
from synthesis to GDS. The IR and EM report runs sign-off's ``power`` and
``ir`` checks once per corner over the sustained peak run. This layout is
the like-for-like base of each power measure of release 1.3, beside run
r28's figures of the ECO'd databases.

The flow's own timing of the final databases was as follows.

.. code-block:: text

   douala_peq        slow setup WNS 0.528, hold WNS 0.192; fast setup WNS 2.677, hold WNS 0.032
   douala_peq_2lane  slow setup WNS 0.246, hold WNS 0.212; fast setup WNS 2.759, hold WNS -0.016

Sign-off's timing checks were not run on the baseline, which serves for
power only.

2 Power
-------

The table below gives the sustained peak run's power in mW at each corner.

.. table::

   ===============  ===================  ==================  ==========================  =========================
   Corner           ``douala_peq`` r28   ``douala_peq`` r29  ``douala_peq_2lane`` r28    ``douala_peq_2lane`` r29
   ===============  ===================  ==================  ==========================  =========================
   slow_1p08V_125C  n/a                  34.85               n/a                         54.53
   typ_1p20V_25C    43.06                42.57               65.71                       65.96
   fast_1p32V_m40C  n/a                  52.25               n/a                         81.13
   ===============  ===================  ==================  ==========================  =========================

Run r28's figures at the slow and fast corners are in its own IR and EM
report and were not copied here. The typical figures agree within 1.2%.

The table below splits the typical corner's power by cell class, in mW,
from sign-off's per-instance report by ``scripts/power_table.py`` (``make
power-table``). Its class totals equal sign-off's own figures of the runs.

.. table::

   ==============  ===================  ==================  ==========================  =========================
   Class           ``douala_peq`` r28   ``douala_peq`` r29  ``douala_peq_2lane`` r28    ``douala_peq_2lane`` r29
   ==============  ===================  ==================  ==========================  =========================
   flops           25.75                25.78               38.83                       38.91
   clock network   10.12                9.68                12.32                       12.36
   combinational   3.77                 3.70                7.89                        8.02
   macros          3.41                 3.42                6.67                        6.67
   total           43.06                42.57               65.71                       65.96
   ==============  ===================  ==================  ==========================  =========================

The next table gives the baseline's power by unit at the typical corner, in
mW. The tree's buffers and the logic that synthesis names at the top level
count under others.

.. table::

   ============  ==============  ====================
   Unit          ``douala_peq``  ``douala_peq_2lane``
   ============  ==============  ====================
   lane 0        11.76           14.08
   lane 1        n/a             14.17
   capture       7.13            10.73
   post          8.92            8.91
   store         1.88            1.82
   sequencer     0.40            0.39
   regs          1.30            1.30
   mbist         0.27            0.27
   others        10.91           14.29
   ============  ==============  ====================

The register groups that section 11 of the specification acts on are
listed below, flops only, in mW at the typical corner.

.. table::

   ==========================  ==============  ====================
   Group                       ``douala_peq``  ``douala_peq_2lane``
   ==========================  ==============  ====================
   lane taps (960 a lane)      5.94            13.71
   tap ring unit, all flops    7.38            16.76
   busy flags (512)            2.63            2.63
   multiply-accumulate (888)   5.21            5.23
   ==========================  ==============  ====================

The tap ring unit holds 1,279 flops a lane, against the 1,158 that section
11 of the architecture counts. The per-instance report was read for the
register set that gives 1,158 and none was found, so this record counts the
whole unit and, apart, the 960 tap flops.

3 IR drop and current density
-----------------------------

The figures below come from the IR and EM report at 1.25 times each
corner's peak.

.. code-block:: text

   douala_peq        worst drop 0.293% (fast), worst wire VSS Metal1 0.319, worst via VDD Via4 0.699 (fast)
   douala_peq_2lane  worst drop 0.589% (slow), worst wire VSS Metal1 0.579, worst via VDD Via4 0.955 (fast)

The two-lane block's worst via stands at 0.955 of the allowed density in the
baseline, against 0.924 in release 1.2.

4 Floorplan
-----------

The floorplan stage put the starting utilization of the L at 52.2% on both
blocks (cells with scan 0.764 and 0.971 mm2).
