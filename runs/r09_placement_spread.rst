..
   ----------------------------------------------------------------------------
   r09_placement_spread.rst  Placed timing against small netlist changes
   ----------------------------------------------------------------------------

r09 Placed timing against small netlist changes
===============================================

The store was changed so that every bank has its own copy of the write mask
and of the BIST bus, and the BIST compare reduces each word in bytes beside
the capture flops before the final compare. This cuts the 768-pin fanout of
the mask and of the March data, and it passed the store's unit bench (with
the compare latency raised from 3 to 5 cycles) and all eleven runs of the
top-level bench. The placed timing was then taken three ways.

.. table::

   ==============================================================  ==============  ==============  ===========================================
   Trial                                                           Setup WNS (ns)  Setup TNS (ns)  Worst path
   ==============================================================  ==============  ==============  ===========================================
   r06, as committed                                               -0.440          -3.108          bank 1 read data to its capture flop
   new store with r08's capture regions and ``repair_design``      -1.587          -124.044        bank 2 BIST data copy to its pins, 17 cells
   as above with each bank's copies in its capture region          -1.854          -147.247        ``maint_quiet`` to bank 2 ``A_MEN``, 16 cells
   new store on the committed flow                                 -2.275          -89.724         post divider subtract, 48 cells
   ==============================================================  ==============  ==============  ===========================================

The last row changes nothing in the post-processor, yet its divider loses
2 ns. The placed figure therefore swings by up to 2 ns with small changes of
the netlist. The r06 figure of -0.440 ns is one draw, not a margin. The
placement report has no repair and no clock tree, so long unbuffered nets
across the 1.9 mm bank array dominate it. With ``repair_design`` the high
fanout nets (core reset, ``maint_quiet``, BIST bus) become long buffer chains
instead. None of these changes was kept. The next session should keep the
store change, add the bank copies of ``maint_quiet``-gated enables, and build
the reset and enable distribution as trees before timing is judged at
placement. The trials ran on the tree of commit dc1f0c1.
