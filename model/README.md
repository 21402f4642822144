# Reference Model

## 1 Design

The reference model predicts, from the stimulus at the device pins, the pin slot and bytes of every frame that every egress port launches, and the value of every register in its read slot. It is written from the interface specification alone and takes its sizes and latencies from `rtl/mdr_pkg.sv`, which `scripts/gen_model_params.py` turns into `build/model/mdr_params.h` at build time. The generator stops on any `localparam` it cannot evaluate, so the model and the RTL cannot drift apart silently.

Each rising RXC edge runs the receive MAC of its feed, which writes DATA and END symbols with their presentation slots. The writer, release calendar and playout then advance symbol by symbol and frame by frame. The ingress FIFO words, descriptor queue words and port history entries are encoded with the extended Hamming code of `model/mdr_hamming.h` only where an injection register flips them, because the outcome of a word depends on its flipped bits alone. An egress port acts only in slots where a rule can change its output: a start of frame at its tap, the end of a frame, a configuration or link change, a scheduled compensation rise, a tap offset move or a read of a flipped history word. A per-slot port engine (`Config::per_slot_ports`) steps every port in every slot with the same rule code and is kept to check the event-driven one.

## 2 Interface

The calls below form the interface. Times are femtoseconds, slots are unwrapped, and calls come in nondecreasing time order.

| Call | Use |
|---|---|
| `tx_origin(t, period)` | tx_clk edge that begins slot 0, once, first |
| `rx_edge(feed, t, byte, dv, er)` | one call per rising RXC edge |
| `host_write(t, addr, data)` | committed SPI write, t being its last SCK rising edge |
| `link(slot, port, up)` | polled link of a port, changing in `slot`, without `Config::poll_phys` |
| `phy_link(t, bus, address, up)` | BMSR link of a PHY from time t, with `Config::poll_phys` |
| `phy_register(t, bus, address, reg, value)` | content of a PHY register from time t, with `Config::poll_phys`, BMSR's link bit excepted; called with the power-up values and at every change the PHY makes (a host write, a reset to its defaults) |
| `host_read(t, addr)` | host read, t being its 24th SCK rising edge |
| `take_reads()` | values of the reads whose read slot has been run |
| `take_link_changes()` | polled link changes predicted so far |
| `next_change(port)`, `settle_holds(port)` | slot of a due load, and changes held back by the settle rule |
| `run_until(slot)` | run through `slot` |
| `take_launches()` | launches whose last byte has left the pins |
| `read_register(addr)` | register value at the end of the last slot run |
| `predictable(addr)` | true for every register; LINK_STATUS0/1 and MDIO_DATA0/1 read `REGISTER_UNKNOWN` without `Config::poll_phys`, and their reads are then not `known` |
| `ingress_reset_intervals(feed)` | slots in which `ingress_reset` is high |

After `run_until(s)`, a later rx edge, host write or PHY call must fall after the tx_clk edge that begins slot s + 1, and a later `link()` must name a slot above s. One model covers one power-on interval, from slot 0 to LOCK falling, so STATUS bit 0 (PLL lock) reads 1 and a new model is needed after each power-on reset. The model throws `ModelError` on a call out of order, on an rx edge that meets a tx_clk edge, and when a hold and slot width would make the calendar compare values 2^(SLOT_BITS−1) or more apart.

## 3 Timing Rules

The interface specification leaves the rules below to the implementation. The model fixes them as stated, and the RTL must match.

| Rule | Model |
|---|---|
| Clock activity | Tx cycle n, between the edges that begin slots n and n + 1, is active when the number of rx edges in it is not a multiple of four (the two-bit Gray count of rx edges changed). It is counted in slot n + ACTIVITY_LAG. |
| Clock loss | The quiet count is 0 after an active counted slot and otherwise grows to CLOCK_LOSS_CYCLES, where the clock is lost. The run count is 0 while lost and otherwise grows to CLOCK_RELEASE_CYCLES. |
| Clock release | With the run count r at the end of slot s, the rx side is held from slot s + 1 while r < RX_RELEASE_CYCLES and `ingress_reset` is high from slot s + 1 while r < CLOCK_RELEASE_CYCLES. Power-on reset leaves the quiet count full and the run at 0 in slot 0. |
| Rx side release | Released from the tx_clk edge that begins slot b, the MAC sees the byte of the last rx edge before that edge first, and accepts a burst when DV is low on that byte or a later one before the burst starts. |
| Hold decision | Frame n starts in the first slot s after the playout is free with E + H − 255 − PIPE_K ≤ s, H being the hold in effect in slot s − HOLD_DECISION_LEAD. |
| Bad-FCS ending | Word w is read before frame byte 8w − PLAYOUT_READ_LEAD (8) is emitted, so every FCS byte from there on is replaced. With PLAYOUT_READ_LEAD at 8 all four are. |
| Port rule slot | Every port rule is stated for the pin slot of the symbol concerned. CONFIG_SEEN_LAG counts from the commit slot to the first pin slot whose rules use the new value. |
| Rule application | A change seen while a port is sending, or in the first idle slot after its frame, applies in the slot after that first idle slot (e + 2 for a last byte in e). |
| Pending rise | A rise is pending in every settled slot in which the port is open now and in the slot before. The jump takes the first sof with at least 12 + D idle stream symbols before it that reaches the port input (stream slot + FANOUT_STAGES) no earlier than 7 slots before the first pending slot, and takes effect in the slot in which the new tap reads that sof. Any change of the seen enable, feed, compensation or link ends the pending run. |
| Settle | No load or jump in the four slots after a load or jump, and no rise pending in them. A held load is taken in the fifth slot, or after the frame end, by its class then. |
| MDIO poll | Frame f of a bus has bit b rising at MDIO_FIRST_RISE + MDIO_BIT_SLOTS (65 f + b). A command written in slot c on a free bus takes the first frame decided after c, the decision being one slot before bit 0 is driven, and keeps the bus busy until its link update slot. A command whose write takes effect in the decision slot waits for the next frame. Other frames poll BMSR of PHYs 1 to 17 in turn. The PHY answers with its state at the rise of bit 45 unless PHY_RESET held its line as of two slots before, link status latching low until read, and link_up follows MDIO_LINK_LAG slots after that rise. |
| Read slot | A read with its 24th SCK rising edge at t is valued for r = S(t) + 8: the writer counters (GOOD to OVERFLOW, FIFO_CORRECTED, FRAMES_FIFO_ERROR, OCTETS_GOOD) as of slot r − 2, RELEASED to ECC_UNCORRECTABLE, DESC_CORRECTED, FRAMES_DESC_ERROR and OCTETS_RELEASED as of r − 1, RING_USED with additions as of r − 2 and removals as of r − 1, QUEUE_DEPTH with additions as of r − 3 and removals as of r − 1, and every other register, STATE, SENT, PASSED and OCTETS_SENT included, as of r. The link bit of STATE is the port's input in slot r, which its rules see in slot r + CONFIG_SEEN_LAG. A counter read returns the low word and sets COUNTER_HIGH to the high word of the same value, a LATENESS_SUM_LO read LATENESS_SUM_HI too. |
| Suppression window | The frontier is the stream slot after the last one tapped while the port was open. A change of c on the same feed (rules 3a, 3c, 3d) leaves the frontier in place, so it adds the fall or takes off the rise. Stream tapped while the port is closed leaves it in place too. A feed change clears it. The window is the stream before the frontier outside the closed stretch. |
| Rule 3a | The port counts as closed when it is disabled or without link in the current slot or the slot before, so one write that enables a port and raises its c loads at once. A feed change made this way counts PASSED when the new tap lands inside a frame of an open port. |
| Length 0 | An SFD followed by DV low ends a frame of length 0 at the SFD edge: END with RUNT, counted by the writer. |
| Oversize | RX_ER on the edge of byte 1,523 still makes the status RX_ERROR. |
| Overflow | A dropped frame counts OVERFLOW once. Its END and a reset during it count nothing more. |
| ECC injection | A bit index above 71 flips nothing, and bit_b equal to bit_a cancels. The arm is used by the first DATA symbol presented in or after the commit slot. |
| Injection arms | HISTORY_, INGRESS_, DESC_ and TAP_INJECT hold one value each. An arm is taken only from the latest write committed by the slot in which a unit looks, with the fields of that write, so a write committed in the take slot replaces the pending arm, which never acts. The arm bit reads 0 from the second slot after the take for ECC_ and DESC_INJECT and from the third for INGRESS_ and HISTORY_INJECT, as the unit's done pulse reaches the register file. TAP_INJECT's reads 0 from the pin slot of the load that sets the offset, three slots later than the design's. A write before the take slot replaces the pending arm, and a later one arms again. |
| Ingress symbol marks | DATA carries the parity of the ENDs that the MAC has written since its rx side reset in value bit 8 and the first-byte flag in bit 9; END carries that parity in kind bit 0. |
| INGRESS_INJECT | Taken 3 slots before the presentation of the first symbol of a frame presented 3 or more slots after the commit slot, when that symbol is read from the FIFO: a DATA with the first flag, or an END presented between frames. That symbol is index 0, and the read word of index k is flipped. |
| FIFO word outcome | Counted in the presentation slot of the word. A corrected word is used. An uncorrectable one is dropped and starts discard mode as the amended proposal states, the discard parity being the writer's expected parity, which is the parity of the frame in progress inside a frame and of the next frame between frames. |
| Discard mode | A flagged DATA ends it and starts a frame. An unflagged DATA of the discard parity is dropped, one of the other parity takes that parity and counts FRAMES_FIFO_ERROR. An END of the discard parity ends it silently, one of the other parity ends it and counts its own status. An ingress reset ends it and sets the expected parity to 0. |
| DESC_INJECT | Taken 2 slots after an END GOOD is presented, when the writer pushes that descriptor, by the first descriptor for which that slot is in or after the commit slot. Bits 55 and above flip nothing. |
| Descriptor head | A descriptor is the decoded head from h = max(push + DESC_HEAD_LAG, previous pop + DESC_NEXT_LAG), the pop of a released one being its P. A corrected one counts DESC_CORRECTED in h and is released no earlier than h. An uncorrectable one leaves in h: QUEUE_DEPTH falls and FRAMES_DESC_ERROR counts there, the playout recurrence is untouched, and its words are freed with the next released frame's words. |
| HISTORY_INJECT | Taken by the first sof of the named feed whose stream slot x plus FANOUT_STAGES is at or after the commit slot. The word of stream slot x + k of that feed in the named port's history gets the flips, whatever that slot holds. Bits 18 and above flip nothing. |
| History read | Every tap read of a flipped word of the active feed from pin slot 272, the first rule slot counts HISTORY_CORRECTED or HISTORY_UNCORRECTABLE in its pin slot, also a read while the port is closed and every re-read. |
| Uncorrectable entry | Rebuilt from the entry of slot n − 1, which gives en and sof exactly. In the slot of a load (the offset set included) it is taken as idle. In the slot of a jump (the offset removal included) it is the sof the jump lands on. No load, the offset set included, is taken in pin slot n + 4 or n + 5 after an uncorrectable read in n, whether the port is open or not, and a held load waits for the first later slot that allows one. A port whose frame bytes include an uncorrectable entry sends the raw byte there and flips its last byte once, by 0x07 when the last byte's own entry is uncorrectable and by 0x01 otherwise. |
| Launch audit | A frame started in pin slot n at active c counts LAUNCH_ERRORS in slot n + 2 when (n + c) mod 1024 differs from (x + 255 + PIPE_K) mod 1024, x being its sof's stream slot, unless the entry of stream slot x + 1 or x + 2, which hold the tag, is uncorrectable. |
| Stream epochs | A SNAPSHOT or COMMIT write with bit 0 set, committing in slot S, is taken when no request of its kind is in progress in S (one that completes in S is not), and is otherwise refused. A taken request advances each feed at its first idle stream slot at or after S + EPOCH_LEAD, the flip slot F(f). Every idle symbol and sof carries the number of advances of each kind at or before its slot, modulo 4. |
| Port epochs | From pin slot 272, a tap symbol that is idle or a sof and not uncorrectable is an epoch symbol. After each take of a kind, a port gives an event of that kind in the pin slot of the first epoch symbol whose epoch equals the number of requests of that kind taken, which is its target. It gives at most one event per request, so a port that read an advance on one feed gives none when it reads the same advance on the other. The model throws `ModelError` when an epoch symbol carries an epoch outside the target less two to the target, or when an event falls before pin slot S + EVENT_HOLD + 1. |
| Completion | A port's done slot for the latest request of a kind, taken in S, is the pin slot of its event for that request or of a change of its active feed at S + 1 or later, whichever is first. An event in the pin slot of the change meets nothing. A commit reads complete from max(F(0), F(1), every committing port's done slot) + COMPLETE_LAG. A snapshot's gathered slot is G = max(F(0), F(1), every port's done slot) + 1, and it reads complete from W + 7, W being the slot of the 256th slot from G on that is not a sweep stall. The slot r − 1 of every read of a live store counter (any counter but the lateness sum) is a stall. SNAPSHOT bits 3:2 count completed snapshots. The refused bit is set in the slot of a refusal and cleared by a write with bit 1 set, which a refusal in the same slot overrides. |
| Snapshot latch | The ingress and writer counters of both feeds are taken as of slot S, the release counters of feed f, the lateness sum and LATENESS_MAX as of F(f) − 1, and the counters of a port as of its done slot less one. |
| Snapshot window | 0x1000 + A reads the low word and 0x2000 + A the high word of the snapshot of counter A in the last snapshot complete in the read slot, and 0 before the first. 0x1000 + A of LATENESS_MAX reads its snapshot and 0x2000 + A reads 0. Every other address of the window reads 0. A read of 0x1000 + A of a counter, the lateness sum included, sets COUNTER_HIGH to the snapshot's high word. |
| Commit take | A COMMIT taken in S commits the ports whose STAGE bit 31 is set in S − 1. CONFIG of each holds, from S + 1, its enable and the active feed and c of pin slot S + 1, seen by its rules from S + 1 + CONFIG_SEEN_LAG. |
| Commit event | The event of a committing port that meets the commit, in pin slot n, writes CONFIG from n + 1 (seen from n + COMMIT_APPLY_LAG) with STAGE as of n, and STAGE bit 31 reads 0 from n + 1 unless a STAGE write takes effect in n + 1. A change of feed before the event ends the port's part and leaves it staged. Against CONFIG as of n, a remap, or an enable with a lower c (by D), is written with enable clear, and enable follows from F + 1, F being the (D + 1)th ready slot from n for an enable and from n + COMMIT_APPLY_LAG for a remap (D is 0 for a remap without a fall). Slot t is ready when the port is not busy in pin slots t − 2 and t − 1, so a frame that the port starts before F holds the count until two slots after its busy_end. A direct CONFIG write, or the take of the next COMMIT, that takes effect in n + 2 to F + 1 cancels the enable. In one slot a committed value is applied after a direct write. |
| STATUS | Bit 0 is 1. Bit 1 + f is 1 in every slot in which receive clock f is not lost by the clock-loss rule, so it falls in the slot in which `ingress_reset` rises for a loss and rises in the slot after the first active counted slot. Bit 3 is set in the slot of a launch error on any port, and a write with bit 3 set clears it in its commit slot unless an error falls in that same slot. |
| TAP_INJECT offset | The tap reads n − PIPE_K − 255 + c − o. The arm sets o = 1 by a load of the active settings at the first load point (pin slot above busy_end, settled, no jump in the slot) at least CONFIG_SEEN_LAG slots after the commit in which o is 0 and the seen feed and c equal the active ones, so that no other load or rise is due. Once a frame has started with o = 1 in pin slot n, o is removed as a pending rise with D = 1, pending in every settled slot from n + 6 on in which the seen feed and c equal the active ones, whether the port is open or not. The tap then jumps one slot forward onto the first sof with at least 13 idle stream symbols before it that reaches the port input no earlier than 7 slots before the run began, so a line-rate feed keeps o until a longer gap. STATE.pending does not show this run. Both moves restart the settle slots, real loads and jumps keep o, and jumps are scheduled with o included. |
| Closed stretch | When the port closes, the stretch starts at the frontier. When it opens, the stretch ends at the first symbol its tap reads. A feed change while closed clears the frontier and starts a new stretch at the new tap, and one while open clears both. A tap symbol is suppressed when it lies before the frontier and outside the stretch. Positions are unbounded, so the ageing of the stretch and the frontier in the RTL's 10-bit positions must give the same answers. |
| MDIO_DATA | A write to MDIO_CMD in slot c is taken when the bus is not busy in c, with the first frame decided after c, and ends in u, the update slot of that frame. MDIO_DATA reads busy in [c, u), done from u until the next MDIO_CMD write's commit slot (a write in u itself wins), and in bits 15:0 the answer to the last read access that has ended: the PHY register, BMSR with its link bit and latch as for a poll, or 0xFFFF from an address above 17 or a PHY held in reset. A write access leaves bits 15:0 unchanged. Polls never change MDIO_DATA. |
| HOLD write | The whole written word is clamped to 500..50,000. |

Every constant named here comes from `rtl/mdr_pkg.sv`. DESC_HEAD_LAG and DESC_NEXT_LAG are read from it once it defines them, and until then `model/mdr_internal.h` sets them to 4 and 3.

## 4 Counter Timing

Counters change in the slots below. The harness should compare them where no event is due within a few slots, since the RTL may differ by its register stages.

| Counter | Slot |
|---|---|
| GOOD, FCS_BAD, RUNT, OVERSIZE, RX_ERROR, OCTETS_GOOD | END presented |
| OVERFLOW | first DATA symbol presented |
| CUT | `ingress_reset` rises |
| RELEASED, LATE, LATENESS_*, OCTETS_RELEASED | P(n) |
| ECC_CORRECTED, ECC_UNCORRECTABLE | first byte of the word emitted |
| SENT, PASSED | pin slot of the sof at the tap |
| OCTETS_SENT | pin slot of each byte from the destination address to the FCS |
| RING_USED | word complete, END, or free presented |
| QUEUE_DEPTH | END GOOD presented, P(n), drop slot h |
| FIFO_CORRECTED | word presented |
| FRAMES_FIFO_ERROR | uncorrectable word presented, or unflagged DATA of the other parity presented in discard mode |
| DESC_CORRECTED, FRAMES_DESC_ERROR | head slot h |
| LAUNCH_ERRORS | pin slot of the sof at the tap plus 2 |
| HISTORY_CORRECTED, HISTORY_UNCORRECTABLE | pin slot of each tap read |

## 5 Build and Test

The make fragment `model/model.mk` provides the targets below.

| Target | Result |
|---|---|
| `model` | `build/model/libmdr_model.a` |
| `model-test` | self-test, hand-computed cases and the engine cross-check |
| `model-test-breaks` | runs every case with its input broken, and fails unless each case fails |
| `model-bench` | full-length run of the model alone |

The full-length run sends 2^20 minimum frames per feed at line rate, feed 0 at +100 ppm and feed 1 at −100 ppm, hold 50,000 slots, all 32 ports subscribed across compensations of 0 to 255. It checks every launch against a release slot worked out from the edge times. The results of commit `34fe454` on the build machine, with eleven other jobs running, are these.

| Run | Time | Result |
|---|---|---|
| `model-test` | 1.3 to 1.5 s | 56 cases pass, 42,829 checks, the port cases in both engines |
| `model-test-breaks` | about 5 s | 56 of 56 breaks detected |
| `model-bench` | 18.6 s (106 ns per rx edge) | 33,554,432 launches, no cross-port difference, maximum lateness 8,809 slots on feed 0 |

Under the same load the bench took 29.9 s at commit `2c67d5e`, before the commit rules, so the load and not the model sets these times. With three other jobs it took 19.2 s at `f5c37d8`, 19.6 s at `820ee12`, before the stream epochs, and 19.0 s at `db795b9`, before the upset, audit and window rules. The bench takes no snapshot, so it times the epoch search of the port engine only where no advance exists.

The ten `port-epochs-*` cases compute their slots from the rules of section 3 by hand: two feeds flipping apart, a fall after two snapshots that rereads only stream after the second advance, a change of feed between the two flips, refused, cleared and completion-slot writes, six snapshots through the 2-bit wrap, a SNAPSHOT and a COMMIT taken after a port moved into a 1,522-byte frame of the other feed, which both meet at the idle symbol after it, and a port moved during one snapshot whose first epoch symbol on the new feed already carries the next snapshot's epoch, so that its one event there meets the next snapshot. In `port-epochs-wrap-feeds` a closed port moves to feed 1 and back, each time into a frame and before it reads the advance of its old feed, while three commits with nothing staged advance both feeds. The first epoch symbol that it then reads carries the third advance, one behind the fourth COMMIT, for which it is staged, so it gives its event at the fourth advance, applies its value there and completes the commit. `port-epochs-wrap-snapshot` makes the same moves under four snapshots while the other ports sit at c = 255, so the moving port sets every completion slot: two by its changes of feed and two by its events. In `port-epochs-met-before-move` a port meets a commit on feed 0 and then moves into a frame of feed 1 before that feed's advance. Its read of that advance falls while the next COMMIT is in progress and gives no event, so the value staged for the next commit is applied once, at its event for the next advance. `port-feed-change-take` moves two open ports to feed 1 by loads held behind a frame, into pin slots S and S + 1 of a snapshot taken in S. The first change is not the port's done, so its counters latch at its event with the frame that it passed on the new feed, and the second is, so they latch without it. The model of `17fd2d4`, which compared each port's own epochs, never completes the fourth COMMIT or the third snapshot of the two wrap cases. The case `snapshot-words` checks every group's latch slot against the live values there, with high words preset past 2^32, the completion with one sweep stall, and the snapshot window's reads and COUNTER_HIGH. At `929902e`, `model-test` passes 60 cases with 42,977 checks, and `model-test-breaks` detects all 60 broken inputs.

The case `read-stops` reads the writer's and the calendar's counters every 41 slots under line-rate traffic while the harness stops the run at every rx edge, and compares each read with the register in its sample slot, so a read's value does not depend on where `run_until` stops.

The case `port-history-hold` reads one uncorrectable idle entry on each of four ports and then sees a fall 3, 4, 5 and 6 slots later. The falls seen 4 and 5 slots after the read are taken 6 slots after it, the others at once.

The eight `port-commit-*` cases compute theirs the same way: STAGE, CONFIG, STATE and COMMIT around a commit on idle feeds with a port that leaves by a change of feed, falls of 70 with direct writes while the enable waits, in its slot and in the slot of the event's write, a STAGE write in that slot carried to a second commit, three ports at c = 0, 255 and 100 enabled at c = 0 by one commit in line-rate traffic, all starting with the same frame, and a rise pending at the COMMIT that is dropped, so that two ports disabled by it end with the same frame, and a port that was not committing and meets an advance only after the next COMMIT, whose event meets nothing, so that it applies its staged value at its next event. In `port-commit-remap` three ports leave feed 1, which sends 1,522-byte frames, for feed 0 with a fall of 93, at their own c and with a rise of 50, and each starts a feed 1 frame after its event, so the first two start the first feed 0 frame 13 slots or more after that frame's last byte. In `port-commit-remap-idle` two ports leave an idle feed 1 with a feed 0 sof 5 slots after their point, and both start the frame after it.

## 6 Limits

The read slots of section 3 were found by comparing reads in mid-traffic with the model at r − 2 to r + 1 and are not all what the interface specification states for counters. A PHY reset line that changes while its PHY answers a frame is outside the MDIO rule, and so is a host BMSR write. The model assumes that no rx edge meets a tx_clk edge and that DV does not change within a few edges of the rx side release. Counters pass 2^32 and 2^64 only in the `counters` case, which presets them with `preset_counter`, and no case carries the lateness sum past 2^32. A symbol left in the ingress FIFO at an ingress reset is dropped, but the detector timing makes this case unreachable.

An uncorrectable history entry is rebuilt with its last look-ahead bit set. In the RTL that bit reaches only the load decisions that the held load of section 3 already stops, and no jump, so the model does not carry it. The model refuses (`ModelError`) an uncorrectable entry that would be rebuilt from one that was itself rebuilt or taken at a retap, which takes three flipped words in a row or two around a load. Several uncorrectable entries in one frame flip its last byte once. A flipped history word cannot be read before pin slot 272, because no host write commits that early, so the start slot of the rules is not modelled for it.
