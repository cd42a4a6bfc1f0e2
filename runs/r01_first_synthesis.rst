..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst  First synthesis, lane count and outline
   ----------------------------------------------------------------------------

r01 First synthesis, lane count and outline
===========================================

1 Cell count
------------

The first synthesis of the complete RTL ran at slow_1p08V_125C with
``constraints/flow.sdc``, registers kept by name and polarity, for each lane
count that the specification allows. Logic cells are all cells but buffers,
tie cells and macros. The table below gives the counts of the flat build and
of the build that keeps ``peq_lane`` whole, which the flow uses so that every
cell of a lane carries its path for the lane region.

.. table::

   =========  ======================  ======================  =========
   Lanes      Logic cells, flat       Logic cells, lane kept  Registers
   =========  ======================  ======================  =========
   1          32,393                  32,200                  7,739
   2          42,580                  42,685                  9,669
   3          52,872                  (not built)             11,595
   =========  ======================  ======================  =========

One lane comes nearest the planned 33,000 logic cells, so the flow builds
``NUM_LANES`` = 1 (``make NUM_LANES=2`` builds the other count on its own
outline). Against the unit estimates the post-processor is the largest
difference, with about 14,300 logic cells for the planned 9,000, while one
lane has about 9,300 for the planned 10,000. With one lane the block takes
one symbol every 24 cycles, which is half the symbol rate of the two-lane
plan.

2 Outline
---------

The west leg's width is fixed by the bank array: two columns of 784.48 um
banks, four 20 um halos, the 300 um post-processor channel and the 80 um link
channel give 2,030.4 um on the 0.48 um site grid. The notch takes a third of
the width, so the bounding box is 3,045.6 um wide, and the L covers five
sixths of the bounding box. The height then follows from 52% utilization of
the L, with cells counted at their scan size.

.. table::

   ==============================  ==================  ==================
   Figure                          One lane            Two lanes
   ==============================  ==================  ==================
   Cells with scan (um2)           737,164             941,011
   Macros (um2)                    1,897,495           1,993,762
   L area at 52% (um2)             5,066,652           5,643,794
   Height (um)                     1,996.3             2,223.7
   Height on the row grid (um)     1,995.84            2,222.64
   Notch (um)                      1,015.2 x 997.92    1,015.2 x 1,111.32
   ==============================  ==================  ==================

The height is rounded to an even number of 3.78 um rows, so that the notch's
south edge lies on a row boundary. The floorplan stage prints the same
derivation (``Floorplan: height for 52%``) from the netlist that it reads;
r06 derived the one-lane height again for the grown RTL.

3 Decisions
-----------

* The bank channels are 100 um high instead of the first plan's 60 um,
  because each channel holds 256 capture flops, their BIST comparators and the
  first tap-select stage; with 20 um halos a 60 um channel would leave 20 um of
  rows. The bank array therefore ends at y = 1,548 um, above the planned
  1,450 um.
* The registers of the synchronizer wrappers are the only flops named
  ``stage_q``, which the scan stitching uses to find synchronizer first
  stages.
