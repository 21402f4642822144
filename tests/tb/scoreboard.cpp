// ============================================================================
// scoreboard.cpp
// Launch comparison and model-free frame checks
// ============================================================================

#include "scoreboard.h"

#include <algorithm>
#include <cinttypes>
#include <set>

namespace tb {

namespace {

constexpr int64_t SETTLE = 300;
// A port that changes feed first finishes a frame of its old feed, at most
// a preamble and 1,522 bytes, and passes the new feed's frames meanwhile
constexpr int64_t OLD_FRAME_SLOTS = 8 + 1522;
constexpr int64_t COMP_LOOKBACK = 30000;
constexpr int PREAMBLE_OUT = 8;
constexpr int HISTORY_BITS = 18;
constexpr int64_t INJECT_MARGIN = 4;

uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

std::string launch_text(const Launch& launch) {
  char text[96];
  std::snprintf(text, sizeof text, "port %d slot %" PRId64 " length %zu", launch.port, launch.slot,
                launch.bytes.size());
  return text;
}

}  // namespace

// ----------------------------------------------------------------------------
// Set-up
// ----------------------------------------------------------------------------
void Scoreboard::reset(uint64_t seed, int slot_bits, const std::string& break_mode) {
  seed_ = seed;
  slot_bits_ = slot_bits;
  break_mode_ = break_mode;
  power_on(0);
}

void Scoreboard::power_on(int64_t slot) {
  power_on_slot_ = slot;
  for (int p = 0; p < PORTS; p++) {
    PortSetting initial;
    initial.slot = slot;
    ports_[p].assign(1, initial);
    sent_count_[p] = 0;
    sent_octets_[p] = 0;
    pending_[p].expected.clear();
    pending_[p].got.clear();
    tap_arms_[p].clear();
  }
  history_arms_.clear();
  status_clears_.clear();
  for (int f = 0; f < FEEDS; f++) {
    HoldSetting initial;
    initial.slot = slot;
    holds_[f].assign(1, initial);
    late_max_clears_[f].clear();
    ecc_arms_[f].clear();
  }
}

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------
int Scoreboard::add_frame(int feed, const FrameRecord& record) {
  frames_[feed].push_back(record);
  return static_cast<int>(frames_[feed].size()) - 1;
}

std::vector<uint8_t> Scoreboard::frame_bytes(int feed, const FrameRecord& record) const {
  std::vector<uint8_t> bytes(record.length);
  const uint8_t header[19] = {0x01, 0x00, 0x5E, 0x00, 0x00, static_cast<uint8_t>(feed + 1),
                              0x02, 0x00, 0x00, 0x00, 0x00, static_cast<uint8_t>(feed + 1),
                              0x88, 0xB5, static_cast<uint8_t>(feed),
                              static_cast<uint8_t>(record.seq >> 24),
                              static_cast<uint8_t>(record.seq >> 16),
                              static_cast<uint8_t>(record.seq >> 8),
                              static_cast<uint8_t>(record.seq)};
  uint64_t state = mix(seed_ ^ (static_cast<uint64_t>(feed) << 56) ^ record.seq);
  size_t payload_end = bytes.size() >= 4 ? bytes.size() - 4 : 0;
  for (size_t i = 0; i < payload_end; i++) {
    if (i < sizeof header) {
      bytes[i] = header[i];
    } else {
      if ((i & 7) == 0) state = mix(state);
      bytes[i] = static_cast<uint8_t>(state >> (8 * (i & 7)));
    }
  }
  if (bytes.size() >= 4) {
    uint32_t fcs = frame_fcs(bytes.data(), payload_end);
    for (int k = 0; k < 4; k++) bytes[payload_end + k] = static_cast<uint8_t>(fcs >> (8 * k));
    if (record.kind == Kind::FCS) bytes[bytes.size() - 1] ^= 0x80;
  }
  return bytes;
}

void Scoreboard::mark_all_unlaunched_optional() {
  for (int f = 0; f < FEEDS; f++)
    for (FrameRecord& record : frames_[f])
      if (record.t_first >= 0 && record.seen == 0) record.optional = true;
}

// ----------------------------------------------------------------------------
// Settings
// ----------------------------------------------------------------------------
void Scoreboard::port_write(int64_t slot, int port, uint32_t value) {
  PortSetting next = ports_[port].back();
  next.slot = slot + CONFIG_SEEN_LAG;
  next.enable = value & 1;
  next.feed = (value >> 1) & 1;
  next.comp = (value >> 8) & 0xFF;
  next.config = true;
  ports_[port].push_back(next);
}

// A committed change lands somewhere before the commit completes, so the
// subscription stays open until it must have been applied
void Scoreboard::commit_setting(int64_t slot, int port, uint32_t value, bool uncertain) {
  PortSetting next = ports_[port].back();
  next.slot = slot;
  next.enable = value & 1;
  next.feed = (value >> 1) & 1;
  next.comp = (value >> 8) & 0xFF;
  next.uncertain = uncertain;
  next.config = false;
  ports_[port].push_back(next);
}

// A commit's CONFIG write comes from the model once no later write can
// cancel it, so it can fall before settings already recorded. It wins over
// a direct write in its slot, and the entries after it up to the next
// CONFIG write take its values.
void Scoreboard::committed_write(int64_t slot, int port, uint32_t value) {
  std::vector<PortSetting>& line = ports_[port];
  auto position = std::upper_bound(line.begin(), line.end(), slot + CONFIG_SEEN_LAG,
                                   [](int64_t s, const PortSetting& setting) { return s < setting.slot; });
  PortSetting next = *(position - 1);
  next.slot = slot + CONFIG_SEEN_LAG;
  next.enable = value & 1;
  next.feed = (value >> 1) & 1;
  next.comp = (value >> 8) & 0xFF;
  next.config = true;
  position = line.insert(position, next);
  for (++position; position != line.end() && !position->config; ++position) {
    position->enable = next.enable;
    position->feed = next.feed;
    position->comp = next.comp;
  }
}

void Scoreboard::force_write(int64_t slot, int port, uint32_t value) {
  PortSetting next = ports_[port].back();
  next.slot = slot + CONFIG_SEEN_LAG;
  next.force = value & 3;
  ports_[port].push_back(next);
}

void Scoreboard::mdio_link(int64_t slot, int port, bool up) {
  PortSetting next = ports_[port].back();
  next.slot = slot + CONFIG_SEEN_LAG;
  next.mdio_link = up;
  ports_[port].push_back(next);
}

void Scoreboard::hold_write(int64_t slot, int feed, uint32_t value) {
  int hold = static_cast<int>(value & 0xFFFF);
  hold = std::min(std::max(hold, HOLD_MIN), HOLD_MAX);
  holds_[feed].push_back(HoldSetting{slot, hold});
}

void Scoreboard::ecc_arm(int64_t t_commit, int feed, uint32_t value) {
  ecc_arms_[feed].push_back({t_commit, value});
}

void Scoreboard::late_max_clear(int64_t slot, int feed) { late_max_clears_[feed].push_back(slot); }

void Scoreboard::history_arm(int64_t slot, uint32_t value, bool exact) {
  int port = (value >> 1) & 0x1F;
  uint32_t mask = 0;
  int bit_a = (value >> 18) & 0x1F;
  int bit_b = (value >> 23) & 0x1F;
  if (bit_a < HISTORY_BITS) mask ^= 1u << bit_a;
  if (((value >> 28) & 1) && bit_b < HISTORY_BITS) mask ^= 1u << bit_b;
  history_arms_.push_back({slot, port, static_cast<int>((value >> 6) & 1),
                           static_cast<int>((value >> 7) & 0x7FF), mask, false, exact});
}

void Scoreboard::tap_arm(int64_t slot, int port) { tap_arms_[port].push_back(slot); }

void Scoreboard::status_clear(int64_t slot) { status_clears_.push_back(slot); }

static bool link_of(const PortSetting& setting) {
  if (setting.force == 1) return false;
  if (setting.force == 2) return true;
  return setting.mdio_link;
}

int Scoreboard::subscription(int port, int feed, int64_t from, int64_t to) const {
  const std::vector<PortSetting>& line = ports_[port];
  bool any_on = false;
  bool any_off = false;
  for (size_t i = 0; i < line.size(); i++) {
    int64_t begin = line[i].slot;
    int64_t end = i + 1 < line.size() ? line[i + 1].slot : INT64_MAX;
    if (i > 0 && line[i].feed != line[i - 1].feed && begin <= to + SETTLE &&
        begin + OLD_FRAME_SLOTS > from - SETTLE)
      return -1;
    if (end <= from - SETTLE || begin > to + SETTLE) continue;
    bool on = line[i].enable && line[i].feed == feed && link_of(line[i]);
    any_on |= on || line[i].uncertain;
    any_off |= !on || line[i].uncertain;
  }
  if (any_on && !any_off) return 1;
  if (any_off && !any_on) return 0;
  return -1;
}

bool Scoreboard::candidate_comps(int port, int64_t launch, std::vector<int>& comps) const {
  comps.clear();
  const std::vector<PortSetting>& line = ports_[port];
  for (size_t i = 0; i < line.size(); i++) {
    int64_t end = i + 1 < line.size() ? line[i + 1].slot : INT64_MAX;
    if (end <= launch - COMP_LOOKBACK || line[i].slot > launch + 2) continue;
    // A port that is off takes every new compensation at once
    bool current = end > launch;
    if (!current && !(line[i].enable && link_of(line[i]))) continue;
    if (std::find(comps.begin(), comps.end(), line[i].comp) == comps.end())
      comps.push_back(line[i].comp);
  }
  return !comps.empty();
}

int Scoreboard::hold_at(int feed, int64_t slot, bool& near_change) const {
  const std::vector<HoldSetting>& line = holds_[feed];
  int hold = line.front().hold;
  near_change = false;
  for (const HoldSetting& setting : line) {
    if (setting.slot <= slot) hold = setting.hold + (break_mode_ == "hold" ? 1 : 0);
    if (setting.slot != power_on_slot_ && std::llabs(setting.slot - slot) <= 4) near_change = true;
  }
  return hold;
}

int64_t Scoreboard::stamp_slot(int64_t t_stamp) const {
  int64_t offset = t_stamp - origin_time_;
  int64_t slot = offset >= 0 ? offset / TX_PERIOD : -((-offset + TX_PERIOD - 1) / TX_PERIOD);
  return slot - STAMP_LAG;
}

// ----------------------------------------------------------------------------
// Model comparison
// ----------------------------------------------------------------------------
void Scoreboard::expected(const Launch& launch) {
  Launch copy = launch;
  if (!broke_ && copy.bytes.size() > 24) {
    if (break_mode_ == "byte") {
      copy.bytes[20] ^= 0x01;
      broke_ = true;
    } else if (break_mode_ == "slot") {
      copy.slot += 1;
      broke_ = true;
    }
  }
  if (copy.port < 0 || copy.port >= PORTS) {
    checks.fail("model.launch", "model launch on port " + std::to_string(copy.port));
    return;
  }
  pending_[copy.port].expected.push_back(std::move(copy));
}

void Scoreboard::captured(const Launch& launch) {
  Launch copy = launch;
  if (!broke_ && break_mode_ == "spread" && copy.port == 5 && copy.bytes.size() > 24) {
    copy.slot += 1;
    broke_ = true;
  }
  if (!broke_ && break_mode_ == "drop" && copy.port == 7 && copy.bytes.size() > 24) {
    broke_ = true;
    return;
  }
  if (!broke_ && break_mode_ == "egress" && copy.port == 3 && copy.bytes.size() > 40) {
    copy.bytes[30] ^= 0x10;
    broke_ = true;
  }
  sent_count_[copy.port]++;
  sent_octets_[copy.port] += static_cast<int64_t>(copy.bytes.size()) - 8;
  observe(copy);
  pending_[copy.port].got.push_back(std::move(copy));
}

void Scoreboard::drop_captured_after(int64_t slot) {
  for (int p = 0; p < PORTS; p++) {
    auto& got = pending_[p].got;
    while (!got.empty() && got.back().slot + static_cast<int64_t>(got.back().bytes.size()) > slot) {
      sent_octets_[p] -= static_cast<int64_t>(got.back().bytes.size()) - 8;
      got.pop_back();
      sent_count_[p]--;
    }
  }
}

void Scoreboard::compare_pair(int port, const Launch& expected, const Launch& got) {
  bool slot_ok = expected.slot == got.slot;
  bool bytes_ok = expected.bytes == got.bytes;
  if (slot_ok && bytes_ok) {
    checks.pass("model.launch");
    return;
  }
  std::string detail = "port " + std::to_string(port) + ": expected slot " +
                       std::to_string(expected.slot) + ", got slot " + std::to_string(got.slot);
  if (!bytes_ok) {
    size_t i = 0;
    while (i < expected.bytes.size() && i < got.bytes.size() && expected.bytes[i] == got.bytes[i]) i++;
    detail += "; length " + std::to_string(expected.bytes.size()) + " vs " +
              std::to_string(got.bytes.size());
    if (i < expected.bytes.size() && i < got.bytes.size())
      detail += "; first byte difference at " + std::to_string(i) + ": expected " +
                hex(expected.bytes[i], 2) + ", got " + hex(got.bytes[i], 2);
  }
  checks.fail("model.launch", detail);
}

bool Scoreboard::identify(const std::vector<uint8_t>& bytes, int& feed, int& index) const {
  if (bytes.size() < PREAMBLE_OUT + 19) return false;
  const uint8_t* frame = bytes.data() + PREAMBLE_OUT;
  if (frame[12] != 0x88 || frame[13] != 0xB5 || frame[14] > 1) return false;
  feed = frame[14];
  uint32_t seq = (uint32_t(frame[15]) << 24) | (uint32_t(frame[16]) << 16) |
                 (uint32_t(frame[17]) << 8) | frame[18];
  if (seq >= frames_[feed].size()) return false;
  index = static_cast<int>(seq);
  return true;
}

void Scoreboard::compare_ready() {
  for (int p = 0; p < PORTS; p++) {
    auto& expected = pending_[p].expected;
    auto& got = pending_[p].got;
    while (!expected.empty() && !got.empty()) {
      int feed_e = 0, index_e = 0, feed_g = 0, index_g = 0;
      bool known_e = identify(expected.front().bytes, feed_e, index_e);
      bool known_g = identify(got.front().bytes, feed_g, index_g);
      if (known_e && known_g && (feed_e != feed_g || index_e != index_g)) {
        // Resynchronise on frame identity so that one missing frame is one failure
        bool later_expected = false;
        for (const Launch& item : expected) {
          int f = 0, i = 0;
          if (identify(item.bytes, f, i) && f == feed_g && i == index_g) later_expected = true;
        }
        if (later_expected) {
          checks.fail("model.launch", "missing in design: expected " + launch_text(expected.front()) +
                                          " (feed " + std::to_string(feed_e) + " frame " +
                                          std::to_string(index_e) + ")");
          expected.pop_front();
          continue;
        }
        if (got.front().slot < expected.front().slot) {
          checks.fail("model.launch", "not predicted by model: got " + launch_text(got.front()) +
                                          " (feed " + std::to_string(feed_g) + " frame " +
                                          std::to_string(index_g) + ")");
          got.pop_front();
          continue;
        }
      }
      compare_pair(p, expected.front(), got.front());
      expected.pop_front();
      got.pop_front();
    }
  }
}

// The first read compared with the model takes a wrong bit in break mode
// "read"
bool Scoreboard::break_read(int64_t slot) {
  if (broke_ || break_mode_ != "read" || slot < 0) return false;
  broke_ = true;
  return true;
}

void Scoreboard::compare_end() {
  compare_ready();
  for (int p = 0; p < PORTS; p++) {
    for (const Launch& item : pending_[p].expected)
      checks.fail("model.launch", "missing in design: expected " + launch_text(item));
    for (const Launch& item : pending_[p].got)
      checks.fail("model.launch", "not predicted by model: got " + launch_text(item));
    pending_[p].expected.clear();
    pending_[p].got.clear();
  }
}

// ----------------------------------------------------------------------------
// Model-free checks per launch
// ----------------------------------------------------------------------------
// Expected bytes at one port after an uncorrectable history entry: the raw
// byte goes out and the frame's last byte takes 0x01, or 0x07 when it is the
// uncorrectable one. Preamble entries are regenerated and idle entries
// rebuilt from the entry before, so neither changes the pins.
void Scoreboard::history_effect(const Launch& launch, int feed, int index, int64_t release,
                                std::vector<uint8_t>& expect) {
  for (size_t i = 0; i < history_arms_.size(); i++) {
    HistoryArm& arm = history_arms_[i];
    if (arm.used || arm.port != launch.port || arm.feed != feed) continue;
    if (release == INT64_MIN) {
      arm.used = true;
      checks.fail("history.inject", "port " + std::to_string(launch.port) + " slot " +
                                        std::to_string(launch.slot) +
                                        ": release unknown, the HISTORY_INJECT target cannot be placed");
      continue;
    }
    int64_t input = release - 255 - TB_PORT_LATENCY;
    if (input < arm.slot) continue;
    if (input - arm.slot <= INJECT_MARGIN)
      checks.fail("scenario", "feed " + std::to_string(feed) + " frame " + std::to_string(index) +
                                  " reaches port " + std::to_string(launch.port) +
                                  " too close to a HISTORY_INJECT commit");

    // An earlier frame may have reached the port after the commit without
    // being sent there
    bool earlier = false;
    for (int j = index - 1; j >= 0; j--) {
      const FrameRecord& before = frames_[feed][static_cast<size_t>(j)];
      if (before.candidates.empty()) continue;
      if (before.candidates.front() - 255 - TB_PORT_LATENCY < arm.slot) break;
      earlier = true;
      break;
    }
    arm.used = true;
    if (earlier) continue;

    // A later write before the arm is taken replaces it. A write placed
    // against the take arms again from the slot of the take on.
    if (i + 1 < history_arms_.size()) {
      const HistoryArm& next = history_arms_[i + 1];
      if (!next.exact && std::llabs(next.slot - input) <= INJECT_MARGIN)
        checks.fail("scenario", "HISTORY_INJECT written as its previous arm is taken");
      if (next.exact ? next.slot < input : next.slot <= input) continue;
    }
    if (__builtin_popcount(arm.mask) != 2) return;

    size_t count = expect.size();
    size_t k = static_cast<size_t>(arm.index);
    if (k < PREAMBLE_OUT || k >= count) return;
    for (int position = 1, data = 0; position < HISTORY_BITS; position++) {
      if ((position & (position - 1)) == 0) continue;
      if (data < 8 && ((arm.mask >> position) & 1)) expect[k] ^= static_cast<uint8_t>(1u << data);
      data++;
    }
    expect[count - 1] ^= k == count - 1 ? 0x07 : 0x01;
    size_t payload = count - PREAMBLE_OUT - 4;
    uint32_t fcs = 0;
    for (int b = 0; b < 4; b++) fcs |= static_cast<uint32_t>(expect[PREAMBLE_OUT + payload + b]) << (8 * b);
    if (frame_fcs(expect.data() + PREAMBLE_OUT, payload) != fcs)
      checks.pass("history.fcs");
    else
      checks.fail("history.fcs", "port " + std::to_string(launch.port) + " feed " + std::to_string(feed) +
                                     " frame " + std::to_string(index) +
                                     ": the uncorrectable history entry leaves a good FCS");
    return;
  }
}

void Scoreboard::check_launch_bytes(const Launch& launch, int feed, int index, int64_t release) {
  FrameRecord& record = frames_[feed][index];
  std::vector<uint8_t> expect(PREAMBLE_OUT, 0x55);
  expect[PREAMBLE_OUT - 1] = 0xD5;
  std::vector<uint8_t> frame = frame_bytes(feed, record);

  // Uncorrectable word: raw data goes out and the FCS is forced bad
  if (record.ecc == 2) {
    size_t payload = frame.size() - 4;
    int bits[2] = {record.ecc_bit_a, record.ecc_bit_b};
    for (int k = 0; k < 2; k++) {
      if (bits[k] >= 64) continue;
      size_t byte = static_cast<size_t>(8 * record.ecc_word + bits[k] / 8);
      if (byte < payload) frame[byte] ^= static_cast<uint8_t>(1u << (bits[k] % 8));
    }
    uint32_t fcs = ~frame_fcs(frame.data(), payload);
    for (int k = 0; k < 4; k++) frame[payload + k] = static_cast<uint8_t>(fcs >> (8 * k));
  }
  expect.insert(expect.end(), frame.begin(), frame.end());
  history_effect(launch, feed, index, release, expect);

  if (record.fifo == 2 || record.desc == 2) {
    checks.fail("frame.rejected", "port " + std::to_string(launch.port) + " sent feed " +
                                      std::to_string(feed) + " frame " + std::to_string(index) +
                                      " after an uncorrectable " + (record.fifo == 2 ? "FIFO word" : "descriptor") +
                                      " at slot " + std::to_string(launch.slot));
    return;
  }
  if (record.kind != Kind::GOOD) {
    checks.fail("frame.rejected", "port " + std::to_string(launch.port) + " sent feed " +
                                      std::to_string(feed) + " frame " + std::to_string(index) +
                                      " of a rejected kind at slot " + std::to_string(launch.slot));
    return;
  }
  if (launch.bytes == expect) {
    checks.pass("frame.bytes");
    return;
  }
  size_t i = 0;
  while (i < expect.size() && i < launch.bytes.size() && expect[i] == launch.bytes[i]) i++;
  std::string detail = "port " + std::to_string(launch.port) + " slot " + std::to_string(launch.slot) +
                       " feed " + std::to_string(feed) + " frame " + std::to_string(index) +
                       ": length " + std::to_string(launch.bytes.size()) + " vs ingress " +
                       std::to_string(expect.size());
  if (i < expect.size() && i < launch.bytes.size())
    detail += ", first difference at byte " + std::to_string(i) + ": expected " + hex(expect[i], 2) +
              ", egress " + hex(launch.bytes[i], 2);
  checks.fail("frame.bytes", detail);
}

void Scoreboard::observe(const Launch& launch) {
  int feed = 0;
  int index = 0;
  if (!identify(launch.bytes, feed, index)) {
    unknown_count_[launch.port]++;
    checks.fail("frame.unknown", "port " + std::to_string(launch.port) + " slot " +
                                     std::to_string(launch.slot) + ": " +
                                     std::to_string(launch.bytes.size()) +
                                     " bytes that match no ingress frame");
    return;
  }
  FrameRecord& record = frames_[feed][index];
  std::vector<int> comps;
  candidate_comps(launch.port, launch.slot, comps);
  int64_t release = INT64_MIN;
  for (int c : comps) {
    bool known = record.candidates.empty() ||
                 std::find(record.candidates.begin(), record.candidates.end(), launch.slot + c) !=
                     record.candidates.end();
    if (comps.size() == 1 || (known && !record.candidates.empty())) release = launch.slot + c;
  }
  check_launch_bytes(launch, feed, index, release);

  uint32_t bit = 1u << launch.port;
  if (record.seen & bit) {
    checks.fail("frame.once", "port " + std::to_string(launch.port) + " repeated feed " +
                                  std::to_string(feed) + " frame " + std::to_string(index) +
                                  " at slot " + std::to_string(launch.slot));
    return;
  }
  record.seen |= bit;

  // Release slot common to every port
  // After a TAP_INJECT the port may launch one slot late, which the other
  // ports of the feed decide.
  std::vector<int64_t> releases;
  for (int c : comps) releases.push_back(launch.slot + c);
  bool tap = false;
  for (int64_t slot : tap_arms_[launch.port]) tap |= slot <= launch.slot;
  if (tap && comps.size() == 1) {
    releases.push_back(launch.slot + comps[0] - 1);
    record.taps.push_back({launch.port, launch.slot, comps[0]});
  }
  if (record.candidates.empty() && !record.spread_bad) {
    record.candidates = releases;
  } else if (!record.spread_bad) {
    std::vector<int64_t> common;
    for (int64_t r : record.candidates)
      if (std::find(releases.begin(), releases.end(), r) != releases.end()) common.push_back(r);
    if (common.empty()) {
      record.spread_bad = true;
      std::string seen_at = "{";
      for (int64_t r : record.candidates) seen_at += " " + std::to_string(r);
      seen_at += " }";
      checks.fail("frame.spread", "feed " + std::to_string(feed) + " frame " + std::to_string(index) +
                                      ": port " + std::to_string(launch.port) + " launched at slot " +
                                      std::to_string(launch.slot) + " with c " +
                                      std::to_string(comps.empty() ? -1 : comps[0]) +
                                      ", other ports give release " + seen_at);
      return;
    }
    record.candidates = common;
  }
}

// ----------------------------------------------------------------------------
// Closing model-free checks
// ----------------------------------------------------------------------------
void Scoreboard::independent_end(const std::map<uint16_t, uint32_t>& registers,
                                 bool registers_valid) {
  auto reg_value = [&](uint16_t address, bool& ok) -> uint32_t {
    auto found = registers.find(address);
    ok = registers_valid && found != registers.end();
    return ok ? found->second : 0;
  };

  for (int f = 0; f < FEEDS; f++) {
    int64_t sent_kind[7] = {0};
    int64_t missing_everywhere = 0;
    bool counts_exact = true;
    bool overflow_known = true;

    int64_t prev_end = INT64_MIN;
    bool chain = true;
    bool lateness_valid = true;
    int64_t released = 0, late = 0, late_sum = 0, late_max = 0;
    int64_t ecc_fixed = 0, ecc_fatal = 0;
    int64_t fifo_fixed = 0, fifo_lost = 0, desc_fixed = 0, desc_lost = 0;
    bool any_clear = !late_max_clears_[f].empty();
    auto never_sent = [&](const FrameRecord& record, size_t n, const char* what) {
      if (record.seen == 0)
        checks.pass("frame.once");
      else
        checks.fail("frame.once", "feed " + std::to_string(f) + " frame " + std::to_string(n) +
                                      " sent after an uncorrectable " + what);
    };

    for (size_t n = 0; n < frames_[f].size(); n++) {
      FrameRecord& record = frames_[f][n];
      if (record.t_first < 0) continue;
      int64_t first_slot = stamp_slot(record.t_first) + STAMP_LAG;
      if (first_slot < power_on_slot_) continue;

      if (record.cut || record.optional) counts_exact = false;

      // A frame with an uncorrectable FIFO word counts only as a FIFO error
      if (record.fifo == 1) fifo_fixed++;
      if (record.fifo == 2) {
        if (!record.cut && !record.optional) fifo_lost++;
        never_sent(record, n, "FIFO word");
        continue;
      }
      if (!record.cut && !record.optional && record.kind != Kind::BADPRE)
        sent_kind[static_cast<int>(record.kind)]++;

      if (record.seen != 0 && !record.spread_bad) checks.pass("frame.spread");
      bool good = record.kind == Kind::GOOD && !record.cut;
      if (!good) continue;

      // A dropped descriptor leaves the release recurrence untouched
      if (record.desc == 1) desc_fixed++;
      if (record.desc == 2) {
        desc_lost++;
        never_sent(record, n, "descriptor");
        continue;
      }
      if (record.t_stamp < 0) {
        if (record.seen == 0) {
          chain = false;
          lateness_valid = false;
        }
        continue;
      }

      int64_t stamp = stamp_slot(record.t_stamp);
      int64_t release = INT64_MIN;
      if (!record.spread_bad && !record.candidates.empty()) release = record.candidates.front();

      // Subscribers that must have sent it
      int64_t window_end = release != INT64_MIN ? release + PIPE_K + 255 + record.length + 40
                                                : stamp + HOLD_MAX + 4000;
      bool any_required = false;
      for (int p = 0; p < PORTS; p++) {
        int state = subscription(p, f, first_slot, window_end);
        bool seen = record.seen & (1u << p);
        if (state == 1) any_required = true;
        if (record.seen == 0) continue;
        if (state == 1 && !seen && !record.optional)
          checks.fail("frame.once", "port " + std::to_string(p) + " never sent feed " +
                                        std::to_string(f) + " frame " + std::to_string(n) +
                                        " (release " + std::to_string(release) + ")");
        else if (state == 1 && seen)
          checks.pass("frame.once");
        else if (state == 0 && seen)
          checks.fail("frame.once", "port " + std::to_string(p) + " sent feed " + std::to_string(f) +
                                        " frame " + std::to_string(n) +
                                        " while not subscribed to that feed with link up");
      }

      if (record.seen == 0) {
        if (record.optional) {
          chain = false;
          lateness_valid = false;
        } else if (any_required) {
          missing_everywhere++;
        } else {
          overflow_known = false;
          chain = false;
          lateness_valid = false;
        }
        continue;
      }
      if (release == INT64_MIN) {
        chain = false;
        lateness_valid = false;
        continue;
      }
      if (record.candidates.size() > 1) lateness_valid = false;

      // Release recurrence R(n) = max(E + H, R(n-1) + L(n-1) + 20)
      bool near = false;
      int hold = hold_at(f, release - 255 - PIPE_K, near);
      int64_t target = stamp + hold;
      if (chain && !near && !record.optional) {
        int64_t predicted = std::max(target, prev_end);
        if (predicted == release) {
          checks.pass("frame.release");
        } else {
          checks.fail("frame.release", "feed " + std::to_string(f) + " frame " + std::to_string(n) +
                                           ": release slot " + std::to_string(release) +
                                           ", expected max(E " + std::to_string(stamp) + " + H " +
                                           std::to_string(hold) + ", previous end " +
                                           (prev_end == INT64_MIN ? std::string("none") : std::to_string(prev_end)) + ") = " +
                                           std::to_string(predicted));
        }
      } else if (release < target && !near) {
        checks.fail("frame.release", "feed " + std::to_string(f) + " frame " + std::to_string(n) +
                                         " released at " + std::to_string(release) +
                                         " before its target " + std::to_string(target));
      }
      if (near) lateness_valid = false;
      released++;
      if (record.ecc == 1) ecc_fixed++;
      if (record.ecc == 2) ecc_fatal++;
      if (release > target) {
        late++;
        late_sum += release - target;
        late_max = std::max(late_max, release - target);
      }
      prev_end = release + record.length + 20;
      chain = true;
    }

    if (!registers_valid) continue;
    bool ok = false;
    auto expect_counter = [&](int offset, int64_t value, const char* name) {
      uint32_t got = reg_value(reg::feed(f, offset), ok);
      if (!ok) return;
      if (got == static_cast<uint32_t>(value))
        checks.pass("counters");
      else
        checks.fail("counters", "feed " + std::to_string(f) + " " + name + " reads " +
                                    std::to_string(got) + ", ingress traffic gives " +
                                    std::to_string(value));
    };
    uint32_t overflow_read = reg_value(reg::feed(f, reg::OVERFLOW), ok);
    if (counts_exact && ok && overflow_read != 0) {
      // Admission drops frames of any kind, so only the total is exact
      int64_t total = 0;
      uint32_t counted = 0;
      for (int k = 0; k < 5; k++) total += sent_kind[k];
      total += fifo_lost;
      for (int offset : {reg::GOOD, reg::FCS_BAD, reg::RUNT, reg::OVERSIZE, reg::RX_ERROR, reg::OVERFLOW,
                         reg::FRAMES_FIFO_ERROR})
        counted += reg_value(reg::feed(f, offset), ok);
      if (counted == static_cast<uint32_t>(total))
        checks.pass("counters");
      else
        checks.fail("counters", "feed " + std::to_string(f) + " counts " + std::to_string(counted) +
                                    " frames in its status counters, " + std::to_string(total) + " were sent");
      if (overflow_known) expect_counter(reg::GOOD, sent_kind[0] - missing_everywhere, "FRAMES_GOOD");
    } else if (counts_exact) {
      expect_counter(reg::FCS_BAD, sent_kind[static_cast<int>(Kind::FCS)], "FRAMES_FCS_BAD");
      expect_counter(reg::RUNT, sent_kind[static_cast<int>(Kind::RUNT)], "FRAMES_RUNT");
      expect_counter(reg::OVERSIZE, sent_kind[static_cast<int>(Kind::OVERSIZE)], "FRAMES_OVERSIZE");
      expect_counter(reg::RX_ERROR, sent_kind[static_cast<int>(Kind::RXER)], "FRAMES_RX_ERROR");
      expect_counter(reg::FRAMES_FIFO_ERROR, fifo_lost, "FRAMES_FIFO_ERROR");
      expect_counter(reg::FIFO_CORRECTED, fifo_fixed, "FIFO_CORRECTED");
      if (overflow_known) {
        expect_counter(reg::GOOD, sent_kind[0] - missing_everywhere, "FRAMES_GOOD");
        expect_counter(reg::OVERFLOW, missing_everywhere, "FRAMES_OVERFLOW");
      } else {
        checks.skip("counters", "a feed had frames with no stable subscriber");
      }
    } else {
      checks.skip("counters", "cut or reset-window frames make ingress counts inexact");
      uint32_t overflow = reg_value(reg::feed(f, reg::OVERFLOW), ok);
      if (ok && overflow_known && static_cast<int64_t>(overflow) < missing_everywhere)
        checks.fail("counters", "feed " + std::to_string(f) + ": " +
                                    std::to_string(missing_everywhere) +
                                    " good frames sent on no port, FRAMES_OVERFLOW reads " +
                                    std::to_string(overflow));
    }
    if (lateness_valid) {
      expect_counter(reg::RELEASED, released, "FRAMES_RELEASED");
      expect_counter(reg::LATE, late, "FRAMES_LATE");
      uint32_t low = reg_value(reg::feed(f, reg::LATE_SUM_LO), ok);
      uint32_t high = reg_value(reg::feed(f, reg::LATE_SUM_HI), ok);
      if (ok) {
        int64_t sum = static_cast<int64_t>((static_cast<uint64_t>(high) << 32) | low);
        if (sum == late_sum)
          checks.pass("counters");
        else
          checks.fail("counters", "feed " + std::to_string(f) + " LATENESS_SUM reads " +
                                      std::to_string(sum) + ", launches give " + std::to_string(late_sum));
      }
      if (!any_clear) expect_counter(reg::LATE_MAX, late_max, "LATENESS_MAX");
      expect_counter(reg::ECC_CORRECTED, ecc_fixed, "ECC_CORRECTED");
      expect_counter(reg::ECC_UNCORRECTABLE, ecc_fatal, "ECC_UNCORRECTABLE");
      expect_counter(reg::DESC_CORRECTED, desc_fixed, "DESC_CORRECTED");
      expect_counter(reg::FRAMES_DESC_ERROR, desc_lost, "FRAMES_DESC_ERROR");
    } else {
      checks.skip("counters", "lateness needs every admitted frame seen on a port");
    }
  }

  audit_end(registers, registers_valid);

  // Frames sent per port
  if (registers_valid) {
    for (int p = 0; p < PORTS; p++) {
      bool ok = false;
      uint32_t got = reg_value(reg::port(p, reg::SENT), ok);
      if (!ok) continue;
      int64_t pins = sent_count_[p] + (break_mode_ == "counter" && p == 0 ? 1 : 0);
      if (got == static_cast<uint32_t>(pins))
        checks.pass("counters");
      else
        checks.fail("counters", "port " + std::to_string(p) + " FRAMES_SENT reads " +
                                    std::to_string(got) + ", pins show " + std::to_string(pins));
      uint32_t octets = reg_value(reg::octets(p), ok);
      if (!ok) continue;
      if (octets == static_cast<uint32_t>(sent_octets_[p]))
        checks.pass("counters");
      else
        checks.fail("counters", "port " + std::to_string(p) + " OCTETS_SENT reads " +
                                    std::to_string(octets) + ", pins show " + std::to_string(sent_octets_[p]));
    }
  }
}

// ----------------------------------------------------------------------------
// Launch audit and port upset counters
// ----------------------------------------------------------------------------
// A TAP_INJECT makes a run of one or more launches of its port one slot
// late, until a gap of at least 13 idle slots lets the tap return, so k
// writes give at least k late launches. The model comparison checks the
// exact count. LAUNCH_ERRORS counts the late launches and STATUS bit 3 shows
// them until a clear after the last one. Ports never armed launch nothing
// late and count nothing, and a port without a HISTORY_INJECT counts no
// history word.
void Scoreboard::audit_end(const std::map<uint16_t, uint32_t>& registers, bool registers_valid) {
  std::array<int64_t, PORTS> late{};
  int64_t last_late = INT64_MIN;
  for (int f = 0; f < FEEDS; f++) {
    for (size_t n = 0; n < frames_[f].size(); n++) {
      const FrameRecord& record = frames_[f][n];
      for (const auto& tap : record.taps) {
        if (record.spread_bad) continue;
        if (record.candidates.size() != 1) {
          checks.fail("audit", "port " + std::to_string(tap.port) + " feed " + std::to_string(f) + " frame " +
                                   std::to_string(n) + ": no other port decides whether it left late");
          continue;
        }
        if (record.candidates.front() == tap.slot + tap.comp - 1) {
          late[tap.port]++;
          last_late = std::max(last_late, tap.slot);
        }
      }
    }
  }
  if (break_mode_ == "audit") {
    late[0]++;
    last_late = std::max<int64_t>(last_late, 0);
  }
  for (int p = 0; p < PORTS; p++) {
    int64_t arms = static_cast<int64_t>(tap_arms_[p].size());
    if (arms == 0 && late[p] > 0)
      checks.fail("audit", "port " + std::to_string(p) + " launched " + std::to_string(late[p]) +
                               " frames one slot late without a TAP_INJECT write");
    else if (late[p] < arms)
      checks.fail("audit", "port " + std::to_string(p) + " launched " + std::to_string(late[p]) +
                               " frames one slot late after " + std::to_string(arms) + " TAP_INJECT writes");
    else
      checks.pass("audit");
  }
  if (!registers_valid) return;

  auto read = [&](uint16_t address, uint32_t& value) {
    auto found = registers.find(address);
    if (found == registers.end()) return false;
    value = found->second;
    return true;
  };
  uint32_t value = 0;
  for (int p = 0; p < PORTS; p++) {
    if (read(reg::port(p, reg::LAUNCH_ERRORS), value)) {
      if (value == static_cast<uint32_t>(late[p]))
        checks.pass("audit");
      else
        checks.fail("audit", "port " + std::to_string(p) + " LAUNCH_ERRORS reads " + std::to_string(value) +
                                 ", pins show " + std::to_string(late[p]) + " late launches");
    }
    bool armed = false;
    for (const HistoryArm& arm : history_arms_) armed |= arm.port == p;
    if (armed) continue;
    for (int offset : {reg::HISTORY_CORRECTED, reg::HISTORY_UNCORRECTABLE}) {
      if (!read(reg::port(p, offset), value)) continue;
      if (value == 0)
        checks.pass("counters");
      else
        checks.fail("counters", "port " + std::to_string(p) + " history counter " + std::to_string(offset) +
                                    " reads " + std::to_string(value) + " without any injection");
    }
  }

  // A clear within a few hundred slots of the late launch could go either way
  if (read(reg::STATUS, value)) {
    bool cleared = false;
    bool near = false;
    for (int64_t slot : status_clears_) {
      if (slot > last_late) cleared = true;
      if (last_late != INT64_MIN && std::llabs(slot - last_late) < 300) near = true;
    }
    bool expect = last_late != INT64_MIN && !cleared;
    if (near)
      checks.fail("scenario", "STATUS clear within 300 slots of a late launch");
    else if (((value & reg::STATUS_LAUNCH_ERROR) != 0) == expect)
      checks.pass("audit");
    else
      checks.fail("audit", "STATUS bit 3 reads " + std::to_string((value >> 3) & 1) + ", pins give " +
                               std::to_string(expect ? 1 : 0));
  }
}

}  // namespace tb
