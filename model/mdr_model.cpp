// ============================================================================
// mdr_model.cpp
// Ingress, writer, calendar, playout and host registers
// ============================================================================

#include "mdr_model.h"

#include <algorithm>
#include <string>

#include "mdr_engine.h"

namespace mdr {

namespace {

int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  if ((a % b != 0) && ((a < 0) != (b < 0))) --q;
  return q;
}

Injection decode_injection(uint32_t value) {
  Injection injection;
  injection.word = static_cast<int>((value >> 2) & 0xFF);
  const int bit_a = static_cast<int>((value >> 10) & 0x7F);
  const int bit_b = static_cast<int>((value >> 17) & 0x7F);
  const bool bit_b_enable = (value >> 24) & 1;

  // Flip set of the 72-bit codeword. An index past bit 71 selects nothing,
  // and bit_b equal to bit_a flips that bit back.
  std::vector<int> bits;
  auto toggle = [&bits](int bit) {
    if (bit >= p::CODE_BITS) return;
    auto found = std::find(bits.begin(), bits.end(), bit);
    if (found == bits.end()) bits.push_back(bit); else bits.erase(found);
  };
  toggle(bit_a);
  if (bit_b_enable) toggle(bit_b);

  injection.flips = static_cast<int>(bits.size());
  for (int bit : bits)
    if (bit < p::WORD_BITS) injection.data_mask |= uint64_t{1} << bit;
  return injection;
}

}  // namespace

// ----------------------------------------------------------------------------
// Bad-FCS ending
// ----------------------------------------------------------------------------
// Word w of a frame is taken to be read before frame byte 8w - PLAYOUT_READ_LEAD
// leaves the playout, so every FCS byte from that index on is still to be
// emitted and is replaced by the matching byte of the complement of the
// correct FCS of bytes 0..L-5 as emitted. The complement of the FCS is the
// CRC register itself.
void end_with_bad_fcs(std::vector<uint8_t>& wire, int length, int bad_word) {
  const int offset = p::PREAMBLE_SLOTS;
  const int first_fcs = length - 4;
  const int first = std::max<int>(first_fcs, static_cast<int>(8 * bad_word - PLAYOUT_READ_LEAD));
  uint32_t crc = static_cast<uint32_t>(p::CRC_INIT);
  for (int i = 0; i < first_fcs; ++i) crc = crc32_byte(crc, wire[offset + i]);
  for (int i = first; i < length; ++i)
    wire[offset + i] = static_cast<uint8_t>(crc >> (8 * (i - first_fcs)));
}

// ----------------------------------------------------------------------------
// Construction and time axis
// ----------------------------------------------------------------------------
Engine::Engine(const Config& settings) : config(settings) {
  if (settings.slot_bits < 8 || settings.slot_bits > 24)
    throw ModelError("slot_bits must lie in 8..24");
  half = int64_t{1} << (settings.slot_bits - 1);
  registers.assign(1 << 16, 0);
  for (int i = 0; i < p::PORTS; ++i) port_list[i].index = i;
}

int64_t Engine::slot_of(int64_t t) const {
  if (!origin_set) throw ModelError("tx_origin() must come first");
  return floor_div(t - t0 - 1, period);
}

void Engine::check_time(int64_t t, const char* call) {
  if (!origin_set) throw ModelError(std::string(call) + ": tx_origin() must come first");
  if (t < last_time)
    throw ModelError(std::string(call) + ": time went backwards");
  if ((t - t0) % period == 0)
    throw ModelError(std::string(call) + ": event coincides with a tx_clk edge");
  if (slot_of(t) <= processed)
    throw ModelError(std::string(call) + ": event falls in a slot already run");
  last_time = t;
}

// ----------------------------------------------------------------------------
// Clock-loss detector
// ----------------------------------------------------------------------------
// Tx cycle n is the interval between the tx_clk edges that begin slots n and
// n + 1. The two-bit Gray count of rx edges changes at every edge, so cycle n
// shows activity unless the rx edges in it are a multiple of four, and the
// reset logic counts cycle n in slot n + ACTIVITY_LAG. In every counted slot s
// the quiet count is 0 after activity and otherwise grows to
// CLOCK_LOSS_CYCLES, where the clock is lost. The run count is 0 while lost
// and otherwise grows to CLOCK_RELEASE_CYCLES. The rx side is held from slot
// s + 1 while the run is below RX_RELEASE_CYCLES, and ingress_reset is high
// from slot s + 1 while it is below CLOCK_RELEASE_CYCLES. Power-on reset
// leaves quiet full and the run at 0 in slot 0, and the synchronizer already
// shows cycles before slot 0.
void Engine::count_activity(Ingress& receiver, int64_t cycle, bool active) {
  const int64_t counted = cycle + ACTIVITY_LAG;
  if (counted < 0) return;
  receiver.quiet = active ? 0 : std::min<int64_t>(receiver.quiet + 1, CLOCK_LOSS_CYCLES);
  const bool lost = receiver.quiet >= CLOCK_LOSS_CYCLES;
  if (lost != receiver.lost) {
    receiver.lost_events.push_back({counted + 1, lost});
    receiver.lost = lost;
  }
  receiver.run = lost ? 0 : std::min<int64_t>(receiver.run + 1, CLOCK_RELEASE_CYCLES);
  const bool holding = receiver.run < RX_RELEASE_CYCLES;
  const bool resetting = receiver.run < CLOCK_RELEASE_CYCLES;
  if (holding != receiver.holding) {
    receiver.rx_events.push_back({counted + 1, holding});
    receiver.holding = holding;
  }
  if (resetting != receiver.resetting) {
    receiver.events.push_back({counted + 1, resetting});
    receiver.resetting = resetting;
  }
}

// A quiet stretch settles after CLOCK_LOSS_CYCLES counted slots, so only
// its first cycles need stepping.
void Engine::count_quiet(Ingress& receiver, int64_t cycle, int64_t cycles) {
  const int64_t stepped = std::min<int64_t>(cycles, CLOCK_LOSS_CYCLES + 1);
  for (int64_t i = 0; i < stepped; ++i) count_activity(receiver, cycle + i, false);
}

// STATUS shows a receive clock active in every slot in which it is not lost
bool Engine::clock_active(Ingress& receiver, int64_t slot) {
  while (receiver.lost_index + 1 < receiver.lost_events.size() &&
         receiver.lost_events[receiver.lost_index + 1].slot <= slot)
    ++receiver.lost_index;
  return !receiver.lost_events[receiver.lost_index].asserted;
}

void Engine::close_cycles(Ingress& receiver, int64_t through) {
  while (receiver.closed < through) {
    const int64_t cycle = receiver.closed + 1;
    if (cycle == receiver.open_cycle) {
      count_activity(receiver, cycle, receiver.edges % 4 != 0);
      receiver.closed = cycle;
      continue;
    }
    const bool open_ahead = receiver.open_cycle > cycle && receiver.open_cycle <= through;
    const int64_t last = open_ahead ? receiver.open_cycle - 1 : through;
    count_quiet(receiver, cycle, last - cycle + 1);
    receiver.closed = last;
  }
}

// ----------------------------------------------------------------------------
// Rx side reset
// ----------------------------------------------------------------------------
// An assert resets the rx side from the first rx edge in its slot. A release
// from the tx_clk edge that begins slot b lets the MAC see the byte of the
// last rx edge before that tx edge, so a burst is accepted when that byte, or
// a later one, has DV low before it starts.
void Engine::apply_rx_events(Ingress& receiver, int64_t slot) {
  while (receiver.rx_event < receiver.rx_events.size()) {
    const ResetEvent& event = receiver.rx_events[receiver.rx_event];
    if (event.slot > slot) break;
    if (event.asserted) {
      receiver.rx = Ingress::RX_RESET;
      ++receiver.epoch;
      for (EdgeRecord& record : receiver.history) record.data = false;
      receiver.ends.clear();
      receiver.last_present = NEVER;
      receiver.ends_written = 0;
      receiver.mac = Ingress::WAIT_LOW;
    } else {
      receiver.rx = Ingress::RX_LIVE;
      receiver.mac = receiver.last_dv ? Ingress::WAIT_LOW : Ingress::IDLE;
    }
    ++receiver.rx_event;
  }
}

// ----------------------------------------------------------------------------
// MAC and FIFO write side
// ----------------------------------------------------------------------------
// Every symbol carries the parity of the ENDs the MAC has written since its
// reset, DATA in value bit 8 and END in kind bit 0.
void Engine::fifo_write(Ingress& receiver, int64_t slot, uint8_t kind, uint8_t value, int64_t stamp, bool first) {
  const int64_t present = std::max(slot + p::FIFO_READ_LAG, receiver.last_present + 1);
  receiver.last_present = present;
  const uint8_t parity = static_cast<uint8_t>(receiver.ends_written & 1);
  receiver.fifo.push_back({present, stamp, receiver.epoch, kind, value, parity, first});
  if (kind == SYM_END) ++receiver.ends_written;
}

void Engine::rx_edge(int f, int64_t t, uint8_t byte, bool dv, bool er) {
  if (f < 0 || f >= p::FEEDS) throw ModelError("rx_edge: feed out of range");
  check_time(t, "rx_edge");
  Ingress& receiver = ingress[f];
  const int64_t slot = slot_of(t);

  // Activity
  if (slot >= -ACTIVITY_LAG) {
    if (slot == receiver.open_cycle) {
      ++receiver.edges;
    } else {
      close_cycles(receiver, slot - 1);
      receiver.open_cycle = slot;
      receiver.edges = 1;
    }
  }

  apply_rx_events(receiver, slot);
  receiver.last_dv = dv;
  if (receiver.rx != Ingress::RX_LIVE) return;

  ++receiver.edge;
  EdgeRecord& record = receiver.history[receiver.edge & 15];
  record = {slot, byte, false, false};

  // Receive state machine
  switch (receiver.mac) {
    case Ingress::WAIT_LOW:
      if (!dv) receiver.mac = Ingress::IDLE;
      break;
    case Ingress::IDLE:
    case Ingress::PREAMBLE:
      if (!dv) {
        receiver.mac = Ingress::IDLE;
      } else if (byte == 0x55) {
        receiver.mac = Ingress::PREAMBLE;
      } else if (byte == 0xD5) {
        receiver.mac = Ingress::FRAME;
        receiver.length = 0;
        receiver.crc = static_cast<uint32_t>(p::CRC_INIT);
        receiver.error = false;
      } else {
        receiver.mac = Ingress::WAIT_LOW;
      }
      break;
    case Ingress::FRAME:
      if (!dv) {
        // An SFD followed by DV low is a frame of length 0, ended at the SFD.
        uint8_t status = ST_GOOD;
        if (receiver.error) status = ST_RX_ERROR;
        else if (receiver.length < p::MIN_FRAME) status = ST_RUNT;
        else if (receiver.crc != static_cast<uint32_t>(p::CRC_RESIDUE)) status = ST_FCS_BAD;
        receiver.ends.push_back({receiver.edge + p::FIFO_WRITE_LAG, receiver.edge - 1, status});
        receiver.mac = Ingress::IDLE;
        break;
      }
      ++receiver.length;
      if (er) receiver.error = true;
      if (receiver.length <= p::MAX_FRAME) {
        record.data = true;
        record.first = receiver.length == 1;
        receiver.crc = crc32_byte(receiver.crc, byte);
      } else {
        // RX_ER on the edge of byte 1,523 still counts, since the MAC
        // decides there.
        receiver.ends.push_back(
            {receiver.edge + p::FIFO_WRITE_LAG, receiver.edge, receiver.error ? ST_RX_ERROR : ST_OVERSIZE});
        receiver.mac = Ingress::WAIT_LOW;
      }
      break;
  }

  // FIFO writes due at this edge
  const int64_t data_edge = receiver.edge - p::FIFO_WRITE_LAG;
  if (data_edge >= 0) {
    const EdgeRecord& source = receiver.history[data_edge & 15];
    if (source.data) fifo_write(receiver, slot, SYM_DATA, source.byte, 0, source.first);
  }
  // A short burst can end before the END of the previous one is written,
  // so ENDs wait in order.
  if (!receiver.ends.empty() && receiver.ends.front().edge == receiver.edge) {
    const PendingEnd& end = receiver.ends.front();
    int64_t stamp = 0;
    if (end.status == ST_GOOD) stamp = receiver.history[(end.last + p::STAMP_LAG) & 15].slot - p::STAMP_LAG;
    fifo_write(receiver, slot, SYM_END, end.status, stamp, false);
    receiver.ends.pop_front();
  }
}

// ----------------------------------------------------------------------------
// Ingress FIFO check
// ----------------------------------------------------------------------------
namespace {

uint64_t fifo_data(const Symbol& symbol) {
  if (symbol.kind == SYM_DATA)
    return (uint64_t{1} << 27) | symbol.value | (uint64_t{symbol.parity} << 8) | (uint64_t{symbol.first} << 9);
  return (uint64_t{2u | symbol.parity} << 27) | (uint64_t{symbol.value} << 24) |
         (static_cast<uint64_t>(symbol.stamp) & 0xFFFFFF);
}

}  // namespace

// The read side decodes every word. INGRESS_INJECT is taken when the first
// symbol of a frame, a DATA with the first flag or an END between frames, is
// read from the FIFO, FIFO_READ_LEAD slots before it is presented, and flips
// the word of symbol k of that frame as it is read. Returns true for an
// uncorrectable word.
bool Engine::fifo_check(int f, const Symbol& symbol) {
  Feed& feed = feeds[f];
  if (feed.reader_in_frame) {
    ++feed.reader_index;
  } else {
    feed.reader_index = 0;
    feed.flip_index = -1;
    const int64_t read = symbol.slot - FIFO_READ_LEAD;
    if (ArmRegister::Write* arm = ingress_arm.pending(read); arm && static_cast<int>((arm->value >> 1) & 1) == f) {
      arm->taken = read;
      feed.flip_index = static_cast<int>((arm->value >> 2) & 0x7FF);
      feed.flip_mask = FIFO_CODE.flips((arm->value >> 13) & 63, (arm->value >> 19) & 63, (arm->value >> 25) & 1);
    }
  }
  feed.reader_in_frame = symbol.kind == SYM_DATA;
  if (feed.reader_index != feed.flip_index || feed.flip_mask == 0) return false;

  const uint64_t data = fifo_data(symbol);
  const Decoded decoded = FIFO_CODE.decode(FIFO_CODE.encode(data) ^ feed.flip_mask);
  if (decoded.outcome == Outcome::UNCORRECTABLE) return true;
  if (decoded.data != data) throw ModelError("internal: ingress FIFO word decoded wrong");
  ++feed.fifo_fixed;
  return false;
}

// ----------------------------------------------------------------------------
// Buffer writer
// ----------------------------------------------------------------------------
void Engine::apply_frees(Feed& feed, int64_t slot) {
  while (!feed.frees.empty() && feed.frees.front().first <= slot) {
    feed.freed_words += feed.frees.front().second;
    feed.frees.pop_front();
  }
}

bool Engine::inject_armed(Feed& feed, int f, int64_t slot) {
  while (feed.inject_write < inject_writes.size() && inject_writes[feed.inject_write].first <= slot)
    ++feed.inject_write;
  if (feed.inject_write == 0 || feed.consumed_write == feed.inject_write) return false;
  const uint32_t value = inject_writes[feed.inject_write - 1].second;
  return (value & 1) && static_cast<int>((value >> 1) & 1) == f;
}

void Engine::count_status(Feed& feed, uint8_t status) {
  switch (status) {
    case ST_FCS_BAD: ++feed.fcs_bad; break;
    case ST_RUNT: ++feed.runt; break;
    case ST_OVERSIZE: ++feed.oversize; break;
    case ST_RX_ERROR: ++feed.rx_error; break;
    default: ++feed.good; break;
  }
}

// Discard mode after an uncorrectable FIFO word. The expected parity e is
// that of the next frame between frames and of the frame in progress inside
// one, so it is also the discard parity. Returns true when the symbol is
// consumed here.
bool Engine::writer_discard(Feed& feed, const Symbol& symbol, bool lost) {
  if (lost) {
    if (!feed.discarding) {
      if (feed.writer != Feed::W_DROPPING) ++feed.fifo_lost;
      feed.discarding = true;
      feed.discard_parity = feed.expected_parity;
    }
    feed.writer = Feed::W_IDLE;
    feed.frame.reset();
    return true;
  }
  const bool end = symbol.kind == SYM_END;
  if (end) feed.expected_parity = symbol.parity ^ 1;
  else if (symbol.first) feed.expected_parity = symbol.parity;
  if (!feed.discarding) return false;

  if (!end) {
    if (symbol.first) {
      feed.discarding = false;
      return false;
    }
    if (symbol.parity != feed.discard_parity) {
      // The next frame lost its first DATA
      feed.discard_parity = symbol.parity;
      ++feed.fifo_lost;
    }
    return true;
  }
  feed.discarding = false;
  if (symbol.parity != feed.discard_parity) count_status(feed, symbol.value);
  return true;
}

void Engine::writer_symbol(int f, const Symbol& symbol, bool lost) {
  Feed& feed = feeds[f];
  if (symbol.slot < feed.release_slot)
    throw ModelError("ingress symbol presented while ingress_reset is high");
  if (writer_discard(feed, symbol, lost)) return;

  if (symbol.kind == SYM_DATA) {
    // Admission, with frees and queue depth as of the previous slot
    if (feed.writer == Feed::W_IDLE) {
      advance_calendar(f, symbol.slot - 1);
      apply_frees(feed, symbol.slot);
      const bool armed = inject_armed(feed, f, symbol.slot);
      if (armed) {
        feed.consumed_write = feed.inject_write;
        feed.consumed_slot = symbol.slot;
      }
      const int64_t used = feed.write_words - feed.freed_words;
      const uint64_t depth = feed.pushed - feed.started;
      if (used <= p::RING_ADMIT && depth < static_cast<uint64_t>(p::DESC_DEPTH)) {
        feed.writer = Feed::W_WRITING;
        feed.frame = std::make_shared<std::vector<uint8_t>>();
        feed.frame->reserve(p::PREAMBLE_SLOTS + p::MAX_FRAME);
        feed.frame->assign(p::PREAMBLE_SLOTS - 1, 0x55);
        feed.frame->push_back(0xD5);
        feed.injection = armed ? decode_injection(inject_writes[feed.inject_write - 1].second) : Injection{};
      } else {
        feed.writer = Feed::W_DROPPING;
        ++feed.overflow;
      }
    }
    if (feed.writer == Feed::W_WRITING &&
        feed.frame->size() < static_cast<size_t>(p::PREAMBLE_SLOTS + 8 * p::MAX_WORDS))
      feed.frame->push_back(symbol.value);
    return;
  }

  // END: a frame dropped for overflow is counted once, so its END is consumed
  // silently. An END with no DATA before it (SFD, then DV low) is counted.
  if (feed.writer == Feed::W_WRITING && symbol.value == ST_GOOD) {
    const int length = static_cast<int>(feed.frame->size()) - p::PREAMBLE_SLOTS;
    feed.write_words += (length + 7) / 8;
    const int64_t target = symbol.stamp + hold_at(feed, symbol.slot + 1) - p::TAP_SPAN - p::PIPE_K;
    if (target - (symbol.slot + 1) >= half)
      throw ModelError("hold too long for slot_bits: the target compares as past");
    if (feed.queue.empty()) feed.cached_start = NEVER;

    // DESC_INJECT flips the queue word of the next descriptor pushed
    Outcome outcome = Outcome::CLEAN;
    const int64_t push = symbol.slot + DESC_PUSH_LAG;
    if (ArmRegister::Write* arm = desc_arm.pending(push); arm && static_cast<int>((arm->value >> 1) & 1) == f) {
      arm->taken = push;
      const uint64_t start = static_cast<uint64_t>(feed.write_words - (length + 7) / 8) & (p::RING_WORDS - 1);
      const uint64_t data = (static_cast<uint64_t>(symbol.stamp) & 0xFFFFFF) | (uint64_t(length) << 24) | (start << 35);
      const uint64_t mask = DESC_CODE.flips((arm->value >> 2) & 63, (arm->value >> 8) & 63, (arm->value >> 14) & 1);
      const Decoded decoded = DESC_CODE.decode(DESC_CODE.encode(data) ^ mask);
      outcome = decoded.outcome;
      if (outcome != Outcome::UNCORRECTABLE && decoded.data != data)
        throw ModelError("internal: descriptor decoded wrong");
    }
    feed.queue.push_back({symbol.stamp, length, symbol.slot, std::move(feed.frame), feed.injection, outcome});
    ++feed.pushed;
    ++feed.good;
    feed.octets_good += static_cast<uint64_t>(length);
  } else if (feed.writer != Feed::W_DROPPING) {
    count_status(feed, symbol.value);
  }
  feed.writer = Feed::W_IDLE;
  feed.frame.reset();
}

void Engine::writer_reset(int f, const ResetEvent& event) {
  Feed& feed = feeds[f];
  if (!event.asserted) {
    feed.release_slot = event.slot;
    return;
  }
  if (feed.writer == Feed::W_WRITING) ++feed.cut;
  feed.writer = Feed::W_IDLE;
  feed.frame.reset();
  feed.reader_in_frame = false;
  feed.discarding = false;
  feed.expected_parity = 0;
  ++feed.epoch;
  feed.release_slot = FOREVER;
}

void Engine::advance_feed(int f, int64_t slot) {
  Ingress& receiver = ingress[f];
  Feed& feed = feeds[f];
  for (;;) {
    const int64_t reset_slot = feed.reset_event < receiver.events.size() ? receiver.events[feed.reset_event].slot : FOREVER;
    const int64_t symbol_slot = receiver.fifo.empty() ? FOREVER : receiver.fifo.front().slot;
    if (std::min(reset_slot, symbol_slot) > slot) break;
    if (reset_slot <= symbol_slot) {
      writer_reset(f, receiver.events[feed.reset_event]);
      ++feed.reset_event;
      continue;
    }
    const Symbol symbol = receiver.fifo.front();
    receiver.fifo.pop_front();
    if (symbol.epoch > feed.epoch) throw ModelError("ingress symbol from a later reset epoch");
    if (symbol.epoch == feed.epoch) writer_symbol(f, symbol, fifo_check(f, symbol));
  }
  advance_calendar(f, slot);
  advance_epochs(f, slot);
}

// ----------------------------------------------------------------------------
// Release calendar
// ----------------------------------------------------------------------------
// Frame n starts in the first slot s, no earlier than the slot in which the
// playout becomes free and the slot after its descriptor was pushed, with
// E + H - 255 - PIPE_K <= s. H is the hold in effect in slot
// s - HOLD_DECISION_LEAD, the slot in which the calendar decides, so a hold
// write applies to every decision from its commit slot on.
int64_t Engine::hold_at(const Feed& feed, int64_t slot) const {
  auto after = std::upper_bound(feed.holds.begin(), feed.holds.end(), slot,
                                [](int64_t s, const std::pair<int64_t, uint32_t>& h) { return s < h.first; });
  return (after - 1)->second;
}

int64_t Engine::compute_start(Feed& feed, const Descriptor& descriptor, int64_t earliest) {
  while (feed.hold_index + 1 < feed.holds.size() &&
         feed.holds[feed.hold_index + 1].first + HOLD_DECISION_LEAD <= earliest)
    ++feed.hold_index;
  size_t index = feed.hold_index;
  int64_t from = earliest;
  for (;;) {
    const int64_t target = descriptor.stamp + feed.holds[index].second - p::TAP_SPAN - p::PIPE_K;
    const int64_t next_change =
        index + 1 < feed.holds.size() ? feed.holds[index + 1].first + HOLD_DECISION_LEAD : FOREVER;
    if (target - from >= half)
      throw ModelError("hold too long for slot_bits: the target compares as past");
    const int64_t start = std::max(from, target);
    if (start < next_change) {
      if (start - target >= half)
        throw ModelError("lateness reached 2^(slot_bits-1): the target compares as future");
      return start;
    }
    from = next_change;
    ++index;
  }
}

// A descriptor is the decoded head from the later of its push plus
// DESC_HEAD_LAG and the previous pop plus DESC_NEXT_LAG. An uncorrectable one
// leaves the queue in that slot without a release.
void Engine::advance_calendar(int f, int64_t slot) {
  Feed& feed = feeds[f];
  while (!feed.queue.empty()) {
    if (feed.cached_start != NEVER && feed.cached_start > slot) return;
    Descriptor& head = feed.queue.front();
    const int64_t head_slot = std::max(head.push_slot + DESC_HEAD_LAG, feed.last_pop + DESC_NEXT_LAG);
    if (head.outcome == Outcome::CORRECTED && !head.counted) {
      feed.desc_events.push_back({head_slot, false});
      head.counted = true;
    }
    if (head.outcome == Outcome::UNCORRECTABLE) {
      if (head_slot > slot) {
        feed.cached_start = head_slot;
        return;
      }
      drop_descriptor(f, head_slot);
      feed.cached_start = NEVER;
      continue;
    }
    const int64_t earliest = std::max({feed.playout_free, head.push_slot + 1, head_slot});
    const int64_t start = compute_start(feed, head, earliest);
    if (start > slot) {
      feed.cached_start = start;
      return;
    }
    start_frame(f, start);
    feed.cached_start = NEVER;
  }
}

// ----------------------------------------------------------------------------
// Playout
// ----------------------------------------------------------------------------
void Engine::drop_descriptor(int f, int64_t slot) {
  Feed& feed = feeds[f];
  const Descriptor& descriptor = feed.queue.front();
  feed.held_words += (descriptor.length + 7) / 8;
  feed.desc_events.push_back({slot, true});
  feed.queue.pop_front();
  ++feed.started;
  feed.last_pop = slot;
}

void Engine::start_frame(int f, int64_t start) {
  // An advance in the gap before this frame latches without it
  advance_epochs(f, start - 1);
  Feed& feed = feeds[f];
  Descriptor descriptor = std::move(feed.queue.front());
  feed.queue.pop_front();
  ++feed.started;
  feed.last_pop = start;

  // Lateness
  const int64_t target = descriptor.stamp + hold_at(feed, start - HOLD_DECISION_LEAD) - p::TAP_SPAN - p::PIPE_K;
  const int64_t lateness = start - target;
  bool cleared_now = false;
  while (!feed.max_clears.empty() && feed.max_clears.front() <= start) {
    cleared_now = feed.max_clears.front() == start;
    feed.lateness_max = 0;
    feed.max_clears.pop_front();
  }
  ++feed.released;
  feed.octets_released += static_cast<uint64_t>(descriptor.length);
  if (lateness > 0) {
    ++feed.late;
    feed.lateness_sum += static_cast<uint64_t>(lateness);
    // A LATENESS_MAX write committing in the same slot wins over the update.
    if (!cleared_now && static_cast<uint64_t>(lateness) > feed.lateness_max)
      feed.lateness_max = static_cast<uint32_t>(lateness);
  }

  // ECC of the injected word, counted in the slot its first byte is emitted
  std::vector<uint8_t>& wire = *descriptor.wire;
  const int length = descriptor.length;
  const int words = (length + 7) / 8;
  const Injection& injection = descriptor.injection;
  if (injection.flips > 0 && injection.word < words) {
    const bool fatal = injection.flips == 2;
    feed.ecc_events.push_back({start + p::PREAMBLE_SLOTS + 8 * injection.word, fatal});
    if (fatal) {
      for (int i = 0; i < 8; ++i) {
        const int index = 8 * injection.word + i;
        if (index < length)
          wire[p::PREAMBLE_SLOTS + index] ^= static_cast<uint8_t>(injection.data_mask >> (8 * i));
      }
      end_with_bad_fcs(wire, length, injection.word);
    }
  }

  // Stream
  const int symbols = p::PREAMBLE_SLOTS + length;
  StreamFrame frame{start, start - feed.stream_end, symbols, descriptor.wire};
  feed.stream_end = start + symbols;
  feed.playout_free = start + length + p::FRAME_OVERHEAD;
  // The free pointer moves to this frame's end, so dropped frames before it go too
  feed.frees.push_back({start + symbols, words + feed.held_words});
  feed.held_words = 0;
  feed.releases.push_back(start + p::TAP_SPAN + p::PIPE_K);
  feed.stream.push_back(frame);
  notify_ports(f, feed.stream.back());
}

// ----------------------------------------------------------------------------
// Epochs and requests
// ----------------------------------------------------------------------------
// A request taken in slot S makes each playout advance at its first idle
// symbol at or after S + EPOCH_LEAD. The frames that start by `slot` are all
// known here, so the advance is decided once its slot has been run.
void Engine::advance_epochs(int f, int64_t slot) {
  Feed& feed = feeds[f];
  for (int kind = 0; kind < 2; ++kind) {
    if (feed.waiting[kind] == NEVER) continue;
    int64_t y = feed.waiting[kind] + EPOCH_LEAD;
    const StreamFrame* frame = nullptr;
    if (lookup(f, y, &frame) != TAP_IDLE) y = frame->x + frame->symbols;
    if (y > slot) continue;
    feed.advances[kind].push_back(y);
    feed.waiting[kind] = NEVER;
    if (kind == SNAPSHOT) latch_feed(f, y);
    request_flip(kind, f, y);
    for (Port& port : port_list) port.next_event = std::min(port.next_event, y + p::PIPE_K);
  }
}

// A write with bit 0 set is taken when no request of its kind is in
// progress, also in the slot in which the one in progress completes, and
// refused otherwise. Bit 1 clears the refused bit unless a refusal falls in
// the same slot.
void Engine::resolve_request(const RequestWrite& write) {
  const int kind = write.kind;
  const int64_t slot = write.commit;
  if (write.value & 2) refused_clears[kind].push_back(slot);
  if (!(write.value & 1)) return;
  if (!requests[kind].empty() && complete_slot(kind, requests[kind].back()) > slot) {
    refused_sets[kind].push_back(slot);
    return;
  }
  Request request;
  request.take = slot;
  request.members = 0xFFFFFFFFu;
  if (kind == COMMIT) {
    request.members = 0;
    for (const Port& port : port_list)
      if (value_at(port.stage_log, slot - 1) >> 31) request.members |= 1u << port.index;
  }
  for (int port = 0; port < 32; ++port) request.done[port] = (request.members >> port) & 1 ? FOREVER : NEVER;
  requests[kind].push_back(request);
  for (Feed& feed : feeds) feed.waiting[kind] = slot;
  if (kind == SNAPSHOT) ingress_latch = slot;
  if (kind == COMMIT && request.members) commit_takes.push_back(slot + 1);
}

// A snapshot waits for both flips and every port's done slot, a commit for
// both flips and the done slots of its committing ports. Returns true for
// a port's first event or change of feed.
// The take clears the done flags in the cycle in which the register file
// sees pin slot S, so a change of feed counts from pin slot S + 1.
bool Engine::request_done(int kind, int port, int64_t n) {
  if (requests[kind].empty()) return false;
  Request& request = requests[kind].back();
  if (n < request.take + 1 || request.done[port] != FOREVER) return false;
  request.done[port] = n;
  if (kind == SNAPSHOT) latch_port(port_list[port]);
  request_flip(kind, -1, NEVER);
  return true;
}

// ----------------------------------------------------------------------------
// Synchronized commit
// ----------------------------------------------------------------------------
uint32_t Engine::value_at(const std::vector<RegisterEntry>& log, int64_t slot) {
  auto after = std::upper_bound(log.begin(), log.end(), slot,
                                [](int64_t s, const RegisterEntry& entry) { return s < entry.slot; });
  return (after - 1)->value;
}

void Engine::log_value(std::vector<RegisterEntry>& log, int64_t slot, uint32_t value, bool committed) {
  auto after = std::upper_bound(log.begin(), log.end(), slot,
                                [](int64_t s, const RegisterEntry& entry) { return s < entry.slot; });
  log.insert(after, {slot, value, committed});
}

void Engine::remove_input(Port& port, int64_t slot, uint32_t value) {
  auto same = std::find_if(port.inputs.begin(), port.inputs.end(), [&](const PortInput& input) {
    return input.slot == slot && input.kind == IN_CONFIG && input.value == value;
  });
  if (same == port.inputs.end()) throw ModelError("internal: committed enable already seen");
  port.inputs.erase(same);
}

// A direct write or the take of the next COMMIT, taking effect from the
// slot after a committed enable's first write to the slot of its enable,
// cancels the enable.
void Engine::cancel_enable(Port& port) {
  remove_input(port, port.enable_at + p::CONFIG_SEEN_LAG, port.enable_value);
  port.config_log.erase(std::find_if(port.config_log.begin(), port.config_log.end(), [&](const RegisterEntry& entry) {
    return entry.slot == port.enable_at && entry.committed;
  }));
  config_changes.erase(std::find_if(config_changes.begin(), config_changes.end(), [&](const ConfigChange& change) {
    return change.port == port.index && change.slot == port.enable_at;
  }));
  port.enable_at = NEVER;
}

void Engine::config_write(int index, int64_t commit, uint32_t value) {
  Port& port = port_list[index];
  if (port.enable_at != NEVER && commit >= port.enable_from && commit <= port.enable_at) cancel_enable(port);
  log_value(port.config_log, commit, value, false);
  port_input(index, commit + p::CONFIG_SEEN_LAG, IN_CONFIG, value);
}

// One slot after a COMMIT is taken, CONFIG of each committing port takes
// the active feed and c of that pin slot, enable unchanged.
void Engine::commit_take(int64_t slot) {
  const uint32_t members = requests[COMMIT].back().members;
  for (Port& port : port_list) {
    if (!((members >> port.index) & 1)) continue;
    if (port.enable_at != NEVER && slot >= port.enable_from && slot <= port.enable_at) cancel_enable(port);
    const uint32_t value = (value_at(port.config_log, slot - 1) & 1) | (static_cast<uint32_t>(port.active_feed) << 1) |
                           (static_cast<uint32_t>(port.active_comp) << 8);
    log_value(port.config_log, slot, value, true);
    port_input(port.index, slot + p::CONFIG_SEEN_LAG, IN_CONFIG, value);
    config_changes.push_back({slot, port.index, value});
  }
}

// The commit event of a committing port in pin slot n writes the staged
// value into CONFIG from slot n + 1, so that the rules see it from
// n + COMMIT_APPLY_LAG, and clears the staged flag unless a STAGE write
// takes effect in that slot. Judged against CONFIG in slot n, a remap, or an
// enable with a fall of D, is written with enable clear. Enable follows in
// the slot after the (D + 1)th ready slot from n, or from n +
// COMMIT_APPLY_LAG for a remap.
void Engine::commit_apply(Port& port, int64_t n) {
  const int64_t slot = n + COMMIT_APPLY_LAG - p::CONFIG_SEEN_LAG;
  const uint32_t stage = value_at(port.stage_log, n);
  const uint32_t old = value_at(port.config_log, n);
  const bool enable = stage & 1;
  const bool old_enable = old & 1;
  const int feed = (stage >> 1) & 1;
  const int comp = (stage >> 8) & 0xFF;
  const int old_comp = (old >> 8) & 0xFF;
  const bool remap = old_enable && feed != static_cast<int>((old >> 1) & 1);
  const bool delay = enable && (remap || (!old_enable && comp < old_comp));
  const uint32_t value = (stage & 0xFF03) & ~(delay ? 1u : 0u);
  log_value(port.config_log, slot, value, true);
  port_input(port.index, slot + p::CONFIG_SEEN_LAG, IN_CONFIG, value);
  config_changes.push_back({slot, port.index, value});

  const bool restaged = std::any_of(port.stage_log.begin(), port.stage_log.end(),
                                    [&](const RegisterEntry& entry) { return entry.slot == slot; });
  if (!restaged) log_value(port.stage_log, slot, stage & 0xFF03, true);

  if (!delay) return;
  port.enable_from = slot + 1;
  port.enable_value = value | 1;
  port.enable_ready = std::max(remap ? n + COMMIT_APPLY_LAG : n, port.busy_end + QUIET_SLOTS);
  port.enable_left = std::max(0, old_comp - comp);
  schedule_enable(port);
}

void Engine::schedule_enable(Port& port) {
  const int64_t at = port.enable_ready + port.enable_left + 1;
  const bool written = std::any_of(port.config_log.begin(), port.config_log.end(), [&](const RegisterEntry& entry) {
    return !entry.committed && entry.slot >= port.enable_from && entry.slot <= at;
  });
  if (written) {
    port.enable_at = NEVER;
    return;
  }
  port.enable_at = at;
  log_value(port.config_log, at, port.enable_value, true);
  port_input(port.index, at + p::CONFIG_SEEN_LAG, IN_CONFIG, port.enable_value);
  config_changes.push_back({at, port.index, port.enable_value});
}

// A frame that a committing port starts in pin slot n, before its enable is
// decided, takes the ready slots up to n and makes the next one the third
// slot after its last byte.
void Engine::enable_after_start(Port& port, int64_t n, int64_t end) {
  if (port.enable_at == NEVER || n >= port.enable_at - 1) return;
  port.enable_left -= std::max<int64_t>(0, n - port.enable_ready + 1);
  port.enable_ready = end + QUIET_SLOTS;
  cancel_enable(port);
  schedule_enable(port);
}

void Engine::request_flip(int kind, int feed, int64_t slot) {
  Request& request = requests[kind].back();
  if (feed >= 0) request.flip[feed] = slot;
  int64_t last = std::max(request.flip[0], request.flip[1]);
  for (int64_t done : request.done) last = std::max(last, done);
  if (last < FOREVER) {
    request.complete = last + COMPLETE_LAG;
    request.gathered = last + 1;
  }
}

// A snapshot completes in the seventh slot after the sweep's 256th visit
// from its gathered slot on. The sweep stands still in the slot r - 1 of
// every read of a live store counter. Reads not yet known have their read
// slot beyond the last slot run plus READ_SLOT_LAG, so a completion at or
// before the next slot is exact.
int64_t Engine::complete_slot(int kind, const Request& request) const {
  if (kind == COMMIT || request.gathered >= FOREVER) return request.complete;
  int64_t last = request.gathered + SWEEP_WORDS - 1;
  auto stall = std::lower_bound(sweep_stalls.begin(), sweep_stalls.end(), request.gathered);
  for (; stall != sweep_stalls.end() && *stall <= last; ++stall) ++last;
  return last + SWEEP_WRITE_LAG;
}

bool Engine::busy(int kind) const {
  return !requests[kind].empty() && complete_slot(kind, requests[kind].back()) > processed;
}

// ----------------------------------------------------------------------------
// Snapshot latches and banks
// ----------------------------------------------------------------------------
// The ingress and writer counters of both feeds with their events up to
// slot S, the last slot run
void Engine::latch_ingress() {
  Request& request = requests[SNAPSHOT].back();
  for (int f = 0; f < p::FEEDS; ++f)
    for (int offset : {p::FEED_GOOD, p::FEED_FCS_BAD, p::FEED_RUNT, p::FEED_OVERSIZE, p::FEED_RX_ERROR, p::FEED_CUT,
                       p::FEED_OVERFLOW, p::FEED_FIFO_FIXED, p::FEED_FIFO_LOST, p::FEED_OCTETS_GOOD}) {
      const uint16_t addr = static_cast<uint16_t>(p::FEED_BASE + p::FEED_STRIDE * f + offset);
      request.words[addr] = counter_value(addr);
    }
  ingress_latch = NEVER;
}

// The release counters of a feed that flips in y, with every frame started
// before y. No frame starts between y and the last one counted, because the
// advance is sought before each start. The ECC and descriptor events, and
// the LATENESS_MAX writes, count by their slot up to y - 1.
void Engine::latch_feed(int f, int64_t y) {
  Request& request = requests[SNAPSHOT].back();
  const Feed& feed = feeds[f];
  auto before = [&](const std::deque<CounterEvent>& events, bool fatal) {
    uint64_t count = 0;
    for (const CounterEvent& event : events) count += event.slot < y && event.fatal == fatal;
    return count;
  };
  uint64_t maximum = feed.lateness_max;
  for (int64_t clear : feed.max_clears)
    if (clear < y) maximum = 0;
  auto set = [&](int offset, uint64_t value) {
    request.words[static_cast<uint16_t>(p::FEED_BASE + p::FEED_STRIDE * f + offset)] = value;
  };
  set(p::FEED_RELEASED, feed.released);
  set(p::FEED_LATE, feed.late);
  set(p::FEED_LATE_SUM_LO, feed.lateness_sum);
  set(p::FEED_LATE_MAX, maximum);
  set(p::FEED_ECC_FIXED, feed.ecc_fixed + before(feed.ecc_events, false));
  set(p::FEED_ECC_FATAL, feed.ecc_fatal + before(feed.ecc_events, true));
  set(p::FEED_DESC_FIXED, feed.desc_fixed + before(feed.desc_events, false));
  set(p::FEED_DESC_LOST, feed.desc_lost + before(feed.desc_events, true));
  set(p::FEED_OCTETS_RELEASED, feed.octets_released);
}

// The counters of a port with its events before its done slot, the slot
// being stepped
void Engine::latch_port(const Port& port) {
  Request& request = requests[SNAPSHOT].back();
  const int offsets[5] = {p::PORT_SENT, p::PORT_PASSED, p::PORT_LAUNCH_ERRORS, p::PORT_HISTORY_FIXED,
                          p::PORT_HISTORY_FATAL};
  for (int k = 0; k < 5; ++k)
    request.words[static_cast<uint16_t>(p::PORT_BASE + p::PORT_STRIDE * port.index + offsets[k])] = port.before[k];
  request.words[static_cast<uint16_t>(p::OCTETS_BASE + p::OCTETS_STRIDE * port.index + p::PORT_OCTETS_SENT)] =
      port.before[5];
}

// The last snapshot complete by the last slot run
const Request* Engine::read_bank() const {
  const std::vector<Request>& list = requests[SNAPSHOT];
  for (auto request = list.rbegin(); request != list.rend(); ++request)
    if (complete_slot(SNAPSHOT, *request) <= processed) return &*request;
  return nullptr;
}

// Whole snapshot of the register at address A, 0 before the first
// completion and for a register without a snapshot
uint64_t Engine::snapshot_value(uint16_t addr) const {
  const Request* bank = read_bank();
  if (!bank) return 0;
  const auto word = bank->words.find(addr);
  return word == bank->words.end() ? 0 : word->second;
}

// 0x1000 + A reads the low word and 0x2000 + A the high word of a counter's
// snapshot. LATENESS_MAX has no high word.
uint32_t Engine::snapshot_word(uint16_t addr) const {
  const uint16_t a = addr & 0x0FFF;
  const uint64_t value = snapshot_value(a);
  if (addr >= SNAPSHOT_HIGH) return counter(a) ? static_cast<uint32_t>(value >> 32) : 0;
  return static_cast<uint32_t>(value);
}

bool Engine::refused(int kind) const {
  auto last = [&](const std::vector<int64_t>& slots) {
    const auto after = std::upper_bound(slots.begin(), slots.end(), processed);
    return after == slots.begin() ? NEVER : *(after - 1);
  };
  const int64_t set = last(refused_sets[kind]);
  return set != NEVER && set >= last(refused_clears[kind]);
}

// ----------------------------------------------------------------------------
// Host writes
// ----------------------------------------------------------------------------
void Engine::host_write(int64_t t, uint16_t addr, uint32_t data) {
  check_time(t, "host_write");
  const int64_t commit = slot_of(t) + p::WRITE_COMMIT_LAG;
  auto store = [&](uint32_t value) { register_writes.push_back({commit, addr, value}); };

  if (addr < p::FEED_BASE) {
    switch (addr) {
      case p::REG_SCRATCH: store(data); break;
      case p::REG_PHY_RESET:
        store(data & 0xFFFF);
        phy_reset_writes.push_back({commit, data & 0xFFFF});
        break;
      case p::REG_MDIO_CMD0:
      case p::REG_MDIO_CMD1:
        store(data & 0x9F1FFFFF);
        mdio_command(addr == p::REG_MDIO_CMD1, commit, data);
        break;
      case p::REG_ECC_INJECT: inject_writes.push_back({commit, data & 0x01FFFFFF}); break;
      case p::REG_STATUS:
        if (data & 8) status_clears.push_back(commit);
        break;
      case p::REG_HISTORY_INJECT: history_arm.writes.push_back({commit, data & 0x1FFFFFFF, FOREVER}); break;
      case p::REG_INGRESS_INJECT: ingress_arm.writes.push_back({commit, data & 0x03FFFFFF, FOREVER}); break;
      case p::REG_DESC_INJECT: desc_arm.writes.push_back({commit, data & 0x7FFF, FOREVER}); break;
      case p::REG_SNAPSHOT:
      case p::REG_COMMIT:
        request_writes.push_back({commit, addr == p::REG_COMMIT ? COMMIT : SNAPSHOT, data});
        break;
      case p::REG_TAP_INJECT:
        tap_arm.writes.push_back({commit, data & 0x3F, FOREVER});
        if (data & 1) port_input(static_cast<int>((data >> 1) & 31), commit + p::CONFIG_SEEN_LAG, IN_TAP, 0);
        break;
      default: break;
    }
    return;
  }

  if (addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE) {
    const int f = (addr - p::FEED_BASE) / p::FEED_STRIDE;
    const int offset = (addr - p::FEED_BASE) % p::FEED_STRIDE;
    Feed& feed = feeds[f];
    if (offset == p::FEED_HOLD) {
      const uint32_t hold = std::clamp<uint32_t>(data, p::HOLD_MIN, p::HOLD_MAX);
      feed.holds.push_back({commit, hold});
      feed.cached_start = NEVER;
    } else if (offset == p::FEED_LATE_MAX) {
      feed.max_clears.push_back(commit);
    }
    return;
  }

  if (addr >= p::PORT_BASE && addr < p::PORT_BASE + p::PORTS * p::PORT_STRIDE) {
    const int port = (addr - p::PORT_BASE) / p::PORT_STRIDE;
    const int offset = (addr - p::PORT_BASE) % p::PORT_STRIDE;
    if (offset == p::PORT_CONFIG) {
      config_write(port, commit, data & 0xFF03);
    } else if (offset == p::PORT_LINK_FORCE) {
      store(data & 3);
      port_input(port, commit + p::CONFIG_SEEN_LAG, IN_FORCE, data & 3);
    }
  }

  if (addr >= p::OCTETS_BASE && addr < p::OCTETS_BASE + p::PORTS * p::OCTETS_STRIDE &&
      (addr - p::OCTETS_BASE) % p::OCTETS_STRIDE == p::PORT_STAGE) {
    Port& port = port_list[(addr - p::OCTETS_BASE) / p::OCTETS_STRIDE];
    log_value(port.stage_log, commit, (data & 0xFF03) | 0x80000000u, false);
  }
}

// ----------------------------------------------------------------------------
// Run and collect
// ----------------------------------------------------------------------------
// A read takes its register as it stands in the read slot r, and a counter
// with every event up to slot r - 1, so the run stops at both.
void Engine::host_read(int64_t t, uint16_t addr) {
  check_time(t, "host_read");
  const int64_t slot = slot_of(t) + READ_SLOT_LAG;
  auto position = read_queue.end();
  while (position != read_queue.begin() && (position - 1)->read.slot > slot) --position;
  const bool polled = addr == p::REG_LINK_STATUS0 || addr == p::REG_LINK_STATUS1 || addr == p::REG_MDIO_DATA0 ||
                      addr == p::REG_MDIO_DATA1;
  const bool known = Model::predictable(addr) && (config.poll_phys || !polled);
  if (processed >= slot - 3) throw ModelError("host_read: the run is already past the read's first sample");
  read_queue.insert(position, PendingRead{RegisterRead{slot, addr, known, 0, {0, 0, 0, 0}}});

  // A live store counter takes the sweep's slot. The lateness sum sits in
  // flip-flops and takes nothing.
  const bool sum = addr >= p::FEED_BASE && addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE &&
                   (addr - p::FEED_BASE) % p::FEED_STRIDE == p::FEED_LATE_SUM_LO;
  if (counter(addr) && !sum && (sweep_stalls.empty() || sweep_stalls.back() < slot - 1))
    sweep_stalls.push_back(slot - 1);
}

// Each register is sampled at the slot its read path takes it from: the
// writer's counts two slots before the read slot, the calendar's and the
// playout's one slot before, and the ports' STATE, SENT and PASSED in the read
// slot itself. RING_USED takes its additions with the writer and its
// removals with the calendar, and QUEUE_DEPTH its additions one slot later
// than the writer's counts.
int Engine::read_lag(uint16_t addr) {
  if (addr >= p::FEED_BASE && addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE) {
    const int offset = (addr - p::FEED_BASE) % p::FEED_STRIDE;
    if (offset >= p::FEED_GOOD && offset <= p::FEED_OVERFLOW) return 2;
    if (offset == p::FEED_FIFO_FIXED || offset == p::FEED_FIFO_LOST || offset == p::FEED_OCTETS_GOOD) return 2;
    if (offset >= p::FEED_RELEASED && offset <= p::FEED_ECC_FATAL) return 1;
    if (offset == p::FEED_DESC_FIXED || offset == p::FEED_DESC_LOST || offset == p::FEED_OCTETS_RELEASED) return 1;
  }
  return 0;
}

void Engine::run_until(int64_t slot) {
  if (!origin_set) throw ModelError("run_until: tx_origin() must come first");
  while (!read_queue.empty() && read_queue.front().read.slot - 3 <= slot) {
    PendingRead& pending = read_queue.front();
    RegisterRead& read = pending.read;
    const bool feed = read.addr >= p::FEED_BASE && read.addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE;
    const int offset = feed ? (read.addr - p::FEED_BASE) % p::FEED_STRIDE : -1;
    Feed* owner = feed ? &feeds[(read.addr - p::FEED_BASE) / p::FEED_STRIDE] : nullptr;
    for (int& delta = pending.next_delta; delta <= 1 && read.slot + delta <= slot; ++delta) {
      advance(read.slot + delta);
      if (delta >= -2) read.around[delta + 2] = read.known ? read_register(read.addr) : REGISTER_UNKNOWN;
      if (delta == -read_lag(read.addr) && counter(read.addr)) pending.whole = counter_value(read.addr);
      if (delta == 0 && snapshot_low(read.addr)) pending.whole = snapshot_value(read.addr & 0x0FFF);
      if (delta == -3 && offset == p::FEED_QUEUE) pending.added = static_cast<int64_t>(owner->pushed);
      if (delta == -2 && offset == p::FEED_RING_USED) pending.added = writer_words(*owner);
      if (delta == -1 && offset == p::FEED_QUEUE)
        read.value = static_cast<uint32_t>(pending.added - static_cast<int64_t>(owner->started)) & 0x7FF;
      if (delta == -1 && offset == p::FEED_RING_USED) {
        apply_frees(*owner, processed);
        read.value = static_cast<uint32_t>(pending.added - owner->freed_words) & 0x3FFF;
      }
    }
    if (pending.next_delta <= 1) break;

    if (offset != p::FEED_QUEUE && offset != p::FEED_RING_USED) read.value = read.around[2 - read_lag(read.addr)];
    if (!read.known) read.value = REGISTER_UNKNOWN;

    // A counter read latches its high word, a LATENESS_SUM_LO read also for
    // LATENESS_SUM_HI
    if (counter(read.addr)) {
      counter_high = static_cast<uint32_t>(pending.whole >> 32);
      if (offset == p::FEED_LATE_SUM_LO) owner->sum_high_latch = counter_high;
    }
    if (snapshot_low(read.addr)) counter_high = static_cast<uint32_t>(pending.whole >> 32);
    reads_done.push_back(read);
    read_queue.pop_front();
  }
  advance(slot);
}

// A request is resolved once every slot before its own has been run, so that
// the completion of the one before is known. A commit's CONFIG writes follow
// once the pin slot after its take has been run.
void Engine::advance(int64_t slot) {
  for (;;) {
    const int64_t request = request_writes.empty() ? FOREVER : request_writes.front().commit;
    const int64_t take = commit_takes.empty() ? FOREVER : commit_takes.front();
    if (request <= slot && request <= take) {
      const RequestWrite write = request_writes.front();
      advance_to(write.commit - 1);
      request_writes.pop_front();
      resolve_request(write);
    } else if (take <= slot) {
      advance_to(take);
      commit_takes.pop_front();
      commit_take(take);
    } else {
      break;
    }
  }
  advance_to(slot);
}

// The ingress group of a snapshot latches once its slot S has been run
void Engine::advance_to(int64_t slot) {
  if (ingress_latch != NEVER && ingress_latch > processed && ingress_latch <= slot) {
    step_to(ingress_latch);
    latch_ingress();
  }
  step_to(slot);
}

void Engine::step_to(int64_t slot) {
  if (slot <= processed) return;
  for (int f = 0; f < p::FEEDS; ++f) close_cycles(ingress[f], slot);
  for (int f = 0; f < p::FEEDS; ++f) advance_feed(f, slot);
  if (config.poll_phys)
    for (int b = 0; b < 2; ++b) advance_mdio(b, slot);
  advance_ports(slot);

  // Stream frames and history words no tap can reach again
  const int64_t oldest = slot + 1 - p::PIPE_K - p::TAP_SPAN - 1;
  for (Feed& feed : feeds)
    while (!feed.stream.empty() && feed.stream.front().x + feed.stream.front().symbols <= oldest)
      feed.stream.pop_front();
  for (Port& port : port_list)
    if (!port.flips.empty())
      port.flips.erase(std::remove_if(port.flips.begin(), port.flips.end(),
                                      [&](const HistoryFlip& flip) { return flip.x < oldest; }),
                       port.flips.end());
  processed = slot;
}

std::vector<Launch> Engine::take_launches() {
  std::vector<Launch> done;
  std::vector<Launch> open;
  for (Launch& launch : launches) {
    if (launch.slot + static_cast<int64_t>(launch.bytes.size()) - 1 <= processed)
      done.push_back(std::move(launch));
    else
      open.push_back(std::move(launch));
  }
  launches = std::move(open);
  std::sort(done.begin(), done.end(), [](const Launch& a, const Launch& b) {
    return a.slot != b.slot ? a.slot < b.slot : a.port < b.port;
  });
  return done;
}

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
int64_t Engine::writer_words(const Feed& feed) const {
  int64_t words = feed.write_words;
  if (feed.writer == Feed::W_WRITING)
    words += (static_cast<int64_t>(feed.frame->size()) - p::PREAMBLE_SLOTS) / 8;
  return words;
}

// Addresses whose read returns a counter's low word and latches its high word
bool Engine::counter(uint16_t addr) {
  if (addr >= p::FEED_BASE && addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE) {
    const int offset = (addr - p::FEED_BASE) % p::FEED_STRIDE;
    return (offset >= p::FEED_GOOD && offset <= p::FEED_LATE_SUM_LO) || offset == p::FEED_ECC_FIXED ||
           offset == p::FEED_ECC_FATAL || (offset >= p::FEED_FIFO_FIXED && offset <= p::FEED_OCTETS_RELEASED);
  }
  if (addr >= p::PORT_BASE && addr < p::PORT_BASE + p::PORTS * p::PORT_STRIDE) {
    const int offset = (addr - p::PORT_BASE) % p::PORT_STRIDE;
    return offset == p::PORT_SENT || offset == p::PORT_PASSED || offset >= p::PORT_LAUNCH_ERRORS;
  }
  if (addr >= p::OCTETS_BASE && addr < p::OCTETS_BASE + p::PORTS * p::OCTETS_STRIDE)
    return (addr - p::OCTETS_BASE) % p::OCTETS_STRIDE == p::PORT_OCTETS_SENT;
  return false;
}

// The counter behind a counter address, with the events of its feed's
// queues applied up to the last slot run
uint64_t* Engine::counter_field(uint16_t addr) {
  if (!counter(addr)) return nullptr;
  if (addr < p::PORT_BASE) {
    Feed& feed = feeds[(addr - p::FEED_BASE) / p::FEED_STRIDE];
    while (!feed.ecc_events.empty() && feed.ecc_events.front().slot <= processed) {
      if (feed.ecc_events.front().fatal) ++feed.ecc_fatal; else ++feed.ecc_fixed;
      feed.ecc_events.pop_front();
    }
    while (!feed.desc_events.empty() && feed.desc_events.front().slot <= processed) {
      if (feed.desc_events.front().fatal) ++feed.desc_lost; else ++feed.desc_fixed;
      feed.desc_events.pop_front();
    }
    switch ((addr - p::FEED_BASE) % p::FEED_STRIDE) {
      case p::FEED_GOOD: return &feed.good;
      case p::FEED_FCS_BAD: return &feed.fcs_bad;
      case p::FEED_RUNT: return &feed.runt;
      case p::FEED_OVERSIZE: return &feed.oversize;
      case p::FEED_RX_ERROR: return &feed.rx_error;
      case p::FEED_CUT: return &feed.cut;
      case p::FEED_OVERFLOW: return &feed.overflow;
      case p::FEED_RELEASED: return &feed.released;
      case p::FEED_LATE: return &feed.late;
      case p::FEED_LATE_SUM_LO: return &feed.lateness_sum;
      case p::FEED_ECC_FIXED: return &feed.ecc_fixed;
      case p::FEED_ECC_FATAL: return &feed.ecc_fatal;
      case p::FEED_FIFO_FIXED: return &feed.fifo_fixed;
      case p::FEED_FIFO_LOST: return &feed.fifo_lost;
      case p::FEED_DESC_FIXED: return &feed.desc_fixed;
      case p::FEED_DESC_LOST: return &feed.desc_lost;
      case p::FEED_OCTETS_GOOD: return &feed.octets_good;
      default: return &feed.octets_released;
    }
  }
  if (addr >= p::OCTETS_BASE) return &port_list[(addr - p::OCTETS_BASE) / p::OCTETS_STRIDE].octets_sent;
  Port& port = port_list[(addr - p::PORT_BASE) / p::PORT_STRIDE];
  while (!port.launch_error_pending.empty() && port.launch_error_pending.front() <= processed) {
    ++port.launch_errors;
    port.launch_error_pending.pop_front();
  }
  switch ((addr - p::PORT_BASE) % p::PORT_STRIDE) {
    case p::PORT_SENT: return &port.sent;
    case p::PORT_PASSED: return &port.passed;
    case p::PORT_LAUNCH_ERRORS: return &port.launch_errors;
    case p::PORT_HISTORY_FIXED: return &port.history_fixed;
    default: return &port.history_fatal;
  }
}

// OCTETS_SENT counts each frame byte in the pin slot in which it leaves, so
// the bytes of the frame in progress that are still to leave come off.
uint64_t Engine::counter_value(uint16_t addr) {
  uint64_t* field = counter_field(addr);
  if (!field) return 0;
  uint64_t value = *field;
  if (addr >= p::OCTETS_BASE) {
    const Port& port = port_list[(addr - p::OCTETS_BASE) / p::OCTETS_STRIDE];
    if (port.busy_start != NEVER) {
      const int64_t first_unsent = std::max(processed + 1, port.busy_start + p::PREAMBLE_SLOTS);
      if (port.busy_end > first_unsent) value -= static_cast<uint64_t>(port.busy_end - first_unsent);
    }
  }
  return value;
}

// Every register is predicted. LINK_STATUS and MDIO_DATA need the PHYs,
// which the model polls only with Config::poll_phys.
bool Model::predictable(uint16_t) { return true; }

uint32_t Engine::read_register(uint16_t addr) {
  while (!register_writes.empty() && register_writes.front().slot <= processed) {
    registers[register_writes.front().addr] = register_writes.front().value;
    register_writes.pop_front();
  }
  if (addr >= SNAPSHOT_LOW && addr < SNAPSHOT_HIGH + 0x1000) return snapshot_word(addr);

  if (addr < p::FEED_BASE) {
    switch (addr) {
      case p::REG_ID: return static_cast<uint32_t>(p::DEVICE_ID);
      case p::REG_SLOT: return static_cast<uint32_t>(processed & ((int64_t{1} << config.slot_bits) - 1));
      case p::REG_SCRATCH:
      case p::REG_PHY_RESET:
      case p::REG_MDIO_CMD0:
      case p::REG_MDIO_CMD1:
        return registers[addr];
      case p::REG_LINK_STATUS0:
      case p::REG_LINK_STATUS1: {
        if (!config.poll_phys) return REGISTER_UNKNOWN;
        MdioBus& bus = mdio[addr == p::REG_LINK_STATUS1];
        while (!bus.link_events.empty() && bus.link_events.front().first <= processed) {
          bus.link_now = bus.link_events.front().second;
          bus.link_events.pop_front();
        }
        return bus.link_now;
      }
      case p::REG_STATUS: {
        // PLL lock is 1 in every slot the model runs, from slot 0 to LOCK falling
        const auto clear = std::upper_bound(status_clears.begin(), status_clears.end(), processed);
        const int64_t cleared = clear == status_clears.begin() ? NEVER : *(clear - 1);
        const auto error = launch_error_slots.upper_bound(processed);
        const int64_t error_last = error == launch_error_slots.begin() ? NEVER : *std::prev(error);
        return 1u | (clock_active(ingress[0], processed) ? 2u : 0u) | (clock_active(ingress[1], processed) ? 4u : 0u) |
               (error_last != NEVER && error_last >= cleared ? 8u : 0u);
      }
      case p::REG_MDIO_DATA0:
      case p::REG_MDIO_DATA1:
        if (!config.poll_phys) return REGISTER_UNKNOWN;
        return mdio_data(addr == p::REG_MDIO_DATA1, processed);
      case p::REG_HISTORY_INJECT: return history_arm.read(processed);
      case p::REG_INGRESS_INJECT: return ingress_arm.read(processed);
      case p::REG_DESC_INJECT: return desc_arm.read(processed);
      case p::REG_TAP_INJECT: return tap_arm.read(processed);
      case p::REG_SNAPSHOT: {
        uint32_t completed = 0;
        for (const Request& request : requests[SNAPSHOT]) completed += complete_slot(SNAPSHOT, request) <= processed;
        return (busy(SNAPSHOT) ? 1u : 0u) | (refused(SNAPSHOT) ? 2u : 0u) | ((completed & 3) << 2);
      }
      case p::REG_SNAPSHOT_SLOT:
        if (requests[SNAPSHOT].empty()) return 0;
        return static_cast<uint32_t>(requests[SNAPSHOT].back().take & ((int64_t{1} << config.slot_bits) - 1));
      case p::REG_COMMIT: return (busy(COMMIT) ? 1u : 0u) | (refused(COMMIT) ? 2u : 0u);
      case p::REG_COUNTER_HIGH: return counter_high;
      case p::REG_ECC_INJECT: {
        size_t index = 0;
        while (index < inject_writes.size() && inject_writes[index].first <= processed) ++index;
        if (index == 0) return 0;
        uint32_t value = inject_writes[index - 1].second;
        const int named = (value >> 1) & 1;
        if (feeds[named].consumed_write == index && feeds[named].consumed_slot + ECC_ARM_CLEAR <= processed)
          value &= ~1u;
        return value;
      }
      default: return 0;
    }
  }

  if (addr < p::FEED_BASE + p::FEEDS * p::FEED_STRIDE) {
    Feed& feed = feeds[(addr - p::FEED_BASE) / p::FEED_STRIDE];
    const int offset = (addr - p::FEED_BASE) % p::FEED_STRIDE;
    while (!feed.max_clears.empty() && feed.max_clears.front() <= processed) {
      feed.lateness_max = 0;
      feed.max_clears.pop_front();
    }
    apply_frees(feed, processed);
    if (counter(addr)) return static_cast<uint32_t>(counter_value(addr));
    switch (offset) {
      case p::FEED_HOLD: return static_cast<uint32_t>(hold_at(feed, processed));
      case p::FEED_LATE_SUM_HI: return feed.sum_high_latch;
      case p::FEED_LATE_MAX: return feed.lateness_max;
      case p::FEED_RING_USED: return static_cast<uint32_t>(writer_words(feed) - feed.freed_words) & 0x3FFF;
      case p::FEED_QUEUE: return static_cast<uint32_t>(feed.pushed - feed.started) & 0x7FF;
      default: return 0;
    }
  }

  if (addr >= p::PORT_BASE && addr < p::PORT_BASE + p::PORTS * p::PORT_STRIDE) {
    const int index = (addr - p::PORT_BASE) / p::PORT_STRIDE;
    const int offset = (addr - p::PORT_BASE) % p::PORT_STRIDE;
    const Port& port = port_list[index];
    switch (offset) {
      case p::PORT_CONFIG: return value_at(port.config_log, processed);
      case p::PORT_LINK_FORCE:
        return registers[addr];
      case p::PORT_STATE: {
        // The link bit is the port's input in this slot, which its rules see
        // CONFIG_SEEN_LAG slots later, and the other fields are pin slot state.
        int force = port.force;
        bool polled = port.polled;
        for (const PortInput& input : port.inputs) {
          if (input.slot > processed + p::CONFIG_SEEN_LAG) break;
          if (input.kind == IN_FORCE) force = static_cast<int>(input.value & 3);
          if (input.kind == IN_POLLED) polled = input.value != 0;
        }
        const bool link = force == 1 ? false : force == 2 ? true : polled;
        const bool sending = port.busy_start <= processed && processed < port.busy_end;
        return (link ? 1u : 0u) | (sending ? 2u : 0u) | (port.pending() && port.differs() ? 4u : 0u) |
               (static_cast<uint32_t>(port.active_feed) << 3) |
               (static_cast<uint32_t>(port.active_comp) << 8);
      }
      default: return counter(addr) ? static_cast<uint32_t>(counter_value(addr)) : 0;
    }
  }
  if (counter(addr)) return static_cast<uint32_t>(counter_value(addr));
  if (addr >= p::OCTETS_BASE && addr < p::OCTETS_BASE + p::PORTS * p::OCTETS_STRIDE &&
      (addr - p::OCTETS_BASE) % p::OCTETS_STRIDE == p::PORT_STAGE)
    return value_at(port_list[(addr - p::OCTETS_BASE) / p::OCTETS_STRIDE].stage_log, processed);
  return 0;
}

// ----------------------------------------------------------------------------
// Interface
// ----------------------------------------------------------------------------
struct Model::Impl : Engine {
  using Engine::Engine;
};

Model::Model(const Config& config) : impl_(std::make_unique<Impl>(config)) {}
Model::~Model() = default;

void Model::tx_origin(int64_t t_edge0, int64_t period_fs) {
  if (impl_->origin_set) throw ModelError("tx_origin() called twice");
  if (period_fs <= 0) throw ModelError("tx_origin: period must be positive");
  impl_->t0 = t_edge0;
  impl_->period = period_fs;
  impl_->origin_set = true;
}

void Model::rx_edge(int feed, int64_t t_rise, uint8_t byte, bool dv, bool er) {
  impl_->rx_edge(feed, t_rise, byte, dv, er);
}

void Model::host_write(int64_t t_last_sck_rise, uint16_t addr, uint32_t data) {
  impl_->host_write(t_last_sck_rise, addr, data);
}

void Model::link(int64_t slot, int port, bool up) {
  if (port < 0 || port >= p::PORTS) throw ModelError("link: port out of range");
  if (slot <= impl_->processed) throw ModelError("link: slot already run");
  if (impl_->config.poll_phys) throw ModelError("link: the model polls its PHYs");
  impl_->port_input(port, slot + p::CONFIG_SEEN_LAG, IN_POLLED, up ? 1 : 0);
}

void Model::run_until(int64_t slot) { impl_->run_until(slot); }
void Model::host_read(int64_t t_24th_sck_rise, uint16_t addr) { impl_->host_read(t_24th_sck_rise, addr); }

void Model::phy_link(int64_t t, int bus, int address, bool up) { impl_->phy_link(t, bus, address, up); }
void Model::phy_register(int64_t t, int bus, int address, int reg, uint16_t value) {
  impl_->phy_register(t, bus, address, reg, value);
}

std::vector<LinkChange> Model::take_link_changes() {
  std::vector<LinkChange> done;
  done.swap(impl_->link_changes);
  return done;
}

std::vector<ConfigChange> Model::take_config_changes() {
  std::vector<ConfigChange> done;
  std::vector<ConfigChange>& all = impl_->config_changes;
  std::stable_sort(all.begin(), all.end(), [](const ConfigChange& a, const ConfigChange& b) { return a.slot < b.slot; });
  auto final_end = std::find_if(all.begin(), all.end(),
                                [&](const ConfigChange& change) { return change.slot > impl_->processed; });
  done.assign(all.begin(), final_end);
  all.erase(all.begin(), final_end);
  return done;
}

std::vector<RegisterRead> Model::take_reads() {
  std::vector<RegisterRead> done;
  done.swap(impl_->reads_done);
  return done;
}
std::vector<Launch> Model::take_launches() { return impl_->take_launches(); }
uint32_t Model::read_register(uint16_t addr) { return impl_->read_register(addr); }
int64_t Model::slot_of(int64_t t) const { return impl_->slot_of(t); }
int64_t Model::processed_slot() const { return impl_->processed; }

std::vector<std::pair<int64_t, int64_t>> Model::ingress_reset_intervals(int feed) const {
  std::vector<std::pair<int64_t, int64_t>> intervals;
  for (const ResetEvent& event : impl_->ingress[feed].events) {
    if (event.asserted) intervals.push_back({event.slot, INT64_MAX});
    else if (!intervals.empty()) intervals.back().second = event.slot;
  }
  return intervals;
}

int64_t Model::next_change(int index) const {
  const Port& port = impl_->port_list.at(static_cast<size_t>(index));
  if (!port.differs() || port.raise()) return INT64_MIN;
  return std::max({port.busy_end + 1, port.last_change + 3, impl_->processed + 1});
}

uint32_t Model::settle_holds(int index) const { return impl_->port_list.at(static_cast<size_t>(index)).held; }

const std::vector<int64_t>& Model::release_slots(int feed) const { return impl_->feeds[feed].releases; }

void Model::preset_counter(uint16_t addr, uint64_t value) {
  uint64_t* field = impl_->counter_field(addr);
  if (!field) throw ModelError("preset_counter: not a counter address");
  *field += value - impl_->counter_value(addr);
}

}  // namespace mdr
