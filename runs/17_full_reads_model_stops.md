# Run 17: full_reads and the Model's Stopping Points

The full-length scenario `full_reads` reads the feed registers back to back
for 23 ms of dense traffic and compares every read with the reference model
for its read slot. At `e06f763` it failed 10 of its 2,701,394 checks, in six
reads of RING_USED and OCTETS_GOOD, each one writer event short of the model.
Every run below is `make tb-full TB_CASES=tests/cases/full_reads.scn`
(Verilator, fast variant) on a checkout of the named commit.

## Cause and fix

The design was right. The model gave the failing reads the value of a later
slot in all four of its samples (r − 2 to r + 1):

```
FAIL model.register: line 14: 0x0135 reads 0x00026833 in slot 199780, model 0x000268ad [000268ad 000268ad 000268ad 000268ad]
FAIL model.register: line 14: 0x010f reads 0x00000025 in slot 448022, model 0x00000026 [00000026 00000026 00000026 00000026]
```

The model registers a read at the 24th SCK edge, eight slots before its read
slot r, and took the read's samples only when a run reached r + 1. Since
`c6f3993` the testbench runs the model up to the slot before every egress
capture, so that committed CONFIG values reach the scoreboard in time. A
capture that fell between the read's registration and r + 1 ran the model
past r − 2, and the later samples could no longer go back. With captures in
almost every slot of dense traffic, a read went wrong whenever a writer
event fell in the slots it had overrun.

The model now keeps each pending read's progress and takes each sample as
the run passes its slot, whatever the run's stopping points. A new model
self-test case, `read-stops`, stops the run at every rx edge and compares
reads of the writer's and the calendar's counters every 41 slots with the
register in its sample slot. It fails 9 checks on the previous model and
passes on the new one, and its broken input is detected.

## Results

Table 1 gives the bisection and the fix.

| Commit | What it changes | full_reads |
|---|---|---|
| `2c67d5e` | base of the STAGE work | pass |
| `94fd029` | STAGE and the synchronized commit in the RTL | pass |
| `5782df1` | the commit in the model | pass |
| `d78ad1d` | the stage verb and committed CONFIG in the harness | pass |
| `c6f3993` | a model run before every egress capture | 10 failed |
| `e06f763` | release 1.2 with its mends | 10 failed |
| `34fe454` | reads sampled as the run passes each slot | pass, 2,701,394 checks |

The short scenarios (52 of 52), `model-test` (42,829 checks) and
`model-test-breaks` (56 of 56) pass at `34fe454`, and so do all eight
full-length scenarios (`make tb-full`): `full_min_frames` and
`full_min_frames_one_feed` with 33,554,432 launches each and zero spread,
`full_snapshots` (171 snapshots, 8,388,608 launches), `snapshot_bound`
(every snapshot complete by 2,101 slots), `full_idle_gap`, `full_mixed`,
`full_overflow` and `full_reads`.
