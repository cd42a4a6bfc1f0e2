..
   ----------------------------------------------------------------------------
   r15_filter_path.rst  Placement repair undone at the tree stage
   ----------------------------------------------------------------------------

r15 Placement repair undone at the tree stage
=============================================

1 Cause
-------

From r12 to r13 the routed setup slack fell from +0.497 to +0.347 ns, and
the worst path moved into the lane's filter. The path was followed through
each stage's database of the r13 flow, at the slow corner in the ``func``
constraints, with the placement estimate up to the tree and OpenROAD's
extraction after routing:

.. code-block:: text

   gen_lane[0].u_lane.u_filter.symbol_zero to ...u_filter.part_ii_high[23]
   stage   slack    cell delay   wire delay   cells' box (um)
   dpl     +0.925   5.970        0.080        2483-2914 x 465-745
   cts     +0.226   6.798        0.050        2496-2914 x 469-745
   grt     +0.561   6.578        0.025        2496-2914 x 469-745
   eco     +0.346   6.728        0.049        2496-2914 x 469-745

Wire delay is small at every stage and the cells hardly move, so neither
placement nor routing caused the loss. The cell delays grew by 0.76 ns at
the tree stage. After detailed placement the carry chain held twelve cells of
drive 2 (``a21oi_2``, ``nand2_2``) and three rebuffer cells; after the tree
stage it held two and none. The tree stage starts by removing every cell named
``rebuffer*``, meant for the chains that timing-driven placement leaves on
the test controls' nets. Since r13, detailed placement also repairs setup,
and its buffers carry the same name, so the tree stage removed 4,708 of them.
The tree's own setup repair then faced 8,674 failing endpoints and closed
them with smaller cells.

2 Fix
-----

The removal of placement's rebuffer chains moved from the tree stage into
detailed placement, ahead of its own repairs, so the buffers of the setup
repair stay. The RTL is unchanged.

3 Results
---------

The table below compares the same path and the worst path before and after,
both from the flow's routed timing (``make routed-timing``), which equals
sign-off's within 1 ps on the r13 layout (runs/ r14).

.. table::

   ==================================================  ==========  ==========
   Figure                                              r13         r15
   ==================================================  ==========  ==========
   Filter path slack, dpl (ns)                         +0.925      +0.801
   Filter path slack, cts (ns)                         +0.226      +0.260
   Filter path slack, routed (ns)                      +0.346      +0.908
   Buffers removed at the tree stage                   4,708       0
   Routed setup WNS, func, slow (ns)                   +0.346      +0.520
   Routed hold WNS, func, fast (ns)                    +0.095      +0.058
   ==================================================  ==========  ==========

The r15 figures include the clock tree changes of runs/ r16, which were made
in the same flow run. The worst routed paths are now a filter product
(``ring_cycle[1]`` to ``part_iq_low[22]``, 35 cells) and a post-processor
product (``partial_mid_q`` to ``term_q``, 38 cells), both at +0.52 ns.

The tree stage's setup repair still starts from about 9,400 failing
endpoints at the slow corner after the tree is built (WNS -15 ns before
repair), which it resizes about 16,000 cells to close. That start was not
traced further.
