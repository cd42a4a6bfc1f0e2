.. ----------------------------------------------------------------------------
.. interface.rst  Douala-PEQ ports, registers and orderings
.. ----------------------------------------------------------------------------

==================================
Douala-PEQ interface specification
==================================

1 Ports
=======

Every port is registered in the block, with no logic between the pin and its
flop, except ``coef_ready`` (section 2.2). The table below lists the ports.

.. table::

   ==========================  ===  =====  =========  =======================================================
   Port                        Dir  Width  Clock      Meaning
   ==========================  ===  =====  =========  =======================================================
   ``clk``                     in   1                 core clock, 122.88 MHz
   ``rst_n``                   in   1                 core reset, asynchronous, active low
   ``reg_clk``                 in   1                 register clock, 50 MHz
   ``reg_rst_n``               in   1                 register port reset, asynchronous, active low
   ``sym_valid``               in   1      clk        symbol offered
   ``sym_ready``               out  1      clk        symbol can be accepted
   ``sym_data``                in   32     clk        I in 31:16, Q in 15:0, two's complement
   ``sym_tag``                 in   12     clk        modem tag, constant within a burst
   ``sym_first``               in   1      clk        first symbol of a burst
   ``sym_last``                in   1      clk        last symbol of a burst
   ``sym_chan``                in   3      clk        upstream channel of the burst
   ``coef_valid``              out  1      clk        beat offered
   ``coef_ready``              in   1      clk        beat can be accepted
   ``coef_data``               out  64     clk        beat k: tap 2k in 31:0, tap 2k+1 in 63:32
   ``coef_tag``                out  12     clk        modem tag of the set, always below 512
   ``coef_last``               out  1      clk        beat 11 of 12
   ``reg_req``                 in   1      reg_clk    request, four-phase
   ``reg_ack``                 out  1      reg_clk    acknowledge
   ``reg_write``               in   1      reg_clk    1 for a write
   ``reg_addr``                in   12     reg_clk    register address
   ``reg_wdata``               in   32     reg_clk    write data
   ``reg_rdata``               out  32     reg_clk    read data, valid while ``reg_ack`` is high
   ``test_mode``               in   1                 test mode, 0 in func and bist
   ``scan_en``                 in   1                 scan shift enable, 0 in func and bist
   ``scan_in``                 in   8      clk        chain inputs, chain 7 on reg_clk
   ``scan_out``                out  8      clk        chain outputs, chain 7 on reg_clk
   ==========================  ===  =====  =========  =======================================================

Each clock may run at any frequency up to its rated one, at any ratio to the
other. A set tap is 32 bits, 16-bit I in bits 31:16 and 16-bit Q in bits
15:0, with 1.0 at 0x2000.

2 Streams
=========

2.1 Symbol stream
-----------------

A symbol is transferred at a rising edge of ``clk`` at which ``sym_valid`` and
``sym_ready`` are both high. ``sym_ready`` is a register output and may be
high while ``sym_valid`` is low. The sender may lower ``sym_valid``, or change
the symbol, before it is transferred. A burst holds the stream from
``sym_first`` to ``sym_last`` and never interleaves with another burst.
``sym_tag`` and ``sym_chan`` are read at the first symbol. A burst may be one
symbol long. The demodulator cluster buffers each burst and forwards it whole
at up to one symbol per cycle. Two lanes keep pace with the stream only
because of that, since a burst offered at the channel rate of one symbol per
24 cycles would hold the stream for its whole length while the other lane
idles.

A burst whose tag is 512 or more, or whose modem is busy, is accepted and
discarded, and it is counted in ``DROPS_TAG`` or ``DROPS_BUSY``. A modem is
busy from the transfer of its burst's first symbol until the transfer of the
``coef_last`` beat of that burst's set. A first symbol transferred at the same
edge as the modem's ``coef_last`` beat or later starts a kept burst. Bursts
transmitted before the modem applied its new set must not be forwarded, since
their correction would be applied twice.

``sym_ready`` is low while ``rst_n`` is asserted and during the store
initialization that follows every core reset. It rises at the 534th rising
edge of ``clk`` after ``rst_n`` is released, so the first symbol can be
transferred at the 535th. It is also low from the end of the current burst
until a requested initialization or BIST has ended. Because ``sym_ready`` is
registered, one symbol may still be transferred at the edge after the one at
which the burst's ``sym_last`` is taken up (defined below). The block holds
that symbol until the sequence has ended. A first symbol held so is kept or
dropped as at its own transfer edge, so a ``coef_last`` beat of its modem
transferred after it does not clear the busy flag for it. Section 3.2 gives
when it is counted.

``sym_ready`` also falls when the lane that the next symbol goes to has no
room. While a kept burst is open, its lane's symbol buffer keeps one word free
for the mark that a cut of the burst would need, so ``sym_ready`` falls one
word earlier than in release 1.1. A lane with no unread symbol whose filter
passes wait for the post-processor therefore takes 231 symbols of an open kept
burst before ``sym_ready`` falls, where release 1.1 took 232. Within three
words of the room limit, the edges at which ``sym_ready`` is high are free.

A burst is open from the transfer of its ``sym_first`` until the transfer of
its ``sym_last``. A burst whose first symbol also has ``sym_last`` is never
open after that edge. A ``sym_first`` transferred while a burst is open ends
the open burst at that edge, as follows:

- A kept burst is cut. It gives no set and no store access, its symbols are
  discarded, and its modem stops being busy at that edge. The cut is counted
  in ``DROPS_CUT`` and recorded in ``DROP_LAST`` with reason 2 and the cut
  burst's tag and channel.
- A dropped burst (tag or busy) just ends, and it is not counted again.

The ``sym_first`` symbol starts a new burst at the same edge under the usual
tag and busy rules, with the cut burst's modem no longer busy, so a cutting
burst of the same modem is kept. If the cutting first symbol is itself
dropped, both counters count, and ``DROP_LAST`` records the new burst's drop
(reason 0 or 1), since that drop is the later event. No register command cuts
a burst.

A cut costs ``sym_ready`` one cycle at most, because the block takes up one
transferred symbol per cycle and a cutting symbol in two, the first for the
cut burst's mark. A symbol is taken up at the edge of its transfer, or, if
the symbol before it still occupies the block then, at the first edge after
that one's cycles. A cutting symbol taken up at edge t holds ``sym_ready``
low at edge t + 2 if ``sym_ready`` is high at edge t + 1. With room in every
buffer and no drain, cuts hold ``sym_ready`` low at these edges only. A single
cut therefore makes it low at the second rising edge after the cutting
transfer, a cutting symbol transferred at the edge right after another one
makes it low at the third, and cuts alone never make it low at two
consecutive edges.

While a requested initialization or BIST waits for an open burst, kept or
dropped, the block counts consecutive rising edges of ``clk`` at which
``sym_valid`` is low, and an edge at which ``sym_valid`` is high restarts the
count. The count runs from the time the request reaches the core, which is
before ``reg_ack`` rises for the write. At the 256th such edge the open burst
is ended at once: a kept burst is cut exactly as above, with ``DROPS_CUT`` and
``DROP_LAST`` reason 2, and a dropped burst just ends. The drain then
continues as after a ``sym_last``, so a drain always ends. A symbol
transferred at a later edge comes after the end of the burst. A stall of 255
edges or fewer changes nothing, and a burst that then ends with ``sym_last``
gives its set as usual.

A ``sym_first`` transferred while such a drain waits for an open burst cuts or
ends that burst as above. The new burst is kept under the usual rules, and the
drain then waits for it under the same bound. Outside a drain, a burst whose
sender stops stays open until the next ``sym_first`` cuts it. Symbols without
``sym_first`` that arrive while no burst is open, for example the rest of a
burst that the bound has ended, are accepted and discarded without being
counted.

Release 1.1 left the block's outputs undefined after a cut until the next core
reset, and its drain waited without limit for a burst whose sender had
stopped.

2.2 Coefficient stream
----------------------

A beat is transferred at a rising edge of ``clk`` at which ``coef_valid`` and
``coef_ready`` are both high. Once ``coef_valid`` is high, the beat stays on
``coef_data``, ``coef_tag`` and ``coef_last`` until it is transferred. A set
is 12 beats in tap order, with ``coef_last`` on beat 11.

Sets leave in the order in which the last filter passes of their bursts end.
A lane filters its bursts in the order of their first symbols, so the sets of
one lane always leave in that order. Sets of bursts on different lanes whose
last passes end fewer than 3 cycles apart may leave in either order. A lane
that waits for the post-processor delays its later passes and their ends. A
lane still runs a filter pass for every symbol of a cut burst that it received
before the cut, and then one pass of 24 cycles on the mark, which delays its
later passes in the same way. An earlier burst of that lane that waits for its
hand-off is handed off and sent normally.
A set never waits for a symbol of a later burst, so a sender that stops in
mid-burst delays no earlier set.
The pass ends are not visible at the ports. They follow from the lane choice
and the pass timing given in the Douala-PEQ block specification, sections 4.1
and 4.2.

``coef_ready`` is not registered at the pin. It enables the output register
in the same cycle, because a registered ready cannot drive a valid/ready
output without repeating or losing a beat. It has the 4.1 ns input budget of
the other ``coef_*`` ports.

2.3 Throughput
--------------

A lane takes one symbol every 24 cycles with no turnaround between bursts. A
merge takes the convolution's 300 + m (23 - m) products plus 54 cycles
between first beats, where m is ``MAIN_TAP``: 354 at 0 and 23, 466 at the
reset value 7, and 486 at 11 and 12, the longest, under the 699-cycle limit.
With one or two lanes and back-to-back bursts of 48 to 80 symbols on every
lane the block sustains 24.25 cycles per symbol or fewer.

With back-to-back bursts of N symbols, L lanes deliver a set every 24 N / L
cycles, so they keep pace with the post-processor for bursts of at least
L x merge / 24 symbols. With two lanes that is 39 symbols at ``MAIN_TAP`` 7
and 41 at the longest merge, with one lane 20 and 21, and with three lanes 59
and 61. With shorter bursts the post-processor sets the pace at one set per
merge. A lane that has finished a burst waits for the post-processor's input
buffer, and once the symbol buffers fill, ``sym_ready`` falls as section 2.1
states. No symbol or set is lost, and sets leave in the order of section 2.2.

3 Register port
===============

3.1 Transfers
-------------

The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` no later than
the edge at which it raises ``reg_req``, and holds all of them until
``reg_ack`` is high. The port performs the access in the core and raises
``reg_ack`` with ``reg_rdata`` valid. The master then lowers ``reg_req``, the
port lowers ``reg_ack``, and the master raises ``reg_req`` again only after
``reg_ack`` is low. For a write, ``reg_rdata`` is 0. A transfer starts at a
rising edge of ``reg_req`` seen by the port, so the first transfer after
``reg_rst_n`` is released needs ``reg_req`` to rise after the release.

At the rated clocks, ``reg_ack`` of a read or write of any register but
``STORE_DATA`` rises at the ninth rising edge of ``reg_clk`` after the last
edge that samples ``reg_req`` low, so the master samples it high at the
tenth. A store access also waits while another owner has the store. In
traffic, and while a requested sequence drains, the wait is one merge at most
(section 2.3). During the writes of an initialization it is 512 ``clk``
cycles at most, and during BIST's March elements and the initialization that
follows them about 5,700 cycles. After a core reset a store access waits until
the reset's initialization ends (section 2.1).

3.2 Registers
-------------

Each address holds one 32-bit register. Unlisted addresses read 0 and ignore
writes, and unlisted bits read 0. Every register is reset by ``rst_n``.

.. table::

   =======  ==============  ======  =============  ==========================================================
   Address  Name            Access  Reset          Fields
   =======  ==============  ======  =============  ==========================================================
   0x000    ``ID``          R       0x5045_513L    31:8 0x504551, 7:4 version 3, 3:0 ``NUM_LANES``
   0x001    ``CONFIG``      RW      0x0100_0507    4:0 ``MAIN_TAP``, 11:8 ``MU_SHIFT``, 24:16 ``REF_LEVEL``
   0x002    ``CONTROL``     RW      0x0000_0000    0 ``INIT``, 1 ``BIST``
   0x003    ``STATUS``      R       see text       0 ``IDLE``, 1 ``INIT_BUSY``, 2 ``BIST_BUSY``,
                                                   3 ``BIST_DONE``, 4 ``BIST_PASS``
   0x004    ``BIST_FAIL``   R       0x0000_0000    bit b for bank b (0 to 11), bit 12+l for lane l's buffer
   0x005    ``BURSTS``      R       0x0000_0000    15:0 kept bursts, wrapping
   0x006    ``SETS``        R       0x0000_0000    15:0 sets sent (``coef_last`` transferred), wrapping
   0x007    ``DROPS_TAG``   R       0x0000_0000    15:0 bursts dropped for a tag of 512 or more, saturating
   0x008    ``DROPS_BUSY``  R       0x0000_0000    15:0 bursts dropped for a busy modem, saturating
   0x009    ``DROP_LAST``   R       0x0000_0000    11:0 tag, 14:12 channel, 17:16 reason (0 tag of 512 or
                                                   more, 1 busy, 2 cut), 31 valid
   0x00A    ``DROPS_CUT``   R       0x0000_0000    15:0 kept bursts cut, saturating
   0x010    ``STORE_SEL``   RW      0x0000_0000    8:0 modem, 20:16 tap
   0x011    ``STORE_DATA``  RW      none           read or write of the selected tap
   =======  ==============  ======  =============  ==========================================================

``ID`` reads 0x5045_5131 on ``douala_peq`` and 0x5045_5132 on
``douala_peq_2lane``, in releases 1.5 and 1.6. Releases 1.2 to 1.4 read version 2 (0x5045_5121 and
0x5045_5122), and release 1.1 read version 1. ``BURSTS`` counts every kept
burst when its first symbol is transferred, a burst that is cut later
included. A first symbol that the block holds through a requested sequence
(section 2.1) is counted in ``BURSTS``, ``DROPS_TAG`` or ``DROPS_BUSY``, and
written to ``DROP_LAST``, only when the sequence ends. ``DROP_LAST`` is
written by every drop and every cut, and bit 16 keeps its release 1.1 meaning
for tag and busy drops.

The drop counters ``DROPS_TAG``, ``DROPS_BUSY`` and ``DROPS_CUT`` saturate.
Below 0xFFFF each drop or cut adds one to its counter. A drop or cut while
its counter reads 0xFFFF leaves the counter at 0xFFFF and still writes
``DROP_LAST``. A saturated counter stays at 0xFFFF until the next core
reset. ``BURSTS`` and ``SETS`` wrap from 0xFFFF to 0, so that software can
take the difference of two reads. Release 1.4 and earlier releases wrap the
drop counters too.

``MAIN_TAP`` takes values 0 to 23, and a written value above 23 is stored as
23. ``MU_SHIFT`` is the step size as a right shift, and ``REF_LEVEL`` the QPSK
reference level in lane units. The lanes sample ``CONFIG`` when a burst's
first pass starts and the post-processor when a merge starts, so software
changes it only while ``STATUS.IDLE`` is set. Stored sets keep the main tap
with which they were made, so a change of ``MAIN_TAP`` is followed by
``CONTROL.INIT``.

Writing 1 to ``CONTROL.INIT`` or ``CONTROL.BIST`` requests that sequence, and
writing 0 does nothing. A bit reads 1 from the request until its sequence has
ended. ``STATUS.IDLE`` is 1 when no symbol, burst, set or beat is in the block
and no sequence is running. ``INIT_BUSY`` and ``BIST_BUSY`` are 1 from the
request, drain included, to the end. The drain does not hold store accesses
(section 3.1). ``BIST_DONE`` is set when the March elements end and cleared
by the next BIST request. ``BIST_PASS`` is 1 when ``BIST_DONE`` is set and
``BIST_FAIL`` is zero. ``CONTROL.BIST`` and ``BIST_BUSY`` stay 1 through the
initialization that follows the March elements. ``INIT_BUSY`` follows
``CONTROL.INIT`` and the initialization after a core reset, so it reads 1
until that initialization ends, and 0 during BIST's own initialization unless
INIT was requested too.

A read of ``STORE_DATA`` reads tap ``STORE_SEL.tap`` of modem
``STORE_SEL.modem`` from the store, and a write writes that tap. A tap above
23 reads 0 and ignores writes.

4 Requests that meet
====================

The table below gives the outcome wherever requests can meet on one address
or resource. "Free" means that the block may take either order, and both
outcomes are correct.

.. table::

   ===================================================  ==============================================================
   Case                                                 Outcome
   ===================================================  ==============================================================
   Merge and store access ready in one cycle            the merge goes first, the access waits for its last write
   Store access to a modem with no burst in flight      its data is the stored set, whatever merges run
   Store write to a modem whose burst is in flight      lands before that merge reads the store or after it writes
                                                        the set back; free. The sent set and the store agree with
                                                        the order taken
   Store read of a modem whose burst is in flight       returns the set before or after that merge; free
   Store access while a requested sequence drains       performed between merges with the stored set, ahead of
                                                        the sequence
   Store access during an initialization's writes       waits until the initialization ends, then sees unity sets
   Store access before the reset's initialization ends  waits until it ends, then sees unity sets
   Store access during BIST's March elements            waits until BIST and its initialization end, then sees
                                                        unity sets
   BIST or INIT request during a burst                  the burst is accepted to its end, or until the bound of
                                                        section 2.1 ends it, then the block drains
   BIST and INIT requested together or while draining   one sequence, BIST first, then one initialization
   INIT request during BIST's March elements            one sequence, BIST first, then one initialization
   BIST or INIT request during an initialization        a further sequence follows it
   BIST request during a BIST sequence                  ignored
   Two lanes ask for the post-processor's input buffer  granted in the order in which their bursts' last passes
                                                        end. Sets of bursts whose last passes end fewer than 3
                                                        cycles apart leave in either order; free (section 2.2)
   A lane finishes while the input buffer is full       the lane waits for it, and nothing is lost (section 2.3)
   Second burst of a busy modem                         dropped and counted (section 2.1)
   Burst with a tag of 512 or more                      dropped and counted
   Drop or cut while its counter reads 0xFFFF           the counter stays at 0xFFFF, and ``DROP_LAST`` is
                                                        written (section 3.2)
   ``sym_first`` while a kept burst is open             the open burst is cut at that edge: no set, no store
                                                        access, modem not busy, counted in ``DROPS_CUT``,
                                                        ``DROP_LAST`` reason 2. The symbol starts a new burst
                                                        under the usual rules (section 2.1)
   ``sym_first`` while a dropped burst is open          the open burst ends and is not counted again
   Cutting burst of the cut burst's own modem           kept
   Cutting first symbol dropped for its tag or a busy   both counted, ``DROP_LAST`` records the new burst's
   modem                                                drop (reason 0 or 1)
   Cutting first symbol and ``coef_last`` of its modem  the busy rule of section 2.1 at the symbol's own
   near the same edge                                   transfer edge: kept when the beat is transferred at
                                                        the same edge or earlier, dropped otherwise
   ``coef_last`` for a first symbol held in a drain     the busy rule of section 2.1 at the symbol's own
                                                        transfer edge. The burst is counted when the sequence
                                                        ends (section 3.2)
   Cut while an earlier burst of the same lane waits    the earlier burst is handed off and its set sent
   for its hand-off                                     normally, in the order of section 2.2
   Cut while the other lane finishes a burst            that burst's set is sent normally, in the order of
                                                        section 2.2
   Back-to-back cuts (each first symbol cuts the burst  each cut burst is counted, each cutting burst is
   before it)                                           decided under the usual rules, and each cut costs
                                                        ``sym_ready`` one cycle at most (section 2.1)
   Cut with the cut burst's buffer full                 the mark takes the word kept free for it, no word
                                                        that a lane still reads is overwritten, and every
                                                        other set is bit-exact
   BIST or INIT request while an open burst's sender    the drain ends the burst after 256 edges with
   has stopped                                          ``sym_valid`` low: a kept burst is cut and counted, a
                                                        dropped one just ends. The drain then continues
   ``sym_first`` during a drain that waits for an open  cuts or ends the open burst. The new burst is kept
   burst                                                under the usual rules and the drain waits for it
                                                        under the same bound
   Stall of 255 edges or fewer during such a drain      nothing changes. A burst that then ends with
                                                        ``sym_last`` gives its set as usual
   Sender stops in mid-burst outside a drain            the burst stays open until the next ``sym_first``
                                                        cuts it
   Register write during the register's own update      counters and status are updated by the core every cycle,
                                                        so a write to a read-only register is ignored
   ===================================================  ==============================================================

5 Resets
========

``rst_n`` and ``reg_rst_n`` are asserted asynchronously. The minimum length
is 4 ``clk`` periods for ``rst_n`` and 4 ``reg_clk`` periods for
``reg_rst_n``. They may be asserted in any order and overlap. No port accepts
a transfer while the logic behind it is in reset.

The table below states what a reset of one domain alone does.

.. table::

   ==============================  ========================================  ===========================================
   Item                            ``rst_n`` alone                           ``reg_rst_n`` alone
   ==============================  ========================================  ===========================================
   ``sym_ready``                   low at once, high after the store         unaffected
                                   initialization (section 2.1)
   Bursts in flight                lost, with their sets; symbols of a       unaffected
                                   burst that the reset interrupts are
                                   discarded until the next ``sym_first``
   Cuts in progress                lost with the rest of the core's state    unaffected
   ``coef_valid``                  low at once; a set that the reset         unaffected
                                   interrupts is never completed, and the
                                   MAC discards a set without its
                                   ``coef_last``
   Registers and counters          back to their reset values                unaffected
   Tap store                       initialized to unity sets                 unaffected
   ``reg_ack``, ``reg_rdata``      unaffected                                low and 0 at once
   Transfer not yet acknowledged   performed after the core is ready and     abandoned: performed once or not at all,
                                   then acknowledged once; what it did       never acknowledged. The master is reset
                                   before the reset is cleared by the reset  with the port and holds ``reg_req`` low
   Transfer already acknowledged   not performed again                       the port waits for ``reg_req`` low
   ==============================  ========================================  ===========================================

A request made in the first cycle after either reset is released waits until
both sides are ready and is then performed once. After ``reg_rst_n`` the core
first finishes a store access that the reset abandoned, which waits as section
3.1 gives. A transfer whose done toggle is already crossing to the port when
``rst_n`` is asserted, within about 3 ``reg_clk`` periods of ``reg_ack``, is
acknowledged with its result from before the reset, and the reset then clears
what it did.

After ``reg_rst_n`` the port starts a transfer only on a rising edge of
``reg_req``. A request that stays high through the port's reset waits until
``reg_req`` has been low.

The register port's crossings use three synchronizer stages for the request
and done toggles and two for the ready flags, so a toggle cleared by a reset
never arrives before the ready flag that announces the reset.
