.. ----------------------------------------------------------------------------
.. integration.rst  Douala-PEQ integration notes for the chip
.. ----------------------------------------------------------------------------

===============================
Douala-PEQ integration notes
===============================

1 Design
========

``douala_peq`` is a flat hard block in IHP SG13G2 on an L-shaped outline of
3,045.6 x 2,010.96 um, with a notch of 1,015.2 x 1,005.48 um at the
north-east corner for the demodulator cluster. It takes symbols from that
neighbor, sends coefficient sets to the MAC on the south side and has a
register port on the west side. The core runs on ``clk`` and the register
port on ``reg_clk``, which are asynchronous to each other. The function,
floorplan and budgets are given in the Douala-PEQ block specification, and
the ports, registers and resets in the Douala-PEQ interface specification.
These notes give what the chip needs beyond them.

Every figure below names the run that made it. Run r19 is the last full
sign-off, which gave SIGNOFF PASS, and its database is the one the views
below were built from.

2 Views
=======

The table below lists the views that the chip receives. ``make views``
builds every view from the final database, and ``make gds`` the GDS. The
committed views come from the release commit named in the README.

.. table::

   =========================  ==========================================  ============================================
   View                       File                                        Made by
   =========================  ==========================================  ============================================
   Layout                     ``build/flow/douala_peq.gds``               ``make gds``
   Abstract                   ``views/douala_peq.lef``                    ``make views``, committed
   Timing model, per corner   ``views/douala_peq_CORNER.lib``             ``make views``, committed
   Pin order                  ``views/douala_peq_pins.rst``               ``make views``, committed
   Grid report                ``views/douala_peq_grid.rst``               ``make grid-report``, committed
   Netlist                    ``build/views/douala_peq.v``                ``make views``
   Constraints, per mode      ``build/views/douala_peq_MODE.sdc``         ``make views``
   Parasitics, per corner     ``build/views/douala_peq_CORNER.spef``      ``make views``
   =========================  ==========================================  ============================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the
modes func, shift and bist. The views are written from the database after
the ECO round. The abstract, the netlist and the constraints come from one
session, and the parasitics and timing model of each corner from a session
of their own, because a session with several corners loaded gives the fast
model the slow delays.
``make grid-report`` builds the grid report into ``build/views`` from the
final database and the IR and EM runs of every corner. ``make
committed-views`` copies the abstract, the timing models, the pin order and
the grid report from ``build/views`` to ``views/``, where they are committed.
Sign-off's rebuilt check then holds each committed view equal to the one that
the final database gives.

3 Clocks and resets
===================

3.1 Clocks
----------

The table below gives the clock ports. The input capacitance is that of the
timing models of run r19 at the slow, typical and fast corner.

.. table::

   ===========  ===========  ==========  =========  ======================
   Clock        Pin order    func, bist  shift      Capacitance (fF)
   ===========  ===========  ==========  =========  ======================
   ``clk``      west, 28     8.138 ns    40 ns      18.2, 19.1, 20.1
   ``reg_clk``  west, 29     20 ns       40 ns      18.6, 19.5, 20.5
   ===========  ===========  ==========  =========  ======================

Each clock pin drives a sg13g2_buf_16 placed beside the port, and that buffer
drives the trunk of the tree. The pin's load is therefore the buffer's input
and a few microns of wire. With the sign-off driver (sg13g2_buf_4) the slew at
the pin was 0.053 ns on ``clk`` and 0.054 ns on ``reg_clk`` at the slow corner
(run r19, sign-off timing reports).

The table below gives the clock arrival at the registers of the ports and
their skew, from the clocks check of the sign-off of run r19 in mode func, and
the range over every register from ``make clock-report`` of the same run.
Mode bist gave the same figures. Times count from the clock pin.

.. table::

   ===========  ===============  ===================  ==========  ======================
   Clock        Corner           Port registers mean  Port skew   Every register
   ===========  ===============  ===================  ==========  ======================
   ``clk``      slow_1p08V_125C  1.604 ns             0.254 ns    1.340 to 1.971 ns
   ``clk``      typ_1p20V_25C    1.042 ns             0.168 ns    0.866 to 1.273 ns
   ``clk``      fast_1p32V_m40C  0.724 ns             0.112 ns    0.604 to 0.883 ns
   ``reg_clk``  slow_1p08V_125C  0.478 ns             0.015 ns    0.463 to 0.487 ns
   ``reg_clk``  typ_1p20V_25C    0.315 ns             0.013 ns    0.301 to 0.324 ns
   ``reg_clk``  fast_1p32V_m40C  0.224 ns             0.013 ns    0.211 to 0.232 ns
   ===========  ===============  ===================  ==========  ======================

The ``clk`` sinks form two groups, as the Douala-PEQ block specification,
section 5.2, sets out. The 768 bank capture flops are clocked no earlier than
their bank on purpose and hold the latest sinks, and the 7,119 other
registers form the second group. The SRAM macros have no skew target. The
table below gives the range and skew of each group from ``make clock-report``
of run r19, in every mode, against the targets of that section, which every
group met. The transition row covers all 11,582 pins of the clock network.

.. table::

   ==================================  ===============  ===============  ===============
   Figure (ns), target                 Slow             Typical          Fast
   ==================================  ===============  ===============  ===============
   Bank capture flops, arrival         1.470 to 1.971   0.957 to 1.273   0.669 to 0.883
   Bank capture flops, skew            0.501, 0.60      0.316, 0.40      0.214, 0.30
   Other ``clk`` registers, arrival    1.340 to 1.871   0.866 to 1.222   0.604 to 0.847
   Other ``clk`` registers, skew       0.532, 0.60      0.356, 0.40      0.243, 0.30
   ``reg_clk`` registers, skew         0.024, 0.60      0.022, 0.40      0.021, 0.30
   SRAM macros, arrival                1.451 to 1.795   0.942 to 1.165   0.646 to 0.804
   Worst transition                    0.240, 0.30      0.184, 0.20      0.156, 0.20
   ==================================  ===============  ===============  ===============

The timing models carry the insertion delay of both trees as clock tree
paths, so a chip timing run that reads them sees these arrivals.

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The minimum lengths are those of the
Douala-PEQ block specification, section 5.3, and what a reset of one domain
alone does is given in the Douala-PEQ interface specification, section 5.
With ``test_mode`` high the synchronizers are bypassed and both resets act
directly.

3.3 Power-up
------------

The block needs the following order at power-up:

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

4 Port timing
=============

4.1 Budgets
-----------

Each budget counts from the mean clock arrival at the port registers of
section 3.1, with the driver and load of the Douala-PEQ block
specification, section 9. The table below gives the budgets of each
interface in modes func and bist, with the worst setup slack at the slow
corner and the worst hold slack at the fast corner that the sign-off of run
r19 found at its ports in mode func. Mode bist gave the same figures.

.. table::

   ==============  ============================  ===========  ======  ============  ===========
   Interface       Ports                         Clock        Budget  Setup slack   Hold slack
   ==============  ============================  ===========  ======  ============  ===========
   Symbols in      ``sym_*`` inputs              ``clk``      3.0 ns  3.286 ns      0.203 ns
   Symbols out     ``sym_ready``                 ``clk``      3.0 ns  3.850 ns      0.298 ns
   Coefficients    ``coef_ready``                ``clk``      4.1 ns  1.131 ns      0.314 ns
   Coefficients    ``coef_*`` outputs            ``clk``      4.1 ns  2.173 ns      0.212 ns
   Register in     ``reg_*`` inputs              ``reg_clk``  9.0 ns  9.874 ns      0.097 ns
   Register out    ``reg_ack``, ``reg_rdata``    ``reg_clk``  9.0 ns  9.764 ns      0.227 ns
   Scan in         ``scan_in``                   own chain    25%     3.510 ns      0.109 ns
   Scan out        ``scan_out``                  own chain    25%     3.015 ns      0.208 ns
   ==============  ============================  ===========  ======  ============  ===========

The scan budget is a quarter of the period of the chain's clock. In mode
shift every port has 10 ns of the 40 ns period on each side, and ``scan_en``
is timed against both clocks. In that mode the sign-off of run r19 found
15.617 ns of setup slack at the slow corner from ``scan_en`` to the scan
enable pin (SCE) of a filter register, the worst shift path of the block, and
0.243 ns of hold slack at the fast corner from ``scan_en``. The ports of the
table above kept their hold slack in mode shift, with at least 26.9 ns of
setup slack.

4.2 What the neighbors must meet
--------------------------------

The neighbor in the notch must drive each ``sym_*`` input no later than
3.0 ns after the ``clk`` edge at the block's port registers, and hold it
until that edge. It must capture ``sym_ready`` within 3.0 ns of the pin
before its next edge, wire and setup included, with no hold requirement
after the edge. The MAC must meet the same terms for ``coef_*`` with 4.1 ns,
for ``coef_ready`` as an input and for the beat outputs. ``coef_ready``
enables the output register in the cycle that it arrives, so its budget
covers the whole path from the MAC's register. The register master meets the
same terms with 9.0 ns against ``reg_clk``.

The chip's clock must reach the neighbor and the MAC at the arrival of
section 3.1, or the difference comes out of these budgets. The port skew of
section 3.1 is already inside the block's figures.

4.3 The timing model per mode
-----------------------------

Each timing model describes mode func at its corner. It was written from the
func constraints without their driving cell, which would otherwise be
counted into every arc from an input. Mode bist has the same port
constraints, and the sign-off of run r19 gave it the same figures, so the
same model serves it. The model does not describe mode shift, because it
holds ``test_mode`` and ``scan_en`` low, whereas mode shift holds
``test_mode`` high and leaves ``scan_en`` free (section 7.1). For shift
timing the chip reads the netlist with the parasitics of a corner and the
shift constraints from ``build/views``. These constraints bound
``scan_en`` from each clock into the other with ``set_max_delay`` and check
its hold against each clock's own copy, which the chip must keep.

The model writer leaves out path exceptions given with ``-through`` or
``-to``. Inside the block these are the bounds of the register port
crossings, which do not reach a port. At the ports they are the bounds of
``rst_n`` and ``reg_rst_n`` into their synchronizers, so the model gives both
resets setup and hold arcs to their clocks. The chip must time them as
asynchronous resets, bounded to one period of their own clock as in the
block.

The slow model gives a minimum ``clk`` period of 7.582 ns (run r19 views),
against 8.138 ns in use.

5 Placement and routing
=======================

The abstract has the size of the bounding box, 3,045.6 x 2,010.96 um, and
gives the L as a polygon on the OVERLAP layer, so that a chip placer keeps its
cells out of the L and may fill the notch. Every obstruction of the abstract
is clipped to the L, so the notch is open on every layer from Metal1 to
TopMetal2, and the block has no rows or cells in it. The chip may therefore
place the demodulator cluster in the notch and route it there on any layer.
The table below gives the edges that carry pins, from the pin order of run
r19.

.. table::

   =============  ====  ======  =================================  ==============
   Edge           Pins  Layer   Extent (um)                        Smallest pitch
   =============  ====  ======  =================================  ==============
   west           101   Metal3  y 1,569.12 to 1,969.80             2.52 um
   notch south    51    Metal2  x 2,040.00 to 2,160.00             2.4 um
   south          79    Metal2  x 887.52 to 1,122.72               2.4 um
   =============  ====  ======  =================================  ==============

The west edge holds the clocks, resets, test controls, scan chains and the
register port, the south edge the coefficient stream, and the notch's south
edge the symbol stream, starting 9.6 um from the inner corner. The symbol
pins stand 0.5 um inside the notch's edge on Metal2. In front of each pin the
abstract leaves the strip to the notch edge open, widened by the layer's
spacing of 0.21 um on each side, and the layout holds nothing in these
strips, so a chip wire on Metal2 reaches every symbol pin from the notch. The
other three edges carry no pins.

The table below gives the layers of the block.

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

No signal was routed above Metal5 (run r19, sign-off routing). Over the L
the abstract obstructs the block's own shapes on Metal1 to Metal5, merged,
and nearly all of TopMetal1. On TopMetal2 it obstructs only the strap pairs,
bands of 30 um at a pitch of 125.685 um and one of 135.685 um along the north
edge of the west leg, which holds the tap straps. The chip may place nothing
over the L and may route TopMetal2 between the bands. Such a wire must keep
the kit's 5 um from a strap wider than 5 um where it runs beside it for over
50 um (rule TM2.bR), which the block measured only for its own straps. The
block's timing and drop figures assume that no chip wire runs over it.

6 Power
=======

The chip grid feeds the block at ten taps on its TopMetal2 straps, three
pairs on the north edge of the west leg and two on the east edge of the
south leg. The taps are the only feeds. The table below gives each tap and
its current in mA at 1.25 times the peak power at every corner, from the IR
and EM report of run r19, which takes the workload run at each corner as
peak.

.. table::

   ====  ====================  ===============  =============  ===============
   Net   Tap (um)              slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
   ====  ====================  ===============  =============  ===============
   VDD   (338.47, 1977.18)     6.612            7.267          8.072
   VDD   (1015.20, 1977.18)    7.890            8.663          9.623
   VDD   (1691.93, 1977.18)    7.204            7.903          8.785
   VDD   (3035.80, 261.37)     8.953            9.739          10.874
   VDD   (3035.80, 764.11)     11.143           12.123         13.575
   VSS   (338.47, 2000.96)     6.456            7.098          7.884
   VSS   (1015.20, 2000.96)    7.087            7.779          8.643
   VSS   (1691.93, 2000.96)    6.655            7.302          8.116
   VSS   (3035.80, 241.37)     9.215            10.030         11.195
   VSS   (3035.80, 744.11)     12.387           13.487         15.088
   ====  ====================  ===============  =============  ===============

The block and the chip grid share 2% per rail at 1.25 times peak, which is
the specification's 1.6% at peak. The table below gives the power of the
workload run, which is taken as peak, and at 1.25 times peak the current of
each rail, the block's own static drop from the taps to its cells and the
part of 2% that is left to the chip grid up to the taps.

.. table::

   ===============  ========  ================  ================  ================  ==================
   Corner           Power     VDD, VSS current  VDD drop          VSS drop          Chip grid VDD, VSS
   ===============  ========  ================  ================  ================  ==================
   slow_1p08V_125C  36.12 mW  41.80, 41.80 mA   3.44 mV (0.319%)  3.18 mV (0.295%)  18.16, 18.42 mV
   typ_1p20V_25C    43.87 mW  45.69, 45.70 mA   3.76 mV (0.314%)  3.48 mV (0.290%)  20.24, 20.52 mV
   fast_1p32V_m40C  53.78 mW  50.93, 50.93 mA   4.21 mV (0.319%)  3.90 mV (0.295%)  22.19, 22.50 mV
   ===============  ========  ================  ================  ================  ==================

The rail current and the drop in percent of the supply are highest at the
fast corner, which bounds the grid. The chip grid may take at most 1.681% of
the supply on VDD and 1.705% on VSS at every corner. The worst current density
was 0.725 of the limit (70% of the LEF's) in a VDD Via4 array over the symbol
buffer at the fast corner, and 0.321 on a Metal1 rail. The symbol buffer
takes the most current through its Metal4 to Metal5 cuts, so its Metal5
straps come in a second set of 2 um straps between the first, 7.5 um from
them, which doubles its crossings and cut arrays. The SRAMs draw 2.78, 3.27
and 4.32 mW of the peak at the slow, typical and fast corner from their power
models, so the figures over them are estimates. The grid report gives the
grid, its cut arrays and the taps with their currents at the fast corner for
the final database, and it is the reference for the chip grid.

7 Test
======

7.1 Scan
--------

Scan is full, with eight chains stitched by location. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both ends are on the west edge. The
table below gives the chains of run r19, from its scan chain list, 8,028
flops in all.

.. table::

   ======  ===========  ======
   Chain   Clock        Flops
   ======  ===========  ======
   0       ``clk``      1,126
   1 to 2  ``clk``      1,127
   3       ``clk``      1,126
   4 to 6  ``clk``      1,127
   7       ``reg_clk``  141
   ======  ===========  ======

To shift, hold ``test_mode`` and ``scan_en`` high with both resets released,
and run both clocks at 25 MHz. The first flop of a chain sits next to its
``scan_in``, and a bit applied before shift edge n appears on ``scan_out``
after edge n + L - 1, where L is the chain's length, without inversion. The
scan shift simulation of run r19 drove the inputs 10 ns after each edge,
strobed the outputs at 30 ns and passed on every chain of the final netlist,
without cell delays. It holds ``scan_en`` high throughout, so it shifts only
and simulates no capture cycle. What ``test_mode`` and ``scan_en`` do inside
the block is given in the Douala-PEQ block specification, section 5.4.

Mode shift holds ``test_mode`` high and leaves ``scan_en`` free, so the
sign-off of run r19 timed shift, the capture cycle between shifts and the
distribution of ``scan_en`` to every scan flop and clock gate at the 40 ns
test clock, setup at the slow corner and hold at the fast one. Its worst
setup path is that of ``scan_en`` in section 4.1, and its worst hold slack,
0.097 ns, lies on the same post-processor path as in mode func.

7.2 Memory BIST
---------------

BIST runs March C- on the twelve banks and the symbol buffer in mode bist,
which is functional clocking with ``test_mode`` and ``scan_en`` low. It is
started from the register port as follows:

1. Write 0x2 to ``CONTROL`` (0x002). The block finishes the current burst
   and sends every set first, so the MAC must accept the remaining beats.
2. Read ``STATUS`` (0x003) until ``BIST_BUSY`` (bit 2) is 0 and
   ``BIST_DONE`` (bit 3) is 1.
3. ``BIST_PASS`` (bit 4) is 1 when every macro passed. ``BIST_FAIL`` (0x004)
   has bit b set for a failing bank b and bit 12 for a failing symbol buffer.

The store is initialized after BIST, so every modem's set is the unity set
afterwards. In the bench run ``bist`` of run r19, ``sym_ready`` stayed low
for 7,646 ``clk`` cycles (62.2 us) from a BIST request written during a
burst, drain and initialization included, on the RTL and on the final
netlist. The registers are given in the Douala-PEQ interface specification,
section 3.2.

8 Left to the chip
==================

The following was not checked in the block and must be checked in the chip:

- Metal fill and density. The layout has filler cells but no metal fill, and
  the DRC of run r19 did not check density.
- The SRAM macros. DRC and LVS took them as the kit's black boxes.
- Antennas into the SRAM pins, which the antenna check judged from the
  macros' LEF values, not from their layouts.
- Power and wide wires of a chip route. ``make abstract-route`` places the
  block by its abstract in a small test top, with one buffer in the notch for
  each symbol pin, and routes those 102 nets on Metal1 to Metal5 with
  OpenROAD: every net routed with no violation and no pin access error, while
  a copy of the abstract with the notch closed stopped the router (run r21).
  The trial has no supply nets, leaves the block's other pins open and puts
  the block's origin on the 0.48 um track grid.
- Chip wires over the block. Their spacing to the TopMetal2 straps and their
  coupling into the block's Metal5 signals were not checked (section 5).
- The resets as asynchronous inputs at the chip level (section 4.3).
- Scan capture as a function. Its timing was signed off (section 7.1), but
  no capture cycle was simulated.

The sign-off of run r19 also leaves these notes. Equivalence was proved with
``scan_en`` and ``test_mode`` low and without the scan outputs, and 481 of
27,894 compare points of the netlist against the RTL rest on 20,000 random
cycles. The RC rules of the kit are nominal, and the slow and fast corners
scale their capacitance by 1.12 and 0.88. The power figure leaves out glitch
power. The reset crossing of mode shift is listed with a reason and was not
verified.
``signoff/pending`` listed nothing.

The project's own checks of run r19 passed on the final layout: scan shift
through every chain, TopMetal2 spacing (10.00 um at least), IR drop and
current density at 1.25 times peak, the clock report in every mode and
corner, utilization of the L (53.94%), the four-state reset check and the
tables of the committed views. The failing-input tests of the other checks
stopped on every bad input. The clock report's own test did not pass the
routed parasitics that the report now reads, so its cases ended with an
error in run r19. With that mended, its five cases (a good database, missed
skew limits of both groups, a missed transition limit and a register cut from
its clock) behaved on the same database, and the release run r20 ran every
failing-input test.

9 Release
=========

A release holds the views of section 2 from one final database, with the
GDS. ``make views`` checks in each writing session that the abstract has
every port as a pin, keeps its obstructions out of the notch, outlines the L
on the OVERLAP layer and leaves all 51 notch pins open to the notch, and that
the layout holds nothing in those pins' strips. It also checks that each
timing model has every signal port as a pin or bus bit and each supply port
as a pg_pin, that each of the two opens with the line of its generator, that
the netlist holds no physical-only cell, that each mode's constraints create
their clocks, that the parasitics hold nets and that the pin order lists
every port once. ``make views-check`` checks the pin order again and finds
every supply tap in the committed grid report. ``make views-fails`` breaks
copies of the views, the pin order, the grid report and the layout in 23
ways, and in run r19 these checks stopped on all 23. Sign-off's rebuilt check
holds the committed abstract, timing models, pin order and grid report equal
to those built from the final database, and passed on all six files in run
r19.

The release does not cover the items of section 8, the shift mode in the
timing model, or any chip-level check of the block in place.
