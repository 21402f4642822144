# Run 02: Reset Tree, Ingress Output Stage and Status Registers

Three faults found by the seed sweeps of run 01 and of the netlists after it
were fixed, and both speed grades were swept again on four seeds after each. Every run is
`make sweep SPEED=8` and `SPEED=7` (nextpnr-ecp5 0.11, heap placer, block RAM
floorplan, no `--timing-allow-fail`).

## Cause and fix

At `30fe7de`, seed 1 at speed grade 7 failed at 115.41 MHz on the power-on
reset net, which reached all 32 egress ports in one hop across the die. Commit
`c159eb4` routes each port's reset through the fan-out tree, three register
stages that are set at once by the power-on reset and released by the clock,
so every port leaves reset three slots after the core.

The sweep of `c159eb4` met every clock at speed grade 8 and on seeds 1, 2 and 4
at speed grade 7, but seed 3 at grade 7 failed at 106.92 MHz. The writer's
byte-accept logic was merged with the FIFO read logic of the ingress port and
placed 30 rows away from it:

```
Info:   clk-to-q  0.46  0.46 Source u_core.gen_feed[1].u_writer.count_TRELLIS_FF_Q_2.Q
Info:    routing  2.09  2.55 Net u_core.gen_feed[1].u_writer.count[1] (59,71) -> (60,43)
...
Info:    routing  1.77  4.93 Net ..._PFUMX_Z_C0_LUT4_Z ... (60,43) -> (53,59)
Info:    routing  1.31  6.45 Net u_core.gen_feed[1].u_writer.accept_byte (53,59) -> (53,76)
```

Commit `faa5f49` presents the ingress symbols from a register of their own
(FIFO_READ_LAG 4 to 5). The reference model takes the new value from the
package, and the ingress unit test and all 20 short scenarios pass.

Commit `bae061f` rewrote the SECDED matrix and the writer's descriptor
assignment so that Icarus compiles them. yosys proves the old and new modules
equivalent, but the mapped netlist differs by 46 LUT4, and its sweep missed on
seed 3 at speed grade 7 (121.94 MHz). The path ran from the register file's
read address into status logic that synthesis had merged beside port 8 at the
die edge and back, 3.87 ns of routing in one hop:

```
Info:   clk-to-q  0.46  0.46 Source u_core.u_registers.addr_a_TRELLIS_FF_Q_3.Q
Info:    routing  1.85  2.31 Net u_core.u_registers.addr_a[4] (76,25) -> (64,41)
Info:    routing  3.87  6.39 Net u_core.gen_port[0].u_egress.feed_LUT4_D_Z_... (64,41) -> (12,57)
```

Commit `e5455e0` registers the status of all 32 ports inside the register
file before its read multiplexer, so STATE shows the status of one slot
earlier, which the host unit testbench follows.

## Results

Table 1 gives tx_clk Fmax in MHz against 125 MHz for each netlist.

| Speed | Seed | `c159eb4` | `faa5f49` | `bae061f` | `e5455e0` |
|---|---|---|---|---|---|
| 8 | 1 | 154.80 | 144.49 | 154.25 | 147.60 |
| 8 | 2 | 146.37 | 140.85 | 146.31 | 144.26 |
| 8 | 3 | 140.51 | 157.46 | 149.68 | 151.15 |
| 8 | 4 | 144.59 | 146.67 | 146.07 | 142.94 |
| 7 | 1 | 135.72 | 128.27 | 128.78 | 130.46 |
| 7 | 2 | 126.53 | 127.44 | 134.30 | 128.82 |
| 7 | 3 | 106.92, fail | 130.06 | 121.94, fail | 126.81 |
| 7 | 4 | 129.82 | 127.03 | 129.32 | 129.67 |

Table 2 gives every clock of the final netlist, `e5455e0`, in MHz against
125 MHz (25 MHz for spi_sck). All eight runs have zero hold violations. The
committed seed is 1 (`SEED ?= 1` in the Makefile), and all four seeds meet at
both grades.

| Speed | Seed | tx_clk | rx_clk[0] | rx_clk[1] | spi_sck | Hold |
|---|---|---|---|---|---|---|
| 8 | 1 | 147.60 | 173.67 | 194.63 | 142.21 | met |
| 8 | 2 | 144.26 | 196.35 | 184.67 | 126.81 | met |
| 8 | 3 | 151.15 | 185.53 | 185.67 | 123.76 | met |
| 8 | 4 | 142.94 | 190.26 | 210.79 | 127.26 | met |
| 7 | 1 | 130.46 | 168.66 | 185.08 | 118.51 | met |
| 7 | 2 | 128.82 | 161.06 | 154.94 | 130.75 | met |
| 7 | 3 | 126.81 | 145.48 | 168.38 | 140.53 | met |
| 7 | 4 | 129.67 | 155.35 | 175.81 | 108.86 | met |

Utilization at `e5455e0` (speed 8, seed 1):

```
TRELLIS_COMB     16617 /   83640  19.9%
TRELLIS_FF       15997 /   83640  19.1%
TRELLIS_RAMW        80 /   10455   0.8%
DP16KD             104 /     208  50.0%
TRELLIS_IO         230 /     365  63.0%
IOLOGIC            156 /     224  69.6%
SIOLOGIC            46 /     141  32.6%
EHXPLLL              1 /       4  25.0%
```

The worst speed grade 7 paths are now inside single units, for example the
egress port's tap to its own history RAM address (7.67 to 7.76 ns, 6 logic
levels, within five tiles) and the ingress clock-loss counter to the writer's
copy of the ingress reset (7.89 ns, 11 logic levels).

![Placement, speed grade 8, seed 1, e5455e0](placement.png)

Colours: ingress orange, writer red, ring purple, scheduler green, fan-out
yellow, egress blue, SPI teal, registers brown, MDIO pink. The two rings sit
in block RAM rows 46 and 70 and the port histories at the row ends beside
their pins.

## Egress port alone at grade 7

Five restructurings of the egress port's tap decision were timed out of
context at speed grade 7 against the unchanged port (166.14 MHz, tap to
history RAM address, 4 logic levels). Deciding `apply` and `retap` one slot
ahead removed that path, but the placer then moved the flip-flops fed by the
RAM 11 to 17 rows away and the port fell to 153 to 155 MHz. Keeping four
logic levels in front of the address gave 163 to 165 MHz, and one variant
failed the four-state check. None was kept. The RAM without its output
register needs 5.84 ns from clock to the next flip-flop at grade 7, which caps
the port near 171 MHz whatever the tap logic does; with the output register
set in a copy of the netlist, for timing only, the RAM path dropped out and
the tap path set 170 MHz.

| Variant | Speed 8 | Speed 7 | LUT4 / FF |
|---|---|---|---|
| unchanged | 199.72 | 166.14 | 221 / 246 |
| `apply` and `retap` one slot ahead | 179.15 | 153.49 | 276 / 242 |
| `jump` and load condition one slot ahead | 189.93 | 165.34 | 241 / 246 |
| as above, idle look-ahead per tap value | 194.02 | 162.65 | 225 / 252 |
| `retap` per tap value | 172.12 | 155.28 | 254 / 252 |
| first variant with a second copy of the look-ahead bits | 178.57 | 154.92 | 256 / 246 |

## Not checked, and next

The grade 7 margin is 1.4 % to 4.4 % on tx_clk, and `bae061f` showed that a
small netlist change can move a seed across the line. The next step for grade
7 is the block RAM output register, which yosys does not infer: the history
and ring RAMs would be instantiated directly, with a model of the cell in the
testbench. The RGMII and SPI pin timing against the interface budgets was
not analysed.
