# Run 19: Epoch Targets and the Register File at Grade 7

A closed port that changed feed twice, each time with its tap landing inside
a frame of the other feed, could miss three advances of one kind. The port
compared the epoch at its tap with its own 2-bit epoch, took three ahead for
one behind, and never gave the event that the next request waited for, so
the request and every later one of its kind stayed in progress. The commit
mend of run 16 had also slowed the register file out of context at grade 7
from 165.81 to 157.13 MHz. This run records the change of the epoch rule
and the timing work that followed it. Every place and route is
nextpnr-ecp5 0.11 with the static placer, the regions and the fill of run
16.

## Cause and fix of the wait

The register file now counts the requests taken of each kind, modulo 4, and
sends both counts through the stream fan-out tree to every port as its
target epochs. A port gives one event per request, at the first epoch symbol
whose epoch equals the target after the target changed (specification,
section 14.2). The tap reads stream at most 256 + K slots old and host
writes are at least 290 slots apart, so the epoch at a tap lies between the
target less two and the target, and the modulo-4 compare is exact after any
change of feed. The register file ignores events for ``EVENT_HOLD`` (5)
slots after a take, while a port may still compare with the old target.

`commit_epoch_wrap` and `snapshot_epoch_wrap` run the failing sequence. At
`17fd2d4` both fail:

```
FAIL commit.bound: line 49: COMMIT of slot 12285 still in progress at read slot 16101, bound 15897
FAIL snapshot.bound: line 45: snapshot of slot 10999 still in progress at read slot 14815, bound 14611
```

From `3cdbd61` on both pass, with the fourth commit applying port 5's
staged value at its event.

## Register file out of context

Table 1 gives `make ooc UNIT=register_file SPEED=7 SEED=1` for each step.

| RTL | MHz | Slowest path |
|---|---|---|
| `17fd2d4` (RTL of `1442ec0`) | 157.13 | STAGE c → fall compare → delayed enable → CONFIG enable |
| `3cdbd61`, epoch targets | 163.05 | the same |
| enable and wait flops selected by the fall compare in their last LUT, not kept | 153.99, then 147.80 | fall and difference chains → remaining count |
| compare flops from the values of the slot's host write | 156.74 | counter store forward mux → low add |
| `ffe0643`, forward of the older entries chosen a stage ahead | 173.46 | |
| `fa2cc1d`, write copies with a load enable, link bit after the tree | 150.22 | index → pending-count 8:1 select across the die |
| `3a9274e`, a select copy per group, take from one flop | 184.33 | |
| `7772e18`, write enables copied beside each port | 178.86 | |
| `81c6179`, the register file's strobes kept | 163.11 | port 25's arming flop 3.96 ns from its latch gate |
| `c9aeaa4`, a copy of the arming flop for the gate | 186.74 | |
| `aa2d539`, a hold flop per port | 176.58 | |
| `561ce8a`, write-enable copies cleared in reset | 173.25 | |
| `929902e`, polled-link vector | 170.33 | |

At `c9aeaa4` seeds 2 to 4 reach 180.47, 176.58 and 178.89 MHz at grade 7,
and seed 1 205.09 MHz at grade 8; at `aa2d539` seed 2 reaches 181.00 MHz,
and at `929902e` seed 2 178.99 MHz and grade 8 seed 1 207.90 MHz. Between a take and a member's event only
host writes change CONFIG and STAGE, so each port registers the fall and
the difference from the values that the slot's host write leaves. A
simulation check in `commit_control` stops the run if the flops differ from
CONFIG and STAGE in the slot of any event; the short scenarios run with it.

## Egress port out of context

The epoch change moved the port's placement. Table 2 gives `make ooc
UNIT=egress_port SPEED=7 SEED=1`.

| RTL | MHz | LUT4 | Slowest path |
|---|---|---|---|
| `17fd2d4` | 167.22 | 608 | load sum |
| `3cdbd61` | 158.88 | 591 | read position → stretch bound distance → start_later |
| a second read position two ahead, not kept | 163.59 | | load sum |
| both, not kept | 171.82 | 692 | tap change → read address |
| `ffe0643`, both load sums registered, the offset selecting in the tap stage | 178.28 | 651 | |

At `3cdbd61` seeds 2 to 4 reach 163.56, 166.39 and 170.79 MHz. At `ffe0643`
grade 8 seed 1 reaches 191.79 MHz. In the unit report of `make synth` the
port is 679 LUT4 (632 at `1442ec0`, 651 to 656 before the grade 7 work).

## Full device

Table 3 gives tx_clk in MHz for each sweep (seeds 1 to 4).

| RTL | Grade 8 | Grade 7 | Slowest path |
|---|---|---|---|
| `ffe0643` | 135.19, 134.10, 130.96, 128.65 | 114.34, 117.08, 113.30, 103.67 | port 19's write-data copy taken as wdata_q by synthesis; port read tree through a link input LUT |
| `fa2cc1d` | 141.54, 141.68, 145.86, 141.88 | 129.92, 123.47, 130.55, 127.42 | config_write in the middle of the die → port 12's compare |
| `c9aeaa4` | 145.14, 138.54, 129.08, stopped | 120.03, 129.53, 116.20, 116.74 | the hold's compare in the middle of the die → a port's event gate → the shared arming LUT |
| `aa2d539` | 155.69, stall, stall, 151.24 | 133.64, 127.02, 130.77, stall | every clock met, but 9 to 15 config_write strobes 15 to 22 tiles outside their rectangle |
| `561ce8a` | 146.71, 135.61, 138.52, 144.68 | 131.70, 121.07, 121.80, 125.77 | take copy → port feed or enable → delayed enable |
| `929902e` | 130.06, 145.75, 141.60, 122.56 | 134.81, 131.96, 129.68, 131.16 | the same class on grade 8 seed 4 |

At `ffe0643` the 32 write-data copies, loaded every cycle from reg_wdata,
equalled wdata_q, and synthesis kept one copy, in port 19's rectangle, as
wdata_q itself:

```
routing 7.31 commit.g_port[19].write_copy [102, 15] -> commit.g_port[12] CONFIG write [13, 71]
g7 s4 9.65 ns link_force [29, 31] -> gen_port[0] link LUT [29, 12] -> gen_port[1] LUT [30, 30] -> quad_fields [21, 64]
```

At `fa2cc1d` the copies load only with a host write, and the port field
tree carries the polled link and LINK_FORCE, with STATE's link bit formed
after it. Grade 7 seed 2 then failed on a per-port write enable:

```
routing 4.43 u_registers.config_write [50, 40] -> commit.g_port[12].difference_next [10, 75]
```

Each port then took copies of the two write enables. Keeping the copies
let synthesis fold the register file's strobes into them, and the region
script found 32 write strobes where it expects 64, so the runs of `7772e18`
stopped before placement. With the strobes kept as well (`81c6179`, not
placed) the register file fell to 163.11 MHz out of context on a snapshot
latch gate far from its arming flop, which `c9aeaa4` copies. At `c9aeaa4`
the hold window's end, one compare in the middle of the die, reached every
port's event gate:

```
g7 s1 8.33 ns holding [58, 49] -> hold compare [58, 49] -> gen_port[3] event gate [27, 14] -> arming LUT [27, 30] -> armed [27, 13]
```

`aa2d539` gives each port a kept flop for the hold's end and the arming
copy a next-value LUT of its own. Every clock was met on the five runs
that finished, but the region check failed on all of them: each strobe's
input LUT also fed the port's copy of it and was pulled toward it.

```
write_strobes   96   14   22  u_core.u_registers.config_write_TRELLIS_FF_Q_10 at X87/Y51
FAIL: a cell lies 22 tiles outside its region, limit 10
```

At `561ce8a` the copies clear in reset and the strobes are registered as
at `fa2cc1d`. Every region check then passed. `929902e` changes only the
form of the polled-link vector, which Icarus could not elaborate, but
synthesis maps the whole design afresh, so it was placed and routed again.
Seven of its eight runs meet every clock with no hold violation and every
constrained cell within 4 tiles of its rectangle. Grade 8 seed 4 misses on
the commit's take copy into the port's enable. At grade 7 seed 3 is
limited by feed 0's writer hold and seed 4 by a CONFIG strobe into port
30's enable:

```
g8 s4 8.16 ns members [109, 61] -> take_q LUT [110, 74] -> gen_port[30] enable [109, 90] -> [109, 61] -> due [99, 76]
```

## Sign-off of seed 1

At `929902e` seed 1, `make pin-timing`, `make crossings` and `make bit` pass
at both grades. The TXC margins are 0.366/0.126 ns (setup/hold) at grade 8
and 0.393/0.153 ns at grade 7, and the activity crossing is 0.97 and 1.09
ns against its bound of 8 ns.

```
Pin timing met
rx_clk[f] activity                 Gray count                   4     1.09     8.00     6.91  u_core.gen_feed[1].u_ingress.activity_sync.meta_TRELLIS_FF_Q.M
Crossings met
```

The placement picture is `runs/placement.png` (grade 8, seed 1, `929902e`).

## Simulation

At `929902e` the 55 short scenarios pass, `commit_epoch_wrap` and
`snapshot_epoch_wrap` among them, with the compare-flop check active. The
egress unit test passes its 45 checks (56 planted faults caught at
`a77fb0c`), and the host unit test passes and catches 58 of its 59 planted
faults. The 59th, `hold_short`, shortened the hold register, whose top bit
no register reads since `aa2d539`, so it changed nothing; it now shortens
the hold's compare and was not run again. The 22 bad inputs of the host
test were detected on the RTL of `3cdbd61` and not run at `929902e`. The model self-test passes 60 cases with
42,977 checks and detects all 60 broken inputs. CI planted-fault rows 20 to
22 (the port's snapshot event gate, the target epochs' output and the
hold's generate check) are caught by the egress unit test, the host unit
test and lint.

The eight full-length scenarios pass at `aa2d539`, in 77 min with eight at
once: `full_min_frames` and `full_min_frames_one_feed` with 33,554,432
launches each and zero spread, `full_snapshots` with 171 snapshots, 10,876
delta checks and 8,388,608 launches, `snapshot_bound` with every snapshot
complete by 2,101 slots against the bound of 3,612, and `full_idle_gap`,
`full_mixed`, `full_overflow` and `full_reads` (2,701,394 checks). They ran
at `ffe0643` too, all eight passing.

## Not run

The full-length scenarios were not run at `929902e`. Its RTL differs from
`aa2d539` only in the reset term of the write-enable copies, the strobes'
keep attribute and the polled-link vector, and its model only in a change
of feed in pin slot S + 1 of a take, which now counts as the port's done as
it does in the RTL; the short scenarios pass on it. Seeds 2 to 4 have no pin, crossing or bitstream run. The host
interface with the SPI slave (`tests/unit/host/ooc.sh`) was not timed, and
neither were the units other than the register file and the egress port.
