..
   ----------------------------------------------------------------------------
   r39_eco2_signoff.rst  Sign-off of both ECO 2 configurations
   ----------------------------------------------------------------------------

r39 Sign-off of both ECO 2 configurations
=========================================

1 Runs
------

With the layouts of run r38, ``make ECO=eco2 committed-views`` wrote the
views of both blocks to ``views/eco2``, and ``make ECO=eco2 signoff
RECORD=--record`` ran sign-off and every own check on both ECO
configurations side by side, in the working tree of commit 6431e66, at
seven threads each and beside a CI run. Sign-off ran without the release
bars, so DRC took the kit's extra rules too.

.. code-block:: text

   SIGNOFF PASS douala_peq_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS douala_peq_2lane_eco2: 32 passed; not applicable: levels, record

The record was written by this run, so ``record`` had nothing to compare.
``drc`` took 2,931 s and 3,862 s, and ``gatesim`` 2,232 s and 3,103 s.

2 Frozen layout and goals
-------------------------

``frozen`` found no change of ports, pins, pin order, outline or base
layers, and none on Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2. The goals held:

.. table::

   ==================  =======  ==============  ====================
   Figure              Goal     ``douala_peq``  ``douala_peq_2lane``
   ==================  =======  ==============  ====================
   ``nets_rerouted``   400      183             163
   ``cells_added``     0        0               0
   ``cells_removed``   0        0               0
   ``cells_moved``     0        0               0
   ``cells_resized``   0        0               0
   ==================  =======  ==============  ====================

3 Function
----------

The faults of both configurations were caught by the ``tags`` run, which
holds the saturation cases:

.. code-block:: text

   release_1_4_rtl    BENCH FAIL tags at 720.000 ns, cycle 88: ID reads 50455121, the cases are for 50455131
   release_1_4_logic  BENCH FAIL tags at 1642660.000 ns, cycle 201851: register 007 reads 00000000, expected 0000ffff

Coverage and mutants, with the survivors of release 1.4 and none in the
new lines:

.. table::

   ======================  ==================  ====================
   Figure                  ``douala_peq``      ``douala_peq_2lane``
   ======================  ==================  ====================
   Lines, branches         98.56%, 97.91%      98.57%, 98.09%
   Mutants, all            29 of 30            27 of 30
   Mutants, control        19 of 20            20 of 20
   Survivors               11, 113             15, 27, 30
   ======================  ==================  ====================

``make eco2-counter-proof`` proved the stop of all three drop counters by
induction on both blocks, and ``make eco2-counter-proof-fails`` failed the
proof on release 1.4's counter, on one that stops at 0xFFFE and on one that
counts every event. ``make ECO=eco2 port-trace`` found all 12 runs equal to
release 1.4's traces up to the appended cases, with ``ID`` reads masked.

4 Timing, power and own checks
------------------------------

Setup and hold slack of every mode at every corner equal release 1.4's
within 12 ps, the ECO's paths included (``douala_peq``'s worst setup path
at the slow corner is a drop counter path at +0.433 ns, against the
release's worst of +0.439 ns). Power at typical is 31.59 and 50.50 mW,
against 31.56 and 50.48 mW at release 1.4. The clock report is release
1.4's within 4 ps.

The own checks passed on both blocks but one failing-input test:

.. code-block:: text

   spare_check_fails: spare_89_nand2_0 drives load_slew19217/A, A on _01130_, B on _01131_:
     does NOT pass as used (exit 0, no line INFO  used spares +1 of \d+ spare gates: 1 nand2)

The test's passing case, one more used gate on a copy of the layout, held
the report to one used gate in all, which only a layout without an ECO
gives. It now requires the gate's own line and any count, and passes on
the placed, the release 1.4 and both ECO layouts.

``make ECO=eco2 eco2-masks`` lists the differing masks of both blocks as
Metal1, Metal2, Metal3, Metal4, Via1, Via2 and Via3, with no held layer
among them.
