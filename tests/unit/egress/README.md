# Egress Unit Tests

## 1 Design Under Test

The testbench drives stream_fanout and all 32 egress_port instances from two
generated playout streams and the target epochs, and compares every port,
every slot, with a reference model written from the port rules. The model
steps pin slots, not pipeline stages, so it checks the latency arithmetic
as well as the rules.
As in the core, every port leaves reset through the fan-out tree, three
slots after the slot counter starts, and slots below are slot counter
values.

The streams are those of the playout: preamble symbols 1 and 2 carry the
release slot R = x + 14 + 255 of a frame whose first symbol is emitted in
slot x (R[7:0], then R[9:8]), every idle symbol and sof carries the feed's
snapshot epoch in data bits 1:0 and its commit epoch in bits 3:2, and every
frame ends with a valid FCS. The testbench also raises the HISTORY_INJECT
and TAP_INJECT arms of chosen ports and drops each one after the port's
done pulse, as the register file does.

SNAPSHOT and COMMIT requests are taken as in the register file. From the
slot after each take, the fan-out input carries the number of requests
taken of each kind, modulo 4, as the target epochs (commit in bits 3:2,
snapshot in 1:0). A take in slot S advances both feeds at their first idle
symbol at or after S + 2, so the streams and the target agree as in the
core. Takes are at least 290 slots apart, as host writes are, and a take
waits for both advances of the one before of its kind. The run has 12
snapshots and 13 commits, so both epochs wrap. Eleven are placed for the
epoch scenarios of section 5 and the rest are spread out. Some advance a
feed at once and some at the end of a frame, long frames included.

## 2 Running

The unit run takes about 80 seconds, most of it the Verilator build.

```
tests/unit/egress/run.sh                 # Verilator run, then the Icarus four-state run
tests/unit/egress/run.sh +seed=7         # other traffic and random changes
tests/unit/egress/run.sh +stress         # a random change every 2 to 152 slots
tests/unit/egress/mutants.sh [fault ...] # planted faults, about 28 minutes for all at JOBS=4
tests/unit/egress/synth.sh [8|7]         # out-of-context synthesis and timing
```

Outputs go to build/egress/. A run passes only if every check below ran at
least once and none failed.

## 3 Timing Constants

The unit sets the following constants of the package.

| Constant | Value | Meaning |
|---|---|---|
| FANOUT_STAGES | 3 | region, group and port registers |
| PORT_LATENCY | 11 | port input to pins at c = 255, ODDRX1F slot included |
| PIPE_K | 14 | playout slot x leaves the pins in slot x + 14 + 255 - c |
| CONFIG_SEEN_LAG | 9 | a setting, link_up or TAP_INJECT arm present at the port input in slot w governs pin slots from w + 9 on |
| EPOCH_LEAD | 2 | a take in slot S advances a feed at its first idle symbol at or after S + 2 |
| EVENT_HOLD | 5 | a take in slot S reaches the ports' compare in slot S + 5, which decides pin slot S + 7 |

The testbench derives every slot of the rules from these constants, and
names the few numbers of the rules below that do not follow from them (the
four settle slots, the look-back of seven slots, the offset removal lag of
six slots, the done lead of five slots, the rule stage two slots before
the pin slot and the host write spacing of 290 slots). It counts the
target's stages itself (the register file's register, the three fan-out
stages and the port's register) and stops if EVENT_HOLD differs.

## 4 Port Rules as Modelled

The model evaluates pin slot n of each port in this order.

1. The view of slot n is the port input of slot n - 9. The port is open when
   enable and link_up are both set in that view. Before pin slot 272
   (PIPE_K + 255 + 3) the rules are off: nothing is started, passed, applied
   or counted, and the port counts as closed.
2. A setting that differs from the active one is a load if the port is
   closed in the view of n or n - 1, the feed differs, or c is lower, and a
   raise otherwise. A load is applied when the output of slot n - 1 was idle
   and the entries of slots n - 5 and n - 4 were not uncorrectable. No load
   or raise is taken in the four slots that follow an applied change. A
   change held back is taken in the fifth slot, or after the frame end if
   the port is sending then.
3. A raise by D is pending. A run of pending slots with one view is an
   episode. The tap jumps at slot n of an episode if the new tap's symbol
   for n is a sof preceded by at least 12 + D idle symbols of the feed and
   that sof reached the port input no earlier than seven slots before the
   episode began.
4. The tap symbol of slot n is the active feed's playout symbol of slot
   x = n - 14 - 255 + c - o, where o is the tap offset. While TAP_INJECT is
   armed in the view, o = 0 and the view equals the active feed and c, a
   load of those settings is requested that sets o to 1. Once a frame has
   started with o = 1 (from pin slot n + 6 on, n being its start), and while
   the view equals the active settings, a raise by one under rule 3 is
   pending that returns o to 0. Every other load or jump keeps o.
5. The port keeps three positions S <= E <= F. A symbol at x is suppressed
   if x < S or E <= x < F. After the read, open: x in [S, E) makes S = x + 1,
   and x >= F makes F = x + 1. Closed: after an open read S = F, then F is
   raised to x + 1 if x >= F, and E = F. The first read after a feed change
   is never suppressed and sets E = F = x + 1 and S = x + 1 (open) or
   x - 255 (closed).
6. Each entry carries the en bits of the three symbols after it, ahead[1]
   to ahead[3]. The entry read carries HISTORY_INJECT's flips if its word
   was flipped and its feed is the active one. A corrected entry is used as
   corrected. An uncorrectable one keeps its raw data bits and has its
   control bits rebuilt. After a jump it is a sof with en and all three
   look-ahead bits set. After a load or at pin slot 272 it is idle, with en,
   sof and the look-ahead bits clear. Otherwise en = ahead[1] and
   ahead[1..2] = ahead[2..3] of the entry of n - 1, ahead[3] = 1, and
   sof = en and not en of n - 1.
7. A sof starts a frame if the port is open, the last 12 output slots were
   idle and the sof is not suppressed. A started frame runs until the tap
   shows en low, whatever the settings. A sof that is not started while the
   port is open and not suppressed counts PASSED, and so does the first tap
   symbol after a feed change if the port is open and it has en set without
   sof.
8. The first 8 symbols of a started frame leave as 0x55 (7) and 0xD5. Once
   a frame byte has been sent from an uncorrectable entry, the byte with
   ahead[1] clear leaves with bit 0 inverted, or bits 2:0 if it is itself
   uncorrectable.
9. A frame started in slot n at active c, whose entries n + 1 and n + 2
   are not uncorrectable, is a launch error unless their data hold
   (n + c) mod 1024.
10. From pin slot 272, an idle or sof entry that is not uncorrectable is an
    epoch symbol. Pin slot n compares with the target of the takes in
    slots up to n - 7. After each change of that target, the first epoch
    symbol whose epoch equals the target, modulo 4, gives the event of its
    kind, and from reset to the first change there is none. Pin slots
    S + 2 to S + 6 of a take in slot S still compare with the old target,
    so an event there is a real pulse of the port that the register file
    ignores, and the model gives it too.
11. STATE during slot s and the ev_sent, ev_passed, ev_history_fixed,
    ev_history_fatal, ev_snapshot and ev_commit pulses describe pin slot
    s + 1, beside tx_en and tx_data. ev_launch_error follows the frame's
    ev_sent by two slots.
    history_inject_done pulses in slot w + 1 when the sof that takes the arm
    is at the port input in slot w. tap_inject_done pulses in slot n - 5
    when o is set at pin slot n.

In the codeword of an entry, data bits 0 to 7 hold the byte, 8 en, 9 sof and
10 and 11 the run, the number of the next three symbols whose en equals
this symbol's en, counted up to the first that differs. Frames of at least
72 symbols and gaps of at least 12 leave one change of en in any four
symbols, so the run gives all three look-ahead bits. The model takes them
from the stream, so it also checks the port's coding of the run.

The model stops the run if the number of advances up to a tap symbol lies
outside the target less two to the target, because the takes would then
break the range that makes the compare modulo 4 exact.

The port's tap stage works on pin slot p in slot p - 7 and decides there
whether a load is applied. Its register busy_after tells whether pin slot
p - 1 sends if its en is set, so busy_after in slot t is about pin slot
t + 6. The BUSY check compares it with the model's output for pin
slot t + 6 whenever the tap symbol of that slot has en set, no change was
applied in pin slots t + 3 to t + 6 (tap slots t - 4 to t - 1), and no entry
of pin slots t + 2 to t + 6 is uncorrectable. The comparison starts at
t = 270, when pin slot t + 2 is the first with the rules on.

## 5 Checks

Table 1 lists the checks. Each was seen failing on a planted fault
(mutants.sh).

| Check | What it compares |
|---|---|
| FANOUT | every port input equals the playout stream and the target three slots late |
| REF | tx_en, tx_data, STATE and events of all ports against the model, every slot |
| BYTES | every launched frame that the model does not expect corrupted equals its generated frame byte for byte |
| GAP | at least 12 idle slots before every launched frame |
| GAP_PASS | a feed change whose first sof comes 3 slots after a frame is passed over and counted |
| LAUNCH | static ports at c = 0, 1, 128, 254, 255 and random c launch at x + 14 + 255 - c |
| SPREAD | launch slot plus reported c is equal on every port for every frame |
| COMPLETE | static ports send every frame of their feed exactly once |
| R3_ONCE, R3_LAUNCH, R3_PENDING | c 40 to 41 and 0 to 255 during line rate: pending while gaps are 12, jump at the first long gap, no frame lost or repeated |
| R2_LOAD, R2_LAUNCH | disabled port at c = 0 enabled at c = 255 on sparse traffic: loads at once, launches at R - 255 |
| SETTLE_JUMP | c 40 to 41 on ports 21 and 22, with a feed change seen in the first and in the fourth slot after the jump: the frame at the jump is sent at c = 41 and the feed loads in the slot after its first idle slot |
| LOWER_ONCE | c lowered by 100, 1, 2 and 3 mid-burst: every burst frame sent once |
| CLOSED_ONCE | c lowered from 240 while closed, three slots after a short frame, on ports 28 to 31 (link down one slot, disabled one slot, disabled over two lowerings of 110, a lowering of 220 then a raise of 40): the frame and every other frame of the feed sent once, nothing passed |
| OPEN_LOWER | port 17, disabled at c = 255 since reset, enabled with c = 0 in one write, then closed over two feed changes and enabled with c = 0 five slots after the second: every feed 0 frame from the enabling slot on is sent once at c = 0, nothing is passed, nothing is sent while disabled |
| FC_COMPLETE, FC_PASSED, FC_FEED | feed change seen mid-frame: the frame completes, one PASSED, then the new feed |
| STOP_COMPLETE, STOP_SILENT, STOP_RESUME | link down, and disable with a lower c, mid-frame: the frame completes, nothing is sent, sending resumes |
| INJECT_DONE | history_inject_done pulses exactly in the slot after the sof that takes each arm |
| HIST_SINGLE, HIST_DOUBLE, HIST_NONE | single and double flips in a sof, a preamble symbol, a body byte, an FCS byte, the last byte (also data bit 0 with check bit 1), an idle symbol and a sof at a raise jump, and a sof flip whose arm is written again in the slot in which the previous done pulse would clear it; flips of the other feed, of bits 18 and up and of bit B equal to bit A: one corrected or uncorrectable event at the word's read, the frame sent once in its slot, intact unless a frame byte was uncorrectable, and intact on the other ports |
| FCS_BAD | a frame the model expects corrupted leaves with its length, its preamble and a bad FCS |
| AUDIT_QUIET | no launch error on any port without TAP_INJECT, across falls, raises, feed changes and link changes |
| AUDIT_FIRES | one launch error per frame started with the offset set, each frame one slot late |
| OFFSET_RETURN | one done pulse per TAP_INJECT arm at the model's slot, and every frame after the last late one on time (line rate keeps the offset until the 20-slot gap) |
| EXACT_WINDOW | port 20 at c = 255 closed for 1000 slots, reopened, and lowered to 0 after 20 slots: the fall lands within one frame period, every frame that went by closed from there on is sent or passed once, frames read open are not sent again |
| EXACT_AGED | port 20 closed 400 slots at c = 100, then lowered to 0 so that the fall rereads the stretch's addresses one lap later: nothing is sent twice |
| FIFTH_SLOT | port 21 enabled with c lowered by 100 so that the tap lands inside a frame where the old tap read idle, then lowered by one in the fifth slot: taken in that slot; port 22 jumps onto a sof by a raise of 30 and is disabled with a lower c three slots later: the frame is sent whole and the load is taken in the slot after its first idle slot |
| REOPEN | port 20 closed for one slot while it rereads, with a sof in the next slot inside a closed stretch, and with a sof two slots later inside the window of an open fall by 200, then lowered by one in the slot after the sof: the sof is neither sent nor passed, and the lowering is taken at once |
| R3_LOOK_BACK | port 13 raised by 20 twice, the episode beginning seven and eight slots after the sof of a long enough gap reached the port: the first jumps onto that sof, the second waits for the next long gap, pending until the jump, and every frame around them is sent once |
| HIST_HOLD | port 13 lowered by one four slots after an uncorrectable idle entry: the load is taken two slots later |
| BUSY | busy_after against the model's output of the pin slot it predicts (section 4) |
| EPOCH_EVENTS | every static port gives each take's event in the pin slot of the first epoch symbol at or after its advance, also where port 4's entry of the advance is uncorrectable, and none there if the next take of the kind reached the port first |
| EPOCH_ONCE | no event before the first take, at most one per take on every port across falls, jumps and changes of feed, and on a port without TAP_INJECT that stays on one feed, the event where its tap (at its reported c) first reads an epoch symbol at or after the advance, unless the next take reaches it first; port 12 reads a snapshot advance before its fall by 100 and again after it, with one event |
| EPOCH_HOLD | a commit taken 262 slots after the previous one's advance on feed 0: port 1 (c = 1) reads that advance in pin slot S + 6 and gives the event on the old target, ports 0 and 24 (c = 0) read it in S + 7 and give none for it |
| EPOCH_MET | port 13 meets a snapshot on feed 0 before its move to feed 1, and ports 21 and 22 meet the commit of the 20-slot gap at their jump before theirs: one event, none where the tap on feed 1 reads that request's advance |
| EPOCH_UNMET | port 13 leaves feed 0 before its tap reaches a commit's advance: one event, at its first epoch symbol on feed 1 that carries the commit's epoch |
| EPOCH_TWICE | port 14, link down, moves to feed 1 and back with each load landing inside a frame while three commits are taken, so that the first epoch symbol it reads on feed 0 is three commit advances past the last one before (an epoch kept per port would take it for one behind): no commit event in between, the third commit's event at that symbol and the fourth's where its tap reads that commit's advance |
| X_OUTPUT | Icarus: no unknown port output from the first slot after reset |

## 6 Planted Faults

Table 2 lists the faults of mutants.sh. The last four are testbench input
faults rather than RTL edits.

| Fault | Change |
|---|---|
| tap_offset | load address one slot late |
| data_bit | one transmit data bit inverted |
| raise_at_once | a raise loads at once |
| no_suppression | lowered tap never suppressed |
| closed_clears_window | frontier moved to the tap while the port is closed |
| unsigned_distance | a tap past the frontier counts as suppressed |
| closed_deals | frontier moves on while the port is closed |
| closed_fresh_deals | frontier moves on at a feed change while closed |
| no_lag_clamp | frontier lag behind the tap not bounded |
| apply_while_sending | changes applied mid-frame |
| link_cuts_frame | link down ends the frame at once |
| no_closed_load | enable with a raise waits for a gap |
| fanout_short | port 5 one fan-out stage short |
| no_fresh_pass | landing mid-frame after a feed change not counted |
| gap_rule | 2 idle slots accepted before a start |
| link_ignored | link_up ignored |
| feed_stuck | active feed never changes |
| jump_late | raise jump one slot late |
| no_look_ahead | idle prediction uses the en bit of slot p-2 for p-1 |
| no_settle | a load taken in the third slot after another (a settle of two slots) |
| early_rules | starts allowed before slot 272 |
| inject_late | the flips land one word late |
| done_late | history_inject_done pulses at the flipped write instead of the take |
| no_fixed_event | corrected words not reported |
| no_rebuild | uncorrectable control bits used raw |
| flips_add | bit B equal to bit A flips one bit instead of none |
| no_poison | a frame with an uncorrectable byte keeps its last byte |
| no_regeneration | the preamble leaves as read, with the release slot in it |
| audit_slot | the audit's slot one short of the pin slot |
| offset_never_set | TAP_INJECT never sets the offset |
| offset_stays | the offset never returns |
| offset_return_short | the offset returns at a gap of 12 idle symbols, which loses the next frame to the gap rule |
| stretch_ignored | the closed stretch is suppressed like the rest of the window |
| stretch_unaged | the stretch is neither consumed nor aged, so its end comes round again one lap later (two edits, since either one alone keeps the window exact) |
| stale_look_ahead | a settle of three slots, so that a load in the fourth slot after a change predicts the previous pin slot from the old tap's look-ahead bits |
| reopen_close_ignored | the registered start flag ignores the port closing |
| reopen_read_ignored | the suppression predicted for the next symbol ignores whether the read is open |
| look_back_long | a gap whose sof reached the port input eight slots before the episode counts |
| hold_short | a load ignores an uncorrectable entry five slots back |
| busy_from_sending | busy_after takes the output of p-7 for that of p-6 |
| busy_ahead_ignored | busy_after ignores the look-ahead bit of p-2, as if en stayed set |
| epoch_uncorrectable | uncorrectable entries count as epoch symbols |
| epoch_met_kept | the snapshot met flag is never cleared by a change of the target |
| epoch_while_met | a commit event is given while the target is met |
| epoch_commit_target | the commit epoch is compared with the snapshot target |
| epoch_commit_low_bits | the commit epoch is read from data bits 1:0 |
| epoch_met_kind | the commit met flag is cleared by a change of the snapshot target instead of the commit target |
| epoch_target_straight | the compares take the target from the port input, one slot before its register |
| epoch_reset_unmet | the snapshot met flag is clear after reset, so the first epoch symbol gives an event |
| epoch_change_meets | a change of feed sets the commit met flag |
| fanout_target_short | the target skips the region stage of the fan-out tree |
| audit_tag_early | the audit reads the tag from the sof and preamble symbol 1 |
| tb_couple | port 24 link also follows port 14 link |
| tb_noresume | links and enables never come back |
| tb_no_tag | the streams carry no release slot |
| tb_no_epochs | the streams carry no epochs |

## 7 Results

Table 3 gives the runs of commit a77fb0c (Verilator 5.046, Icarus for
X_OUTPUT). In each run all 45 checks of the Verilator testbench ran with
no error, and tb_egress_x passed with 255 frames started.

| Run | Checks run | Evaluations | Errors | Epoch events | Events on the old target |
|---|---|---|---|---|---|
| run.sh | 45 of 45 | 8,718,943 | 0 | 778 | 1 |
| run.sh +seed=7 | 45 of 45 | 8,710,360 | 0 | 778 | 2 |
| run.sh +stress | 45 of 45 | 8,719,653 | 0 | 778 | 1 |

The epoch checks made the same number of evaluations in all three runs:
EPOCH_EVENTS 350, EPOCH_ONCE 865, EPOCH_HOLD 6, EPOCH_MET 6, EPOCH_UNMET 2
and EPOCH_TWICE 3. FANOUT made 3,840,000 and REF 1,280,000.

mutants.sh with JOBS=4 caught all 56 faults of Table 2, each by every check
that its row names, and saw every check of Table 1 fail at least once. It
took 27 min 40 s.
