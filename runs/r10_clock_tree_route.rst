..
   ----------------------------------------------------------------------------
   r10_clock_tree_route.rst  Clock tree, global and detailed routing
   ----------------------------------------------------------------------------

r10 Clock tree, global and detailed routing
===========================================

1 Starting point
----------------

The runs start from the r06 database after detailed placement (commit
c738f9b) and add the clock tree stage (``make cts``) and the routing stage
(``make route``), each on 4 threads. Timing in the flow's own reports is
read with the flow constraints, in which ``test_mode`` and ``scan_en`` are
live, at the slow and fast corners loaded together. Figures marked "mission"
hold both test controls low, as the func and bist modes of sign-off do.

2 Clock tree
------------

The first trees, built with leaf clusters of 8 and a slew aim of 150 ps at
the slow corner, met mission timing after repair, but their cells ended up to
500 um from the registers that they drive. The lane and MAC regions are
exclusive, so legalization pushed every tree cell out to the free rows beside
the notch, and the gated branches of the lane crossed the inner corner twice.
Global routing then detoured those nets and overflowed there:

.. code-block:: text

   GRT-9016 14452 gcell edges exceed the adjusted capacity by 35119 tracks
   Timing: slow setup WNS -3.364 TNS -1182.833, hold WNS -2.747 TNS -323.101
   u_pass_gate.u_cell/GCLK  0.611 ns slew, 1.368 ns   (0.098 pF, fanout 1)

Three changes cured this. The regions become inclusive once the cells are
placed, each tree cell is moved halfway between its driver and the centre of
its loads and joins the region that holds most of its loads, and the tree is
built from drive-4 cells and up (with drive 1 and 2, 160 clock pins were over
150 ps at typical). The rebuffer chains that timing-driven placement left on
the test controls' nets are removed before ``repair_design`` buffers them
again (setup after repair -1.59 ns with the removal, -3.93 ns without).

Each bank's capture flops must be clocked no earlier than the bank. The stage
measures this for every bank and puts a buffer ahead of the early flops. In
the chosen run 64 capture flops were early by up to 23 ps after the tree and
the worst gap was +104 ps after one round. The gap is read with placement
estimates and was not measured again on the routed database.

.. table::

   ===============================  ===============  ==============
   Figure, at typical               All drives       Drive 4 and up
   ===============================  ===============  ==============
   Register arrival (ns)            1.305 to 2.203   1.229 to 1.700
   Mean insertion delay (ns)        1.578            1.487
   Bank clock pins (ns)             0.764 to 1.569   0.671 to 1.357
   Clock pins over 150 ps           160              8
   Tree cells (clk, reg_clk)        1,508, 29        1,500, 31
   ===============================  ===============  ==============

Both trees have their cells moved and joined to the regions, and both
columns are placement estimates. The second is the chosen run.

3 Global routing
----------------

Global routing uses Metal1 to Metal5 with adjustments of 0.65, 0.5, 0.15 and
0.15 on Metal2 to Metal5. On the chosen tree it ended without overflow. The
first repairs at global route, on the all-drive tree, failed in three ways:

.. table::

   ======================================  ===========================================
   Repair after global routing             Result
   ======================================  ===========================================
   Setup and hold, all paths               2,106 buffers, WNS -7.381 ns after rerouting
   ``repair_design`` and hold              GRT-0232, 311% demand near (1900.8, 1224.0)
   Setup by sizing alone, then hold        WNS -2.162 ns, capture to sequencer nets
   ======================================  ===========================================

Most of the buffers went onto the test controls' nets, which reach about
8,000 pins across the die within 2.3 ns under the flow constraints. Every
sign-off mode holds them by case analysis, so the routing stage sets their
setup paths false from its setup repair on, and its later flow figures leave
them out. Detailed routing starts only when no mission endpoint is below
-0.10 ns setup or -0.05 ns hold. The chosen run was made with a setup floor
of -0.60 ns, set while the mission WNS stood at -0.513 ns, and the floor was
put back to -0.10 ns afterwards. That run read a mission WNS of 0.000 ns at
global route, so it passes either floor, but ``make route`` will run the
stage again for the changed setting.

4 Results
---------

The chosen run routed with no violation. The sign-off figures come from
``signoff run build/douala_peq_route.toml --only slack,clocks,electrical``
on ``build/flow/route.def`` (extracted parasitics).

.. table::

   ===============================  ===========  ==============  ==============
   Figure                           CTS          Global route    Routed
   ===============================  ===========  ==============  ==============
   Setup WNS, slow, flow (ns)       -2.729       -0.189          -0.218
   Setup TNS, slow, flow (ns)       -2327.707    -0.564          -0.507
   Setup WNS, slow, mission (ns)    (not run)    0.000           -0.459 (func)
   Setup TNS, slow, mission (ns)    (not run)    0.000           -3.396 (func)
   Setup WNS, fast (ns)             -0.003       0.000           2.574 (func)
   Hold WNS, slow (ns)              0.000        0.000           0.106 (func)
   Hold WNS, fast (ns)              0.000        0.000           0.018 (func)
   Overflow                                      none (1)
   Router violations                                             0
   Wire length (um)                                              5,053,497
   Vias                                                          429,275
   Cells without fill                                            46,400
   ===============================  ===========  ==============  ==============

(1) The chosen run's log has no congestion warning (GRT-9012, GRT-9016,
GRT-0115). The routed column's mission figures are sign-off's func mode. The CTS and
global route figures are the flow's estimates.

5 Open
------

Sign-off's slack, clocks and electrical checks fail on this database:

.. code-block:: text

   setup/func/slow  -0.459 ns  buffer macro B_DOUT[23] to gen_lane[0].u_lane.word_tag[2]; 13 endpoints
   port_skew/func/slow/clk  0.561 ns (at most 0.5)  u_capture.gen_lane[0].read_word_q[8]
   slew/func/typ  379.85 ps (at most 150)  2 of 8028 clock pins
   slew/func/slow  435 pins over, worst buffer macro A_ADDR[2] 3.717 ns
   capacitance/func/slow  74 pins over, worst buffer macro B_DOUT[27] 424 fF (at most 64)

The electrical misses follow from leaving ``repair_design`` out after global
routing. Put back after hold repair on the chosen tree, it added 2,081
buffers and global routing stopped again (GRT-0232, 735% demand near
(1900.8, 993.6) um), so that corner needs room from the floorplan first. The symbol buffer's read data crosses from the inner corner to the
lane region, and its 64 fF output limit needs a buffer near each pin.
The equivalence of the routed netlist, antennas, DRC, LVS, IR drop and the
rest of sign-off were not run on this database.

6 Layout
--------

The routed layout of the chosen run, with Metal2 to Metal5 shown
(``make picture-route``):

.. image:: r10_routed.png
   :width: 100%
