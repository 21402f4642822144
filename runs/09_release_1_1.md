# Run 09: Unit Timing and Release 1.1

Run 08 left two units below the out-of-context goal of a third above
125 MHz at grade 7: the egress port (145.41 MHz on seed 1) and the ingress
port's rx_clk (161.68 MHz on seed 1). This record covers the work on those
units, the change of the out-of-context placer, and `make full` on a clean
clone of release 1.1. Every run is nextpnr-ecp5 0.11. Out-of-context
figures are routed Fmax of `clk` at grade 7 unless a row says otherwise.

## Out-of-context placer

The out-of-context runs of run 08 used nextpnr's default heap placer, while
the full device is placed with the static placer. On the egress port the
heap placer put the logic at rows 2 to 5 and the history block RAM at row
22, so every path into the RAM carried about 5 ns of routing:

```
grade 7 seed 2, heap: 7.07 ns (1.85 ns cells, 5 logic levels)
  from sending_TRELLIS_FF_Q.Q at (33, 3)
  to   history.block.ADB5 at (31, 22)
```

`make ooc` now places each unit with the full device's placer (`PLACER`,
static). The ring buffer is the exception: alone, with 64 block RAMs and 448
LUT4, the static placer did not converge, its penalty still rising after
45,000 iterations, and the run was stopped by hand. It keeps the heap
placer, and the Makefile says why.

```
Info: iter=999 steplen=1.936495 a=502.050903 penalty=[694.15, 694.15, 694.15, 694.15]
Info: iter=44999 steplen=1.849450 a=22502.490234 penalty=[44694.15, 44694.15, 44694.15, 44694.15]
```

With the static placer the feed scheduler fell from 171.00 MHz (heap placer, run 08) to 157.70 MHz.
Its path ran from the playout's codeword register through six LUT levels.
Synthesis had turned the look-up of `low_member` in the constant column set
into a ROM, then merged the syndrome register into the ROM's address and
moved it behind the ROM's logic (`memory_bmux2rom`, then the read-port
register). The look-up is now written as nibble compares, and the scheduler
reaches 169.72 and 177.34 MHz on seeds 1 and 2.

## Ingress port

The MAC's length compares (zero, runt, maximum) are kept as flags beside
the length counter, set from the count before each increment, so the
symbol register no longer sits six levels behind the counter. rx_clk at
grade 7:

| Commit | Placer | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `23bb2ad` | heap | 161.68 | 178.54 | not run |
| `42d3826` | heap | 185.67 | 170.94 | not run |
| `42d3826` | static | 196.77 | 179.05 | 190.99 |

## Egress port

The first restructuring (`42d3826`) registered every late decision it
could. busy_after is registered from the inputs of the rule stage's
registers and selects last between the two outcomes of retap. The read
position is a flip-flop, and two more carry chains per window bound test
whether a bound lies two positions ahead. The tap offset is taken off after
the load sum. It met the goal on all four seeds, but the port grew from 579
to 723 LUT4 (+25 %), more than the tenth that the requirements allow a unit
to grow to close grade 7. With that growth the full device could not be
placed either:

```
RuntimeError: regions: no free rectangle of 176 tiles within 30 tiles of the RAM of port 31
```

The versions below were then synthesized with the same yosys script and
placed with the same nextpnr options from scratch copies of the port, each
adding or removing one change. The figures move by up to 8 % between seeds,
and each change gains a few percent on one path class while another takes
its place: the window's bound tests behind the read position's carry chain,
the load sum behind the tap offset, the history RAM output through the
syndrome compare, and the check stage through retap to the RAM address, each
about 6.2 to 6.5 ns at grade 7.

Table 1 gives the versions, at grade 7 with the static placer unless a row
says otherwise.

| Port version | LUT4 | Growth | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `23bb2ad`, heap placer | 579 | | 145.41 | 141.38 | 147.58 | 144.32 |
| `23bb2ad` | 579 | | 144.05 | 149.90 | 155.06 | 149.37 |
| `42d3826`, every change | 723 | +24.9 % | 171.91 | 177.68 | 172.41 | 171.61 |
| the same without the second carry chains, launch slot registered, range and zero tests per half | 684 | +18.1 % | 170.13 | 162.34 | 168.12 | 166.25 |
| from `23bb2ad`: busy_after, dealt and closes registered | 595 | +2.8 % | 149.75 | 148.68 | 147.38 | 140.21 |
| and the read position as a flip-flop | 601 | +3.8 % | 152.91 | 158.70 | 157.60 | 160.85 |
| and the bound tests before their select, range and zero tests per half | 601 | +3.8 % | 158.78 | 155.28 | 155.33 | 161.32 |
| and the syndromes kept as nets | 604 | +4.3 % | 155.55 | 160.57 | 159.41 | 154.85 |
| and the launch slot registered, muted_read selecting last (`d61949f`) | 609 | +5.2 % | 159.16 | 162.68 | 154.54 | 156.62 |
| the same with the bound tests kept as nets | 589 | +1.7 % | 156.91 | 155.81 | 155.69 | 154.73 |
| the same with retap's outcomes selected by busy | 601 | +3.8 % | 146.41 | 158.18 | 152.79 | 146.16 |

LUT4 counts CCU2C as two. `d61949f` keeps the port within a tenth
and reaches 181.65 MHz at grade 8, but misses the goal of 166.6 MHz at
grade 7 (README, known issues). Closing it within the tenth needs fewer
logic levels per path class than these changes give, for example a pipeline
stage between the history RAM and the check stage, which moves the port's
latency constants and the model with them.

Every change keeps the port's behaviour. busy_after is a register now, so
the egress unit testbench compares it in every slot with the look-ahead
taken from the rule stage's registers (check `BUSY`). A copy of the port
that registers busy_after from `sending` instead of `sending_next` fails it:

```
ERROR BUSY: slot 276 port 14: busy_after 0, from the rule registers 1
BUSY           1280000  checks 5325   errors     FAIL
tb_egress: FAIL (6 checks)
```

Growth for this closure, out-of-context synthesis at `23bb2ad` against
`d61949f`: egress port 579 to 609 LUT4 (+5.2 %), feed scheduler 1,282 to
1,318 (+2.8 %), ingress port 650 to 652 (+0.3 %). In the full netlist's
unit report the egress port goes from 651 to 656 LUT4 to 667 to 671
(+2.5 % at most), while the ingress port (943 to 946, now 910 to 911) and
the feed scheduler (1,435 to 1,487, now 1,415 to 1,467) shrink.

## Egress rectangles

At `42d3826` and again at `d61949f` the egress rectangles, sized for 55 %
of their tiles, no longer fit around every history RAM:

```
RuntimeError: regions: no free rectangle of 148 tiles within 30 tiles of the RAM of port 26
```

They are now sized for 60 % (`8afbaa4`). The static placer legalizes the
ports in them, and 0.11 to 0.18 % of the 35,033 constrained cells lie
outside, at most 4 tiles (Table 2).

## Release run

`make full` ran on a clean clone of `8afbaa4` with an empty home folder
and passed all 35 stages in 50 min 48 s. An out-of-context stage passes
when its run completes; the goal is judged in Table 3.

```
bit-7                        pass 3
bit-8                        pass 1
checksums                    pass 0
crossings-7                  pass 11
crossings-8                  pass 10
floorplan                    pass 3
lint                         pass 5
mutants                      pass 290
ooc-buffer_writer-7          pass 28
ooc-buffer_writer-8          pass 27
ooc-egress_port-7            pass 28
ooc-egress_port-8            pass 29
ooc-feed_scheduler-7         pass 35
ooc-feed_scheduler-8         pass 37
ooc-ingress_port-7           pass 31
ooc-ingress_port-8           pass 29
ooc-mdio_master-7            pass 22
ooc-mdio_master-8            pass 24
ooc-register_file-7          pass 77
ooc-register_file-8          pass 67
ooc-ring_buffer-7            pass 16
ooc-ring_buffer-8            pass 15
ooc-spi_slave-7              pass 22
ooc-spi_slave-8              pass 25
ooc-stream_fanout-7          pass 25
ooc-stream_fanout-8          pass 26
ooc-time_base-7              pass 12
ooc-time_base-8              pass 12
pack                         pass 5
pin-timing-7                 pass 95
pin-timing-8                 pass 74
sweep-7                      pass 430
sweep-8                      pass 453
synth                        pass 210
tb-full                      pass 2825
```

Table 2 gives the sweeps. Every clock and hold is met on all eight runs,
and tx_clk at grade 7 has 1.8 to 6.1 % to spare (run 08: 1.7 to 5.3 %). The
slowest path at grade 7 is in an egress port on every seed, from the check
stage to the history RAM address (seeds 1 and 3) or from the RAM output to
the check stage (seeds 2 and 4), with the port's logic 22 to 34 tiles from
its RAM.

| Grade | Seed | tx_clk | rx_clk[0] | rx_clk[1] | spi_sck | Hold | Cells outside | Timing |
|---|---|---|---|---|---|---|---|---|
| 8 | 1 | 151.17 | 156.10 | 172.21 | 142.05 | 0 | 62, 2 tiles | met |
| 8 | 2 | 149.34 | 197.32 | 182.62 | 151.29 | 0 | 44, 2 tiles | met |
| 8 | 3 | 148.08 | 187.51 | 190.95 | 128.80 | 0 | 60, 3 tiles | met |
| 8 | 4 | 143.68 | 195.54 | 193.65 | 138.66 | 0 | 57, 4 tiles | met |
| 7 | 1 | 130.89 | 161.39 | 160.90 | 112.87 | 0 | 48, 2 tiles | met |
| 7 | 2 | 132.68 | 158.98 | 151.95 | 123.98 | 0 | 52, 3 tiles | met |
| 7 | 3 | 127.23 | 152.25 | 168.21 | 122.34 | 0 | 37, 3 tiles | met |
| 7 | 4 | 129.37 | 162.95 | 144.55 | 125.63 | 0 | 59, 3 tiles | met |

```
grade 7 seed 3: 7.86 ns (1.91 ns cells, 6 logic levels)
  from u_core.gen_port[10].u_egress.check_code_TRELLIS_FF_Q_4.Q at (26, 67)
```

Pin timing and crossings passed at both grades on seed 1:

```
grade 8: Worst TXC margins against RGMII 2.0 TsetupT and TholdT 1.2 ns: setup 0.366 ns, hold 0.126 ns
grade 7: Worst margins against RGMII 2.0 TsetupR and TholdR 1.0 ns (assumed): setup 0.089 ns, hold 0.877 ns
grade 7: SCK falling to MISO at the pin: latest 11.977 ns, earliest 10.075 ns
  against half a period less host setup and board (13.0 ns): margin 1.023 ns
grade 7: RESET_N to tx_clk arm              RESET_N                      3     5.57     8.00     2.43
```

Table 3 gives every unit out of context on seed 1, with its LUT4 against
release 1.0 (`eb792a2`) from the full netlist's unit report.

| Unit | Grade 8 | Grade 7 | Goal | LUT4 each | Release 1.0 | Growth |
|---|---|---|---|---|---|---|
| ingress_port | clk 237.76, rx_clk 217.63 | clk 197.82, rx_clk 196.77 | met | 911 | 415 | +119.5 % |
| buffer_writer | 243.72 | 216.31 | met | 588 | 492 | +19.5 % |
| ring_buffer (heap placer) | 193.84 | 167.39 | met | 448 | 448 | +0.0 % |
| feed_scheduler | 201.65 | 169.72 | met | 1,467 | 837 | +75.3 % |
| stream_fanout | 982.32 | 793.65 | met | 0 | 0 | n/a |
| egress_port | 181.65 | 159.16 | not met at grade 7 | 671 | 233 | +188.0 % |
| spi_slave | clk 282.57, spi_sck 119.59 | clk 251.32, spi_sck 105.55 | met | 101 | 101 | +0.0 % |
| register_file | 198.45 | 179.92 | met | 5,821 | 3,530 | +64.9 % |
| mdio_master | 231.54 | 209.64 | met | 167 | 167 | +0.0 % |
| time_base | 398.72 | 348.19 | met | 25 | 25 | +0.0 % |

At grade 8 seed 1 the design takes 34,301 LUT4 cells, 22,811 FF, 106 of
208 DP16KD and 230 I/O. The bitstreams of seed 1 packed at both grades. The
planted faults: 15 live rows caught, row 2 equivalent.

The six full-length scenarios ran beside the sweeps in the same run, each
launch and byte compared with the model. In `full_min_frames` the +100 ppm
feed is late for 1,048,543 of its 1,048,576 frames, by at most 8,807 slots,
and no port launches any frame in another slot than the others.

```
full_idle_gap: exit 0
frame.spread                  800          0
model.launch                12800          0
880854 passed, 0 failed
full_min_frames: exit 0
frame.spread              2097152          0
model.launch             33554432          0
143930989 passed, 0 failed
full_min_frames_one_feed: exit 0
frame.spread              1048576          0
model.launch             33554432          0
141833827 passed, 0 failed
full_mixed: exit 0
frame.spread               100000          0
model.launch              1600000          0
8661331 passed, 0 failed
full_overflow: exit 0
frame.spread                99997          0
model.launch              3199904          0
22649523 passed, 0 failed
full_reads: exit 0
frame.spread                38000          0
model.launch               608000          0
2692402 passed, 0 failed
```

## Not run or not met

- The egress port misses the out-of-context goal at grade 7 (Table 3).
- The ring buffer is timed out of context with the heap placer.
- Pin timing and crossings were reported for seed 1 only.
- Of the versions in Table 1, `42d3826` and `d61949f` passed the egress
  unit testbench and the 30 short scenarios, and the 684-LUT4 version the
  egress unit testbench. The others were placed out of context only.
