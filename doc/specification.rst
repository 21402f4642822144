..
   ===========================================================================
   specification.rst
   Pushkar-mdr functional and timing specification
   ===========================================================================

==================================
Pushkar-mdr Specification
==================================

1 Design
========

Pushkar-mdr receives two market-data feeds on RGMII ingress ports and sends
every good frame on each of 32 RGMII egress ports subscribed to its feed. Every
subscriber starts the frame's preamble in the same 8 ns slot once its own
compensation is taken off. The device is the LFE5U-85F in the CABGA554
package. The design closes at speed grade 8 and then at speed grade 7 with the
same pinout, the same clocks and the same rates.

The design rests on read combining. All subscribers of a feed send the same
bytes and differ only in their compensation, so each frame is read from the
buffer exactly once, by one playout engine per feed. The playout emits the
feed's wire stream (preamble, SFD, frame and FCS) at one byte per slot, and
every egress port keeps the last 512 slots of both feeds' streams in its own
block RAM. A port reads the stream back 255 − c slots later, where c is its
compensation in slots. Simultaneity across ports is therefore a matter of
address arithmetic, and no bank of the buffer is ever contended.

Each ingress MAC feeds a buffer writer through an asynchronous FIFO. The
writer stores good frames in its feed's ring of eight banks and hands a
descriptor to the release calendar. The calendar starts the playout when the
frame is due, and the playout's stream reaches all 32 ports through a register
tree of equal depth.

1.1 Units
---------

Table 1 lists the units, their clocks and the modules that implement them.

.. table:: Table 1. Units

   ===================== ===== ================= ===============================================
   Unit                  Count Clock             Modules
   ===================== ===== ================= ===============================================
   Ingress port          2     rx_clk[f], tx_clk ``ingress_port``, ``ingress_mac``, ``async_fifo``,
                                                 IDDRX1F and DELAYG in ``mdr_top``
   Buffer writer         2     tx_clk            ``buffer_writer``, ``secded_encoder``
   Ring buffer           2     tx_clk            ``ring_buffer``
   Feed scheduler        2     tx_clk            ``feed_scheduler``, ``release_calendar``,
                                                 ``feed_playout``, ``descriptor_fifo``
   Stream fan-out        1     tx_clk            ``stream_fanout``
   Egress port           32    tx_clk, tx_clk90  ``egress_port``, ODDRX1F in ``mdr_top``
   Time base             1     tx_clk            ``time_base``
   Host interface        1     spi_sck, tx_clk   ``spi_slave``, ``register_file``
   MDIO master           2     tx_clk            ``mdio_master``
   Clocks and resets     1     all               ``reset_gen``, EHXPLLL in ``mdr_top``
   ===================== ===== ================= ===============================================

Every block RAM is a DP16KD instance inside ``ebr_simple_dual``, which the ring,
the histories, the descriptor FIFOs and the ingress FIFOs share.

2 Clocks and Time
=================

2.1 Clocks
----------

The core clock is the transmit clock. Table 2 lists every clock.

.. table:: Table 2. Clocks

   =========== ================== =================================================
   Clock       Frequency          Source and use
   =========== ================== =================================================
   clk25       25 MHz             oscillator, PLL reference only
   tx_clk      125 MHz            EHXPLLL CLKOP, every tx_clk register and ODDRX1F
   tx_clk90    125 MHz, 90°       EHXPLLL CLKOS, the 32 TXC ODDRX1F only
   rx_clk[f]   125 MHz ± 100 ppm  RXC of ingress f on a PCLK pin
   spi_sck     up to 25 MHz       host, toggles only inside a CS_N frame
   =========== ================== =================================================

tx_clk90 trails tx_clk by 2.0 ns (CLKOS_CPHASE 5 and CLKOS_FPHASE 2 against
CLKOP_CPHASE 4), the 90-degree copy of the transmit clock that the
requirements fix for the forwarded clocks. The assumed duty-cycle error of
the PLL outputs costs TXC hold but not setup, which puts the point of equal
margins at the pins near 1.88 ns. The phase is kept at 90°, and the
interface document gives its margins (section 5.2).

The oscillator's ball AA22 is in bank 4, which has no clock-capable input, so
clk25 reaches the PLL through general routing. In the release run at speed
grade 8 (commit ``eb792a2``, seed 1) the path leaves the pad at X107/Y95, runs
east along the bottom edge on three six-tile segments and one two-tile
segment to X124/Y94, and enters the reference select of the lower-right
EHXPLLL through its CLK1 input. The LVCMOS33 input buffer takes 0.97 ns and
the routing 1.44 ns in nextpnr's delay model (1.06 ns and 1.62 ns at speed
grade 7). The delay itself only shifts every PLL output alike.

Supply noise changes every delay in proportion, so the fabric path adds
jitter to the reference, and the PLL passes reference jitter inside its loop
bandwidth on to tx_clk and tx_clk90. The interface document budgets this
path in section 5.6, from the routed delay and assumed figures for the
oscillator, the supply noise and the PLL, because the data sheet's sysCLOCK
PLL timing was not found. On those figures the reference reaches the PLL
with 0.18 ns of jitter against an input limit of 0.50 ns, and TXC carries
0.45 ns against the 0.8 ns that the RGMII cycle limit leaves, at the worse
grade 7. TXC and TXD come from the same PLL outputs, so jitter common to
both leaves the PHY's setup and hold window unchanged, and the receive
FIFOs absorb it. The board must keep the oscillator's period jitter below
0.36 ns peak to peak and the supply noise within 5 %.

A separate core clock would add a crossing on the launch path and buy nothing,
because the buffer needs only 4 Gb/s with read combining (section 5.1). Grade 7
therefore keeps every frequency.

2.2 Slots and the slot counter
------------------------------

One tx_clk cycle is one slot of 8 ns. The slot counter ``slot`` is a
``SLOT_BITS``-bit register in ``time_base`` (24 bits in the product). It reads
0 in the first cycle after the power-on reset ends and increments every cycle,
wrapping. Slot n is the tx_clk cycle in which ``slot`` reads n.

S(t) denotes the value that ``slot`` holds after the last tx_clk rising edge
strictly before time t. All timing rules below are stated with S(t) so that the
reference model can follow them edge by edge.

Slot numbers are compared modulo 2^SLOT_BITS, and only between live values
whose true difference is below 2^(SLOT_BITS−1). The longest live difference is
the hold plus the time that the ring's full content of minimum frames takes to
play, 50,000 + 1,024 × 84 = 136,016 slots, so any width of 19 bits or more is
correct. The width is a parameter so that a testbench can run through many
wraps with a 16-bit counter and holds below 16,000 slots.

3 Ingress
=========

3.1 Receive path
----------------

Each RGMII ingress port is captured by IDDRX1F registers on its own RXC. The
PHY is assumed to add the RGMII clock delay (RGMII-ID). Every RXD and RX_CTL
input passes a DELAYG in its SCLK_CENTERED setting before its IDDRX1F, which
offsets the insertion delay of RXC through the primary clock network; the
budget is in section 5.2 of the interface document. The low nibble of a
byte is sampled at the RXC rising edge and the high nibble at the following
falling edge. RX_DV is the RX_CTL value at the rising edge and RX_ER is the
exclusive OR of both RX_CTL samples.

The MAC treats each RX_DV burst as follows:

* After power-on or an ingress reset it waits for RX_DV low before it accepts
  a burst.
* Bytes of 0x55 are preamble and the first 0xD5 is the SFD. The frame is
  every byte after the SFD until RX_DV falls. Any other byte before the SFD
  discards the burst without a count. RX_ER while RX_DV is low is ignored.
* The frame length L counts the destination address to the FCS inclusive.

Table 3 gives the frame status, in order of priority.

.. table:: Table 3. Frame status

   ========== ============================================================= ====
   Status     Condition                                                     Code
   ========== ============================================================= ====
   RX_ERROR   RX_ER with RX_DV high after the SFD                           4
   OVERSIZE   L > 1,522; the MAC stops forwarding at byte 1,523             3
   RUNT       L < 64                                                        2
   FCS_BAD    the CRC-32 over all L bytes does not leave the residue        1
   GOOD       none of the above                                             0
   ========== ============================================================= ====

The CRC is the IEEE 802.3 CRC-32, processed least significant bit first from
an all-ones register. Over a frame including a correct FCS the register ends
at 0xDEBB20E3.

3.2 End stamp
-------------

The target time of a frame is taken from its end at the ingress pins. Let j be
the rising RXC edge at which the low nibble of the last FCS byte is sampled.
The end stamp is

   E = S(t\ :sub:`j+A`) − A,   A = ``STAMP_LAG`` = 0

The slot counter crosses into rx_clk as a Gray code through a two-flop
synchronizer. The MAC pipeline keeps the synchronizer's sample of edge j beside
the byte of edge j, and the one-slot lag of the Gray register is added back, so
the stamp is the slot in which the last byte reached the pins. For an OVERSIZE
frame the stamp is taken at byte 1,522. In hardware the synchronizer can resolve
either way when both clocks switch together, which moves E by one slot for
every port of the feed alike.

3.3 Ingress symbols and the FIFO
--------------------------------

The MAC passes the frame to tx_clk through an asynchronous FIFO of 512 × 36
bits in one block RAM with Gray-coded pointers. Table 4 gives the symbol.

.. table:: Table 4. Ingress symbol

   ======= ========================= ===============================
   Field   DATA                      END
   ======= ========================= ===============================
   kind    01                        10, or 11 for an odd frame
                                     parity
   status  0                         status (Table 3)
   value   byte in [7:0], frame      end stamp E
           parity in [8], first-byte
           flag in [9]
   ======= ========================= ===============================

The FIFO holds each symbol as a 36-bit codeword (section 13.3).

A frame is its DATA symbols followed by one END. A byte whose low nibble is at
the pins at edge j is written at edge j + Y (Y = ``FIFO_WRITE_LAG`` = 5) and the
END one edge after the last byte. An SFD followed directly by RX_DV low gives
an END with status RUNT and no DATA symbol. An OVERSIZE END is written at the edge where
byte 1,523 would have been. A symbol written at time t\ :sub:`w` is presented to
the writer in slot

   max(S(t\ :sub:`w`) + X, previous symbol's slot + 1),   X = ``FIFO_READ_LAG`` = 7

and the writer accepts one symbol every slot, so the FIFO never applies
back-pressure. The receive clock is at most 100 ppm fast and a frame is
followed by at least 20 byte times of preamble and gap, so the FIFO drains
between frames.

3.4 Clock loss and the ingress reset
------------------------------------

A two-bit Gray count of rx edges, which has no reset, is watched from tx_clk
through a two-flop synchronizer. Cycle n of tx_clk shows activity in slot n + 2
when the number of rx edges that fell in it is not a multiple of four. A quiet
count is cleared by activity and grows to 16, where the receive clock is lost.
A run count is 0 while the clock is lost and otherwise grows by one per slot.
Table 5 gives the thresholds, each applied from the slot after the count
reaches it.

.. table:: Table 5. Receive clock loss and release

   ================================= ============= ==================================
   Event                             Count         Effect
   ================================= ============= ==================================
   clock lost                        quiet = 16    rx side, both FIFO sides and the
                                                   writer's ingress reset asserted
   rx side released                  run = 256     MAC, synchronizers, FIFO write side
   ingress reset released            run = 260     FIFO read side and writer
   ================================= ============= ==================================

The writer abandons the frame in progress and counts it as CUT. After the
release the MAC looks first at the byte of the last rx edge before the release
and accepts a burst only after it has seen RX_DV low. Both FIFO sides are held
in reset together, because resetting one side of an asynchronous FIFO while the
other runs corrupts its pointers. With rx_clk running through a power-on reset
the ingress reset ends in slot 260.

A running receive clock never looks quiet. Each bit of the count holds a level
for two rx cycles, at least 14.4 ns within the RGMII limits of 7.2 to 8.8 ns
per cycle. That exceeds the 8 ns tx_clk period with its jitter (0.45 ns,
section 2.1) and the aperture of the first synchronizer flop by more than
5 ns, so every tx_clk edge captures the count as it stood at one instant near
that edge, even when a changing bit resolves either way. The change between
two captures counts the rx edges between their instants. Two consecutive
instants are less than 14.4 ns apart, so they enclose 0, 1 or 2 rx edges, and
any edge shows as activity. Three consecutive instants are more than 8.8 ns
apart, so at least one of the two cycles between them holds an edge. The
quiet count of a running clock is therefore at most 1, whatever its duty
cycle, jitter or frequency offset within the RGMII limits.

When the clock stops after an edge in slot n, the quiet count reaches 16 in
slot n + 18, and ``ingress_reset`` rises and STATUS bit 1 + f falls in slot
n + 19, 144 to 152 ns after the last edge. In hardware a last edge that meets
a tx_clk edge can move these slots by one.

4 Buffer
========

4.1 Organisation
----------------

The buffer is 16 banks of 1,024 × 72 bits, each bank four DP16KD at
1,024 × 18. Banks 0 to 7 hold feed 0's ring and banks 8 to 15 hold feed 1's,
8,192 words (64 KB of data) each. The ring address has 13 bits and the bank is
address bits 12:10. The writer uses port A and the playout port B, so no
arbitration is needed. A read takes ``RING_READ_LATENCY`` (3) slots: the
array latch, the DP16KD output register and the register behind the bank
multiplexer.

Every block RAM of the design is a DP16KD instantiated with its output
register (REGMODE OUTREG), which synthesis does not infer. In the nextpnr
timing database the read data then leaves the RAM 0.72 ns after the clock at
speed grade 8 and 0.84 ns at speed grade 7, against 4.26 ns and 5.05 ns
without the register. The port that writes never reads, and no read meets a
write to the same word in the same slot, so the read-during-write behaviour of
the primitive is never used.

A word holds 64 data bits and 8 check bits. Byte i of a frame (i = 0 for the
first destination address byte) is in word start + ⌊i/8⌋ at bits
[8(i mod 8)+7 : 8(i mod 8)]. Unused bytes of the last word are zero, and every
frame starts on a word boundary. A frame of L bytes takes W = ⌈L/8⌉ words, at
most 191.

4.2 SECDED code
---------------

Buffer words carry a (72,64) Hsiao code. Codeword bits 63:0 are the data and
bits 71:64 the check bits. Every column of the check matrix has odd weight, so
a single-bit error in any of the 72 bits gives a syndrome equal to its column
and is corrected, and a double-bit error gives a non-zero even-weight syndrome
and is flagged as uncorrectable. The data of an uncorrectable word is passed on
uncorrected. Table 6 gives column j of the check matrix as a byte whose bit k
feeds check bit k (codeword bit 64 + k). The data columns are the 56 bytes of
weight 3 in ascending order followed by the eight rotations of 0x1F, so every
check bit covers exactly 26 data bits.

.. table:: Table 6. SECDED check matrix

   ========== ===============================================
   Columns    Check-bit pattern, in column order
   ========== ===============================================
   data 0-7   07 0B 0D 0E 13 15 16 19
   data 8-15  1A 1C 23 25 26 29 2A 2C
   data 16-23 31 32 34 38 43 45 46 49
   data 24-31 4A 4C 51 52 54 58 61 62
   data 32-39 64 68 70 83 85 86 89 8A
   data 40-47 8C 91 92 94 98 A1 A2 A4
   data 48-55 A8 B0 C1 C2 C4 C8 D0 E0
   data 56-63 1F 3E 7C F8 F1 E3 C7 8F
   check 0-7  01 02 04 08 10 20 40 80
   ========== ===============================================

The decoder is split by a register after the syndrome, so it takes two slots
in the playout.

4.3 Writer
----------

The writer of each feed packs DATA symbols into words, encodes them and writes
its ring. It keeps a write pointer wp and a free pointer fp, the start of the
oldest frame still queued or playing.

* Admission is decided in the slot in which a frame's first DATA symbol is
  presented, with fp as it stood at the end of the previous slot. The frame
  is accepted only if at least 191 words are free (wp − fp ≤ 8,001) and the
  descriptor FIFO is not full. Otherwise nothing of it is written and it is
  counted as OVERFLOW.
* The writer never writes a 192nd word of a frame.
* On END GOOD it writes the last partial word, pushes the descriptor and
  counts GOOD.
* On any other END, or on an ingress reset inside a frame, it rewinds wp to
  the frame's start and counts the status (CUT for the reset).

The ring therefore holds only good frames, back to back. The descriptor is
{start [12:0], length [10:0], stamp [23:0]}, 48 bits, and the descriptor FIFO of
each feed holds 1,024 entries as 55-bit codewords in four block RAMs. An entry
passes the array latch, the output register and the check stage before it
reaches the head, a fabric register beside the calendar. At 8 words per minimum frame the ring cannot hold more
than 1,024 frames, so the FIFO cannot fill while the ring admits frames.

5 Release and Playout
=====================

5.1 Buffer bandwidth
--------------------

The requirements budget the buffer for 32 independent readers: 2 Gb/s of
writes and 32 Gb/s of reads, about 49 Gb/s of raw bank bandwidth at 70 %
efficiency. With read combining each feed's ring carries 1 Gb/s of writes and
1 Gb/s of reads, one 72-bit word every 8 slots on each port. A DP16KD port at
125 MHz moves 64 data bits per slot, 8 Gb/s, so each ring port is busy one slot
in eight.

5.2 Release rule
----------------

The hold H of a feed is 500 to 50,000 slots (4 to 400 µs in 8 ns steps). The
target of frame n is T(n) = E(n) + H, and the release slot R(n), the slot in
which a port with c = 0 starts the preamble, is

   R(n) = max(T(n), R(n−1) + L(n−1) + 20)

where 20 is the preamble, SFD and 12-byte gap. The second term is never kept
as a slot number. The playout is busy for exactly L + 20 slots per frame and
the calendar starts the next frame only when the playout is free, so the
previous release is held as a busy count that runs down to zero. A stored slot
number would age past the comparison window while the feed is idle and then
read as far in the future.

The playout emits the first preamble symbol of frame n in slot

   P(n) = R(n) − 255 − K,   K = ``PIPE_K`` = 14

where K is the number of slots from the playout's output register to the TXD
pins of a port at c = 255, identical for every port by construction. In slot
terms the calendar starts frame n in the first slot x with
x ≥ P(n−1) + L(n−1) + 20 and x ≥ E(n) + H − 255 − K, where H is the hold
register's value in slot x − 3 (``HOLD_DECISION_LEAD``). A new hold therefore
applies to every frame whose start slot is at least 3 slots after the write
takes effect. The descriptor must be in the FIFO 9 slots before the start,
which every hold of 500 slots or more leaves with about 200 slots to spare.

5.3 Lateness
------------

A frame released after its target is late by R − T slots. The calendar counts
late frames, their sum and the maximum, the sum 64 bits wide (section 14.3). Lateness has two sources.

With a receive clock 100 ppm fast at line rate the feed delivers frames faster
than the playout can send them, so lateness grows by 100 µs per second and
every port of the feed slips by the same whole number of slots.

Lateness also arises at nominal clocks. The target is taken from a frame's end
but the release is its preamble, so a 64-byte frame that follows a 1,522-byte
frame at line rate ends 84 slots after it but cannot start until 1,542 slots
after it. It is late by 1,542 − 84 = 1,458 slots, and so is the rest of the
burst until a gap absorbs the backlog. The requirements' definition of the
target is kept and the lateness is counted.

5.4 Latency margin
------------------

The playout reads a frame only after the whole frame and its descriptor are in
the buffer. At the shortest hold of 500 slots, P = E + 500 − 255 − K. The END
symbol is presented about X + Y slots after E and the descriptor one or two
slots later, so the margin is more than 200 slots.

5.5 Playout
-----------

The playout reads the frame's W words, decodes them and emits one stream
symbol per slot from its output register: eight preamble symbols (sof on the
first), the L frame bytes, and 12 idle slots. The first preamble symbol and
every idle symbol carry the feed's epochs (section 14.1), the second and third
the release tag of section 13.6, the other five 0x55 and 0xD5, and every port
regenerates the preamble at its pins. Table 7 gives the stream symbol.

.. table:: Table 7. Stream symbol

   ====== ====== =====================================================
   Bits   Name   Meaning
   ====== ====== =====================================================
   9      sof    first preamble byte of a frame
   8      en     preamble, SFD or frame byte
   7:0    data   byte; the epochs of Table 17 when en is 0
   ====== ====== =====================================================

Each corrected word and each uncorrectable word is counted. Every word of a
frame is decoded before its first FCS byte leaves the playout, so when any
word of a frame is uncorrectable all four FCS bytes are replaced by the bytes
of the CRC register over the emitted bytes 0 to L − 5, without the final
complement. That value is the complement of the correct FCS, so every port
ends the frame with a bad FCS. No port has sent any part of the frame that the
playout has not emitted, so no port can finish it first. The bytes of an
uncorrectable word are emitted as stored.

A frame's words are freed in the slot in which its last byte is emitted, at
P + 7 + L.

5.6 Ring occupancy and overflow
-------------------------------

A frame occupies the ring from its first byte, about L slots before E, until
its last byte is emitted at P + 7 + L, a residence of H + 2L − 249 − K slots.
At line rate a frame arrives every L + 20 slots. Table 8 gives the worst case
at the 400 µs hold with K = 14 and the headroom below the 8,001 words at which
drops begin.

.. table:: Table 8. Ring occupancy at line rate, 400 µs hold

   =========== ===== ===== ========== ============== ===============
   Frame size  Words Slots Residence  Words in ring  Headroom
   =========== ===== ===== ========== ============== ===============
   64 bytes    8     84    49,865     4,752          3,249 words
   65 bytes    9     85    49,867     5,283          2,718 words
   1,522 bytes 191   1,542 52,781     6,685          1,316 words
   =========== ===== ===== ========== ============== ===============

With the receive clock 100 ppm fast the backlog grows by 148.8 minimum frames
(1,190 words) or 8.13 maximum frames (1,552 words) per second, so whole-frame
drops begin after about 2.7 s of 64-byte frames and 0.85 s of 1,522-byte
frames. After that, whole frames are dropped at ingress and counted.

6 Egress Port
=============

6.1 History and tap
-------------------

Both feeds' stream symbols reach every port through ``FANOUT_STAGES``
register stages. Each port writes them every slot into one DP16KD at 512 × 36,
three slots after they reach it, each symbol with a run that gives the en
bits of the three symbols that follow it, as two 18-bit codewords (section
13.5). It reads the symbol of its active feed at its tap, so that a symbol
emitted by the playout in slot x leaves the port's pins in slot
x + K + 255 − c. The tap address is never the address being written.

A symbol that leaves the pins in slot p passes these stages of the port:

* In slot p − 9 the settings and link state at the port inputs are
  registered.
* In p − 8 they are classified against the active feed and c.
* In p − 7 the tap stage forms the read address and decides loads and jumps.
* In p − 6 the read stage holds the block RAM array latch and the
  suppression window.
* In p − 5 the fetch stage holds the block RAM output register, and the
  active feed's codeword is taken into flip-flops.
* In p − 4 the raw stage computes the syndrome, corrects the entry and
  decodes its look-ahead bits.
* In p − 3 the check stage rebuilds an uncorrectable entry.
* In p − 2 the rule stage starts, sends and passes frames and runs the
  launch audit.
* In p − 1 TX_EN and TXD are registered, and ODDRX1F drives them in slot p.

At c = 255 the tap stage reads the word written in the slot before, so a
symbol at the port input in slot t is written in slot t + 3 and leaves the
pins in slot t + 11 (``PORT_LATENCY``). A byte leaves in slot n when its low
nibble is driven on TXD in the first half of tx_clk cycle n and its high
nibble in the second half. TX_CTL carries TX_EN in both halves, because TX_ER
is never driven, and TXC comes from an ODDRX1F on tx_clk90. The port
regenerates the preamble and SFD of every frame it starts, seven 0x55 bytes
and 0xD5, whatever its history holds, because the stream carries the epochs
in the first preamble symbol and the release tag in the second and third
(sections 13.6 and 14.1).

6.2 Gating
----------

Each port keeps its own active feed and compensation. Its settings (enable,
feed, c) come from the CONFIG register and its link state from the MDIO poll
or LINK_FORCE. The rules are evaluated every slot.

The rules are stated for the pin slot n of the symbol concerned. They see the
settings and link state that were at the port's inputs in slot
n − ``CONFIG_SEEN_LAG`` (9 slots), and a port is open when it is enabled and
its link is up. Each port leaves the power-on reset 3 slots after the rest of
the core, through the fan-out tree, and its rules start 269 slots after that
(pin slot 272), when every tap reads history written after the reset.

1. A port starts sending at a tap symbol with sof only if it is open, the last
   12 slots at its pins were idle, and the symbol is outside a suppression
   window. A started frame is sent to its end even if the port is disabled,
   remapped or loses its link meanwhile.
2. A tap sof that is not started while the port is open and outside a
   suppression window is counted as PASSED. After a change of feed, the first
   tap symbol is counted as PASSED if the port is open and the symbol lies
   inside a frame.
3. A change is applied only when the previous pin slot was idle, and no change
   is taken in the four slots after another one (the settle rule below):

   a. While the port is closed, or was closed one slot earlier, the new feed
      and c are loaded at once, rises included, because no new frame can
      start. One write that enables a port and raises its c therefore loads
      the new c at once. A frame started before the port closed is still
      finished first, because the previous pin slot must be idle.
   b. A new feed is loaded at once together with its c.
   c. A lower c, by D slots, is loaded at once. The tap then re-reads D slots
      of stream, and its sof symbols inside the suppression window are
      ignored and not counted.
   d. A higher c, by D slots, moves the tap forward past D slots of stream.
      It is held pending until the feed's stream has a gap of at least
      12 + D idle slots whose closing sof reaches the port input no earlier
      than 7 slots before the first pending slot, and the tap jumps in the
      slot in which the new tap reads that sof. No frame is lost or repeated.
      STATE.pending is set meanwhile, so the host can disable the port, let
      the value load and enable it again when a live feed never leaves such a
      gap (a feed at line rate leaves exactly 12).

   Only the latest setting counts. Two writes in a row make the second the
   target, and an intermediate value may never be applied.

   Suppression window. The port keeps a frontier, the stream symbol after
   the last one that its tap read in a pin slot in which the port was open,
   and the last closed stretch, the stream that its tap read while the port
   was last closed. Tap symbols before the frontier and outside the last
   closed stretch form the suppression window, and their sof is neither
   started nor counted. A change of c on the same feed leaves both in place,
   whether the port is open or closed, so a fall of D slots adds D to what is
   left of the window, and a rise in rule 3a or a jump in rule 3d moves the
   tap forward and takes D off it. When a lower c re-reads stream of the last
   closed stretch, its sof is started if rule 1 allows and is otherwise
   counted as PASSED, so a frame that went by while the port was closed
   leaves in its launch slot at the new c, whatever the size of the fall.

   While the port is closed, the frontier and the start of the stretch are
   held at most 255 positions (256 with the tap offset of section 13.6)
   behind the tap, where nothing can be re-read, and the stretch is dropped
   once its end falls further behind. A change of feed made while the port
   is closed leaves nothing of the new feed suppressed, and one made while
   open starts the window afresh at the new tap. Older closed stretches are out of
   the tap's reach, because the open state changes at most twice in 255
   slots: host writes (CONFIG, LINK_FORCE) are at least 290 slots apart and
   the polled link of a PHY changes at most once per poll round.

   Settle rule. A load or a jump is a change. In the four pin slots after a
   change the port takes no load, and a rise is not pending in them
   (STATE.pending reads 0), because the look-ahead bits that tell whether
   the previous pin slot sends belong to the old tap until the new tap's
   first entry reaches the rule stage. A load held back this way is taken
   in the fifth slot. If the port is sending then, it is taken in pin slot
   e + 2, where e is the pin slot of the frame's last byte, because slot
   e + 1 is the first idle one. The load is classified by the settings seen
   in the slot in which it is taken. A rise seen in one of the four slots
   begins its pending run in the fifth slot, so the 7-slot look-back of
   rule 3d counts from there. A jump cannot follow a load within four
   slots, and after a jump the port always starts the frame whose sof the
   new tap reads, so a load after a jump is held by that frame.
4. While not sending, the port drives TX_EN low and TXD zero.

One port's changes, link state and counter reads touch only its own tap and
gating, so they never move another port's schedule.

7 Host Interface
================

The SPI frame, the register map and the outcome of colliding requests are
specified in the interface document. This section gives the clock-domain
behaviour.

Address and write data are captured into holding registers in the spi_sck
domain and a request toggle flips. tx_clk synchronizes the toggle through two
flops, then waits 8 cycles and commits the write only if the synchronized
RESET_N was high in every one of them. A write whose last SCK rising edge is at
time t therefore takes effect in slot S(t) + ``WRITE_COMMIT_LAG``. This and
``READ_SLOT_LAG`` are exact in a simulation without wire delays. In hardware
the toggle can reach its first synchronizer flop after the next tx_clk edge,
so a write can take effect and a read can sample one slot later, and the
8-slot RESET_N window moves with them. The holding
registers are stable from the toggle until the next frame's address has been
shifted in, at least 24 SCK periods later. The write address is passed to the
register file 5 cycles ahead of ``reg_wr``, and the register file decodes the
target from it in registered stages, so ``reg_wr`` meets a ready target in one
LUT.

CS_N is never used as a clock. The SCK-domain bit counter, shift register and
MISO register are cleared asynchronously by ``frame_clear``, which is high
while CS_N is high or while the slave is not armed. The arm flop is a tx_clk
register. It is cleared asynchronously by RESET_N low or by the power-on
reset, and it is set at the third tx_clk edge after both resets have ended,
provided that CS_N was high two edges earlier. It then stays set until the
next reset, so while CS_N is low it can only fall.

A read takes every value at the end of the second cycle after ``reg_rd`` and
``reg_rdata`` holds the result 7 cycles after ``reg_rd``. The 32 ports'
fields are narrowed to one port by registered 4:1, 4:1 and 2:1 stages. Each
group of four ports has select flops of its own, so the first stage can be
placed beside its ports and no select crosses the die in front of logic.

8 Resets
========

Table 9 gives what each reset clears. No unit accepts a transfer while the
logic behind it is in reset.

.. table:: Table 9. Reset domains

   =========== ====================================== =======================================================
   Reset       Source                                 Clears
   =========== ====================================== =======================================================
   Power-on    PLL LOCK low                           every tx_clk register except the SPI synchronizers,
                                                      both ingress ports, the SPI bit counter, shift
                                                      register and arm flop
   Ingress f   loss of rx_clk[f], or power-on         ingress f capture, MAC, both FIFO sides; the writer
                                                      abandons the frame in progress
   Host        RESET_N pin                            SPI bit counter, shift register and arm flop
   =========== ====================================== =======================================================

The power-on reset is asserted asynchronously and released synchronously, so
that slot 0 is the cycle that begins at the ``POR_RELEASE_EDGES``-th tx_clk
rising edge strictly after LOCK rises. Every egress port drives TX_CTL and
TXD low from the fourth tx_clk rising edge after LOCK falls until its rules
start.

During the power-on reset the request seen flags of tx_clk follow the
synchronized toggles, so a toggle left over from a write before the reset, or
one that flips during it, raises no request when the reset ends. No write is
committed or repeated across a power-on reset.

A host reset never touches traffic, tables or counters. It never clears the
request toggles or the holding registers of the SPI crossing, because clearing
them mid-write would tear a table entry. A frame whose CS_N falls while either
reset is asserted is ignored to its end, because the arm flop cannot be set
until CS_N has been seen high again.

The release of the arm flop needs no synchronizer of its own. While RESET_N or
the power-on reset holds the flop clear, the two-flop release stage in front
of its set input is cleared too, so when the reset ends the flop's input is
low and the asynchronous release cannot make it metastable. The release stage
itself is a reset synchronizer of the usual form.

``frame_clear`` is one LUT of the CS_N pin and the arm flop, and it cannot
release the SCK-domain flops by a glitch. A LUT of two inputs can only glitch
when both change together and its value is the same before and after. The arm
flop is set at most 4 slots (32 ns) after the later of CS_N rising and the
resets ending. After a host reset, the host timing of the interface document
keeps CS_N high for 100 ns after both, so the flop rises while CS_N holds the
clear high and ``frame_clear`` does not move. The flop falls only when a reset
asserts, which drives the clear high whatever CS_N does. If CS_N falls in the
same instant, a glitch low can only occur before the first SCK rising edge,
which follows CS_N low by at least 20 ns. SCK is low and has no edge in that
time, so no SCK-domain flop is clocked while the clear is low.

A frame whose CS_N falls within the 2 slots before the arm flop is set, which
the host timing excludes after a host reset but not after the power-on reset,
is released by the flop alone, a single input change. It either keeps all its
SCK edges or loses at most its first few. With 1 to 6 edges lost the command
byte holds the two set bits of 0x03 or the single set bit of 0x02 shifted
left, which decodes as neither a write nor a read, and a write frame never
reaches its 56th counted edge. Such a frame is therefore ignored, and a read
returns zero on MISO.

9 Clock Crossings
=================

Table 10 lists every crossing. nextpnr-ecp5 does not honour false-path
constraints, so every crossing is a synchronizer or a handshake whose data is
held stable for many cycles, and its routed delay is bounded. ``make crossings
SPEED=<s> SEED=<n>`` takes the routed design of a run and gives, for each row,
the worst delay from the launching flop to the first capturing flop, or for
handshake data to the flop that captures it. The delay counts clock-to-output,
routing, logic and setup with both clock trees at zero, as nextpnr times
cross-domain paths. The run fails when an endpoint reached from another clock
falls in no row, when a row finds no path, when no cell matches a row's name
(a renamed cell), when a bound is missed, or when the worst path between two
clocks differs from nextpnr's own figure for them. The figures in Table 10 are
from the runs of the netlist of commit ``eb792a2`` at seed 1, speed grade 8
(A8) and speed grade 7 (A7), with the bounds of ``ff56f96``, except the
two-bit activity count, whose figures are from seed 1 of commit
``1442ec0``.

Every cycle count of a bound is read from the report offsets of ``mdr_pkg``:
``SLOT_NS``, ``SCK_PERIOD_NS``, ``HOST_RESET_GAP_NS``, ``POR_RELEASE_EDGES``
and the ``SPI_*`` counts. The design is built from the same constants.
``spi_slave`` takes its request waits, arm release stage and MISO load from
the ``SPI_*`` counts, ``reset_gen`` its release chain from
``POR_RELEASE_EDGES`` and ``mdio_master`` the depth of its MDIO synchronizer
from ``MDIO_SAMPLE_LEAD``, which the pin report reads. A change in the package
therefore moves the design and both reports together. The report self-test in
CI counts each of these edges in a simulation of the three units without wire
delays and fails when a count differs from the package, and it compares
``SLOT_NS`` and ``SCK_PERIOD_NS`` with the clock constraints. Single bits and
Gray codes are bounded by one 8 ns period, so at most one bit of a
code is in flight and the synchronizer lags of Table 11 hold. Handshake data
is bounded by the edges between the first capture of its toggle and its own
capture, which are 4 tx_clk periods for the write address (to
``reg_waddr``), 9 for the write data and 5 for a read address. Read data gets
8.5 SCK periods less 23 tx_clk periods (22 edges and the first capture) and
the delay of the read toggle. nextpnr does not time the LOCK output of the
PLL, so LOCK is launched at the PLL pin with no delay of its own. Its
synchronizer is bounded by the skew of the release across the counting flops,
and the PHY reset lines keep their reset value for the five cycles until rst
falls. The arm flop of the SPI slave rises at the earliest four cycles after
a reset ends, and the host keeps CS_N high for 100 ns after a host reset, so
its path to the clears of the SCK flops has 68 ns.

.. table:: Table 10. Clock crossings

   ========================= ============================================== ================================= ================== ==================
   Crossing                  Method                                         Data held stable                  Bound, ns          Routed A8 / A7, ns
   ========================= ============================================== ================================= ================== ==================
   rx_clk[f] to tx_clk       async FIFO, Gray pointers, two flops           FIFO word until read              8.00               1.17 / 1.31
   tx_clk to rx_clk[f]       slot counter in Gray code, two flops           one bit changes per slot          8.00               1.42 / 1.36
   rx_clk[f] activity        two-bit Gray count, two flops                  one bit changes per rx edge       8.00               0.94 / 1.06
   tx_clk to rx_clk[f] reset asynchronous assert, two-flop release          n/a                               8.00               1.15 / 1.36
   spi_sck to tx_clk         request toggle, two flops, 8-cycle commit wait ≥ 24 SCK periods                  toggles 8.00       1.06 / 1.17
                                                                                                              write addr 32.00   1.21 / 1.44
                                                                                                              write data 72.00   1.54 / 1.36
                                                                                                              read address 40.00 2.03 / 2.03
   tx_clk to spi_sck         read data holding register                     8.5 SCK periods less 23 slots     154.83             1.77 / 2.19
                                                                            and the toggle's delay
   CS_N to tx_clk            two flops, sets the SPI arm flop               ≥ 100 ns high                     8.00               4.72 / 6.02
   tx_clk to spi_sck clear   arm flop and CS_N in one LUT,                  arm flop rises 100 ns before CS_N 68.00              2.43 / 3.04
                             asynchronous clear of the SCK flops            falls after a host reset
   RESET_N to tx_clk         two flops                                      n/a                               8.00               4.38 / 6.14
   RESET_N to tx_clk arm     asynchronous clear, two-flop release stage     n/a                               8.00               5.56 / 6.61
   MDIO data to tx_clk       two flops                                      MDC period of 50 cycles           8.00               1.27 / 1.24
   PLL LOCK to tx_clk        asynchronous assert, two-flop release          n/a                               release skew 8.00  1.26 / 3.41
                                                                                                              PHY resets 40.00   7.50 / 9.23
   ========================= ============================================== ================================= ================== ==================

10 Timing Constants
===================

The reference model predicts every launch slot, so every fixed latency of the
design is a named constant of ``mdr_pkg`` that the model reads at build time.
Table 11 gives them.

.. table:: Table 11. Timing constants

   ==================== ===== ============================================================
   Constant             Value Rule
   ==================== ===== ============================================================
   STAMP_LAG            0     E = S(t\ :sub:`j+A`) − A
   FIFO_WRITE_LAG       5     rx edges from a byte at the pins to its FIFO write
   FIFO_READ_LAG        7     slots from S(write edge) to the symbol at the writer
   RING_READ_LATENCY    3     slots from a ring read to its data
   FANOUT_STAGES        3     slots from the playout output to every port input
   PORT_LATENCY         11    slots from a port input to its pins at c = 255
   PIPE_K               14    FANOUT_STAGES + PORT_LATENCY
   POR_RELEASE_EDGES    6     tx_clk edges from PLL LOCK rising to the start of slot 0
   WRITE_COMMIT_LAG     12    slots from the last SCK rising edge of a write to its effect
   READ_SLOT_LAG        8     slots from the 24th SCK rising edge of a read to its read slot
   CONFIG_SEEN_LAG      9     slots from a setting at a port input to its pin slot
   ACTIVITY_LAG         2     slots from a tx_clk cycle to its activity count
   CLOCK_LOSS_CYCLES    16    quiet count at which a receive clock is lost
   RX_RELEASE_CYCLES    256   run count at which the rx side leaves reset
   CLOCK_RELEASE_CYCLES 260   run count at which the ingress reset ends
   HOLD_DECISION_LEAD   3     slots from the hold sample to the frame's start
   DESC_HEAD_LAG        7     slots from a frame's END GOOD presented to its descriptor check
   DESC_NEXT_LAG        1     slots from the previous descriptor's pop or drop to the next check
   MDIO_BIT_SLOTS       50    slots per MDC period
   MDIO_FIRST_RISE      75    slot whose first edge raises MDC for bit 0 of the first frame
   MDIO_LINK_LAG        925   slots from the MDC rise of a poll's bit 45 to its link_up
   EPOCH_LEAD           2     slots from a SNAPSHOT or COMMIT write's effect to the first
                              slot in which a playout can advance its epoch
   COMMIT_APPLY_LAG     10    pin slots from a port's commit event to the first pin slot
                              whose rules see the committed CONFIG: one register file
                              stage, then CONFIG_SEEN_LAG
   COMPLETE_LAG         3     slots from the last flip slot or done slot that a commit
                              waits for to the first slot in which it reads complete;
                              a snapshot also waits for the sweep (section 14.4)
   EVENT_HOLD           5     slots after a take in which the register file ignores port
                              events: FANOUT_STAGES + 2 (section 14.2)
   ==================== ===== ============================================================

11 Resources
============

Table 12 compares the requirements' estimate with the synthesis result of
release 1.1 (commit ``8afbaa4``, yosys ``synth_ecp5``, LUT4 counting a CCU2C
as two) and with release 1.0 (``eb792a2``). Unit figures come from the
hierarchical netlist, where constants and logic shared across unit
boundaries are counted in each unit, so their sum (34,517) exceeds the flat
netlist that is placed and routed. The differences from the estimate come mainly from read
combining, which removes the bank arbiter, the read crossbar and the 32
per-port buffer readers.

.. table:: Table 12. Resources against the requirements' estimate

   ====================================== ======================== =============== =============== ============================
   Requirements' unit                     Estimate, LUTs / EBR     Release 1.0     Release 1.1     Modules
   ====================================== ======================== =============== =============== ============================
   Ingress MAC (2)                        4,000 / 4                830 / 2         1,821 / 2       ``ingress_port``
   Buffer write, SECDED encode, free list 2,500 / 64               1,857 / 64      2,043 / 64      ``buffer_writer``,
                                                                                                   ``ring_buffer``
   Bank arbiter, read crossbar, decode    8,000 / 0                in calendar     in calendar     none, read combining
   Release-slot calendar                  2,500 / 8                1,670 / 6       2,882 / 8       ``feed_scheduler``
   Egress port (32)                       28,800 / 32              7,456 / 32      21,468 / 32     ``egress_port``,
                                                                                                   ``stream_fanout``
   Time base and slot generator           800 / 0                  25 / 0          25 / 0          ``time_base``
   Host SPI, register bus, counter store  1,500 / 2                3,631 / 0       5,922 / 0       ``spi_slave``,
                                                                                                   ``register_file``
   Port map, hold and compensation tables 1,200 / 2                in host         in host         ``register_file``
   MDIO master and PHY resets (2)         600 / 0                  334 / 0         334 / 0         ``mdio_master``
   Total                                  49,900 / 112             14,725 / 104    30,787 / 106    flat netlist
   ====================================== ======================== =============== =============== ============================

The upset detection of section 13 doubles the logic. Each egress port grows
from 233 to about 670 LUT4 for its history code, check stage, launch audit,
injection and exact window, the ingress port from 415 to about 910 LUT4 for
the FIFO code and its injection, and the calendar's descriptor queue takes a
fourth block RAM and the descriptor code. The host interface holds its 196
counters in flip-flops and distributed RAM, which keeps any block RAM read
off its read multiplexer. That moves the requirements' two counter-store
block RAMs into logic and makes the host interface larger than estimated.
The egress ports stay below the estimate because they hold no buffer
reader. One netlist serves both speed grades. The timing work on the units
out of context (run 09) grew each egress port by 2.3 to 2.5 % (from 651
to 656 LUT4 to 667 to 671) and shrank the ingress port and the calendar, so no unit grows by more than
a tenth to close grade 7.

12 Floorplan
============

The LFE5U-85F has four block RAM rows, at Y = 22, 46, 70 and 82, with 52 sites
each. The buffer rings, the ingress FIFOs and the port histories are fixed to
sites before placement by ``scripts/floorplan.py``. The descriptor FIFOs and
all logic are left to the placer. Table 13 gives the assignment.

.. table:: Table 13. Block RAM floorplan

   ================= ====== =================================== ================================
   Memory            Blocks Sites                               Reason
   ================= ====== =================================== ================================
   Feed 0 ring       32     row 46, the 32 sites nearest X = 63 the playout and fan-out root sit
                                                                mid-die, at equal distance from
                                                                both sides
   Feed 1 ring       32     row 70, the 32 sites nearest X = 63 as feed 0, one row lower
   Ingress FIFO f    1      free site nearest ingress f's pins  keeps the rx_clk side short
   Port history p    1      free site nearest port p's          the raw stage reads it every
                            rectangle (below)                   slot and addresses it from the
                                                                tap decision
   Descriptor FIFO f 4      placer                              near the writer and calendar
   ================= ====== =================================== ================================

A site's distance from a group of pins is the Manhattan distance in tiles from
the mean position of those pins. The rings are placed first. The two ingress
FIFOs follow, then the 32 histories in the order of their pins' distance from
the centre column, so the top ports, which have the fewest sites near them,
choose first. Ties are broken by column, row and block index, and never by the
order of a set, so the same netlist always gives the same floorplan. CI writes
the floorplan under four Python hash seeds and requires identical files.

``scripts/floorplan.py`` first gives each history the free site nearest its
port's pins, and this site anchors the port's rectangle below. The side
ports' anchors fill the outer columns of all four rows, and the top ports'
anchors and both ingress FIFOs use row 22. Once every rectangle is set, each
history moves to the free site with the shortest reach to its rectangle's
far corner, the port whose best site is farthest choosing first. Before this
move, rectangles lay up to 45 tiles from their RAM, and the slowest path of
the device at speed grade 7 ran between a port's RAM and its check stage
(run 09); after it, the farthest corner lies 12 to 27 tiles from the RAM. Each stream bus runs from
the playouts between rows 46 and 70 out to the sides through the fan-out tree,
whose depth is the same for every port (``FANOUT_STAGES``, section 10).

Each egress port's logic is constrained before placement to a rectangle of
logic tiles within 36 tiles of its anchor, sized for 60 % of its tiles,
and the register file's write strobes to a rectangle in the middle of the die
(``flow/regions.py``). Each buffer writer is held in a rectangle below its
ingress FIFO, on either side of the strobes, because its decision chain from
the ingress symbol to the write pointer is six LUTs deep and, left free, was
stretched between the FIFO in row 22 and its ring's row. Placement uses
nextpnr's static placer, which finds a legal placement for the larger ports
of section 13 in these rectangles where the heap placer does not.
The placer may still leave some cells outside, and a port with cells far
from its rectangle has longer paths than its neighbours. ``make pnr`` checks
every constrained cell's placement after routing. A cell's distance is the
number of tiles between it and the nearest tile of its rectangle, counted on
each axis. The run fails when any cell lies more than 10 tiles outside, or
when more than 2 % of the constrained cells lie outside. The limits sit just
above the release 1.0 runs, in which 185 of 15,292 cells (1.21 %) at speed
grade 8 and 151 (0.99 %) at speed grade 7 lie outside, none more than 8 tiles
(seed 1, netlist of ``eb792a2``). Section 13's larger design keeps far fewer
cells outside (runs 08 and 09).

Figure 1 shows the placement of release 1.1 (run 09, commit ``8afbaa4``),
with block RAMs, logic and I/O by unit. ``scripts/placement_png.py`` draws
it from the routed netlist.

.. figure:: ../runs/placement.png

   Figure 1. Placement at speed grade 8, seed 1

13 Upset Detection
==================

13.1 Coverage
-------------

Every block RAM holds its data with a check code. The buffer carries the
(72,64) Hsiao code of section 4.2. The ingress FIFOs, the descriptor queues
and the port histories carry the extended Hamming code of section 13.2, sized
to the spare bits of each RAM. The playout's four-word buffer of decoded words
is held in flip-flops, so no RAM holds frame data, descriptors or schedule
state without a check. The counter store of the register file holds event
counts only and carries no check, so an upset there changes one count and
never traffic. Table 14 lists the RAMs.

.. table:: Table 14. Block RAM contents and their checks

   ================== ======================== ============ ============================
   RAM                Content                  Code         Outcome of an uncorrectable
                                                            word
   ================== ======================== ============ ============================
   Buffer             frame words              (72,64)      bad FCS on every port of the
                                                            feed (section 5.5)
   Ingress FIFO f     ingress symbols          (36,29)      the frame is dropped before
                                                            the ring and counted
   Descriptor queue f descriptors              (55,48)      the frame is released on no
                                                            port and counted
   Port history p     both feeds' symbols      2 x (18,12)  bad FCS on port p alone,
                                                            counted per port
   Counter store      live counter words       none         one counter off until the
                                                            next power-on reset
   ================== ======================== ============ ============================

Outcomes on data that a feed's ports share act before the fan-out, so every
port of the feed sees the same stream. Outcomes on a port's own history stay
on that port and never move its tap. Each RAM kind has an injection register
(interface document, section 3.1) that flips one or two bits of one word.

Each unit looks at its injection register in the slot given in Table 14a and
registers its done pulse, which clears the arm in the register file one to
four slots later. An injection write is therefore applied again in each of
those slots, so that the done pulse of an arm taken before the write cannot
clear the new one.

.. table:: Table 14a. Injection takes

   ============== ================================================== ===============
   Register       Unit looks at the arm in                           Done pulse,
                                                                     slots after
   ============== ================================================== ===============
   ECC_INJECT     the slot in which the frame's first DATA symbol    1
                  is presented to the writer
   INGRESS_INJECT the slot in which the frame's first ingress FIFO   2
                  word is read, 3 slots before its presentation
   DESC_INJECT    the push, 2 slots after the END GOOD is presented  1
   HISTORY_INJECT the slot in which the sof reaches the port input   1
   TAP_INJECT     slot n − ``CONFIG_SEEN_LAG`` for the offset load   4
                  in pin slot n
   ============== ================================================== ===============

13.2 Extended Hamming code
--------------------------

For k data bits the code has m check bits, m being the smallest integer with
2^m ≥ k + m + 1, and n = k + m + 1 bits in all. Bit 0 of the codeword is the
overall parity, which makes the XOR of all n bits zero. Bits 1 to k + m are
Hamming positions. Check bit i sits at position 2^i and makes the XOR of every
position whose index has bit i set zero. The data bits fill the remaining
positions in ascending order, data bit 0 at position 3, bit 1 at 5, bit 2 at 6
and so on. Table 15 gives the decoding, where s is the XOR of the indices of
the set bits 1 to k + m and q the XOR of all n bits.

.. table:: Table 15. Decoding of the extended Hamming code

   === =============== =============================================
   q   s               Outcome
   === =============== =============================================
   0   0               clean
   1   0               corrected, bit 0 was flipped
   1   1 to k + m      corrected, bit s was flipped
   1   above k + m     uncorrectable
   0   not 0           uncorrectable
   === =============== =============================================

An uncorrectable word yields its data bits as read. The three sizes in use
are k = 12 (n = 18), k = 29 (n = 36) and k = 48 (n = 55).

13.3 Ingress FIFO
-----------------

The FIFO word is the 36-bit codeword of the symbol's 29 bits, value in data
bits 23:0, status in 26:24 and kind in 28:27. To let the writer find frame
boundaries when a word is lost, every DATA symbol carries the frame parity p,
the number of END symbols the MAC has written since its reset modulo 2, in
value bit 8, and a first-byte flag in value bit 9. The END carries p in its
kind, 10 for p = 0 and 11 for p = 1. The word is checked as it leaves the
FIFO. A corrected word is used as corrected and counted in FIFO_CORRECTED.

An uncorrectable word puts the writer of the feed in discard mode. A frame
being written is rewound, and FRAMES_FIFO_ERROR counts the frame that held the
word, unless it was already dropped for overflow. The writer keeps the parity
d of the lost frame, or between frames the parity e that the next frame will
carry (0 after a reset, p + 1 after every END, p at every first DATA).
Table 16 gives what discard mode does with each following word.

.. table:: Table 16. Writer in discard mode

   ========================================== ===============================================
   Word                                       Action
   ========================================== ===============================================
   DATA with the first-byte flag              ends discard mode, starts a frame as usual
   DATA without the flag, parity d            dropped
   DATA without the flag, other parity        the next frame lost its first byte: d takes
                                              the new parity, FRAMES_FIFO_ERROR counts again
   END, parity d                              ends discard mode, dropped, nothing counted
   END, other parity                          an empty frame, counted by its status (RUNT),
                                              ends discard mode
   uncorrectable word                         dropped, nothing counted
   ========================================== ===============================================

An ingress reset ends discard mode and sets e to 0, and CUT counts only an
admitted frame being written. Only the frame that held the lost word is lost,
it never enters the ring, and it is counted once, as FRAMES_FIFO_ERROR and not
by its own status.

13.4 Descriptor queue
---------------------

Each queue stores the 55-bit codeword of the 48-bit descriptor (stamp in data
bits 23:0, length in 34:24, start in 47:35) in four 1,024 × 18 block RAMs. The
codeword is checked in a registered stage before the head register. A corrected
descriptor is used as corrected and counted in DESC_CORRECTED. An uncorrectable
descriptor is dropped at the head without a launch, and FRAMES_DESC_ERROR
counts it. Its frame leaves on no port and adds no lateness, and the release
rule carries on from the previous frame's busy count. Its ring words are freed
when the next released frame of the feed has been emitted, because the free
pointer then moves to that frame's end. RING_USED includes them until then.

13.5 Port history
-----------------

Each feed's 12-bit entry holds the data byte in bits 7:0, en in bit 8, sof in
bit 9 and a two-bit run in bits 11:10. The run is the number of the next three
symbols, up to three, whose en equals the symbol's own, counted up to the
first that differs. Every frame of the stream is at least 72 symbols long
(eight preamble symbols and 64 bytes) and every gap at least 12 idle symbols,
so en changes at most once in any four symbols, and en and the run give the en
bits of the next three symbols, the entry's look-ahead bits. Each entry is
stored as an 18-bit codeword, feed 0 in history bits 17:0 and feed 1 in bits
35:18. The run needs the three symbols that follow, so a word is written
three slots after its symbols reach the port.

The port checks the codeword of its active feed at every tap read from its
first rule slot (pin slot 272) on. The raw stage computes the syndrome,
corrects the entry and decodes its look-ahead bits, and the check stage
rebuilds an uncorrectable entry, both between the block RAM output register
and the rule stage (section 6.1). The look-ahead bits let the tap stage see
three slots past the check stage, as far as the pin slot before the one it
decides. HISTORY_CORRECTED and HISTORY_UNCORRECTABLE count tap reads, so a
word read again after a fall of c counts again.

A corrected entry is used as corrected. For an uncorrectable entry in pin slot
n the port rebuilds the control bits from the entry it read in slot n − 1.
en(n) and the first two look-ahead bits are that entry's three look-ahead
bits, the last look-ahead bit is unknown and reads 1, and sof is en(n) and not
en(n − 1). The data byte is the byte as read. A load is not taken in pin slot
n + 4 or n + 5, whose tap decision falls while the entry is in the check or
the rule stage, and is taken in the first later slot that allows it. In the
first slot after a jump the entry is a start of frame by construction and is
taken as one, with en, sof and all look-ahead bits set. In the first slot
after a load, and in the first rule slot, the previous entry belongs to
another position, so the entry is taken as idle and a frame that starts there
is lost on this port, counted only as a history error.

When the port sends an uncorrectable entry as a frame byte, it also flips bits
of the frame's last byte, bit 0 when the entry is another byte and bits 0 to
2 when it is the last byte itself. A double-bit error changes at most two bits
of its byte, so the frame then carries one to three wrong bits, or a non-zero
error within its last byte. CRC-32 has a Hamming distance of 4 up to 91,607
bits and detects every burst of up to 32 bits, so the FCS is always bad. Two
uncorrectable words in one frame give a bad FCS only with the code's usual
probability. An uncorrectable preamble symbol changes nothing at the pins,
because the port regenerates the preamble (section 6.1).

13.6 Launch audit
-----------------

The playout writes the low ten bits of the release slot R into the data of the
second and third preamble symbols, R[7:0] in the second and R[9:8] in bits
1:0 of the third. When a port starts a frame in pin slot n with active compensation c,
it compares (n + c) mod 1,024 with that tag as read through its own history
and tap. A mismatch counts LAUNCH_ERRORS of the port and sets STATUS bit 3
in slot n + 2, once the port has read the second tag symbol.
A frame whose tag symbols are uncorrectable is not checked. The tag passes the
fan-out, the history write, the tap read and the gating, so the audit checks
the whole launch path up to the gating stage. The port's output register and
ODDRX1F are outside it, and their timing is checked against the reference
model at the pins.

TAP_INJECT plants a one-slot error. The named port then adds an offset of one
slot to every tap position, so it reads one slot older. The offset is set by a
load of the port's unchanged settings, at the first slot at least
``CONFIG_SEEN_LAG`` after the write takes effect in which such a load could be
taken and no real load or rise is requested. Frames then leave one slot late
while the audit still judges them against c. Once the port has started a
frame with the offset set, in pin slot n, the offset is removed like a rise of
one slot under rule 3d, pending from pin slot n + 6. The tap jumps one slot
forward in the slot in which it reads a sof that closes a gap of at least 13
idle stream slots, so the gap at the pins stays at least 12. A feed at line
rate leaves gaps of exactly 12, so the offset then stays, and every frame
leaves one slot late and is counted, until a longer gap comes. A TAP_INJECT
written while the offset is set waits until it has been removed. Jumps and
loads keep the offset, both of its moves are changes under the settle rule,
its removal is not shown in STATE.pending, and it never changes the
compensation in STATE or the one the audit uses.

14 Statistics and Synchronized Configuration
============================================

Release 1.2 widens every counter to 64 bits, adds octet counters, takes a
snapshot of every counter that is aligned to each feed's stream, and applies
a group of port changes at one point of each feed's stream. Both alignments
travel in the stream itself as epochs, so that each port meets them at its
own tap, after its own compensation, and no unit has to know where the
others are. The egress port only reports what its tap reads, and the timing
of the changes stays in the register file.

14.1 Stream epochs
------------------

Each feed's playout keeps two 2-bit epochs, the snapshot epoch and the
commit epoch. The data byte of every idle stream symbol and of every sof
symbol carries them, the snapshot epoch in bits 1:0 and the commit epoch in
bits 3:2, with bits 7:4 zero. The release tag of section 13.6 is carried by
the second and third preamble symbols (R[7:0], then R[9:8] in bits 1:0), and
the other five preamble symbols carry 0x55 and 0xD5. Frame bytes carry no
epoch. Table 17 gives the stream symbol data.

.. table:: Table 17. Stream symbol data

   =============================== ===========================================
   Symbol                          Data
   =============================== ===========================================
   idle (en 0)                     [3:2] commit epoch, [1:0] snapshot epoch
   first preamble symbol (sof)     [3:2] commit epoch, [1:0] snapshot epoch
   second and third preamble       release tag R[7:0], then R[9:8] in [1:0]
   fourth to eighth preamble       0x55, 0x55, 0x55, 0x55, 0xD5
   frame byte                      the byte
   =============================== ===========================================

A SNAPSHOT or COMMIT write that takes effect in slot S asks both playouts to
advance the epoch by one, and a playout holds at most one request of each
kind, because a second write is refused until the first is complete
(sections 14.4 and 14.5). A playout advances at the first idle symbol that it
emits at or after slot S + ``EPOCH_LEAD``, so the advance never falls inside
a frame, and every symbol from there on carries the new value. A playout
that is idle advances at once, and one that is sending a frame advances in
the first slot of the gap after it, at most 1,530 slots after
S + ``EPOCH_LEAD`` (eight preamble symbols and 1,522 bytes). The two feeds
advance independently, each at its own boundary. The slot of feed f's
advance is its flip slot F(f).

14.2 Port epoch events
----------------------

The register file counts the requests taken of each kind, modulo 4, and
sends both counts to every port through the fan-out tree as its target
epochs. In the rule stage, a tap symbol that is idle or a sof, and whose
entry is not uncorrectable, is an epoch symbol. After each change of its
snapshot target, a port gives a snapshot event in the pin slot of the first
epoch symbol whose snapshot epoch equals the target, and likewise a commit
event for the commit epoch. A port therefore gives at most one event of
each kind per request, and a tap that re-reads older stream after a fall,
or reads an advance again on another feed, gives none. Every port reads its
tap in every slot, open or closed, so every port meets each advance.

The compare is exact although it is made modulo 4. The symbol that a tap
reads in pin slot n was emitted at most 256 + K slots earlier (255 for the
compensation, one more with the tap offset of section 13.6). A feed's epoch
at that symbol is the number of its advances up to it, which is at most the
number of requests taken by then and at least one less, because a request
is taken only after both advances of the one before. Host writes are at
least 290 slots apart, so at most one further request is taken by slot n.
The epoch at the tap therefore lies between the target less two and the
target, on either feed and after any change of feed, compensation or tap
offset, and it equals the target only once the tap has passed the advance
of the last request.

The target passes a register in the register file, ``FANOUT_STAGES``
stages of the tree and a register in the port, so the ports compare with it
from ``EVENT_HOLD`` (5) slots after the take. For a request that takes
effect in slot S, the register file ignores the events of pin slots S + 1 to
S + ``EVENT_HOLD``, which may still have been compared with the old
target. No port can read the advance that early, since a playout advances
at S + ``EPOCH_LEAD`` at the soonest and a tap is at least K slots behind
its playout, so the earliest event that meets the request is that of pin
slot S + ``EPOCH_LEAD`` + K.

An event belongs to the stream before its symbol: a frame whose sof carries
the new epoch counts after the event, and every frame before it, sent or
passed, counts before. Because a port reads its feed's stream in order and
sends every frame exactly once while it stays open, every port of a feed
meets the advance between the same two frames.

A port whose tap skips the advancing idle symbol meets the new value at its
next epoch symbol, since every idle symbol and sof after the advance carries
it. A jump of rule 3d lands on a sof, which carries it, so the event still
falls between the same two frames. A load that moves the tap forward past
the advance, into a frame, gives the event at the gap after that frame; the
port's state changed, and the exceptions of section 14.4 cover it. A port
that changes feed reads the new feed by the same rule. If it met the
advance on its old feed, it gives no second event on the new one.

The register file keeps a done flag per port for the snapshot and for the
commit in progress, cleared by the next request. An event sets the flag and
meets the request, and the port's done slot is the pin slot of that event.
A port that changes feed while its flag is clear has its done slot at that
change, in the pin slot in which STATE first shows the new feed, because
further changes could keep its tap inside frames so that it reads no epoch
symbol. A change counts from pin slot S + 1, as the take clears the flags in
the cycle in which the register file sees pin slot S. An event in the pin
slot of a change meets nothing, so a committing port leaves the commit. A
change of feed therefore never leaves a snapshot or a commit waiting, and
no event of a port meets a request whose advance it has not read.

14.3 Counters
-------------

Every counter of the register map is 64 bits wide, counts from the power-on
reset and wraps at 2^64. The lateness sum is one of them. Three octet
counters count frame bytes from the destination address through the FCS,
the preamble and SFD excluded:

* OCTETS_GOOD per feed, the bytes of frames stored, counted with FRAMES_GOOD
  at the frame's end;
* OCTETS_RELEASED per feed, the bytes of frames started by the playout,
  counted with FRAMES_RELEASED at the frame's start;
* OCTETS_SENT per port, the bytes of frames sent on the port, each counted
  in the pin slot in which it leaves.

A host read of a counter's address returns the low word of its live value
and latches the high word of the same value into COUNTER_HIGH (interface
document, section 3). The live value includes its events up to the slots of
section 2.1 of the interface document.

The store holds 228 counters: 18 per feed and 6 per port. The live words sit
in block RAMs of their own, and the two snapshot banks in others, so that the
sweep of the live words and the writes of a snapshot never share a RAM port.
Two block RAMs of 512 × 36 hold the live words, the low halves in one and
the high halves in the other. Every event source adds into a narrow pending
count per counter, and a sweep visits every live word once per round of 256
cycles, reads it on one port and writes it plus the pending count on the
other. The pending count is added to the low half in one cycle and carried
into the high half in the next, and each half is written back in the cycle
after its add, so that no carry runs through 64 bits in one cycle. A host
read of a live counter takes the sweep's slot for one cycle and returns the
word plus the pending count. The lateness sum, which can add up to 2^18 in
one frame, stays in flip-flops beside the store, one 64-bit register per
feed.

A pending count holds the events between two visits of its word. A host
read stalls the sweep for one cycle. Reads reach the register file at least
16 cycles apart, also when CS_N cuts a frame after its 24th SCK edge, so
two visits are at most 273 cycles apart (T = 256 + T / 16), and 257 with
whole read frames of 64 SCK periods (320 cycles). Frames start at least 84
slots apart, a 64-byte frame with its preamble and gap, so 4 fall in 273
cycles (0, 84, 168 and 252). A good frame ends at the writer at least 65
cycles after the last, 64 bytes and its end symbol, so FRAMES_GOOD can take
5. A 2-bit count holds only 3, so the frame counters have 3 bits.
FRAMES_PASSED can take one more frame for each load or opening of its port,
at most two in that time, because host writes are at least 290 slots apart
and a port's polled link changes at most once per poll. OCTETS_GOOD and
OCTETS_RELEASED add a whole frame in one event, up to 1,522, which 9 bits
cannot hold. Within 273 cycles they add at most one frame of 1,522 and 271
bytes more, because a frame's end follows the previous end by at least its
bytes and its end symbol, and a release follows the previous one by that
frame's length and 20 slots. That is 1,793, so they have 11 bits. The
counters of the writer's dropped frames count frames of any length down to
an empty one and are bounded only by one event per cycle, like the
correction and uncorrectable counters and OCTETS_SENT, so they have 9 bits.
Table 18 gives the widths.

.. table:: Table 18. Pending counts

   ========================================================= ================ =====
   Counters                                                  Events in 273    Bits
                                                             cycles, at most
   ========================================================= ================ =====
   FRAMES_RELEASED, FRAMES_LATE, FRAMES_SENT, LAUNCH_ERRORS  4                3
   FRAMES_GOOD                                               5                3
   FRAMES_PASSED                                             6                3
   OCTETS_GOOD, OCTETS_RELEASED                              1,793 bytes      11
   FRAMES_FCS_BAD to FRAMES_OVERFLOW, FRAMES_FIFO_ERROR,     273              9
   FRAMES_DESC_ERROR, ECC_CORRECTED, ECC_UNCORRECTABLE,
   FIFO_CORRECTED, DESC_CORRECTED, HISTORY_CORRECTED,
   HISTORY_UNCORRECTABLE, OCTETS_SENT
   ========================================================= ================ =====

When a counter's group latches (section 14.4), its pending count is split in
the slot of the latch. The count of the events before the latch is copied
into a frozen count, and the pending count goes on counting, so that it
holds both parts. At its next visit the sweep writes the live word plus the
pending count to the live store and the live word plus the frozen count to
the write bank. A latch in the slot in which the sweep takes the word's
pending count freezes 0, because that visit already takes every earlier
event into the live word, and the word then reaches the bank one round
later. A snapshot therefore takes one round after the last latch of its
groups to be written.

Two more block RAMs of 512 × 36 hold both snapshot banks, bank b in words
256 b to 256 b + 255, the low halves in one and the high halves in the
other. The sweep writes the bank that is not being read, in the same stages
as the two halves of the live word, and a host read of the snapshot window
reads the read bank of its read slot, so that no read waits for the sweep or
stalls it. The snapshots of the lateness sum and of LATENESS_MAX sit in
flip-flops, a latched copy and a read copy per feed, the read copy loaded at
completion. Table 18a gives the slot in which each group latches in the
register file, d being the port's done slot.

.. table:: Table 18a. Latch slots

   =============================== ========== ==============================
   Group                           Latch slot Events taken, by event slot
   =============================== ========== ==============================
   ingress and writer, both feeds  S + 2      up to S
   release counters of feed f      F(f)       up to F(f) − 1
   port p                          d − 1      up to d − 1
   =============================== ========== ==============================

The writer's events reach the register file one slot after their event
slot, the calendar's and the playout's in their event slot, and a port's
one slot before its pin slot, as the read rules of the interface document
(section 2.1) state.

Block RAM keeps its contents through a power-on reset. The first sweep round
after the reset therefore writes every live word from its pending count
alone, a read of a word that the round has not yet visited returns its
pending count, and both snapshot banks read 0 until the first snapshot
completes.

14.4 Snapshot
-------------

A write of SNAPSHOT with bit 0 set takes a snapshot. The register takes it
only when no snapshot is in progress, and SNAPSHOT_SLOT then holds the slot
S in which it took effect. The counters are latched into the write bank in
three groups:

* the ingress and writer counters of both feeds (FRAMES_GOOD to
  FRAMES_OVERFLOW, OCTETS_GOOD, FIFO_CORRECTED, FRAMES_FIFO_ERROR) with
  their events up to slot S;
* the release counters of feed f: FRAMES_RELEASED, OCTETS_RELEASED,
  FRAMES_LATE, the lateness sum and LATENESS_MAX with the events of every
  frame that the playout started before F(f), and ECC_CORRECTED,
  ECC_UNCORRECTABLE, DESC_CORRECTED and FRAMES_DESC_ERROR with their events
  up to slot F(f) − 1, by event slot, because a descriptor is checked and a
  word decoded ahead of the frame's start;
* the counters of port p (FRAMES_SENT, OCTETS_SENT, FRAMES_PASSED,
  LAUNCH_ERRORS, HISTORY_CORRECTED, HISTORY_UNCORRECTABLE) with its events
  before its snapshot event.

The snapshot is complete when both feeds have flipped, every port's done
flag is set, and the sweep has written every latched word. The read bank
then changes to the new snapshot in one slot, and SNAPSHOT bit 0 reads 0.
Counting never stops, reads of the snapshot return the last complete
snapshot and never change until the next one completes, and neither a
snapshot nor a counter read changes any port's schedule.

Let d be the latest done slot of the 32 ports and G = max(F(0), F(1), d) + 1
the gathered slot. The done flags are set one slot after the port's event
leaves the port and are then gathered in groups of four and registered once
more, so that the decision over 34 flags takes two registered levels, and G
is the first slot in which all of them are in. From G the sweep makes one
visit per slot, except in the slot r − 1 of each read of a live counter in
the store, r being its read slot. Reads of the lateness sum and of the
snapshot window do not stop it. Let W be the slot of its 256th visit. Every
word latched before G has then been visited and written, the last of them
reaching the high half of the bank six slots after W. SNAPSHOT bit 0 reads
0, and the read bank is the new snapshot, from slot C = W + 7. With no live
counter read from G to W, C = max(F(0), F(1), d) + 263. A commit does not
wait for the sweep and completes ``COMPLETE_LAG`` (3) slots after the same
maximum (section 14.5).

The completion bound is the sum of these terms, from S:

* ``EPOCH_LEAD`` and at most 1,530 slots to the later flip slot;
* at most 256 + K slots until a port's tap reads the advance (255 for the
  compensation, one more with the tap offset of section 13.6, and K from the
  playout to the pins), or, if a load carried the tap past it into a frame,
  at most 1,530 slots more to the gap after that frame;
* one slot to the gathered slot G;
* 255 slots from G to the sweep's 256th visit W, and one more for each live
  counter read among them, at most 17 because reads reach the register file
  at least 16 cycles apart (section 14.3);
* seven slots from W to the change of the read bank.

The sum is ``EPOCH_LEAD`` + 2 × 1,530 + 256 + K + 1 + 255 + 17 + 7 slots,
3,612 slots with K = 14, about 28.9 µs.

Between two snapshots, each port that stayed open and subscribed to one feed
shows FRAMES_SENT and OCTETS_SENT deltas equal to that feed's
FRAMES_RELEASED and OCTETS_RELEASED deltas. The exceptions are these:

* A port that was closed for part of the interval, changed feed, or lost a
  frame to an uncorrectable history entry (section 13.5) shows fewer frames,
  and HISTORY_UNCORRECTABLE or its STATE history tells which.
* A port that re-reads its last closed stretch after a fall sends the
  stretch's frames by rule 1, also those released before the advance, after
  its event, so its next interval shows them.
* A port takes its event one frame late only when the first epoch symbol
  after the advance that it reads is an uncorrectable sof that it starts, as
  after a jump over the advance. That frame then counts before the event,
  and the port's FRAMES_SENT delta leads FRAMES_RELEASED by one.
  HISTORY_UNCORRECTABLE shows the read.
* A frame with an uncorrectable buffer word is sent with a bad FCS and
  counted as sent.

14.5 Synchronized commit
------------------------

Each port has a STAGE register with the fields of CONFIG. A write of STAGE
stages the value, and STAGE bit 31 reads 1 while a value is staged. A write
of COMMIT with bit 0 set, taken only when no commit is in progress, marks
every staged port as committing, sets the CONFIG of every committing port to
its active feed and compensation (so that a pending rise is dropped and no
jump of rule 3d can carry the tap over the advance), and advances both commit
epochs. For a COMMIT that takes effect in slot S, the committing ports are
those staged in slot S − 1, and from slot S + 1 their CONFIG holds the feed
and c that STATE shows for slot S + 1, enable unchanged. The write is made
one slot after the take so that its fan-out to the ports starts from
registers. The commit is complete when both feeds have flipped and every
committing port has applied its value, within the bound of section 14.4.
COMMIT bit 0 reads 0 from max(F(0), F(1), d) + ``COMPLETE_LAG``, d being
the latest done slot of the committing ports. A COMMIT with nothing staged
advances the epochs and completes likewise, in max(F(0), F(1)) +
``COMPLETE_LAG``.

A committing port applies its staged value at its commit event in pin slot
n. The event reaches the register file in slot n − 1 and is registered
once, so CONFIG holds the committed value from slot n + 1 and the port's
rules see it from pin slot n + ``COMMIT_APPLY_LAG``, the same number of
stream symbols after the advance for every port. The staged flag reads 0
from slot n + 1. The value applied is STAGE as of slot n, and the change is
classified against CONFIG as of slot n, which holds the active feed and c
unless a direct write changed it after the COMMIT. Let x be the stream
position that the port's old tap reads in pin slot n +
``COMMIT_APPLY_LAG``, and e the pin slot of the last byte that the port
sends with its old settings. An open port can still start a frame of its
old feed in pin slots n + 1 to n + 9, when its feed starts one in the nine
stream slots after the advance, and e then lies after its point. Every
committed change is placed at x or later:

* A port disabled, enabled with no change of c or with a rise, or left
  enabled on its feed with a fall, is written its staged value at once.
* A port remapped, or enabled with a fall of D slots, is first written its
  new feed and c with enable clear, which rule 3a loads once the port is
  idle, so that its new tap reads the new stream (or re-reads the D slots)
  while the port is closed. The register file then sets enable from slot
  F + 1, and the port's rules see it from pin slot F +
  ``COMMIT_APPLY_LAG``. F is the (D + 1)th ready slot from slot n for an
  enable and from slot n + ``COMMIT_APPLY_LAG`` for a remap, D being 0 for
  a remap without a fall. Slot t is ready when the port sent nothing in pin
  slots t − 2 and t − 1, which the register file learns from its sending
  bit. For a port that sends nothing after e, F is max(n, e + 3) + D for an
  enable and max(n + 10, e + 3) + D for a remap, so the port opens after at
  least 12 idle pin slots. A direct CONFIG write, or the take of the next
  COMMIT, that takes effect from slot n + 2 to F + 1 cancels the enable, and
  the direct write takes effect as in release 1.1.

A remap counts from slot n + ``COMMIT_APPLY_LAG`` because the register
file sees the sending bit of pin slot n + 9, the last one with the old
settings, only in slot n + 9. Let y be the stream position that the old tap reads
in pin slot max(n + 10, e + 13) for a port that the commit enables, and in
max(n + 20, e + 13) for one that it remaps. For a remap, y lies 10 slots
after x when the port is idle at x, and 13 slots after the last byte of the
frame that it is still sending there otherwise. Ports of one feed send the
same frames, so ports that were in the same state have the same y, and they
make a committed change at the same point of their feed's stream, whatever
their compensation:

* ports enabled by one commit start with the same frame, the first sof at or
  after y;
* ports disabled by one commit end with the same frame, the last one started
  before x, which each finishes;
* ports remapped from one feed to the other end the old feed after the same
  frame, the last one started before x, and start the new feed with the same
  frame, the first sof at or after y.

The exceptions are these:

* A port enabled or remapped with a rise of D starts with the first sof at
  or after y + D, because the launch slots of the frames in between have
  passed at its new compensation. A rise of a port that stays enabled on its
  feed waits under rule 3d for a gap of 12 + D idle slots, so ports rise at
  the same frame only if their D is equal.
* A port that is closed at its point and enabled onto the other feed is
  enabled, not remapped. It starts with the first sof at or after its own
  y, so it can start a frame that ports remapped from the same feed do not.
* A load held back by the settle rule, because the port made another change
  in the four slots before its point, or by an uncorrectable history entry
  (section 13.5), is taken up to 4 or 2 slots later. If no sof falls in
  those slots, the port ends its old feed with its peers. A port enabled at
  once can then start its new feed one frame after them, the first frame
  counted as PASSED, and a remapped port, closed until y, keeps to its
  peers. If a sof does fall in those slots, the port sends that frame of its
  old feed too, takes the change in pin slot e + 2 after the frame's last
  byte in slot e, and starts its new feed with the first frame whose sof
  leaves in slot e + 13 or later (rule 1). After a long frame of the old
  feed that can be several frames of the new feed after its peers.
* A port that returns from its tap offset (section 13.6) while committing can
  jump over the advance like a rise; TAP_INJECT is a test function.
* A port whose link is down at its point is closed there, and rule 3a loads
  the committed value at once, which counts as applied. It opens with that
  value when its link returns, at no common point.

A direct CONFIG write keeps its release 1.1 behaviour and leaves a staged
value staged. A direct CONFIG write to a committing port before its event
takes effect by the rules of release 1.1 and is replaced by the staged value
at the event. A STAGE write to a committing port before its event changes the
value that the commit applies. A write that takes effect in slot n or
earlier counts as before the event. One that takes effect in slot n + 1
meets the event's own write: the committed CONFIG value wins over a direct
write, and a STAGE write stays staged for the next commit while the event
applies the value staged before it. A port that changes feed before its
event leaves the commit at that change (section 14.2) and keeps its value
staged. A snapshot and a commit that advance at the same idle symbol give
both events in the same pin slot, and the snapshot holds the counters
before the committed change.
