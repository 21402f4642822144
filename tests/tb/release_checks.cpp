// ============================================================================
// release_checks.cpp
// Snapshot equality and commit alignment checks
// ============================================================================

#include "release_checks.h"

#include <algorithm>
#include <functional>
#include <stdexcept>
#include <tuple>

namespace tb {

namespace {

constexpr int MAX_POLLS = 60;
constexpr int64_t STABLE_BEFORE = 1200;

// A committed fall of up to 255 slots opens the port that much after its
// point, and the scoreboard's settings take CONFIG_SEEN_LAG more
constexpr int64_t COMMIT_SETTLED = COMPLETION_BOUND + 256 + 32;
constexpr int64_t COMMIT_JUDGE_AFTER = 6000;
constexpr int64_t LINK_MARGIN = 300;
constexpr int64_t EDGE_MARGIN = 2;
constexpr int STREAM_DELAY = 255 + PIPE_K;
constexpr int64_t GAP_SLOTS = TB_GAP_SLOTS;

bool link_up(const PortSetting& setting) {
  if (setting.force == 1) return false;
  if (setting.force == 2) return true;
  return setting.mdio_link;
}

std::string port_text(int port) { return "port " + std::to_string(port); }

}  // namespace

// ----------------------------------------------------------------------------
// Power-on intervals
// ----------------------------------------------------------------------------
void ReleaseChecks::power_on(int64_t origin_time) {
  intervals_.push_back(Interval{origin_time, INT64_MAX});
  snapshot_request_ = INT64_MIN;
  commit_request_ = INT64_MIN;
  config_.fill(0);
  staged_.fill(0);
  is_staged_.fill(false);
  settles_.clear();
}

void ReleaseChecks::power_off(int64_t t) { intervals_.back().end = t; }

// ----------------------------------------------------------------------------
// Register writes as the design takes them
// ----------------------------------------------------------------------------
void ReleaseChecks::host_write(int64_t commit_slot, uint16_t address, uint32_t data) {
  const int interval = static_cast<int>(intervals_.size()) - 1;
  Commit* last = nullptr;
  if (!commits_.empty() && commits_.back().interval == interval) last = &commits_.back();
  auto committing = [&](int port) -> PortChange* {
    if (!last || commit_slot >= last->slot + COMPLETION_BOUND) return nullptr;
    for (PortChange& change : last->ports)
      if (change.port == port) return &change;
    return nullptr;
  };

  if (address == reg::SNAPSHOT && (data & 1)) {
    snapshot_request_ = commit_slot;
  } else if (address == reg::COMMIT && (data & 1)) {
    commit_request_ = commit_slot;
    commit_taken(commit_slot);
  } else if (address >= 0x0200 && address < 0x0300 && (address - 0x0200) % 8 == reg::CONFIG) {
    int port = (address - 0x0200) / 8;
    config_[port] = data & 0xFF03u;
    if (PortChange* change = committing(port)) {
      change->excluded = true;
      change->why = "a direct CONFIG write in slot " + std::to_string(commit_slot) + " before its point";
    } else if (last) {
      for (PortChange& change : last->ports)
        if (change.port == port) change.rewritten = std::min(change.rewritten, commit_slot);
    }
  } else if (address >= 0x0300 && address < 0x0380 && address % 4 == 0) {
    int port = (address - 0x0300) / 4;
    staged_[port] = data & 0xFF03u;
    is_staged_[port] = true;
    if (PortChange* change = committing(port)) {
      change->excluded = true;
      change->why = "a STAGE write in slot " + std::to_string(commit_slot) + " while it commits";
    }
  }
}

// ----------------------------------------------------------------------------
// Launches at the pins
// ----------------------------------------------------------------------------
void ReleaseChecks::launch(const Launch& launch) {
  constexpr size_t PREAMBLE = 8;
  if (launch.bytes.size() < PREAMBLE + 19) return;
  const uint8_t* frame = launch.bytes.data() + PREAMBLE;
  if (frame[12] != 0x88 || frame[13] != 0xB5 || frame[14] > 1) return;
  uint32_t seq = (uint32_t(frame[15]) << 24) | (uint32_t(frame[16]) << 16) | (uint32_t(frame[17]) << 8) |
                 frame[18];
  launches_[launch.port].push_back(LaunchEntry{static_cast<int>(intervals_.size()) - 1, launch.slot,
                                               launch.slot + static_cast<int64_t>(launch.bytes.size()) - 1,
                                               frame[14], seq});
}

void ReleaseChecks::slot(int64_t slot) {
  for (size_t i = 0; i < settles_.size();) {
    if (settles_[i].slot > slot) {
      i++;
      continue;
    }
    board_.commit_setting(settles_[i].slot, settles_[i].port, settles_[i].value, false);
    settles_.erase(settles_.begin() + static_cast<long>(i));
  }
}

// ----------------------------------------------------------------------------
// Scenario verbs
// ----------------------------------------------------------------------------
std::vector<int> ReleaseChecks::port_range(const std::string& text, const Action& action) const {
  std::vector<int> ports;
  size_t start = 0;
  while (start <= text.size()) {
    size_t comma = text.find(',', start);
    std::string part = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    if (part == "all") {
      for (int p = 0; p < PORTS; p++) ports.push_back(p);
    } else {
      size_t dash = part.find('-');
      bool ok_low = false, ok_high = false;
      int64_t low = parse_int(part.substr(0, dash), ok_low);
      int64_t high = dash == std::string::npos ? low : parse_int(part.substr(dash + 1), ok_high);
      if (!ok_low || (dash != std::string::npos && !ok_high) || low < 0 || high >= PORTS || low > high)
        throw std::runtime_error(action.where() + ": bad port range " + text);
      for (int64_t p = low; p <= high; p++) ports.push_back(static_cast<int>(p));
    }
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
  return ports;
}

bool ReleaseChecks::action(const Action& action, int64_t slot) {
  if (action.verb == "snapshot_check") {
    snapshot_start(action);
    return true;
  }
  if (action.verb == "commit_check") {
    commit_judge(action, slot);
    return true;
  }
  if (action.verb == "commit_wait") {
    CommitWait wait;
    wait.line = action.line;
    waits_.push_back(wait);
    commit_poll(waits_.size() - 1);
    return true;
  }
  return false;
}

// ----------------------------------------------------------------------------
// Snapshot equality
// ----------------------------------------------------------------------------
void ReleaseChecks::snapshot_start(const Action& action) {
  Snapshot snap;
  snap.line = action.line;
  snap.interval = static_cast<int>(intervals_.size()) - 1;

  if (action.has("ports")) {
    for (int p : port_range(action.get("ports", ""), action)) snap.declared.insert(p);
    for (int p : snap.declared) snap.ports.push_back(p);
  } else {
    for (int p = 0; p < PORTS; p++) snap.ports.push_back(p);
  }
  snapshots_.push_back(snap);
  snapshot_poll(snapshots_.size() - 1);
}

// SNAPSHOT is read until bit 0 clears. Every read that still shows the
// snapshot in progress must come before the completion bound.
void ReleaseChecks::snapshot_poll(size_t index) {
  read_(reg::SNAPSHOT, snapshots_[index].line, [this, index](uint32_t value, bool clean, int64_t read_slot) {
    Snapshot& snap = snapshots_[index];
    snap.polls++;
    snap.clean &= clean;

    // The SNAPSHOT write queued ahead of this read has taken effect by now
    if (snap.polls == 1) {
      snap.request = snapshot_request_;
      bool twice = false;
      for (size_t j = 0; j < index; j++)
        twice |= snapshots_[j].interval == snap.interval && snapshots_[j].request == snap.request;
      if (snap.request == INT64_MIN || twice) {
        checks.fail("scenario", "line " + std::to_string(snap.line) +
                                    (twice ? ": the last SNAPSHOT write is already checked"
                                           : ": no SNAPSHOT write since the last power-on reset"));
        snap.finished = true;
        return;
      }
    }

    if (clean && (value & 1)) {
      snap.busy_slot = read_slot;
      if (read_slot >= snap.request + COMPLETION_BOUND)
        checks.fail("snapshot.bound", "line " + std::to_string(snap.line) + ": snapshot of slot " +
                                          std::to_string(snap.request) + " still in progress at read slot " +
                                          std::to_string(read_slot) + ", bound " +
                                          std::to_string(snap.request + COMPLETION_BOUND));
    }
    if (!clean || (value & 1)) {
      if (snap.polls >= MAX_POLLS) {
        checks.fail("snapshot.bound", "line " + std::to_string(snap.line) + ": snapshot of slot " +
                                          std::to_string(snap.request) + " not complete after " +
                                          std::to_string(snap.polls) + " reads of SNAPSHOT");
        snap.finished = true;
        return;
      }
      snapshot_poll(index);
      return;
    }
    snap.done_slot = read_slot;
    snap.bank = static_cast<int>((value >> 2) & 3);
    snap.complete = true;
    if (snap.busy_slot == INT64_MIN || snap.busy_slot < snap.request + COMPLETION_BOUND)
      checks.pass("snapshot.bound");
    snapshot_words(index);
  });
}

// Low words of every counter that the comparison needs, high words of the
// feed counters, then SNAPSHOT again to see that no completion came between
void ReleaseChecks::snapshot_words(size_t index) {
  const Snapshot& snap = snapshots_[index];
  auto store = [this, index](uint16_t address) {
    return [this, index, address](uint32_t value, bool clean, int64_t) {
      snapshots_[index].words[address] = value;
      snapshots_[index].clean &= clean;
    };
  };

  read_(reg::SNAPSHOT_SLOT, snap.line, [this, index](uint32_t value, bool clean, int64_t) {
    Snapshot& snap = snapshots_[index];
    snap.clean &= clean;
    const int bits = std::min(24, slot_bits_);
    const uint32_t mask = (1u << bits) - 1;
    if (!clean) return;
    if ((value & mask) == (static_cast<uint64_t>(snap.request) & mask))
      checks.pass("snapshot.request");
    else
      checks.fail("snapshot.request", "line " + std::to_string(snap.line) + ": SNAPSHOT_SLOT reads " +
                                          std::to_string(value & mask) + ", the SNAPSHOT write took effect in slot " +
                                          std::to_string(snap.request) + " (refused, or the slot is wrong)");
  });
  for (int f = 0; f < FEEDS; f++)
    for (int offset : {reg::RELEASED, reg::OCTETS_RELEASED}) {
      const uint16_t address = reg::feed(f, offset);
      read_(reg::SNAPSHOT_LOW + address, snap.line, store(reg::SNAPSHOT_LOW + address));
      read_(reg::SNAPSHOT_HIGH + address, snap.line, store(reg::SNAPSHOT_HIGH + address));
    }
  for (int p : snap.ports)
    for (uint16_t address : {reg::port(p, reg::SENT), reg::octets(p), reg::port(p, reg::HISTORY_UNCORRECTABLE)})
      read_(reg::SNAPSHOT_LOW + address, snap.line, store(reg::SNAPSHOT_LOW + address));

  read_(reg::SNAPSHOT, snap.line, [this, index](uint32_t value, bool clean, int64_t) {
    Snapshot& snap = snapshots_[index];
    snap.clean &= clean;
    snap.finished = true;
    if (clean && static_cast<int>((value >> 2) & 3) != snap.bank)
      checks.fail("scenario", "line " + std::to_string(snap.line) +
                                  ": another snapshot completed while the window was read");
    for (size_t j = index; j-- > 0;) {
      const Snapshot& before = snapshots_[j];
      if (before.interval != snap.interval) break;
      if (!before.complete) continue;
      snapshot_eligible(snap, before);
      break;
    }
  });
}

// A port is compared when it stayed open and subscribed to one feed from
// well before the earlier request until the later completion was seen. A
// port that reopened later can send frames of its closed stretch after its
// event (specification, section 14.4).
bool ReleaseChecks::stable(int port, int64_t from, int64_t to, int& feed, std::string& why) const {
  const std::vector<PortSetting>& line = board_.port_history(port);
  feed = -1;
  for (size_t i = 0; i < line.size(); i++) {
    int64_t begin = line[i].slot;
    int64_t end = i + 1 < line.size() ? line[i + 1].slot : INT64_MAX;
    if (end <= from || begin > to) continue;
    const PortSetting& setting = line[i];
    if (setting.uncertain) {
      why = "its settings were being committed from slot " + std::to_string(begin);
      return false;
    }
    if (!setting.enable || !link_up(setting)) {
      why = std::string(setting.enable ? "its link was down" : "it was disabled") + " from slot " +
            std::to_string(std::max(begin, from));
      return false;
    }
    if (feed >= 0 && setting.feed != feed) {
      why = "it changed feed in slot " + std::to_string(begin);
      return false;
    }
    feed = setting.feed;
  }
  if (feed < 0) {
    why = "it has no setting in the interval";
    return false;
  }
  return true;
}

void ReleaseChecks::snapshot_eligible(Snapshot& snap, const Snapshot& before) {
  for (int p : snap.ports) {
    int feed = -1;
    std::string why;
    bool steady = stable(p, before.request - STABLE_BEFORE, snap.done_slot, feed, why);
    if (steady) {
      snap.eligible[p] = feed;
    } else if (snap.declared.count(p)) {
      checks.fail("scenario", "line " + std::to_string(snap.line) + ": " + port_text(p) +
                                  " is declared eligible but " + why);
    } else {
      checks.note("line " + std::to_string(snap.line) + ": " + port_text(p) + " is not compared, " + why);
    }
  }
}

// Frames and octets that feed f released before its flip, from the release
// slots seen at the pins. The playout flips at its first idle stream slot at
// or after S + EPOCH_LEAD, and a frame belongs before the flip when its sof
// stream slot lies before it. Frames whose release no port showed, or whose
// sof lies within EDGE_MARGIN of the flip, may fall on either side.
void ReleaseChecks::released_range(const Snapshot& snap, int feed, int64_t& frames_low, int64_t& frames_high,
                                   int64_t& octets_low, int64_t& octets_high) const {
  const Interval& interval = intervals_[static_cast<size_t>(snap.interval)];
  struct Stream {
    int64_t first, last, length;
  };
  std::vector<Stream> known;
  std::vector<const FrameRecord*> unknown;
  for (int n = 0; n < board_.frame_count(feed); n++) {
    const FrameRecord& record = board_.frame(feed, n);
    if (record.t_first < interval.origin || record.t_first >= interval.end) continue;
    if (record.kind != Kind::GOOD || record.cut || record.fifo == 2 || record.desc == 2) continue;
    if (record.spread_bad || record.candidates.empty()) {
      unknown.push_back(&record);
      continue;
    }
    auto range = std::minmax_element(record.candidates.begin(), record.candidates.end());
    known.push_back(Stream{*range.first - STREAM_DELAY, *range.second - STREAM_DELAY, record.length});
  }
  std::sort(known.begin(), known.end(), [](const Stream& a, const Stream& b) { return a.first < b.first; });

  int64_t flip = snap.request + EPOCH_LEAD;
  for (const Stream& frame : known)
    if (frame.first <= flip && flip < frame.last + 8 + frame.length) flip = frame.last + 8 + frame.length;

  frames_low = frames_high = octets_low = octets_high = 0;
  for (const Stream& frame : known) {
    int64_t margin = EDGE_MARGIN + (frame.last - frame.first);
    if (frame.last + margin < flip) {
      frames_low++;
      octets_low += frame.length;
    } else if (frame.first - margin <= flip) {
      frames_high++;
      octets_high += frame.length;
    }
  }
  for (const FrameRecord* record : unknown) {
    if (record->t_stamp >= 0 && !record->optional) {
      int64_t offset = record->t_stamp - interval.origin;
      int64_t stamp = (offset >= 0 ? offset / TX_PERIOD : -((-offset + TX_PERIOD - 1) / TX_PERIOD)) - STAMP_LAG;
      if (stamp + HOLD_MIN - STREAM_DELAY > flip + EDGE_MARGIN) continue;
    }
    frames_high++;
    octets_high += record->length;
  }
  frames_high += frames_low;
  octets_high += octets_low;
}

uint64_t ReleaseChecks::word64(const Snapshot& snap, uint16_t address) const {
  auto low = snap.words.find(reg::SNAPSHOT_LOW + address);
  auto high = snap.words.find(reg::SNAPSHOT_HIGH + address);
  uint64_t value = low == snap.words.end() ? 0 : low->second;
  if (high != snap.words.end()) value |= static_cast<uint64_t>(high->second) << 32;
  return value;
}

void ReleaseChecks::snapshot_judge(size_t index) {
  const Snapshot& snap = snapshots_[index];
  const std::string where = "line " + std::to_string(snap.line) + ": ";
  if (!snap.complete) return;
  if (!snap.finished || !snap.clean) {
    checks.fail("snapshot.released", where + "the snapshot window reads did not all finish cleanly");
    return;
  }

  // Release counters against the pins
  for (int f = 0; f < FEEDS; f++) {
    int64_t frames_low = 0, frames_high = 0, octets_low = 0, octets_high = 0;
    released_range(snap, f, frames_low, frames_high, octets_low, octets_high);
    const uint64_t frames = word64(snap, reg::feed(f, reg::RELEASED));
    const uint64_t octets = word64(snap, reg::feed(f, reg::OCTETS_RELEASED));
    auto judge = [&](const char* name, uint64_t value, int64_t low, int64_t high) {
      if (value >= static_cast<uint64_t>(low) && value <= static_cast<uint64_t>(high))
        checks.pass("snapshot.released");
      else
        checks.fail("snapshot.released", where + "feed " + std::to_string(f) + " " + name + " snapshot reads " +
                                             std::to_string(value) + ", the pins give " + std::to_string(low) +
                                             (high != low ? " to " + std::to_string(high) : std::string()) +
                                             " before its flip (request slot " + std::to_string(snap.request) + ")");
    };
    judge("FRAMES_RELEASED", frames, frames_low, frames_high);
    judge("OCTETS_RELEASED", octets, octets_low, octets_high);
  }

  // Port deltas against feed deltas
  const Snapshot* before = nullptr;
  for (size_t j = index; j-- > 0;) {
    if (snapshots_[j].interval != snap.interval) break;
    if (snapshots_[j].complete) {
      before = &snapshots_[j];
      break;
    }
  }
  if (!before || !before->finished || !before->clean) return;
  pairs_++;
  auto low_delta = [&](uint16_t address) {
    auto later = snap.words.find(reg::SNAPSHOT_LOW + address);
    auto earlier = before->words.find(reg::SNAPSHOT_LOW + address);
    if (later == snap.words.end() || earlier == before->words.end()) return int64_t(-1);
    return static_cast<int64_t>(static_cast<uint32_t>(later->second - earlier->second));
  };
  for (const auto& item : snap.eligible) {
    const int p = item.first;
    const int f = item.second;
    if (std::find(before->ports.begin(), before->ports.end(), p) == before->ports.end()) continue;
    int64_t lost = low_delta(reg::port(p, reg::HISTORY_UNCORRECTABLE));
    if (lost > 0) {
      checks.note(where + port_text(p) + " read " + std::to_string(lost) +
                  " uncorrectable history words in the interval and is not compared");
      continue;
    }
    const int64_t released = low_delta(reg::feed(f, reg::RELEASED));
    const int64_t sent = low_delta(reg::port(p, reg::SENT));
    equal_checks_++;
    if (sent == released)
      checks.pass("snapshot.equal");
    else
      checks.fail("snapshot.equal", where + port_text(p) + " FRAMES_SENT delta " + std::to_string(sent) +
                                        ", feed " + std::to_string(f) + " FRAMES_RELEASED delta " +
                                        std::to_string(released));
    const int64_t octets_released = low_delta(reg::feed(f, reg::OCTETS_RELEASED));
    const int64_t octets_sent = low_delta(reg::octets(p));
    if (octets_sent == octets_released)
      checks.pass("snapshot.equal");
    else
      checks.fail("snapshot.equal", where + port_text(p) + " OCTETS_SENT delta " + std::to_string(octets_sent) +
                                        ", feed " + std::to_string(f) + " OCTETS_RELEASED delta " +
                                        std::to_string(octets_released));
  }
}

// ----------------------------------------------------------------------------
// Commit alignment
// ----------------------------------------------------------------------------
// A COMMIT within the completion bound of the last one taken is counted as
// refused, so scenarios keep the commits they judge further apart.
void ReleaseChecks::commit_taken(int64_t slot) {
  const int interval = static_cast<int>(intervals_.size()) - 1;
  if (!commits_.empty() && commits_.back().interval == interval &&
      slot < commits_.back().slot + COMPLETION_BOUND) {
    checks.note("COMMIT of slot " + std::to_string(slot) + " is within the bound of the one of slot " +
                std::to_string(commits_.back().slot) + " and taken as refused");
    return;
  }
  Commit commit;
  commit.interval = interval;
  commit.slot = slot;
  for (int p = 0; p < PORTS; p++) {
    if (!is_staged_[p]) continue;
    commit.ports.push_back(PortChange{p, config_[p], staged_[p], false, std::string()});
    config_[p] = staged_[p];
    is_staged_[p] = false;

    // The scoreboard leaves the port's subscription open until the change
    // must have been applied
    board_.commit_setting(slot, p, staged_[p], true);
    settles_.push_back(Settle{slot + COMMIT_SETTLED, p, staged_[p]});
  }
  commits_.push_back(commit);
}

void ReleaseChecks::commit_judge(const Action& action, int64_t slot) {
  const int interval = static_cast<int>(intervals_.size()) - 1;
  const Commit* commit = nullptr;
  for (const Commit& item : commits_)
    if (item.interval == interval && item.slot < slot) commit = &item;
  if (!commit) {
    checks.fail("scenario", action.where() + ": no COMMIT taken since the last power-on reset");
    return;
  }
  const int64_t S = commit->slot;
  if (slot < S + COMMIT_JUDGE_AFTER) {
    checks.fail("scenario", action.where() + ": judged " + std::to_string(slot - S) +
                                " slots after the COMMIT, fewer than " + std::to_string(COMMIT_JUDGE_AFTER));
    return;
  }
  std::set<int> declared, late;
  if (action.has("ports"))
    for (int p : port_range(action.get("ports", ""), action)) declared.insert(p);
  if (action.has("late"))
    for (int p : port_range(action.get("late", ""), action)) late.insert(p);

  struct Edge {
    int port;
    uint32_t seq;
    int64_t slot;
  };
  std::map<std::tuple<int, int, int>, std::vector<Edge>> first_groups;
  std::map<int, std::vector<Edge>> last_groups;
  std::map<int, const LaunchEntry*> last_sent;
  const std::string where = "line " + std::to_string(action.line) + ": commit of slot " + std::to_string(S) + ", ";

  for (const PortChange& change : commit->ports) {
    const int p = change.port;
    if (!declared.empty() && !declared.count(p)) continue;
    if (change.excluded) {
      checks.note(where + port_text(p) + " not compared: " + change.why);
      continue;
    }
    bool link_steady = true;
    const std::vector<PortSetting>& line = board_.port_history(p);
    for (size_t i = 0; i < line.size(); i++) {
      int64_t end = i + 1 < line.size() ? line[i + 1].slot : INT64_MAX;
      if (end <= S - LINK_MARGIN || line[i].slot > S + COMPLETION_BOUND + LINK_MARGIN) continue;
      link_steady &= link_up(line[i]);
    }
    if (!link_steady) {
      checks.note(where + port_text(p) + " not compared: its link was down near its point");
      continue;
    }

    const bool old_enable = change.before & 1, new_enable = change.after & 1;
    const int old_feed = (change.before >> 1) & 1, new_feed = (change.after >> 1) & 1;
    const int old_comp = (change.before >> 8) & 0xFF, new_comp = (change.after >> 8) & 0xFF;
    const bool ends = old_enable && (!new_enable || new_feed != old_feed);
    const bool starts = new_enable && (!old_enable || new_feed != old_feed);
    if (!ends && !starts) continue;

    const LaunchEntry* last_old = nullptr;
    const LaunchEntry* first_new = nullptr;
    const LaunchEntry* too_late = nullptr;
    // A direct CONFIG write after the bound may send the old feed again once
    // the port's rules see it
    const int64_t judged_until =
        change.rewritten == INT64_MAX ? INT64_MAX : change.rewritten + CONFIG_SEEN_LAG;
    for (const LaunchEntry& entry : launches_[p]) {
      if (entry.interval != interval) continue;
      if (ends && entry.feed == old_feed && entry.slot < S + COMPLETION_BOUND) last_old = &entry;
      if (ends && entry.feed == old_feed && entry.slot >= S + COMPLETION_BOUND && entry.slot < judged_until &&
          !too_late)
        too_late = &entry;
      if (starts && entry.feed == new_feed && entry.slot >= S && !first_new) first_new = &entry;
    }
    if (too_late)
      checks.fail("commit.align", where + port_text(p) + " still sends feed " + std::to_string(old_feed) +
                                      " frame " + std::to_string(too_late->seq) + " at slot " +
                                      std::to_string(too_late->slot));
    if (ends) {
      if (last_old) {
        last_sent[p] = last_old;
        last_groups[old_feed].push_back(Edge{p, last_old->seq, last_old->slot});
      } else {
        checks.fail("commit.align", where + port_text(p) + " sent no frame of feed " + std::to_string(old_feed) +
                                        " before its point");
      }
    }
    if (starts) {
      const int rise = std::max(0, new_comp - old_comp);
      if (first_new)
        first_groups[{old_feed, new_feed, rise}].push_back(Edge{p, first_new->seq, first_new->slot});
      else
        checks.fail("commit.align", where + port_text(p) + " never started feed " + std::to_string(new_feed) +
                                        " after the commit");
    }
  }

  // A late port may end or start one frame after its peers (a change held
  // back by the settle rule or an uncorrectable entry). One that ends one
  // frame after them may start later still, see after_extra below.
  using Extra = std::function<bool(const Edge&, uint32_t)>;
  int compared = 0;
  auto judge = [&](const std::string& what, const std::vector<Edge>& edges, const Extra& extra) -> int64_t {
    if (edges.size() < 2) return -1;
    compared++;
    bool any_peer = false;
    uint32_t peer = 0;
    for (const Edge& edge : edges)
      if (!late.count(edge.port)) {
        peer = any_peer ? std::min(peer, edge.seq) : edge.seq;
        any_peer = true;
      }
    if (!any_peer) {
      peer = edges.front().seq;
      for (const Edge& edge : edges) peer = std::min(peer, edge.seq);
    }
    bool same = true;
    std::string list;
    for (const Edge& edge : edges) {
      if (late.count(edge.port))
        same &= edge.seq == peer || edge.seq == peer + 1 || (extra && extra(edge, peer));
      else
        same &= edge.seq == peer;
      list += " " + port_text(edge.port) + ":" + std::to_string(edge.seq) + "@" + std::to_string(edge.slot);
    }
    if (same)
      checks.pass("commit.align", static_cast<int64_t>(edges.size()));
    else
      checks.fail("commit.align", where + what + " differs:" + list);
    return peer;
  };
  std::map<int, int64_t> last_peer;
  for (const auto& group : last_groups)
    last_peer[group.first] = judge("last frame of feed " + std::to_string(group.first), group.second, nullptr);

  // A port that sent one more frame of its old feed takes its change two
  // slots after that frame's last byte, and rule 1 lets it start only after
  // 12 idle slots. It must start the first frame of the new feed that leaves
  // it late enough, judged by a peer's spacing of that frame and the one
  // before.
  auto after_extra = [&](const Edge& edge, uint32_t peer, int old_feed, int new_feed,
                         const std::vector<Edge>& edges) {
    auto sent = last_sent.find(edge.port);
    auto ended = last_peer.find(old_feed);
    if (edge.seq <= peer || sent == last_sent.end() || ended == last_peer.end() || ended->second < 0 ||
        sent->second->seq != ended->second + 1)
      return false;
    const int64_t first_start = sent->second->last + GAP_SLOTS + 1;
    for (const Edge& other : edges) {
      if (late.count(other.port)) continue;
      const LaunchEntry* before = nullptr;
      const LaunchEntry* at = nullptr;
      for (const LaunchEntry& entry : launches_[other.port]) {
        if (entry.interval != interval || entry.feed != new_feed) continue;
        if (entry.seq + 1 == edge.seq) before = &entry;
        if (entry.seq == edge.seq) at = &entry;
      }
      if (before && at) return edge.slot >= first_start && before->slot + (edge.slot - at->slot) < first_start;
    }
    return false;
  };
  for (const auto& group : first_groups) {
    const auto& key = group.first;
    const int old_feed = std::get<0>(key), new_feed = std::get<1>(key);
    judge("first frame of feed " + std::to_string(new_feed) + " from feed " + std::to_string(old_feed) +
              " with a rise of " + std::to_string(std::get<2>(key)),
          group.second, [&](const Edge& edge, uint32_t peer) {
            return after_extra(edge, peer, old_feed, new_feed, group.second);
          });
  }

  // A larger rise never starts an earlier frame
  for (auto a = first_groups.begin(); a != first_groups.end(); ++a)
    for (auto b = std::next(a); b != first_groups.end(); ++b) {
      if (std::get<0>(a->first) != std::get<0>(b->first) || std::get<1>(a->first) != std::get<1>(b->first)) continue;
      uint32_t low = a->second.front().seq, high = b->second.front().seq;
      for (const Edge& edge : a->second) low = std::max(low, edge.seq);
      for (const Edge& edge : b->second) high = std::min(high, edge.seq);
      if (high >= low)
        checks.pass("commit.order");
      else
        checks.fail("commit.order", where + "a rise of " + std::to_string(std::get<2>(b->first)) +
                                        " starts frame " + std::to_string(high) + ", before frame " +
                                        std::to_string(low) + " of a rise of " + std::to_string(std::get<2>(a->first)));
    }

  if (compared == 0)
    checks.fail("commit.align", where + "no two committed ports share a boundary to compare");
}

// COMMIT is read until bit 0 clears. A read that still shows the commit in
// progress from the completion bound on fails, and so does the refused bit,
// which a scenario clears before a request that it checks.
void ReleaseChecks::commit_poll(size_t index) {
  read_(reg::COMMIT, waits_[index].line, [this, index](uint32_t value, bool clean, int64_t read_slot) {
    CommitWait& wait = waits_[index];
    wait.polls++;
    if (wait.polls == 1) {
      wait.request = commit_request_;
      if (wait.request == INT64_MIN) {
        checks.fail("scenario", "line " + std::to_string(wait.line) + ": no COMMIT write since the last power-on reset");
        wait.finished = true;
        return;
      }
    }
    const std::string where = "line " + std::to_string(wait.line) + ": COMMIT of slot " + std::to_string(wait.request);
    if (clean && (value & 2)) {
      checks.fail("commit.bound", where + " reads " + hex(value) + " at read slot " + std::to_string(read_slot) +
                                      ", a write was refused");
      wait.finished = true;
      return;
    }
    if (clean && !(value & 1)) {
      checks.pass("commit.bound");
      wait.finished = true;
      return;
    }
    if (clean && read_slot >= wait.request + COMPLETION_BOUND) {
      checks.fail("commit.bound", where + " still in progress at read slot " + std::to_string(read_slot) +
                                      ", bound " + std::to_string(wait.request + COMPLETION_BOUND));
      wait.finished = true;
      return;
    }
    if (wait.polls >= MAX_POLLS) {
      checks.fail("commit.bound", where + " not complete after " + std::to_string(wait.polls) + " reads of COMMIT");
      wait.finished = true;
      return;
    }
    commit_poll(index);
  });
}

// Later actions wait for the window and COMMIT reads, so that the next
// request cannot complete while they run
bool ReleaseChecks::busy() const {
  for (const Snapshot& snap : snapshots_)
    if (!snap.finished) return true;
  for (const CommitWait& wait : waits_)
    if (!wait.finished) return true;
  return false;
}

// ----------------------------------------------------------------------------
// End of run
// ----------------------------------------------------------------------------
void ReleaseChecks::finish() {
  for (const CommitWait& wait : waits_)
    if (!wait.finished)
      checks.fail("commit.bound", "line " + std::to_string(wait.line) + ": the COMMIT reads never finished");
  for (size_t i = 0; i < snapshots_.size(); i++) {
    const Snapshot& snap = snapshots_[i];
    if (!snap.finished)
      checks.fail("snapshot.released", "line " + std::to_string(snap.line) + ": the snapshot reads never finished");
    snapshot_judge(i);
  }
  int64_t latest_busy = -1, latest_done = -1;
  for (const Snapshot& snap : snapshots_) {
    if (!snap.complete) continue;
    if (snap.busy_slot != INT64_MIN) latest_busy = std::max(latest_busy, snap.busy_slot - snap.request);
    latest_done = std::max(latest_done, snap.done_slot - snap.request);
  }
  if (latest_done >= 0)
    checks.note((latest_busy >= 0 ? "snapshot in progress at most " + std::to_string(latest_busy) +
                                        " slots after its request, "
                                  : std::string("snapshot never seen in progress, ")) +
                "complete by " + std::to_string(latest_done) + " at the latest, bound " +
                std::to_string(COMPLETION_BOUND));
  if (pairs_ > 0 && equal_checks_ == 0)
    checks.fail("snapshot.equal", "no port was eligible in any pair of snapshots");
}

}  // namespace tb
