// ============================================================================
// mdr_ports.cpp
// Egress tap and transmit gating rules
// ============================================================================

#include <algorithm>

#include "mdr_engine.h"

namespace mdr {

namespace {

constexpr int64_t TAP_OFFSET = p::PIPE_K + p::TAP_SPAN;

// A rise takes a gap whose closing sof reached the port input up to this many
// slots before the episode began, because the gap watch at the input runs
// ahead of the tap stage that decides the rise.
constexpr int64_t RISE_LOOK_BACK = 7;

// Slots after a load or jump in which the port takes no other change
constexpr int64_t SETTLE_SLOTS = 4;

// The offset's removal is pending from this many slots after the first
// frame started with it
constexpr int64_t OFFSET_RETURN_LAG = 6;

bool before_x(int64_t x, const StreamFrame& frame) { return x < frame.x; }
bool frame_before(const StreamFrame& frame, int64_t x) { return frame.x < x; }

// Stream slot that the tap reads in pin slot n
int64_t tap_of(const Port& port, int64_t n) { return n - TAP_OFFSET + port.active_comp - port.offset; }

// The port has dealt with the tap symbols of pin slots up to n while open
void deal(Port& port, int64_t n) { port.frontier = std::max(port.frontier, tap_of(port, n) + 1); }

// Tap symbols before the frontier are suppressed, except those of the last
// closed stretch
bool suppressed(const Port& port, int64_t x) {
  const bool closed_stretch = port.stretch_valid && port.stretch_start <= x && x < port.stretch_end;
  return x < port.frontier && !closed_stretch;
}

}  // namespace

// ----------------------------------------------------------------------------
// Stream access
// ----------------------------------------------------------------------------
Engine::TapKind Engine::lookup(int feed, int64_t x, const StreamFrame** frame) const {
  const std::deque<StreamFrame>& stream = feeds[feed].stream;
  auto after = std::upper_bound(stream.begin(), stream.end(), x, before_x);
  if (after == stream.begin()) return TAP_IDLE;
  const StreamFrame& candidate = *(after - 1);
  if (x >= candidate.x + candidate.symbols) return TAP_IDLE;
  *frame = &candidate;
  return x == candidate.x ? TAP_SOF : TAP_BODY;
}

// ----------------------------------------------------------------------------
// Inputs
// ----------------------------------------------------------------------------
void Engine::port_input(int index, int64_t slot, InputKind kind, uint32_t value) {
  Port& port = port_list[index];
  auto position = port.inputs.end();
  while (position != port.inputs.begin() && (position - 1)->slot > slot) --position;
  port.inputs.insert(position, {slot, kind, value});
  port.next_event = std::min(port.next_event, slot);
}

// HISTORY_INJECT is taken by the first sof of its feed that reaches the named
// port's input in or after the commit slot, and flips the history word of
// symbol k of that frame. The outcome of a word depends on its flips alone.
void Engine::notify_ports(int feed, const StreamFrame& frame) {
  const int64_t input = frame.x + p::FANOUT_STAGES;
  if (ArmRegister::Write* arm = history_arm.pending(input); arm && static_cast<int>((arm->value >> 6) & 1) == feed) {
    arm->taken = input;
    Port& port = port_list[(arm->value >> 1) & 31];
    const int64_t x = frame.x + ((arm->value >> 7) & 0x7FF);
    const uint64_t mask =
        HISTORY_CODE.flips((arm->value >> 18) & 31, (arm->value >> 23) & 31, (arm->value >> 28) & 1);
    auto same = std::find_if(port.flips.begin(), port.flips.end(),
                             [&](const HistoryFlip& flip) { return flip.feed == feed && flip.x == x; });
    if (same == port.flips.end()) same = port.flips.insert(port.flips.end(), {feed, x, 0, Outcome::CLEAN});
    same->mask ^= mask;
    same->outcome = HISTORY_CODE.decode(same->mask).outcome;
    if (port.active_feed == feed) port.next_event = std::min(port.next_event, x + TAP_OFFSET - port.active_comp);
  }

  for (Port& port : port_list) {
    int64_t candidate = FOREVER;
    if (port.open() && port.active_feed == feed)
      candidate = frame.x + TAP_OFFSET - port.active_comp + port.offset;
    if (!port.scheduled && port.pending() && port.active_feed == feed && frame.gap >= p::GAP_SLOTS + port.rise_slots())
      candidate = std::min(candidate, std::max(frame.x + p::FANOUT_STAGES, port.search_from));
    port.next_event = std::min(port.next_event, candidate);
  }
}

// ----------------------------------------------------------------------------
// Port rules for one pin slot
// ----------------------------------------------------------------------------
// Every rule is stated for the pin slot n of the symbol concerned. The tap
// symbol in slot n is the active feed's stream symbol
// x = n - PIPE_K - 255 + c - o, o being the TAP_INJECT offset. Stream symbol
// x reaches the port input in slot x + FANOUT_STAGES.
//
// The port is busy in slots busy_start..busy_end, busy_end being the first
// idle output slot after a frame, and loads nothing while busy. A load seen
// while busy is applied in slot busy_end + 1.
//
// Settle rule: no load or jump is taken in the four slots after another one,
// and a rise is not pending in them either. A change held back this way is
// taken in the fifth slot, or after the frame end if the port is busy then,
// by its class in that slot. Setting the offset is a load of the active
// settings, and removing it is a jump. A load, the offset set included, is
// also held while the tap read of slot n - 4 or n - 5 was uncorrectable.
//
// The suppression window is kept as its frontier, the stream slot after the
// last one tapped while the port was open, and the last closed stretch, from
// the frontier as the port closed to the first symbol tapped as it opened
// again. Tap symbols before the frontier and outside the stretch are
// suppressed. A change of c on the same feed leaves both in place, so a fall
// adds to what is left of the window and a rise takes from it. A change of
// feed clears the window, and starts a new stretch at the new tap if the port
// is closed. The state is brought up to date lazily, because it is constant
// between the slots that are stepped.
//
// A rise is pending in every settled slot in which the port is open now and
// in the slot before, on the active feed, with a higher c. A run of pending
// slots with one view is an episode. The jump is scheduled at the first sof
// with at least 12 + D idle stream symbols before it that reaches the port
// input no earlier than five slots before the episode began, and it takes
// effect in the slot in which the new tap reads that sof. Any change of the
// seen enable, feed, compensation or link ends the episode, and so does any
// load or jump.
//
// The TAP_INJECT offset is removed by the same machinery as a rise of one
// slot, pending in every settled slot from five slots after the first frame
// started with it while the view equals the active settings. Its removal
// is pending whether the port is open or not, and STATE.pending does not
// show it.
//
// An uncorrectable history entry is rebuilt from the one read in the slot
// before, which gives its en and sof exactly. In the first slot after a load
// it is taken as idle, and after a jump as the sof the jump landed on.
void Engine::port_step(Port& port, int64_t n) {
  // Counters as of slot n - 1, for a snapshot latched in this slot
  uint64_t launch_errors = port.launch_errors;
  for (int64_t slot : port.launch_error_pending) launch_errors += slot < n;
  uint64_t octets = port.octets_sent;
  if (port.busy_start != NEVER) {
    const int64_t first_unsent = std::max(n, port.busy_start + p::PREAMBLE_SLOTS);
    if (port.busy_end > first_unsent) octets -= static_cast<uint64_t>(port.busy_end - first_unsent);
  }
  port.before = {port.sent, port.passed, launch_errors, port.history_fixed, port.history_fatal, octets};

  const bool old_open = port.open();
  if (old_open && port.dealt_until < n - 1) deal(port, n - 1);
  const bool old_enable = port.enable;
  const int old_feed = port.feed;
  const int old_comp = port.comp;
  const bool old_link = port.link;
  while (!port.inputs.empty() && port.inputs.front().slot <= n) {
    const PortInput& input = port.inputs.front();
    switch (input.kind) {
      case IN_CONFIG:
        port.enable = input.value & 1;
        port.feed = (input.value >> 1) & 1;
        port.comp = (input.value >> 8) & 0xFF;
        break;
      case IN_FORCE: port.force = static_cast<int>(input.value & 3); break;
      case IN_POLLED: port.polled = input.value != 0; break;
      case IN_TAP: break;
    }
    port.inputs.pop_front();
  }
  port.link = port.force == 1 ? false : port.force == 2 ? true : port.polled;
  const bool seen_change = port.enable != old_enable || port.feed != old_feed || port.comp != old_comp ||
                           port.link != old_link;
  if (seen_change) {
    port.scheduled = false;
    port.episode = NEVER;
  }

  // Closing starts the closed stretch at the frontier
  if (old_open && !port.open()) {
    port.stretch_valid = true;
    port.stretch_start = port.frontier;
    port.stretch_end = FOREVER;
  }

  // The port counts as closed when it is closed now or was in the slot
  // before, so one write that enables a port and raises its c loads at once.
  const bool closed = !port.open() || !old_open;
  const bool settled = n > port.last_change + SETTLE_SLOTS;
  const bool behind_bad_entry = settled && load_held(port, n);
  if (seen_change && !settled && port.differs()) ++port.held;
  bool jumped = false;
  bool loaded = false;
  bool landed = false;

  // Changes
  if (n > port.busy_end) {
    const int prior_feed = port.active_feed;
    const int prior_comp = port.active_comp;
    if (!settled) {
      // Settle rule: nothing is taken
    } else if (port.scheduled && n == port.jump_slot) {
      if (port.differs())
        port.active_comp = port.comp;
      else
        port.offset = 0;
      port.scheduled = false;
      jumped = true;
    } else if (behind_bad_entry) {
      // Load held behind an uncorrectable entry
    } else if (closed || port.feed != port.active_feed || port.comp < port.active_comp) {
      if (port.feed != port.active_feed) {
        port.frontier = NEVER;
        landed = true;
      }
      port.active_feed = port.feed;
      port.active_comp = port.comp;
    }
    loaded = !jumped && (port.active_feed != prior_feed || port.active_comp != prior_comp);
    if (settled && !behind_bad_entry && !jumped && !loaded && !port.differs() && offset_set(port, n)) loaded = true;
    if (loaded || jumped) port.last_change = n;
    if (loaded) port.last_load = n;
    if (jumped) port.last_jump = n;
    if (landed) {
      port.stretch_valid = !port.open();
      port.stretch_start = tap_of(port, n);
      port.stretch_end = FOREVER;
    }
  } else if (port.scheduled && n >= port.jump_slot) {
    throw ModelError("internal: scheduled compensation rise met a busy port");
  }

  // Opening ends the closed stretch
  if (!old_open && port.open() && port.stretch_end == FOREVER) port.stretch_end = tap_of(port, n);

  // History word of the tap
  const StreamFrame* frame = nullptr;
  const int64_t x = tap_of(port, n);
  TapKind kind = lookup(port.active_feed, x, &frame);
  if (const HistoryFlip* flip = history_flip(port, x); flip && n >= FIRST_RULE_SLOT) {
    if (flip->outcome == Outcome::CORRECTED) {
      ++port.history_fixed;
    } else {
      ++port.history_fatal;
      auto fatal = [&](int64_t at) {
        const HistoryFlip* other = history_flip(port, at);
        return other && other->outcome == Outcome::UNCORRECTABLE;
      };
      if (loaded)
        kind = TAP_IDLE;
      else if (!jumped && fatal(x - 1) && (port.last_change == n - 1 || fatal(x - 2)))
        throw ModelError("history entry rebuilt from an entry that was itself rebuilt");
    }
  }

  // Epochs. A change of feed counts as the port's event for both requests,
  // ahead of any event in its slot.
  if (landed) {
    request_done(SNAPSHOT, port.index, n);
    request_done(COMMIT, port.index, n);
  }
  const HistoryFlip* word = history_flip(port, x);
  const bool unreadable = word && word->outcome == Outcome::UNCORRECTABLE;
  if (n >= FIRST_RULE_SLOT && kind != TAP_BODY && !unreadable) take_epochs(port, n, x);

  // Start or pass a frame
  if (n > port.busy_end) {
    if (kind == TAP_SOF) {
      if (!suppressed(port, x) && port.open()) {
        if (n - port.busy_end >= p::GAP_SLOTS)
          launches.push_back(launch_frame(port, n, *frame));
        else
          ++port.passed;
      }
    } else if (kind == TAP_BODY && landed && port.open()) {
      ++port.passed;
    }
  }
  if (port.open()) deal(port, n);
  port.dealt_until = n;

  // Pending rise and its gap search
  const bool rising = !closed && port.raise();
  const bool returning = port.returning() && n >= port.offset_return;
  if (!jumped && !loaded && settled && (rising || returning)) {
    if (port.episode == NEVER) {
      port.episode = n;
      port.search_from = n - RISE_LOOK_BACK;
    }
  } else {
    port.episode = NEVER;
    port.scheduled = false;
  }
  if (port.pending() && !port.scheduled) {
    const std::deque<StreamFrame>& stream = feeds[port.active_feed].stream;
    const int64_t need = p::GAP_SLOTS + port.rise_slots();
    auto sof = std::lower_bound(stream.begin(), stream.end(), port.search_from - p::FANOUT_STAGES, frame_before);
    for (; sof != stream.end() && sof->x + p::FANOUT_STAGES <= n; ++sof) {
      if (sof->gap >= need) {
        port.scheduled = true;
        port.jump_slot = sof->x + TAP_OFFSET - port.comp + (returning ? 0 : port.offset);
        break;
      }
    }
    port.search_from = n + 1;
  }
}

// ----------------------------------------------------------------------------
// Epoch symbols
// ----------------------------------------------------------------------------
// An idle or sof tap symbol that is not uncorrectable is an epoch symbol.
// The first one that carries the epoch of the last request taken gives the
// port's event in pin slot n. The ports compare modulo 4, which is exact
// while the epoch at the tap lies between that request's less two and its
// own.
void Engine::take_epochs(Port& port, int64_t n, int64_t x) {
  for (int kind = 0; kind < 2; ++kind) {
    const std::vector<int64_t>& advances = feeds[port.active_feed].advances[kind];
    const size_t epoch = static_cast<size_t>(std::upper_bound(advances.begin(), advances.end(), x) - advances.begin());
    const size_t target = requests[kind].size();
    if (epoch > target || epoch + 2 < target) throw ModelError("tap epoch outside the range of the target");
    if (epoch != target || port.met[kind] == target) continue;
    port.met[kind] = target;
    epoch_event(port, kind, n);
  }
}

// No port can read an advance in the slots in which the register file
// ignores its events
void Engine::epoch_event(Port& port, int kind, int64_t n) {
  if (n <= requests[kind].back().take + p::EVENT_HOLD) throw ModelError("port event inside the event hold");
  if (request_done(kind, port.index, n) && kind == COMMIT) commit_apply(port, n);
}

// ----------------------------------------------------------------------------
// TAP_INJECT offset
// ----------------------------------------------------------------------------
// The arm sets o to 1 by a load of the active settings at the first load
// point at least CONFIG_SEEN_LAG slots after its commit in which o is 0 and
// no other load or rise is due. An arm written while o is 1 waits for the
// removal.
bool Engine::offset_set(Port& port, int64_t n) {
  if (port.offset) return false;
  ArmRegister::Write* arm = tap_arm.pending(n - p::CONFIG_SEEN_LAG);
  if (!arm || static_cast<int>((arm->value >> 1) & 31) != port.index) return false;
  arm->taken = n;
  port.offset = 1;
  port.offset_return = FOREVER;
  return true;
}

const HistoryFlip* Engine::history_flip(const Port& port, int64_t x) const {
  for (const HistoryFlip& flip : port.flips)
    if (flip.x == x && flip.feed == port.active_feed && flip.outcome != Outcome::CLEAN) return &flip;
  return nullptr;
}

// The tap stage of pin slot n sees the entries of n - 5 and n - 4 in the
// rule and check stages, and takes no load while either is uncorrectable,
// because the look-ahead bits that tell whether n - 1 sends are then not
// known. The tap has not moved since n - 5 in a settled slot.
bool Engine::load_held(const Port& port, int64_t n) const {
  for (int64_t read = n - 5; read <= n - 4; ++read) {
    const HistoryFlip* flip = read >= FIRST_RULE_SLOT ? history_flip(port, tap_of(port, read)) : nullptr;
    if (flip && flip->outcome == Outcome::UNCORRECTABLE) return true;
  }
  return false;
}

// First slot from n on in which a load is not held
int64_t Engine::load_slot(const Port& port, int64_t n) const {
  while (load_held(port, n)) ++n;
  return n;
}

// The audit compares (n + c) mod 1024 with the release tag that the playout
// put in symbols 1 and 2, unless either was uncorrectable. A frame byte from
// an uncorrectable entry goes out raw, and the last byte is flipped in bit 0,
// or in bits 0 to 2 when it is the uncorrectable one.
Launch Engine::launch_frame(Port& port, int64_t n, const StreamFrame& frame) {
  port.busy_start = n;
  port.busy_end = n + frame.symbols;
  enable_after_start(port, n, port.busy_end);
  ++port.sent;
  port.octets_sent += static_cast<uint64_t>(frame.symbols - p::PREAMBLE_SLOTS);
  if (port.offset && port.offset_return == FOREVER) port.offset_return = n + OFFSET_RETURN_LAG;
  Launch launch{port.index, n, std::vector<uint8_t>(frame.wire->begin(), frame.wire->begin() + frame.symbols)};

  auto fatal = [&](int64_t x) {
    const HistoryFlip* flip = history_flip(port, x);
    return flip && flip->outcome == Outcome::UNCORRECTABLE;
  };
  if (!fatal(frame.x + 1) && !fatal(frame.x + 2) && ((n + port.active_comp) & 1023) != ((frame.x + TAP_OFFSET) & 1023)) {
    port.launch_error_pending.push_back(n + LAUNCH_ERROR_LAG);
    launch_error_slots.insert(n + LAUNCH_ERROR_LAG);
  }

  bool bad = false, last_bad = false;
  for (const HistoryFlip& flip : port.flips) {
    const int64_t k = flip.x - frame.x;
    if (flip.feed != port.active_feed || flip.outcome != Outcome::UNCORRECTABLE || k < p::PREAMBLE_SLOTS ||
        k >= frame.symbols)
      continue;
    launch.bytes[k] ^= static_cast<uint8_t>(HISTORY_CODE.raw_data(flip.mask));
    bad = true;
    last_bad = last_bad || k == frame.symbols - 1;
  }
  if (bad) launch.bytes[frame.symbols - 1] ^= last_bad ? 0x07 : 0x01;
  return launch;
}

// ----------------------------------------------------------------------------
// Event scheduling
// ----------------------------------------------------------------------------
// A port only acts in a slot that holds one of these events, so the slots
// between them are skipped. The per-slot engine steps every slot instead.
int64_t Engine::port_next_event(const Port& port) const {
  int64_t event = FOREVER;
  if (!port.inputs.empty()) event = port.inputs.front().slot;
  if (port.scheduled) event = std::min(event, port.jump_slot);

  // A change held back by a frame or by the settle rule, or an episode to begin
  const int64_t settle = port.last_change + SETTLE_SLOTS + 1;
  if (port.differs()) {
    if (!port.raise())
      event = std::min(event, load_slot(port, std::max({port.next, port.busy_end + 1, settle})));
    else if (!port.pending())
      event = std::min(event, std::max(port.next, settle));
  } else if (port.returning() && !port.pending() && port.offset_return != FOREVER) {
    event = std::min(event, std::max({port.next, settle, port.offset_return}));
  }

  const std::deque<StreamFrame>& stream = feeds[port.active_feed].stream;
  if (port.open()) {
    const int64_t from = std::max(port.next, port.busy_end + 1);
    const int64_t offset = TAP_OFFSET - port.active_comp + port.offset;
    auto sof = std::lower_bound(stream.begin(), stream.end(), from - offset, frame_before);
    if (sof != stream.end()) event = std::min(event, sof->x + offset);
  }
  if (!port.scheduled && port.pending()) {
    const int64_t need = p::GAP_SLOTS + port.rise_slots();
    const int64_t from = std::max(port.next, port.search_from);
    auto sof = std::lower_bound(stream.begin(), stream.end(), from - p::FANOUT_STAGES, frame_before);
    for (; sof != stream.end(); ++sof) {
      if (sof->gap >= need) {
        event = std::min(event, sof->x + p::FANOUT_STAGES);
        break;
      }
    }
  }

  // The first epoch symbol that carries the epoch of the last request, at
  // the tap or at the feed's advance for that request
  {
    const int f = port.active_feed;
    const int64_t from = std::max(port.next, FIRST_RULE_SLOT);
    const int64_t offset = TAP_OFFSET - port.active_comp + port.offset;
    int64_t target = FOREVER;
    for (int kind = 0; kind < 2; ++kind) {
      const std::vector<int64_t>& advances = feeds[f].advances[kind];
      const size_t count = requests[kind].size();
      if (port.met[kind] == count || advances.size() < count) continue;
      target = std::min(target, std::max(from - offset, advances[count - 1]));
    }
    if (target != FOREVER) {
      const StreamFrame* frame = nullptr;
      if (lookup(f, target, &frame) == TAP_BODY) target = frame->x + frame->symbols;
      event = std::min(event, target + offset);
    }
  }

  // Tap reads of flipped history words
  for (const HistoryFlip& flip : port.flips) {
    const int64_t read = flip.x + TAP_OFFSET - port.active_comp + port.offset;
    if (flip.feed == port.active_feed && read >= port.next) event = std::min(event, read);
  }

  // Offset set, at a load point with nothing else due
  if (port.offset == 0 && !port.differs()) {
    const int64_t point = load_slot(port, std::max({port.next, port.busy_end + 1, settle}));
    const ArmRegister::Write* arm = tap_arm.latest(point - p::CONFIG_SEEN_LAG);
    if (arm && (arm->value & 1) && arm->taken > point && static_cast<int>((arm->value >> 1) & 31) == port.index)
      event = std::min(event, point);
  }
  return event;
}

void Engine::advance_ports(int64_t slot) {
  for (Port& port : port_list) {
    if (config.per_slot_ports) {
      for (int64_t n = port.next; n <= slot; ++n) port_step(port, n);
      port.next = slot + 1;
      continue;
    }
    if (port.next_event > slot) {
      port.next = slot + 1;
      continue;
    }
    for (;;) {
      const int64_t event = port_next_event(port);
      if (event > slot) break;
      port_step(port, event);
      port.next = event + 1;
    }
    port.next = slot + 1;
    port.next_event = port_next_event(port);
  }
}

}  // namespace mdr
