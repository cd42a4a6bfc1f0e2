.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their coverage
.. ----------------------------------------------------------------------------

============================
Douala-PEQ design review
============================

1 Scope
=======

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a failing case worked through the plan. The
tables give the case, its severity, the change that followed and the test or
run of this project that covers it. Bench runs are named as ``+test=NAME`` of
the top-level testbench. Sign-off items are named as the sign-off command
prints them.

2 First review
==============

The first review covered ordinary operation, limits and mode changes, and
budgets.

.. table::

   ====  ========  =============================================  =============================================  ==========================================
   Row   Severity  Failing case                                   Change                                         Covered by
   ====  ========  =============================================  =============================================  ==========================================
   D1    high      With 64-symbol bursts the post-processor is    The post-processor has an input buffer that    ``workload``, ``FIGURE cycles_per_symbol``
                   busy about 1,040 of 1,560 cycles, and a lane   holds one set beside the set being merged      with mixed burst lengths
                   that finishes during a merge waits. A cycle    (specification section 4.3).
                   model gave 25.2 cycles per symbol.
   D2    high      A tap reset at the update point reaches the    The first pass of a burst takes the unity      ``workload`` over at least 128 bursts,
                   head a full rotation later, so a lane turns    set directly, so a lane has no turnaround.     limit 24.25; ``registers`` checks that a
                   around in 24 cycles. A limit of 24.75 cycles   The limit is 24.25 over at least 128 bursts.   clean burst leaves the unity set
                   per symbol is 3% below the channel rate.
   D3    high      Two channels offering bursts at the channel    The interface requires the demodulator         interface specification section 2.1;
                   rate serialize the lanes, 48 cycles per        cluster to forward each burst whole at up to   ``workload`` offers one symbol per cycle
                   symbol.                                        one symbol per cycle.
   D4    medium    A register-port read of another modem during   A merge owns the store and its capture flops   ``store_access``
                   a merge reloads the capture flops, so a wrong  from its read to its last write, and store
                   set is written and sent.                       accesses wait.
   D5    medium    A registered ``sym_ready`` lets one symbol     The fill count includes symbols in flight.     ``backpressure`` with random
                   too many overwrite x(n-23). A registered       ``coef_ready`` drives the output register      ``coef_ready`` and full buffers, beat by
                   ``coef_ready`` loses a beat.                   enable directly (row R1).                      beat
   D6    high      A core reset after a read has been performed   Toggle crossing with a done echo and ready     ``resets``, each reset alone at its
                   makes the core repeat it, and every later      flags both ways, ``reg_ack`` held until        minimum length in every cycle of a
                   access is answered one request late.           ``reg_req`` falls (specification 4.6).         transfer
   D7    high      A BIST start during lane reads violates the    A BIST start drains the block, enables are     ``bist`` (start in mid-burst, traffic
                   macro enable rule, and March C- leaves every   held at 0 around each BIST-enable change, the   after), and BIST on the final netlist
                   stored set at zero.                            store is initialized after BIST.               under gate simulation
   D8    medium    Two bursts of one modem in flight apply the    Capture drops and counts a burst of a busy     ``tags``
                   correction twice.                              modem.
   D9    high      A write-bus bit to a far bank passes hold at   Hold is closed at both corners in every mode.  sign-off ``slack`` hold items at slow and
                   the fast corner and fails it at the slow one.                                                 fast in each mode
   D10   medium    The south leg reaches the rest only through a  An 80 um link channel east of the bank array   global-route congestion at the inner
                   20 um strip of 82 tracks.                      and a 2,030 um west leg.                       corner in the first routed run
   D11   low       The plan's size ceiling read 66,000 cells      The wording was corrected. The limit stays     sign-off ``size`` on the first synthesis
                   against a sign-off bar of 1.5 times that.      66,000, so the ceiling is 99,000.
   ====  ========  =============================================  =============================================  ==========================================

3 Second review
===============

The second review worked cases through the plan and the requirements after
the first changes.

.. table::

   ====  ========  =============================================  =============================================  ==========================================
   Row   Severity  Failing case                                   Change                                         Covered by
   ====  ========  =============================================  =============================================  ==========================================
   R1    high      A registered ``coef_ready`` cannot drive a     ``coef_ready`` is exempt from the registered   ``backpressure``
                   valid/ready output. The output either repeats  port rule and enables the output register in
                   a beat or loses one at the first MAC stall.    the same cycle (interface section 2.2).
   R2    high      With a unity set and a perfect channel, the    The error is zero until x(n - m) is a symbol   ``registers`` (clean burst leaves unity),
                   first m passes slice the zeros ahead of the    of the burst (specification section 4.2).      model tests
                   burst and train the taps on a full error.
   R3    high      BIST started in mid-burst lowers ``sym_ready`` Capture accepts the current burst to its       ``bist`` (start in mid-burst)
                   before the burst ends, so the lane waits for   ``sym_last`` and holds one symbol of a
                   a symbol that cannot enter and the block       following burst until maintenance ends.
                   hangs.
   R4    medium    A second burst of a modem that arrives while   The modem stays busy until its ``coef_last``   ``tags`` (second burst during the merge)
                   its set is merged is accepted and merged with  beat is transferred. The interface forbids
                   the new set, applying the correction twice.    forwarding bursts sent before the new set.
   R5    medium    A stalled MAC keeps a merge from finishing,    The merge writes all 12 words, releases the    ``backpressure`` (store access during a
                   so a register-port store access never ends     store and then sends. The next merge reads     long stall)
                   and the whole register port is blocked.        the store only after the set was sent.
   R6    medium    A core reset in the middle of a merge leaves   Every core reset initializes the whole store   ``resets`` (sets after a core reset in
                   half-written sets that count as valid, and     before ``sym_ready`` rises, so no set from     traffic start from unity)
                   an access cut by the reset can corrupt         before the reset is used.
                   another modem's word.
   ====  ========  =============================================  =============================================  ==========================================
