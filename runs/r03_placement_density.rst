..
   ----------------------------------------------------------------------------
   r03_placement_density.rst  First placements and the density target
   ----------------------------------------------------------------------------

r02 and r03 First placements and the density target
===================================================

1 Runs
------

Both runs take the one-lane netlist through the whole placement flow: the L
floorplan of r01, the power grid, the scan swap, timing-driven global
placement, stitching of the eight chains and detailed placement. Timing is
read at slow_1p08V_125C in ``func`` with ``constraints/func.sdc`` (5% OCV,
0.25 ns setup uncertainty, ideal clocks), scan flops and clock gates in. Hold
is not repaired before the clock tree, so its figure is for information only.

r02 placed at a target density of 0.60 and missed the placed target of
-0.41 ns by 35 ps:

.. code-block:: text

   -0.445 u_regs.main_tap[0]$_DFF_PP1_/Q  gen_lane[0].u_lane.u_filter.part_iq_low[25]$_DFF_P_/D  23 cells
   -0.443 u_post.u_mac.factor_x_q[2][13]$_DFF_P_/Q  u_post.u_mac.partial_low_q[2][30]$_DFF_P_/D  31 cells

The first path started at a configuration register of the register port, at
the west edge, and ended in the lane's filter. The RTL then registered the
lane's configuration inside the lane, which removed that path. r03 raised the
density target to 0.70 on that RTL, which keeps the post-processor's
multiplier stages closer together.

2 Results
---------

The table below gives the placed figures. The routing estimate is the global
placer's share of routing capacity used in the worst 5% of its bins.

.. table::

   ====  =======  ========  ========  ========  =========  ================
   Run   Density  WNS (ns)  TNS (ns)  Hold      Overflow   Routing top 5%
   ====  =======  ========  ========  ========  =========  ================
   r02   0.60     -0.445    -6.040    -0.501    0.0997     1.123 H, 1.052 V
   r03   0.60     -1.766    -40.443   -0.397    0.0990     1.145 H, 1.071 V
   r03   0.70     -0.366    -1.872    -0.466    0.0982     1.109 H, 1.047 V
   r03   0.80     -0.337    -1.887    -0.510    0.0992     1.086 H, 1.100 V
   ====  =======  ========  ========  ========  =========  ================

The flow keeps 0.70. At 0.80 setup gains 29 ps, but the vertical routing
estimate rises by 5%. The r03 trial at 0.60 on the same RTL spread one
multiplier stage of the post-processor, so that two of its nets carried about
0.12 pF with 1.3 ns of slew:

.. code-block:: text

   -1.766 u_post.u_mac.partial_low_q[0][15]$_DFF_P_/Q  u_post.u_mac.product_re_q[41]$_DFF_P_/D  32 cells

3 Open items
------------

* The worst path at 0.70 lies in the post-processor's multiplier, with 41
  cells from ``u_post.u_mac.factor_y_q[2][12]`` to
  ``u_post.u_mac.partial_high_q[2][29]``. The stage meets the target with
  44 ps to spare and has no margin for the clock tree.
* The placed result moves by more than a nanosecond with the density target,
  because no timing repair runs between detailed placement and the report.
* With one lane the south leg holds only burst capture, and the placer leaves
  most of it empty; r06's picture shows the same.
* Routing is not run, so the DRC count is not known.
