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

Every figure below names the run that made it. Run r13 is the last full
sign-off, and its database is the one the views below were built from.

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
``make committed-views`` copies the abstract, the timing models and the pin
order from ``build/views`` to ``views/``. ``make grid-report`` builds the
grid report into ``build/views`` from the final database and the IR and EM
runs, and its copy in ``views/`` is committed beside them. Sign-off's rebuilt check then
holds each committed view equal to the one that the final database gives.

3 Clocks and resets
===================

3.1 Clocks
----------

The table below gives the clock ports. The input capacitance is that of the
slow timing model of run r13.

.. table::

   ===========  ===========  ==========  =========  ==============
   Clock        Pin order    func, bist  shift      Capacitance
   ===========  ===========  ==========  =========  ==============
   ``clk``      west, 28     8.138 ns    40 ns      0.152 pF
   ``reg_clk``  west, 29     20 ns       40 ns      0.061 pF
   ===========  ===========  ==========  =========  ==============

The ``clk`` pin drives a long wire to the root of the tree, which is why its
capacitance is high. With the sign-off driver (sg13g2_buf_4) its slew at the
root buffer was 0.270 ns at the slow corner (run r13, ``make clock-report``).

The table below gives the clock arrival at the registers of the ports and
their skew, from the sign-off of run r13 in mode func, and the range over
every register from ``make clock-report`` of the same run. Times count from
the clock pin.

.. table::

   ===========  ===============  ===================  ==========  ======================
   Clock        Corner           Port registers mean  Port skew   Every register
   ===========  ===============  ===================  ==========  ======================
   ``clk``      slow_1p08V_125C  1.836 ns             0.244 ns    1.510 to 2.032 ns
   ``clk``      typ_1p20V_25C    1.163 ns             0.171 ns    0.960 to 1.301 ns
   ``clk``      fast_1p32V_m40C  0.785 ns             0.119 ns    0.652 to 0.886 ns
   ``reg_clk``  slow_1p08V_125C  0.433 ns             0.015 ns    0.402 to 0.420 ns
   ``reg_clk``  typ_1p20V_25C    0.278 ns             0.013 ns    0.261 to 0.273 ns
   ``reg_clk``  fast_1p32V_m40C  0.188 ns             0.013 ns    0.176 to 0.186 ns
   ===========  ===============  ===================  ==========  ======================

The latest ``clk`` sinks are the bank capture flops, which the tree clocks no
earlier than their bank on purpose. The timing models carry the insertion
delay of both trees as clock tree paths, so a chip timing run that reads them
sees these arrivals.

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
specification, section 9. The table below gives the budgets of each interface in modes
func and bist, with the worst setup slack at the slow corner and the worst
hold slack at the fast corner that the sign-off of run r13 found at its
ports.

.. table::

   ==============  ============================  ===========  ======  ============  ===========
   Interface       Ports                         Clock        Budget  Setup slack   Hold slack
   ==============  ============================  ===========  ======  ============  ===========
   Symbols in      ``sym_*`` inputs              ``clk``      3.0 ns  3.466 ns      0.193 ns
   Symbols out     ``sym_ready``                 ``clk``      3.0 ns  3.952 ns      0.265 ns
   Coefficients    ``coef_ready``                ``clk``      4.1 ns  1.210 ns      0.247 ns
   Coefficients    ``coef_*`` outputs            ``clk``      4.1 ns  1.737 ns      0.289 ns
   Register in     ``reg_*`` inputs              ``reg_clk``  9.0 ns  9.734 ns      0.103 ns
   Register out    ``reg_ack``, ``reg_rdata``    ``reg_clk``  9.0 ns  9.386 ns      0.251 ns
   Scan in         ``scan_in``                   own chain    25%     3.601 ns      0.113 ns
   Scan out        ``scan_out``                  own chain    25%     2.440 ns      0.203 ns
   ==============  ============================  ===========  ======  ============  ===========

The scan budget is a quarter of the period of the chain's clock. In mode
shift every port has 10 ns of the 40 ns period on each side.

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
constraints, and the sign-off of run r13 gave it the same figures, so the
same model serves it. The model does not describe mode shift, because it
holds ``test_mode`` and ``scan_en`` low. For shift timing the chip reads the
netlist with the parasitics of a corner and the shift constraints from
``build/views``.

The model writer leaves out path exceptions given with ``-through`` or
``-to``. Inside the block these are the bounds of the register port
crossings, which do not reach a port. At the ports they are the bounds of
``rst_n`` and ``reg_rst_n`` into their synchronizers, so the model gives both
resets setup and hold arcs to their clocks. The chip must time them as
asynchronous resets, bounded to one period of their own clock as in the
block.

The slow model gives a minimum ``clk`` period of 7.743 ns (run r13 views),
against 8.138 ns in use.

5 Placement and routing
=======================

The abstract has the size of the bounding box, 3,045.6 x 2,010.96 um, with
the notch obstructed on every layer from Metal1 to TopMetal2, as the
layout's own blockages are. The block has no rows in the notch. The table
below gives the edges that carry pins, from the pin order of run r13.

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
edge the symbol stream, starting 9.6 um from the inner corner. The symbol pins
stand 0.5 um inside the notch's edge to keep spacing to the notch blockage.
The other three edges carry no pins.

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

No signal was routed above Metal5 (run r13, sign-off routing). The abstract
obstructs nearly all of TopMetal1 over the L. On TopMetal2 it obstructs only
the strap pairs, bands of 30 um at a pitch of 125.685 um, so the chip may
route TopMetal2 between the bands. Such a wire must keep the kit's 5 um from
a strap wider than 5 um where it runs beside it for over 50 um (rule
TM2.bR), which the block measured only for its own straps. The block's
timing and drop figures assume that no chip wire runs over it.

6 Power
=======

The chip grid feeds the block at ten taps on its TopMetal2 straps, three
pairs on the north edge of the west leg and two on the east edge of the
south leg. The taps are the only feeds. The table below gives each tap and
its current at 1.25 times the peak power, from the IR and EM report of run
r13, which takes the workload run (43.63 mW at typ_1p20V_25C) as peak.

.. table::

   ====  ====================  ==========
   Net   Tap (um)              Current
   ====  ====================  ==========
   VDD   (338.47, 1977.18)     7.233 mA
   VDD   (1015.20, 1977.18)    8.605 mA
   VDD   (1691.93, 1977.18)    7.870 mA
   VDD   (3035.80, 261.37)     9.769 mA
   VDD   (3035.80, 764.11)     11.974 mA
   VSS   (338.47, 2000.96)     7.052 mA
   VSS   (1015.20, 2000.96)    7.729 mA
   VSS   (1691.93, 2000.96)    7.258 mA
   VSS   (3035.80, 241.37)     10.047 mA
   VSS   (3035.80, 744.11)     13.362 mA
   ====  ====================  ==========

Each net carries 45.45 mA in all. The block's own static drop from the taps
to its cells was 3.76 mV (0.314%) on VDD and 3.40 mV (0.283%) on VSS at
1.25 times peak (run r13). The block and the chip grid share 2% per rail at
1.25 times peak, which is the specification's 1.6% at peak. The chip grid up
to the taps may therefore take at most 20.2 mV (1.686%) on VDD and 20.6 mV
(1.717%) on VSS at that load. The SRAMs draw 3.27 mW of the peak from their
power models, so the figures over them are estimates. The grid report gives
the grid, the taps and their currents for the final database at every
corner, and it is the reference for the chip grid.

7 Test
======

7.1 Scan
--------

Scan is full, with eight chains stitched by location. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both ends are on the west edge. The
table below gives the chains of run r13, from its scan chain list.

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
scan shift simulation of run r13 drove the inputs 10 ns after each edge,
strobed the outputs at 30 ns and passed on every chain of the final netlist,
without cell delays. What ``test_mode`` and ``scan_en`` do inside the block
is given in the Douala-PEQ block specification, section 5.4. In run r13 the
shift mode held ``scan_en`` high, so capture cycles were not timed at
25 MHz.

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
afterwards. In the bench run ``bist`` of run r13, ``sym_ready`` stayed low
for 7,646 ``clk`` cycles (62.2 us) from a BIST request written during a
burst, drain and initialization included, on the RTL and on the final
netlist. The registers are given in the Douala-PEQ interface specification,
section 3.2.

8 Left to the chip
==================

The following was not checked in the block and must be checked in the chip:

- Metal fill and density. The layout has filler cells but no metal fill, and
  the DRC of run r13 did not check density.
- The SRAM macros. DRC and LVS took them as the kit's black boxes.
- Antennas into the SRAM pins, which the antenna check judged from the
  macros' LEF values, not from their layouts.
- Access to the symbol pins. The abstract obstructs the notch on every layer,
  and its Metal2 obstruction also covers the strip of 0.5 um in front of the
  51 symbol pins, so a chip router cannot reach them from the notch with this
  abstract. This miss is open.
- Chip wires over the block. Their spacing to the TopMetal2 straps and their
  coupling into the block's Metal5 signals were not checked (section 5).
- The resets as asynchronous inputs at the chip level (section 4.3).
- Scan capture in ``test_mode`` at 25 MHz (section 7.1).

The sign-off of run r13 also leaves these notes. Equivalence was proved with
``scan_en`` and ``test_mode`` low, and 479 of 27,894 compare points of the
netlist against the RTL rest on 20,000 random cycles. The RC rules of the
kit are nominal, and the slow and fast corners scale their capacitance by
1.12 and 0.88. The power figure leaves out glitch power. The reset crossing
of mode shift is listed with a reason and was not verified.
``signoff/pending`` listed nothing.

9 Release
=========

A release holds the views of section 2 from one final database, with the
GDS. ``make views`` checks in each writing session that the abstract has
every port as a pin, that each timing model has every signal port as a pin
or bus bit and each supply port as a pg_pin, that each of the two opens with
the line of its generator, that the netlist holds no physical-only cell, that
each mode's constraints create their clocks and that the parasitics hold
nets. It also checks that the pin order lists every port once.
``make views-check`` finds every supply tap in the committed grid report.
``make views-fails`` breaks copies of the views and shows that these checks
stop on them. Sign-off's rebuilt check holds the committed views equal to
those built from the final database.

The release does not cover the items of section 8, the shift mode in the
timing model, or any chip-level check of the block in place.
