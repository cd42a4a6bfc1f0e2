..
   ----------------------------------------------------------------------------
   r13_capture_placement.rst  Bank capture flops at their pins, repair before the tree
   ----------------------------------------------------------------------------

r13 Bank capture flops at their pins
====================================

1 Cause
-------

After r11 the placed setup figure stood at -0.777 ns, on bank 8's read data
into its capture flop. The path has one wire and no logic:

.. code-block:: text

   u_store.gen_bank[8].u_bank.u_macro/A_DOUT[1]   0.049 pF   6.847 ns
   rebuffer2340/X (sg13g2_buf_1)                  0.197 pF   0.963 ns
   ...gen_capture[0].word_q[1]$_DFF_P_/D                     8.047 ns
   library setup time                                        -0.618
   slack (VIOLATED)                                          -0.777

The bank's clock-to-output at the slow corner leaves about 0.4 ns for the
wire, and the timing-driven placer had left the flop about 1 mm away, at the
middle of its channel. r07 to r09 had tried regions for the channels and for
each bank's capture logic, which moved the miss to other paths.

2 Fix
-----

Global placement now starts with every bank capture flop placed in one of
the three rows beside its data pin, where it comes nearest to the pin, and
locked there. The pins stand 11.24 um apart and a scan flop is 16.8 um wide,
so three rows hold them without spreading. Detailed placement then runs
``repair_design`` and ``repair_timing -setup`` before legalization, with the
test controls' setup paths false as in the later stages. The tree stage
checks the capture clocks again after its repair, because the repair resized
clock buffers and left 108 capture flops up to 27 ps before their bank; two
more rounds of delay buffers and a hold repair bring that to none.

3 Results
---------

The table below compares the flow before and after, on the same netlist and
floorplan. Sign-off figures come from ``--only
slack,clocks,electrical,structure,gatesim`` on the database after the ECO
round.

.. table::

   ==========================================  ===========  ===========
   Figure                                      r11          r13
   ==========================================  ===========  ===========
   Placed func setup WNS, slow (ns)            -0.777       +0.668
   Placed func setup TNS, slow (ns)            -4.360       0.000
   Capture flops early at the tree's end       0            0
   Cells added or resized by the ECO round     14           297
   Router violations after the ECO round       0            0
   Sign-off setup slack (ns)                   +0.497       +0.347
   Sign-off hold slack (ns)                    +0.093       +0.092
   Sign-off gate simulation                    22 of 22     22 of 22
   ==========================================  ===========  ===========

Routed setup slack fell by 0.15 ns, and the worst routed path now lies inside
the lane's filter (``u_filter.symbol_zero`` to ``u_filter.part_ii_high[23]``).
The cause of that loss was not traced. The placed figure now
includes repair before the clock tree, which the r11 figure did not.

4 Full sign-off
---------------

``make signoff RECORD=--record`` on this database (commit 3df484f) gave:

.. code-block:: text

   figures: bench_cycles_per_symbol=24 bench_post_cycles=466 synth_cells=33976
     cell_area_um2=8.8217e+05 wire_length_um=3.6195e+06 power_mw=43.632
     period_ns=8.138 setup_slack_ns=0.34685 hold_slack_ns=0.091756
   SIGNOFF PASS douala_peq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC leaves out the kit's extra rules and density, as in r12. The own
checks all passed, and each failing-input script made its check fail on
every bad input:

.. table::

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   Scan shift          8 chains at their lengths, SCAN SHIFT PASS
   TopMetal2 spacing   smallest spacing beside a run of over 50 um 10.00 um, PASS
   IR and EM at 1.25   drop VDD 3.76 mV (0.314%), VSS 3.40 mV (0.283%); worst cut
   times peak          VDD Via4 at 0.901 of 70% of its limit (over an SRAM); worst
                       wire VSS Metal1 at 0.314
   Clock report        clk skew 0.522, 0.341, 0.234 ns at slow, typical, fast;
                       insertion 1.510 to 2.032 ns at slow; reg_clk skew 0.017 ns
   Clock slew          worst 0.189 ns at typical on 14 of 11,484 tree pins,
                       0.270 ns at slow on 297; no SDC limit on clock paths
   L utilization       54.46% (0.882 mm2 of cells, 1.897 mm2 of macros)
   Four-state reset    X CHECK PASS
   ==================  ============================================================

The latest ``clk`` sink at the slow corner is a bank capture flop
(``u_store.gen_channel[0].u_channel.gen_capture[3].word_q[7]`` at 2.032 ns),
which the tree delays on purpose to clock it no earlier than its bank, and
the earliest a register port flop (``u_regs.cmd_wdata_q[26]`` at 1.510 ns).

Sign-off's static drop at peak was 0.251% on VDD and 0.227% on VSS, with
43.63 mW on the workload run at typ_1p20V_25C, of which the SRAMs take
3.27 mW from their power models.

5 Sign-off with the DRC's extra rules
-------------------------------------

The kit's extra DRC rules had been left out of the runs above. A run of the
DRC alone with them, on the r12 layout, took 24 minutes and found no marker,
so the configuration runs them again. ``make signoff`` on the r13 database
with the extra rules then gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1654 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS douala_peq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Density was not checked, and the SRAMs stay black boxes. The own checks gave
the figures of section 4 again.
