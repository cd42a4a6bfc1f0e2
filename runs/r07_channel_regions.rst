..
   ----------------------------------------------------------------------------
   r07_channel_regions.rst  Trial of regions for the bank channels
   ----------------------------------------------------------------------------

r07 Regions for the bank channels
=================================

The placed func timing of r06 misses by 0.440 ns on the read data of bank 1
into its capture flop, ``u_store.gen_channel[0].u_channel.gen_capture[1]``.
The DEF shows that flop at (1965.6, 1561.1) um, about 1.5 mm from bank 1 at
(1144.3, 20.0) um, with buffers on the path.

The trial held each channel's 304 cells (capture flops, comparators and first
tap select) in an inclusive region covering that channel's rows across the
whole bank array, 60 um high and 1,909 um wide. The result was worse.

.. table::

   ====  ==============  ==============  ==================================================
   Run   Setup WNS (ns)  Setup TNS (ns)  Worst path
   ====  ==============  ==============  ==================================================
   r06   -0.440          -3.108          bank 1 read data to its capture flop, 3 cells
   r07   -1.921          -217.023        bank 4 read data to its capture flop, 1 cell
   ====  ==============  ==============  ==================================================

The read paths got a single cell each but lost 1.9 ns, and the BIST data
register, which drives the 768 ``A_BIST_DIN`` pins unbuffered, came next at
-1.785 ns. Placement is reported before any repair, so the wide channel rows
left these nets long and unbuffered. The trial was not kept. A narrower region
per bank beside its output pins, together with the clock tree's planned delay
of the capture flops, is the next step. The run was made on the tree of
commit 7e32fb4 with the trial's change to ``flow/floorplan.tcl``.
