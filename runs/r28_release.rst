..
   ----------------------------------------------------------------------------
   r28_release.rst  Release 1.2 sign-off of both ECO configurations
   ----------------------------------------------------------------------------

r28 Release 1.2 sign-off of both ECO configurations
===================================================

1 Runs
------

Release 1.2 is commit af15281. A clean checkout of it, beside the locked
limits, ran ``make -j3 signoff ECO=eco1 RELEASE=--release`` and ``make -j3
signoff BLOCK=douala_peq_2lane ECO=eco1 RELEASE=--release`` side by side,
each with 8 threads and every time-out doubled. Each run rebuilt release
1.1's final database of its block, found the recorded checksum and built
the ECO on it.

.. code-block:: text

   ECO start: build/flow/eco.def is release 1.1's final DEF (1f85400a498404fce7b2d211475d8a4f)
   ECO start: build/2lane/flow/eco.def is release 1.1's final DEF (359d72c5c77aa6d585e5b7e4a974ae4a)
   SIGNOFF PASS douala_peq_eco1: 33 passed; not applicable: levels
   exit 0 after 2968 s
   SIGNOFF PASS douala_peq_2lane_eco1: 33 passed; not applicable: levels
   exit 0 after 3325 s

The final DEFs had the checksums of the working tree's layouts (6d0e4b70 for
``douala_peq`` and c6a9145c for ``douala_peq_2lane``). ``lock`` compared the
project with the locked files, ``rebuilt`` held the six committed views of
each block in ``views/eco1`` equal to the built ones, ``frozen`` held the
start's ports, pins, pin order, outline, placement, clock tree and top two
metals with the committed exceptions, the ECO goals passed, and both faults
were caught by the ``tags`` run. Every own check and failing-input test
passed for both blocks: scan shift through every chain, TopMetal2 spacing,
the IR and EM report, the clock report, utilization of the L, the
four-state reset check, the views' tables and the frozen exceptions against
the layout.

A first clean checkout, of commit bf3dc65, had given the same verdicts on
the same layouts except ``record``, which failed on both blocks because
``runs/signoff.csv`` had no row for the ECO configurations. The rows were
then written by ``--record`` runs on the working tree, whose final DEFs had
that checkout's checksums (6d0e4b70 for ``douala_peq`` and c6a9145c for
``douala_peq_2lane``), and committed as af15281.

2 Figures
---------

The table below gives sign-off's worst slack in ns per mode and corner.

.. table::

   =====  ===============  ==============  ==============  ====================  ====================
   Mode   Corner           ``douala_peq``  ``douala_peq``  ``douala_peq_2lane``  ``douala_peq_2lane``
                           setup           hold            setup                 hold
   =====  ===============  ==============  ==============  ====================  ====================
   func   slow_1p08V_125C  +0.179          +0.231          +0.235                +0.291
   func   typ_1p20V_25C    +2.036          +0.151          +2.039                +0.166
   func   fast_1p32V_m40C  +2.661          +0.081          +2.675                +0.083
   shift  slow_1p08V_125C  +13.455         +0.231          +16.959               +0.291
   shift  typ_1p20V_25C    +20.176         +0.151          +22.249               +0.166
   shift  fast_1p32V_m40C  +23.841         +0.081          +25.112               +0.083
   bist   slow_1p08V_125C  +0.179          +0.231          +0.235                +0.291
   bist   typ_1p20V_25C    +2.036          +0.151          +2.039                +0.166
   bist   fast_1p32V_m40C  +2.661          +0.081          +2.675                +0.083
   =====  ===============  ==============  ==============  ====================  ====================

The table below gives the other figures of the runs and of the own checks.

.. table::

   ==============================================  ===============  ================
   Figure                                          ``douala_peq``   ``douala_peq_2lane``
   ==============================================  ===============  ================
   Cells added, removed (``frozen``)               4,319, 3,117     4,469, 3,168
   Cells moved, resized                            0, 0             0, 0
   Nets rerouted                                   8,824            9,161
   Synthesized cells, registers                    34,689, 8,063    45,376, 10,015
   Line and branch coverage                        98.5%, 97.9%     98.5%, 98.1%
   Mutants caught, all and control                 100%, 95%        93.3%, 100%
   Power, sustained run, typical                   43.06 mW         65.71 mW
   Static drop at peak, typical                    0.243%           0.454%
   Worst drop at 1.25 times peak, slow             0.307%           0.581%
   Worst wire and cut at 1.25 times peak, fast     0.468, 0.716     0.549, 0.924
   Clock-pin slew at typical                       135 ps           112 ps
   Mean register clock arrival, slow, typ, fast    2.022, 1.348,    1.876, 1.216,
                                                   0.958 ns         0.841 ns
   Skew of other registers, slow, typ, fast        0.566, 0.406,    0.537, 0.352,
                                                   0.300 ns         0.259 ns
   Bank capture skew, slow, typ, fast              0.439, 0.342,    0.525, 0.328,
                                                   0.277 ns         0.220 ns
   Worst clock transition, slow, typ, fast         0.265, 0.198,    0.257, 0.167,
                                                   0.170 ns         0.116 ns
   TopMetal2 spacing beside wide lines             10.00 um         10.00 um
   Utilization of the L, routed                    54.03%           54.16%
   Longest scan chain on clk                       1,146            1,425
   ==============================================  ===============  ================

Against release 1.1 (run r25) the clock figures moved by 0.02 ns at most,
the setup slack of ``douala_peq`` fell from +0.279 to +0.179 ns and that of
``douala_peq_2lane`` from +0.264 to +0.235 ns, and the worst supply cut of
``douala_peq_2lane`` rose from 0.921 to 0.924 of the allowed density.

Release 1.1's configurations still sign off from the same tree. A clean
checkout of bf3dc65, the release commit less the ECO configurations'
recorded figures, ran ``make -j3 signoff RELEASE=--release`` and ``make -j3
signoff BLOCK=douala_peq_2lane RELEASE=--release`` after the ECO runs there:
both gave SIGNOFF PASS, 31 passed (not applicable: frozen, levels, faults),
in 2,863 and 3,454 s, with every own check passing.

``make ci`` passed on a clean clone of commit 89e656e, which adds only
documents to the release commit, with an empty HOME, in 567 s.

3 Not run
---------

The DRC at the release bars leaves out the kit's extra rules, which were not
run on the ECO layouts. Density was not checked, and the SRAMs are black
boxes in DRC and LVS.
