..
   ----------------------------------------------------------------------------
   r33_release_checks.rst  Bench run time and a stricter antenna deck on 1.3
   ----------------------------------------------------------------------------

r33 Bench run time and a stricter antenna deck on release 1.3
=============================================================

These measurements were made after the release, on the clean clone of
release commit 91be049 and its build folder from run r32. They change no
file of the design, and the layouts are those of run r32 (final DEFs
22438a58 and 40d982a0).

1 Bench run time
----------------

Sign-off's guide for the bench is that all its runs together take under
40 seconds. Each of the 12 runs was started from the command file that
sign-off's bench check left beside its log, one run after another, with the
bench binary that sign-off built in run r32, and timed by its wall clock.
Every run ended with BENCH PASS.

.. table::

   ==================  ==============  ====================
   Run                 ``douala_peq``  ``douala_peq_2lane``
   ==================  ==============  ====================
   test=backpressure   1.9 s           1.2 s
   test=bist           1.4 s           1.1 s
   test=busy           14.8 s          16.6 s
   test=lanes          3.2 s           4.4 s
   test=post_rate      0.5 s           0.5 s
   test=ready_room     0.5 s           0.6 s
   test=registers      0.9 s           0.9 s
   test=resets         0.6 s           0.5 s
   test=store_access   0.9 s           0.9 s
   test=sustained      0.7 s           0.8 s
   test=tags           1.4 s           1.6 s
   test=workload       2.3 s           1.5 s
   all 12 runs         29.1 s          30.5 s
   ==================  ==============  ====================

The busy-flag run takes half of the time. A first timing, while two antenna
runs (section 2) shared the machine, gave 38.9 s and 36.8 s. The README's
earlier figure of 51 to 54 s named no run, and is withdrawn.

2 Stricter antenna deck
-----------------------

The kit's antenna deck counts a gate as protected when its net joins a
diffusion, a driver's or a diode cell's, anywhere, also where only a higher
metal makes the join. A stricter copy of the deck, made at run time and not
committed, credits the diffusion at a metal step only where the metal up to
that step already joins it. It ran with KLayout on the final GDS of each
block, streamed by the flow in run r32.

.. code-block:: text

   douala_peq        0 markers   (15 minutes)
   douala_peq_2lane  0 markers   (19 minutes)

As a check that the deck reports a violation, the three antenna diodes of
``douala_peq``'s layout (sg13g2_antennanp, placed by the flow's antenna
repair) were deleted from a copy of its GDS, and the deck ran on that copy:

.. code-block:: text

   douala_peq without its 3 diodes  22 markers of Ant.b: 4 on Metal4, 6 each on
                                    Metal5, TopMetal1 and TopMetal2   (13 minutes)

Sign-off's antenna and drc checks passed on both layouts in run r32. The
stricter deck is not one of the project's checks and is not part of
``make signoff``.
