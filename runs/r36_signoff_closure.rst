..
   ----------------------------------------------------------------------------
   r36_signoff_closure.rst  Sign-off findings on the layouts with spares
   ----------------------------------------------------------------------------

r36 Sign-off findings on the layouts with spares
================================================

1 Transition limit
------------------

The first full sign-off of both layouts with spares and the data transition
limit failed ``electrical`` in every mode and corner:

.. code-block:: text

   douala_peq        103 pins over at slow, 22 at typical, 18 at fast
                     rebuffer853/A 1.330 ns, u_post.u_mac.partial_high_q[2][19]$_DFF_P_/RESET_B 1.140 ns
   douala_peq_2lane  24 pins over at slow
                     u_peq.u_post.set_word_q[11][17]$_DFF_P_/RESET_B 1.155 ns

The flow saw none of them, and gave those pins no slew at all. Every one lay
on a constant net: the tie cells of synthesis drove the reset pins of flops
without a reset, and other tied pins, through trees of buffers and
inverters, 1,302 cells in ``douala_peq``. Such a net carries no timing, so
repair never looked at it, while the electrical check times every edge.
Release 1.3 had the same trees, within Liberty's 2.51 ns.

Detailed placement now removes those trees and ties each group of up to
eight loads within 40 um to a tie cell of its own (455 cells removed and
6,644 loads tied again in ``douala_peq``, 588 and 8,316 in
``douala_peq_2lane``). The equivalence proof of the placed netlist passed
unchanged.

The next layout of ``douala_peq`` had six pins over, all on one scan enable
branch:

.. code-block:: text

   slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer25314/A 0.8318 ns (at most 0.8)

The routed round had put a repair buffer at (1441, 779) um for loads at
(772 to 884, 1696 to 1752) um, and its estimate of the new net was made
before the router led it round the bank array. With the final parasitics
the flow read 0.832 ns as sign-off did. The routed round now repairs data
nets to a 25% slew margin, and both blocks passed ``electrical``.

2 Clock report
--------------

The same layout of ``douala_peq`` then passed sign-off (SIGNOFF PASS, 30
passed), and its own clock report failed:

.. code-block:: text

   FAIL clock clk other registers offset 0.411 ns from the mean over the limit of 0.400 ns
   FAIL clock slew 0.304 ns at u_store.gen_channel[0].u_channel.gen_capture[0].u_gate.u_cell/CLK
        over the limit of 0.300 ns, 2 pins over it

The latest register, ``u_capture.gen_lane[0].read_word_q[0]`` at 2.204 ns,
sat below a midpoint buffer that the routed round had put on a trunk net
(``clkbuf_2_0__f_clk`` to ``clkbuf_3_2__f_clk``, 0.235 ns at slow), which
added 0.21 ns to that whole subtree. The two capture gates were driven by a
midpoint that legalization had moved to the bank channel above them, 700 um
away with 170 fF of wire.

A first fix gave a slow net's driver its strongest twin in place of a
midpoint. ``douala_peq`` then came out worse (offset 0.461 ns, a tree pin at
0.308 ns), because the larger inputs slowed the nets above them, and the
change was dropped. The fix kept has two rules:

* A tree cell's input is split only past the slow clock limit itself
  (0.24 ns), since its net is routed and the round leaves it alone. That
  left 14 and 7 tree pins unsplit.
* A midpoint that falls on a macro's halo goes to the halo's edge that faces
  its loads.

The table below gives the clock report of the layouts that followed, at the
slow corner, against the limits of 0.40 ns of offset and 0.30 ns of
transition, and the worst transition at typical against 0.20 ns.

.. table::

   ====================  ==========  ============  =========  ===========
   Block                 Offset, ns  Capture skew  Slew, ns   Slew, ns
                         slow        slow, ns      slow       typical
   ====================  ==========  ============  =========  ===========
   ``douala_peq``        0.345       0.306         0.254      0.197
   ``douala_peq_2lane``  0.244       0.258         0.241      0.156
   ====================  ==========  ============  =========  ===========

The typical transition of ``douala_peq`` is 3 ps inside its limit.

3 Bank channel path
-------------------

Release 1.3's worst setup path at slow ran from ``u_store.rs_stage_q[2]`` to
``u_store.gen_channel[1].u_channel.tap[29]``, with a 1.94 ns edge and a
launch clock 0.77 ns after the capture clock. On the layout before the clock
fixes, the paths from the bank read stage to the channel taps had at least
+1.316 ns of slack, the worst edge on them was 0.484 ns, and the launch
clock came 0.16 ns after the capture clock. With the edges repaired to the
limit, the bank channel's tree needs no change.
