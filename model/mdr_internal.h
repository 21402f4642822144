// ============================================================================
// mdr_internal.h
// Model state, constants and CRC
// ============================================================================

#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <utility>
#include <vector>

#include "mdr_hamming.h"
#include "mdr_model.h"
#include "mdr_params.h"

namespace mdr {

namespace p = params;

// ----------------------------------------------------------------------------
// Latencies of the clock-loss detector and the playout read-ahead
// ----------------------------------------------------------------------------
inline constexpr int64_t CLOCK_LOSS_CYCLES = p::CLOCK_LOSS_CYCLES;
inline constexpr int64_t CLOCK_RELEASE_CYCLES = p::CLOCK_RELEASE_CYCLES;
inline constexpr int64_t ACTIVITY_LAG = p::ACTIVITY_LAG;
inline constexpr int64_t RX_RELEASE_CYCLES = p::RX_RELEASE_CYCLES;
inline constexpr int64_t HOLD_DECISION_LEAD = p::HOLD_DECISION_LEAD;
inline constexpr int64_t PLAYOUT_READ_LEAD = p::PLAYOUT_READ_LEAD;

inline constexpr int64_t READ_SLOT_LAG = p::READ_SLOT_LAG;
inline constexpr int64_t EPOCH_LEAD = p::EPOCH_LEAD;
inline constexpr int64_t COMPLETE_LAG = p::COMPLETE_LAG;
inline constexpr int64_t COMMIT_APPLY_LAG = p::COMMIT_APPLY_LAG;
// Slots from the first idle pin slot after a frame to the first slot that is
// ready for a delayed commit enable, whose rules then see it after
// GAP_SLOTS idle pin slots
inline constexpr int64_t QUIET_SLOTS = p::GAP_SLOTS - COMMIT_APPLY_LAG;

// The ingress port reads a symbol from its FIFO this many slots before the
// writer is presented with it, and the writer pushes a descriptor this many
// slots after its END GOOD is presented. The injection arms are taken there.
inline constexpr int64_t FIFO_READ_LEAD = 3;
inline constexpr int64_t DESC_PUSH_LAG = 2;

// Slots from a take to the first read of arm bit 0, through the unit's done
// pulse and the register file (TAP_INJECT keeps the take slot)
inline constexpr int64_t ECC_ARM_CLEAR = 2;
inline constexpr int64_t INGRESS_ARM_CLEAR = 3;
inline constexpr int64_t DESC_ARM_CLEAR = 2;
inline constexpr int64_t HISTORY_ARM_CLEAR = 3;

// A launch error is counted, and STATUS bit 3 set, when the port has read
// the second tag symbol and its event has reached the register file
inline constexpr int64_t LAUNCH_ERROR_LAG = 2;

// Descriptor queue pipeline. The values below stand in until the package
// defines the two lags.
#ifdef MDR_PARAM_HAS_DESC_HEAD_LAG
inline constexpr int64_t DESC_HEAD_LAG = p::DESC_HEAD_LAG;
#else
inline constexpr int64_t DESC_HEAD_LAG = 4;
#endif
#ifdef MDR_PARAM_HAS_DESC_NEXT_LAG
inline constexpr int64_t DESC_NEXT_LAG = p::DESC_NEXT_LAG;
#else
inline constexpr int64_t DESC_NEXT_LAG = 3;
#endif

// First pin slot of the port rules: the ports leave reset FANOUT_STAGES
// slots after the core and then wait for history written after it.
inline constexpr int64_t FIRST_RULE_SLOT = p::FANOUT_STAGES + p::TAP_SPAN + p::PIPE_K;

// ----------------------------------------------------------------------------
// Consistency of the package values
// ----------------------------------------------------------------------------
static_assert(p::PIPE_K == p::FANOUT_STAGES + p::PORT_LATENCY);
static_assert(p::FANOUT_STAGES <= p::PIPE_K);
static_assert(p::STAMP_LAG >= 0 && p::STAMP_LAG <= p::FIFO_WRITE_LAG + 1,
              "the stamp must be sampled no later than the END write");
static_assert(p::FIFO_WRITE_LAG >= 0 && p::FIFO_WRITE_LAG + 1 < 16);
static_assert(p::FIFO_READ_LAG >= 1);
static_assert(ACTIVITY_LAG >= 1,
              "the rx side release must be known when its first edge arrives");
static_assert(RX_RELEASE_CYCLES <= CLOCK_RELEASE_CYCLES);
static_assert(HOLD_DECISION_LEAD >= 0);
static_assert(p::MAX_WORDS == (p::MAX_FRAME + 7) / 8);
static_assert(p::RING_ADMIT == p::RING_WORDS - p::MAX_WORDS);
static_assert(p::PREAMBLE_SLOTS == 8 && p::FRAME_OVERHEAD == p::PREAMBLE_SLOTS + p::GAP_SLOTS);
static_assert(p::CRC_INIT == 0xFFFFFFFFll && p::CRC_RESIDUE == 0xDEBB20E3ll);
static_assert(p::FEEDS == 2 && p::PORTS == 32);

inline constexpr int64_t NEVER = INT64_MIN / 4;
inline constexpr int64_t FOREVER = INT64_MAX / 4;

// Snapshot window and the counter store's sweep: 256 words a round, and the
// read bank changing seven slots after the round's last visit
inline constexpr uint16_t SNAPSHOT_LOW = 0x1000;
inline constexpr uint16_t SNAPSHOT_HIGH = 0x2000;
inline constexpr int64_t SWEEP_WORDS = 256;
inline constexpr int64_t SWEEP_WRITE_LAG = 7;

// ----------------------------------------------------------------------------
// CRC-32 (IEEE 802.3, reflected 0xEDB88320)
// ----------------------------------------------------------------------------
struct CrcTable {
  std::array<uint32_t, 256> entry{};
  constexpr CrcTable() {
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int bit = 0; bit < 8; ++bit) c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
      entry[i] = c;
    }
  }
};
inline constexpr CrcTable CRC_TABLE{};

inline uint32_t crc32_byte(uint32_t crc, uint8_t data) {
  return (crc >> 8) ^ CRC_TABLE.entry[(crc ^ data) & 0xFF];
}

// ----------------------------------------------------------------------------
// Ingress
// ----------------------------------------------------------------------------
enum Status : uint8_t { ST_GOOD = 0, ST_FCS_BAD = 1, ST_RUNT = 2, ST_OVERSIZE = 3, ST_RX_ERROR = 4 };
enum SymbolKind : uint8_t { SYM_DATA = 1, SYM_END = 2 };

struct Symbol {
  int64_t slot;    // presentation slot on the tx side
  int64_t stamp;   // END: E, unwrapped
  uint32_t epoch;  // ingress resets applied by the rx side when written
  uint8_t kind;
  uint8_t value;   // DATA: byte, END: status
  uint8_t parity;  // ENDs the MAC wrote before this symbol, modulo 2
  bool first;      // DATA: first byte of its frame
};

struct ResetEvent {
  int64_t slot;
  bool asserted;
};

struct EdgeRecord {
  int64_t slot;
  uint8_t byte;
  bool data;       // this edge carried a frame byte to forward
  bool first;
};

struct PendingEnd {
  int64_t edge;    // rx edge that writes the END
  int64_t last;    // rx edge of the last frame byte
  uint8_t status;
};

struct Ingress {
  // Activity detector
  int64_t open_cycle = NEVER;
  int edges = 0;
  int64_t closed = -ACTIVITY_LAG - 1;
  int64_t quiet = CLOCK_LOSS_CYCLES;
  int64_t run = 0;
  bool resetting = true;
  bool holding = true;
  bool lost = true;
  std::vector<ResetEvent> events{{0, true}};
  std::vector<ResetEvent> rx_events{{0, true}};
  std::vector<ResetEvent> lost_events{{0, true}};
  size_t lost_index = 0;

  // Rx side
  enum RxState { RX_RESET, RX_LIVE } rx = RX_RESET;
  size_t rx_event = 1;
  bool last_dv = false;
  uint32_t epoch = 1;
  int64_t last_time = NEVER;

  // MAC
  enum MacState { WAIT_LOW, IDLE, PREAMBLE, FRAME } mac = WAIT_LOW;
  int64_t edge = -1;
  int length = 0;
  uint32_t crc = 0;
  bool error = false;
  std::array<EdgeRecord, 16> history{};
  std::deque<PendingEnd> ends;
  uint32_t ends_written = 0;

  // FIFO
  int64_t last_present = NEVER;
  std::deque<Symbol> fifo;
};

// ----------------------------------------------------------------------------
// Writer, calendar and playout
// ----------------------------------------------------------------------------
struct Injection {
  int word = -1;
  int flips = 0;        // distinct codeword bits flipped, 0 to 2
  uint64_t data_mask = 0;
};

struct Descriptor {
  int64_t stamp;
  int length;
  int64_t push_slot;
  std::shared_ptr<std::vector<uint8_t>> wire;  // preamble, SFD and frame
  Injection injection;
  Outcome outcome = Outcome::CLEAN;   // of the queue word at the head
  bool counted = false;
};

struct StreamFrame {
  int64_t x;      // playout slot of the first preamble symbol
  int64_t gap;    // idle stream symbols just before it
  int32_t symbols;
  std::shared_ptr<const std::vector<uint8_t>> wire;
};

struct CounterEvent {
  int64_t slot;
  bool fatal;
};

// Host register whose arm is taken by a unit. Each write keeps the slot in
// which its arm was taken, so a later write arms again.
struct ArmRegister {
  struct Write {
    int64_t commit;
    uint32_t value;
    int64_t taken;
  };
  std::vector<Write> writes;
  int64_t clear_lag = 0;  // slots from the take to the arm bit reading 0

  Write* latest(int64_t slot) {
    auto after = std::upper_bound(writes.begin(), writes.end(), slot,
                                  [](int64_t s, const Write& w) { return s < w.commit; });
    return after == writes.begin() ? nullptr : &*(after - 1);
  }
  const Write* latest(int64_t slot) const { return const_cast<ArmRegister*>(this)->latest(slot); }

  // The write whose arm is pending in `slot`, if any
  Write* pending(int64_t slot) {
    Write* write = latest(slot);
    return write && (write->value & 1) && write->taken > slot ? write : nullptr;
  }

  uint32_t read(int64_t slot) const {
    const Write* write = latest(slot);
    if (!write) return 0;
    return write->taken + clear_lag <= slot ? write->value & ~1u : write->value;
  }
};

struct Feed {
  // Writer
  enum WriterState { W_IDLE, W_WRITING, W_DROPPING } writer = W_IDLE;
  std::shared_ptr<std::vector<uint8_t>> frame;
  Injection injection;
  size_t reset_event = 1;
  uint32_t epoch = 1;
  int64_t release_slot = 0;
  int64_t write_words = 0;
  int64_t freed_words = 0;
  std::deque<std::pair<int64_t, int64_t>> frees;  // visible slot, words
  uint64_t pushed = 0;
  uint64_t started = 0;

  // Injection register, as far as this feed is concerned
  size_t inject_write = 0;     // writes applied, by index + 1
  size_t consumed_write = 0;   // write whose arm this feed used, by index + 1
  int64_t consumed_slot = 0;

  // Ingress FIFO check on the read side
  bool reader_in_frame = false;
  int reader_index = 0;
  int flip_index = -1;         // symbol of the frame whose word is flipped
  uint64_t flip_mask = 0;
  bool discarding = false;
  int discard_parity = 0;
  int expected_parity = 0;

  // Calendar
  std::deque<Descriptor> queue;
  std::vector<std::pair<int64_t, uint32_t>> holds{{NEVER, 500}};
  size_t hold_index = 0;
  int64_t playout_free = NEVER;
  int64_t stream_end = NEVER;
  int64_t cached_start = NEVER;
  int64_t last_pop = NEVER;
  int64_t held_words = 0;      // words of dropped descriptors, freed with the next frame
  std::deque<int64_t> max_clears;
  std::deque<CounterEvent> ecc_events;
  std::deque<CounterEvent> desc_events;

  // Counters, 64 bits and wrapping
  uint64_t good = 0, fcs_bad = 0, runt = 0, oversize = 0, rx_error = 0, cut = 0, overflow = 0;
  uint64_t released = 0, late = 0, ecc_fixed = 0, ecc_fatal = 0;
  uint64_t fifo_fixed = 0, fifo_lost = 0, desc_fixed = 0, desc_lost = 0;
  uint64_t octets_good = 0, octets_released = 0;
  uint64_t lateness_sum = 0;
  uint32_t lateness_max = 0;
  uint32_t sum_high_latch = 0;

  std::vector<int64_t> releases;
  std::deque<StreamFrame> stream;

  // Epochs: the stream slot of every advance of each kind, and the slot S
  // of the request that waits for an idle symbol
  std::array<std::vector<int64_t>, 2> advances;
  std::array<int64_t, 2> waiting{NEVER, NEVER};
};

// ----------------------------------------------------------------------------
// Egress port
// ----------------------------------------------------------------------------
enum InputKind : uint8_t { IN_CONFIG, IN_FORCE, IN_POLLED, IN_TAP };

// A history word of one feed flipped in a port's RAM
struct HistoryFlip {
  int feed;
  int64_t x;          // stream slot of the word
  uint64_t mask;      // flipped codeword bits
  Outcome outcome;
};

struct PortInput {
  int64_t slot;   // first slot in which the port's rules see it
  InputKind kind;
  uint32_t value;
};

// A value of CONFIG or STAGE from its slot on. In one slot the later entry
// wins, and a committed CONFIG value is placed after a direct write.
struct RegisterEntry {
  int64_t slot;
  uint32_t value;
  bool committed;
};

struct Port {
  int index = 0;
  std::deque<PortInput> inputs;

  // Seen inputs
  bool enable = false;
  int feed = 0;
  int comp = 0;
  int force = 0;
  bool polled = false;
  bool link = false;

  // Active state
  int active_feed = 0;
  int active_comp = 0;
  int64_t busy_start = NEVER;
  int64_t busy_end = NEVER;      // first idle output slot after the last frame
  int64_t frontier = NEVER;      // tap symbols before this stream slot are suppressed
  int64_t dealt_until = NEVER;   // last pin slot whose tap symbol frontier covers
  bool stretch_valid = false;    // last closed stretch, exempt from suppression
  int64_t stretch_start = NEVER;
  int64_t stretch_end = NEVER;   // FOREVER while the port is still closed
  int offset = 0;                // TAP_INJECT: the tap reads this many slots older
  int64_t offset_return = FOREVER;  // first pin slot in which the offset's removal is pending
  int64_t last_change = NEVER;   // slot of the last load or jump
  int64_t last_load = NEVER;     // slot of the last load, offset set included
  int64_t last_jump = NEVER;
  int64_t episode = NEVER;       // first slot of the current pending run
  int64_t search_from = 0;       // first input slot still to search for a gap
  bool scheduled = false;
  int64_t jump_slot = 0;

  uint64_t sent = 0;
  uint64_t passed = 0;
  uint32_t held = 0;             // seen changes held back by the settle rule
  uint64_t launch_errors = 0;
  std::deque<int64_t> launch_error_pending;   // slots in which LAUNCH_ERRORS counts
  uint64_t history_fixed = 0;
  uint64_t history_fatal = 0;
  uint64_t octets_sent = 0;      // frame bytes of every frame started, sent or not yet
  // SENT, PASSED, LAUNCH_ERRORS, HISTORY_CORRECTED, HISTORY_UNCORRECTABLE and
  // OCTETS_SENT as of the slot before the one being stepped
  std::array<uint64_t, 6> before{};
  std::vector<HistoryFlip> flips;

  // Requests of each kind, snapshot and commit, whose advance the port has
  // read at its tap, counted as the register file counts its takes
  std::array<size_t, 2> met{0, 0};

  // CONFIG and STAGE (bit 31 the staged flag) by slot, and the enable that
  // a committed remap or fall writes later, pending from enable_from to
  // enable_at. It is set after enable_left more ready slots from
  // enable_ready, a slot being ready when the port sent nothing in the two
  // pin slots before it.
  std::vector<RegisterEntry> config_log{{NEVER, 0, false}};
  std::vector<RegisterEntry> stage_log{{NEVER, 0, false}};
  int64_t enable_from = NEVER;
  int64_t enable_at = NEVER;
  uint32_t enable_value = 0;
  int64_t enable_ready = NEVER;
  int64_t enable_left = 0;

  int64_t next = 0;
  int64_t next_event = 0;

  bool open() const { return enable && link; }
  bool raise() const { return open() && feed == active_feed && comp > active_comp; }
  bool differs() const { return feed != active_feed || comp != active_comp; }
  bool pending() const { return episode != NEVER; }

  // The offset's removal runs as a rise of one slot while the view equals
  // the active settings.
  bool returning() const { return offset && !differs(); }
  int rise_slots() const { return differs() ? comp - active_comp : 1; }
};

// ----------------------------------------------------------------------------
// Snapshot and commit requests
// ----------------------------------------------------------------------------
enum RequestKind { SNAPSHOT = 0, COMMIT = 1 };

// A request taken in slot S. The done slot of a port is the pin slot of its
// first event, or change of active feed, at S + 1 or later. A commit
// completes COMPLETE_LAG slots after the last flip or done slot it waits for.
// A snapshot also waits for the sweep's round from the slot after them,
// its gathered slot, and holds the words latched for its bank.
struct Request {
  int64_t take;
  std::array<int64_t, 2> flip{FOREVER, FOREVER};
  std::array<int64_t, 32> done;
  int64_t complete = FOREVER;
  int64_t gathered = FOREVER;
  std::map<uint16_t, uint64_t> words;
  uint32_t members = 0;   // committing ports
};

struct RequestWrite {
  int64_t commit;
  int kind;
  uint32_t value;
};

// ----------------------------------------------------------------------------
// MDIO master and its PHYs
// ----------------------------------------------------------------------------
// Frame f of a bus starts with bit 0 at MDC rise MDIO_FIRST_RISE +
// MDIO_BIT_SLOTS * 65 f, 64 bits and one idle period per frame. The PHY
// clocks in the register address at bit 45, and a poll sets link_up
// MDIO_LINK_LAG slots after that rise.
inline constexpr int64_t MDIO_FRAME_BITS = 65;
inline constexpr int64_t MDIO_REGISTER_END = 45;
inline constexpr int MDIO_POLLED = 17;

// A host access taken by the bus, from its MDIO_CMD commit to its update
struct MdioAccess {
  int64_t commit;
  int64_t frame;
  int64_t update;
  bool read;
  int phy;
  int reg;
  uint16_t value = 0;
};

struct PhyEvent {
  int64_t slot;
  int address;
  int reg;          // -1 for the link
  uint16_t value;
};

struct PhyState {
  bool link = true;
  bool latched = false;   // BMSR link status latched low until read
  std::array<uint16_t, 32> registers{};
};

struct MdioBus {
  std::vector<MdioAccess> accesses;
  size_t next_access = 0;
  std::vector<int64_t> command_writes;
  std::deque<PhyEvent> phy_events;
  std::array<PhyState, MDIO_POLLED + 1> phys{};
  int64_t frame = 0;
  int64_t busy_until = NEVER;
  int poll_next = 1;
  uint32_t link = 0;
  std::deque<std::pair<int64_t, uint32_t>> link_events;
  uint32_t link_now = 0;
};

}  // namespace mdr
