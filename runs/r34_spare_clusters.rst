..
   ----------------------------------------------------------------------------
   r34_spare_clusters.rst  Spare cluster sites, mix and layout trials
   ----------------------------------------------------------------------------

r34 Spare cluster sites, mix and layout trials
==============================================

1 Sites and mix
---------------

The first spare stage took the plan's cluster of 18 cells with two tie
cells, and chose sites to cover the logic cells where global placement left
them, planned 30 um inside each distance. On release 1.3's placement, a
regular grid at the pitches that the rules give (240 um, and 120 um over the
control units) followed by sites for what it missed took 112 clusters for
``douala_peq`` and 131 for ``douala_peq_2lane``. A greedy choice from a 10 um
lattice of free sites, each time the site that serves the most cells still
short, took 85 and 111. At 20 cells a cluster, these are 4.6% and 4.5% of
the synthesized cells, against the plan's 2 to 3%.

The placed check then found misses that the sites could not see:

.. code-block:: text

   MISS  control reach          16 control cells beyond 120 um of a whole cluster,
                                worst 166.8 um at u_capture.gen_lane[0].u_buffer.u_macro_17418
   MISS  control clusters       14 control cells with fewer than 3 whole clusters within 200 um

The cells named ``u_macro_NNNNN`` are tie cells that repair splits off at
the lane buffer's pins during detailed placement, so they do not exist at
global placement. Cells that global placement left over a bank's halo moved
up to 130 um in legalization. Repair had also given 15 spare flops of
``douala_peq`` the stronger ``sg13g2_sdfrbp_2`` for their scan outputs, which
the check first counted as broken clusters. The check now counts a cell by
its master's family.

Three changes followed:

* The sites serve every point of the standard-cell area on a 10 um lattice,
  because the tree, repair and legalization still move and add cells.
* A control point is one within 60 um of a control cell at global placement
  or of a pin of the capture unit's symbol buffer.
* The cluster drops the NAND4, NOR4, MUX2 and XOR2, one flop and one
  inverter, and holds 11 cells, 20.16 x 7.56 um. Those functions are built
  from the kept cells, and the count stays near 3% of the synthesized cells.

With a 25 um margin the sites were 118 and 138 clusters, and both placed
layouts passed the check. The final layouts missed by a few microns:

.. code-block:: text

   douala_peq        MISS  reach          2 logic cells beyond 200 um, worst 202.2 um at u_post.u_mac._09001_
                     MISS  control reach  1 control cell beyond 120 um, worst 120.7 um at _14638_
                     INFO  cluster extent largest side 75.8 um
   douala_peq_2lane  MISS  control reach  1 control cell beyond 120 um, worst 121.1 um

The later legalizations of the tree and the routed round had pulled one
cluster apart to 75.8 um. Detailed placement now locks the spare cells once
it has placed them, and the margin is 30 um. With 121 and 139 clusters both
final layouts passed, with the worst logic cell at 185.6 and 187.5 um and
the worst control cell at 110.8 and 104.7 um.

2 Layout
--------

``douala_peq_2lane``'s first layout with spares stopped ahead of detailed
routing, on two scan links whose hold slack the incremental reroute after
repair had taken below the floor:

.. code-block:: text

   Global route: min slack -0.058 ns, u_peq.u_store.write_data_q[31]$_DFFE_PP_/Q to u_peq.u_post.gen_result[4].re_q[16]$_DFF_P_/SCD
   Global route: min slack -0.051 ns, u_peq.u_post.gen_result[5].im_q[17]$_DFF_P_/Q to u_peq.u_post.gen_result[4].im_q[17]$_DFF_P_/SCD

The spares changed the chain order, and these links are new. The route stage
now runs a second hold repair on the rerouted estimates when hold misses
there. The next layout of ``douala_peq_2lane`` had no endpoint below the
floors.

Its views then refused the layout:

.. code-block:: text

   Views: the layout has 2 shapes in notch pin strips, first a shape of net sym_data[23]
   on Metal2 between pin sym_data[23] and the notch

The router had closed the pin's own net with a Metal2 jog at y 1118.46 um,
above the pin's end at 1118.38 um and inside the 0.5 um strip that the
neighbour's wire needs. Detailed routing now runs with an obstruction over
each of the 51 strips, which is removed before the database is written. An
obstruction that touched the pin gave 51 shorts, and one a grid step off it
51 spacing violations. One that stands a Metal2 spacing off the pin leaves
no room for a wire in between, and both blocks routed with no violation.

3 Data transitions
------------------

The worst data transition per corner before the limit was read from release
1.3's sign-off database and parasitics, in mode ``func``, with OpenSTA and a
limit set on the design. The table below gives the worst pin and the pins
over each corner's new limit.

.. table::

   ======================  =====  ==============  ==============  ====================  ====================
   Corner                  Limit  ``douala_peq``  ``douala_peq``  ``douala_peq_2lane``  ``douala_peq_2lane``
                                  worst, ns       pins over       worst, ns             pins over
   ======================  =====  ==============  ==============  ====================  ====================
   slow_1p08V_125C         0.80   1.95            3,298           1.84                  2,839
   typ_1p20V_25C           0.62   1.14            883             1.06                  752
   fast_1p32V_m40C         0.50   0.65            117             0.61                  46
   ======================  =====  ==============  ==============  ====================  ====================

The worst pin of ``douala_peq`` was ``remap25142/A`` in the bank channel
select, and of ``douala_peq_2lane`` ``_19290_/A``.
