# Run 16: Release 1.2 with the Mended Requests, Commit and Injections

Four faults were mended after run 15: a request taken after a port's change
of feed that never completed, the commit's members starting the new feed at
different frames, an injection write just after the take that was lost,
and a running receive clock with jitter taken as lost. The mends grew the
register file from 11,268 to 13,365 LUT4 and from 9,043 to 9,758 FF in the
unit report of `0eafc27` (38,158 LUT4 in the flat netlist; 13,265, 9,717
and 38,118 at `1442ec0`), and the first sweep of the
merged netlist with the flow of run 15 missed 125 MHz at both grades. This
run records the steps that closed it. Every run is nextpnr-ecp5 0.11 with
the static placer.

## Cause and fix

The mended snapshot latch of each port counts the requests the port has
not yet met and tells a change of feed apart. In the form first merged, the
gate behind it was two levels of logic with inputs from the port at the die
edge, and the legaliser, which holds every such cell outside the port
rectangles, put it far from both the port and the pending counts, so the
path from the port's event to the counts' copies crossed the die twice. The
commit's take, copied once for every four ports, also reached each port's
delayed-enable logic through five levels.

The fix has three parts:

- RTL. Each port's latch gate is one LUT on its own copy of the feed
  (`feed_seen`), its event and its arming flop, in a generate block of its
  own. The commit copies its take into each port's block, and the frozen
  counts are picked by their own visit flops, so the first stage of the
  sweep's tree needs no select from the middle of the die. The copies carry
  no reset term, which would let synthesis merge them.
- Regions. A register file group goes with a port only by its flip-flops'
  names, because synthesis names a shared LUT after any one of the nets it
  feeds. Logic without flip-flops goes with a port when everything it
  drives is that port's. Before this, the done flag of port 29 was placed in
  port 4's rectangle behind a LUT that carried port 4's name.
- Fill. At 75 % three of the four grade 7 seeds stalled in strict
  legalisation again. At 65 % none did. `flow/pnr.sh` now ends a run that
  outlasts `PNR_TIMEOUT` (5,400 s) with a failure.

## Results

Table 1 gives tx_clk in MHz for each attempt (grade 8 / grade 7, seeds in
order, "stall" for a run stopped in strict legalisation).

| Netlist and flow | Grade 8 | Grade 7 | Slowest path |
|---|---|---|---|
| merged mends, flow of run 15 (`0eafc27`) | -, 113.57, 107.60, 108.13 | -, 100.62, -, 96.43 | port event → latch gate far away → pending count copies |
| latch gates and arming flops placed with their ports by name | 93.27, 94.46 | 78.25, 80.42, 78.55, 80.31 | a port's arming LUT placed in another port's rectangle |
| pending counts and latches held in the middle of the die | 126.33, 113.30 | 113.70, 99.97, 102.84 | commit take → per-port enable; playout carry chain crowded |
| one-LUT gate, per-port take, groups by name | -, 117.44 | stall, 103.57, stall, 102.66 | done flag logic in the wrong rectangle |
| groups by flip-flop names, LUT-only logic by its loads, fill 75 % | 146.31, 148.41, 143.18, 149.52 | stall, 125.85, stall, stall | egress port rise and tap offset |
| the same at fill 65 % (seeds 1, 3, 4 only) | - | 116.18, -, 124.89, 129.05 | sweep tree select across the die |
| frozen counts picked by their visit flops, fill 65 % (`1442ec0`) | 146.43, 155.91, 151.52, 152.86 | 128.06, 130.31, 128.57, 126.69 | commit take copy → port enable; egress load sum |

At `1442ec0` every clock is met with no hold violation on all eight runs,
and every constrained cell lies in its rectangle. The slowest grade 7 paths:

```
g7 s1 7.81 ns (route 6.31) u_registers.commit.g_port[6].take_q -> gen_port[6].u_egress.enable
g7 s2 7.67 ns (route 4.89) gen_port[14].u_egress.view -> gen_port[14].u_egress.load_sum
g7 s4 7.89 ns (route 6.39) u_registers.commit.g_port[6].take_q -> gen_port[6].u_egress.enable
```

The grade 7 aim of 5 % above 125 MHz (131.25 MHz) is missed on all four
seeds. Out of context at grade 7 seed 1, the register file of `0eafc27`
reaches 160.80 MHz against the goal of 166.6 MHz, on the commit's fall
count (eight levels), and the egress port 167.22 MHz, which meets it.

The placement picture is `runs/placement.png` (grade 8, seed 1).


## Sign-off of seed 1

At `1442ec0` seed 1, `make pin-timing`, `make crossings` and `make bit`
pass at both grades. The TXC margins are 0.366/0.126 ns (setup/hold) at
grade 8 and 0.393/0.153 ns at grade 7, the receive setup margin 0.170 ns
and 0.089 ns, and the new activity crossing is 0.94 ns at grade 8 and
1.06 ns at grade 7 against its bound of 8 ns.

```
Pin timing met
rx_clk[f] activity                 Gray count                   4     1.06     8.00     6.94  u_core.gen_feed[0].u_ingress.activity_sync.meta_TRELLIS_FF_Q_1.M
Crossings met
```

## Simulation

The short scenarios (52 of 52), the host unit test and the model self-test
pass at the RTL of `1442ec0`. At `e06f763` (the same RTL) the full-length
`full_snapshots` checks 171 snapshots, 10,876 pairwise deltas and 8,388,608
launches with zero spread, and `snapshot_bound` completes every snapshot by
2,101 slots after its request against the bound of 3,612.

`full_min_frames` and `full_min_frames_one_feed` (33,554,432 launches
each, zero spread), `full_idle_gap`, `full_mixed` and `full_overflow` pass on
the same RTL. `full_reads` fails
10 register checks in six reads (RING_USED and OCTETS_GOOD one event short
of the model); it passes at `9edc25a` and `3282699` and fails at `97174a3`
and `84bdc6d`. Run 17 traced it to the model's sampling of reads, not to
the RTL.

## Not run

Seeds 2 to 4 have no pin, crossing or bitstream
run.
