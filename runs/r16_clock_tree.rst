..
   ----------------------------------------------------------------------------
   r16_clock_tree.rst  Clock tree groups, targets and the port buffer
   ----------------------------------------------------------------------------

r16 Clock tree groups, targets and the port buffer
==================================================

1 Cause
-------

The r13 clock report gave one skew for all of ``clk``'s sinks, 0.522 ns at
the slow corner with the flow's former extraction (0.568 ns with sign-off's),
whose latest sink was a bank capture flop that the tree delays on purpose.
No target bound skew or transition, and 297 of 11,484 clock network pins were
over 150 ps at the slow corner, the worst the trunk's first input at
0.342 ns with sign-off's extraction. That net ran from the ``clk`` port,
which the constraints drive with sg13g2_buf_4, to the tree's first cell at
the centre of its loads (157 fF).

2 Fix
-----

- The clock report splits ``clk``'s sinks into the 768 bank capture flops,
  found from the banks' read data pins, and all other registers, and lists
  the macros apart. The specification's section on the clock tree states
  the targets of each group and of transition at every clock network pin, at
  each corner, with their reasons. The report holds every mode and corner to
  them, and ``make signoff`` fails where one is missed.
- A sg13g2_buf_16 beside each clock port drives the trunk, so the port's
  net is a few microns long and every sink is delayed alike.
- The tree stage's setup repair sets the test controls' setup paths false, as
  the other stages do (runs/ r15 gives the cause).

Several tree settings were tried on the same placed database before these
were chosen, each routed through the ECO round at 3 to 6 threads and judged
with the clock report. In rows A to F the other sinks' group still held the
28 macros; from G on it holds registers only.

.. table::

   ===  ===========================================  =========  =========  ===========  ===================
   Row  Tree setting                                 Setup      Hold       Skew, other  Worst transition
                                                     slow (ns)  fast (ns)  slow (ns)    slow, typ, fast (ns)
   ===  ===========================================  =========  =========  ===========  ===================
   A    tree cells halfway to their loads (r13)      +0.528     +0.083     0.538        0.342 0.227 0.164
   B    A, cells behind the port and gates beside    +0.525     +0.102     0.708        0.344 0.286 0.247
        their driver
   C    A with a skew bound of 0.25 ns               +0.527     +0.094     0.667        0.343 0.230 0.168
   D    B with a skew bound of 0.25 ns               +0.392     +0.100     0.741        0.434 0.348 0.289
   E    A and repair of long clock nets              +0.461     +0.068     0.654        0.315 0.211 0.153
   F    A, first cell at the port                    +0.343     +0.072     0.663        0.320 0.258 0.222
   G    A and a buffer beside each clock port        +0.498     +0.091     see text     0.218 0.152 0.125
   H    G and a 0.30 ns clock transition in the SDC  +0.152     +0.088     see text     0.344 0.230 0.164
   I    G and the test controls false in the         +0.556     +0.094     0.532        0.240 0.184 0.156
        tree stage's repair
   ===  ===========================================  =========  =========  ===========  ===================

A bound on skew gave more skew on the routed tree, not less, because the
figures that the tree builder bounds leave out the cells, legalization and
routing that follow, so none is given. Row G clocked the macros up to 0.6 ns
before the registers, which the tree builder does where a macro's read path
gains by it. That spread is why the macros have no skew target.

3 Results
---------

Row I is the flow from here on. Its clock report at every corner, in the
``func`` constraints, against the targets:

.. table::

   =================  ===========  ===========  ===========
   Figure (ns)        Slow         Typical      Fast
   =================  ===========  ===========  ===========
   Skew, registers    0.532/0.60   0.356/0.40   0.243/0.30
   Skew, capture      0.501/0.60   0.316/0.40   0.214/0.30
   Worst transition   0.240/0.30   0.184/0.20   0.156/0.20
   =================  ===========  ===========  ===========

The final figures of every mode stand in runs/ r19. The skew within each
group is not small. The tree builder trades it for setup slack and the
flow's hold repair covers its early side, but it was not brought lower here.
