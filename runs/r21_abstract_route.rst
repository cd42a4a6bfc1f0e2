..
   ----------------------------------------------------------------------------
   r21_abstract_route.rst  Chip route to the symbol pins through the abstract
   ----------------------------------------------------------------------------

r21 Chip route to the symbol pins through the abstract
======================================================

1 Run
-----

``make abstract-route`` (``tests/abstract_route.sh``) places the block by its
committed abstract in a test top of 3,085.92 x 2,048.76 um, at the core
origin (20.16, 18.9) um so that its pins stay on the 0.48 and 0.42 um track
grid. Three rows in the notch hold one sg13g2_buf_1 for each of the 51
symbol pins, as a stand-in for the neighbour, each driving its pin or, for
``sym_ready``, driven by it, with the other side at a port on the die's north
edge. OpenROAD's global and detailed routers then route those 102 nets on
Metal1 to Metal5. The script rebuilds each net from its wires, vias and pins
to find opens, and stops if its count of violations differs from the
router's. A copy of the abstract with the notch obstructed on Metal1 to
Metal5, as abstracts before release 1.0 had it, is the failing input.

2 Results
---------

The table below gives both cases, at 4 threads on commit 61d6268's views.

.. table::

   ==========================  =====  ========  ==========================  ==========  ==========
   Abstract                    Time   Overflow  Pin access                  Violations  Open nets
   ==========================  =====  ========  ==========================  ==========  ==========
   ``views/douala_peq.lef``    22 s   0         255 access points, 0 fail   0           0 of 102
   Notch closed on Metal1-5    2 s    1,138     DRT-0073, router stopped    not routed  102
   ==========================  =====  ========  ==========================  ==========  ==========

Every symbol net runs on Metal2 straight up from its pin through the open
strip to its buffer. The router's first pass left 280 violations, which its
first repair pass cleared. The snapshot abstract of run r13, which covered
the notch, stopped the router in the same way (DRT-0073 on ``sym_chan[0]``).

3 Not covered
-------------

The test top has no supply nets, grid or taps, the block's other 182 pins
stay open, and no wire crosses the block. The router skipped the LEF's
LEF58_ENCLOSURE via rules, and no KLayout DRC ran on the result. Nothing used
the OVERLAP outline. A chip origin off the track grid was not tried.
