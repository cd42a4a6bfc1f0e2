..
   ----------------------------------------------------------------------------
   r42_release.rst  Release 1.6 from a clean clone
   ----------------------------------------------------------------------------

r42 Release 1.6 from a clean clone
==================================

1 Run
-----

Commit dcf22e8 was cloned beside the locked limits, with an empty build
folder. ``make -j3 signoff RELEASE=--release`` and ``make -j3 signoff
BLOCK=douala_peq_2lane RELEASE=--release`` ran side by side with 8 threads
each, and ``make ci`` ran beside them on a second clone with an empty HOME.

.. code-block:: text

   SIGNOFF PASS douala_peq: 32 passed; not applicable: frozen, levels
   EXIT 0 after 4355 s
   SIGNOFF PASS douala_peq_2lane: 32 passed; not applicable: frozen, levels
   EXIT 0 after 5365 s
   ci: passed in 1371 s

``record`` held the 22 recorded figures of each block to those of run r41,
and ``rebuilt`` the seven committed views. ``faults`` caught all three of
release 1.5's faults in each block, each in the run that holds its cases.
The release bars leave the kit's extra DRC rules out, which run r41 ran.
Every own check and failing-input test passed on both blocks: scan shift
through every chain, TopMetal2 spacing, the IR and EM report, the clock
report, utilization of the L, the four-state reset check, the views'
tables, the port traces of all 12 runs, the timing models' corner order
and the spare check.

The final DEFs have md5 0943f6925cbaa94d7b556a0c309b49a5 (``douala_peq``)
and e685b502f5017bdec9d18faa8bde235d (``douala_peq_2lane``), equal to those
of run r41, from which the views and recorded figures were made.

2 Function
----------

The release bars count the design's own bench alone. The table below gives
coverage and mutants.

.. table::

   ==================================  ==============  ====================
   Figure                              ``douala_peq``  ``douala_peq_2lane``
   ==================================  ==============  ====================
   Lines, branches                     98.7%, 98.3%    98.7%, 98.3%
   Mutants caught, all                 29 of 30        27 of 30
   Mutants caught, control             19 of 20        20 of 20
   Survivors                           11, 103         15, 28, 31
   ==================================  ==============  ====================

Survivor 108 of ``douala_peq_2lane`` in run r41, a repeated pass that
applies the first error twice, is caught by the bench cases of the repeated
first pass. Survivor 103 gets a proof in ``make survivor-tests``, added
after this run, and the others had theirs under release 1.5's numbers.

3 Left out
----------

The kit's extra DRC rules were not run on this clone. Gate simulation took
2,714 s and 3,345 s, and the bench's 12 runs 44 s and 46 s in all under
the load of both runs, against sign-off's guide of 40 s, which gives a note
only.
