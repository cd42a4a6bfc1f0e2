.. ----------------------------------------------------------------------------
.. specification.rst  Douala-PEQ block specification
.. ----------------------------------------------------------------------------

==================================
Douala-PEQ block specification
==================================

1 Design
========

Douala-PEQ trains the upstream pre-equalizers of an eight-channel cable burst
receiver. Ranging bursts arrive from the demodulator cluster as one symbol
stream and queue to LMS lanes. Each lane adapts a 24-tap, symbol-spaced
complex equalizer over its burst. A shared post-processor normalizes the
adapted set to a unity main tap, convolves it with the modem's stored set,
writes the result back to a banked tap store and sends it to the MAC.

The block is one flat level, ``douala_peq``, in IHP SG13G2. The core clock
``clk`` runs at 122.88 MHz (8.138 ns), 24 times the 5.12 Msym/s symbol rate.
The register port runs on its own clock ``reg_clk`` at 50 MHz (20 ns),
asynchronous to the core.

The table below lists the units.

.. table::

   ===================  =====================  ======================================================
   Unit                 Module                 Function
   ===================  =====================  ======================================================
   Burst capture        ``peq_capture``        rounding, tag check, lane choice, symbol buffers
   LMS lane             ``peq_lane``           filter, slicer and error, tap update
   Post-processor       ``peq_post``           normalization, convolution, write-back, send
   Tap store            ``peq_tap_store``      12 banks, read capture, tap select, write bus
   Sequencer            ``peq_sequencer``      hand-off order, store ownership, maintenance
   Register port        ``peq_regs``           handshake, crossings, registers, store access
   Memory BIST          ``peq_mbist``          March C- on every macro, 13 with one lane, 14 with two
   ===================  =====================  ======================================================

The table below gives the planned and synthesized cells of each unit, for one
lane (release 1.0, ``douala_peq``) and for two lanes (``douala_peq_2lane``).
Cells are counted as sign-off counts them, with buffers and without macros.
The one-lane figures come from the netlist of release 1.0 (33,976 cells, runs
r19 and r20) and the two-lane figures from the first synthesis of
``douala_peq_2lane``, both counted per unit in run r22. Synthesis keeps only
the lanes and the post-processor's multiplier whole, so
``scripts/unit_cells.py`` counts a cell that synthesis named at the top level
with the unit that it feeds. Cells that feed more than one unit, the reset
synchronizers and the ``scan_out`` buffers are counted as other logic.

.. table::

   =======================  ===========  ===========  ===========  ===========
   Unit                     Planned      Synthesized  Planned      Synthesized
                            one lane     one lane     two lanes    two lanes
   =======================  ===========  ===========  ===========  ===========
   Burst capture            4,000        3,926        4,000        4,309
   LMS lane 0               10,000       9,918        10,000       9,947
   LMS lane 1                                         10,000       9,896
   Post-processor           14,300       15,455       14,300       15,480
   Tap store                3,000        2,987        3,000        3,104
   Sequencer                400          194          400          318
   Register port            1,000        1,132        1,000        1,129
   Memory BIST              500          218          500          221
   Other logic                           146                       158
   Total                    33,200       33,976       43,200       44,562
   =======================  ===========  ===========  ===========  ===========

Three planned sizes are corrected from the first split of the estimate, which
gave capture 600, the post-processor 9,000 and the tap store 1,500 cells. The
post-processor's comes from the first synthesis (run r01), and those of
capture and the tap store from the release netlist (run r22). The
post-processor's complex multiply-accumulate alone takes about 8,800 cells,
because each of its three 20 x 21-bit products is split into three partial
products and summed to 42 bits over seven stages, with rounding and
saturation for both output formats. The post-processor also holds three whole
sets in flops (the input buffer beside the set being merged, the merge set and
the result buffer, about 2,750 cells) with 24-way read selects of about 1,470
cells, while the iterative reciprocal takes about 560. Capture holds a busy
flag for each of the 512 modems, which takes about 2,500 cells with its set,
clear and lookup logic. The tap store's bank channels take about 2,150 cells
for the 768 capture flops with their BIST compare and first tap select.

SRAMs, clock gates and synchronizers sit behind the wrappers
``peq_sram_1p512x64``, ``peq_sram_2p256x32``, ``peq_clock_gate``,
``peq_sync`` and ``peq_reset_sync``.

2 Parameters and names
======================

The parameter ``NUM_LANES`` sets the number of LMS lanes and symbol buffers.
1 to 3 are allowed, and the RTL, the model and the bench support every
allowed count. Two blocks are built from the same RTL, and the table below
gives them.

.. table::

   ======================  =====  ======  =============================================
   Block                   Lanes  Macros  Keeps pace with
   ======================  =====  ======  =============================================
   ``douala_peq`` (1.0)    1      13      one 5.12 Msym/s channel
   ``douala_peq_2lane``    2      14      two 5.12 Msym/s channels, for bursts of
                                          41 symbols or more
   ======================  =====  ======  =============================================

Release 1.0 has one lane, because the first synthesis gave 32,393 logic cells
with one lane and 42,580 with two, against the planned 33,000 (run r01). A
lane trains one burst at a time at 24 cycles per symbol. Two lanes deliver a
set every 12 N cycles for bursts of N symbols, and a merge takes up to 486
cycles (section 4.3). Below 41 symbols the lanes can therefore wait for the
post-processor's input buffer.

``douala_peq_2lane`` is ``douala_peq`` with ``NUM_LANES`` = 2, instantiated
as ``u_peq`` behind a top of its own name, so that the abstracts and timing
models of both blocks can sit in one library. Both blocks have the same
ports, clocks, resets, modes and budgets. The modes are ``func``, ``shift``
and ``bist``. The ports and registers are specified in the Douala-PEQ
interface specification.

3 Number formats
================

Every value is a two's-complement integer. A complex value has an I (real)
and a Q (imaginary) part of the same width, and every operation below applies
to each part unless the text says otherwise. The block rounds and saturates
with the two functions below.

.. table::

   ==============  ===========================================================
   Function        Definition
   ==============  ===========================================================
   ``rnd(v, s)``   floor((v + 2^(s-1)) / 2^s) for s >= 1, and v for s = 0
   ``sat(v, n)``   v limited to the range -2^(n-1) to 2^(n-1) - 1
   ==============  ===========================================================

``rnd`` rounds halves toward positive infinity, so it is an arithmetic shift
right after adding half an output step. Products and sums are exact before
they are rounded.

The table below gives each quantity's format. The scale is the value of 1.0.

.. table::

   ==================  =====  =======  =========================================
   Quantity            Bits   Scale    Where
   ==================  =====  =======  =========================================
   Input symbol        16     any      ``sym_data``
   Lane symbol x       10     any      symbol buffers
   Lane tap w          20     2^17     tap word
   Filter output y     11     x        slicer
   Error e             8      x        tap update
   Set tap c, s, o     16     2^13     hand-off, tap store, ``coef_data``
   Reciprocal r        19     2^15     post-processor, unsigned
   Factor g            20     2^15     post-processor
   Convolution q       20     2^13     post-processor
   ==================  =====  =======  =========================================

A set tap is one 32-bit word with I in bits 31:16 and Q in bits 15:0.

4 Function
==========

4.1 Burst capture
-----------------

Capture rounds each part of an accepted symbol to the lane format,
x = sat(rnd(d, 6), 10), where d is the 16-bit part.

A burst starts with ``sym_first`` and ends with ``sym_last`` (both may be set
on one symbol). When the first symbol of a burst is accepted, capture drops
the burst if its tag is 512 or more, or if the modem is busy. A modem is busy
from the acceptance of its burst's first symbol until the acceptance of the
``coef_last`` beat of that burst's set. The drop decision sees every
``coef_last`` beat accepted at the same clock edge as the first symbol or
earlier, so a burst whose first symbol is accepted at the same edge as the
modem's ``coef_last`` beat is kept. A dropped burst is counted, and all its
symbols are accepted and discarded. Symbols accepted outside a burst are
discarded.

A kept burst is assigned to the lane with the fewer unread symbols, and to the
lower lane number on a tie. Unread symbols are those written to a lane's
buffer, or in flight to it, that have not yet started a filter pass. All
symbols of a burst go to its lane's buffer in order.

A first symbol accepted while a kept burst is open cuts that burst. The cut
must reach the cut burst's lane in buffer order, because that lane may still
filter the burst's earlier words and may hold an earlier burst that waits for
its hand-off. Capture therefore writes a mark word of its own into the cut
burst's buffer, behind the burst's last symbol, with bit 20 set (section 6.1).
Marking the burst's last written word cannot work, because the lane may
already have started that word's pass. At the cut, capture also clears the
modem's busy flag and sends the register port a cut pulse with the cut
burst's tag and channel. A first symbol accepted while a dropped burst is
open ends that burst without a mark.

The mark takes the write slot of the cycle in which the cutting symbol is
decided, and the cutting symbol waits in the held register of section 4.7 for
one cycle. A symbol accepted in that cycle follows it through the register, so
no accepted symbol is lost or reordered. While a symbol is held, ``sym_ready``
is lowered for the edge after next if a symbol can still be transferred at the
next edge, or if the held symbol may then find no free word. A held symbol is
decided as at its own transfer, also when it is held through maintenance
(section 4.7), so a ``coef_last`` beat of its modem transferred after it does
not clear the busy flag for it. The busy flags have one clear decoder for
``coef_last`` and cuts, and a cut that meets a ``coef_last`` clears its modem
one cycle later.

The 512 busy flags stand in 64 groups of eight neighbouring tags, and each
group has a clock gate that opens only in a cycle with a set or a clear of
one of its flags. Every flag of an open group is clocked, so each flag keeps
its own set, clear and hold, and the gate saves clock power only. A set and
a clear of two flags of one group in the same cycle therefore change only
those two flags.

While a kept burst is open, the room rule keeps one word of its buffer free
for the mark, so a symbol of an open kept burst is accepted only while one
more word than in release 1.1 remains free after it. A mark or a held symbol
that still finds no free word, which can happen only in a full buffer, waits
for the lane to release one, with ``sym_ready`` low, so no write lands on a
word that the lane still reads.

The table below lists the registers that ECO 1 adds to capture.

.. table::

   =======================  ====  ==============================================
   Register                 Bits  Function
   =======================  ====  ==============================================
   ``burst_chan_q``         3     channel of the open burst, for ``DROP_LAST``
   ``mark_wait_q``          1     a mark waits for a free word
   ``stage2_mark_q``        1     the word in the rounding stage is a mark
   ``stage3_word_q[20]``    1     mark bit of the buffer write word
   ``held_done_q``          1     ``coef_last`` of the held symbol's modem seen
                                  after its transfer
   ``cut_clear_q``          1     busy clear of a cut that met a ``coef_last``
   ``idle_count_q``         8     idle cycles of a drain that waits for a burst
   ``drop_cut``             1     cut pulse to the register port
   =======================  ====  ==============================================

4.2 LMS lane
------------

A lane processes its bursts in the order of their first symbols. The
parameters m (``MAIN_TAP``), mu (``MU_SHIFT``) and R (``REF_LEVEL``) are
sampled when a burst's first pass starts. For a burst of N symbols
x(0) to x(N-1), with x(i) = 0 for i < 0, the lane computes the following.

::

   w(k)   = unity(k) for k = 0..23        unity(m) = 2^17, zero elsewhere
   for n = 0 .. N-1
       a    = sum over k = 0..23 of w(k) * x(n-k)
       y    = sat(rnd(a, 17), 11)
       d    = (+R if y >= 0, else -R) for each part
       e(n) = sat(d - y, 8)  if n >= m, else 0
       if n >= 1
           w(k) = sat(w(k) + v(k, n-1), 20) for k = 0..23
   w(k) = sat(w(k) + v(k, N-1), 20) for k = 0..23
   c(k) = sat(rnd(w(k), 4), 16)

   v(k, i) = rnd(e(i) * conj(x(i-k)), mu)
           I part: e.I * x.I + e.Q * x.Q
           Q part: e.Q * x.I - e.I * x.Q

The update with e(n-1) is applied after symbol n has been filtered, because
the hardware adds it while the next pass reads the taps. The error is held at
zero until x(n - m) is a symbol of the burst, so the first passes of a burst
do not train on the zeros ahead of it.

The filter pass for symbol n takes 24 cycles. In cycle k it multiplies tap
w(k), held in the lane's head register, by x(n-k), read from port B of the
lane's symbol buffer and captured in a flop beside the macro. The complex
accumulator closes in one cycle. After product 23 the sum is rounded, sliced
and turned into the error, which reaches the update multiplier within 8 cycles
of product 23.

The 24 taps of 20 bits per part stay in place, in a register of 24 words, and
the lane turns a pointer p instead of the taps. The pointer is the lane's pass
cycle counter ``ring_cycle``, which moves on by one place in each pass cycle,
holds while the lane waits and is 0 after reset. The tap that lies k places
behind the filter head is word (p + k) mod 24, so the head is word p. The
update point lies D places behind the head, with D from the loop latency minus
one up to 23. In each pass cycle it adds the update to word (p + 24 - D) mod
24, saturates, and writes the result back into the same word in one cycle. The
update for symbol n's error runs during symbol n+1's pass, and for taps 24-D
to 23 during the first D cycles of the pass after. The symbol x(i-k) that the
update needs is the filter's own buffer read of D-1 cycles earlier, except for
tap 23, which takes x(i-23) from a two-deep register loaded in the last cycle
of each pass. The update takes the raw buffer word and applies the zero rule
of its own burst, because near a burst boundary the filter's read belongs to
the other burst. Every pass therefore reads all 24 words, and a lane's keep
pointer covers the previous burst's last 24 symbols until its last update is
done.

Neither the filter product nor the add-and-saturate starts behind a 24-way
select. The head register and the update register are loaded in the edge that
ends a pass cycle with the words that they hold in the next one, which are
word p + 1 and word (p + 25 - D) mod 24. The word written in that edge is
never one of the two, because the update point trails the head by D places and
each word is written once per pass. Each word has a clock gate of its own,
which opens only for the pass cycle that writes it, so a pass cycle clocks one
word of 40 bits besides the head and update registers and the update pipeline,
not all 960 tap bits.

The words have no reset. After a reset the first pass of a lane is the first
pass of a burst, which takes the unity set directly. Its update point applies
an idle error, which replaces every tap by its unity value before a pass reads
it.

The table below lists the tap registers of a lane.

.. table::

   ==============================  =======  ==========================================
   Register                        Bits     Function
   ==============================  =======  ==========================================
   ``gen_word[w].word_i``,         24 x 40  tap words, word w written when
   ``gen_word[w].word_q``                   p = (w + D) mod 24
   ``head_i_q``, ``head_q_q``      40       filter head, word p
   ``update_i_q``, ``update_q_q``  40       update point source, word (p + 24 - D) mod 24
   ==============================  =======  ==========================================

The lane is built with D = 6. The filter output is registered in cycle 2 of
the next pass and the error in cycle 3, 4 cycles after product 23, so the loop
has 4 cycles to spare. Each 20 x 10 product is split at symbol bit 5 into two
stages, and the accumulator is the third. The head register loads word p + 1,
the update register loads word p + 19 and the update writes word p + 18. A
buffer read is issued 3 cycles ahead of the pass cycle (address register,
macro read, word flop), so a wait in the read issue reaches the taps in step.
The keep pointer is always the read pointer minus 24, so a buffer holds at
most 232 unread words.

The first pass of a burst takes the unity set directly, so it starts in the
cycle after the last pass of the previous burst, and a lane has no
turnaround. As each tap leaves the update point for the last time in a burst,
it is rounded to 16 bits, handed to the post-processor and replaced by its
unity value. The hand-off of a burst therefore runs in tap order 0 to 23 from
cycle D of the pass after its last pass. Without a following burst the lane
runs that pass and one more with the filter idle, and a burst that arrives
meanwhile waits for the end of the idle pass.

A lane advances only when its next pass can run. A pass waits for its symbol
x(n) to be written to the buffer, and the pass in which a hand-off starts
waits for the sequencer's grant of the post-processor's input buffer. While
a lane waits, its filter, tap words and update point hold their state.

A hand-off ends in cycle D-1 of the second pass after the burst's last pass,
and it must not wait for a symbol, because the sender of the following burst
may stop. When the following burst's first pass is the pass in which a
hand-off starts and the cycle after that pass finds no further word, the
lane therefore repeats the first pass, starting one cycle later. A word
written in that cycle waits for the end of the repeat. The repeated pass
reads the same words, gives the same filter sum and completes the hand-off in
its first D cycles. It moves neither the read nor the keep pointer. Its error
is idle, so it writes the unity taps back unchanged, and the burst's second
pass applies the first error from the repeated pass's sum as usual. The set
is therefore the same as without the repeat. A lane that has the next
burst's second word by then never repeats a pass. The decision is held in
``repeat_due`` and follows the buffer read to the pass registers in
``address_repeat``, ``memory_repeat`` and ``ring_repeat``.

A cut burst ends at its mark. The lane first runs a pass for each of the
burst's words written before the mark, and then one pass on the mark word,
which it issues as a symbol pass, since it learns of the mark only from the
word read in cycle 0. That pass applies the burst's last error as usual but
raises no hand-off, because no word of the burst carries ``sym_last``. Once
the mark is seen, the pass reads no more words and counts as an idle pass, so the
error that the next pass applies is idle and replaces every tap by its unity
value as it passes the update point, before the next burst's first error
reaches the ring. The lane asks for no grant and presents no tap for a cut
burst, and a hand-off of an earlier burst that is pending or running goes on
unchanged. The mark pass moves the read and keep pointers past the mark word,
so the cut burst's words are released as the following passes advance, as
after a burst that ends with ``sym_last``. A lane that finds no further word
after the mark pass is idle at once. The lane adds one register,
``word_mark``, which keeps bit 20 of the word read from the buffer.

4.3 Post-processor
------------------

The post-processor takes one lane's set, one tap per cycle, into an input
buffer that holds one set beside the set being merged. For a set c with tag t,
stored set s (the 24 taps of modem t) and main tap m (``MAIN_TAP``, sampled
when the merge starts), it computes the following.

::

   h    = c(m)
   P    = h.I^2 + h.Q^2                                   unsigned
   r    = 2^19 - 1 if P = 0, else min(floor(2^41 / P), 2^19 - 1)
   g.I  = sat(rnd( h.I * r, 13), 20)
   g.Q  = sat(rnd(-h.Q * r, 13), 20)
   p(k) = sum over j = max(0, k+m-23) .. min(23, k+m) of c(j) * s(k+m-j)
   q(k) = sat(rnd(p(k), 13), 20)
   o(k) = sat(rnd(q(k) * g, 15), 16)                      k = 0..23

The set o is written to the tap store at modem t and then sent as 12 beats.
The reciprocal r is computed by a restoring divider while the convolution
runs. One complex multiply-accumulate of 20-bit operands runs per cycle, so a
merge takes the convolution's products (300 + m (23 - m), which is 412 for
m = 7 and at most 432), one product each for P and g, and 24 scalings. The
store writes overlap the scalings. The merge takes the products plus 54 cycles
between first beats, 466 at m = 7 and 486 at m = 11 and 12. The
multiply-accumulate has seven stages. Each 20 x 21 product is split at bits 7
and 14 of one operand into three 20 x 8 products, which are summed in the next
stage.

The merge writes all 12 words to the store whatever ``coef_ready`` does,
releases the store, and then sends the beats from its result buffer. The next
merge reads the store only once every beat of the previous set has been
accepted, so the result buffer is never overwritten. A stalled MAC therefore
blocks new merges but never the store, during a drain too (section 4.5).

4.4 Tap store
-------------

Bank b (0 to 11) holds taps 2b and 2b+1 of every modem at word address
t = tag[8:0], tap 2b in bits 31:0 and tap 2b+1 in bits 63:32, so one read
returns a whole set. Read data is captured in flops beside each bank, because
the bank's clock-to-output is about 6.5 ns at the slow corner. A first tap
select in each bank channel sends one 32-bit tap per cycle towards the
post-processor, so the 768 read bits never leave the channels. Writes use one
64-bit bus to all banks, with a write enable per bank and a bit mask.

The store has one owner at a time. The owners are the store initialization,
a merge (from its store read to its last write), the register port's indirect
access and the memory BIST. The interface specification gives the outcome of
each pair that can meet.

After every core reset, after every BIST run and on request, the store is
initialized. Every word of every bank is written with the unity set for the
current ``MAIN_TAP`` m, which is 0x2000_0000 at tap m and zero elsewhere. This
takes 512 cycles, and ``sym_ready`` stays low until it ends. A modem's first
set is therefore the lane's set merged with the unity set, which is the
normalized lane set.

4.5 Sequencer
-------------

The sequencer grants the post-processor's input buffer to lanes in the order
in which they ask, lower lane first on a tie, and holds the grant until the
24th tap has been written. A lane that ends a burst while it still hands off
the burst before raises ``handoff_waiting``, and the sequencer queues it at
once, so that the burst takes its place in the order when it ends and not
when the grant is released. The sequencer also grants the store to one
owner at a time and runs the maintenance sequence of section 4.7.

A merge wins the store over a register access that is ready in the same
cycle. The register port is granted the store between merges in traffic and
while a requested sequence drains, ahead of the sequence, because the drain
holds no owner and only waits for the MAC to take beats. It is not granted
the store during the initialization after a core reset, during the March
elements or during the writes of an initialization.

4.6 Register port
-----------------

The register port answers requests in the ``reg_clk`` domain. A request
crosses to ``clk`` as a toggle through ``peq_sync``, the core performs the
access and returns a done toggle through ``peq_sync``, and ``reg_ack`` then
rises and stays high until ``reg_req`` falls. Address, write data and read
data are held stable across the crossing and are qualified by the toggles.
Every configuration and status register sits in the ``clk`` domain.

Each side also sends a ready flag to the other through ``peq_sync``. A side
is ready once it has left reset and its toggle agrees with the other side's.
While the core is not ready, the port holds its request toggle at zero. A
request that was not yet acknowledged when the core entered reset is issued
again once the core is ready. While the port is not ready, the core holds its
done toggle at zero. No request is started while the other side is not ready,
and a done toggle from before a reset is never taken for a later request.

The register file counts capture's event pulses. ECO 1 adds ``DROPS_CUT``
(``drops_cut_q``, 16 bits) for the cut pulse and a reason bit
``drop_last_cut_q`` for bit 17 of ``DROP_LAST``, beside ``drop_last_busy_q``
for bit 16, and ``ID`` reports version 2. A cut and a drop never reach the
register file in one cycle, because a cutting symbol is decided a cycle after
its cut.

The three drop counters stop at 0xFFFF, and ``ID`` reports version 3
(section 13).

4.7 Maintenance: initialization and memory BIST
-----------------------------------------------

Writing 1 to ``CONTROL.INIT`` or ``CONTROL.BIST`` requests maintenance. The
block first drains. Capture accepts the current burst up to its ``sym_last``,
or until the idle bound below ends it, and then lowers ``sym_ready``. Because
``sym_ready`` is registered, one symbol of a following burst may be accepted
at the edge after the one at which capture takes up ``sym_last``. That is one
edge after the transfer of ``sym_last``, or two when ``sym_last`` follows a
cutting symbol (section 4.1). Capture holds that symbol, outside the drain
condition, until maintenance ends. A held first symbol is decided as at its
own transfer (section 4.1) and counted when capture releases it. The lanes
finish their queued bursts, the post-processor merges every set and the output
sends every beat. The drain therefore waits for ``coef_ready``. It holds no
store owner, so the register port still reaches the store between merges
(section 4.5).

A sender may stop in mid-burst, so the wait for ``sym_last`` is bounded.
While the stream is stopped for maintenance and a burst is open, capture
counts in ``idle_count_q`` the cycles in which the registered ``sym_valid``
is low, and restarts at 0 in any cycle in which it is high or a symbol waits
in the held register or a mark waits for a word. The cycle that counts the
256th ends the burst: a kept burst is cut as in section 4.1 and a dropped one
just ends. The drain then goes on as after ``sym_last``. A first symbol that
arrives while the drain waits cuts or ends the open burst as in section 4.1,
its burst is kept under the usual rules, and the drain waits for it under the
same bound.

Once drained, a BIST request runs March C- on every macro through its BIST
ports, on 13 macros with one lane and on 14 with two. The elements are up w0,
up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up r0, with solid
data and every mask bit set. A symbol buffer is written and read on
port A, and its last element reads on port B. Every functional and BIST
enable of a macro is held at 0 for one cycle on each side of a change of its
BIST enable. BIST reports done, a pass flag and a fail flag per macro. It
runs about 5,200 cycles. The store is then initialized, because March C-
leaves it without valid sets. An INIT request alone only initializes the
store. Finally ``sym_ready`` rises again and capture releases a held symbol.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

.. table::

   ============  ==========  =========  ======================================
   Clock         func, bist  shift      Loads
   ============  ==========  =========  ======================================
   ``clk``       8.138 ns    40 ns      core, SRAM clock and BIST clock pins
   ``reg_clk``   20 ns       40 ns      register port
   ============  ==========  =========  ======================================

Clock gates with a scan enable (``peq_clock_gate`` around sg13g2_slgcp_1)
cover each register group that has an enable. In ``test_mode`` they are
controlled from ``scan_en``, so every gated flop shifts. The store capture
flops are clocked no earlier than their bank.

Release 1.3 adds the gates of the table below, which clock their registers
only when they load (section 11). Each register behind a gate that only
saves power keeps its own load condition, so the gate can be forced open
without any change at a port.

.. table::

   ===========================================  =====  ======  ====================================
   Registers                                    Gates  Flops   Enable
   ===========================================  =====  ======  ====================================
   Lane tap words (per lane)                    24     960     update writes the word
   Capture busy flags, groups of eight          64     512     set or clear in the group
   Capture BIST read word (per lane)            1      32      BIST compare
   Multiply-accumulate sums                     1      84      valid product
   Multiply-accumulate results                  1      72      result taken
   Divider                                      1      85      divide running
   Normalization factor g                       1      40      factor load
   Scale operand q(k)                           1      40      scale step
   Merge write word                             1      64      write pending
   Coefficient beat                             1      77      beat load
   Store command and read registers             2      112     store command, read data
   Register port command, read and counters     3      175     access, read, count event
   Sequencer tap register                       1      46      tap taken
   ===========================================  =====  ======  ====================================

5.2 Clock tree
--------------

The ``clk`` tree is built at the slow corner and starts at a buffer beside the
port. Its sinks form two groups. The 768 bank capture flops are clocked behind
their banks on purpose, because a bank's read data comes late in the cycle,
and every capture flop must be clocked no earlier than its bank. All other
registers form the second group. The tree builder may clock the SRAM macros
early where that gives their read paths time, so the macros have no target of
their own.

The targets follow from what the ports and the read path need. Port budgets
count from the mean clock arrival at the registers, so a register on a port
path that is clocked d ns early or late moves its port's budget by d. Every
register outside the capture group is therefore held within 0.40 ns of its
clock's mean register arrival, at every corner. That is 5% of the period, the
share that the placement target leaves to the tree and its repair, and it
keeps a port register well inside the 0.5 ns about the mean within which the
interface budgets hold for a block with macros. The capture flops
lag their banks by design, and their spread bounds the time that the latest
of them takes from the tap-select stage behind it. That spread is held to
0.60 ns at slow, 7% of the period, and to 0.40 and 0.30 ns at typical and
fast, where the tree's insertion delay is about two thirds and one half of
its slow figure. Hold needs no target of its own.
The shortest register-to-register paths have 0.12 to 0.19 ns of
clock-to-output at the fast corner, against 0.05 ns of hold uncertainty, and
the hold repair pads every path that skew leaves short. Its margin is checked
by sign-off's hold slack at both corners.

The transition target at typical extends sign-off's 150 ps at register clock
pins by 50 ps to the tree's own pins, which drive only tree cells. At the slow
corner, where cells are about 1.5 times slower, it is 0.30 ns. At the fast
corner the typical figure stands, because edges are sharper there. A clock net
whose loads see more than 90% of the slow target in the routed repair round
gets a buffer halfway along its wire.

.. table::

   ================================================  ========  =========  ========
   Target                                            Slow      Typical    Fast
   ================================================  ========  =========  ========
   Offset of a register from the clock's mean,       0.40 ns   0.40 ns    0.40 ns
   capture flops aside
   Skew among the bank capture flops                 0.60 ns   0.40 ns    0.30 ns
   Transition at every clock network pin             0.30 ns   0.20 ns    0.20 ns
   ================================================  ========  =========  ========

The skew among all registers other than the capture flops is recorded for
each block at each corner, with the earliest and the latest register where it
exceeds 0.4 ns at the slow corner.

Each clock gate's registers form a group whose subtree the tree builder
grows below the gate, so a closed gate leaves its subtree quiet. The clock
report gives the earliest, mean and latest arrival and the worst skew inside
one group for each family of gates, and fails on a gate that clocks no
register. The offset target above holds for gated and ungated registers
alike.

5.3 Resets
----------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Each is asserted asynchronously and released through a two-stage
``peq_reset_sync`` in its own domain. The minimum length of ``rst_n`` is 4
``clk`` periods and of ``reg_rst_n`` 4 ``reg_clk`` periods. The handshakes
between the domains do not need longer resets, because each side waits for
the other's ready flag. The interface specification states what a reset of one
domain alone does.

5.4 Test
--------

Scan is full, with eight chains stitched by location after the first global
placement. Seven chains are on ``clk`` and one on ``reg_clk``. No chain ends
on a synchronizer's first stage. In ``test_mode`` the reset synchronizers are
bypassed and the clock gates are opened by ``scan_en``. While ``scan_en`` is
high, every macro enable is held at 0, so shifting does not disturb the
memories. The ``bist`` mode runs the clocks as in ``func`` with the memory
BIST running.

The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
that sign-off times the shift paths, the functional capture between shifts
and the distribution of ``scan_en`` to every scan flop's SE pin and every
clock gate's TE pin, all at the 40 ns test clock, setup at the slow corner
and hold at the fast one. Both clocks come from one tester waveform in this
mode, and a capture cycle may pulse them together, so the register port's
paths between ``clk`` and ``reg_clk`` are timed there as ordinary paths. The
``func`` and ``bist`` modes take them as crossings without a hold check and
hold both test controls at 0. The flow's constraints keep the hold checks of
these paths, so that their hold is repaired for capture.

6 Unit boundaries
=================

6.1 Capture and lanes
---------------------

Capture owns each lane's symbol buffer and writes it on port A. Lane l reads
port B. A buffer word holds one symbol and its burst data.

.. table::

   =======  ======================================
   Bits     Field
   =======  ======================================
   31       first symbol of a burst
   30       last symbol of a burst
   29:21    tag[8:0]
   20       1 in a mark word, 0 in a symbol word
   19:10    x.I
   9:0      x.Q
   =======  ======================================

A mark word has bits 31 and 30 clear and carries the cut burst's tag, and its
symbol bits are unused.

Pointers are 9 bits, an 8-bit word address and a wrap bit. Capture publishes
each buffer's write pointer. Each lane publishes its read pointer, the word of
its next pass's symbol x(n), and its keep pointer, the oldest word it still
reads. A buffer's free space is 256 minus the write pointer plus the keep
pointer, and its unread count is the write pointer minus the read pointer.
While a kept burst is open, one word of its buffer's free space is kept for
its mark.

6.2 Lanes, sequencer and post-processor
---------------------------------------

A lane that has finished a burst's last pass asks for the input buffer and
starts the next pass only when granted. It then sends taps 0 to 23 in order,
each with a valid, its index and the burst's tag, and releases the request
with the last one. Taps may be spaced by lane waits.

The sequencer takes a request that is still high in the cycle after tap 23
for the one just served, and never grants it. A lane must therefore hold its
request low for at least that cycle before it asks again, which the lane
does because the grant is still high then.

6.3 Store clients
-----------------

The store has one command port for each client (initialization, merge,
register port) and the BIST ports. The sequencer selects the owner. A merge
reads all banks at once into the capture flops and then selects one tap a
cycle by index, with a fixed latency. The register port reads or writes one
tap by modem and index, writing with the mask of that half of the word.

7 Floorplan
===========

The outline is an L with the notch at the north-east corner, a third of the
bounding box's width and half its height. The notch holds the demodulator
cluster, so it has no rows and carries placement and routing blockages on
every layer. Symbol pins sit on the notch's inner edges near the inner
corner, coefficient pins on the south edge below the post-processor, and the
register, clock, reset and test pins on the west edge.

The table below gives the regions of ``douala_peq``, which follow the data
flow. The regions of ``douala_peq_2lane`` are given in section 7.2.

.. table::

   ==========================  =====================================================
   Region                      Contents
   ==========================  =====================================================
   West leg, lower 1,548 um    tap store in two columns of six banks, post-processor
                               in a vertical channel of about 300 um between the
                               columns reaching the south edge, 80 um link channel
                               on the east side
   West leg, upper part        register port at the west edge, free rows
   South leg                   the lane and its buffer, burst capture at the inner
                               corner
   Notch                       no rows, blockages on every layer
   ==========================  =====================================================

Banks pair up across three horizontal channels. The bank above a channel is
placed R0 and the bank below it MX, so both face the channel with their pins.
Each channel holds its four banks' capture flops, BIST comparators and first
tap-select stage. Every macro has a halo of at least 20 um. A bank's read data
leaves it about 6.8 ns after its clock at the slow corner, so each capture
flop is placed in one of the three rows beside its data pin before global
placement (the pins are 11.24 um apart and a scan flop is 16.8 um wide).

The lane and its buffer take the south leg, and every symbol pin sits on the
notch's south edge. In the first routed pass the lane stood beside the
notch's west edge, and the symbol path, the register port and the repair
buffers then met at the inner corner, where routing after the ECO round left
686 violations. In the south leg the same netlist routed without a violation
and met setup and hold in every mode (runs r10 and r11).

Each lane's region is exclusive and holds the cells of ``peq_lane``. A band
of 40 um between the region and its buffer's halo is left outside it, and
holds the capture flops of the buffer's read ports with their selects, so
that every buffer output drives a short net within its 64 fF limit.

Utilization is macro and cell area over the area of the L, and it starts at
52%. The outline of ``douala_peq`` is derived in section 7.1 and that of
``douala_peq_2lane`` in section 7.3.

7.1 Outline
-----------

The width follows from the bank array. Two bank columns of 784.48 um, four
20 um halos, the 300 um post-processor channel and the 80 um link channel make
the west leg 2,030.4 um wide on the 0.48 um site grid. The notch takes a
third of the bounding box's width, so the box is 3,045.6 um wide and the L
covers five sixths of it. The height follows from 52% utilization of the L,
with the cells counted at their scan size. The table below gives the
derivation for the netlist of run r06.

.. table::

   ==================================  ====================
   Figure                              Value
   ==================================  ====================
   Cells with scan                     0.757 mm2
   Macros (12 banks, 1 buffer)         1.897 mm2
   L area at 52%                       5.104 mm2
   Outline                             3,045.6 x 2,010.96 um
   Notch                               1,015.2 x 1,005.48 um
   Utilization at placement            53.4%
   Utilization routed (run r25)        53.8%
   ==================================  ====================

The height is rounded to an even number of 3.78 um rows, so that the notch's
south edge lies on a row boundary. The bank channels are 100 um high instead
of the plan's 60 um, because each holds 256 capture flops with their compare
and select logic, so the bank array ends at 1,548 um. With one lane the south
leg holds the lane, its buffer and burst capture. The plan's first outline of
3,045 x 2,156 um assumed two lanes.

7.2 Two-lane floorplan
----------------------

In the first routed pass of ``douala_peq`` the lane stood above the bank
array, and its buffer was fed through the link channel, the 80 um strip
between the array's east column and the notch. The buffer's nets reached
3.7 ns of transition and 424 fF against their 64 fF limit, global routing
reached 735% of capacity beside the strip, and the ECO round left 686 router
violations there (runs r10 and r11). A second lane therefore does not go above
the bank array. In ``douala_peq_2lane`` the bank array stands at the north
edge of the west leg instead, with the columns, channels and orientations of
``douala_peq``. Both lanes, their buffers, burst capture and the
post-processor's datapath lie in a band along the south of the L that joins
the south leg at the inner corner.

The table below gives the regions of run r23. Boxes are given by their lower
left and upper right corners in um.

.. table::

   ============================  =============================  ==========================================
   Region                        Place                          Contents
   ============================  =============================  ==========================================
   Bank array                    y 689.72 to 2,217.76           12 banks and three bank channels, 20 um
                                                                below the die's top edge
   Link strip                    x 1,948.8 to 2,030.4,          placement blockage
                                 above y 669.7
   Post-processor multiplier     (649.3, 3.8) (1,124.3, 609.7)  multiply-accumulate
   Post-processor input buffer   (1,134.3, 3.8)                 input buffer, 792 cells at density 0.5
                                 (1,297.7, 609.7)
   Lane 1                        (1,428.8, 39.0)                ``peq_lane`` of lane 1
                                 (2,188.8, 452.8)
   Lane 1 buffer                 below the east bank column     R0 with its pins down, right-aligned
                                                                with the column
   Lane 0                        (2,280.8, 487.7)               ``peq_lane`` of lane 0 and its buffer,
                                 (3,040.8, 901.9)               placed as in ``douala_peq``
   Burst capture                 inner corner                   free placement between the two buffers
   Notch                         above y 1,118.88,              no rows, blockages on every layer
                                 east of x 2,030.4
   ============================  =============================  ==========================================

The multiplier's region lies below the post-processor channel and keeps
60 um clear under the bank array's halo for the rest of the post-processor.
Because the band is too low for the region at the channel's width, the
region widens westwards from the channel's east side. All 51 symbol pins sit
on the notch's south edge, starting at the inner corner. The register,
clock, reset and test pins take the west edge below the bank array, and the
coefficient pins the south edge below the post-processor channel.

With the bank array at the north edge the link strip leads to no lane, but
placement and routing could still draw the symbol path into it. The strip is
therefore a placement blockage, and the floorplan check requires every
symbol net and every net of a symbol buffer to keep its pins and routed wires
out of it. In the final layout none of the 715 such nets reaches into it (run r23).

The post-processor's input buffer holds each of its 24 words in 32 flops
behind a clock gate of its own. Left to free placement, the flops of each
word spread over about 600 um between the lanes and the multiplier, so the
gated clock nets were long and late, with a worst clock transition of
0.42 ns at the slow corner against the 0.30 ns target of section 5.2. The
input buffer is therefore held in a region of its own, 10 um east of the
multiplier's. To leave room for it, lane 1's region ends 260 um east of its
buffer's east edge, in the free foot of the south leg. The worst clock transition at
the slow corner is then 0.247 ns, and 0.257 ns in the final layout (run r23).

The figures of the final layout, built from the RTL with the hand-off fix of
run r23, are these. Placement met setup in ``func`` at the slow corner with
0.676 ns to spare. Global routing left no edge over its real capacity, and
94 edges over the adjusted capacity by 109 tracks in all: none at the inner
corner, 5 in the south band with at most 1 track over and 72 in the
post-processor channel with at most 4. Detailed routing and the ECO round
ended without a violation (run r23).

7.3 Two-lane outline
--------------------

As in section 7.1 the bank array fixes the width, and the bounding box of
``douala_peq_2lane`` is 3,045.6 um wide. The height follows from 52%
utilization of the L, with the cells of the first two-lane synthesis
(44,562 cells, run r22) counted at their scan size. The fitting height of
2,239.6 um is rounded to the nearest even number of 3.78 um rows, 592 in the
die and 590 in the core, so that the notch's south edge lies on a row
boundary. The table below gives the derivation.

.. table::

   ==================================  ====================
   Figure                              Value
   ==================================  ====================
   Cells with scan                     0.962 mm2
   Macros (12 banks, 2 buffers)        1.994 mm2
   Height at 52%                       2,239.6 um
   Outline                             3,045.6 x 2,237.76 um
   Notch                               1,015.2 x 1,118.88 um
   L area                              5.679 mm2
   Die area                            6,815,322 um2
   Utilization at floorplan            52.0%
   Utilization at placement (run r23)  53.1%
   Utilization routed (run r23)        53.9%
   ==================================  ====================

The bank array takes 1,528 um of the height and leaves about 670 um below
its halo for the band.

8 Power grid
============

Signals use Metal1 to Metal5. Power uses Metal5, TopMetal1 and TopMetal2 above
the Metal1 rails, as the table below gives.

.. table::

   ===========  ==========  ==================================================
   Layer        Direction   Use
   ===========  ==========  ==================================================
   Metal1       horizontal  cell rails
   Metal5       horizontal  straps over every macro, crossing its Metal4 pins,
                            at half the pitch over every symbol buffer
   TopMetal1    vertical    straps over the L, stacked to rails and Metal5
   TopMetal2    horizontal  straps with the chip's five VDD and five VSS taps
   ===========  ==========  ==================================================

Three tap pairs sit on the north edge of the west leg, at a sixth, a half and
five sixths of its width, and two on the east edge of the south leg, at a
quarter and three quarters of its height. They are the only feeds. The grid
stays out of the notch, and a TopMetal2 line wider than 5 um keeps 5 um from
a neighbour that runs beside it for over 50 um. Every stack from the rails up
is a cut array sized for 70% of the cut layers' current limit.

Each tap is placed on the centre line of the nearest TopMetal2 strap of its
net. The table below gives the taps of
``douala_peq_2lane`` in um (run r23).

.. table::

   =====  ==============================================  ==========================
   Net    North edge of the west leg                      East edge of the south leg
   =====  ==============================================  ==========================
   VDD    (338.47, 2,203.98), (1,015.20, 2,203.98),       (3,035.80, 289.72),
          (1,691.93, 2,203.98)                            (3,035.80, 849.16)
   VSS    (338.47, 2,227.76), (1,015.20, 2,227.76),       (3,035.80, 269.72),
          (1,691.93, 2,227.76)                            (3,035.80, 829.16)
   =====  ==============================================  ==========================

The rail current is highest at the fast corner, so current density is judged
there. In ``douala_peq`` the symbol buffer, nearest the east taps, takes the
most current through its Metal4 to Metal5 cuts. Its Metal5 straps therefore
come at 15 um instead of 30 um, the second set between the first, so that
each of its pins has twice the crossings and cut arrays. The buffer's grid
applies to every symbol buffer, and both buffers of ``douala_peq_2lane``
therefore have the second set.

9 Budgets and targets
=====================

Port delays count from the mean clock arrival at the registers. Every input
is driven by sg13g2_buf_4 and every output drives 10 fF.

.. table::

   ==============  ============  =========================  =========================
   Ports           Modes         Input delay                Output delay
   ==============  ============  =========================  =========================
   ``sym_*``       func, bist    0 to 3.0 ns                0 to 3.0 ns
   ``coef_*``      func, bist    0 to 4.1 ns                0 to 4.1 ns
   ``reg_*``       func, bist    0 to 9.0 ns                0 to 9.0 ns
   ``scan_*``      func, bist    0 to 25% of the period     0 to 25% of the period
   every port      shift         0 to 10 ns                 0 to 10 ns
   ==============  ============  =========================  =========================

Timing is closed for setup and hold at slow_1p08V_125C and for hold at
fast_1p32V_m40C, in every mode, with 0.25 ns setup and 0.05 ns hold
uncertainty and 5% OCV.

The table below gives the other targets. Only the size bar and the die area
differ between the two blocks.

.. table::

   ==============================================  ==================  ===============================
   Target                                          Limit               Measured by
   ==============================================  ==================  ===============================
   Lane cycles per symbol, back-to-back bursts     24.25 at most       workload run
   Post-processor cycles per modem, saturated      699 at most         post_rate run
   Static IR drop per rail at peak                 1.6%                sign-off, and own report at 1.25x
   Current density on supply wires and vias        70% of limit        own report at 1.25 times peak
   Synthesized logic cells, ``douala_peq``         99,000 at most      sign-off
   Synthesized logic cells, ``douala_peq_2lane``   129,000 at most     sign-off
   Die area, ``douala_peq``                        6,125,000 um2       sign-off goal
   Die area, ``douala_peq_2lane``                  6,816,000 um2       sign-off goal
   ==============================================  ==================  ===============================

Each size bar is 1.5 times the block's cell limit, which is twice its
estimate, 66,000 cells for one lane and 86,000 for two. The die area of
``douala_peq_2lane`` comes from section 7.3 and is a goal of the block's
sign-off configuration until the outline joins its limits.

The peak workload of both blocks, for power and for the IR and EM report, is
the bench's sustained run. It offers 136 back-to-back bursts of N symbols on
all eight channels, each with its own tag, at one symbol per cycle with
``coef_ready`` high. N is the shortest length at which L lanes deliver a set
no faster than the post-processor merges one, ceil(L x 466 / 24) at
``MAIN_TAP`` 7, so the post-processor merges back to back while no lane waits.
Every set is checked bit-exact and in burst order. Four-symbol bursts at the
end of the run saturate the post-processor, and the merge time is the
shortest interval between the first beats of consecutive sets. The window
starts at the last beat of the first set after ``sym_ready`` first falls and
ends at the last beat of the set that leaves L + 1 sets before the last, so
that every lane still has a burst to finish. The post-processor's duty is
the merge time times the number of sets that leave in the window, over the
window's length. The run fails above 24.24 cycles per symbol, which shows a
lane wait, or when the duty falls more than 2 points below
L x 466 / (24 N). Sign-off's power check takes the window from
``peak_from_ns`` to ``peak_to_ns``. The throughput target above still comes
from the workload run.

The post_rate run's second part offers 40 bursts of 32 symbols, below the
length at which two lanes keep pace, checks every set bit-exact and in
order, and measures the cycles per symbol. It fails when the figure is more
than 2% from the larger of 24 and L x 466 / 32. ``post_cycles`` still comes
from its first part. The table below gives the figures of both runs, from
the bench on the RTL with the hand-off change of section 4.5.

.. table::

   ==============================================  ==============  ====================
   Figure                                          ``douala_peq``  ``douala_peq_2lane``
   ==============================================  ==============  ====================
   Sustained burst length N                        20              39
   Expected duty, L x 466 / (24 N)                 97.08%          99.57%
   ``peak_cycles_per_symbol``                      24.0000         23.9992
   ``post_duty_pct``                               97.08%          99.57%
   ``short_cycles_per_symbol``, 32-symbol bursts   24.0000         29.1250
   ==============================================  ==============  ====================

10 ECO 1: cut bursts
====================

Release 1.3 holds this change in the RTL, testbench and cases, and builds
both blocks from synthesis. The ECO stage below is that of release 1.2, which
is rebuilt from its own commit (af15281) with ``make signoff ECO=eco1``.

Release 1.2 adds the handling of cut and stopped bursts of interface
section 2.1 to both blocks as a functional ECO on release 1.1's signed-off
databases. Release 1.1's RTL, bench, cases and flow scripts are unchanged, so
make rebuilds each block's 1.1 final database, and the ECO is a further stage
on that database.

10.1 Change
-----------

The change is the patch ``eco/rtl.patch`` to capture, the lane, the register
port and the top, as sections 4.1, 4.2, 4.6 and 4.7 describe. The bench and
case generator change through ``eco/bench.patch``, which puts the cut cases
into the ``tags`` run, and the reference model has learnt cuts. The build
applies both patches to a copy of ``rtl/``, ``tb/`` and ``tests/`` in the
block's ``eco1`` folder and generates the block's cases there. The table below
gives the synthesized size of both blocks before and after the patch, from
the release's synthesis script (run r26).

.. table::

   ====================  ============  ============  =====================
   Block                 Release 1.1   Patched       Registers
   ====================  ============  ============  =====================
   ``douala_peq``        34,170        34,702        35 added, 1 renamed
   ``douala_peq_2lane``  44,541        45,390        36 added, 1 renamed
   ====================  ============  ============  =====================

The renamed register is ``held_valid_q`` of capture, whose enable the patch
folds into its logic.

10.2 ECO stage
--------------

The stage runs one script a step, and each step writes its own database in
the block's ``eco1`` folder.

1. The start's final DEF must have release 1.1's recorded checksum.
2. The patched RTL is synthesized with the release's script and settings.
3. ``eco/cone_diff.py`` compares each endpoint's fan-in cone in the release's
   and the patched netlist by function, because synthesis restructures logic
   far from a change. An endpoint is a flop or macro input, a clock-gate
   enable or an output port. Cones of up to 20 leaves are compared on every
   leaf combination and larger ones on 16,384 random leaf values with the
   same leaves.
4. ``eco/import_cones.tcl`` builds the changed cones into the database,
   connects their leaves to the database nets that compute them, clocks each
   new flop from the nearest leaf of its clock or clock gate and sweeps the
   gates that drive nothing.
5. ``eco/place_cells.tcl`` places the new cells by incremental global
   placement and legalization, with every start cell locked.
6. ``eco/stitch_scan.tcl`` puts each new flop into the chain of its nearest
   flop on the same clock and writes the new chain order.
7. ``eco/route_cells.tcl`` routes the new and changed nets incrementally, and
   ``eco/repair_route.tcl`` repairs design rules, setup and hold on new cells
   and nets in two rounds, each on freshly extracted parasitics, then routes
   and fills.
8. The GDS, SPEF and views are written from the final database as for the
   release.

The grid, the ports, pins, outline and the placement of every start cell are
kept. Sign-off's ``frozen`` check holds them to the start, with the swept
gates and the added and removed flops as its only exceptions, which
``eco/frozen_except.py`` lists from the two DEFs. The configurations
``signoff/douala_peq_eco1.toml`` and ``signoff/douala_peq_2lane_eco1.toml``
give the ECO's goals on the check's figures. They were set from the cone
comparison with margin, as the table below gives.

.. table::

   ====================  =============  =============  ==============  ===============
   Block                 Cells added    Cells removed  Moved, resized  Nets rerouted
   ====================  =============  =============  ==============  ===============
   ``douala_peq``        5,200 at most  3,900 at most  0               11,000 at most
   ``douala_peq_2lane``  5,400 at most  4,000 at most  0               11,500 at most
   ====================  =============  =============  ==============  ===============

Equivalence of the final netlist with the patched synthesis, and of that with
the patched RTL, is sign-off's ``equiv`` and ``rtl`` checks. Release 1.1's RTL
planted in the patched copy must fail the ``tags`` run, with release 1.1's ID
and with the patch's.

11 Power recovery (release 1.3)
===============================

Release 1.3 keeps release 1.2's function, ports, registers, pins, outline,
supply taps and macro places, and lowers the power of the sustained peak run
at the typical corner to at most 36.6 mW (``douala_peq``) and 55.8 mW
(``douala_peq_2lane``), 15% under release 1.2's figures. Both blocks are
built again from the RTL with the release's flow.

11.1 Baseline
-------------

The baseline is release 1.2's function in the RTL (ECO 1 folded in), laid out
by the flow before any power change. Every bench run of both lane counts is
traced at the ports from the baseline's RTL, and the release's traces must
equal them transfer for transfer (``make port-trace``). The table below
gives the baseline's power at the typical corner by cell class, from run
r29.

.. table::

   ==============  ==============  ====================
   Class, mW       ``douala_peq``  ``douala_peq_2lane``
   ==============  ==============  ====================
   Flops           25.78           38.91
   Clock network   9.68            12.36
   Combinational   3.70            8.02
   Macros          3.42            6.67
   Total           42.57           65.96
   ==============  ==============  ====================

11.2 Measures
-------------

Every measure below clocks a register only when it takes new data, and the
per-instance report of the baseline gives its figure. A flop that is clocked
in every cycle takes about 5.2 uW at typical even when its data never
changes, against 0.1 to 0.3 uW behind a closed gate.

.. table::

   =================================  ==================  ========================================  ===============
   Registers                          Baseline, one lane  Change                                    Gate forced on
   =================================  ==================  ========================================  ===============
   Lane taps                          960 flops, 5.94 mW  stationary words (section 4.2)            not transparent
   Busy flags                         512 flops, 2.63 mW  64 gated groups of eight (section 4.1)    transparent
   Multiply-accumulate sums, results  156 flops, 0.82 mW  gated by valid product, result taken      transparent
   Divider, g, q(k)                   165 flops, 0.72 mW  gated by divide, factor load, scale step  transparent
   Merge word, coefficient beat       141 flops, 0.75 mW  gated by write pending, beat load         transparent
   Store command and read data        112 flops, 0.58 mW  gated by command, read                    transparent
   Register port command, counters    175 flops, 0.91 mW  gated by access, read, count event        transparent
   Sequencer tap, BIST read word      78 flops, 0.38 mW   gated by tap taken, BIST compare          transparent
   =================================  ==================  ========================================  ===============

The multiply-accumulate stages 0 to 4 stay on the free clock, because they
hold a valid operation in about 91% of the sustained run's cycles and a gate
would save about 0.36 mW. The store channels' tap registers are needed in
about 86% of the cycles and stay ungated too.

A gate is transparent when its registers keep their own load condition, so
that forcing the enable on changes no register. Each such gate is proved so
by the equivalence checker with its enable tied to 1 (``make busy-proofs``
and ``make gate-proofs``). A tap word's gate is the word's write enable, and
only its ``advance`` term saves power: without it a waiting lane writes the
word that the next advance writes, with the same value. The equivalence
checker gave no answer on that claim, and an open-tool k-induction proves it
for a ring without a reset in a stall (``make tap-proofs``). A reset that
lands in a stall makes the head register differ for one cycle. No bench run
shows a difference at a port.

11.3 Layout
-----------

The floorplan places the register port's and coefficient pins at the places
of the committed pin order, so pins, pin order, outline, supply taps and
macro places are release 1.2's. The clock tree builds each gate's subtree
below it. After the tree a capture gate whose subtree is early against the
latest capture flop, and a register more than 0.30 ns before the clock's
mean, gets a delay buffer ahead of its clock pin (section 5.2). The routed
round repairs setup to a 0.30 ns margin.

The tap words add two 24-way read selects, the head and update registers and
24 gates a lane, so the starting utilization of the L at the kept outline
rises from 52.2% to 52.8% (``douala_peq``) and to 53.2%
(``douala_peq_2lane``), counted at the floorplan with cells at their scan
size. At placement the floorplan check holds 53.8% and 54.3% within 0.5
points. The outline is locked by the chip, so the difference from the 52%
that sized it stands.

12 Spare cells (release 1.4)
============================

Release 1.4 places spare cells in both layouts, so that a logic fix found
after the masks are made can be taken in the metal and via masks alone. The
RTL, the function, the pins and pin order, the outline, the supply taps, the
power grid and the macro places are release 1.3's. Release 1.5 uses the
spares in a metal-only ECO (section 13).

12.1 Cluster
------------

Spare cells stand in clusters. The table below gives a cluster's cells.

.. table::

   ====================  ===============  =====  =============================================
   Kind                  Master           Count  Typical use
   ====================  ===============  =====  =============================================
   Scan flop             sg13g2_sdfrbp_1  1      a new state bit, already clocked and tested
   NAND2                 sg13g2_nand2_1   2      gate an enable, decode
   NOR2                  sg13g2_nor2_1    2      gate an enable, decode
   Inverter              sg13g2_inv_1     1      change a polarity
   And-or-invert         sg13g2_a21oi_1   1      and-or term, hold or select with the O21AI
   Or-and-invert         sg13g2_o21ai_1   1      or-and term
   Buffer                sg13g2_buf_4     1      repair the timing of a rerouted net
   Low and high tie      sg13g2_tielo,    1 + 1  the cluster's own ties
                         sg13g2_tiehi
   ====================  ===============  =====  =============================================

A cluster holds 11 cells on two rows, 20.16 x 7.56 um. The two-input gates,
the inverter and the and-or pair serve most control fixes (decode, compare,
gate, hold, a new flag). A four-input gate, a 2:1 multiplexer or an
exclusive-or is built from two or three of them. Those masters are left out
because the distance rules of section 12.2 need 121 and 139 clusters, and
with them the spares would take about 5% of the synthesized cells.

Every gate input is tied to the cluster's low tie cell and every gate output
is left open. The gates, the ties and the tie nets are ``dont_touch``. The
flop's data input is tied low and its reset input high. Its clock pin is on
``clk``, which the tree then drives, and stitching puts it in the nearest core
chain, with its scan enable on ``scan_en``. The flop is not ``dont_touch``,
because the tree builder must take it. Repair may give it a stronger drive
for its scan output (``sg13g2_sdfrbp_2``).

12.2 Distance rules and sites
-----------------------------

A late fix must find spares close to the logic that it changes. A cluster is
within a distance of a cell when every cell of the cluster lies within that
distance of the cell's centre. The table below gives the rules.

.. table::

   ===========================================  ==================================================
   Cells                                        Rule
   ===========================================  ==================================================
   Every logic cell                             a whole cluster within 200 um
   Control units (register port, sequencer,     a whole cluster within 120 um, and at least three
   capture, memory BIST)                        whole clusters within 200 um
   ===========================================  ==================================================

A fix of about ten gates draws on three or more clusters, which is why a
control cell needs three within reach. A cell counts with a unit by its
name, or by the unit that alone receives its output.

The sites are chosen after global placement. The bank array leaves only
60 um of rows between the halos of two bank pairs, and a regular grid at
the pitch that the rules give misses those channels, so the sites are chosen
from a lattice of free places instead:

* A candidate site is a cluster footprint on two rows, placed in 10 um steps,
  clear of the macros with their 20 um halos and of the placement
  blockages, and either wholly inside one exclusive region or outside them
  all.
* The area to serve is every point of the standard-cell area on a 10 um
  lattice, because the tree, repair and legalization still move cells and
  add buffers. A point within 60 um of a control cell at global placement,
  or of a pin of the capture unit's symbol buffer, is a control point.
* The sites are planned 30 um inside each distance, for the cluster's own
  extent and the moves of detailed placement.
* Each step takes the site that serves the most points still short of a
  rule, until none is short.

A cluster that falls in an exclusive region joins the region's group, so
that detailed placement keeps it inside. The table below gives the result
for both blocks.

.. table::

   ================================  ==============  ====================
   Figure                            ``douala_peq``  ``douala_peq_2lane``
   ================================  ==============  ====================
   Clusters                          121             139
   In lane regions                   10              21
   In the multiplier region          6               10
   In the input buffer region        none            2
   Spare cells                       1,331           1,529
   Share of the synthesized cells    3.6%            3.1%
   Spare area, um2                   18,276          20,962
   Spare flops                       121             139
   ================================  ==============  ====================

12.3 Flow
---------

The spare stage runs between global placement and scan stitching. It reads
the placed DEF, chooses the sites (``scripts/spare_sites.py``) and builds the
clusters on them. Stitching then takes the spare flops into the seven core
chains by location like any other flop, and the chains stay within one flop
of each other. Detailed placement legalizes the clusters and locks the
spare cells, so that each cluster keeps together through the later
legalizations. The equivalence proof of the placed netlist against the
synthesized one puts a low tie cell in place of each spare flop in its copy,
because the synthesized netlist has no partner for it and its output reaches
only a scan data pin, which ``scan_en`` at 0 leaves unread. A spare output
on any other pin would make the proof fail.

12.4 Data transition limit
--------------------------

The constraints of every mode limit the transition at every pin, so that
sign-off's electrical check holds it. Release 1.3's worst setup path at the
slow corner crossed a bank channel net with a 1.94 ns edge, which only the
end of the kit's tables at 2.51 ns bounded. Edges that slow are sensitive to
coupling and to the delay model. The table below gives the limits.

.. table::

   ====================  =========  ==================================================
   Corner                Limit, ns  Reason
   ====================  =========  ==================================================
   slow_1p08V_125C       0.80       a tenth of the 8.138 ns core period, between the
                                    kit's table points of 0.64 and 1.26 ns
   typ_1p20V_25C         0.62       0.80 ns times 0.773
   fast_1p32V_m40C       0.50       0.80 ns times 0.616
   ====================  =========  ==================================================

The factors for the typical and fast corners are the 95th percentile of the
ratio of a cell's output transition at that corner to its output transition
at the slow corner, over every table point of the kit's cells whose slow
edge is 0.5 ns or more. An edge that meets the slow limit then meets the
others too, as a rule. The flow repairs to the slow limit. The routed round
repairs data nets to a 25% margin, because it estimates its new nets before
the router leads them round the bank array. The register port's clock and
the scan shift clock are slower, and keep the same limits.

Synthesis and placement drive tied pins, the reset pins of flops without a
reset among them, through trees of buffers and inverters. Those cells switch
nothing, but the electrical check times their edges, and weak ones on long
nets passed the limit. Detailed placement removes the trees and gives each
group of up to eight loads within 40 um its own tie cell (455 cells removed
in ``douala_peq`` and 588 in ``douala_peq_2lane``).

12.5 Utilization
----------------

The spares come after the floorplan, so the starting utilization of the L
is release 1.3's. The table below gives the utilization of the L with cells
at their placed size.

.. table::

   ==========================================  ==============  ====================
   Utilization of the L                        ``douala_peq``  ``douala_peq_2lane``
   ==========================================  ==============  ====================
   Floorplan, cells at scan size               52.8%           53.2%
   Placement, without the spares               54.2%           54.7%
   Placement, with the spares                  54.5%           55.1%
   Final layout, with the spares               56.2%           55.9%
   ==========================================  ==============  ====================

The requirements' 52% is the starting utilization, which release 1.3
already left at 52.8% and 53.2% at the locked outline (section 11.3). At
placement the repair to the data transition limit adds about 0.4 points to
release 1.3's figures, and the spares 0.36 points. The floorplan check
holds 54.5% and 55.1% within 0.5 points.

12.6 Checks and view
--------------------

The spare check (``make spare-check``) reads a DEF with the planned sites and
the chain order. It reports the clusters and cells of each kind per region
and the distances per unit, and fails on any of the following:

* a planned cluster that is missing or not whole, or a cluster outside its
  planned region or group;
* a logic cell or a control cell beyond its distance, or a control cell with
  fewer than three whole clusters within 200 um;
* an input of an unused spare gate, or a spare flop's data or reset input,
  that is not on its cluster's tie cell;
* an input of a used spare gate that is on no net or on a net without a
  driver;
* a spare flop outside the core chains, without ``scan_en``, or not reached
  from ``clk`` (through a tree cell on the final layout).

A spare gate is used once its output drives a net with a load, as after
an ECO, and the check lists each used gate with its cluster and the nets on
its pins. A used gate's input may take a signal or stay on its tie. The
distance rules judge the clusters as placed, so a cluster that an ECO drew
on still counts, and the report gives how many clusters have used cells.
A spare flop's scan input, scan enable, clock and output are judged by the
chain and clock rules, because stitching connects them. CI runs the check on
the placed layout, and ``make signoff`` on the final one. Each run also shows
it failing on a copy with one cluster deleted, on a copy with one gate input
untied, and on a copy with a used gate whose input floats. The view
``views/BLOCK_spares.rst`` lists every spare cell with its kind, master,
cluster, location, state and scan chain, and, after an ECO, the used gates
with the nets they drive.

13 ECO 2: saturating drop counters (release 1.5)
================================================

Release 1.6 holds this change in the RTL, testbench and cases, and builds
both blocks from synthesis. The ECO stage below is that of release 1.5, which
is rebuilt from its own commit (23027c9) with ``make signoff ECO=eco2``.

Release 1.5 makes the drop counters ``DROPS_TAG``, ``DROPS_BUSY`` and
``DROPS_CUT`` stop at 0xFFFF instead of wrapping, and ``ID`` read version 3,
in both blocks (interface section 3.2). Software reads the drop counters
seldom, and a drop counter that has wrapped looks like a quiet channel. The
change is made as a metal-only ECO on release 1.4's final databases, so that
a chip built with release 1.4 takes it in its metal and via masks alone.

Release 1.4's RTL, testbench, cases and flow scripts are unchanged, so make
rebuilds each block's 1.4 final database with the recorded DEF checksum, and
the ECO is a further stage on that database. ``make signoff ECO=eco2`` runs
sign-off on ``signoff/douala_peq_eco2.toml`` and
``signoff/douala_peq_2lane_eco2.toml``, each of which includes the locked
limits file of its own name, equal to its block's limits. ``make signoff``
still signs off release 1.4.

13.1 Change
-----------

The table below gives the counters and ``ID`` in both releases.

.. table::

   ==================================  ==========================  ==========================
   Register                            Release 1.4                 Release 1.5
   ==================================  ==========================  ==========================
   ``DROPS_TAG``, ``DROPS_BUSY``,      wrap from 0xFFFF to 0       stay at 0xFFFF, and
   ``DROPS_CUT``                                                   ``DROP_LAST`` is written
   ``BURSTS``, ``SETS``                wrap from 0xFFFF to 0       wrap from 0xFFFF to 0
   ``ID`` of ``douala_peq``            0x5045_5121, version 2      0x5045_5131, version 3
   ``ID`` of ``douala_peq_2lane``      0x5045_5122, version 2      0x5045_5132, version 3
   ==================================  ==========================  ==========================

Below 0xFFFF a drop counter counts as before, and a core reset still clears
every counter. ``BURSTS`` and ``SETS`` keep wrapping, because software takes
differences of them. Every other transfer at the ports is release 1.4's,
cycle for cycle.

The RTL change is the patch ``eco/rtl.patch`` to the register port. The
reference model, the testbench and the case generator change through
``eco/bench.patch``, which appends the saturation cases of section 13.4 to
one bench run. The build applies both patches to a copy of ``rtl/``,
``model/``, ``tb/`` and ``tests/`` in the block's ``eco2`` folder
(``build/eco2/src`` and ``build/2lane/eco2/src``) and generates the block's
cases there.

13.2 Mechanism
--------------

Each drop counter is a 16-bit register with a ripple incrementer, and adds
one in the cycle of its event. In both release 1.4 netlists synthesis merged
the event into the head of the incrementer, so the output of the event
register enters the first AND of the carry chain. No net of the database
carries the AND of the counter bits without the event, and the
incrementer's carry into bit 15 includes the event. A gate on the event fed
from that carry would close a combinational loop. The plan's estimate of 8
to 11 cells in all, two or three per counter on that carry and one or two
for ``ID``, does not hold (design review row S5).

Each drop counter therefore gets its own detection of 0xFFFF from its 16
bits, a tree of 15 two-input spare gates (eight NAND2, four NOR2 and two
NAND2 on those). The event nets are left as they are, because some of them
cross the block on Metal5. The change acts instead at the boundary gates,
the first gates of the counter's own logic that take the event, whose
outputs reach only that counter's bits. While the detection is true, each
boundary gate's output is held at the value that it gives at 0xFFFF without
an event, so the counter's next value is its present one. A boundary gate
that gives 1 there is followed by an O21AI of the detection's two halves and
its inverted output, and one that gives 0 by an O21AI of the halves and its
output and an inverter. The value is found by simulation of the start
netlist with the bits at 0xFFFF and the event low. The gates that feed
``DROP_LAST`` are not boundary gates, so ``DROP_LAST`` is still written. The
change holds no new state, so it takes no spare flop.

A counter bit whose net has wiring on a held layer is not tapped, since its
route would change. In ``douala_peq`` this is bit 0 of ``DROPS_TAG``. A
boundary gate that gives the NAND of that bit and the event stands in for
it through an inverter, so that counter's detection includes the event. This
is enough, because without an event the hold gates pass the boundary gates'
outputs as they are.

``ID`` changes in bit 4 alone. A net of the start netlist carries the decode
of ``ID``'s address for the read register, and an OR of that net with the
register's bit 4 input (a NOR2 and an inverter) gives the new input. The
net is found by simulation, as the one whose OR with the old input equals
the patched synthesis's input.

The ECO builds the change from spare gates only. A used spare input moves
from its cluster's low tie net to its signal, and a net is split where the
new logic enters it. No cell is added, removed, moved or resized, fillers
included. Timing is repaired with the spare buffers and routing alone. The
table below gives the layers that the ECO may change.

.. table::

   ==================================  ==========  ================================================
   Layers                              ECO         Reason
   ==================================  ==========  ================================================
   Device layers and contacts          kept        no cell changes
   Metal1 to Metal4, Via1 to Via3      may change  the new connections and their routes
   Metal5, Via4                        held        power straps and the bank path over the macros
   TopMetal1, TopMetal2, TopVia1,      held        power grid and supply taps
   TopVia2
   ==================================  ==========  ================================================

A chip that holds release 1.4 takes release 1.5 with new Metal1 to Metal4
and Via1 to Via3 masks only.

13.3 ECO stage
--------------

The stage works on the block's release 1.4 final database and writes its
results in the block's ``eco2`` folder (``build/eco2`` and
``build/2lane/eco2``). ``make ECO=eco2 eco2-layout`` runs it, and each step
is redone only when its inputs' content changes.

1. The start's final DEF must have release 1.4's recorded checksum.
2. The patched RTL is synthesized with the release's script and settings.
   That netlist is the reference of sign-off's ``equiv`` check.
3. ``eco/eco2_patch.py`` builds the change on the start netlist, puts each
   new gate on a free spare gate, and checks the changed netlist against the
   patched synthesis by simulation of every register and macro input. The
   spare gates are first taken nearest their inputs, then moved and swapped
   to shorten the new nets, where the nets of the weaker drivers count more.
   A net still longer than a driver can take within the data transition
   limit gets a spare BUF_4 for its far loads. Spares listed in
   ``eco/eco2_avoid.txt`` are left out, because the router could reach none
   of their pins beside the held clock wiring.
4. ``eco/eco2_route.tcl`` reads the start DEF in a scratch session. Clock
   nets and every net with wiring on a held layer become special nets,
   whose wiring the router only avoids. The edits are applied inside an
   incremental global route, and detailed routing runs on Metal1 to Metal4.
5. ``eco/eco2_splice.py`` writes the routed DEF from the scratch session's,
   with the held nets taken back from the start DEF unchanged.
6. The final database, the GDS, the SPEF and the views are written from
   that DEF as for the release.

13.4 Verification
-----------------

The saturation cases are appended at the end of one bench run, after its
last release 1.4 transfer, because the bench already has as many runs as
sign-off's design check allows, and cases added inside a run would move
every later transfer. They take ``DROPS_TAG`` and ``DROPS_BUSY`` through
65,536 events and more each, one cycle per event, and read each counter at
0xFFFE, at 0xFFFF and after further events. Tag drops are one-symbol bursts
with a tag of 512 or more. Busy drops are one-symbol bursts of a modem that
stays busy because ``coef_ready`` is held low, so that its set never leaves.
The model checks every read.

``DROPS_CUT`` is not taken across 0xFFFF in the bench. A cut costs its lane
a pass on each symbol of the cut burst and one on the mark, so 65,536 cuts
take about 3.15 million cycles with one lane, about 31 s of bench time
against sign-off's guide of 40 s for the whole bench. A proof on the patched
RTL shows instead that each drop counter never passes from 0xFFFF to 0 and
never stops below 0xFFFF. The same proof on release 1.4's counter is its
failing input and must fail.

The table below gives the other checks of the ECO.

.. table::

   ======================================  ==============================================================
   Check                                   Requirement
   ======================================  ==============================================================
   ``make port-trace ECO=eco2``            each run of the ECO's bench equals release 1.4's traces up to
                                           the appended cases, with ``ID`` reads masked. Its failing
                                           input must fail
   ``[[fault]]`` of each configuration     release 1.4's RTL under the ECO's bench fails the run that
                                           holds the saturation cases
   Sign-off's ``equiv`` and ``rtl``        the final netlist is equal to the patched netlist of step 2
                                           and to the patched RTL
   Sign-off's ``frozen``                   starts at the block's release 1.4 final database. It keeps
                                           ``base_layers``, ports, pins, pin order and outline, and
                                           holds Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2
   GDS comparison                          lists the masks that differ between release 1.4's GDS and
                                           release 1.5's, and fails if a held layer differs
   ======================================  ==============================================================

``base_layers`` allows no cell to be added, removed, moved or resized. Each
ECO configuration also holds a goal on the ``frozen`` check's
``nets_rerouted``, set from the change's size before the layout, with
margin. Every other check of sign-off runs with the block's limits, as for
the release.
