..
   ----------------------------------------------------------------------------
   r04_current_rtl.rst  Placed timing after the multiplier split
   ----------------------------------------------------------------------------

r04 Placed timing after the multiplier split
============================================

1 Run
-----

r04 repeats the r03 flow (one lane, density 0.70) on the RTL after the
post-processor's partial products were split into thirds (commit 5f52ba0)
with the lane edits that were then in the working tree. Timing is read as in
r03, in ``func`` at slow_1p08V_125C with 5% OCV and 0.25 ns of setup
uncertainty, ideal clocks, scan flops and clock gates in.

The placed design misses the target of -0.41 ns:

.. table::

   ====  ========  ========  =========  =========  ================
   Run   WNS (ns)  TNS (ns)  Hold (ns)  Overflow   Routing top 5%
   ====  ========  ========  =========  =========  ================
   r03   -0.366    -1.872    -0.466     0.0982     1.109 H, 1.047 V
   r04   -0.646    -10.239   -0.467     0.0991     1.114 H, 1.062 V
   ====  ========  ========  =========  =========  ================

2 Failing paths
---------------

The worst paths are given below with their cell count, for the RTL.

.. code-block:: text

   -0.646 u_post.u_mac.partial_low_q[2][0]  -> u_post.u_mac.product_re_q[41]            39 cells
   -0.555 gen_lane[0].u_lane.u_filter.product_first -> gen_lane[0].u_lane.u_filter.sum_i[34]  42 cells
   -0.500 u_post.u_mac.partial_mid_q[0][0]  -> u_post.u_mac.product_im_q[41]            35 cells
   -0.488 u_post.merge_tap[1]               -> u_store.gen_channel[0].u_channel.tap[27]  12 cells

The first and third paths sum the three partial products and the complex
cross terms of the post-processor's multiplier in one cycle. The second is
the lane's accumulator with its first-product select in front of the 35-bit
add. Both are logic depth, which placement does not shorten. The fourth is a
wire path: the tap index leaves the post-processor channel for the first
bank channel's select.

3 Tried and dropped
-------------------

A setup repair between two detailed placements (``repair_timing -setup``,
0.05 ns margin) left the worst path at -0.660 ns and halved the TNS, and was
taken out again, since it does not reach the target and hides the logic
depth that the RTL has to remove.
