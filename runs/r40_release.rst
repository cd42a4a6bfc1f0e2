..
   ----------------------------------------------------------------------------
   r40_release.rst  Release 1.5 from a clean clone
   ----------------------------------------------------------------------------

r40 Release 1.5 from a clean clone
==================================

1 Run
-----

Commit 23027c9 was cloned beside the locked limits, with an empty build
folder, and ``make -j3 signoff ECO=eco2 RELEASE=--release`` ran for both
blocks side by side at eight threads each, while CI ran on another clone of
the same commit. The release's stages built release 1.4's final databases
from the RTL first, and the ECO's start check found release 1.4's
checksums:

.. code-block:: text

   ECO start: build/flow/eco.def is release 1.4's final DEF (56b61eaf792b1509f931daede0a95971)
   ECO start: build/2lane/flow/eco.def is release 1.4's final DEF (51c339b2de01105725f4d47cbfa41e35)

The ECO's final DEFs equal those of run r39 (md5 800ce6efb267a55bb310578ff65b5d24
and 0667e0bd400f5313b7d29d570584b1a9), and so does every recorded figure.

2 Results
---------

.. code-block:: text

   SIGNOFF PASS douala_peq_eco2: 33 passed; not applicable: levels
   SIGNOFF PASS douala_peq_2lane_eco2: 33 passed; not applicable: levels

The table below gives the run of each block. ``record`` passed on all 22
recorded figures of each configuration.

.. table::

   =========================================  ==============  ====================
   Item                                       ``douala_peq``  ``douala_peq_2lane``
   =========================================  ==============  ====================
   ``make -j3 signoff ECO=eco2``, wall time   4,654 s         5,578 s
   ``gatesim``                                2,656 s         3,095 s
   ``drc``, release bars                      1,988 s         2,406 s
   Own checks and failing inputs              all passed      all passed
   =========================================  ==============  ====================

The own checks' lines that decide release 1.5, from ``douala_peq``:

.. code-block:: text

   eco2-counter-proof: tag, proved by induction
   eco2-counter-proof: busy, proved by induction
   eco2-counter-proof: cut, proved by induction
   Masks differing  Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   Held differing   none
   PORT TRACE PASS: 12 runs equal to tests/trace/douala_peq
   INFO  used spares           73 of 968 spare gates: 19 nand2, 22 nor2, 8 inv, 11 a21oi, 13 buf
   eco2-start-fails: a wrong start checksum is caught
   eco2-patch-fails: a reference without the change is refused

``make ci`` passed in 1,865 s on a clone of the same commit with an empty
HOME, run beside both sign-offs. Its four parts run release 1.4's checks
of each block and ECO 2's function checks, counter proof and port traces of
each block.

3 Not run
---------

``make signoff`` on release 1.4's configurations was not run again. The
release run rebuilt both of release 1.4's final DEFs from the RTL with the
release's recorded checksums, which release 1.4's sign-off (run r37) judged.
The kit's extra DRC rules ran in run r39, on the same layouts, without a
marker.
