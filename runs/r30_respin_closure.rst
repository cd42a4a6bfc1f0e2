..
   ----------------------------------------------------------------------------
   r30_respin_closure.rst  Release 1.3 layouts, closure and power
   ----------------------------------------------------------------------------

r30 Release 1.3 layouts, closure and power
==========================================

1 Runs
------

Each layout below ran the flow from synthesis to the routed round for both
blocks side by side, 8 threads each, and was judged with sign-off's
``slack``, ``clocks``, ``crossings``, ``electrical`` and ``sdc`` checks
(``--only``) and the clock report. Setup slack is sign-off's worst at the
slow corner, or the flow's own where sign-off was not run.

.. table::

   ====  ==============================================  ==============  ====================  ==========================================
   Step  Change                                          ``douala_peq``  ``douala_peq_2lane``  Result
   ====  ==============================================  ==============  ====================  ==========================================
   a     tap words and busy groups                       +0.303 (flow)   +0.460 (flow)         34.48 and 52.88 mW at typical
   b     a, and the further gates                        +0.281 (flow)   +0.341 (flow)         29.67 and 48.09 mW at typical
   c     b, and the BIST read word gate (full sign-off)  +0.122          +0.063                crossings, port_buffers, sdc failed on
                                                                                               rst_n (one lane), a 165 ps clock pin
                                                                                               (two lanes); the two-lane run was killed
                                                                                               by the kernel for memory
   d     reset bypass cell, routed setup margin 0.30,    +0.372 (flow)   +0.419 (flow)         those checks pass; pin order differs
         register-pin split threshold                                                          from release 1.2's
   e     d, edge pins from the committed pin order       +0.283 (flow)   +0.694 (flow)         pins equal 1.2's; clock report fails:
                                                                                               capture skew 0.636 ns, tree slews
   f     e, capture gates and early registers balanced,  see r31         see r31               clock report passes but one tree pin
         macro clock pins buffered in the routed round                                         of douala_peq (0.316 ns at slow)
   ====  ==============================================  ==============  ====================  ==========================================

2 Causes and fixes
------------------

**Reset bypass.** Synthesis merged the core reset synchronizer's test bypass
with the gate enables that take the reset, and added a consensus term by
which ``rst_n`` reached 1,290 gate enables outside ``test_mode``. Sign-off's
``crossings`` found it, with ``port_buffers`` and ``sdc`` on the same pin.
The bypass is now a cell instance in ``peq_reset_sync``.

**Routed setup.** Extraction of the routed wires took 0.06 to 0.42 ns from
the global route's slack, and the routed round repaired only to 0.05 ns. It
now repairs to 0.30 ns, which brought ``douala_peq`` from +0.122 to +0.372 ns
in step d.

**Pins.** The pin placer moved the register port's and coefficient pins with
the new netlist, so the rebuilt pin order differed from release 1.2's. The
floorplan now places the 180 edge pins from the committed pin order.

**Clock tree.** With the pins kept, the tree left the 12 capture gates'
subtrees 0.64 ns apart at the slow corner, and a few multiplier registers
0.42 ns before the clock's mean. Only early gates and registers are now
delayed after the tree, which brought the capture skew to 0.44 ns and the
offset to 0.38 ns at slow. A first version of the register delay counted
``reg_clk``'s registers against ``clk``'s mean and chained six buffers into
``reg_clk``'s tree, so it now counts ``clk``'s registers alone.

**Clock slews.** Wire delay dominates the worst leaves, whose slew is 1.22
times slower at slow than at typical, not 1.5 as for cells, so the routed
round's split thresholds take the typical targets scaled by 1.2. A buffer
halfway to two banks still drove both bank BIST clock pins at 0.419 ns, so a
macro's clock pin gets a buffer beside it. Giving each far leaf buffer a
buffer of its own as well made one new buffer's input slower (0.365 ns) and
was dropped. One tree pin of ``douala_peq``, ``clkbuf_leaf_7_clk/A``, stays
over the specification's tree target at every corner (0.316, 0.250 and
0.206 ns against 0.30, 0.20 and 0.20); sign-off's own clock pin limit holds.
