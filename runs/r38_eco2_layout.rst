..
   ----------------------------------------------------------------------------
   r38_eco2_layout.rst  ECO 2 layout of both blocks
   ----------------------------------------------------------------------------

r38 ECO 2 layout of both blocks
===============================

1 Start databases
-----------------

ECO 2 starts at release 1.4's final database of each block. The release's
stages, unchanged since commit 85ab311, left both final DEFs with the
checksums of the release run (run r37), which ``eco/start_databases.txt``
records and which ``make ECO=eco2`` checks before every ECO step.

.. table::

   ====================  ================================  ================================
   Block                 Release 1.4 (r37)                 ECO start
   ====================  ================================  ================================
   ``douala_peq``        56b61eaf792b1509f931daede0a95971  56b61eaf792b1509f931daede0a95971
   ``douala_peq_2lane``  51c339b2de01105725f4d47cbfa41e35  51c339b2de01105725f4d47cbfa41e35
   ====================  ================================  ================================

2 The change in the netlist
---------------------------

The patched RTL was synthesized with the release's script. A simulation of
both netlists on 65,536 random register values, a third of them leaning to
ones and a third to zeros, found 49 register inputs that differ in each
block: the 48 drop counter bits and bit 4 of the read register. Synthesis had
merged each counter's event into the head of its ripple incrementer:

.. code-block:: text

   drops_tag_q[15]/D <= xor2(q[15], nor2b(nand2(... nand3(q[0], q[1], drop_tag) ...), q[14]))

No net of the start carries the AND of a counter's bits without the event,
so the plan's two or three gates a counter on the incrementer's carry do not
serve (design review row S5). Each counter takes a 16-input AND of its bits
from spare gates instead, 15 gates in a tree.

The first version gated the event where it enters the counter. In both
blocks three of the changed nets then carried Metal5 wiring, the buffered
events that cross from capture to the register port:

.. code-block:: text

   douala_peq_2lane  net15693 (6 statements on Metal5 and Via4), net15698 (3), u_peq.u_capture.drop_cut (15)
   douala_peq        net14884 (31), net2474 (3), u_regs.drops_tag_q[0] (3)

Routing them again would change Metal5. The change now leaves every event
net as it is and holds the outputs of the boundary gates, the counter's own
first gates on the event, at their value without an event while the counter
is full. ``DROPS_TAG``'s bit 0 of ``douala_peq`` has Metal5 wiring too, so a
boundary gate that gives the NAND of that bit and the event stands in for it.
The script now fails if any net that it changes has wiring on a held layer.

3 Routing below the held layers
-------------------------------

A first scratch session held every unchanged net as special wiring, so that
the router could only avoid it. The two-lane block then kept 34 violations
after 46 rounds and 7.75 minutes, at the clusters' pins:

.. code-block:: text

   Violations left: 16 Short on Metal2, 10 Short on Metal1, 4 Metal Spacing on Metal1, 3 Metal Spacing on Metal2
     14 at ( 986.25 1119.87 ) - ( 989.90 1121.12 ): more nets than tracks
     9 at ( 1028.49 1037.67 ) - ( 1031.14 1039.22 ): more nets than tracks

The session now holds only the clock nets and the nets with held-layer
wiring (5,768 and 7,490), applies the edits inside an incremental global
route, and lets the router move the other nets on Metal1 to Metal4. The
splice takes every routed net from the session and the held nets from the
start DEF. Four spares whose pins the router could not reach beside held
clock wiring are listed in ``eco/eco2_avoid.txt``, each after a route that
left a short on it (``spare_77_inv_0`` of ``douala_peq`` twice at
(644.1, 1291.6) um).

4 Timing and transitions
------------------------

The counters of ``douala_peq`` lie within 100 x 150 um, and only six
clusters lie within 160 um of them, with 24 two-input gates of the kinds
that the trees take. The first placement took the spares nearest each gate
in turn, and left ``DROPS_CUT``'s tree to clusters up to 450 um away:

.. code-block:: text

   slow_1p08V_125C setup  wns_ns  -1.967 tns_ns   -35.133
   -1.967 u_regs.drops_cut_q[1]$_DFFE_PN0P_/Q u_regs.drops_cut_q[15]$_DFFE_PN0P_/D 20
      0.182 pF  2.312 ns  1.851 ns  spare_52_nor2_0/Y (sg13g2_nor2_1)

The script now takes each level of the three trees in turn, then moves and
swaps the spares to shorten the new nets. A net counts by its driver, twice
where it drives a net of the start (a carry chain or the read register), and
every micron past 120 um counts five times. A net still longer than its
driver can take gets a spare BUF_4 for its far loads, where one shortens its
longest part. Sign-off's ``electrical`` check, with the specification's data
transition limit, judged each version:

.. table::

   ==============================================  ==================  ====================  ==========
   Version                                         ``douala_peq``      ``douala_peq_2lane``  Setup,
                                                                                             slow
   ==============================================  ==================  ====================  ==========
   Level by level, no buffers                      42 pins, 1.697 ns   35 pins, 1.234 ns     +0.198 ns
   Moves and swaps, 13 buffers near drivers        14 pins, 1.177 ns   11 pins, 1.161 ns     +0.427 ns
   Weights by driver, buffers that split a net     11 pins, 0.947 ns   passes                +0.433 ns
   Hold gates as NOR2 and inverter                 7 pins, 0.979 ns    passes                +0.184 ns
   Weights by cell kind, starting nets twice       passes              passes                +0.433 ns
   ==============================================  ==================  ====================  ==========

The figures in pins are those over 0.80 ns at the slow corner, with the
worst edge. The setup slack is ``douala_peq``'s at the slow corner, from
sign-off, but for the first row, which is the flow's routed report. ``slack`` passed in every version, in every mode and corner.

5 Result
--------

The table below gives the final change of each block (commit b7f3bf1 and
its successors up to the release).

.. table::

   ========================================  ================================  ================================
   Figure                                    ``douala_peq``                    ``douala_peq_2lane``
   ========================================  ================================  ================================
   Spares used                               73                                72
   By kind                                   19 NAND2, 22 NOR2, 11 A21OI,      21 NAND2, 22 NOR2, 9 A21OI,
                                             8 INV, 13 BUF_4                   1 O21AI, 8 INV, 11 BUF_4
   Clusters drawn on                         16                                15
   Nets whose pins change                    144, 73 of them new               144, 72 of them new
   Nets with new wiring                      183, 46 of them neighbours        163, 20 of them neighbours
   Register and macro inputs compared        20,149, none differs              24,552, none differs
   Routing violations                        0                                 0
   Setup slack, func, slow, flow's report    +0.432 ns (start +0.439)          +0.628 ns (start +0.626)
   ========================================  ================================  ================================

The ``ID`` term is the net that carries the decode of ``ID``'s address
(``_02800_`` and ``_06111_``), found by simulation as the one whose OR with
the read register's old bit 4 input gives the patched input. No other net
qualifies in either block.

The change is larger than the plan's 8 to 11 cells, because of the merged
event. It draws on 15 and 16 clusters around the register port, so a later
fix there finds fewer spares near it. The spare check still finds every
control cell within 120 um of a whole cluster, since the distance rules
judge the clusters as placed.
