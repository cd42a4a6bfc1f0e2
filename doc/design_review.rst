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
prints them. A row whose run has not been made yet says so.

2 First review
==============

The first review covered ordinary operation, limits and mode changes, and
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - D1
     - high
     - With 64-symbol bursts the post-processor is busy about 1,040 of 1,560 cycles, and a lane that finishes during a merge waits. A cycle model gave 25.2 cycles per symbol.
     - The post-processor has an input buffer that holds one set beside the set being merged (specification section 4.3).
     - ``workload`` and its ``cycles_per_symbol`` figure, with mixed burst lengths
   * - D2
     - high
     - A tap reset at the update point reaches the head a full rotation later, so a lane turns around in 24 cycles. A limit of 24.75 cycles per symbol is 3% below the channel rate.
     - The first pass of a burst takes the unity set directly, so a lane has no turnaround. The limit is 24.25 over at least 128 bursts.
     - ``workload`` over 160 bursts, limit 24.25; ``lanes`` checks that the sets of queued bursts leave 24 x N cycles apart
   * - D3
     - high
     - Two channels offering bursts at the channel rate serialize the lanes, at 48 cycles per symbol.
     - The interface requires the demodulator cluster to forward each burst whole at up to one symbol per cycle.
     - interface specification section 2.1; ``workload`` offers one symbol per cycle
   * - D4
     - medium
     - A register-port read of another modem during a merge reloads the capture flops, so a wrong set is written and sent.
     - A merge owns the store and its capture flops from its read to its last write, and store accesses wait.
     - ``store_access``
   * - D5
     - medium
     - A registered ``sym_ready`` lets one symbol too many overwrite x(n-23). A registered ``coef_ready`` loses a beat.
     - The fill count includes symbols in flight. ``coef_ready`` enables the output register directly (row R1).
     - ``backpressure`` with random ``coef_ready``, beat by beat; ``ready_room`` with full buffers
   * - D6
     - high
     - A core reset after a read has been performed makes the core repeat it, and every later access is answered one request late.
     - Toggle crossing with a done echo and ready flags both ways, ``reg_ack`` held until ``reg_req`` falls (specification section 4.6).
     - ``resets``, each reset alone at its minimum length in every cycle of a transfer
   * - D7
     - high
     - A BIST start during lane reads violates the macro enable rule, and March C- leaves every stored set at zero.
     - A BIST start drains the block, enables are held at 0 around each BIST-enable change, and the store is initialized after BIST.
     - ``bist`` (start in mid-burst, traffic after); runs/ r19 and r20 for release 1.0, and r25 for both blocks of release 1.1, sign-off ``gatesim`` (24 of 24 items in r25), which passes every bench run, ``bist`` among them, on the synthesized and on the final netlist
   * - D8
     - medium
     - Two bursts of one modem in flight apply the correction twice.
     - Capture drops and counts a burst of a busy modem.
     - ``tags``, ``busy``
   * - D9
     - high
     - A write-bus bit to a far bank passes hold at the fast corner and fails it at the slow one.
     - Hold is closed at both corners in every mode.
     - runs/ r19 and r20 for release 1.0 (worst hold +0.287 ns at slow and +0.097 ns at fast), and r25 for release 1.1, sign-off ``slack`` on the routed layouts in each of ``func``, ``shift`` and ``bist``: worst hold +0.236 ns at slow and +0.085 ns at fast with one lane, +0.293 and +0.083 ns with two
   * - D10
     - medium
     - The south leg reaches the rest only through a 20 um strip of 82 tracks.
     - An 80 um link channel east of the bank array and a 2,030 um west leg.
     - runs/ r10 and r11. With the lane beside the notch's west edge, r10's first clock tree overflowed global routing at the inner corner (the chosen tree had no overflow), and repair after global routing stopped at 735% demand near it, at (1900.8, 993.6) um. In r11 the ECO round left 686 router violations within 200 um of (1900, 1300) um, beside the notch's west edge. With the lane in the south leg the same netlist routed and passed its ECO round with none, as did routed runs r13 to r20 (0 in the runs table)
   * - D11
     - low
     - The plan's size ceiling read 66,000 cells against a sign-off bar of 1.5 times that.
     - The wording was corrected. The limit stays 66,000, so the ceiling is 99,000.
     - sign-off ``size`` on the first synthesis

3 Second review
===============

The second review worked concrete cases through the plan and the requirements
after the first changes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - R1
     - high
     - A registered ``coef_ready`` cannot drive a valid/ready output. The output either repeats a beat or loses one at the first MAC stall.
     - ``coef_ready`` is exempt from the registered-port rule and enables the output register in the same cycle (interface section 2.2).
     - ``backpressure``
   * - R2
     - high
     - With a unity set and a perfect channel, the first m passes slice the zeros ahead of the burst and train the taps on a full error.
     - The error is zero until x(n - m) is a symbol of the burst (specification section 4.2).
     - ``lanes`` (a clean burst on a perfect channel leaves the unity set), model tests
   * - R3
     - high
     - BIST started in mid-burst lowers ``sym_ready`` before the burst ends, so the lane waits for a symbol that cannot enter and the block hangs.
     - Capture accepts the current burst to its ``sym_last`` and holds one symbol of a following burst until maintenance ends.
     - ``bist`` (INIT, BIST and both requested in mid-burst)
   * - R4
     - medium
     - A second burst of a modem that arrives while its set is merged is accepted and merged with the new set, applying the correction twice.
     - The modem stays busy until its ``coef_last`` beat is transferred. The interface forbids forwarding bursts sent before the new set.
     - ``tags`` (second bursts during the merge and the held set), ``busy``
   * - R5
     - medium
     - A stalled MAC keeps a merge from finishing, so a register-port store access never ends and the whole register port is blocked.
     - The merge writes all 12 words, releases the store and then sends. The next merge reads the store only after the set was sent.
     - ``backpressure`` (store accesses while ``coef_ready`` is held low)
   * - R6
     - medium
     - A core reset in the middle of a merge leaves half-written sets that count as valid, and an access cut by the reset can corrupt another modem's word.
     - Every core reset initializes the whole store before ``sym_ready`` rises, so no set from before the reset is used.
     - ``resets`` (store readback after a core reset in traffic)

4 Closure review
================

After the first full sign-off, the constraints, flow, clock report and run
records were read against the requirements. The findings below changed the
plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - C1
     - medium
     - Every mode held ``scan_en`` by case analysis, so its tree to every SE and TE pin and the functional paths at the test clock were never timed.
     - The ``shift`` mode leaves ``scan_en`` free (specification section 5.4).
     - runs/ r17, sign-off ``slack`` in ``shift``
   * - C2
     - medium
     - The flow's routed timing read its own extraction at both corners and gave 0.11 ns less setup slack than sign-off, so its ECO round repaired a design that sign-off does not see.
     - Routed parasitics come from sign-off's extractor and are scaled per corner as sign-off scales them.
     - runs/ r14, ``make routed-timing``
   * - C3
     - low
     - The tree stage removed the setup repair's buffers of detailed placement, and routed setup slack fell by 0.15 ns.
     - Placement's rebuffer chains are removed before its own repair.
     - runs/ r15
   * - C4
     - medium
     - One skew figure mixed the bank capture flops, delayed on purpose, with the rest, and no target bound skew or clock transition.
     - Two sink groups with skew and transition targets at each corner (specification section 5.2), held by the clock report in ``make signoff``.
     - runs/ r16, ``make clock-report``
   * - C5
     - medium
     - IR and EM were judged at the typical corner. At the fast corner, where rail current is highest, the symbol buffer's VDD cuts came to 1.02 times the allowed density.
     - Every corner is judged. The buffer's Metal5 straps come at half the pitch, doubling its crossings and cut arrays (specification section 8).
     - runs/ r18, ``make ir-em-report``
   * - C6
     - medium
     - The abstract's obstructions covered the notch on every layer, so the chip could neither place its neighbor there nor reach the 51 symbol pins.
     - The abstract keeps its obstructions to the L, opens each notch pin to the notch and gives the L on the OVERLAP layer.
     - ``make views-fails``, integration notes section on placement

5 Derivative review
===================

The two-lane derivative ``douala_peq_2lane`` was reviewed in the same way,
with cases worked through its outline, its power workload, its throughput and
the order of its hand-offs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - V1
     - high
     - One-symbol bursts B1 and B3 on lane 0 and B2 on lane 1, from idle. Lane 0 still holds the grant for B1's last taps when B3 ends, and lane 1 asks for B2 in between, so the grant order can stop both lanes or put two sets into the input buffer in the same cycles. The RTL had been tested with one lane only.
     - Bench cases on both lane counts. With two lanes they showed no hang and no data error, but 22 of 510 order pairs left out of finishing order. In the first, one-symbol bursts B1 and B2 on lane 0 and B3 on lane 1, B2 ended 3 cycles before B3 but was queued only when lane 0's grant for B1 was released, 33 cycles later, and B3's set left first. A lane now raises ``handoff_waiting`` when a burst ends while the one before it is still handed off, and the sequencer queues it at once (specification section 4.5). One lane passed before the change too.
     - ``lanes`` on both lane counts: one-symbol bursts from idle, and a burst followed on its lane by a one-symbol burst while the other lane finishes a burst, swept over that burst's length. Every set is checked bit-exact, and the order of bursts whose last passes end at least 3 cycles apart. Bursts whose timing depends on a wait for the input buffer are left out of the order check. With two lanes 510 order pairs, none out of order, and all 12 bench runs pass on both lane counts. Sign-off's ``bench`` and ``gatesim`` runs of both blocks from this RTL, runs r24 and r25
   * - V2
     - high
     - Lane 1's buffer above the bank array lies 477 um above the inner corner, and every net from capture to it runs through the link strip between the bank array and the notch. In ``douala_peq`` that arrangement reached 3.7 ns of transition, 424 fF against 64 fF and 735% global-route demand (run r10), and the ECO round left 686 router violations (run r11).
     - The bank array moves to the north of the west leg. Both lanes, burst capture and the post-processor's datapath lie in a band along the south of the L, and the link strip is a placement blockage that no symbol or symbol-buffer net may cross (specification section 7.2).
     - Run r23: none of the 715 symbol and symbol-buffer nets in the strip, no global-route edge over its real capacity (6 at the inner corner over the adjusted capacity by at most 1 track, 25 in the south band by at most 2), 0 router violations after the ECO round. Sign-off on the routed layout from the fixed RTL, runs r24 and r25
   * - V3
     - medium
     - With bursts of 48 to 80 symbols two lanes deliver a set every 768 cycles on average against a merge of 466, so the post-processor idles 39% of the workload run that power and the IR and EM report used. With one lane it idles about 70%.
     - A sustained run of back-to-back bursts just long enough that the post-processor merges one set after another while no lane waits, 20 symbols with one lane and 39 with two. Both blocks take its peak window as the workload of power and the IR and EM report (specification section 9).
     - ``sustained``: 24.0000 cycles per symbol and 97.08% post-processor duty with one lane, 23.9992 and 99.57% with two. Power and the IR and EM report of both blocks on it, runs r24 and r25: at typical 42.67 mW with one lane and 65.32 mW with two, and at 1.25 times peak a worst drop of 0.305% and 0.578% of the supply
   * - V4
     - medium
     - Two lanes deliver a set every 12 N cycles for bursts of N symbols, against a merge of 466 to 486 cycles, so below about 41 symbols the lanes wait. Bursts of 32 symbols give about 29 cycles per symbol.
     - None. The specification allows a merge of up to 699 cycles, with which two lanes would keep pace only from 59 symbols, and a second multiply-accumulate would enlarge the largest unit. The interface specification states the bound, 39 symbols at the default main tap and 41 at the longest merge, and that below it the lanes wait, nothing is lost and sets leave in finishing order (interface section 2.3).
     - ``post_rate``, second part: 40 bursts of 32 symbols give 29.125 cycles per symbol with two lanes (2 x 466 / 32) and 24.0 with one, every set bit-exact and in order. ``post_cycles`` (466) still comes from the first part

6 ECO 1 review
==============

ECO 1 makes both blocks survive a cut burst and a burst whose sender stops,
as a functional change on release 1.1's signed-off databases (specification
section 10). One reviewer worked cases through the plan of the change with
the released interface specification and the RTL of capture, lane, register
port and sequencer. The plan was changed as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - E1
     - high
     - A buffer is full while kept burst B is open. The lane starts a pass, the keep pointer moves on and capture offers one free word, which a cutting ``sym_first`` takes. Capture must then write B's mark and the new symbol into one word, and the second write lands on x(n-23) of the pass just started, which usually belongs to an earlier burst A, so A's set is wrong. Marking B's last written word fails too, since the lane may already have started that word's pass.
     - The mark is a word of its own. While a kept burst is open, the room rule keeps one word of its buffer free for the mark, and a symbol accepted while a mark waits is held (interface section 2.1, specification section 4.1).
     - ``tags``, cut cases on both lane counts: a burst cut with its buffer full, with at least 8 refused symbols to show that the buffer was full (305 and 535 seen), the earlier burst's set and every other set bit-exact. Sign-off's ``bench`` and ``gatesim`` runs of both ECO configurations, runs r27 and r28
   * - E2
     - high
     - Kept burst B is open and its sender stops. Software writes ``CONTROL.INIT``, and the drain waits for B's end. Software then reads ``STORE_DATA``, which waits for the drain, so ``reg_ack`` stays low and a register command to cut B could never be taken. The drain also waits for the MAC to take every beat, so with ``coef_ready`` held low the read waits as long as the MAC stalls, and no register can be read meanwhile.
     - No register command cuts a burst. A drain that waits for an open burst ends it after 256 consecutive edges with ``sym_valid`` low (interface section 2.1). A drain still waits for a stalled MAC, so the register port is granted the store while the block drains, between merges and ahead of the sequence, and a store access never waits for the drain (interface section 3.1, specification section 4.5).
     - ``tags``: a stopped burst, then ``CONTROL.INIT`` and a ``STORE_DATA`` read answered with the stored set within 256 cycles of the ``CONTROL`` request, before the idle bound could end the burst (57 to 58 seen), and later bursts kept. The same with a stopped busy-dropped burst, and with BIST. ``store_access``: a set waits at the output with ``coef_ready`` low while an INIT drain waits for it. A ``STORE_DATA`` read is answered within 528 cycles with the stored tap (28 and 29 seen), and ``STATUS`` and ``CONTROL`` within 28 (20 and 21 seen). After ``reg_rst_n`` cuts such a read at ``reg_clk`` cycles 2 to 8, a ``STATUS`` read is answered within 538 cycles (28 and 29 seen). Sign-off's ``bench`` of both blocks, run r41
   * - E3
     - high
     - During a drain B (tag 17) has stopped and software writes a cut command. Before it reaches the core the demodulator sends C0 (tag 40), which cuts B and opens C. The command then cuts C at its tenth symbol, so modem 40's burst is lost.
     - Removed with the command (row E2). Only a ``sym_first`` or the drain's idle bound ends a burst, and both act on the burst that is open at that edge.
     - ``tags``: the E2 case, a burst that pauses during a drain for 250 edges and then twice for 255 and ends with its set bit-exact, and a ``sym_first`` during the drain whose burst is kept and drained
   * - E4
     - medium
     - Both design descriptions list 12 bench runs, the most that sign-off's design check allows, so a 13th run for the cut cases fails the design check of both ECO configurations and CI with it.
     - The cut cases join the ``tags`` run in the patched bench, and each ECO configuration's faults plant release 1.1's RTL and fail that run.
     - Sign-off's ``design`` and ``bench`` checks of both ECO configurations in CI, and the ``faults`` check of runs r27 and r28

7 Power recovery review
=======================

Release 1.3 recovers power on both blocks as a respin from the RTL, with no
change at a port or register (specification section 11). Two reviewers in
turn worked cases through the plan with the requirements, the second with
P1 already known. The plan was changed as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - P1
     - high
     - Busy flags in groups of eight behind one gate. Modem 8's burst is kept and flag 8 set. While it is in the lane, modem 9's burst is kept, which opens the group's gate. Without a hold path of its own flag 8 loads 0, so a second burst of modem 8 is kept instead of dropped, and ``DROPS_BUSY`` and ``DROP_LAST`` differ from release 1.2.
     - Each flag keeps its own set, clear and hold, and the group's gate saves clock power only (specification section 4.1).
     - ``busy-bench``: release 1.2's capture beside the new one, every output and flag compared each cycle, with the failing case and random traffic (228 to 339 set-and-clear events in one group per run); ``busy-bench-fails`` stops at cycle 14 on flags without hold. ``busy-proofs``: each flag's next state equal to release 1.2's, register by register. The locked ``busy`` run on both lane counts
   * - P2
     - high
     - A 24-way select ahead of the add-and-saturate: pointer fan-out, the select, a 24-bit add, saturation, the unity select and the write bus to 24 words make about 29 levels, deeper than the multiplier that section 8 already splits.
     - The update point reads its word one cycle ahead into an update register, as the head does. The word written in a cycle is never the one read for the next (specification section 4.2).
     - Routed slack of the update loop at the slow corner, outside the 20 worst paths (run r31), ``tap-bench`` against release 1.2's ring, and the locked bench
   * - P3
     - medium
     - A mutant that ties a power-only enable high changes no port in any run, so it survives, and the bench is locked.
     - Such a mutant is equivalent. Each power-only enable is shown transparent by an equivalence proof with the enable forced on, and a drawn one is listed as a survivor with that proof. The design and the draw are not changed for it.
     - ``busy-proofs`` and ``gate-proofs`` (every gate of the release but the tap words, register by register); the tap words' ``advance`` term in ``tap-proofs``; sign-off's mutants check at its bars on both blocks
   * - P4
     - low
     - The one-lane L is 5.104 mm2 with 1.897 mm2 of macros. About 1,300 cells more per lane raise the starting utilization at the kept outline above the requirements' 52%.
     - The outline and die areas are kept for the chip. The specification states the starting utilization and the floorplan check holds it, and the README lists the difference from 52% with its reason.
     - ``check-floorplan`` on both blocks, the README's table
   * - P5
     - low
     - The first power goals, 36.5 and 55.5 mW, did not match 15% under run r28 (36.60 and 55.85 mW), and the baseline commit was named as the base while the figures come from run r28.
     - The locked goals are 36.6 and 55.8 mW, 15% under run r28. The baseline respin is laid out and measured too (run r29).
     - Sign-off's goals check on both blocks, and the before-and-after tables of runs r29 and r31

8 Spare cells and ECO 2 review
==============================

Release 1.4 adds spare cells to both layouts, and release 1.5 uses them in a
metal-only ECO that makes the drop counters saturate (specification
sections 12 and 13). One reviewer who had no part in the plan worked cases
through it with the requirements and the released design. The plan was
changed as the table below gives. Rows S2, S3 and S5 are covered by the
checks of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Row
     - Severity
     - Failing case
     - Change
     - Covered by
   * - S1
     - medium
     - The lane regions and the multiplier region are exclusive until the clock tree. A cluster placed inside lane 1 of ``douala_peq_2lane`` (760 x 414 um) without joining the region's group is pushed to the region's edge, and a lane cell at the centre is then 207 um from any cluster.
     - A cluster that falls inside an exclusive region joins the region's group before detailed placement, and no site straddles a region's edge (specification section 12.2).
     - ``spare-check`` on the final layouts and ``spare-check-placed`` in CI: clusters per region against the plan, every region cell of a cluster in the region's group, and the distance per unit
   * - S2
     - medium
     - 65,536 tag drops added inside an existing bench run move every later transfer, so the port traces of that run no longer equal release 1.4's, and release 1.4's RTL can't give a new reference because it fails the new checks.
     - The saturation cases are appended after the run's last release 1.4 transfer, and the trace check compares up to that point with ``ID`` reads masked.
     - ``make port-trace ECO=eco2`` on both blocks, with ``ID`` reads masked, and its failing input
   * - S3
     - low
     - Taking ``DROPS_CUT`` across 0xFFFF costs about 3.15 million cycles with one lane, about 31 s of bench time, against sign-off's 40 s guide for the whole bench.
     - The bench takes ``DROPS_TAG`` and ``DROPS_BUSY`` across 0xFFFF, and a proof on the patched RTL covers every drop counter's stop.
     - The saturation run on both blocks, the ``[[fault]]`` of both ECO configurations, and the counter proof with its failing input, the proof run on release 1.4's counter
   * - S4
     - low
     - A rule that every spare input is tied and every spare output open fails on every stitched spare flop, since stitching drives its scan input, scan enable and output.
     - The tie and open rules apply to spare gates and to a spare flop's data and reset inputs. Its scan pins, clock and output are judged by the chain and clock rules.
     - ``spare-check`` and its failing inputs, ``check-floorplan``'s chain rules, and ``scan-shift`` through every chain with the spare flops in them
   * - S5
     - low
     - The counter saturation takes 8 to 11 cells, and a cluster holds one A21OI and two NAND2, so one cluster within 120 um can't take the fix.
     - Every control cell has at least three whole clusters within 200 um (specification section 12.2).
     - ``spare-check``'s count per control unit on both final layouts, and the ECO's use of the spares in release 1.5. The fix took 73 and 72 spare gates from 16 and 15 clusters, more than the estimate, because synthesis merged each counter's event into its incrementer (specification section 13.2, run r38)
