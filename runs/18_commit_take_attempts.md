# Run 18: Two Attempts on the Commit's Grade 7 Paths

Run 16 left two timing aims open: 5 % above 125 MHz at grade 7 (131.25 MHz)
on every seed, and the register file's out-of-context goal of 166.6 MHz at
grade 7. Both attempts below were built, placed and routed on all four seeds
at both grades with the flow of run 16 (static placer, regions filled to
65 %), and neither was kept. The RTL stays that of run 16. Before the
attempts, the flow reproduced run 16 exactly on the unchanged RTL (grade 7
seeds 1 and 4: 128.06 and 126.69 MHz).

## Cause

At grade 7 seeds 1 and 4 of run 16 the slowest path runs from port 6's copy
of the commit's take to the port's CONFIG enable, 7.81 ns with 6.31 ns of
routing. The copy was placed in the middle of the die at (63, 43), in the
slice of the LUT that drives the take, because the packer fed that one copy
through the slice's DI input. The copy then formed one cluster with the take
LUT, which feeds all 32 ports, so the regions left it outside port 6's
rectangle:

```
routing 3.12 commit.g_port[6].take_q [63, 43] -> commit.g_port[6].take_q_LUT4_D [15, 37]
```

Out of context, the register file reaches 157.13 MHz at grade 7 seed 1 on
the same RTL; its slowest path runs from STAGE's compensation through the
fall compare and the delayed-enable decision into the CONFIG enable
multiplexer (6.36 ns, 4.12 ns of routing).

## Attempts

1. Each port registers `take && staged[p]` from a LUT of its own, which
   equals the former copy together with the port's bit of members, so no
   port's flop can share the take LUT's slice. In addition, the CONFIG-STAGE
   difference, the fall flag and the difference-of-one flag became flops
   computed from both registers' next values, with a host unit test check
   that they equal CONFIG less STAGE in every cycle.
2. The first change alone.

Table 1 gives tx_clk in MHz (seeds 1 to 4) and the register file out of
context at grade 7 seed 1.

| RTL | Grade 8 | Grade 7 | Register file OOC |
|---|---|---|---|
| run 16 (`1442ec0`) | 146.43, 155.91, 151.52, 152.86 | 128.06, 130.31, 128.57, 126.69 | 157.13 |
| attempt 1 | 104.96, 103.85, 107.17, 102.49 | 92.17, 93.11, 89.35, 92.46 | 138.70 |
| attempt 2 (`a48db42` less the difference flops) | 122.12, 146.61, 144.20, 134.84 | 132.70, 129.90, 127.26, 119.40 | not run |

Attempt 1 moved a write data bit, a CONFIG multiplexer and an 8-bit
subtraction into one cycle that ends at each port, so every port's path
began in the middle of the die:

```
routing 4.02 u_registers.wdata_q [61, 49] -> commit.port_comp_next [14, 71]
10.85 ns (route 8.54) wdata_q -> commit.g_port[14].unit_fall
```

Attempt 2 raised grade 7 seed 1 from 128.06 to 132.70 MHz, but grade 8
seed 1 and grade 7 seed 4 failed 125 MHz on the port read tree, whose
first-stage LUTs, free of the regions, were placed across the die:

```
g8 s1 8.19 ns (route 7.42) port_comp [81, 19] -> read LUT [110, 43] -> read LUT [95, 13] -> quad_fields [95, 55]
g7 s4 8.38 ns (route 7.27) link_force [77, 37] -> read LUTs [76, 30], [95, 31], [81, 20] -> quad_fields [95, 55]
```

The netlist of attempt 2 differs from run 16 by 8 LUT4 in the register file
(13,273 against 13,265), so the spread comes from the placement of the free
read-tree logic, which a small change of the netlist can move. The read tree
is the next thing to place with its ports or to register, before the take is
changed again.

## Not run

Pin timing, crossings and bitstreams were not run for either attempt. The
short scenarios (52 of 52) and the host unit test passed on both, and the
host unit test caught the planted faults of the changed lines.
