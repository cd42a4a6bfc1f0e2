..
   ----------------------------------------------------------------------------
   r14_routed_extraction.rst  Routed parasitics as sign-off extracts them
   ----------------------------------------------------------------------------

r14 Routed parasitics as sign-off extracts them
===============================================

1 Cause
-------

The flow's routed timing (the ECO round and its reports) extracted the
routed wires with the layout tool's own extractor and read the same nominal
parasitics at both corners. Sign-off extracts once with OpenROAD's extractor
and the kit's rules, and scales capacitance by 1.12 at the slow corner and by
0.88 at the fast one (the ``*C_UNIT`` of its corner SPEF files). On the r13
layout the two disagreed by 0.11 ns of setup slack:

.. code-block:: text

   func, r13 layout                       slow setup   slow hold   fast hold
   flow, own extraction, corners scaled   +0.237       +0.275      +0.086
   flow, sign-off's SPEF files            +0.346       +0.267      +0.092
   sign-off                               +0.347       +0.267      +0.092

With sign-off's SPEF files the flow's timing matched sign-off within 1 ps, so
the timer agrees and the difference lies in extraction. The layout tool's
extractor, with the same rules file and the technology's cut resistances,
gave 592.2 pF of net capacitance in all against 575.1 pF from OpenROAD's
(+3%), and 8% more on the clock port's net.

2 Fix
-----

The routed parasitics now come from OpenROAD's extractor on the stage's DEF
(``flow/extract.tcl``, make targets ``route.spef`` and ``eco.spef``). Each
session that times the routed layout reads a copy for each corner with its
capacitance scaled as sign-off scales it (``extraction_cap_scales`` in
``flow/settings.tcl``): the ECO round, ``make routed-timing`` (each mode at
both corners), the clock report and the hand-off views' SPEF and Liberty.

3 Results
---------

The table below compares the flow's last routed figures (``make
routed-timing``) with sign-off's on the same database, for r13 and for the
final layout of runs/ r19.

.. table::

   ===================================  ==========  ==========  ==========  ==========
   Figure                               r13 flow    r13         r19 flow    r19
                                                    sign-off                sign-off
   ===================================  ==========  ==========  ==========  ==========
   Setup slack, func, slow (ns)         +0.237      +0.347      +0.556      +0.556
   Hold slack, func, slow (ns)          +0.275      +0.267      +0.288      +0.287
   Hold slack, func, fast (ns)          +0.086      +0.092      +0.094      +0.097
   Setup slack, shift, slow (ns)                                +15.620     +15.617
   Hold slack, shift, fast (ns)                                 +0.094      +0.097
   ===================================  ==========  ==========  ==========  ==========

On the final layout the flow's setup slack at the slow corner and its hold
slack at both corners lie within 3 ps of sign-off's in every mode.

Setup at the fast corner differs by 32 to 41 ps (+2.741 in the flow and
+2.709 at sign-off on the final layout, on the ``coef_ready`` input), which
is the port budget's reference arrival: sign-off derives it with one corner
loaded, and the flow's session holds both. It binds nothing, with 2.7 ns to
spare.
