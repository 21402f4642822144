# Run 01: First Full Place and Route

The whole design at full size (2 feeds, 64 ring DP16KD, 32 egress ports, 230
pins) was synthesized and placed and routed at speed grades 8 and 7 on four
seeds each, from commit `30fe7de`, with `make synth` and `make sweep SPEED=8`
and `SPEED=7` (nextpnr-ecp5 0.11, `--85k --package CABGA554`, heap placer,
block RAM floorplan, no `--timing-allow-fail`).

## Cause and fix

The first runs, on earlier snapshots of the RTL without a floorplan, missed
timing. The register file's counter logic had 29 logic levels (97 MHz), and
once it was pipelined the paths from each egress port's read address to its
history RAM crossed up to 39 rows, because the placer scattered the 32 port
RAMs. At speed grade 7 the ring RAM outputs and the same port paths failed.
The floorplan of the plan (rings in the middle of rows 46 and 70, each port's
history RAM at the end of the row nearest its pins, ingress FIFOs in row 22)
is now applied to the netlist by `scripts/floorplan.py` before placement, and
it closes both grades.

| Netlist | Speed | Floorplan | tx_clk | Result |
|---|---|---|---|---|
| early snapshot | 8 | no | 97.3 MHz | fail, register file, 29 levels |
| snapshot 1 | 8 | no | 139.4 MHz | met |
| snapshot 1 | 7 | no | 122.0 MHz | fail, ring RAM output |
| snapshot 2 | 7 | no | 118.1 MHz | fail, egress history address |
| snapshot 2 | 7 | yes | 136.4 MHz | met |
| `30fe7de` | 8, 7 | yes | below | met on every finished seed |

## Results at `30fe7de`

Every clock meets its target with zero hold violations on the six runs below,
seeds 2 to 4 at each grade.

| Speed | Seed | tx_clk | rx_clk[0] | rx_clk[1] | spi_sck | Hold |
|---|---|---|---|---|---|---|
| 8 | 2 | 149.77 | 181.95 | 164.07 | 128.67 | met |
| 8 | 3 | 127.44 | 186.12 | 182.85 | 136.80 | met |
| 8 | 4 | 137.95 | 185.12 | 165.51 | 131.16 | met |
| 7 | 2 | 128.07 | 159.01 | 159.54 | 121.01 | met |
| 7 | 3 | 127.96 | 162.34 | 147.02 | 116.04 | met |
| 7 | 4 | 132.75 | 153.30 | 156.40 | 119.99 | met |

Figures are Fmax in MHz against 125 MHz (25 MHz for spi_sck). tx_clk90 drives
only the TXC ODDRX1F and is not reported as a clock of its own.

Seed 1 failed at both grades. At speed grade 7 it closed at 115.41 MHz, and
the critical path was the power-on reset net itself, 7.34 ns of routing from
the reset generator at (44, 16) to a port at (120, 83):

```
Info:   clk-to-q  0.46  0.46 Source u_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  7.34  7.80 Net rst (44,16) -> (120,83)
Info:                          Sink u_core.gen_port[30].u_egress.sending_next_LUT4_D.C
```

At speed grade 8 the router was still working down about 70,000 arcs after
26 minutes and the run was stopped. Run 02 records the fix.

Utilization (speed 8, seed 2):

```
TRELLIS_COMB     16605 /   83640  19.9%
TRELLIS_FF       15609 /   83640  18.7%
TRELLIS_RAMW        80 /   10455   0.8%
DP16KD             104 /     208  50.0%
TRELLIS_IO         230 /     365  63.0%
IOLOGIC            156 /     224  69.6%
SIOLOGIC            46 /     141  32.6%
EHXPLLL              1 /       4  25.0%
```

Per unit, from the hierarchical synthesis (LUT4 counts a CCU2C as two):

| Unit | Count | LUT4 | FF | EBR |
|---|---|---|---|---|
| ingress_port | 2 | 808 | 718 | 2 |
| buffer_writer | 2 | 961 | 954 | 0 |
| ring_buffer | 2 | 896 | 1,308 | 64 |
| feed_scheduler | 2 | 1,686 | 1,028 | 6 |
| stream_fanout | 1 | 0 | 800 | 0 |
| egress_port | 32 | 7,040 | 7,936 | 32 |
| spi_slave | 1 | 147 | 249 | 0 |
| register_file | 1 | 3,368 | 2,217 | 0 |
| mdio_master | 2 | 334 | 388 | 0 |
| time_base, reset_gen, top | 1 | 47 | 46 | 0 |
| flat netlist | | 14,543 | 15,609 | 104 |

Worst tx_clk paths, one per run:

```
speed 8 seed 3: 7.85 ns (1.12 ns cells, 4 logic levels)
  from u_core.u_registers.addr_a_TRELLIS_FF_Q_3.Q at (48, 19)
  to   u_core.u_registers.port_fields_b_TRELLIS_FF_Q_95.DI at (11, 52)
speed 8 seed 4: 7.25 ns (1.13 ns cells, 4 logic levels)
  from u_core.gen_feed[1].u_ingress.writer_hold_TRELLIS_FF_Q.Q at (84, 21)
  to   u_core.gen_feed[1].u_writer.write_pointer_TRELLIS_FF_Q_11.M at (53, 36)
speed 7 seed 2: 7.82 ns (1.31 ns cells, 4 logic levels)
  from u_core.gen_feed[1].u_ingress.writer_hold_TRELLIS_FF_Q.Q at (59, 18)
```

Routed delays of the clock crossings, worst over the six runs: rx_clk to
tx_clk 1.31 ns, tx_clk to rx_clk 1.59 ns, spi_sck to tx_clk 3.38 ns, tx_clk to
spi_sck falling edge 1.98 ns. Every crossing is a two-flop synchronizer or a
toggle with data held for many cycles (specification, section 9), so these
delays are far inside a period.

The placement picture of the netlist that followed is in run 02.

## Units out of context

Each unit alone, `make ooc UNIT=...`, speed 8, seed 1, against the 167 MHz
goal (a third above 125 MHz). egress_port is from an earlier snapshot of the
same RTL.

| Unit | LUT4 | FF | EBR | Fmax |
|---|---|---|---|---|
| ingress_port | 349 | 352 | 1 | 172.2 (tx_clk), 207.0 (rx_clk) |
| buffer_writer | 535 | 477 | 0 | 190.9 |
| ring_buffer | 448 | 654 | 32 | 191.3 |
| feed_scheduler | 729 | 515 | 3 | 173.9 |
| stream_fanout | 0 | 800 | 0 | 885.0 |
| egress_port | 251 | 248 | 1 | 179.1 |
| spi_slave | 150 | 249 | 0 | 272.0 (tx_clk), 153.7 (spi_sck) |
| register_file | 3,347 | 2,217 | 0 | 182.9 |
| mdio_master | 168 | 194 | 0 | 248.6 |
| time_base | 25 | 24 | 0 | 398.7 |

## Not checked, and next

The tx_clk margin on the full device is 2 % to 20 %, well below the third that
the units have alone. The limits are the long routes from the ingress FIFO
(row 22) to the writer beside the ring (rows 36 to 48), the register file's
read multiplexer spread across the die, and the block RAM clock-to-output of
4.26 ns (5.05 ns at grade 7), because yosys does not infer the DP16KD output
register. Next: a register stage between the ingress FIFO and the writer (one
more slot of FIFO_READ_LAG, which the model follows), a floorplan region for
the register file, and the RAM output registers. The timing of the RGMII and
SPI pins against the interface budgets was not analysed by nextpnr.
