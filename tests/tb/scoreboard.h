// ============================================================================
// scoreboard.h
// Launch comparison and model-free frame checks
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "tb_common.h"

namespace tb {

// ----------------------------------------------------------------------------
// Frames sent on the ingress ports
// ----------------------------------------------------------------------------
enum class Kind : uint8_t { GOOD, FCS, RUNT, OVERSIZE, RXER, BADPRE, CUT };

struct FrameRecord {
  uint32_t seq = 0;
  uint16_t length = 0;
  Kind kind = Kind::GOOD;
  uint8_t preamble = 7;
  uint16_t gap = 12;
  int32_t er_at = -1;
  int32_t cut_at = -1;
  int64_t cut_for = 0;
  bool idle_er = false;
  int64_t not_before = 0;

  int64_t t_first = -1;
  int64_t t_last = -1;
  int64_t t_stamp = -1;
  bool cut = false;
  bool optional = false;

  // receive cycle that starts the preamble, and release slot, where an
  // injection write was placed against them
  int64_t planned_start = -1;
  int64_t planned_release = INT64_MIN;

  int ecc = 0;
  int ecc_word = 0;
  int ecc_bit_a = 0;
  int ecc_bit_b = 0;
  bool ecc_b = false;

  // bits flipped in one ingress FIFO word and in the descriptor
  int fifo = 0;
  int desc = 0;

  // launches that a TAP_INJECT may have made one slot late
  struct TapLaunch {
    int port;
    int64_t slot;
    int comp;
  };
  std::vector<TapLaunch> taps;

  uint32_t seen = 0;
  bool spread_bad = false;
  std::vector<int64_t> candidates;
};

struct Launch {
  int port = 0;
  int64_t slot = 0;
  std::vector<uint8_t> bytes;
};

// ----------------------------------------------------------------------------
// Register settings as seen by the design
// ----------------------------------------------------------------------------
struct PortSetting {
  int64_t slot = 0;
  bool enable = false;
  int feed = 0;
  int comp = 0;
  int force = 0;
  bool mdio_link = false;
  bool uncertain = false;
  bool config = false;   // the entry sets enable, feed and comp
};

struct HoldSetting {
  int64_t slot = 0;
  int hold = HOLD_MIN;
};

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------
class Scoreboard {
 public:
  void reset(uint64_t seed, int slot_bits, const std::string& break_mode);
  void power_on(int64_t slot);

  // frames
  int add_frame(int feed, const FrameRecord& record);
  FrameRecord& frame(int feed, int index) { return frames_[feed][index]; }
  int frame_count(int feed) const { return static_cast<int>(frames_[feed].size()); }
  std::vector<uint8_t> frame_bytes(int feed, const FrameRecord& record) const;
  void mark_all_unlaunched_optional();

  // settings
  void port_write(int64_t slot, int port, uint32_t value);
  void committed_write(int64_t slot, int port, uint32_t value);
  void force_write(int64_t slot, int port, uint32_t value);
  void mdio_link(int64_t slot, int port, bool up);
  void hold_write(int64_t slot, int feed, uint32_t value);
  void ecc_arm(int64_t t_commit, int feed, uint32_t value);
  void history_arm(int64_t slot, uint32_t value, bool exact = false);
  void tap_arm(int64_t slot, int port);
  void status_clear(int64_t slot);
  void late_max_clear(int64_t slot, int feed);
  void commit_setting(int64_t slot, int port, uint32_t value, bool uncertain);
  const std::vector<PortSetting>& port_history(int port) const { return ports_[port]; }
  const PortSetting& port_now(int port) const { return ports_[port].back(); }
  int hold_now(int feed) const { return holds_[feed].back().hold; }

  // launches
  void expected(const Launch& launch);
  void captured(const Launch& launch);
  void drop_captured_after(int64_t slot);
  void compare_ready();
  void compare_end();
  bool break_read(int64_t slot);

  // closing checks
  void independent_end(const std::map<uint16_t, uint32_t>& registers,
                       bool registers_valid);
  int64_t stamp_slot(int64_t t_stamp) const;
  void set_origin(int64_t origin_time) { origin_time_ = origin_time; }

 private:
  struct Pending {
    std::deque<Launch> expected;
    std::deque<Launch> got;
    bool first_reported = false;
  };

  struct HistoryArm {
    int64_t slot;
    int port;
    int feed;
    int index;
    uint32_t mask;
    bool used;
    bool exact;
  };

  bool identify(const std::vector<uint8_t>& bytes, int& feed, int& index) const;
  void check_launch_bytes(const Launch& launch, int feed, int index, int64_t release);
  void history_effect(const Launch& launch, int feed, int index, int64_t release,
                      std::vector<uint8_t>& expect);
  void audit_end(const std::map<uint16_t, uint32_t>& registers, bool registers_valid);
  void observe(const Launch& launch);
  bool candidate_comps(int port, int64_t launch, std::vector<int>& comps) const;
  int subscription(int port, int feed, int64_t from, int64_t to) const;
  int hold_at(int feed, int64_t slot, bool& near_change) const;
  void compare_pair(int port, const Launch& expected, const Launch& got);

  uint64_t seed_ = 1;
  int slot_bits_ = 24;
  std::string break_mode_;
  bool broke_ = false;
  int64_t origin_time_ = 0;
  int64_t power_on_slot_ = 0;

  std::array<std::vector<FrameRecord>, FEEDS> frames_;
  std::array<std::vector<PortSetting>, PORTS> ports_;
  std::array<std::vector<HoldSetting>, FEEDS> holds_;
  std::array<std::vector<int64_t>, FEEDS> late_max_clears_;
  std::array<std::vector<std::pair<int64_t, uint32_t>>, FEEDS> ecc_arms_;
  std::vector<HistoryArm> history_arms_;
  std::array<std::vector<int64_t>, PORTS> tap_arms_;
  std::vector<int64_t> status_clears_;
  std::array<Pending, PORTS> pending_;
  std::array<int64_t, PORTS> sent_count_{};
  std::array<int64_t, PORTS> sent_octets_{};
  std::array<int64_t, PORTS> unknown_count_{};
};

}  // namespace tb
