..
   ----------------------------------------------------------------------------
   r35_lane_tap_power.rst  Tap word power per lane, one lane against two
   ----------------------------------------------------------------------------

r35 Tap word power per lane, one lane against two
=================================================

1 Question
----------

Release 1.3's power table gives the lane taps 1.58 mW in ``douala_peq`` and
4.78 mW in ``douala_peq_2lane``, 2.39 mW a lane, and lane 0 as a whole 7.58
against 9.77 mW. This record finds the cause from sign-off's per-instance
power report of run r32 at the typical corner, its activity file from the
gate-level sustained run, and a rerun of the sustained bench run on the RTL
with a probe that counts each lane's work in sign-off's power window. The
probe's toggle rates on the tap words agree with sign-off's activity within
0.01 M transitions per second.

``make power-table`` strips the lane index from register names, so its
lane-tap group holds both lanes. Summed by instance, the figures are these.

.. table::

   ==========================  =========  ==========  =============  ==========
   Block, lane                 Lane taps  Tap words   Head, update   Lane total
                               mW         (960), mW   (80), mW       mW
   ==========================  =========  ==========  =============  ==========
   ``douala_peq``, lane 0      1.584      1.083       0.501          7.579
   ``douala_peq_2lane``, 0     2.380      1.805       0.575          9.774
   ``douala_peq_2lane``, 1     2.396      1.818       0.578          9.921
   ==========================  =========  ==========  =============  ==========

2 Cause
-------

Each lane does the same work per microsecond in both blocks. In the window
every lane advances in every cycle and runs 5.12 passes per us, all of them
symbol passes, with no idle, hand-off or flush pass and no wait for a grant.
The word gates and the word flops' clock pins switch at 10.24 M/s in both
blocks.

The data differs. The sustained case sizes its bursts so that the
post-processor merges back to back, which gives 20 symbols a burst with one
lane and 39 with two. A burst starts from unity taps, and pass n updates
taps 0 to n, so longer bursts leave more words trained. The table below
gives the activity that follows, per lane.

.. table::

   ==========================  ==================  ======================  ======================  ================
   Block, lane                 Non-zero words at   Next-value bus bits     Word flop D, M/s        Writes with a
                               a pass start        toggled per cycle                               zero step
   ==========================  ==================  ======================  ======================  ================
   ``douala_peq``, lane 0      8.5 of 24           7.27                    22.35                   62.3%
   ``douala_peq_2lane``, 0     15.8 of 24          13.24                   40.66                   32.5%
   ``douala_peq_2lane``, 1     15.8 of 24          13.42                   41.22                   32.5%
   ==========================  ==================  ======================  ======================  ================

The 40-bit next-value bus feeds the data pins of all 24 words, so each word
flop takes 1.87 uW in the two-lane block against 1.12 uW, nearly all of it
internal power on the data pin. A least-squares fit of the 2,880 word flops'
power to their data and output toggle rates (r2 0.86) puts 0.71 to 0.73 mW
a lane on the data pins, which is the whole rise of the tap words
(+0.72 mW). The same data raises lane 0's filter flops by 0.34 mW and its
combinational logic by 0.98 mW. The two-lane lanes do not run more passes.

3 Recoverable power
-------------------

Idle passes that rewrite unity words recover nothing in this run, since the
window holds none. A word written with a zero step stores the value that it
holds, and such writes are 75.3 M/s in ``douala_peq`` and 39.9 M/s per lane
in ``douala_peq_2lane``. Holding the word's gate shut for a zero step would
save an estimated 0.067 to 0.12 mW in ``douala_peq`` and 0.072 to 0.13 mW in
``douala_peq_2lane``, the range following two estimates of the word flops'
clock energy. It needs a zero-step flag registered beside the step, a term
in each of the 24 word enables and new proofs of the tap words' gates
(specification section 11.2). The change was not made, and its cost in
power and timing was not measured. The data-pin power on the shared bus,
the larger part, is not addressed by it.

4 Not measured
--------------

The split of flop power into clock, data and output parts is a fit, and
the saving an estimate. The lane's combinational power was not split by
unit, since the netlist names those cells only by number. Only the typical
corner and the sustained run were read. The per-lane counts come from the
RTL run, and were compared with the gate-level activity on the tap words
only.
