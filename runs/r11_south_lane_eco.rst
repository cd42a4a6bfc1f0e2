..
   ----------------------------------------------------------------------------
   r11_south_lane_eco.rst  South-leg lane, routed ECO round and sign-off
   ----------------------------------------------------------------------------

r11 South-leg lane, routed ECO round and sign-off
=================================================

1 Routed timing in the flow
---------------------------

The first ECO round on the r10 database repaired nothing useful, and its
report showed why. Extraction left in the session was not seen by the timing
corners (``STA-9772 ... its wires have no parasitics``), so every routed
figure of the flow had pin loads only. The platform's wire settings had also
set every cut to a tenth of the technology's resistance. The flow now writes
the extracted wires to a SPEF, reads it at each corner, and extracts with the
technology's cut resistances. On the r10 database the symbol buffer's output
net then read 0.239 pF in the flow against 0.272 pF in sign-off, which takes
the nominal rules' capacitance times 1.12 at the slow corner.

2 Lane in the south leg
-----------------------

With the lane beside the notch's west edge, the ECO round on correct
parasitics added 1,707 hold and 676 repair buffers, mostly at the inner
corner, where the symbol path, the register port and the lane's buffer meet.
Detailed routing of the round ended with 686 violations, all within 200 um
of (1900, 1300) um. The single lane and its buffer now take the south leg,
with every symbol pin on the notch's south edge. The table below compares the
two floorplans on the same netlist.

.. table::

   ======================================  ================  ================
   Figure                                  West slot (r10)   South slot
   ======================================  ================  ================
   Placed func setup WNS, slow (ns)        -0.440            -0.803
   Router violations after routing         0                 0
   Router violations after the ECO round   686               0
   Sign-off setup slack, slow (ns)         -0.459            +0.323
   Sign-off hold slack, fast (ns)          +0.018            +0.064
   Sign-off clocks                         port skew 0.561   pass
   Sign-off capacitance, slow              74 pins over      31 pins over
   ======================================  ================  ================

The sign-off figures come from ``--only slack,clocks,electrical`` on the
routed DEF of each floorplan, before the ECO round.

3 Gate simulation of the routed netlist
---------------------------------------

Sign-off's gate simulation passed every run on the synthesized netlist and
failed every run on the routed one, always on beat 0 of a coefficient set:

.. code-block:: text

   BENCH FAIL backpressure at 32267.170 ns, cycle 3965: modem 424 (script entry 3)
     beat 0: got f7e300ba0018ffe7, expected ffff00110032ffe8

The placed and routed netlists written by the router were proved equal to
the synthesized one, so the fault lay in the netlist that sign-off writes
from the DEF. The RTL drives ``scan_out`` low through eight buffers from a
tie cell. Stitching took each port off its net but left the buffer driving a
net still named ``scan_out[N]``. Written from the DEF, that net reads as the
port, so each chain's last flop was joined to a constant, and that flop is a
functional register. Stitching now removes the buffers, their nets and the
tie, and the runs that had failed on the routed DEF (``+test=backpressure``,
``+test=lanes``) then passed on it. The same change gives every data port a
buffer of its own after stitching, which sign-off's ``port_buffers`` item
asked for (62 ports had none).

4 Capture band
--------------

After the move, 26 of the symbol buffer's data outputs still drove up to
90 fF against their 64 fF limit. The capture flops of its read ports lay in
the exclusive lane region, while their selects, which carry no instance path,
were pushed below it, 450 um from the macro. A 40 um band outside the region,
between it and the buffer's halo, now holds both beside the pins. Sign-off on
the database after the ECO round:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=8.138 setup_slack_ns=0.49654 hold_slack_ns=0.09315

The round itself added 14 hold buffers and rerouted 28 nets without a
router violation. The placed figure moved to -0.777 ns (bank 8's read data
into its capture flop, before any repair), which stays listed in
signoff/pending.

5 Open
------

The full sign-off run and the project's own checks of this database are
recorded in the README's table of results. The placed setup target of
-0.41 ns is missed before repair, as listed.

6 Layout
--------

The routed layout after the ECO round, with Metal2 to Metal5 shown
(``make picture-route``):

.. image:: r11_routed.png
   :width: 100%
