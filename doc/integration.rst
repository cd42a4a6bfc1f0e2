.. ----------------------------------------------------------------------------
.. integration.rst  Douala-PEQ integration notes for the chip
.. ----------------------------------------------------------------------------

===============================
Douala-PEQ integration notes
===============================

1 Design
========

Douala-PEQ comes as two flat hard blocks in IHP SG13G2, built from the same
RTL. ``douala_peq`` has one LMS lane and 13 SRAM macros and keeps pace with
one 5.12 Msym/s channel. ``douala_peq_2lane`` has two lanes and 14 macros and
keeps pace with two channels for bursts of 41 symbols or more. Its top module
holds ``douala_peq`` with ``NUM_LANES`` = 2 as ``u_peq``, so that the
abstracts and timing models of both blocks can sit in one chip library.

Each block is an L with a notch at the north-east corner for the demodulator
cluster. It takes symbols from that neighbor, sends coefficient sets to the
MAC on the south side and has its register port on the west side. The core
runs on ``clk`` and the register port on ``reg_clk``, which are asynchronous
to each other. Both blocks have the same ports, clocks, resets, modes and
port budgets. The table below gives their outlines and sizes.

.. table::

   ====================  =====  ======  ==================  ==================  ===========  ============
   Block                 Lanes  Macros  Outline (um)        Notch (um)          Cells        Utilization
   ====================  =====  ======  ==================  ==================  ===========  ============
   ``douala_peq``        1      13      3,045.6 x 2,010.96  1,015.2 x 1,005.48  34,157       53.8%
   ``douala_peq_2lane``  2      14      3,045.6 x 2,237.76  1,015.2 x 1,118.88  44,527       53.9%
   ====================  =====  ======  ==================  ==================  ===========  ============

The cells are those of the synthesized netlist as sign-off counted them in
run r24, and the utilization is that of the L in the routed layout that run
r24 signed off (run r23). The function, floorplan and budgets are given in
the Douala-PEQ block specification, and the ports, registers and resets in
the Douala-PEQ interface specification. These notes give what the chip needs
beyond them.

Every figure below names the run that made it. Run r24 is the sign-off of
both blocks, built from the RTL with the hand-off order fix (commit d56ef0a),
and its final databases are the ones that the views below were built from.
``douala_peq`` was built again from that RTL, so its figures of release 1.0
no longer apply.

Run r24 gave SIGNOFF PASS for ``douala_peq``, and ``douala_peq_2lane`` passed
every check but the gate-level simulation of its final netlist, which ran
past its time-out. Run r25, the release of both blocks from a clean checkout
of commit 5a63029 with the time-outs doubled, gave SIGNOFF PASS for both on
the same layouts, with every own check passing. Section 9 gives what stays
open.

2 Views
=======

The table below lists the views that the chip receives for each block.
``make views`` builds every view of ``douala_peq`` from its final database,
and ``make gds`` its GDS. With ``BLOCK=douala_peq_2lane`` the same targets
build ``douala_peq_2lane`` under ``build/2lane``. The committed views come
from the release commit named in the README.

.. table::

   ========================  ======================================  ==================================================  ==========================
   View                      ``douala_peq``                          ``douala_peq_2lane``                                Made by
   ========================  ======================================  ==================================================  ==========================
   Layout                    ``build/flow/douala_peq.gds``           ``build/2lane/flow/douala_peq_2lane.gds``           ``make gds``
   Abstract                  ``views/douala_peq.lef``                ``views/douala_peq_2lane.lef``                      ``make views``, committed
   Timing model, per corner  ``views/douala_peq_CORNER.lib``         ``views/douala_peq_2lane_CORNER.lib``               ``make views``, committed
   Pin order                 ``views/douala_peq_pins.rst``           ``views/douala_peq_2lane_pins.rst``                 ``make views``, committed
   Grid report               ``views/douala_peq_grid.rst``           ``views/douala_peq_2lane_grid.rst``                 ``make grid-report``,
                                                                                                                         committed
   Spare cells               ``views/douala_peq_spares.rst``         ``views/douala_peq_2lane_spares.rst``               ``make views``, committed
   Netlist                   ``build/views/douala_peq.v``            ``build/2lane/views/douala_peq_2lane.v``            ``make views``
   Constraints, per mode     ``build/views/douala_peq_MODE.sdc``     ``build/2lane/views/douala_peq_2lane_MODE.sdc``     ``make views``
   Parasitics, per corner    ``build/views/douala_peq_CORNER.spef``  ``build/2lane/views/douala_peq_2lane_CORNER.spef``  ``make views``
   ========================  ======================================  ==================================================  ==========================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the
modes func, shift and bist. Both blocks share the constraints of each mode.
The views are written from the database after the ECO round. The abstract,
the netlist and the constraints come from one session, and the parasitics
and timing model of each corner from a session of their own, because a
session with several corners loaded gives the fast model the slow delays.
``make grid-report`` builds the grid report from the final database and the
IR and EM runs of every corner. ``make committed-views`` copies the
abstract, the timing models, the pin order and the grid report to
``views/``, where they are committed. Sign-off's rebuilt check then holds
each committed view equal to the one that the final database gives.

3 The two-lane block
====================

``douala_peq_2lane`` adds a second lane with its own symbol buffer, the 14th
macro, and keeps the ports, pin sides, clocks, resets, modes and port budgets
of ``douala_peq``. Its floorplan differs as follows, as the Douala-PEQ block
specification, sections 7.2 and 7.3, sets out:

- The bank array stands at the north edge of the west leg, with the columns,
  bank channels and orientations of ``douala_peq``.
- Lane 1, its symbol buffer and the post-processor's multiplier lie in a band
  along the south of the L, below the bank array. Lane 1 reaches into the
  foot of the south leg. Lane 0 and its buffer take the south leg as in
  ``douala_peq``, and burst capture sits at the inner corner between the two
  buffers.
- The post-processor's input buffer is held in a region of its own between
  the multiplier and lane 1, so that the clock net of each of its words stays
  short.
- The 80 um link strip between the bank array and the notch leads to no lane
  and is a placement blockage. None of the 715 symbol and symbol buffer nets
  reaches into it (run r23).
- The block is 226.8 um higher and its notch 113.4 um higher, for the second
  lane at the same starting utilization of 52%.
- Both symbol buffers have the second set of Metal5 straps that the one
  buffer of ``douala_peq`` has.
- The ten supply taps keep their places relative to the outline, so their
  coordinates differ (section 7).

The symbol pins stay on the notch's south edge, the coefficient pins on the
south edge and the other pins on the west edge, at the positions of the pin
order of each block.

4 Clocks and resets
===================

4.1 Clocks
----------

The table below gives the clock ports. The input capacitance is that of the
timing models of run r24 at the slow, typical and fast corner.

.. table::

   ===========  ====================  ==========  ==========  =====  ==================
   Clock        Block                 Pin order   func, bist  shift  Capacitance (fF)
   ===========  ====================  ==========  ==========  =====  ==================
   ``clk``      ``douala_peq``        west, 26    8.138 ns    40 ns  18.4, 19.3, 20.4
   ``clk``      ``douala_peq_2lane``  west, 9     8.138 ns    40 ns  17.9, 18.9, 20.0
   ``reg_clk``  ``douala_peq``        west, 31    20 ns       40 ns  18.2, 19.1, 20.2
   ``reg_clk``  ``douala_peq_2lane``  west, 69    20 ns       40 ns  18.4, 19.3, 20.3
   ===========  ====================  ==========  ==========  =====  ==================

Each clock pin drives a sg13g2_buf_16 placed beside the port, and that buffer
drives the trunk of the tree. The pin's load is therefore the buffer's input
and a few microns of wire. With the sign-off driver (sg13g2_buf_4) the slew at
the pin was 0.054 ns on ``clk`` and 0.053 ns on ``reg_clk`` in
``douala_peq``, and 0.053 and 0.054 ns in ``douala_peq_2lane``, at the slow
corner (run r24, sign-off timing reports).

The table below gives the clock arrival at the registers of the ports and
their skew, from the clocks check of the sign-off of run r24 in mode func,
and the range over every register from ``make clock-report`` on the final
layouts of the same run. Mode bist gave the same figures. Times count from
the clock pin.

.. table::

   ===========  ====================  ===============  ==============  =========  ================
   Clock        Block                 Corner           Port registers  Port skew  Every register
                                                       mean
   ===========  ====================  ===============  ==============  =========  ================
   ``clk``      ``douala_peq``        slow_1p08V_125C  2.009 ns        0.240 ns   1.716 to 2.388 ns
   ``clk``      ``douala_peq``        typ_1p20V_25C    1.340 ns        0.179 ns   1.115 to 1.613 ns
   ``clk``      ``douala_peq``        fast_1p32V_m40C  0.952 ns        0.139 ns   0.776 to 1.168 ns
   ``clk``      ``douala_peq_2lane``  slow_1p08V_125C  1.869 ns        0.168 ns   1.609 to 2.242 ns
   ``clk``      ``douala_peq_2lane``  typ_1p20V_25C    1.211 ns        0.126 ns   1.025 to 1.438 ns
   ``clk``      ``douala_peq_2lane``  fast_1p32V_m40C  0.839 ns        0.098 ns   0.695 to 0.987 ns
   ``reg_clk``  ``douala_peq``        slow_1p08V_125C  0.489 ns        0.012 ns   0.478 to 0.499 ns
   ``reg_clk``  ``douala_peq``        typ_1p20V_25C    0.325 ns        0.013 ns   0.312 to 0.337 ns
   ``reg_clk``  ``douala_peq``        fast_1p32V_m40C  0.234 ns        0.014 ns   0.221 to 0.248 ns
   ``reg_clk``  ``douala_peq_2lane``  slow_1p08V_125C  0.602 ns        0.080 ns   0.582 to 0.682 ns
   ``reg_clk``  ``douala_peq_2lane``  typ_1p20V_25C    0.392 ns        0.061 ns   0.371 to 0.452 ns
   ``reg_clk``  ``douala_peq_2lane``  fast_1p32V_m40C  0.275 ns        0.044 ns   0.255 to 0.319 ns
   ===========  ====================  ===============  ==============  =========  ================

The ``clk`` sinks form two groups, as the Douala-PEQ block specification,
section 5.2, sets out. The 768 bank capture flops are clocked no earlier than
their bank on purpose and hold the latest sinks, and all other registers form
the second group, which is held within 0.40 ns of the clock's mean register
arrival. The SRAM macros have no target. The tables below give each group
from ``make clock-report`` on the final layouts of run r24 against the
targets of that section, which every group met in every mode. The transition
row covers every pin of the clock network, 11,595 in ``douala_peq`` and
14,064 in ``douala_peq_2lane``.

The table below gives the groups of ``douala_peq``.

.. table::

   ==================================  ===============  ===============  ===============
   Figure (ns), target                 Slow             Typical          Fast
   ==================================  ===============  ===============  ===============
   Bank capture flops, arrival         1.953 to 2.388   1.276 to 1.613   0.893 to 1.168
   Bank capture flops, skew            0.435, 0.60      0.337, 0.40      0.275, 0.30
   Other ``clk`` registers, arrival    1.716 to 2.282   1.115 to 1.520   0.776 to 1.075
   Other ``clk`` registers, offset     0.293, 0.40      0.225, 0.40      0.176, 0.40
   Other ``clk`` registers, skew       0.565            0.405            0.299
   ``reg_clk`` registers, offset       0.012, 0.40      0.013, 0.40      0.014, 0.40
   SRAM macros, arrival                1.575 to 2.264   1.024 to 1.507   0.717 to 1.067
   Worst transition                    0.265, 0.30      0.194, 0.20      0.167, 0.20
   ==================================  ===============  ===============  ===============

The table below gives the groups of ``douala_peq_2lane``.

.. table::

   ==================================  ===============  ===============  ===============
   Figure (ns), target                 Slow             Typical          Fast
   ==================================  ===============  ===============  ===============
   Bank capture flops, arrival         1.718 to 2.242   1.110 to 1.438   0.767 to 0.987
   Bank capture flops, skew            0.524, 0.60      0.328, 0.40      0.219, 0.30
   Other ``clk`` registers, arrival    1.609 to 2.148   1.025 to 1.360   0.695 to 0.947
   Other ``clk`` registers, offset     0.279, 0.40      0.186, 0.40      0.144, 0.40
   Other ``clk`` registers, skew       0.539            0.334            0.252
   ``reg_clk`` registers, offset       0.080, 0.40      0.061, 0.40      0.044, 0.40
   SRAM macros, arrival                1.679 to 1.980   1.071 to 1.305   0.736 to 0.919
   Worst transition                    0.257, 0.30      0.167, 0.20      0.116, 0.20
   ==================================  ===============  ===============  ===============

The skew among the other ``clk`` registers has no target of its own and
stays above 0.4 ns at the slow corner in both blocks. In
``douala_peq_2lane`` its earliest and latest registers are both result words
of the post-processor, whose result buffer has a clock gate for each word
(run r23). The timing models carry the insertion delay of both trees as
clock tree paths, so a chip timing run that reads them sees these arrivals.

4.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum lengths are those of the
Douala-PEQ block specification, section 5.3, and what a reset of one domain
alone does is given in the Douala-PEQ interface specification, section 5.
With ``test_mode`` high the synchronizers are bypassed and both resets act
directly. Both blocks behave alike.

4.3 Power-up
------------

Each block needs the following order at power-up:

1. Hold ``test_mode`` and ``scan_en`` low, and assert ``rst_n`` and
   ``reg_rst_n``, from the time the supplies ramp.
2. Start ``clk`` and ``reg_clk``. Each reset must stay asserted for at least
   its minimum length, counted in periods of its own running clock.
3. Release the resets in either order. The core then initializes the tap
   store while ``sym_ready`` stays low (Douala-PEQ interface specification,
   section 2.1).
4. Start the first register transfer with a rising edge of ``reg_req`` after
   ``reg_rst_n`` is released (Douala-PEQ interface specification, section
   3.1). A transfer waits until both domains are ready.

``test_mode`` and ``scan_en`` stay low in modes func and bist, as the
constraints of those modes assume.

5 Timing
========

5.1 Slack per mode and corner
-----------------------------

The table below gives sign-off's worst setup and hold slack in ns for each
mode and corner in run r24, with the extracted parasitics of the final
layouts.

.. table::

   =====  ===============  ==============  ==============  ====================  ====================
   Mode   Corner           ``douala_peq``  ``douala_peq``  ``douala_peq_2lane``  ``douala_peq_2lane``
                           setup           hold            setup                 hold
   =====  ===============  ==============  ==============  ====================  ====================
   func   slow_1p08V_125C  +0.279          +0.236          +0.264                +0.293
   func   typ_1p20V_25C    +2.055          +0.158          +2.044                +0.167
   func   fast_1p32V_m40C  +2.673          +0.085          +2.678                +0.083
   shift  slow_1p08V_125C  +13.350         +0.236          +16.912               +0.293
   shift  typ_1p20V_25C    +20.120         +0.158          +22.223               +0.167
   shift  fast_1p32V_m40C  +23.812         +0.085          +25.101               +0.083
   bist   slow_1p08V_125C  +0.279          +0.236          +0.264                +0.293
   bist   typ_1p20V_25C    +2.055          +0.158          +2.044                +0.167
   bist   fast_1p32V_m40C  +2.673          +0.085          +2.678                +0.083
   =====  ===============  ==============  ==============  ====================  ====================

In modes func and bist the worst setup path of both blocks at the slow
corner lies inside lane 0 and ends at a partial product register of its
filter. The worst hold path at the fast corner starts at an input port,
``sym_chan`` in ``douala_peq`` and ``reg_wdata`` in ``douala_peq_2lane``. In
mode shift the worst setup path starts at ``scan_en`` (section 5.2).

5.2 Budgets
-----------

Each budget counts from the mean clock arrival at the port registers of
section 4.1, with the driver and load of the Douala-PEQ block specification,
section 9. The table below gives the budgets of each interface in modes func
and bist, with the worst setup slack at the slow corner and the worst hold
slack at the fast corner that the sign-off of run r24 found at its ports in
mode func. Mode bist gave the same figures.

.. table::

   ==============  ==========================  ===========  ======  ==================  ==================
   Interface       Ports                       Clock        Budget  Setup slack (ns)    Hold slack (ns)
                                                                    1 lane, 2 lanes     1 lane, 2 lanes
   ==============  ==========================  ===========  ======  ==================  ==================
   Symbols in      ``sym_*`` inputs            ``clk``      3.0 ns  3.951, 3.618        0.085, 0.143
   Symbols out     ``sym_ready``               ``clk``      3.0 ns  3.667, 4.079        0.320, 0.250
   Coefficients    ``coef_ready``              ``clk``      4.1 ns  0.939, 0.929        0.245, 0.271
   Coefficients    ``coef_*`` outputs          ``clk``      4.1 ns  1.103, 1.520        0.292, 0.227
   Register in     ``reg_*`` inputs            ``reg_clk``  9.0 ns  9.922, 9.925        0.103, 0.083
   Register out    ``reg_ack``, ``reg_rdata``  ``reg_clk``  9.0 ns  9.743, 9.343        0.221, 0.187
   Scan in         ``scan_in``                 own chain    25%     3.211, 4.076        0.126, 0.134
   Scan out        ``scan_out``                own chain    25%     2.795, 3.371        0.216, 0.252
   ==============  ==========================  ===========  ======  ==================  ==================

The scan budget is a quarter of the period of the chain's clock. In mode
shift every port has 10 ns of the 40 ns period on each side, and ``scan_en``
is timed against both clocks. In that mode the sign-off of run r24 found the
least setup slack at the slow corner on paths from ``scan_en``: 13.350 ns to
the scan enable pin (SCE) of a tap ring register of the lane in
``douala_peq``, and 16.912 ns to a bank's BIST enable pin in
``douala_peq_2lane``. The hold slack from ``scan_en`` at the fast corner was
0.241 and 0.229 ns. The ports of the table above kept their hold slack in
mode shift, with at least 26.69 ns of setup slack.

5.3 What the neighbors must meet
--------------------------------

The neighbor in the notch must drive each ``sym_*`` input no later than
3.0 ns after the ``clk`` edge at the block's port registers, and hold it
until that edge. It must capture ``sym_ready`` within 3.0 ns of the pin
before its next edge, wire and setup included, with no hold requirement
after the edge. The MAC must meet the same terms for ``coef_*`` with 4.1 ns,
for ``coef_ready`` as an input and for the beat outputs. ``coef_ready``
enables the output register in the cycle that it arrives, so its budget
covers the whole path from the MAC's register. The register master meets the
same terms with 9.0 ns against ``reg_clk``. These terms are the same for
both blocks.

The chip's clock must reach the neighbor and the MAC at the arrival of
section 4.1, or the difference comes out of these budgets. The port skew of
section 4.1 is already inside the block's figures.

5.4 The timing model per mode
-----------------------------

Each timing model describes mode func at its corner. It was written from the
func constraints without their driving cell, which would otherwise be
counted into every arc from an input. Mode bist has the same port
constraints, and the sign-off of run r24 gave it the same figures, so the
same model serves it. The model does not describe mode shift, because it
holds ``test_mode`` and ``scan_en`` low, whereas mode shift holds
``test_mode`` high and leaves ``scan_en`` free (section 8.1). For shift
timing the chip reads the netlist with the parasitics of a corner and the
shift constraints from the block's build folder. These constraints bound
``scan_en`` from each clock into the other with ``set_max_delay`` and check
its hold against each clock's own copy, which the chip must keep.

The model writer leaves out path exceptions given with ``-through`` or
``-to``. Inside the block these are the bounds of the register port
crossings, which do not reach a port. At the ports they are the bounds of
``rst_n`` and ``reg_rst_n`` into their synchronizers, so the model gives both
resets setup and hold arcs to their clocks. The chip must time them as
asynchronous resets, bounded to one period of their own clock as in the
block.

The slow models give a minimum ``clk`` period of 7.859 ns for
``douala_peq`` and 7.875 ns for ``douala_peq_2lane`` (run r24 views),
against 8.138 ns in use.

6 Placement and routing
=======================

Each abstract has the size of its bounding box and gives the L as a polygon
on the OVERLAP layer, so that a chip placer keeps its cells out of the L and
may fill the notch. Every obstruction of the abstract is clipped to the L, so
the notch is open on every layer from Metal1 to TopMetal2, and the block has
no rows or cells in it. The chip may therefore place the demodulator cluster
in the notch and route it there on any layer. The table below gives the
edges that carry pins, from the pin order of run r24.

.. table::

   ====================  ===========  ====  ======  ===========================  ==============
   Block                 Edge         Pins  Layer   Extent (um)                  Smallest pitch
   ====================  ===========  ====  ======  ===========================  ==============
   ``douala_peq``        west         101   Metal3  y 1,569.12 to 1,969.80       2.52 um
   ``douala_peq``        notch south  51    Metal2  x 2,040.00 to 2,160.00       2.4 um
   ``douala_peq``        south        79    Metal2  x 825.12 to 1,096.32         2.4 um
   ``douala_peq_2lane``  west         101   Metal3  y 21.84 to 669.48            2.52 um
   ``douala_peq_2lane``  notch south  51    Metal2  x 2,040.00 to 2,160.00       2.4 um
   ``douala_peq_2lane``  south        79    Metal2  x 825.12 to 1,122.72         2.4 um
   ====================  ===========  ====  ======  ===========================  ==============

In both blocks the west edge holds the clocks, resets, test controls, scan
chains and the register port, the south edge the coefficient stream, and the
notch's south edge the symbol stream, all 51 pins of it, starting 9.6 um from
the inner corner. In ``douala_peq`` the west pins lie beside the register
port in the upper part of the west leg, and in ``douala_peq_2lane`` below the
bank array. The symbol pins stand 0.5 um inside the notch's edge on Metal2.
In front of each pin the abstract leaves the strip to the notch edge open,
widened by the layer's spacing of 0.21 um on each side, and the layout holds
nothing in these strips, so a chip wire on Metal2 reaches every symbol pin
from the notch. The other three edges carry no pins.

The table below gives the layers of both blocks.

.. table::

   ==========  ==========  ===============================================
   Layer       Direction   Use
   ==========  ==========  ===============================================
   Metal1      horizontal  cell rails and signals
   Metal2      vertical    signals, south and notch pins
   Metal3      horizontal  signals, west pins
   Metal4      vertical    signals, the SRAMs' supply pins
   Metal5      horizontal  signals, straps over every SRAM
   TopMetal1   vertical    straps over the L
   TopMetal2   horizontal  strap pairs with the supply taps
   ==========  ==========  ===============================================

No signal was routed above Metal5 in either block (run r24, sign-off
routing). Over the L the abstract obstructs the block's own shapes on Metal1
to Metal5, merged, and nearly all of TopMetal1. On TopMetal2 it obstructs only
the strap pairs, as bands of 30 um. In ``douala_peq`` they stand at a pitch
of 125.685 um, with a band of 135.685 um along the north edge of the west leg
that holds the tap straps. In ``douala_peq_2lane`` the pitch is 139.86 um and
the north band 149.86 um. The chip may place nothing over the L and may route
TopMetal2 between the bands. Such a wire must keep the kit's 5 um from a
strap wider than 5 um where it runs beside it for over 50 um (rule TM2.bR),
which each block measured only for its own straps. The timing and drop
figures of both blocks assume that no chip wire runs over them.

7 Power
=======

The chip grid feeds each block at ten taps on its TopMetal2 straps, three
pairs on the north edge of the west leg and two on the east edge of the
south leg. The taps are the only feeds. The peak workload is the bench's
sustained run (``test=sustained``), in which back-to-back bursts on every
lane keep the post-processor merging one modem after another. The IR and EM
report of run r24 takes that run at each corner as peak and scales it to 1.25
times peak. The table below gives each tap of ``douala_peq`` and its current
in mA at 1.25 times peak.

.. table::

   ====  ====================  ===============  =============  ===============
   Net   Tap (um)              slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
   ====  ====================  ===============  =============  ===============
   VDD   (338.47, 1977.18)     6.736            7.410          8.242
   VDD   (1015.20, 1977.18)    8.031            8.822          9.809
   VDD   (1691.93, 1977.18)    7.449            8.175          9.088
   VDD   (3035.80, 261.37)     8.107            8.900          9.944
   VDD   (3035.80, 764.11)     10.155           11.135         12.477
   VSS   (338.47, 2000.96)     6.611            7.274          8.090
   VSS   (1015.20, 2000.96)    7.243            7.955          8.843
   VSS   (1691.93, 2000.96)    6.909            7.580          8.428
   VSS   (3035.80, 241.37)     8.401            9.224          10.301
   VSS   (3035.80, 744.11)     11.316           12.410         13.900
   ====  ====================  ===============  =============  ===============

The table below gives the same for ``douala_peq_2lane``.

.. table::

   ====  ====================  ===============  =============  ===============
   Net   Tap (um)              slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
   ====  ====================  ===============  =============  ===============
   VDD   (338.47, 2203.98)     10.657           11.628         13.002
   VDD   (1015.20, 2203.98)    11.110           12.123         13.550
   VDD   (1691.93, 2203.98)    11.553           12.599         14.093
   VDD   (3035.80, 289.72)     13.100           14.238         15.925
   VDD   (3035.80, 849.16)     16.050           17.450         19.562
   VSS   (338.47, 2227.76)     10.190           11.121         12.432
   VSS   (1015.20, 2227.76)    10.338           11.279         12.611
   VSS   (1691.93, 2227.76)    10.496           11.449         12.806
   VSS   (3035.80, 269.72)     13.650           14.838         16.600
   VSS   (3035.80, 829.16)     17.800           19.350         21.688
   ====  ====================  ===============  =============  ===============

The block and the chip grid share 2% per rail at 1.25 times peak, which is
the specification's 1.6% at peak. The table below gives the power of the
sustained run, which is taken as peak, and at 1.25 times peak the current of
each rail, the block's own static drop from the taps to its cells and the
part of 2% that is left to the chip grid up to the taps.

.. table::

   ====================  ===============  ========  ================  ================  ================  ==================
   Block                 Corner           Power     VDD, VSS current  VDD drop          VSS drop          Chip grid VDD, VSS
   ====================  ===============  ========  ================  ================  ================  ==================
   ``douala_peq``        slow_1p08V_125C  34.98 mW  40.48, 40.48 mA   3.30 mV (0.305%)  3.01 mV (0.278%)  18.30, 18.59 mV
   ``douala_peq``        typ_1p20V_25C    42.67 mW  44.44, 44.44 mA   3.63 mV (0.302%)  3.30 mV (0.275%)  20.37, 20.70 mV
   ``douala_peq``        fast_1p32V_m40C  52.34 mW  49.56, 49.56 mA   4.02 mV (0.305%)  3.68 mV (0.279%)  22.38, 22.72 mV
   ``douala_peq_2lane``  slow_1p08V_125C  53.98 mW  62.47, 62.47 mA   6.24 mV (0.578%)  6.01 mV (0.557%)  15.36, 15.59 mV
   ``douala_peq_2lane``  typ_1p20V_25C    65.32 mW  68.04, 68.04 mA   6.79 mV (0.566%)  6.55 mV (0.546%)  17.21, 17.45 mV
   ``douala_peq_2lane``  fast_1p32V_m40C  80.40 mW  76.13, 76.14 mA   7.58 mV (0.574%)  7.33 mV (0.555%)  18.82, 19.07 mV
   ====================  ===============  ========  ================  ================  ================  ==================

The rail current is highest at the fast corner, which bounds the current
density, and the drop in percent of the supply at the slow corner. The chip
grid may take at most 1.694% of the supply on VDD and 1.721% on VSS for
``douala_peq``, and 1.421% and 1.443% for ``douala_peq_2lane``, at every
corner.

Current density is judged against 70% of the limit of the technology LEF.
In ``douala_peq`` the worst figure was 0.711 of that in a VDD Via4 array over
the symbol buffer at the fast corner, and 0.459 on a Metal1 rail. In
``douala_peq_2lane`` it was 0.921 in a VDD Via1 array of the core stack at
(2,947.6, 839.2) um, in lane 0's region below the upper east VDD tap, and
0.907 in a VDD Via4 array over lane 0's symbol buffer, both at the fast
corner, with 0.547 on a Metal1 rail. The symbol buffers, nearest the east
taps, take much current through their Metal4 to Metal5 cuts, so their Metal5
straps come in a second set of 2 um straps between the first, 7.5 um from
them, which doubles their crossings and cut arrays.

The SRAM macros' share of every power, current, drop and density figure of
this section comes from the macros' own power models. They draw 2.89, 3.41
and 4.58 mW of the peak of ``douala_peq`` at the slow, typical and fast
corner (8.3%, 8.0% and 8.7%), and 5.64, 6.67 and 8.85 mW of that of
``douala_peq_2lane`` (10.4%, 10.2% and 11.0%). The Metal5, Via4 and TopVia1
figures over a macro carry the macro's own current from those models, so
they are estimates, among them the worst Via4 figure of each block. The
current in the macros' own Metal4 pins was not judged. The grid report of
each block gives the grid, its cut arrays and the taps with their currents at
the fast corner for the final database, and it is the reference for the chip
grid.

8 Test
======

8.1 Scan
--------

Scan is full, with eight chains stitched by location in each block. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and both ends are on the
west edge. Chains 0 to 6 are on ``clk`` and chain 7 on ``reg_clk``. The table
below gives the chains of run r24, from the scan chain list of each block.

.. table::

   ===========  ===========  ==============  ====================
   Chain        Clock        ``douala_peq``  ``douala_peq_2lane``
   ===========  ===========  ==============  ====================
   0            ``clk``      1,126           1,405
   1            ``clk``      1,127           1,406
   2            ``clk``      1,127           1,405
   3            ``clk``      1,127           1,406
   4            ``clk``      1,127           1,405
   5            ``clk``      1,127           1,406
   6            ``clk``      1,127           1,406
   7            ``reg_clk``  141             141
   All                       8,029           9,980
   ===========  ===========  ==============  ====================

To shift, hold ``test_mode`` and ``scan_en`` high with both resets released,
and run both clocks at 25 MHz. The first flop of a chain sits next to its
``scan_in``, and a bit applied before shift edge n appears on ``scan_out``
after edge n + L - 1, where L is the chain's length, without inversion.
The scan shift simulation of run r24 drove the inputs 10 ns after each
edge, strobed the outputs at 30 ns and passed on every chain of the final
netlist of both blocks, without cell delays. It holds ``scan_en`` high
throughout, so it shifts only and simulates no capture cycle. What
``test_mode`` and ``scan_en`` do inside the block is given in the Douala-PEQ
block specification, section 5.4.

Mode shift holds ``test_mode`` high and leaves ``scan_en`` free. Its
sign-off times shift, the capture cycle between shifts and the distribution
of ``scan_en`` to every scan flop and clock gate at the 40 ns test clock,
setup at the slow corner and hold at the fast one. A capture cycle may pulse
``clk`` and ``reg_clk`` together, since both come from one tester waveform,
so mode shift times the register port's paths between the two clocks as
ordinary paths, and the flow repairs their hold. These are the 47 ``clk``
flops that take ``reg_clk`` launches (``u_req_sync.stage_q[0]``,
``u_port_ready_sync.stage_q[0]``, ``cmd_write_q``, ``cmd_addr_q`` and
``cmd_wdata_q`` of ``u_regs``) and the 34 ``reg_clk`` flops that take
``clk`` launches. In run r41 every path of mode shift met hold at the fast
corner, with a worst slack of 0.075 ns in ``douala_peq`` and
0.083 ns in ``douala_peq_2lane``. Section 15.2 gives what a chip
with an earlier release must do in capture.

8.2 Memory BIST
---------------

BIST runs March C- on every macro in mode bist, which is functional clocking
with ``test_mode`` and ``scan_en`` low: the twelve banks and the symbol
buffer in ``douala_peq``, and the twelve banks and both symbol buffers in
``douala_peq_2lane``. It is started from the register port as follows:

1. Write 0x2 to ``CONTROL`` (0x002). The block finishes the current burst
   and sends every set first, so the MAC must accept the remaining beats.
2. Read ``STATUS`` (0x003) until ``BIST_BUSY`` (bit 2) is 0 and
   ``BIST_DONE`` (bit 3) is 1.
3. ``BIST_PASS`` (bit 4) is 1 when every macro passed. ``BIST_FAIL`` (0x004)
   has bit b set for a failing bank b (0 to 11) and bit 12 + l for a failing
   buffer of lane l. Bits 0 to 12 are used in ``douala_peq`` and bits 0 to
   13 in ``douala_peq_2lane``.

The store is initialized after BIST, so every modem's set is the unity set
afterwards. In the bench run ``bist`` of run r24, ``sym_ready`` stayed low
for 7,646 ``clk`` cycles (62.2 us) from a BIST request written during a
burst, drain and initialization included, on the RTL and on the final
netlist of both blocks. A bench with a stuck bit in the port B read data of
every symbol buffer read ``BIST_FAIL`` as 0x0000_1000 in ``douala_peq`` and
as 0x0000_3000 in ``douala_peq_2lane`` (run r24). The registers are given in
the Douala-PEQ interface specification, section 3.2.

9 Left to the chip
==================

The following was not checked in the blocks and must be checked in the chip:

- Metal fill and density. The layouts have filler cells but no metal fill,
  and the DRC of run r24 did not check density.
- The SRAM macros. DRC and LVS took them as the kit's black boxes.
- Antennas into the SRAM pins, which the antenna check judged from the
  macros' LEF values, not from their layouts.
- Power and wide wires of a chip route. ``make abstract-route`` places
  ``douala_peq`` by its abstract in a small test top, with one buffer in the
  notch for each symbol pin, and routes those 102 nets on Metal1 to Metal5
  with OpenROAD: every net routed with no violation and no pin access error,
  while a copy of the abstract with the notch closed stopped the router (run
  r21, on the abstract of release 1.0). The trial has no supply nets, leaves
  the block's other pins open and puts the block's origin on the 0.48 um
  track grid. It was not run on the abstracts of run r24.
- Chip wires over the blocks. Their spacing to the TopMetal2 straps and their
  coupling into the blocks' Metal5 signals were not checked (section 6).
- The resets as asynchronous inputs at the chip level (section 5.4).
- Scan capture as a function. Its timing was signed off in release 1.6
  (section 8.1), but no capture cycle was simulated.

The sign-off of run r24 also leaves these notes. Equivalence was proved with
``scan_en`` and ``test_mode`` low and without the scan outputs. Of the
compare points of the netlist against the RTL, 482 of 27,897 in
``douala_peq`` and 727 of 34,058 in ``douala_peq_2lane`` rest on 20,000
random cycles. The RC rules of the kit are nominal, and the slow and fast
corners scale their capacitance by 1.12 and 0.88. The power figures leave
out glitch power. The reset crossing of mode shift is listed with a reason
and was not verified. ``signoff/pending`` listed nothing.

In ``douala_peq_2lane`` the gate-level simulation of the final netlist missed
on one test in run r24. The three seeded runs of the ``busy`` test, which
counts 4,096 kept bursts, gave no verdict within sign-off's 20-minute
time-out, while both blocks were signed off on the machine at once. With the
time-outs doubled, run r25 passed every test on both final netlists. Each
such run of ``busy`` takes 13 to 20 minutes.

Run r25 also ran every own check of the project on both blocks, each with
its failing inputs, and all passed: scan shift through every chain,
TopMetal2 spacing (10.00 um at least in both, against 5 um), the IR and EM
report at every corner, the clock report, utilization of the L (53.77% and
53.91%), the four-state reset check and the tables of the committed
views.

10 Release
==========

Release 1.1 holds both blocks, each with the views of section 2 from its own
final database and the GDS. ``make views`` checks in each writing session
that the abstract has every port as a pin, keeps its obstructions out of the
notch, outlines the L on the OVERLAP layer and leaves all 51 notch pins open
to the notch, and that the layout holds nothing in those pins' strips. It
also checks that each timing model has every signal port as a pin or bus bit
and each supply port as a pg_pin, that each of the two opens with the line
of its generator, that the netlist holds no physical-only cell, that each
mode's constraints create their clocks, that the parasitics hold nets and
that the pin order lists every port once. ``make views-check`` checks the
pin order again and finds every supply tap in the committed grid report.
``make views-fails`` breaks copies of the views, the pin order, the grid
report and the layout in 23 ways, and each of them stopped the checks in
run r25 for both blocks. Sign-off's rebuilt check holds the committed
abstract, timing models, pin order and grid report of each block equal to
those built from its final database, and passed on all six files of each
block in runs r24 and r25.

Release 1.1 is commit 5a63029. ``make -j3 signoff RELEASE=--release`` took
51 minutes for ``douala_peq`` and 57 for ``douala_peq_2lane``, run side by
side from one clean checkout (run r25).

The release does not cover the items of section 9, the shift mode in the
timing models, or any chip-level check of either block in place.

11 Release 1.2
==============

Release 1.2 changes the function of both blocks as the Douala-PEQ interface
specification, section 2.1, gives: a burst that is cut by a ``sym_first``,
or that its sender stops during a drain, no longer leaves the block's outputs
undefined, and no core reset is needed to recover. The change was made as a
functional ECO on the final databases of release 1.1 (specification section
10), so the blocks keep release 1.1's ports, pin shapes and pin order,
outline, supply grid and taps, and every cell of release 1.1 that the change
does not remove keeps its place.

11.1 What the chip sees
-----------------------

The table below lists the changes at the ports and registers.

.. table::

   ================================  ==========================================================
   Item                              Release 1.2
   ================================  ==========================================================
   ``sym_first`` in an open burst    ends the open burst. A kept burst is cut: no set, no store
                                     access, its modem no longer busy, counted in ``DROPS_CUT``
   Drain for INIT or BIST            ends an open burst after 256 edges with ``sym_valid`` low
   ``sym_ready``                     low for one cycle at most after a cut, and one word
                                     earlier for an open kept burst (231 symbols into a lane
                                     that waits for the post-processor, not 232)
   ``ID`` (0x000)                    version 2: 0x5045_5121 and 0x5045_5122
   ``DROP_LAST`` (0x009)             reason in bits 17:16, 0 tag, 1 busy, 2 cut
   ``DROPS_CUT`` (0x00A)             new, bursts cut, 16 bits, wrapping
   ================================  ==========================================================

Software that reads ``DROP_LAST`` bit 16 alone still tells a busy drop from a
tag drop. A cut burst gives no set, so the MAC sees no ``coef_*`` beat for it,
and the modem ranges again with its next burst.

11.2 Views
----------

The views of release 1.2 are built as those of section 2 from the ECO's final
database with ``ECO=eco1``, in the block's ``eco1`` folder
(``build/eco1`` and ``build/2lane/eco1``). The abstract, the timing models,
the pin order and the grid report are committed in ``views/eco1/``, and
sign-off's rebuilt check holds them equal to the built ones. The GDS is
``build/eco1/douala_peq.gds`` and ``build/2lane/eco1/douala_peq_2lane.gds``.

11.3 Layout and timing
----------------------

The table below gives the ECO's changes to each layout and the sign-off
figures of release 1.2 beside those of release 1.1, from run r28 and run r25.
Cells are counted by sign-off's frozen check, fill left out.

.. table::

   ========================================  ================  ================  ================  ================
   Figure                                    ``douala_peq``    ``douala_peq``    2-lane            2-lane
                                             1.1 (r25)         1.2 (r28)         1.1 (r25)         1.2 (r28)
   ========================================  ================  ================  ================  ================
   Cells added, removed by the ECO                             4,319, 3,117                        4,469, 3,168
   Start cells moved or resized                                0                                   0
   Nets rerouted                                               8,824                               9,161
   Synthesized cells                         34,157            34,689            44,527            45,376
   Registers                                 8,029             8,063             9,980             10,015
   Setup slack, func and bist, slow          +0.279 ns         +0.179 ns         +0.264 ns         +0.235 ns
   Hold slack, fast                          +0.085 ns         +0.081 ns         +0.083 ns         +0.083 ns
   Mean clock arrival at registers, slow     2.010 ns          2.022 ns          1.869 ns          1.876 ns
   Power, sustained peak run, typical        42.67 mW          43.06 mW          65.32 mW          65.71 mW
   Worst drop at 1.25 times peak, slow       0.305%            0.307%            0.578%            0.581%
   Worst supply cut at 1.25 times peak       0.711             0.716             0.921             0.924
   Utilization of the L, routed              53.77%            54.03%            53.91%            54.16%
   ========================================  ================  ================  ================  ================

Of the cells that the import built, about nine in ten lie in the 500 um
square below the notch's inner corner, around burst capture, and the rest in
the lanes and the register port. The 35 and 36 new flops are clocked from
existing leaves of their clock or clock gate, or from 16 new leaf buffers in
each block, each a copy of a nearby leaf driver on the same input net. They
joined the scan chain of their nearest flop, so the chain lengths change:
the longest clk chain has 1,146 flops in ``douala_peq`` and 1,425 in
``douala_peq_2lane``. The chain order of each block is written to
``scan_chains.txt`` in its ``eco1`` folder, from which the tester's patterns
are made. The slack, skew and slew of every mode and
corner are in run r28, and the timing models of ``views/eco1`` carry the
ports' timing of release 1.2.

The chip needs no change for release 1.2 beyond the new views and GDS, and
software that reads ``ID`` can tell the releases apart.

Release 1.2 is commit af15281. ``make -j3 signoff ECO=eco1
RELEASE=--release`` took 49 minutes for ``douala_peq`` and 55 for
``douala_peq_2lane``, run side by side from one clean checkout, and gave
SIGNOFF PASS for both, with every own check passing (run r28).

12 Release 1.3
==============

Release 1.3 lowers the power of both blocks and changes nothing that the
chip sees at a port, a register, a pin or the floorplan. ECO 1's change is
now in the RTL, and both blocks are built again from synthesis with the
release's flow (specification section 11).

12.1 What stays
---------------

Ports, function, register map, ``ID`` (version 2), pin shapes, pin order,
outline, supply taps and macro places are those of release 1.2. The
floorplan places the register port's and coefficient pins at the committed
pin order's places, and the committed pin-order views equal release 1.2's.
Every bench run of both lane counts shows the same port transfers in the
same cycles as the baseline of release 1.2's function (``make port-trace``).

12.2 What changes
-----------------

The chip team takes new views and GDS of both blocks. The power of the
sustained peak run, the supply currents and the timing models change, and so
do the scan chains' order and the clock tree's insertion delay. The table
below compares the main figures with release 1.2's (run r28). The 1.3
figures come from the release run, run r32, of commit 91be049.

.. table::

   ========================================  ==============  ==============  ==============  ==============
   Figure                                    ``douala_peq``  ``douala_peq``  2-lane          2-lane
                                             1.2 (r28)       1.3 (r32)       1.2 (r28)       1.3 (r32)
   ========================================  ==============  ==============  ==============  ==============
   Power, sustained peak run, typical        43.06 mW        29.97 mW        65.71 mW        48.29 mW
   Power at slow and fast                                    24.82, 36.81                    40.40, 59.49
   Rail current at 1.25 times peak, fast                     34.86 mA                        56.34 mA
   Worst drop at 1.25 times peak             0.307%          0.225%          0.581%          0.427%
   Worst supply cut at 1.25 times peak       0.716           0.511           0.924           0.693
   Setup slack, func and bist, slow          +0.179 ns       +0.351 ns       +0.235 ns       +0.677 ns
   Hold slack, fast                          +0.081 ns       +0.069 ns       +0.083 ns       +0.060 ns
   Synthesized cells                         34,689          37,082          45,376          49,352
   ========================================  ==============  ==============  ==============  ==============

The supply cut figures are fractions of 70% of the LEF's current limit, and
the current is that of one rail. The grid is release 1.2's, with no strap
removed, so the lower currents leave more margin at every tap.

12.3 Clocks and timing models
-----------------------------

Clock gates now stand ahead of the tap words, the busy flags and several
register groups of the post-processor, store, register port and sequencer.
The tree builds each gate's subtree below it, and early capture gates and
registers get a delay buffer, so the insertion delay and skew differ from
release 1.2's by some tens of ps. The timing models of ``views/`` carry the
ports' timing of release 1.3, written a corner per session, and
``make view-corners`` holds every delay of the fast model under the typical
one's and those under the slow one's. In ``test_mode``
every gate is opened by ``scan_en``, so the scan chains shift every flop as
before. The chains are stitched again by location and their order is
written to ``build/flow/scan_chains.txt`` and ``build/2lane/flow/scan_chains.txt``.

Release 1.3 is commit 91be049. A first release commit, b48284f, left one
clock tree pin of ``douala_peq`` over its transition target, and its views
are replaced by those of 91be049. The routed round of 91be049 gives far clock loads a
buffer each, which moved the clock network's power by 0.07 mW.

13 Release 1.4
==============

Release 1.4 adds spare cells to both layouts and a transition limit on data
nets, and changes nothing that the chip sees at a port, a register, a pin or
the floorplan (specification section 12). Both blocks are built again from
release 1.3's RTL with the release's flow and its spare stage.

13.1 What stays
---------------

Ports, function, register map, ``ID`` (version 2), pin shapes, pin order,
outline, supply taps, power grid and macro places are those of release 1.3,
and the committed pin-order views equal release 1.3's. The port budgets and
the constraints at the ports are unchanged. Every bench run of both lane
counts shows the same port transfers in the same cycles as the baseline
(``make port-trace``), and the final netlists are proved equal to the
synthesized netlists and the RTL.

13.2 Spare cells
----------------

Each block holds clusters of 11 cells, each cluster with its own tie cells.
The table below gives the cells of both blocks.

.. table::

   ==============================  ==============  ====================
   Spare cells                     ``douala_peq``  ``douala_peq_2lane``
   ==============================  ==============  ====================
   Clusters                        121             139
   Scan flops (sg13g2_sdfrbp_1/2)  121             139
   NAND2 and NOR2                  242 each        278 each
   INV, A21OI, O21AI, BUF_4        121 each        139 each
   Tie cells, low and high         121 each        139 each
   ==============================  ==============  ====================

``views/BLOCK_spares.rst`` lists every spare cell with its kind, master,
cluster, location, state and scan chain. The instances are named
``spare_CLUSTER_KIND_INDEX`` and the tie cells ``spare_CLUSTER_tielo`` and
``spare_CLUSTER_tiehi``, which drive the nets ``spare_CLUSTER_low`` and
``spare_CLUSTER_high``. Every logic cell has a whole cluster within 200 um,
and every cell of the register port, sequencer, capture and memory BIST one
within 120 um and three within 200 um.

A metal-only fix takes free spare gates near the logic that it changes. It
moves their inputs from the cluster's low tie net to the signals, connects
their outputs where the new logic enters a net, and routes the changed nets.
No cell is added, removed, moved or resized, and the fill stays. A spare
flop is already clocked by the tree and stitched into a core chain, so using
it changes only its data input, and its reset if the new state needs one.
The spare buffers repair the timing of rerouted nets. Release 1.5 makes
such a fix (specification section 13).

13.3 What changes
-----------------

The chip team takes new views and GDS of both blocks. Each core scan chain
holds about 17 spare flops more, so the chains' order changes. The table
below compares the main figures with release 1.3's (run r32). The 1.4
figures come from the release run, run r37, of commit 85ab311.

.. table::

   ========================================  ==============  ==============  ==============  ==============
   Figure                                    ``douala_peq``  ``douala_peq``  2-lane          2-lane
                                             1.3 (r32)       1.4             1.3 (r32)       1.4
   ========================================  ==============  ==============  ==============  ==============
   Power, sustained peak run, typical        29.97 mW        31.56 mW        48.29 mW        50.48 mW
   Power at slow and fast                    24.82, 36.81    26.15, 38.71    40.40, 59.49    42.21, 62.18
   Rail current at 1.25 times peak, fast     34.86 mA        36.66 mA        56.34 mA        58.88 mA
   Worst drop at 1.25 times peak             0.225%          0.252%          0.427%          0.447%
   Worst supply cut at 1.25 times peak       0.511           0.652           0.693           0.720
   Setup slack, func and bist, slow          +0.351 ns       +0.439 ns       +0.677 ns       +0.626 ns
   Hold slack, fast                          +0.069 ns       +0.080 ns       +0.060 ns       +0.083 ns
   Spare cells                               none            1,331           none            1,529
   ========================================  ==============  ==============  ==============  ==============

The spare flops take 0.64 and 0.74 mW at typical, and the clock tree that
reaches them part of the clock network's rise. The supply cut figures are
fractions of 70% of the LEF's current limit, for one rail, and the grid is
release 1.3's with no strap removed.

13.4 Constraints, timing models and scan
----------------------------------------

Every mode's SDC now limits the transition at every pin: 0.80 ns at the
slow corner, 0.62 ns at typical and 0.50 ns at fast, chosen by the corner
that sign-off names. The SDC views of ``make views`` carry the slow limit.
A chip that reads the block's pins at another corner should hold the
block's input pins to that corner's limit. The timing models are rebuilt,
a corner per session, and ``make view-corners`` holds their delays in
corner order. The spare flops shift with the rest of each chain in
``test_mode``, and the chains' order is written to
``build/flow/scan_chains.txt`` and ``build/2lane/flow/scan_chains.txt``.

14 Release 1.5
==============

Release 1.5 makes the drop counters ``DROPS_TAG``, ``DROPS_BUSY`` and
``DROPS_CUT`` stop at 0xFFFF and ``ID`` read version 3 (interface section
3.2), as a metal-only ECO on release 1.4's final databases (specification
section 13). A chip that holds release 1.4 takes release 1.5 in the masks
of Metal1 to Metal4 and Via1 to Via3 alone.

14.1 What stays
---------------

Ports, pin shapes, pin order, outline, supply taps, power grid, macro
places, taps, fill and every cell with its place and size are release 1.4's.
The committed pin-order views list the same pins as release 1.4's. Every
other function is release 1.4's: each bench run of both blocks shows the
same port transfers in the same cycles as release 1.4 up to the appended
saturation cases, with ``ID`` reads masked (``make ECO=eco2 port-trace``).
The scan chains and their order are release 1.4's, since the ECO takes no
spare flop.

14.2 What changes
-----------------

The table below gives the registers that read differently.

.. table::

   ==================================  ==========================  ==========================
   Register                            Release 1.4                 Release 1.5
   ==================================  ==========================  ==========================
   ``DROPS_TAG``, ``DROPS_BUSY``,      wrap from 0xFFFF to 0       stay at 0xFFFF, and
   ``DROPS_CUT``                                                   ``DROP_LAST`` is written
   ``ID`` of ``douala_peq``            0x5045_5121                 0x5045_5131
   ``ID`` of ``douala_peq_2lane``      0x5045_5122                 0x5045_5132
   ==================================  ==========================  ==========================

The change is built from spare gates around the register port, as the
table below gives (run r38). The spare view ``views/eco2/BLOCK_spares.rst``
lists each used gate with its cluster, place, the net that it drives and
the nets on its inputs.

.. table::

   ========================================  ================================  ================================
   Spares used                               ``douala_peq``                    ``douala_peq_2lane``
   ========================================  ================================  ================================
   Gates in all                              73                                72
   NAND2, NOR2, A21OI, O21AI                 19, 22, 11, 0                     21, 22, 9, 1
   INV, BUF_4                                8, 13                             8, 11
   Clusters drawn on                         16                                15
   Spare flops used                          none                              none
   ========================================  ================================  ================================

The gates of ``ID`` sit beside the read register, and the others within
370 um (one lane) and 280 um (two lanes) of the centre of the drop
counters' flops.

The masks that differ from release 1.4's, from the layer-by-layer
comparison of the GDS (``make ECO=eco2 eco2-masks``), are Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4 on both blocks. Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2 and every device layer are equal
to release 1.4's.

14.3 Timing, power and views
----------------------------

The table below compares the main figures with release 1.4's (run r37). The
1.5 figures come from the sign-off of both ECO configurations, run r39.

.. table::

   ========================================  ==============  ==============  ==============  ==============
   Figure                                    ``douala_peq``  ``douala_peq``  2-lane          2-lane
                                             1.4 (r37)       1.5 (r39)       1.4 (r37)       1.5 (r39)
   ========================================  ==============  ==============  ==============  ==============
   Setup slack, func and bist, slow          +0.439 ns       +0.433 ns       +0.626 ns       +0.628 ns
   Setup slack, func and bist, typ, fast     +2.102, +2.673  +2.090, +2.666  +2.425, +2.898  +2.428, +2.899
   Setup slack, shift, slow                  +12.454 ns      +12.452 ns      +21.052 ns      +21.042 ns
   Hold slack, slow and typ                  +0.202, +0.168  +0.202, +0.168  +0.262, +0.148  +0.259, +0.147
   Hold slack, fast                          +0.080 ns       +0.080 ns       +0.083 ns       +0.082 ns
   Power, sustained peak run, typical        31.56 mW        31.59 mW        50.48 mW        50.50 mW
   Worst drop at 1.25 times peak             0.252%          0.252%          0.447%          0.447%
   Worst supply cut at 1.25 times peak       0.652           0.652           0.720           0.720
   Register offset from the clock mean       0.345 ns        0.343 ns        0.244 ns        0.240 ns
   ========================================  ==============  ==============  ==============  ==============

``douala_peq``'s worst setup path at the slow corner is now a drop counter's
carry into bit 15 through the detection, at +0.433 ns. The views of both
blocks are written again from the ECO's final databases and stand in
``views/eco2``. The pin-order views list release 1.4's pins, and sign-off's
frozen check holds the pins and their shapes. The abstracts' obstructions
on Metal1 to Metal4 follow the new wiring. The timing models have release
1.4's pins and 442 timing groups each, with their values written again from
the ECO's layout. The chip team takes the GDS, abstract, netlist, SPEF and
timing models of release 1.5 and keeps the floorplan of release 1.4.

14.4 Release
------------

Release 1.5 is commit 23027c9. ``make -j3 signoff ECO=eco2
RELEASE=--release`` rebuilt release 1.4's final databases from a clean
checkout with their recorded checksums, ran the ECO stage and gave SIGNOFF
PASS for both ECO configurations, with every own check passing, in 78
minutes for ``douala_peq`` and 93 for ``douala_peq_2lane``, run side by
side (run r40). The kit's extra DRC rules found no marker on either ECO
layout (run r39).

15 Release 1.6
==============

Release 1.6 mends three faults of release 1.5's RTL, times scan capture
between the two clocks, and builds both blocks again from synthesis with
release 1.5's outline, pins, floorplan and power grid. The drop counters that
stop at 0xFFFF are part of the RTL, and ``ID`` reads version 3 as in release
1.5 (0x5045_5131 and 0x5045_5132).

15.1 What changes at the ports
------------------------------

The table below gives the cases in which release 1.6 behaves differently
from release 1.5. Every other transfer at the ports is release 1.5's. On the
current bench, release 1.5's RTL gives the same port traces as release 1.6's
in 8 of the 12 runs of each block, and the 4 others differ first at the
cases below (run r41).

.. table::

   ==============================================  =============================  =============================
   Case                                            Release 1.5                    Release 1.6
   ==============================================  =============================  =============================
   First symbol of a busy modem held through a     kept when the drain sent the   dropped and counted in
   requested sequence                              modem's set, so the modem got  ``DROPS_BUSY``, as at its
                                                   a second set                   transfer
   Store access while a sequence drains and the    waits until the MAC takes      served between merges with
   MAC holds ``coef_ready`` low                    every beat and the sequence    the stored set
                                                   ends
   A burst's set when the next burst on its lane   waits for that burst's second  leaves about one merge after
   has sent one symbol and its sender stops        symbol                         the burst's last pass
   ==============================================  =============================  =============================

A register read after ``reg_rst_n`` no longer waits for a store access that
the reset abandoned in a drain. The lane repeats a burst's first pass when a
burst's sender is slower than the lane, which delays that burst's later
passes by up to 25 cycles and changes nothing when the next burst's words
are queued.

15.2 Layout, scan and timing
----------------------------

Each block is built again from synthesis of the mended RTL, with release
1.5's settings, outline, pin order, floorplan, power grid and supply taps.
The committed pin-order views list the same pins in the same places as
release 1.5's. Cells, their places, the clock tree, the scan chain order and
the spare clusters are new. The spare view lists 124 clusters in
``douala_peq`` and 135 in ``douala_peq_2lane``, all of them free.

A capture cycle may pulse ``clk`` and ``reg_clk`` together, and mode shift
now times the register port's paths between them, which the flow repairs
for hold (section 8.1). In releases 1.1 to 1.5, mode shift left the hold of
those paths untimed. A chip that holds one of those releases must pulse only
one of ``clk`` and ``reg_clk`` in each capture cycle, or mask the 47 ``clk``
flops that section 8.1 names when it compares the captured state.

The table below compares the main figures with release 1.5's (run r39). The
1.6 figures come from the sign-off of run r41.

.. table::

   ========================================  ==============  ==============  ==============  ==============
   Figure                                    ``douala_peq``  ``douala_peq``  2-lane          2-lane
                                             1.5 (r39)       1.6 (r41)       1.5 (r39)       1.6 (r41)
   ========================================  ==============  ==============  ==============  ==============
   Synthesized cells                         37,137          37,142          49,512          49,613
   Setup slack, func and bist, slow          +0.433 ns       +0.458 ns       +0.628 ns       +0.490 ns
   Setup slack, func and bist, typ, fast     +2.090, +2.666  +2.206, +2.755  +2.428, +2.899  +2.129, +2.701
   Setup slack, shift, slow                  +12.452 ns      +20.165 ns      +21.042 ns      +21.752 ns
   Hold slack, slow and typ                  +0.202, +0.168  +0.288, +0.169  +0.259, +0.147  +0.217, +0.139
   Hold slack, fast                          +0.080 ns       +0.075 ns       +0.082 ns       +0.083 ns
   Power, sustained peak run, typical        31.59 mW        31.71 mW        50.50 mW        49.83 mW
   Worst drop at 1.25 times peak             0.252%          0.222%          0.447%          0.443%
   Worst supply cut at 1.25 times peak       0.652           0.685           0.720           0.715
   Register offset from the clock mean       0.343 ns        0.321 ns        0.240 ns        0.308 ns
   Utilization of the L                      55.9%           55.7%           56.0%           56.0%
   ========================================  ==============  ==============  ==============  ==============

The timing models have the pins of release 1.5's and their values written
again from the new layouts. The chip team takes the GDS, abstract, netlist,
SPEF and timing models of release 1.6 and keeps the floorplan of release
1.5.

15.3 Release
------------

Release 1.6 is commit dcf22e8. ``make -j3 signoff RELEASE=--release`` built
both blocks from a clean checkout and gave SIGNOFF PASS for both, with every
own check passing, in 73 minutes for ``douala_peq`` and 89 for
``douala_peq_2lane``, run side by side (run r42). Its final databases equal
those of run r41, where the kit's extra DRC rules found no marker on either
layout.
