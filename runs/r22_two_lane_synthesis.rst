..
   ----------------------------------------------------------------------------
   r22_two_lane_synthesis.rst  First synthesis of the two-lane block
   ----------------------------------------------------------------------------

r22 First synthesis of the two-lane block
=========================================

1 Run
-----

The synthesis stage of the two-lane build wrote the first netlist of
``douala_peq_2lane`` to ``build/2lane/flow/synth.v``. The new top wraps
``douala_peq`` as ``u_peq`` with ``NUM_LANES`` = 2 and is the only new RTL
file. The stage's stamp lists the same checksums for every other RTL file,
the synthesis script and the constraints as the stamp of the one-lane netlist
in ``build/flow/synth.v``. That netlist was synthesized from the RTL of
release 1.0 and has its 33,976 cells (runs r19 and r20). The two blocks'
synthesis settings differ only in the top's name.

``scripts/unit_cells.py`` then counted both netlists per unit, and sign-off's
size check ran on each (``signoff run signoff/NAME.toml --only size``). The
commands were the following:

.. code-block:: text

   python3 scripts/unit_cells.py build/flow/synth.v --split u_post --split u_capture --split u_store
   python3 scripts/unit_cells.py build/2lane/flow/synth.v --lanes 2 --wrapper u_peq \
       --split u_post --split u_capture --split u_store --split u_sequencer --check-rule

A copy of the one-lane netlist with ``gen_lane`` renamed was the failing
input. The script stopped on it with exit code 1 and the line below, and it
stopped in the same way on the two-lane netlist without ``--wrapper``, naming
every unit.

.. code-block:: text

   ERROR  no instance of build/docs_units/no_lane_prefix.v matches the unit lane 0 (wrapper '')

2 Cells per unit
----------------

Synthesis keeps the lanes and the post-processor's multiplier whole and
flattens the rest, so about 10,000 cells in each netlist carry a name that
synthesis gave them at the top level and no unit prefix. The script counts
such a cell with the unit whose cells and macros it feeds, through other
such cells. A cell that feeds several units, or only ports, counts as other
logic with the reset synchronizers. The top-level buffers that synthesis added
(1,058 with one lane, 1,017 with two) are counted by the same rule, because
the netlist shows that almost all of them serve one unit: 1,038 and 991
count with the unit that they feed, and 20 and 26 as other logic. The rule was
checked on the cells of the kept modules, which synthesis named inside them.
Counted as if they had no unit prefix, 8,040 of lane 0's 8,066, 7,987 of
lane 1's 8,015 and all 7,660 of the multiplier's came back to their own unit.

The table below gives the cells of each unit, with buffers and without
macros.

.. table::

   ======================  ==========  ==========  ==========
   Unit                    One lane    Two lanes   Change
   ======================  ==========  ==========  ==========
   Burst capture           3,926       4,309       +383
   LMS lane 0              9,918       9,947       +29
   LMS lane 1                          9,896       +9,896
   Post-processor          15,455      15,480      +25
   Tap store               2,987       3,104       +117
   Sequencer               194         318         +124
   Register port           1,132       1,129       -3
   Memory BIST             218         221         +3
   Other logic             146         158         +12
   Total                   33,976      44,562      +10,586
   Registers               8,028       9,978       +1,950
   ======================  ==========  ==========  ==========

The second lane adds 9,896 cells. Capture gains 383 cells and 75 registers
for the second buffer's pointers and write port and the lane choice, and the
sequencer 124 cells, most of them to pass the granted lane's tap and tag to
the post-processor. The store's 117 extra cells come with the same 1,084
registers. In the post-processor the multiply-accumulate takes 8,808 cells with one lane and 8,829 with two, the
three sets held in flops 2,748 and 2,749, their read selects 1,466 and 1,473,
and the reciprocal 560 and 564. Capture's 512 busy flags take 2,507 and 2,448
cells, and the store's bank channels 2,155 and 2,273. The two-lane report
reads as follows:

.. code-block:: text

   Cells per unit of build/2lane/flow/synth.v (module douala_peq_2lane)
     Unit               Cells  Registers  By fan-out  Macros
     lane 0              9947       1870           1       0
     lane 1              9896       1870           1       0
     capture             4309        843        3466       2
     post-processor     15480       3827        3944       0
     tap store           3104       1084        2008      12
     sequencer            318         81         237       0
     register port       1129        347         780       0
     memory BIST          221         52         169       0
     other                158          4           8       0
     total              44562       9978       10614      14

Sign-off's size check passed on both netlists, and its count equals the
script's total:

.. code-block:: text

   pass cells: 32567 cells (at most 99000), buffers and ties aside; 66000 planned
   figures: synth_cells=33976 logic_cells=32567 registers=8028
   pass cells: 43033 cells (at most 1.29e+05), buffers and ties aside; 86000 planned
   figures: synth_cells=44562 logic_cells=43033 registers=9978

3 Area and timing
-----------------

The table below gives the figures of the two synthesis logs. Timing is
synthesis's own at slow_1p08V_125C, on the netlist as written and with its
estimate of the layout (wires, clock tree and port buffers).

.. table::

   ===================================  ==============  ==============
   Figure                               One lane        Two lanes
   ===================================  ==============  ==============
   Cells with macros                    33,989          44,576
   Macros                               13              14
   Cell area (um2)                      640,175         816,937
   Register area (um2)                  393,327         488,854
   Macro area (um2)                     1,897,496       1,993,762
   Total area (um2)                     2,537,670       2,810,699
   Worst slack as written (ns)          -1.788          -1.841
   Slack with the layout estimate (ns)  +0.05           +0.010
   ===================================  ==============  ==============

The worst paths as written lie in the post-processor's multiplier in both
netlists. With the layout estimate the latest path moves from that multiplier
with one lane to lane 0's filter product with two. The two-lane log has the
warnings of the one-lane log less six, which were reads of one-entry lane
arrays in capture and the sequencer.

4 Not checked
-------------

The per-unit split rests on the fan-out rule for the cells without a unit
prefix, and other logic is not split further. The two-lane netlist was
not simulated, proved equal to the RTL or laid out in this run, and of
sign-off only the size check ran. The outline that follows from this netlist
is the floorplan stage's and is not recorded here.
