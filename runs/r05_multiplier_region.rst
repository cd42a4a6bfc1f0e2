..
   ----------------------------------------------------------------------------
   r05_multiplier_region.rst  Region for the post-processor's multiplier
   ----------------------------------------------------------------------------

r05 Region for the post-processor's multiplier
==============================================

1 Cause
-------

After the post-processor's real products were registered before the complex
sum (commit 50d651c), the placed design of commit 1a5069f missed the target
by 1.6 ns. The failing stage had only 23 cells, but the placer had spread the
multiplier's registers over 1.2 mm, from the post-processor channel to the
link channel (x = 820 to 1,988 um), and weak cells drove nets of 0.17 to
0.20 pF:

.. code-block:: text

   -2.032 u_post.u_mac.factor_y_q[1][8] -> u_post.u_mac.partial_mid_q[1][26]   23 cells
       2  0.174  2.270  2.294  5.555 ^ _28561_/Y (sg13g2_a22oi_1)

A trial with ``repair_design -max_wire_length 400`` after stitching made the
same path worse (-6.45 ns) and was dropped.

2 Fix
-----

Synthesis now keeps ``peq_post_mac`` whole as well, so that every cell of the
multiplier carries its path, and the floorplan holds it in an exclusive
region across the full width of the post-processor channel from the south
edge up, sized from its cell area with scan at a density of 0.45.

.. table::

   =================  ========  ========  =========  ================
   Multiplier region  WNS (ns)  TNS (ns)  Hold (ns)  Routing top 5%
   =================  ========  ========  =========  ================
   none               -2.032    -62.860   -0.517     1.122 H, 1.111 V
   density 0.60       -0.810    -0.936    -0.413     1.429 H, 1.384 V
   density 0.45       -0.446    -3.562    -0.467     1.380 H, 1.379 V
   =================  ========  ========  =========  ================

The flow keeps 0.45. Its worst paths are given below with their cell count.

.. code-block:: text

   -0.446 u_post.operand_j_q[1]  -> u_post.u_mac.b_im_q[15]                          28 cells
   -0.241 gen_lane[0].u_lane.u_filter.symbol_zero -> gen_lane[0].u_lane.u_filter.part_qi_low[25]  38 cells
   -0.149 u_post.u_mac.factor_y_q[1][8] -> u_post.u_mac.partial_mid_q[1][26]          36 cells

At 0.60 the worst path was the symbol buffer's read into its capture flop,
through a select gate that the placer had left away from the macro:

.. code-block:: text

   -0.810 u_capture.gen_lane[0].u_buffer.u_macro/B_DOUT[15] -> u_capture.gen_lane[0].read_word_q[15]  3 cells

3 Open items
------------

* The placed design misses -0.41 ns by 36 ps. The worst path takes the
  post-processor's operand select across the region's edge into the
  multiplier's input registers.
* The region raises the routing estimate of the worst 5% of bins from about
  1.11 to 1.38 of capacity. Global routing has not been run to see whether
  it overflows.
* The symbol buffer's read data leaves about 1.6 ns at the slow corner. Its
  capture flop sits beside the macro, but a select gate in front of it is a
  cell of ``peq_capture``, which carries no path and can be placed away from
  the macro.
