# Run 02: Reset Tree and Ingress Output Stage

Two faults found by the seed sweeps of run 01 and of the netlist after it
were fixed, and both speed grades were swept again on four seeds. Every run is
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

## Results

Table 1 gives Fmax in MHz against 125 MHz (25 MHz for spi_sck) before and after
the ingress stage. Every run listed as met has zero hold violations.

| Speed | Seed | tx_clk `c159eb4` | tx_clk `faa5f49` | rx_clk[0] | rx_clk[1] | spi_sck | Hold |
|---|---|---|---|---|---|---|---|
| 8 | 1 | 154.80 | 144.49 | 205.38 | 198.22 | 112.82 | met |
| 8 | 2 | 146.37 | 140.85 | 183.86 | 179.37 | 125.13 | met |
| 8 | 3 | 140.51 | 157.46 | 170.68 | 197.04 | 122.85 | met |
| 8 | 4 | 144.59 | 146.67 | 199.64 | 200.04 | 112.51 | met |
| 7 | 1 | 135.72 | 128.27 | 185.05 | 179.37 | 101.24 | met |
| 7 | 2 | 126.53 | 127.44 | 171.67 | 157.95 | 106.11 | met |
| 7 | 3 | 106.92, fail | 130.06 | 169.23 | 172.00 | 107.71 | met |
| 7 | 4 | 129.82 | 127.03 | 163.29 | 160.49 | 116.63 | met |

The rx_clk and spi_sck columns are from `faa5f49`. The committed seed is 1
(`SEED ?= 1` in the Makefile), and all four seeds meet at both grades.

Utilization at `faa5f49` (speed 8, seed 1):

```
TRELLIS_COMB     16647 /   83640  19.9%
TRELLIS_FF       15645 /   83640  18.7%
TRELLIS_RAMW        80 /   10455   0.8%
DP16KD             104 /     208  50.0%
TRELLIS_IO         230 /     365  63.0%
IOLOGIC            156 /     224  69.6%
SIOLOGIC            46 /     141  32.6%
EHXPLLL              1 /       4  25.0%
```

The worst speed grade 7 paths are now inside single units, for example the
egress port's tap to its own history RAM address (7.80 to 7.87 ns, 6 logic
levels, within three tiles) and the writer's byte counter to its packing
register (7.85 ns).

![Placement, speed grade 8, seed 1, faa5f49](placement.png)

Colours: ingress orange, writer red, ring purple, scheduler green, fan-out
yellow, egress blue, SPI teal, registers brown, MDIO pink. The two rings sit
in block RAM rows 46 and 70 and the port histories at the row ends beside
their pins.

## Not checked, and next

The grade 7 margin is 1.6 % to 4 % on tx_clk. The egress port alone reaches
166 MHz out of context at grade 7, below the 167 MHz goal, on its tap-to-RAM
address path, and the block RAM output registers are still unused. Those are
the next steps for grade 7. The RGMII and SPI pin timing against the interface
budgets was not analysed.
