..
   ----------------------------------------------------------------------------
   r23_two_lane_layout.rst  First layout of douala_peq_2lane to sign-off
   ----------------------------------------------------------------------------

r23 First layout of douala_peq_2lane
====================================

1 Floorplan and placement
-------------------------

The derivative's outline comes from its first synthesis (run r22), as the
specification's section on the two-lane outline derives it: 3,045.6 x
2,237.76 um, with cells at scan size taking the L to 52.0%. The bank array
stands at the north edge of the west leg. Lane 1's buffer lies under the east
column, lane 0 and its buffer take the south leg as in douala_peq, and the
multiplier sits at the foot of the post-processor channel, widened westwards
to fit the 610 um band. The strip between the east column and the notch is
blocked for cells, and the floorplan check holds every symbol and
symbol-buffer net out of it.

The first placement put one repair buffer of a buffer write net into the
strip, which the new check caught (``link strip clear``, 1 net). The strip
then got a placement blockage, and the net stayed clear from placement to the
final layout (715 nets, 0 inside).

Placed timing (func, slow corner, scan flops and clock gates in, OCV and
uncertainty) had a setup WNS of +0.622 ns, against the target of -0.41 ns.
Global routing left no edge over its real capacity. Against the adjusted
capacity, 260 gcell edges were over by 333 tracks, all with free tracks:

.. table::

   ===================================  =====  ==================
   Area                                 Edges  Most over (tracks)
   ===================================  =====  ==================
   Post-processor channel, bank rows    173    5
   South band                           25     2
   Bank array elsewhere                 23     3
   Inner corner                         6      1
   ===================================  =====  ==================

douala_peq's final layout had 508 such edges over by 515 tracks on the same
flow. Detailed routing and the ECO round ended with 0 violations.

2 Clock tree
------------

Without a bound on skew the first tree spread the derivative's registers over
0.916 ns at the slow corner, and 25 clock network pins were over the 0.30 ns
transition target (worst 0.402 ns). The latest registers were the words of the
post-processor's input buffer (``u_post.gen_input[k].word_q``), 2.58 ns after
the source edge against a mean of 2.06 ns. Each word has a clock gate of its
own, and its 32 flops had spread over about 600 um between the lanes'
hand-off and the multiplier, so each gated net was long, weakly driven by its
gate and late. The earliest were the store's write data registers at 1.67 ns.

The table below gives the trees that were tried on the same placed database,
each routed through the ECO round and judged with the clock report in
``func``. Rows A to H stand on the first placement, rows I to L on the
placement with the link strip blocked.

.. table::

   ===  ===============================================  ==========  ===================
   Row  Tree                                             Skew, slow  Worst transition
                                                         (ns)        slow, typ, fast (ns)
   ===  ===============================================  ==========  ===================
   A    no bound (first layout)                          0.916       0.402 0.349 0.310
   B    bound of 0.30 ns                                 0.631       0.347 -     0.247
   C    bound of 0.20 ns                                 0.957       0.516 -     0.403
   D    no bound, tree without the data paths            1.025       0.379 -     0.258
   E    B, then the routed tree evened out               0.611       0.347 -     0.247
   F    B, cells driven by a clock gate beside the gate  0.603       0.365 -     0.258
   G    B with a slew aim of 0.12 ns                     0.570       0.485 -     0.367
   H    B, delay buffers ahead of early registers        0.915       0.308 -     0.198
   I    B, larger drivers on slow clock nets (ECO)       0.604       0.375 0.335 0.306
   J    I and a strong buffer beside each clock gate     0.626       0.420 0.376 0.345
   K    B, a buffer halfway along slow clock nets (ECO)  0.847       0.357 0.299 0.261
   L    K, input buffer region and lane 1 moved east     0.642       0.247 0.194 0.155
   ===  ===============================================  ==========  ===================

A bound of 0.30 ns was the only tree setting that helped. The transition
misses came from long wires, not weak drivers: the worst net ran from a
sg13g2_buf_16 at (1,605, 465) um to five leaf inverters up to 450 um away,
some of them in the first bank channel, and its far end stayed at 0.42 ns
with a larger driver. The cause was again the input buffer's spread. Row L
holds the input buffer's 792 flops and gates in a region of their own
between the multiplier and lane 1, and moves lane 1's region 260 um east into
the free foot of the south leg to make room. Every clock target of the
specification was then met, with the offset from the mean at 0.370, 0.254 and
0.177 ns and the bank capture flops' skew at 0.398, 0.246 and 0.168 ns.
Sign-off on that layout (``--only`` every check but the function, power and
deck checks, and LVS) passed 19 of 19 checks, with setup +0.625 ns and hold
+0.081 ns. A delay ahead of early registers (row H) moved the mean and gave
more skew, and a buffer beside each gate (row J) made the gated branches
later.

3 After the hand-off fix
------------------------

The bench's hand-off order cases then failed with two lanes, and the RTL was
fixed (commit d56ef0a). Both blocks were built again from the fixed RTL with
the flow of row L. The table below gives the figures of the rebuilt layouts
from the flow's reports; run r24 records their sign-off.

.. table::

   ========================================  ============  ===============
   Figure                                    douala_peq    douala_peq_2lane
   ========================================  ============  ===============
   Placed setup WNS, func, slow (ns)         +0.674        +0.676
   Global-route edges over adjusted          2,059 by      94 by 109
   capacity, all with free tracks            2,279 tracks  tracks
   Of them at the inner corner               39            0
   Router violations after the ECO round     0             0
   Utilization of the L, placed, routed      53.0%, 53.8%  53.1%, 53.9%
   Symbol and buffer nets in the link strip  -             0 of 715
   Skew among other registers, slow (ns)     0.565         0.539
   Offset from the mean, slow/typ/fast (ns)  0.293 0.225   0.279 0.186
                                             0.176         0.144
   Bank capture skew, slow (ns)              0.435         0.524
   Worst clock transition, slow (ns)         0.265         0.257
   ========================================  ============  ===============

In both blocks the skew among other registers stays above 0.4 ns at the slow
corner. In douala_peq_2lane the earliest and the latest of them are both
result words of the post-processor, ``u_post.gen_result[21].re_q[14]`` at
1.609 ns and ``u_post.gen_result[3].re_q[6]`` at 2.148 ns. As the input
buffer did, the result buffer has a clock gate for each word, and its 984
cells spread from x 400 to 1,026 um and y 351 to 1,016 um, between the
multiplier and the first bank channel. Flops beside their word's gate are
clocked early and those at the far end of its net late. The clock report
names the earliest and latest register of each group for each mode and
corner.

4 Not checked here
------------------

Power, IR drop, DRC, the views and the function checks on the final netlist
were not run on these layouts; run r24 covers them.
