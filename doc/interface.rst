..
   ===========================================================================
   interface.rst
   Pins, host protocol and register map
   ===========================================================================

=========================
Pushkar-mdr Interface
=========================

1 Pins
======

The design uses 230 of the 259 user I/O of the LFE5U-85F in the CABGA554
package. The pinout is the same for speed grades 8 and 7. Egress ports sit on
the left and right banks and spill onto the top, ingress ports and MDIO are on
the top, and the host and the oscillator are on the bottom at 3.3 V.

1.1 Bank plan
-------------

Table 1 gives the use of each bank.

.. table:: Table 1. Bank plan

   ==== ====== ====== ====== =========================================================== ====
   Bank Side   VCCIO  Pins   Use                                                         Used
   ==== ====== ====== ====== =========================================================== ====
   7    left   2.5 V  32     egress ports, 5                                             30
   6    left   2.5 V  48     egress ports, 8                                             48
   2    right  2.5 V  32     egress ports, 5                                             30
   3    right  2.5 V  48     egress ports, 8                                             48
   0    top    2.5 V  32     egress ports, 3; ingress 0; MDIO bus 0; phy_rst_n[5:0]      32
   1    top    2.5 V  40     egress ports, 3; ingress 1; MDIO bus 1; phy_rst_n[15:6]     36
   4    bottom 3.3 V  14     SPI (4), RESET_N, clk25                                     6
   8    bottom 3.3 V  13     configuration, not used                                     0
   ==== ====== ====== ====== =========================================================== ====

1.2 Signals
-----------

Table 2 lists the top-level ports. Every ball, bank and I/O standard is listed
in the generated pin table (section 1.3).

.. table:: Table 2. Top-level ports

   ============ ===== ======== =========== ====================================================
   Port         Dir   Width    IO_TYPE     Function
   ============ ===== ======== =========== ====================================================
   clk25        in    1        LVCMOS33    25 MHz oscillator, PLL reference
   reset_n      in    1        LVCMOS33    host reset, active low
   spi_sck      in    1        LVCMOS33    SPI clock, up to 25 MHz
   spi_cs_n     in    1        LVCMOS33    SPI chip select, active low
   spi_mosi     in    1        LVCMOS33    SPI data in
   spi_miso     out   1        LVCMOS33    SPI data out, high impedance while CS_N is high
   rx_clk       in    2        LVCMOS25    RGMII RXC of ingress f
   rx_ctl       in    2        LVCMOS25    RGMII RX_CTL of ingress f
   rx_d         in    8        LVCMOS25    RGMII RXD, ingress f on bits 4f+3:4f
   eg_txc       out   32       LVCMOS25    RGMII TXC of egress port p
   eg_ctl       out   32       LVCMOS25    RGMII TX_CTL of egress port p
   eg_txd       out   128      LVCMOS25    RGMII TXD, port p on bits 4p+3:4p
   mdc          out   2        LVCMOS25    MDIO clock of bus b, 2.5 MHz
   mdio         inout 2        LVCMOS25    MDIO data of bus b
   phy_rst_n    out   16       LVCMOS25    PHY reset lines, active low
   ============ ===== ======== =========== ====================================================

1.3 Pin table
-------------

.. include:: pinout_table.rst

1.4 PHY management
------------------

Bus b serves ingress PHY b at PHY address 17 and egress ports 16b to 16b + 15
at PHY addresses 1 to 16. Table 3 gives the reset lines. Each ingress PHY has a
line of its own, so resetting an egress PHY never interrupts a feed.

.. table:: Table 3. PHY reset lines

   ============= ==========================
   Line          PHYs
   ============= ==========================
   8b            ingress PHY b
   8b + 1        egress ports 16b + 0 to 2
   8b + 2        egress ports 16b + 3 to 5
   8b + 3        egress ports 16b + 6 and 7
   8b + 4        egress ports 16b + 8 and 9
   8b + 5        egress ports 16b + 10 and 11
   8b + 6        egress ports 16b + 12 and 13
   8b + 7        egress ports 16b + 14 and 15
   ============= ==========================

A line is low while its PHY_RESET bit is set and during the power-on reset.
It follows PHY_RESET one slot after the write takes effect.

Each bus runs one clause 22 frame after another, 64 MDC periods of
``MDIO_BIT_SLOTS`` (50) slots followed by one idle period, so frame f of a
bus begins with bit 0 rising at slot ``MDIO_FIRST_RISE`` + 3,250 f (75 +
3,250 f). Both buses keep the same schedule. A frame reads BMSR (register 1)
of PHY addresses 1 to 17 in turn, starting with address 1 after the power-on
reset, unless a host command is pending when the frame is decided, in the
slot before its bit 0 is driven. A command whose write takes effect in the
decision slot waits for the next frame. MDC runs continuously on this
schedule, also in the idle period of each frame. A command frame takes the slot of a poll,
and the next poll reads the address that was due.

The PHY clocks in the register address at the MDC rise of frame bit 45 and
answers with BMSR as it stands then. A poll sets the port's link_up, and bit
a − 1 of LINK_STATUS, to the BMSR link status bit, or to down when the PHY
does not drive the turnaround (absent or in reset at that rise). The new
value holds from ``MDIO_LINK_LAG`` (925) slots after the rise of bit 45,
and the port's rules see it ``CONFIG_SEEN_LAG`` slots later like a setting.
The link status bit of BMSR latches low, so a link that drops between two
polls reads down at the next poll and up only at the one after. Without host
commands a PHY is polled every 55,250 slots (17 frames, 442 µs), so a drop
reaches its port between 925 and 56,175 slots after the PHY's own change, and
a recovery up to one poll period later than that, 111,425 slots. Each host
command frame on the bus delays every later poll by 3,250 slots, so with k
command frames between two polls of a PHY the bounds grow by 3,250 k. A host
read of BMSR also clears the latch but never changes link_up, so a drop that
recovers before the host's read and the next poll is never seen. A PHY held in
reset by its line keeps its last link_up until its next poll, which finds the
turnaround undriven and records the link as down.

2 Host Protocol
===============

2.1 SPI frames
--------------

The host bus is SPI mode 0 (CPOL 0, CPHA 0), most significant bit first, with
SCK up to 25 MHz. MOSI is sampled on the SCK rising edge and MISO changes on
the falling edge. Table 4 gives the frames.

.. table:: Table 4. SPI frames

   ====== ======= ======================================================== ====
   Frame  Command Bits after CS_N falls                                    SCK
   ====== ======= ======================================================== ====
   Write  0x02    command, 16-bit word address, 32-bit data                56
   Read   0x03    command, 16-bit word address, 8 turnaround clocks        64
                  (MISO 0), 32-bit data on MISO
   ====== ======= ======================================================== ====

A frame with another command is ignored to its end, and a write cut short by
CS_N is ignored. A write takes effect ``WRITE_COMMIT_LAG`` (12) slots after its
last SCK rising edge. A read has the read slot r = S(t) + ``READ_SLOT_LAG``
(8), where t is the time of the 24th SCK rising edge, the last address bit, and
SLOT reads r. The other registers read as follows, with each event in the slot
in which its unit presents it (the reference model's event slot):

* FRAMES_GOOD to FRAMES_OVERFLOW include the writer's events up to slot r − 2.
* FRAMES_RELEASED to ECC_UNCORRECTABLE, except LATENESS_SUM_HI, include the
  calendar's and the playout's events up to slot r − 1.
* LATENESS_SUM_HI returns the high bits latched in the read slot of the last
  LATENESS_SUM_LO read, also when that read's frame was cut short by CS_N
  after its 24th SCK edge, and 0 before the first LO read.
* RING_USED includes words added up to slot r − 2 and freed up to slot r − 1.
* QUEUE_DEPTH includes descriptors added up to slot r − 3 and removed up to
  slot r − 1.
* STATE, FRAMES_SENT and FRAMES_PASSED are the port's values in slot r. The
  link bit of STATE is the port's link input in slot r, which the port's rules
  use ``CONFIG_SEEN_LAG`` (9) slots later.
* FIFO_CORRECTED and FRAMES_FIFO_ERROR include the events of the ingress FIFO
  check and the writer up to slot r − 2, DESC_CORRECTED and FRAMES_DESC_ERROR
  those of the descriptor check up to slot r − 1.
* LAUNCH_ERRORS, HISTORY_CORRECTED, HISTORY_UNCORRECTABLE and STATUS bit 3
  include the port's events up to slot r. STATUS bits 0 to 2 and MDIO_DATA are
  the values in slot r.
* The arm bit of an injection register reads 0 from the second slot after
  its take (section 3.1) for ECC_INJECT and DESC_INJECT, and from the third
  for INGRESS_INJECT and HISTORY_INJECT. HISTORY_INJECT is taken in the slot
  in which the start of frame reaches the port. TAP_INJECT reads 0 from
  three slots before the pin slot of the load that sets the offset.
* OCTETS_GOOD reads with the writer counters, OCTETS_RELEASED with the
  release counters and OCTETS_SENT with the port's counters. SNAPSHOT, COMMIT,
  STAGE and the snapshot window are the values in slot r.

2.2 Timing
----------

Table 5 gives the host timing that the design needs.

.. table:: Table 5. Host timing

   =============================================== ========
   Parameter                                       Value
   =============================================== ========
   SCK period, minimum                             40 ns
   CS_N low to the first SCK rising edge, minimum  20 ns
   RESET_N low pulse, minimum                      100 ns
   RESET_N high to CS_N low, minimum               100 ns
   CS_N high between frames, minimum               100 ns
   =============================================== ========

A host reset clears only the SPI bit counter and shift register and disarms
the slave. A write whose last SCK edge falls within 8 slots of the synchronized
RESET_N going low is discarded as a whole, so no partial value reaches a table.

The slave takes a frame only if it is armed when CS_N falls. It arms at the
third tx_clk rising edge after RESET_N rises or the power-on reset ends, but
only if CS_N was high at the edge two before, so within 4 slots (32 ns) of the
later of RESET_N and CS_N rising. After the power-on reset it is armed from
slot 3. A frame whose CS_N falls while either reset is asserted is ignored to
its end. A frame whose CS_N falls within the 2 slots before the slave arms,
which Table 5 excludes after a host reset, is either taken whole or ignored.
An ignored read returns zero.

3 Register Map
==============

Registers are 32 bits at 16-bit word addresses. Unlisted addresses read 0 and
ignore writes. Registers without a stated reset value read 0 after the
power-on reset, and bits outside a register's fields read 0 and ignore
writes. Counters are 64 bits, count from the power-on reset and wrap
at 2^64. A read of a counter's address returns the low word of its live
value and latches the high word of the same value into COUNTER_HIGH, so a
read of the address followed by a read of COUNTER_HIGH, with no other
counter read in between, returns one consistent 64-bit value. The snapshot
of the counter at address A reads at 0x1000 + A (low word) and 0x2000 + A
(high word), and does not change until the next snapshot completes
(specification, section 14.4). A read of 0x1000 + A also latches the high
word of the same snapshot into COUNTER_HIGH, so that a snapshot read across
a completion stays whole. A read latches COUNTER_HIGH in its read slot, also
when CS_N cuts its frame after the 24th SCK edge, as for LATENESS_SUM_HI. A
snapshot address whose register is not a counter or LATENESS_MAX reads 0.
LATENESS_MAX has no high word, so 0x200C + 0x20 f reads 0 and a read of
0x100C + 0x20 f latches nothing. A read of 0x2000 + A latches nothing. Every
snapshot address reads 0 until the first snapshot after the power-on reset
completes.

3.1 Global registers
--------------------

Table 6 lists the global registers.

.. table:: Table 6. Global registers

   ====== ============== ====== ==================================================================
   Addr   Name           Access Fields
   ====== ============== ====== ==================================================================
   0x0000 ID             RO     0x4D445201
   0x0001 STATUS         RW     [0] PLL lock, [1] rx_clk 0 active, [2] rx_clk 1 active,
                                [3] launch error seen, a write of 1 clears it
   0x0002 SLOT           RO     slot counter when read
   0x0003 SCRATCH        RW     any value
   0x0004 ECC_INJECT     RW     [0] arm, [1] feed, [9:2] word, [16:10] bit A, [23:17] bit B,
                                [24] bit B enable
   0x0005 PHY_RESET      RW     [15:0] reset line asserted when 1; reset 0
   0x0006 LINK_STATUS0   RO     [15:0] egress PHY links of bus 0, [16] ingress PHY 0
   0x0007 LINK_STATUS1   RO     [15:0] egress PHY links of bus 1, [16] ingress PHY 1
   0x0008 MDIO_CMD0      RW     [31] read, [28:24] PHY, [20:16] register, [15:0] write data;
                                a write starts the access on bus 0
   0x0009 MDIO_DATA0     RO     [31] busy, [16] done, [15:0] read data
   0x000A MDIO_CMD1      RW     as MDIO_CMD0, bus 1
   0x000B MDIO_DATA1     RO     as MDIO_DATA0, bus 1
   0x000C HISTORY_INJECT RW     [0] arm, [5:1] port, [6] feed, [17:7] symbol index,
                                [22:18] bit A, [27:23] bit B, [28] bit B enable
   0x000D INGRESS_INJECT RW     [0] arm, [1] feed, [12:2] symbol index, [18:13] bit A,
                                [24:19] bit B, [25] bit B enable
   0x000E DESC_INJECT    RW     [0] arm, [1] feed, [7:2] bit A, [13:8] bit B, [14] bit B enable
   0x000F TAP_INJECT     RW     [0] arm, [5:1] port
   0x0010 SNAPSHOT       RW     write [0] 1 takes a snapshot, [1] 1 clears the refused bit;
                                read [0] in progress, [1] a write was refused, [3:2] number of
                                the read bank's snapshot modulo 4; reset 0
   0x0011 SNAPSHOT_SLOT  RO     [23:0] slot S of the snapshot in progress or the last one;
                                reset 0
   0x0012 COMMIT         RW     write [0] 1 applies the staged port settings, [1] 1 clears the
                                refused bit; read [0] in progress, [1] a write was refused;
                                reset 0
   0x0013 COUNTER_HIGH   RO     high word latched by the last counter read; reset 0
   ====== ============== ====== ==================================================================

A SNAPSHOT or COMMIT write while the previous one is in progress is refused,
and bit 1 of the register reads 1 until a write with bit 1 set takes effect,
as STATUS bit 3 does. A refusal in the slot of that write leaves the bit set.
Reads of SNAPSHOT, COMMIT, COUNTER_HIGH and LATENESS_SUM_HI latch nothing.

STATUS bit 3 is set when any port counts a launch error (LAUNCH_ERRORS) and
stays set until a write with bit 3 set takes effect. A launch error in the
slot in which that write takes effect leaves the bit set. Writes to the
other bits of STATUS are ignored.

ECC_INJECT flips bit A, and bit B when enabled, of codeword ``word`` (0 for the
first) of the next frame of the chosen feed whose first byte reaches the
writer after the write. The arm is taken when that frame starts, also when
the frame is shorter or is rejected, and the arm bit reads 0 from the second
slot after the take. A bit number of 72 or more flips nothing,
and bit B equal to bit A cancels.

INGRESS_INJECT flips bit A, and bit B when enabled, of the 36-bit ingress FIFO
word of symbol ``index`` of the next frame of the chosen feed whose first
symbol is presented to the writer 3 or more slots after the write takes
effect. The symbol is read from the FIFO 3 slots before it is presented, in
the slot in which the unit takes the arm. Symbol 0 is the first DATA
symbol, or the END of a frame without data, and the END of a frame of L bytes
is symbol L. The bits are flipped in the word as read, ahead of its check, so
the FIFO content is not changed. The arm is taken when that first symbol is
read, so a write that takes effect within a frame targets the next one, and
the arm bit reads 0 from the third slot after the take. A bit
number of 36 or more flips nothing, an index beyond the END flips nothing, and
bit B equal to bit A cancels.

DESC_INJECT flips bit A, and bit B when enabled, of the 55-bit codeword written
to the descriptor queue for the next descriptor of the chosen feed pushed in
or after the slot in which the write takes effect. A descriptor is pushed 2
slots after its END GOOD is presented to the writer. The arm is taken with
that push, and the arm bit reads 0 from the second slot after it. A bit
number of 55 or more flips nothing, and bit B equal to bit A cancels.

HISTORY_INJECT flips bit A, and bit B when enabled, of the chosen feed's
18-bit codeword in port ``port``'s history, in the word that holds symbol
``index`` of the next frame of that feed whose start of frame reaches the port
at or after the write. Symbol 0 is the start of frame. The arm bit reads 1
until two slots after the slot in which that start of frame reaches the port,
and 0 from the third. An index beyond the frame's last symbol falls in the
idle gap after it and still flips that word. A bit number of 18 or more
flips nothing, and bit B equal to bit A cancels.

TAP_INJECT makes port ``port`` read its history one slot older, from the
first slot at least ``CONFIG_SEEN_LAG`` slots after the write in which the
port could take a load of its settings. A frame that the port starts while it
reads one slot older leaves one slot late and counts a launch error. After the
first such frame, the port returns to its own tap at the first slot in which a
load could be taken and its last 12 pin slots were idle. The arm bit reads
0 from three slots before the pin slot of the load that sets the offset, so
after a frame ending in slot e it reads 0 from e − 1 when the older read
begins in e + 2. A write that arms TAP_INJECT while the port still
reads one slot older waits until the port has returned.

The five injection registers share these rules. The fields are taken when the
unit takes the arm. A write before then replaces the armed one, and a write
with bit 0 clear disarms. A write that takes effect in the slot in which the
arm is taken replaces it, and the earlier arm never acts. A write that takes
effect after that slot arms again, so the earlier arm and the new one both
act. HISTORY_INJECT and TAP_INJECT arm only the named port, and
their arm bit reads 1 until that port has taken it.

An MDIO_CMD write starts a clause 22 access between two link polls, unless
the bus is busy, in which case the register is written but nothing starts.
MDIO_DATA bit 16 is set when the access ends and cleared by the next MDIO_CMD
write. A read from a PHY that does not drive the turnaround returns 0xFFFF. A
full poll of the 17 PHYs of a bus takes 442 µs, and a PHY that does not answer
a poll is recorded as link down.

3.2 Feed registers
------------------

Feed f occupies 0x0100 + 0x20 f. Table 7 lists its registers.

.. table:: Table 7. Feed registers

   ====== ================== ====== =========================================================
   Offset Name               Access Fields
   ====== ================== ====== =========================================================
   0x00   HOLD               RW     [15:0] hold in slots, clamped to 500 to 50,000, reset 500
   0x01   FRAMES_GOOD        RO     frames stored
   0x02   FRAMES_FCS_BAD     RO     frames dropped for the FCS
   0x03   FRAMES_RUNT        RO     frames dropped below 64 bytes
   0x04   FRAMES_OVERSIZE    RO     frames dropped above 1,522 bytes
   0x05   FRAMES_RX_ERROR    RO     frames dropped for RX_ER
   0x06   FRAMES_CUT         RO     frames lost to a receive clock loss
   0x07   FRAMES_OVERFLOW    RO     frames dropped whole for lack of buffer room
   0x08   FRAMES_RELEASED    RO     frames started by the playout
   0x09   FRAMES_LATE        RO     frames released after their target
   0x0A   LATENESS_SUM_LO    RO     [31:0] of the 64-bit sum of lateness in slots
   0x0B   LATENESS_SUM_HI    RO     [63:32] latched by the last LO read
   0x0C   LATENESS_MAX       RW     largest lateness in slots, a write clears it
   0x0D   ECC_CORRECTED      RO     words corrected
   0x0E   ECC_UNCORRECTABLE  RO     uncorrectable words
   0x0F   RING_USED          RO     [13:0] ring words in use
   0x10   QUEUE_DEPTH        RO     [10:0] descriptors waiting
   0x11   FIFO_CORRECTED     RO     ingress FIFO words corrected
   0x12   FRAMES_FIFO_ERROR  RO     frames dropped for an uncorrectable ingress FIFO word
   0x13   DESC_CORRECTED     RO     descriptors corrected
   0x14   FRAMES_DESC_ERROR  RO     frames not released for an uncorrectable descriptor
   0x15   OCTETS_GOOD        RO     bytes of frames stored, destination address to FCS
   0x16   OCTETS_RELEASED    RO     bytes of frames started by the playout
   ====== ================== ====== =========================================================

The lateness sum is a counter like the others. LATENESS_SUM_HI keeps its
release 1.1 rule beside COUNTER_HIGH (section 4). LATENESS_MAX, RING_USED and
QUEUE_DEPTH are not counters and have no high word; LATENESS_MAX has a
snapshot copy, latched with the feed's release counters.

3.3 Port registers
------------------

Port p occupies 0x0200 + 8 p. Table 8 lists its registers.

.. table:: Table 8. Port registers

   ====== ===================== ====== ================================================================
   Offset Name                  Access Fields
   ====== ===================== ====== ================================================================
   0x0    CONFIG                RW     [0] enable, [1] feed, [15:8] compensation in slots; reset 0
   0x1    STATE                 RO     [0] link up, [1] sending (TX_EN at the pins in the read slot),
                                       [2] change pending, [3] active feed, [15:8] active compensation
   0x2    FRAMES_SENT           RO     frames started on the port
   0x3    FRAMES_PASSED         RO     frames of its feed passed over (specification, section 6.2)
   0x4    LINK_FORCE            RW     [1:0] 0 or 3 MDIO state, 1 forced down, 2 forced up; reset 0
   0x5    LAUNCH_ERRORS         RO     frames started in a slot other than the release slot less
                                       the active compensation
   0x6    HISTORY_CORRECTED     RO     history words of the active feed corrected at the tap
   0x7    HISTORY_UNCORRECTABLE RO     history words of the active feed uncorrectable at the tap
   ====== ===================== ====== ================================================================

The compensation is 0 to 255 slots, 0 to 2,040 ns in 8 ns steps.
HISTORY_CORRECTED and HISTORY_UNCORRECTABLE count tap reads, so a word that
the tap reads again after a fall of the compensation is counted again.

Port p also occupies 0x0300 + 4 p, with the registers of Table 8a.

.. table:: Table 8a. Port registers of release 1.2

   ====== ===================== ====== ================================================================
   Offset Name                  Access Fields
   ====== ===================== ====== ================================================================
   0x0    STAGE                 RW     fields of CONFIG; a write stages them; [31] reads 1 while
                                       staged; reset 0
   0x1    OCTETS_SENT           RO     bytes of frames sent, destination address to FCS
   ====== ===================== ====== ================================================================

4 Colliding Requests
====================

Table 9 gives the outcome wherever two requests meet on one register or
resource.

.. table:: Table 9. Outcomes of colliding requests

   ===================================================== ===============================================================
   Case                                                  Outcome
   ===================================================== ===============================================================
   CONFIG written while the port is sending              the frame in progress completes at the old setting; the new
                                                         setting is applied by the rules of the specification
   CONFIG written twice within one frame                 only the second value is a target; the first may never apply
   Higher compensation on a live port at line rate       stays pending (STATE bit 2) until a gap of 12 + D idle slots;
                                                         disabling the port loads it in the second slot after the last
                                                         byte of the frame in progress, or at once if it is idle
   Counter read while the counter increments             the read returns the value before or after the increment,
                                                         never a mix
   LATENESS_SUM_LO read, then HI                         HI holds the bits of the same sum as the LO read
   LATENESS_MAX written while a late frame is released   a late frame released in the slot before the write takes
                                                         effect is cleared with the old maximum; one released in
                                                         that slot or later counts
   HOLD written while frames are queued                  every frame that starts 3 or more slots after the write
                                                         takes effect uses the new hold
   ECC_INJECT, HISTORY_INJECT, INGRESS_INJECT or         the second write replaces the first
   DESC_INJECT written twice before its arm is taken
   An injection register written in the slot in which    the write replaces the arm, which never acts; a write in a
   its arm is taken                                      later slot arms again for a later frame or port
   HISTORY_INJECT arming a port whose previous flip is   the arm waits until that flip has been written; a start of
   not yet written                                       frame reaching the port after the slot of that write can
                                                         take it, one in that slot cannot
   TAP_INJECT naming a port whose tap offset is set      the arm waits until the offset has been removed
   STATUS written with bit 3 set in the slot of a        bit 3 stays set
   launch error
   MDIO_CMD written while busy                           the register takes the value but no access starts;
                                                         MDIO_DATA bit 31 shows busy
   Host reset during a write                             the write is discarded whole if RESET_N is seen low within
                                                         8 slots of the request; otherwise it commits whole
   Two feeds or 32 ports on the buffer                   no contention: each feed owns its banks, writer on port A and
                                                         playout on port B, and ports read only their own history RAM
   SNAPSHOT or COMMIT written while the previous one is  refused; bit 1 of the register shows it
   in progress
   SNAPSHOT and COMMIT taking effect in one slot         both epochs advance together; the snapshot holds the counters
                                                         before the committed changes
   Counter read while its snapshot is latched            the live read and the snapshot are independent; the snapshot
                                                         read bank changes only at completion
   STAGE written for a committing port before its event  the commit applies the newer staged value
   CONFIG written for a committing port before its event the write takes effect as in release 1.1 and is replaced by the
                                                         staged value at the port's commit event, unless the port's
                                                         active feed changes before or in the pin slot of its event. The
                                                         port then leaves the commit at that change and its value stays
                                                         staged
   CONFIG written in the slot in which a commit event    the committed value wins, as over a write before the event, and
   writes CONFIG (slot n + 1 for an event in pin slot n) a delayed enable that the event starts is not cancelled
   STAGE written in the slot in which its port's commit  the new value stays staged for the next commit; the event
   event writes CONFIG                                   applies the value staged before it
   CONFIG written, or a COMMIT taken with the port       the delayed enable is cancelled when the write to CONFIG takes
   staged, while a committed remap or enable with a fall effect from slot n + 2 to F + 1 (specification, section 14.5).
   waits for its enable                                  A direct write takes effect as in release 1.1. A take writes
                                                         the port's active feed and c with enable clear from the slot
                                                         after the COMMIT takes effect, and the port stays closed at
                                                         least until its event in that commit
   SNAPSHOT or COMMIT written in the slot in which the   the write is taken as a new request
   previous one completes
   Snapshot read whose read slot is the completion slot  the read returns the new bank
   ===================================================== ===============================================================

5 Interface Timing Budgets
==========================

Every budget below is taken from a routed design by ``make pin-timing
SPEED=<s> SEED=<n>``. A pin's time is built from three sources. The routing
of every clock and pad net is walked in the delay model of nextpnr-ecp5 0.11,
and the fabric paths come from the SDF of the same run. The input and output
buffers, the ODDRX1F clock-to-output and the IDDRX1F setup and hold are read
at run time from the cell timing of the Trellis database installed with the
tools (``ECP5/timing/speed_<s>/cells.json``), for the speed grade of the
run, and the report stops if the file or an entry is missing. The remaining
device figures were looked for in the ECP5 and ECP5-5G Family Data Sheet
(External Switching Characteristics, sysCLOCK PLL Timing) and in the ECP5 and
ECP5-5G High-Speed I/O Interface technical note and were not found in the
reference search. Only pages of the technical note that refer to the data
sheet for these figures were found (section 5.13, DDR input and output
constraints). These figures are therefore assumed and marked so. Figures of
the PHY, the host and the board are also assumed and must be confirmed
against the chosen parts and layout.

Table 10 lists the runs behind the figures. All are nextpnr-ecp5 0.11 with
the block RAM floorplan and the egress regions, and A8 to C7 use the heap
placer. C8 and C7 route the netlist of release 1.0 (``eb792a2``, SHA-256
``3a032bd6``), which synthesis of ``ff56f96`` reproduces, and C8's routed
configuration is byte-identical to that of release run A8. A8 and A7 are the
release figures in nextpnr's model alone. Run 08 repeated the pin and
crossing checks on the netlist of the upset detection change (commit
``e8f4ef2``, static placer) at both grades on seed 1, and the release run 09
on release 1.1 (commit ``8afbaa4``). Every budget is met in both, and the
tables keep the figures of C8 and C7. In run 09 the TXC margins are 0.366 ns
setup and 0.126 ns hold at grade 8, the receive margins 0.089 ns setup and
0.877 ns hold at grade 7, and the MISO margin 1.023 ns at grade 7.

D8 and D7 measure the balanced TXC phase of section 5.2. They route commit
``b4caf59`` with the static placer and the writer rectangles of release 1.1.
Its netlist differs from that of release 1.1 only in the PLL's CLKOS_FPHASE,
which sets tx_clk90 one fine step earlier, 1.8 ns after tx_clk. The release
netlist was routed in the same way at ``dc00b7c``. At both grades the two
routed configurations differ only in that word and their SDF is identical.
The release netlist gives the TXC figures of C8 and C7 again (0.366 and
0.126 ns at grade 8, 0.393 and 0.153 ns at grade 7).

.. table:: Table 10. Runs behind the timing budgets

   ===== ========= ===== ==== ============ ===================================================
   Run   Commit    Grade Seed tx_clk Fmax  Figures
   ===== ========= ===== ==== ============ ===================================================
   A8    eb792a2   8     1    162.95 MHz   nextpnr's model only
   A7    eb792a2   7     1    137.01 MHz   nextpnr's model only
   C8    ec80f14   8     1    162.95 MHz   model routing with the database's speed_8 cells
   C7    ec80f14   7     1    137.01 MHz   model routing with the database's speed_7 cells
   D8    b4caf59   8     1    151.17 MHz   static placer, tx_clk90 at 1.8 ns, not adopted
   D7    b4caf59   7     1    130.89 MHz   static placer, tx_clk90 at 1.8 ns, not adopted
   ===== ========= ===== ==== ============ ===================================================

5.1 Device figures
------------------

Table 11 gives the database figures that the budgets use. Each is the
earliest and the latest over the database's three corners and both edges.
The latest figure of one pin is set against the earliest of another, which
overstates a spread, because every pin of one die sits at one corner.

.. table:: Table 11. Device figures from the Trellis database, ns

   ============================================ ============= =============
   Cell and arc                                 speed_8       speed_7
   ============================================ ============= =============
   LVCMOS25 output buffer, PADDO to PAD         1.736 1.766   1.841 1.844
   LVCMOS25 output enable, PADDT to PAD         1.747 1.940   1.792 2.050
   LVCMOS25 input buffer, PAD to PADDI          0.826 0.876   0.857 0.940
   LVCMOS33 output buffer, PADDO to PAD         1.819 2.193   1.903 2.433
   LVCMOS33 output enable, PADDT to PAD         2.113 2.542   2.158 2.783
   LVCMOS33 input buffer, PAD to PADDI          0.921 0.970   0.956 1.055
   ODDRX1F, CLK to IOLDO                        0.739 0.743   0.861 0.865
   IDDRX1F, CLK to RXDATA                       0.281         0.318
   IDDRX1F, DI setup and hold to CLK            0.305 0.197   0.353 0.215
   ============================================ ============= =============

Table 12 gives the assumed device figures, the same at both grades, and
what each budget would allow.

.. table:: Table 12. Assumed device figures

   ================================================ ========= ====================================
   Figure                                           Value     What the budgets allow
   ================================================ ========= ====================================
   Primary clock skew between two branches          0.30 ns   0.43 ns (TXC hold, C8)
   Input delay element, per tap                     25 ps     27.3 ps (receive setup, C7)
   PLL phase error, CLKOS against CLKOP             0.10 ns   0.23 ns (TXC hold, C8)
   PLL output duty cycle                            47–53 %   45.5–54.5 % (TXC hold, C8)
   PLL fine phase step, an eighth of a VCO period   0.20 ns   0.02–0.26 ns (TXC, C8)
   PLL output period jitter, peak to peak           0.10 ns   0.45 ns (TXC cycle, C7)
   PLL reference jitter limit, peak to peak         0.50 ns   at least 0.18 ns (C7)
   Delay change per unit of supply change           1.0       see section 2.1 of the specification
   ================================================ ========= ====================================

The delay element setting comes from nextpnr, which writes 39 taps for the
SCLK_CENTERED mode. The data sheet's setup and hold at the pins of a centred
GDDRX1 capture clocked from a PCLK pin, and its GDDRX1 output figures, were
not found, so the budgets below are built from the cell figures instead.

5.2 RGMII transmit
------------------

TXD and TX_CTL leave ODDRX1F registers on tx_clk and TXC leaves an ODDRX1F on
tx_clk90. The PLL runs its VCO at 625 MHz and sets CLKOS one VCO period and
two eighths after CLKOP (CLKOS_CPHASE 5 and CLKOS_FPHASE 2 against
CLKOP_CPHASE 4), so tx_clk90 trails tx_clk by 2.000 ns, a quarter period,
and every TXC edge lies 2 ns after the data edge at the pins. This is the
delay that RGMII 2.0 places in the transmitter, so the PHY's own transmit
delay must be off (assumed). A pin's edge is the routed clock from the PLL
output, the ODDRX1F clock-to-output, the route to the pad and the output
buffer. Table 13 gives the budget at the FPGA pins, and in its last row the
margins that one fine step earlier, 1.8 ns, would leave.

.. table:: Table 13. RGMII transmit budget, ns

   ================================================== =============== =============== ==================
   Parameter                                          C8              C7              Limit
   ================================================== =============== =============== ==================
   PLL to each of the 192 ODDRX1F clock pins, routed  0.450           0.450
   ODDRX1F clock to output                            0.739 0.743     0.861 0.865
   ODDRX1F to pad, routed                             0.100           0.100
   Output buffer, LVCMOS25                            1.736 1.766     1.841 1.844
   Data edge at the pins after the PLL output         3.025 3.059     3.252 3.259
   tx_clk90 after tx_clk                              2.000           2.000
   Primary clock skew (assumed)                       0.300           0.300
   Launch spread over the 160 TXD and TX_CTL pins     0.334           0.307           below 8.0, one slot
   Spread over the 32 TXC pins                        0.334           0.307
   Data edge to TXC edge at the pins (setup)          1.566           1.593           1.2 min (assumed)
   TXC edge to next data edge at the pins (hold)      1.326           1.353           1.2 min (assumed)
   Margin, setup and hold                             0.366 0.126     0.393 0.153
   Margin at 1.8 ns (CLKOS_FPHASE 1, D8 and D7)       0.166 0.326     0.193 0.353
   ================================================== =============== =============== ==================

The launch spread is how far apart the ports of one slot start. The
model's routing gives every branch the same delay, so the spread is the
assumed clock skew and the spread of the ODDRX1F and the buffer between
corners. It leaves 7.67 ns of the slot at grade 8 and 7.69 ns at grade 7.

Setup and hold at one port take the 2.000 ns phase, the spread of the
ODDRX1F and the buffer between TXC and data, the PLL phase error and the
whole primary clock skew, although TXC and TX_CTL sit in one I/O tile on
branches from the same spine. Hold also loses the duty-cycle error of
0.24 ns (3 % of the period). Both outputs divide the VCO by 5 in the same
divider, so the error is taken as the same on both: it shortens the data
half period and TXC's by the same amount, which costs hold but not setup.
Jitter common to both outputs leaves setup and hold unchanged.

The phase is kept at a quarter period because the requirements fix a
90-degree copy of the transmit clock for the forwarded clocks
(specification, section 2.1). It is not the phase at which setup and hold
are balanced. TXC and the data leave through ODDRX1F registers and output
buffers of one kind, and with an exact 50 % duty cycle the two margins would
be equal at 2.0 ns. The assumed duty-cycle error takes 0.24 ns from hold
alone and moves the point of equal margins to about 1.88 ns. The nearest PLL
setting is one fine step earlier, 1.8 ns (CLKOS_FPHASE 1). In D8 and D7 it
raises the worse margin from 0.126 to 0.166 ns at grade 8 and from 0.153 to
0.193 ns at grade 7, and setup becomes the worse side. That gain rests on
the assumed duty cycle, and a real duty-cycle error below 2.5 % of the
period would leave 2.0 ns the better of the two. The pin report prints the
phase of equal margins and the nearest fine step for every run, so a change
of the figures that moves that point shows there.

The fine step is taken from two open tools, the PLL calculator of Project
Trellis (``ecppll``) and the ECP5 PLL module of LiteX, whose phase
calculation its authors matched to the output of Lattice Diamond. Both set a
phase as CLKOS_CPHASE in VCO periods and CLKOS_FPHASE in eighths of one. The
ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide was looked for in
the reference search and its text was not found, so the step is not
confirmed against the device documents (assumed).

Every port has its TXC and TX_CTL in one I/O register block, so 32 blocks
take both transmit clocks. Each IOLOGIC of a block takes its clock on a wire
of its own, so tx_clk90 and tx_clk never share a clock input. Table 14
gives the sites, which are the same in every run because the pinout fixes
them.

.. table:: Table 14. TXC and TX_CTL I/O registers

   ================= ====== ==================== ==================== =========================================
   Ports             Side   TXC                  TX_CTL               Clock wires
   ================= ====== ==================== ==================== =========================================
   0 to 2, 16 to 18  top    SIOLOGICA            SIOLOGICB            JCLK0 of the two fabric tiles below
   3 to 15           left   IOLOGICA or C        IOLOGICB or D        JCLK0 and JCLK1 of the fabric tile beside
   19 to 31          right  IOLOGICA or C        IOLOGICB or D        JCLK0 and JCLK1 of the fabric tile beside
   ================= ====== ==================== ==================== =========================================

5.3 RGMII receive
-----------------

The PHY adds the clock delay (RGMII-ID, assumed), so data at the FPGA pins is
valid at least 1.0 ns before and after each RXC edge (RGMII 2.0 TsetupR and
TholdR, board skew included, assumed). RXC enters on a PCLK pin and reaches
the IDDRX1F registers through its input buffer, a DCCA and the primary clock
network. RXD and RX_CTL pass their input buffer and a DELAYG in its
SCLK_CENTERED setting, 39 taps, before their IDDRX1F. The clock may arrive
later than the model's figure by up to the assumed primary clock skew. Table
15 gives the window that the capture needs at the pins and its margin on
each side.

.. table:: Table 15. RGMII receive budget, ns

   ================================================== =============== =============== =======
   Parameter                                          C8              C7              Limit
   ================================================== =============== =============== =======
   RXC input buffer, LVCMOS25                         0.826 0.876     0.857 0.940
   RXC pad to IDDRX1F clock pin, routed               0.550           0.550
   Primary clock skew, on the late side (assumed)     0.300           0.300
   RXC edge at the IDDRX1F                            1.376 1.726     1.407 1.790
   RXD input buffer and route to the IDDRX1F          0.876 0.926     0.907 0.990
   Delay element, 39 taps of 25 ps (assumed)          0.975           0.975
   Data at the IDDRX1F                                1.851 1.901     1.882 1.965
   IDDRX1F setup and hold                             0.305 0.197     0.353 0.215
   Setup needed at the pins                           0.830           0.911           1.0 max
   Hold needed at the pins                            0.072           0.123           1.0 max
   Setup margin                                       0.170           0.089           0 min
   Hold margin                                        0.928           0.877           0 min
   ================================================== =============== =============== =======

Every receive input of both feeds has the same figures. The window of
0.90 ns at grade 8 and 1.03 ns at grade 7 fits inside the 2.0 ns that
RGMII-ID leaves, so the capture is not changed. SCLK_CENTERED is kept rather
than a fixed delay. In these figures a fixed 24 taps (grade 8) or 23 taps
(grade 7) would centre the window, but that rests on the model's 0.55 ns from
the RXC pad to the IDDRX1F, which no database entry confirms, while
SCLK_CENTERED is the device's own compensation of this clock path in a
centred capture. A later clock than the model's moves margin from hold to
setup, and hold has 0.88 ns to give. The setup margin holds for a tap of up
to 29.4 ps at grade 8 and 27.3 ps at grade 7.

5.4 SPI
-------

SPI runs in mode 0 at up to 25 MHz. MISO changes on the SCK falling edge and
the host samples it on the next rising edge, half a period (20 ns) later.
MOSI and CS_N change on a falling edge and are sampled by the FPGA on the
next rising edge. CS_N falling releases the bit counter and shift register
through the LUT that combines it with the arm flop, so it must come early
enough before the first rising edge. All four pads are LVCMOS33. Table 16
gives the budget at the FPGA pins with the SCK input buffer and insertion
delay and every pad buffer included. The host sets up MISO for 5 ns, drives
MOSI and CS_N within 5 ns of its falling edge, and the board adds 1 ns each
way (all assumed).

.. table:: Table 16. SPI budget, ns

   ================================================== ======= ======= ======= =======
   Parameter                                          C8      C7      Limit   Margin
   ================================================== ======= ======= ======= =======
   SCK falling to MISO at the pin, latest             10.97   12.82   13.0    0.18
   SCK falling to MISO at the pin, earliest           9.77    10.78
   MOSI setup needed at the pins                      3.32    4.46    14.0    9.54
   MOSI hold needed at the pins                       -1.74   -2.31   19.0    20.74
   CS_N low to first SCK rising edge needed           4.14    5.56    14.0    8.44
   Last SCK rising edge to CS_N high needed           -2.40   -3.02   19.0    21.40
   ================================================== ======= ======= ======= =======

The MISO limit is the half period less the host setup and the board delay
both ways. The margins are those of the worse run. The MISO margin at grade 7
is 0.18 ns, most of it taken by the LVCMOS33 output buffer's 2.43 ns.

5.5 MDIO
--------

MDC is ``MDIO_BIT_SLOTS`` tx_clk cycles (400 ns), high for half of them.
MDIO leaves its register on the same edge as MDC falling, half a period
before MDC rises, and the input is taken by the first synchronizer flop
``MDIO_SAMPLE_LEAD`` (2) cycles before the MDC rising register. Table 17
gives the budget with the LVCMOS25 buffers included, against clause 22 of
IEEE 802.3, which asks 10 ns of MDIO setup and hold at the PHY and lets the
PHY drive MDIO up to 300 ns after MDC rises (assumed for the chosen PHY).
Each figure is the worse of the two buses.

.. table:: Table 17. MDIO budget, ns

   ================================================== ======= ======= ========
   Parameter                                          C8      C7      Limit
   ================================================== ======= ======= ========
   MDIO out, setup to MDC rising at the pins          197.51  197.58  10 min
   MDIO out, hold after MDC rising at the pins        199.80  199.80  10 min
   MDIO in, sampled before MDC rising at the pins     20.40   20.27   0 min
   MDIO in, margin after the PHY's 300 ns delay       78.48   78.54   0 min
   ================================================== ======= ======= ========

The sample point lies between 20.3 and 21.5 ns before MDC rises at the pins,
so a PHY that changes MDIO right after MDC rises still gives the old bit.

5.6 Oscillator path
-------------------

The 25 MHz reference enters on an LVCMOS33 ball of bank 4 and reaches the
PLL through general routing (specification, section 2.1). Supply noise
changes every delay in proportion, so the path adds its delay times the
noise and the delay's sensitivity to it as jitter. The PLL passes reference
jitter inside its loop bandwidth to both outputs, and the budget takes all
of it, adds the PLL's own jitter and the same supply term on the TXC output
path, and sets the sum against the RGMII 2.0 clock cycle of 7.2 to 8.8 ns at
1000 Mb/s. Table 18 gives the budget, peak to peak.

.. table:: Table 18. Oscillator path jitter, ns peak to peak

   ====================================================== ======= ======= =========================
   Item                                                   C8      C7      Source
   ====================================================== ======= ======= =========================
   Input buffer, clk25 pad                                0.970   1.055   database
   General routing to the PLL's CLKI, 13 pips             1.443   1.617   routed model
   Supply noise on VCC and VCCIO                          5 %     5 %     assumed, board
   Delay change per unit of supply change                 1.0     1.0     assumed, device
   Jitter the path adds                                   0.121   0.134
   25 MHz oscillator                                      0.050   0.050   assumed, board
   Reference jitter at the PLL                            0.171   0.184
   PLL input jitter limit                                 0.500   0.500   assumed, device
   PLL output period jitter                               0.100   0.100   assumed, device
   TXC output path at 5 %, of 3.059 and 3.259 ns          0.153   0.163
   TXC jitter                                             0.424   0.447
   RGMII 2.0 cycle limit                                  0.800   0.800
   Margin at the PLL input                                0.329   0.316
   Margin at TXC                                          0.376   0.353
   ====================================================== ======= ======= =========================

The budget holds if the board keeps the oscillator's period jitter below
0.36 ns and the supply noise within 5 %. Every figure of the PLL and the
noise is assumed, so the budget shows only where the limits lie. Jitter
common to TXC and the data does not move setup and hold at the PHY.
