..
   ----------------------------------------------------------------------------
   r06_outline_update.rst  Outline for the grown RTL and the CI flow run
   ----------------------------------------------------------------------------

r06 Outline for the grown RTL and the CI flow run
=================================================

1 Outline
---------

At commit 9037799 the one-lane netlist has 33,989 cells, of which 32,567 are
logic cells, and 8,028 registers. The r05 outline then gave 54.1% of the L at
placement, outside the floorplan check's 52 +- 2%. The floorplan stage's
derivation asked for a height of 2,011.2 um, so the outline became
3,045.6 x 2,010.96 um (266 rows of 7.56 um), with a notch of
1,015.2 x 1,005.48 um and an L of 5.104 mm2.

.. table::

   ==========================  ============  ============
   Figure                      r05           r06
   ==========================  ============  ============
   Height (um)                 1,995.84      2,010.96
   Cells with scan (um2)       741,565       756,853
   L utilization, floorplan    52.4%         52.0%
   L utilization, placed       54.1%         53.4%
   ==========================  ============  ============

2 Lane region
-------------

The lane pattern also matched the capture unit's per-lane registers
(``u_capture.gen_lane[0].*``), which were held in the lane region, far from
the rest of capture at the inner corner:

.. code-block:: text

   -0.901 u_capture.gen_lane[0].compare_value_q -> u_capture.gen_lane[0].error_q   6 cells

The pattern now matches the top's lane instances alone (``gen_lane?0?.*``).

.. table::

   ===================  ========  ========  =========  ================
   Lane pattern         WNS (ns)  TNS (ns)  Hold (ns)  Routing top 5%
   ===================  ========  ========  =========  ================
   ``*lane?0?.*``       -0.901    -4.606    -0.385     1.341 H, 1.587 V
   ``gen_lane?0?.*``    -0.440    -3.108    -0.407     1.351 H, 1.540 V
   ===================  ========  ========  =========  ================

The worst paths now end at the store's capture flops, one to three cells
after a bank's read data:

.. code-block:: text

   -0.440 u_store.gen_bank[1].u_bank.u_macro/A_DOUT[47] -> u_store.gen_channel[0].u_channel.gen_capture[1].word_q[47]  3 cells
   -0.286 gen_lane[0].u_lane.u_filter.part_qq_low[0] -> gen_lane[0].u_lane.u_filter.product_i[30]                      47 cells

3 CI flow
---------

On the r05 database (commit 1a5069f), ``make ci-flow`` ran from synthesis
to the equivalence check in 814 s on 8 threads and failed there. The placed
netlist was proved equal to the synthesized one, register by register, in
seconds. The proof of the synthesized netlist against the RTL ended without
an answer after its 900 s budget (``INCONCLUSIVE``, 35,890 compare points not
decided), so the sign-off early run and the floorplan checks did not run
inside that ``ci-flow``. Run on their own on the r06 database, ``signoff run
--early build/flow/dpl.def`` gave SIGNOFF PARTIAL with lock, constrained, sdc
and exceptions passed, the floorplan check passed, and both failure
demonstrations caught every broken input.
