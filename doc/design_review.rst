..
   ===========================================================================
   design_review.rst
   Faults found in the plan and their coverage
   ===========================================================================

======================
Design Review Results
======================

1 Method
========

Cases 1 to 6 come from a review of the plan made before any design work, with
only the requirements and the plan as its input. Each case was worked through
the plan step by step, and only faults shown with a failing case were kept. The
plan was corrected for all six before the RTL was written.

Cases 7 to 10 were found later, by reading the plan and the written RTL against
the requirements again. The RTL and the specification were changed for them
after the first version of the RTL existed, and each fix has the test named in
Table 1.

2 Findings
==========

Table 1 lists the faults in the order in which they were found, with the fix and
the test or run that covers each one.

.. table:: Table 1. Review findings

   == ======== ============================================ ============================================ ==========================================
   #  Severity Failing case                                 Fix                                          Coverage
   == ======== ============================================ ============================================ ==========================================
   1  serious  The previous release was kept as a slot       The playout's busy time is a count that      ``review1_wrap`` scenario (16-bit
               number compared modulo 2^24. After an idle    runs down to zero, only live values are      counter, idle through several wraps);
               gap whose length modulo 134 ms falls in the   compared, and the horizon is restated as     full-length ``full_idle_gap``
               upper half, the stale value reads as future,  136,016 slots. The counter width is a
               so the next frame is released about 34 ms     parameter.
               late and a busy feed overflows the ring.
   2  moderate A 64-byte frame after a 1,522-byte frame at   The target stays at the frame's end. The     ``review2_mixed`` scenario;
               line rate cannot start until 1,542 slots      1,458-slot bound is derived in the           full-length ``full_mixed``
               after it, 1,458 slots late. The plan treated  specification, and late frames, their sum
               lateness as a fast-clock effect only.         and their maximum are counted per feed.
   3  moderate Port at c = 40 raised to 41 during 64-byte    A rise of D slots is held pending until a    ``review3_comp`` scenario;
               line-rate traffic: the next preamble came     gap of 12 + D idle slots; a fall is taken    ``tests/unit/egress``
               after 11 idle slots, so the gap rule passed   at once with a suppression window.
               it over and the frame was lost.
   4  moderate RESET_N released asynchronously to spi_sck   A host reset clears only the SPI bit         ``review4_host`` scenario;
               framed a command one bit early; a reset just  counter and shift register; release only     ``tests/unit/host``
               after a write cleared the holding registers   while CS_N is high; a frame whose CS_N fell
               while tx_clk sampled them.                    before it is ignored.
   5  moderate Drops begin above 8,001 words, not 8,192,     Headroom restated against 8,001 words and    full-length ``full_overflow``
               so the planned full-length run never reached  recomputed for this design (0.85 s at
               whole-frame overflow.                         1,522 bytes, 2.7 s at 64 bytes).
   6  moderate The plan's block RAM total was misadded.      Restated from synthesis.                     utilization report of the first
                                                                                                          place and route
   7  serious  A raised compensation on a live port whose   A port that is disabled, has its link down   ``late_enable``, ``late_enable_dense``;
               feed never leaves a gap of 12 + D slots       or changes feed loads the new value at       ``tests/unit/egress``
               stays pending for ever, and a disabled port   once; a live port shows STATE.pending.
               enabled together with c = 255 launched 255
               slots late.
   8  serious  An oversize frame admitted with 191 free      The MAC stops at byte 1,523 with an          ``overflow`` scenario;
               words kept writing past them and overwrote    OVERSIZE end, and the writer never writes    ``tests/unit/buffer``
               queued good frames with valid check bits.     a 192nd word of a frame.
   9  moderate Each ingress PHY shared its reset line with   Each ingress PHY has a line of its own; the  pin table (interface document,
               egress PHYs, so resetting one member's PHY    16 egress PHYs of a bus share the other      section 1.4)
               took a whole feed down.                       seven lines.
   10 moderate RESET_N asserted 1 ns before the last SCK     tx_clk waits 8 cycles after the request and  ``review4_host`` scenario;
               edge of a write tore the held value, and the  commits only if the synchronized RESET_N     ``tests/unit/host``
               torn value was committed.                     stayed high.
   == ======== ============================================ ============================================ ==========================================

3 Review of the Revised Design
==============================

The arming of the SPI slave from tx_clk, the read slots of the registers, the
block RAM output registers, the receive input delay, the settle rule of the
egress port and the MDIO poll schedule were added after the first release of
the RTL. The revised specification and interface document were then reviewed
in the same way as the plan, with only the requirements and those two
documents as input. Table 2 lists the faults found, in the order found. No
fault was shown in the receive input delay.

.. table:: Table 2. Findings on the revised design

   ==== ======== ============================================ ============================================ ==========================================
   #    Severity Failing case                                 Fix                                          Coverage
   ==== ======== ============================================ ============================================ ==========================================
   R1   serious  A disabled port on a line-rate feed at c =   The window's frontier moves only on reads    ``open_lower``, the egress unit test
                 255 is enabled with c = 0 on the same feed   whose pin slot has the port open, so stream  (OPEN_LOWER) and the model self-test
                 by one write. The suppression window kept    read while closed is not suppressed. While   (port-open-lower), each failing on the old
                 across the closed load covers the next 255   closed it is held at most 255 slots behind   RTL or model
                 slots, so the 3 or 4 frames whose releases   the tap, where nothing can be re-read.
                 fall there are neither sent nor counted,     Stream read while closed and then read past
                 although the port is open and no frame left  while open is still covered (a known issue).
                 it while it was closed.
   R2   moderate A held fall of c loads just after a long     The window is the distance from the tap to   ``open_lower``, the egress unit test
                 frame, and a later rise jumps inside the     the last symbol dealt with, so a jump        (OPEN_LOWER) and the model self-test
                 remaining window. The specification took D   shortens it; stated generally, with a feed   (port-open-lower), each failing on the old
                 off the window only for a closed load, so    change clearing it.                          RTL or model
                 rule 1 seemed to forbid the start at the
                 jump.
   R3   moderate A power-on reset after an odd number of host The seen flags follow the synchronized       ``reset_power_on`` (a write just before
                 writes leaves the SCK-side toggle set while  toggles during the reset, so no write is     LOCK falls, SCRATCH read after); it fails
                 tx_clk's copy is cleared, which would commit repeated; the reset table and text say so.   with the seen flag cleared instead
                 the last write again after the reset.
   R4   moderate LATENESS_SUM_HI was grouped with the         HI has its own read rule: the bits latched   ``tests/unit/host`` (carry across 2^32 and
                 counters read up to r − 1, which contradicts by the last LO read, 0 before the first.     2^48 between LO and HI)
                 its latch rule and reads 2^32 too high after
                 a carry.
   R5   moderate The slots up to which a read includes events Not fixed in the documents; the reference    every read compared with the model at its
                 are given per register group, but the        model defines every event slot.              read slot; listed as a known issue
                 documents do not define each event's own
                 slot.
   R6   moderate For L ≡ 1 mod 8 the last word holds one      None needed: in simulation every port        ``ecc_tail`` (double errors in the last
                 byte. An uncorrectable error in it might be  replaces all four FCS bytes of such a frame, word of 65-, 72- and 73-byte frames,
                 flagged after the first FCS bytes have left, so the flag is in time.                      model-free FCS check on every port)
                 so that fewer FCS bytes are replaced than
                 section 5.5 states.
   R7   moderate The stated 925 to 56,175 slots from a PHY's  The bound counts host command frames and the ``link_flap`` and ``mdio`` against the
                 link change to its port ignored host command recovery poll, and a PHY held in reset is    model's poll schedule
                 frames and the latch-low recovery, which     covered.
                 take up to 111,425 slots and more.
   R8   moderate The clock-crossing table had no routed       Both columns are filled from the release     ``make crossings`` at both grades
                 delays and four rows without a bound.        runs by ``make crossings``.
   R9   minor    Three texts disagreed on the arm flop and    Made to agree with the armed slave.          none needed
                 the CS_N release path, and on the read data
                 bound.
   R10  minor    A LO read cut short after its 24th edge and  Both are defined. STATUS and MDIO_DATA are   ``tests/unit/host``; listed as a known
                 a HI read before any LO read had no stated   still not compared with the model.           issue
                 outcome.
   R11  minor    The slot at which a held load is taken after A held load is taken at pin slot e + 2, and  ``open_lower``, the egress unit test
                 a frame, and the interface's 'disabling      the interface's outcome of a disable during  (OPEN_LOWER) and the model self-test
                 loads at once', did not match the rules.     a frame says so.                             (port-open-lower), each failing on the old
                                                                                                           RTL or model
   R12  minor    A host read of BMSR can hide a short link    Stated in the interface document; PHY_RESET  none; behaviour documented
                 drop, a PHY held in reset keeps its link     resets to 0.
                 until its next poll, and PHY_RESET had no
                 reset value.
   R13  minor    WRITE_COMMIT_LAG and READ_SLOT_LAG were      Marked exact in simulation, one slot later   none needed
                 stated as exact for hardware.                possible in hardware.
   R14  minor    The resource total, a section reference and  Corrected.                                   none needed
                 one margin were wrong.
   ==== ======== ============================================ ============================================ ==========================================

4 Review of the Upset Detection Change
======================================

Release 1.1 adds upset detection to every block RAM outside the buffer, a
launch audit in every egress port and an exact suppression window. Before
any RTL was written, the proposed change was reviewed with only the
requirements, the specification and interface document of release 1.0 and
the proposal as input. The cases worked were each RAM kind with single and
double errors in its first and last word, a start-of-frame symbol, the FCS
bytes and the END, frames shorter than the pipeline, errors during changes of
c, feed and link and during each reset, the audit during remaps, link flaps,
rises, falls and lateness, and the claims behind the window. Table 3 lists
the faults found. The proposal was corrected before the RTL was written.

.. table:: Table 3. Findings on the upset detection change

   ==== ======== ============================================ ============================================ ==========================================
   #    Severity Failing case                                 Fix                                          Coverage
   ==== ======== ============================================ ============================================ ==========================================
   R15  serious  The last closed stretch was two bare 10-bit  While the port is closed, the stretch start  ``window_exact`` (port 10, a fall
                 positions that never aged. A port at c = 100 is held at most 255 positions (256 with the  aliasing into a stretch 12,000
                 disabled for 400 slots and lowered to c = 0  tap offset) behind the tap, and the stretch  slots old); the egress unit test
                 12,000 slots later re-read positions that    is marked empty once it falls out of reach.  (EXACT_AGED)
                 aliased into the stale stretch and sent one
                 or two frames a second time.
   R16  serious  A closure of 1,024 slots or more did not fit The same bound as R15.                       ``window_exact`` (port 19, an outage
                 the stretch. With one MDIO command frame in                                               of 58,500 slots with one MDIO
                 a link outage (58,500 slots, 132 modulo                                                   command frame)
                 1,024), a fall of 200 suppressed a frame 140
                 positions before reopening without counting
                 it.
   R17  moderate A feed change while the port was closed      A feed change while closed leaves nothing of ``window_exact`` (port 3, remapped
                 cleared the stretch, so stream of the new    the new feed suppressed; one while open      while its link is down)
                 feed read while closed was suppressed after  starts the window afresh at the new tap.
                 the port opened and c fell.
   R18  moderate An uncorrectable history entry in the first  After a jump the entry is a start of frame   ``inject_history`` (uncorrectable
                 slot after a jump was taken as idle, so the  by construction and is started. After a load sof at a pending rise's jump); the
                 frame whose start the jump lands on was      or in the first rule slot it is taken as     load case is a stated limit, tested
                 neither sent nor counted.                    idle, and the frame is counted as a history  only in the reference model
                                                              error of that port (a stated limit).
   R19  moderate Two lost ingress FIFO words in a row (one    DATA symbols carry a first-byte flag and the ``inject_ingress`` (a lost END, then
                 frame's END, the next frame's first DATA)    frame parity, ENDs carry the parity in their the next frame's first DATA);
                 stored the second frame without its first    kind; the writer starts a frame only at a    ``tests/unit/buffer``
                 byte, counted it good and sent it with a     flagged DATA and counts a frame whose first
                 wrong FCS on every port.                     DATA was lost.
   R20  moderate The new registers had no read slots and no   Read slots and five colliding-request        every new register compared with the model
                 outcome for colliding requests (a STATUS     outcomes added to the interface document.    at its read slot, ``tests/unit/host``
                 clear in the slot of a launch error, a                                                    (status, port_arm, rearm),
                 second injection before the first applies,                                                ``inject_rearm`` (each injection register
                 TAP_INJECT while its offset is set).                                                      written again 1 or 2 slots after its unit
                                                                                                           took the arm before)
   R21  moderate No pipeline stage was stated for the history The decode has stages of its own, a raw      out of context and full-device runs at
                 decode, whose depth could miss timing at     stage for the syndrome and correction and a  both grades (runs 08 and 09, before the
                 grade 7 or, if registered, move every launch check stage for the rebuild: PORT_LATENCY    raw stage), in which the port missed the
                 slot.                                        11 and PIPE_K 14, with the port inputs       out-of-context goal at grade 7; no run
                                                              registered first (CONFIG_SEEN_LAG 9); the    record covers the raw stage yet
                                                              model takes every constant from the
                                                              package.
   R22  minor    An empty frame arriving while the writer     An END of the other parity is a frame of its ``tests/unit/buffer`` (lost words
                 discarded after a lost END was dropped       own and is counted by its status.            against a reference of the discard
                 without its RUNT count.                                                                   rules); the harness cannot send an
                                                                                                           empty frame
   R23  minor    An ingress reset during discard mode could   The ingress reset clears discard mode and    ``inject_ingress`` (a lost word, then
                 count the frame twice or drop the first      the expected parity; CUT counts only an      a clock cut in the same frame)
                 frame after the release uncounted.           admitted frame.
   R24  minor    Flipping bit 0 of the last byte restores a   Bit 0 is flipped when the bad entry is       ``inject_history`` (the last byte
                 last byte whose only wrong data bit is bit   another byte and bits 0 to 2 when it is the  taking 0x07; the harness checks the
                 0, which leaves a good FCS.                  last byte, so one uncorrectable word always  FCS of every port)
                                                              gives a bad FCS.
   R25  minor    The tap offset of TAP_INJECT was said not to Jumps add the offset, and both offset moves  ``launch_audit``; the reference
                 touch STATE, although its moves are changes  are changes under the settle rule.           model's engine cross-check under
                 under the settle rule, and jumps did not                                                  random tap offsets
                 state whether they add it.
   R26  minor    Host writes were said to be 295 slots apart; Corrected.                                   none needed
                 the minimum is 290.
   R27  minor    The counter store was not resized for the    196 counters, each able to count an event    ``tests/unit/host`` (burst: an event
                 104 new counters, and a stuck history bit    in every slot.                               in every cycle on every counter)
                 can make a counter count in every slot.
   R28  minor    The audit was said to observe the whole      Stated as the path up to the gating stage;   every scenario, pin slots against the
                 launch path, but the stages after the gating the pins stay judged against the model.      model
                 are outside it.
   ==== ======== ============================================ ============================================ ==========================================

5 Review of the Release 1.2 Change
==================================

Release 1.2 widens every counter to 64 bits, adds octet counters, and takes
a snapshot of every counter and applies staged port settings at one point of
each feed's stream, both carried as epochs in the idle and sof symbols.
Before any RTL was written, the proposal (section 14 of the specification
and the release 1.2 registers and colliding requests of the interface
document) was reviewed with only the requirements and those two documents
as input, the rest of them taken as the released design. The cases worked
were a snapshot during a fall and a rise of c and during a link loss and a
remap of one port, a snapshot and a commit in each reset alone (power-on, a
host reset cutting an SPI frame, a receive clock loss), lateness at +100 ppm,
uncorrectable descriptors and history words, epoch symbols included, a
commit whose port loses its link, a commit meeting a direct CONFIG write,
another commit and a snapshot, a commit changing feed and c together with
ports at c = 0 and c = 255, a feed idle for 100 ms, the epoch arithmetic, the
read rules and the completion bound. Table 4 lists the faults found, the
serious ones first. The specification and the interface document were
corrected for every finding before any RTL was written. Scenarios run on the
RTL later showed cases that the fixes of R30, R31 and R33 left open.
Sections 14.2, 14.4 and 14.5 of the specification were completed for them,
which also changed R29's rule at a change of feed, and the reference model
was made to follow the held load of section 13.5. A port that changed feed
twice with its tap inside frames while three requests advanced still saw
the new epoch as one behind and left the next request waiting for ever, so
the ports now compare their taps with the count of requests taken (R29 and
R30). The Fix column gives what the documents now say. The stream epochs, the port epoch events, the
requests, the counter latch, the two snapshot banks, STAGE and the committed
change are built, and their coverage goes beyond the table where noted.

The second case of R29 cannot be reached at the top level, so
``snapshot_fall`` covers the first case only. The last frame before the
advance starts before S + 2, and the tap of a port at c = 0 reads its sof by
pin slot S + 270, while the write that lowers c takes effect at least 290
slots after the SNAPSHOT write. In the egress unit test, EPOCH_ONCE (port 12
re-reading an advance after a fall, and at most one event per request on
every port) is run against the planted faults epoch_met_kept and
epoch_while_met. In the model self-test case ``port-epochs-fall`` a port
falls after two snapshots, and the third completes only at its own event.

For R30, the egress unit test drives the target epochs through the fan-out
tree. EPOCH_MET moves ports that have met a request's advance to the other
feed, which then gives no event, EPOCH_UNMET moves one that has not, which
gives the event at its first epoch symbol on the new feed, EPOCH_TWICE moves
a port twice into frames while three commits are taken, and EPOCH_HOLD
places events in the last slot of the hold and the first after it. The
planted faults epoch_met_kept, epoch_while_met, epoch_change_meets,
epoch_target_straight and fanout_target_short break these rules. The model
self-test cases ``port-epochs-remap``, ``port-epochs-move-first``,
``port-epochs-two-ahead``, ``port-epochs-wrap-feeds``,
``port-epochs-wrap-snapshot``, ``port-epochs-met-before-move``,
``port-feed-change-take`` and ``port-commit-lagging`` run the rule at the
register level, the last of them with a late event from a port that was not
committing. The host unit test compares the target epochs with a count of
the takes in every cycle, places commit events in the take's slot, in each
slot of the hold and in the first after it, in the slot of a change of feed
and after a change alone in the commit before, and delivers the late
snapshot events of ports that changed feed in every slot of the hold. The
planted faults hold_ignored, hold_short, hold_first, change_dropped,
target_ready, target_shared and target_swap break these rules. The scenarios ``commit_epoch_wrap`` and
``snapshot_epoch_wrap`` run the double change of feed at the top level.
R34 is also covered by the case
``port-epochs-refused`` and the ``epochs`` scenario, and R39 by the
``epochs`` scenario, whose launches are audited with non-zero epochs in
every sof, and the scheduler and egress unit tests. R38's constants
``EPOCH_LEAD``, ``COMMIT_APPLY_LAG`` and ``COMPLETE_LAG`` come from
``mdr_pkg``.

R35 is covered by ``tests/unit/host``: six snapshots latch the 206 release
and port counters of the store, both lateness sums and both maxima within
15 slots, some ports by a change of feed, and every counter has an event in
the slot before and the slot of its latch. The 9-bit counters count in every
slot, while the frame counters keep the frame spacing that their 3-bit
pending counts rely on (specification, section 14.3). Live counter reads
stall the sweep during each round, the testbench derives the completion slot
from the sweep rule, and every snapshot word is read from the slot after
completion, 2,927 checks. The same test covers R40's SNAPSHOT write and
snapshot read in the completion slot and R41's window reads (COUNTER_HIGH
after a low-word read, LATENESS_SUM_HI and LATENESS_MAX in the window,
addresses without a snapshot). R36 is covered there in part: the banks read
0 after a reset that leaves old words in the block RAMs, and a snapshot is
taken in the sweep's first round. The model case ``snapshot-words`` checks
every group's latch slot, the completion with one stall and COUNTER_HIGH,
and the ``epochs`` scenario compares snapshot words read after completions
and in its closing dump with the model. R42's latch rule is in the RTL and
the model.

R31 is also covered by the ``commit_basic`` scenario (four ports enabled at
c = 0 from c = 0, 255, 100 and 40, remaps with a fall of 150 and a rise of
110, every launch compared with the model) and by the model self-test cases
``port-commit-enable`` (ports at c = 0, 255 and 100 enabled at c = 0 in
line-rate traffic), ``port-commit-remap`` (remaps with a fall, an unchanged c
and a rise while the ports still send a 1,522-byte frame at their point) and
``port-commit-remap-idle`` (ports idle at their point, with a sof 5 slots
after it that neither starts). The host unit test drives the ports' sending
bits around the events of enables and remaps with and without a fall, a
direct CONFIG write while an enable waits and in its slot, and the take of a
second COMMIT while port 11 waits. Its planted faults fall_delay, remap_hold,
quiet, early, cancel and take_cancel break the delayed enable. The same test
checks in every cycle that a COMMIT sets the CONFIG of each committing port
to its active feed and c, and the case ``port-commit-rise`` runs R32's
failing case in the model, two ports disabled by one commit ending with the
same frame although one had a rise of 200 pending. R34 is covered by the
cases ``port-commit-stage`` and ``port-commit-restage`` and the host unit
test, in which a commit completes three slots after the later of its flips
and its committing ports' events, the ports of the cases having no link. The
CONFIG and STAGE rows of R40 are covered by the host unit test and the cases
``port-commit-fall`` and ``port-commit-restage``, and the STAGE reset of R36
by the host unit test.

For R33, the model takes no load in pin slots n + 4 and n + 5 after an
uncorrectable entry read in pin slot n, as the egress port does
(specification, section 13.5), and its case ``port-history-hold`` checks the
held falls by hand. The commit check lets a port named as late end its old
feed or start its new one a frame after its peers. A late port that sent one
more frame of its old feed must start the first frame of the new feed whose
sof leaves 13 slots or more after that frame's last byte, and the release
self-test cases ``commit-after-extra-frame``,
``commit-after-extra-frame-skips``, ``commit-after-extra-frame-early`` and
``commit-late-without-extra-frame`` cover that judgement. ``commit_settle``
sets the TAP_INJECT offset 2 slots before the point only in rounds whose
request falls inside a 1,522-byte frame, because a write must take effect at
least 290 slots after the COMMIT.

The scenarios ``snapshot_fall``, ``snapshot_remap``, ``snapshot_feed_change``,
``snapshot_committed_remap``, ``snapshot_desc``, ``commit_enable``,
``commit_fall_peer``, ``commit_feed_change``, ``commit_rise``,
``commit_settle`` and ``commit_twice``, the full-length ``snapshot_bound``
and ``reset_power_on_release`` for R36 are written from this review and the
requirements. The testbench reads each completed snapshot through its window
and compares every steady port's deltas with its feed's and the release
counters with the pins (``snapshot_check``), compares the frames at which
committed ports end and start their feeds (``commit_check``), and reads
COMMIT until it completes, failing a read that still shows it in progress
from the completion bound on (``commit_wait``). With the RTL of ``b36730d``,
every short scenario passes against the model and the pin-level checks in
``make tb-short`` (52 of 52), and ``tests/cases/known_misses.tsv`` lists
none. ``commit_rise`` covers
R32 against the RTL, ``commit_twice`` R34, ``snapshot_desc`` R42 (descriptor
errors just before a flip), ``reset_power_on_release`` R36's reset rows, and
the full-length ``snapshot_bound`` R38's completion bound, with every
snapshot complete by 2,101 slots after its request against the bound of
3,612. R37's ``inject_history`` deltas are not written.

No fault was shown at +100 ppm lateness, with a feed idle for 100 ms or in a
receive clock loss. The 2-bit epochs suffice because each port compares
them with the count of requests taken. A second advance of one kind needs
the first to complete and host writes are at least 290 slots apart, so the
epoch at a tap lies between that count less two and the count (section
14.2). The
proposal gives no resource figures, so the limit of a tenth per unit was not
checked.

.. table:: Table 4. Findings on the release 1.2 change

   ==== ======== ============================================ ============================================ ==========================================
   #    Severity Failing case                                 Fix                                          Coverage
   ==== ======== ============================================ ============================================ ==========================================
   R29  serious  A fall takes an older epoch back. Feed 0 at  A port gives an event at the first epoch     ``snapshot_fall`` scenario (the first
                 line rate with 64-byte frames advances at    symbol whose epoch equals its target, the    case, each port's deltas checked against
                 stream slot x, the last idle symbol of a     count of requests taken modulo 4, and at     its feed's), ``epochs`` (port 12 lowered
                 gap. Port p at c = 100 gives its event at    most one per request, so re-read stream      by 200 after an advance has passed its
                 pin slot x + 169, sends the next frame, and  gives no event. Section 14.4 adds the        tap), the egress unit test (EPOCH_ONCE)
                 a write of c = 0 loads at x + 243. The tap   exception that a port re-reading its closed
                 re-reads from x − 26 and takes e − 1 from    stretch after a fall sends that stretch's
                 the idle symbols before x, because any value frames released before the advance after its
                 other than one more is taken, so p gives a   event, and its next interval shows them.
                 second event at x + 269, after a frame
                 released after F(0). Section 14.2 says a
                 re-read gives none. A port at c = 200 whose
                 link is down at its event, lowered to c = 0
                 and reopened before its tap reaches the sof
                 of the last frame before x re-reads its
                 closed stretch, whose frames rule 1 sends,
                 so a frame released before x leaves after
                 the event and its next interval shows one
                 frame more, not fewer.
   R30  serious  A change of feed skips or repeats an event.  The register file sends its count of         ``snapshot_remap``,
                 Feed 1 is idle and flips at F(1) = S +       requests taken, modulo 4, to every port as   ``snapshot_feed_change``,
                 EPOCH_LEAD, while feed 0 has just started a  its target, and a port reads either feed by  ``commit_feed_change`` and
                 1,522-byte frame and flips at F(1) + 1,529.  the same rule. The epoch at a tap lies       ``snapshot_committed_remap`` scenarios (a
                 Port p at c = 255 is disabled on feed 0, and between the target less two and the target,  port moved to the other feed before or
                 a CONFIG write moving it to feed 1 takes     so the compare is exact after any change of  during a request, its new tap inside a
                 effect at F(1) + 300. Rule 3a loads it at    feed. The register file keeps a done flag    1,522-byte frame in the last three),
                 once, the tap enters feed 1 after F(1) and   per port for the request in progress. A port ``commit_epoch_wrap`` and
                 takes the new epoch without an event, and p  that changes feed while its flag is clear    ``snapshot_epoch_wrap`` (a closed port
                 never reads F(0). The snapshot never         has its done slot at the change, and an      moved twice into frames of the other feed
                 completes and every later SNAPSHOT write is  event in that pin slot meets nothing, so a   while three requests advance), completion
                 refused until a power-on reset. A committing committing port leaves the commit with its   checked against the bound, and ``epochs``
                 port remapped by a direct write hangs the    value still staged (sections 14.2 and 14.5). and ``commit_basic`` against the model
                 commit the same way, against Table 9 of the
                 interface. A port moved from the feed that
                 has flipped to the one that has not, as by a
                 commit during a snapshot, gives a second
                 event.
   R31  serious  Ports enabled or remapped by one commit with A committed remap, or an enable with a fall  ``commit_enable`` scenario (ports at c =
                 a change of c start different frames. Ports  of D, is written its new feed and c with     0, 255 and 128 enabled at c = 0, 0 and
                 A at c = 0 and B at c = 255 are disabled on  enable clear, which rule 3a loads once the   200, remaps with a fall of 200, at their
                 feed 0 at line rate with 64-byte frames, and port is idle. The register file sets enable  own c and with a rise of 200) and
                 one commit enables both at c = 0. At the     from slot F + 1, F being the (D + 1)th ready ``commit_fall_peer`` (three rounds of a
                 point x, B is closed, rule 3a loads the fall slot from the event's slot n for an enable   remap with a fall beside one at its own c,
                 at once and its tap re-reads from x − 255.   and from n + ``COMMIT_APPLY_LAG`` for a      both inside a 1,522-byte frame at their
                 That stream is B's last closed stretch,      remap, a slot being ready when the port sent point), each port's first and last frame
                 which the window does not suppress (R1), so  nothing in the two pin slots before it.      compared with its peers'
                 B sends the three or four frames whose sof   Ports enabled or remapped from the same
                 lies in that stretch and A sends none of     state then start with the first sof at or
                 them. A remap with a fall re-reads the new   after the same stream position y, and one
                 feed unsuppressed, because the window starts with a rise of D with the first at or after
                 afresh at the new tap, and an enable or      y + D (section 14.5). A direct CONFIG write,
                 remap with a rise of D skips every sof in    or the take of a later COMMIT for which the
                 (x, x + D]. Section 14.5 says a fall         port is staged, cancels a waiting enable.
                 re-reads suppressed stream.
   R32  moderate A pending rise jumps over a commit's         A COMMIT sets the CONFIG of every committing ``commit_rise`` scenario (the case above,
                 advance. Ports A and B are open on feed 0 at port to its active feed and c, so a pending  the last frame of every port checked)
                 c = 50, and B has a rise to c = 250 pending  rise is dropped and no jump of rule 3d can
                 (D = 200). Both are staged disabled and      carry the tap over the advance; the staged
                 committed. The playout is idle and advances  value replaces it at the event. Section 14.5
                 at x, 50 slots before the sof of frame N + 1 lists the return from a tap offset as an
                 that closes a gap of 300 slots. A reads x    exception.
                 and, with COMMIT_APPLY_LAG below 50, is
                 disabled in the gap, so its last frame is N.
                 B jumps from x − 150 to the sof, starts
                 N + 1 as every jump does and gives its event
                 at that sof, so its disable comes too late
                 and B also sends N + 1. A remap fails the
                 same way, and the removal of a tap offset is
                 a jump of one slot.
   R33  moderate A committed load held by the settle rule or  Section 14.5 names both holds. The settle    ``commit_settle`` scenario (ports 0 to 2
                 by an uncorrectable entry moves a remap. The rule holds a committed load for up to 4      moved from feed 0 to feed 1 in eight
                 advance falls in a long gap, so that the     slots, and an uncorrectable entry read in    rounds, port 1 reading an uncorrectable
                 point of a commit that moves ports A and B   pin slot m bars a load in m + 4 and m + 5    idle entry 4 slots before its point, port
                 from feed 0 to feed 1 lies one slot before a (section 13.5). If no sof falls in the held  2 taking its TAP_INJECT offset 2 slots
                 sof. A loads feed 1 at its point. B, at the  slots, the port ends its old feed with its   before it in the four rounds of 1,522-byte
                 same c, read an uncorrectable idle entry 4   peers. A remapped port, closed until y, then frames), the late ports judged by section
                 slots before its point, so section 13.5 bars also starts the new feed with them, and a    14.5 and every launch compared with the
                 its load for two slots. B is still open on   port enabled at once can start it one frame  model
                 feed 0 at the sof, starts that frame and     later, the first frame counted as PASSED. If
                 moves only after it, so A and B end feed 0   a sof falls there, the port sends that frame
                 and start feed 1 at different frames. A      of its old feed too, takes the change two
                 change of B in the four slots before its     slots after the frame's last byte in pin
                 point, such as a direct write or a           slot e, and starts the first frame of the
                 TAP_INJECT offset, holds the load in the     new feed whose sof leaves in slot e + 13 or
                 same way. Section 14.5 names neither delay.  later.
   R34  moderate A commit completes before both feeds have    A commit completes, like a snapshot, only    ``commit_twice`` scenario (the case above,
                 flipped. COMMIT 1 stages only port q on feed when both feeds have flipped and every       and an empty COMMIT during a 1,522-byte
                 1, which is idle, so q applies its value     committing port has applied its value, so a  frame)
                 within 300 slots of S1 + EPOCH_LEAD while    playout never holds two requests for one
                 feed 0 is still in a 1,522-byte frame.       epoch. A port whose link is down loads the
                 COMMIT 2, staging port p on feed 0, is taken committed value at the point by rule 3a, and
                 600 slots after that. Feed 0 then holds two  that counts as applied.
                 requests at its next idle symbol, an advance
                 by one for each gives e + 2, p takes it
                 without an event and commit 2 never
                 completes. A COMMIT with nothing staged does
                 the same. A port whose link is down at the
                 point is also said to apply its setting when
                 the link returns, against rule 3a and the
                 completion bound.
   R35  moderate The counter store cannot take the latches.   The live words and the two snapshot banks    ``tests/unit/host`` (208 counters latched
                 There are 228 counters, 18 per feed and 6    sit in block RAMs of their own. Every        within 15 slots while each counts in every
                 per port. With every port at c = 255 and     pending count is split at its group's latch, slot, every snapshot word read in the slot
                 both feeds flipping in one slot, the 208     and the sweep writes the word plus the       after completion)
                 release and port counters latch within 15    frozen part into the write bank at its next
                 slots, and the next frame's FRAMES_SENT and  visit. Completion comes one full round after
                 OCTETS_SENT count from the slot after an     the last latch has reached the register
                 event, so each latch needs its pending count file, and the bound gains that path and 256
                 split at the event, which section 14.3 does  slots. The widths of the pending counts are
                 not state. In the same block RAMs, one round stated, and the lateness sum stays in flip-
                 of 256 cycles then needs 228 reads and 228   flops.
                 writes of live words and 208 writes of
                 snapshot words, 664 accesses against 512 on
                 two ports, before any host read. The bound
                 of section 14.4 has no term for the events'
                 path to the register file or for writing the
                 latches, so the read bank can switch to
                 words not yet written.
   R36  moderate Block RAM keeps its content through a        The first sweep round after the reset writes ``reset_power_on_release`` (LOCK dropped
                 power-on reset. PLL LOCK drops for a moment  each word from its pending count alone, and  after a snapshot, with another and a
                 during traffic, and a read of FRAMES_GOOD in a read of a word not yet swept returns the   COMMIT in progress, a live and a snapshot
                 the first cycle after the reset returns the  pending count. The snapshot banks read 0     read in the first cycle after the reset,
                 count from before it, although counters      until the first completion. Every new        a COMMIT after it)
                 count from the power-on reset. The snapshot  register resets to 0, STAGE [31] included,
                 banks return the old snapshot while SNAPSHOT and Table 9 of the specification says so.
                 [3:2] reads its reset value. No reset value
                 is given for SNAPSHOT, SNAPSHOT_SLOT,
                 COMMIT, COUNTER_HIGH or STAGE [31], so a
                 staged value could survive the reset and be
                 committed after it.
   R37  minor    The exception for an uncorrectable epoch     Section 14.4 says that the event falls one   ``inject_history`` (an uncorrectable
                 symbol contradicts section 14.2. When the    frame late only when the first sof after the advancing idle symbol before a sof, and an
                 advancing idle symbol is uncorrectable at a  advance that the port reads is uncorrectable uncorrectable sof at a jump over the
                 port and is the last of its gap, the next    and is started, as after a jump, and that    advance), deltas checked
                 epoch symbol is the sof, and by section 14.2 this frame then counts before the event.
                 the event falls before that frame, so
                 nothing is late. A frame is late only when
                 that sof is no epoch symbol either, as when
                 a jump over the advance lands on an
                 uncorrectable sof, which the port starts.
                 The event then falls after the frame, and
                 FRAMES_SENT leads FRAMES_RELEASED by one.
   R38  minor    EPOCH_LEAD and COMMIT_APPLY_LAG have no      Both constants go into Table 11 with their   the model takes both from ``mdr_pkg``;
                 value and are not in Table 11 of the         values and derivations, and the bound is     ``snapshot_bound`` full-length scenario
                 specification, so the completion bound       restated term by term, with the tap offset   (1,522-byte frames, a port at c = 0 with
                 cannot be evaluated and the model cannot     and the terms of R35.                        the tap offset, a rise of 255 loaded into
                 place an advance or a commit point.                                                       a frame), completion checked against the
                 COMMIT_APPLY_LAG cannot be below                                                          bound
                 CONFIG_SEEN_LAG, because the event is found
                 in the rule stage and a setting reaches the
                 rules 9 slots after the port inputs. The + 2
                 of the bound is not derived, and a port with
                 the tap offset meets the advance 256 + K
                 slots after F(f), not 255 + K.
   R39  minor    The release tag moves to the second and      Sections 5.5, 6.1 and 13.6 and Table 7 are   ``launch_audit`` with non-zero epochs in
                 third preamble symbols in section 14.1 only. changed to the symbols of Table 17.          every sof
                 Sections 5.5, 6.1 and 13.6 still place it in
                 the first two, and Table 7 still gives idle
                 data as 0. A model built from section 13.6
                 takes the epochs of the sof as R[7:0] and
                 counts almost every launch as an error.
   R40  minor    Colliding requests are missing from Table 9  Table 9 gains these rows. The copy wins over ``tests/unit/host`` (the three writes in
                 of the interface. A direct CONFIG write that a direct write in its slot, as over one      the slot of a commit event, a SNAPSHOT
                 takes effect in the slot in which a commit   before the event. A STAGE write in that slot write and a snapshot read in the slot of
                 event copies STAGE into CONFIG has no        stays staged for the next commit. A write in completion)
                 winner. A STAGE write in that slot may be    the slot of completion is taken. A read in
                 copied or not, and the staged flag is        that slot returns the new bank.
                 cleared either way, so a newer value can be
                 left unstaged and never applied. A SNAPSHOT
                 or COMMIT write in the slot of completion,
                 and a snapshot read whose read slot is that
                 slot, have no stated outcome.
   R41  minor    The read rules leave gaps. A SNAPSHOT read   Bit 1 of SNAPSHOT and COMMIT is cleared by a ``review4_host`` (a SNAPSHOT read cut
                 cut by CS_N after its 24th SCK edge, as when write of 1, like STATUS bit 3. A read of a   after a refusal); ``tests/unit/host``
                 the host resets mid-frame, reaches its read  snapshot's low word latches the high word of (snapshot reads across a completion,
                 slot and clears the refused bit, so the host the same bank into COUNTER_HIGH, so a        LATENESS_SUM_HI, the snapshot addresses of
                 never learns that its write was refused. A   snapshot is read whole like a live counter.  registers that are not counters)
                 snapshot is read at 0x1000 + A and           COUNTER_HIGH follows the LATENESS_SUM_HI
                 0x2000 + A in two frames, and a completion   rule for cut reads, LATENESS_SUM_HI latches
                 between them joins two snapshots. Nothing    nothing, and a snapshot address of a
                 says whether a read of LATENESS_SUM_HI, or a register without that word reads 0.
                 cut read of a counter, latches COUNTER_HIGH,
                 or what 0x110B and 0x210C return, and the
                 snapshot window of the interface, section
                 2.1, is not defined.
   R42  minor    Release counters whose events are not at a   DESC_CORRECTED, FRAMES_DESC_ERROR,           ``snapshot_desc`` scenario (DESC_INJECT
                 frame's start have no stated side. The       ECC_CORRECTED and ECC_UNCORRECTABLE are      single and double errors on the descriptor
                 descriptor of frame N + 1 is checked one     latched with their events up to slot         checked just before the flip)
                 slot after frame N starts, before the flip   F(f) − 1, by event slot, and the other
                 in the gap after N, but N + 1 starts after   release counters by the frame's start, as
                 the flip. DESC_CORRECTED for it falls after  now.
                 the snapshot by section 14.4 and before it
                 by its event slot, and an uncorrectable
                 descriptor belongs to no started frame at
                 all. ECC events of words that the playout
                 fetches before a sof would have the same
                 doubt.
   ==== ======== ============================================ ============================================ ==========================================

6 Risks Checked and Cleared
===========================

The ring occupancy, descriptor depth, latency margin at the 4 µs hold, memory
primitives and pin plan were recomputed and found sound. TXC on tx_clk90
sharing an I/O register pair with data pins on tx_clk is not a conflict,
because every I/O register block of the device has its own clock input. The
first place and route of the full pinout confirms it.
