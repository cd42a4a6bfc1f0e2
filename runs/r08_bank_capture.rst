..
   ----------------------------------------------------------------------------
   r08_bank_capture.rst  Trials on the bank read paths
   ----------------------------------------------------------------------------

r08 Bank read paths
===================

Three trials followed r07 on the same outline. None was kept, and the flow
and RTL stay as in r06.

.. table::

   =====================================================  ==============  ==============  =====================================================
   Trial                                                  Setup WNS (ns)  Setup TNS (ns)  Worst path
   =====================================================  ==============  ==============  =====================================================
   r06, as committed                                      -0.440          -3.108          bank 1 read data to its capture flop, 3 cells
   RTL with every array read inside its range             -0.950          -21.302         bank 0 read data to its capture flop, 3 cells
   as above, with ``repair_design`` before legalization   -0.950          -21.293         the same
   as above, with each bank's capture flops held in the   -4.334          -141.992        channel 1 capture flops to the BIST compare
   half channel facing its pins                                                           register, 6 cells
   =====================================================  ==============  ==============  =====================================================

The first trial changed only the RTL's array selects (a loop with a default
in place of an index past the end), which the equivalence proof needs to run
without x as don't care. It moved the placement enough to lose 0.5 ns on
another bank's read path, which shows that the read paths depend on where the
placer puts 768 capture flops rather than on logic.

``repair_design`` reported that all 768 bank outputs stay over their 64 fF
limit (RSZ-9601), because no buffer can sit within the 20 um halo. The bank
outputs must reach their capture flops directly.

Holding each bank's capture flops in the half channel facing its pins removed
the read paths from the worst list. The reductions of the BIST compare, which
gather all 64 flops of a bank along its 784 um width into one register, then
came first at -4.334 ns, followed by the write mask register that drives 768
``A_BM`` pins (-1.251 ns). The next step is a compare pipelined by bank
segment beside the flops and a mask register per bank, then the capture
regions again. The trials ran on the tree of commit dc1f0c1 with their
changes applied.
