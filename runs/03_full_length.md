# Run 03: Full-Length Scenarios

The five full-length scenarios were run in Verilator at commit `ce71daf` and
again at `b7617e6`, after the last RTL changes, with
`make tb-full TB_FULL_PARALLEL=5`. Both runs gave the same counters and the
same lateness. Each scenario is compared with the reference model on every
port and every byte, and with the model-free checks of spread, single
delivery and release slot. Every check passed. An earlier run of four of them
at `cf0a1f8`, before the egress window fix, the reset tree and the ingress
output stage, also passed with the same frame counts and, except in
`full_overflow`, the same lateness. There the sum was 714,206,318 against
714,238,697 now. The ingress output stage moves each admission decision one
slot later, which can change which frames meet a full ring; the dropped
frames of the two runs were not compared.

## Results

Table 1 gives what each scenario drove and what it showed.

| Scenario | Traffic | Simulated | Launches compared | Result |
|---|---|---|---|---|
| `full_min_frames` | 2^20 64-byte frames per feed at line rate, +100 and −100 ppm, 400 µs holds, ports alternating between feeds, c over 0 to 255 | 706 ms, 88.3 M slots | 33,554,432 | pass |
| `full_min_frames_one_feed` | as above, all 32 ports on the +100 ppm feed | 706 ms | 33,554,432 | pass |
| `full_overflow` | 1,522-byte frames at line rate, +100 ppm, 400 µs hold, for 1.23 s | 1,235 ms, 154 M slots | 3,199,904 | pass, 3 frames dropped whole and counted |
| `full_idle_gap` | two bursts 100 ms apart on both feeds | 106 ms | 12,800 | pass, no lateness |
| `full_mixed` | 1,522-byte frames each followed by five 64-byte frames at line rate and 0 ppm, random sizes on the other feed | 263 ms | 1,600,000 | pass |

Counter lines from the logs:

```
full_min_frames_one_feed
feed 0: good 1048576, overflow 0, released 1048576, late 1048506, lateness sum 322424382 max 8807
feed 1: good 1048576, overflow 0, released 1048576, late 0, lateness sum 0 max 0
frame.once               33554432          0
frame.spread              1048576          0
model.launch             33554432          0
full_overflow
feed 0: good 99997, overflow 3, released 99997, late 99992, lateness sum 714238697 max 11989
full_mixed
feed 0: good 60000, released 60000, late 50000, lateness sum 72900000 max 1458
```

The fast feed's lateness reaches 8,807 slots after 0.706 s, 100 µs per second
of traffic as derived in the specification (section 5.3), and every port of
the feed slips by the same number of slots. The mixed-size run shows the
1,458-slot bound exactly. Whole-frame drops begin past the 0.80 s that the
ring's 8,001 usable words allow at 1,522 bytes, and no other frame is
disturbed.

Verilator ran at 113,000 to 146,000 slots per second on one thread, so the
longest scenario takes about 20 minutes.

## Not checked

Metastability is not simulated, and link changes through the MDIO poll were
not part of these runs.
