..
   ----------------------------------------------------------------------------
   r26_eco1_layout.rst  ECO 1 layout of both blocks
   ----------------------------------------------------------------------------

r26 ECO 1 layout of both blocks
===============================

1 Start databases
-----------------

ECO 1 starts at release 1.1's final database of each block. The release's
stages, unchanged, rebuilt both final DEFs with the checksums below, which
``eco/start_databases.txt`` records and which ``make ECO=eco1`` checks before
every ECO step.

.. table::

   ====================  ================================
   Block                 md5 of the final DEF
   ====================  ================================
   ``douala_peq``        1f85400a498404fce7b2d211475d8a4f
   ``douala_peq_2lane``  359d72c5c77aa6d585e5b7e4a974ae4a
   ====================  ================================

A change of the synthesis command file between the sessions made the content
stamp of the release's synthesis stale twice, and synthesis ran again. It
wrote the same netlist both times (sha1 5b8c3be0 and 89ee3a28, as in the
floorplan stamps), so no later stage ran and both DEFs kept their checksums.

2 Patched synthesis and changed cones
-------------------------------------

The patched RTL was synthesized with the release's script and settings.

.. table::

   ====================  ===============  ===============  ===========
   Block                 Release 1.1      Patched          Registers
   ====================  ===============  ===============  ===========
   ``douala_peq``        34,170 cells     34,702 cells     +35, -1
   ``douala_peq_2lane``  44,541 cells     45,390 cells     +36, -1
   ====================  ===============  ===============  ===========

The removed register is ``u_capture.held_valid_q``, whose enable the patch
folds into its logic, so it comes back under another name. A comparison of
cone structure found 3,561 changed endpoints on a small trial patch, because
synthesis restructures logic far from a change, so ``eco/cone_diff.py``
compares functions. Each endpoint's cone is simulated in both netlists on the
same 16,384 random leaf values and, with up to 20 leaves, on every leaf
combination. A larger cone counts as unchanged only with the same leaves, and
sign-off's equivalence check proves the final netlist. Without the leaf test,
320 of the 512 ``busy_q`` endpoints were taken as unchanged.

.. code-block:: text

   douala_peq_2lane
   Cones: 661 changed endpoints (0 clocks), 36 registers added, 1 removed
   Cones: 32054 kept endpoints proved by every input combination, 1615 by 16384 random ones, 95 changed in their inputs, 566 in their values
   Cones: 3564 cells to build, 175 of them inverters after database nets, 3 tie loads, 285 nets taken from the database
   douala_peq
   Cones: 658 changed endpoints (0 clocks), 35 registers added, 1 removed
   Cones: 3439 cells to build, 45 of them inverters after database nets, 2 tie loads, 253 nets taken from the database

Most changed endpoints are the 512 busy flags of capture, since a cut clears
a modem's flag through the clear decoder that ``coef_last`` uses. The ECO
goals of both configurations were set from these figures: cells added at most
1.5 times the cells to build, removals at most 1.25 times the gates to sweep,
rerouted nets at most 2.5 times the nets to connect, and no start cell moved
or resized. They were written after the trial layouts of section 4 and
before the layouts that sign-off judged.

3 Layout steps
--------------

Each step is one script on the database of the step before it. The import
builds the changed cones, connects each leaf to the database net that the
start's own netlist computes it on (through an inverter where only the
complement exists), clocks each new flop from the nearest leaf of its clock
or clock gate and sweeps the gates that drive nothing. Placement starts each
new cell at the centroid of its pins and places it with every start cell
locked. New flops join the chain of their nearest flop on the same clock.
New and changed nets are routed incrementally, and two repair rounds, each on
freshly extracted parasitics, repair the new cells and nets only.

.. code-block:: text

   ECO: 3564 gates, 36 registers and 3 tie cells added
   ECO: 1 registers removed, 3167 cells swept with 3167 nets
   ECO: 3603 cells placed, 80.6 um from their start on average, 738.4 um at most, 0 existing cells moved
   ECO: 36 new flops stitched, 1 removed flops taken out of their chains
   Routing: 0 violations after the ECO's final round

4 Failed attempts
-----------------

- Placing the new cells straight into free sites filled the capture corner to
  94%, and global routing stopped on congestion. The new cells are now placed
  by incremental global placement at the release's density before
  legalization.
- One repair round with the release's 0.05 ns setup margin left the path from
  ``held_valid_q`` to the busy flags 1.8 ns short at the slow corner, then
  0.996 ns with a wider repair. The extraction after routing read up to
  0.2 ns more than the repair had estimated. Two rounds, each on new
  parasitics, with a 0.3 ns setup margin met it.
- Taking database nets by the synthesized gate names failed equivalence: the
  release's repair had turned ``_17640_`` from an inverter into a double
  inversion under the same name. Leaves are now matched by function on the
  start's own netlist.
- The first stitch moved the scan_out port of the chain that lost its flop
  (``held_valid_q``) onto the last flop's output net, bypassing the port's
  buffers. Read back from the DEF, the port's old net, still driven by its
  buffer, took the port's name and closed a loop through the last flop's
  output, and sign-off's ``equiv`` check failed on both blocks (15 registers
  of the register port with one lane, 2 of a bank channel with two, and
  loops through ``scan_out[3]`` and ``scan_out[6]``). The flow's own proof
  had passed, since it takes the scan outputs off both netlists. The import
  now records each removed flop's output net, and the stitch moves only the
  pins on that net to the chain flop before it. Both final netlists then
  passed ``equiv``.
- A trial patch of 9 flops and 139 gates went through the first scripts in
  about a minute for each block (165 cells added, 106 removed, 664 nets
  rerouted on two lanes), with no router violation.

5 Figures
---------

The table below gives the ECO's figures from ``make eco1-figures``, which
compares the start and final DEF with fill left out, and the routed timing of
``func`` from the flow's extraction.

.. table::

   =====================================  ==================  ==================
   Figure                                 ``douala_peq``      ``douala_peq_2lane``
   =====================================  ==================  ==================
   Cells added                            4,391               4,497
   Cells removed                          3,117               3,168
   Cells resized, cells moved             0, 0                0, 0
   Nets rerouted                          8,905               9,190
   Router violations                      0                   0
   Slow setup WNS, before and after       +0.279, +0.263 ns   +0.263, +0.142 ns
   Slow hold WNS, before and after        +0.236, +0.078 ns   +0.293, +0.183 ns
   Fast hold WNS, before and after        +0.094, +0.085 ns   +0.081, +0.077 ns
   =====================================  ==================  ==================

Of the new cells named by the import, 3,099 of 3,553 (two lanes) and 3,148
of 3,432 (one lane) lie in the 500 um square below the notch's inner corner,
around burst capture. The rest lie in the lanes and the register port. Each
layout from the cone comparison to the final database took about 3 minutes
on 8 threads.
