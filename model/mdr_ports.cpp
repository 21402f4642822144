// ============================================================================
// mdr_ports.cpp
// Egress tap and transmit gating rules
// ============================================================================

#include <algorithm>

#include "mdr_engine.h"

namespace mdr {

namespace {

constexpr int64_t TAP_OFFSET = p::PIPE_K + p::TAP_SPAN;

bool before_x(int64_t x, const StreamFrame& frame) { return x < frame.x; }
bool frame_before(const StreamFrame& frame, int64_t x) { return frame.x < x; }

// Suppression window after the tap moves back by `fall` slots in slot n (a
// negative fall moves it forward)
void shift_window(Port& port, int64_t n, int64_t fall) {
  if (fall > 0) port.window_end = std::max(port.window_end, n) + fall;
  else if (fall < 0) port.window_end = port.window_end > n - fall ? port.window_end + fall : NEVER;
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

void Engine::notify_ports(int feed, const StreamFrame& frame) {
  for (Port& port : port_list) {
    int64_t candidate = FOREVER;
    if (port.enable && port.link && port.active_feed == feed)
      candidate = frame.x + TAP_OFFSET - port.active_comp;
    if (!port.scheduled && port.pending() && port.active_feed == feed &&
        frame.gap >= p::GAP_SLOTS + port.comp - port.active_comp)
      candidate = std::min(candidate, frame.x + p::FANOUT_STAGES);
    port.next_event = std::min(port.next_event, candidate);
  }
}

// ----------------------------------------------------------------------------
// Port rules for one pin slot
// ----------------------------------------------------------------------------
// Every rule is stated for the pin slot n of the symbol concerned. The tap
// symbol in slot n is the active feed's stream symbol x = n - PIPE_K - 255 + c.
// Stream symbol x reaches the port input in slot x + FANOUT_STAGES.
//
// The port is busy in slots busy_start..busy_end, busy_end being the first
// idle output slot after a frame, and applies no change while busy. A
// change seen while busy is applied in slot busy_end + 1.
//
// The suppression window is kept as its end slot, and always ends where the
// tap passes the last stream symbol already output. Any change of c on the
// same feed, by rule 3a, 3c or 3d, adds the fall to what is left of it or
// takes the rise off it. A change of feed clears it. Rule 3a is included so
// that a port disabled and enabled again inside the window cannot send a
// frame twice.
//
// A pending rise is scheduled in the slot in which a stream sof reaches the
// port input with at least 12 + D idle stream symbols before it, while the
// rise is pending. The jump takes effect in the slot in which the new tap
// reads that sof. Any change of the seen enable, feed, compensation or link
// cancels a scheduled jump, and the search starts again from that slot.
void Engine::port_step(Port& port, int64_t n) {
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
    }
    port.inputs.pop_front();
  }
  port.link = port.force == 1 ? false : port.force == 2 ? true : port.polled;
  if (port.enable != old_enable || port.feed != old_feed || port.comp != old_comp ||
      port.link != old_link) {
    port.scheduled = false;
    if (n <= port.busy_end) port.rules_due = true;
  }

  if (n > port.busy_end) {
    port.rules_due = false;
    bool landed = false;

    // Changes. The port counts as closed when it is closed now or was in
    // the slot before, so one write that enables a port and raises its c
    // loads at once.
    const bool closed = !port.enable || !port.link || !old_enable || !old_link;
    if (closed) {
      if (port.feed == port.active_feed) {
        shift_window(port, n, port.active_comp - port.comp);
      } else {
        port.window_end = NEVER;
        landed = true;
      }
      port.active_feed = port.feed;
      port.active_comp = port.comp;
    } else if (port.feed != port.active_feed) {
      port.active_feed = port.feed;
      port.active_comp = port.comp;
      port.window_end = NEVER;
      landed = true;
    } else if (port.comp < port.active_comp) {
      shift_window(port, n, port.active_comp - port.comp);
      port.active_comp = port.comp;
    } else if (port.comp > port.active_comp && port.scheduled && n == port.jump_slot) {
      shift_window(port, n, port.active_comp - port.comp);
      port.active_comp = port.comp;
      port.scheduled = false;
    }

    // Tap symbol
    const StreamFrame* frame = nullptr;
    const TapKind kind = lookup(port.active_feed, n - TAP_OFFSET + port.active_comp, &frame);
    if (kind == TAP_SOF) {
      if (n >= port.window_end && port.enable && port.link) {
        if (n - port.busy_end >= p::GAP_SLOTS) {
          port.busy_start = n;
          port.busy_end = n + frame->symbols;
          ++port.sent;
          launches.push_back(Launch{port.index, n, std::vector<uint8_t>(frame->wire->begin(),
                                                                         frame->wire->begin() + frame->symbols)});
        } else {
          ++port.passed;
        }
      }
    } else if (kind == TAP_BODY && landed && port.enable && port.link) {
      ++port.passed;
    }
  } else if (port.scheduled && n >= port.jump_slot) {
    throw ModelError("internal: scheduled compensation rise met a busy port");
  }

  // Gap search for a pending rise
  if (!port.scheduled && port.pending()) {
    const StreamFrame* frame = nullptr;
    const int64_t x = n - p::FANOUT_STAGES;
    if (lookup(port.active_feed, x, &frame) == TAP_SOF &&
        frame->gap >= p::GAP_SLOTS + port.comp - port.active_comp) {
      port.scheduled = true;
      port.jump_slot = x + TAP_OFFSET - port.comp;
    }
  }
}

// ----------------------------------------------------------------------------
// Event scheduling
// ----------------------------------------------------------------------------
// A port only acts in a slot that holds one of these events, so the slots
// between them are skipped. The per-slot engine steps every slot instead.
int64_t Engine::port_next_event(const Port& port) const {
  int64_t event = FOREVER;
  if (!port.inputs.empty()) event = port.inputs.front().slot;
  if (port.rules_due) event = std::min(event, port.busy_end + 1);
  if (port.scheduled) event = std::min(event, port.jump_slot);

  const std::deque<StreamFrame>& stream = feeds[port.active_feed].stream;
  if (port.enable && port.link) {
    const int64_t from = std::max(port.next, port.busy_end + 1);
    const int64_t offset = TAP_OFFSET - port.active_comp;
    auto sof = std::lower_bound(stream.begin(), stream.end(), from - offset, frame_before);
    if (sof != stream.end()) event = std::min(event, sof->x + offset);
  }
  if (!port.scheduled && port.pending()) {
    const int64_t need = p::GAP_SLOTS + port.comp - port.active_comp;
    auto sof = std::lower_bound(stream.begin(), stream.end(), port.next - p::FANOUT_STAGES, frame_before);
    for (; sof != stream.end(); ++sof) {
      if (sof->gap >= need) {
        event = std::min(event, sof->x + p::FANOUT_STAGES);
        break;
      }
    }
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
