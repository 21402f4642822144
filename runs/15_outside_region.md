# Run 15: Release 1.2 Placed and Routed

Run 14 left the merged release 1.2 netlist stuck in the static placer's
strict legalisation with any region constraint. This run finds the cause,
holds every other logic cell outside the rectangles, and then closes timing
at both grades on the design with the snapshot banks and the commit. Every
run is nextpnr-ecp5 0.11 with the static placer.

## Cause of the stall

The static placer spreads every cell without regard to regions. Its strict
legalisation then places slices and carry chains (clusters) before single
cells, and it never rips up a clustered cell. A single cell searches ever
wider around its solver position for a legal site in its region, and the
limit that ends a hopeless legalisation is only counted between cells, not
within one cell's search. The register file grew from 6,042 to 11,268 LUT4
in release 1.2, and 3,017 of its cells drive or take a port's nets. Left
free, such logic is drawn into the port rectangles (run 14 counted 110 to
279 register file cells in three of them without regions), where its
clusters take the sites first. A port cell then finds no site it can take,
and its search never ends. Run 14's heap placer reported the same: no legal
placement for a port's own flip-flop. With every other cell held outside the
rectangles, strict legalisation passes on every run below.

`flow/regions.py` now builds a region `outside` from every logic site that
no port or writer rectangle covers and constrains every other logic cell to
it. The write strobes' rectangle stays open to other logic, since its 128
cells fill a small part of it.

## Timing after the stall

Table 1 gives tx_clk at each step, all on the netlist of `1665736` with the
changes named (grade 7 aims at 125 MHz, like grade 8).

| Step | Change | Grade 8 | Grade 7 | Slowest path |
|---|---|---|---|---|
| A | `outside` region only | s1 118.96 | s1 91.63 | commit → register file CONFIG flip-flop → port, the flip-flop pushed out of its port's rectangle |
| B | register file per-port settings and the commit's per-port logic in their port's rectangle | s1 136.15, s2 149.16 | s1 119.08, s2 120.93 | sweep decode → counter latch `held` reset, two LUTs and two crossings of the die |
| C | B and `visit` decoded a cycle ahead into a flop, `held` cleared through its data input | s1 133.76, s2 129.18 | s1 120.93, s2 113.26 | MDIO link → link LUT inside port 0's rectangle → read tree; port read tree 4:1 stage across half the die |
| D | C with the rectangles filled to 75 % | s1 143.29 | s1 132.56, s2 123.69 | snapshot take → `port_armed` |
| E | D and logic that also feeds another unit (the link LUTs) left out of the port rectangles | s1 147.60, s2 149.88 | s1 135.87, s2 131.75, s3 125.91, s4 129.03 | snapshot `ready` → `port_armed`; commit `take_q` → register file CONFIG |

Step E meets every clock with no hold violation on all six runs, and every
constrained cell lies in its rectangle. The grade 7 paths of step E are
almost all routing (6.5 to 7.1 ns of 7.4 to 7.9 ns): a snapshot take and a
commit take each fan out from the middle of the die to 32 ports. Seeds 3
and 4 at grade 7 miss the 5 % aim (131.25 MHz).

```
g7 s3 7.94 ns (route 7.07) u_registers.commit.take_q -> u_registers.port_comp_TRELLIS_FF_Q_28
g7 s1 7.36 ns (route 6.47) u_registers.ready -> u_registers.port_armed_TRELLIS_FF_Q_29
```

With the rectangles at 75 %, 4,751 tiles are boxed instead of 5,908 at 60 %,
and the register file's read and counter trees find shorter paths between
them.

Out of context, the register file with the new `visit` flop reaches 164.80
MHz at grade 7 seed 1 (165.81 MHz at `4a7322e`). The slowest path is now the
counter store's forward adder, not the latch, and the goal of 166.6 MHz is
still missed.

## Not run

Pin timing, the crossing report and the bitstream were not made for these
runs, which precede the mends of the open faults. Seeds 3 and 4 at grade 8
were not run.
