// ============================================================================
// release_checks.h
// Snapshot equality and commit alignment checks
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "scenario.h"
#include "scoreboard.h"
#include "tb_common.h"

namespace tb {

using ReadDone = std::function<void(uint32_t value, bool clean, int64_t read_slot)>;
using ReadQueue = std::function<void(uint16_t address, int line, ReadDone done)>;

// ----------------------------------------------------------------------------
// Release 1.2 constants
// ----------------------------------------------------------------------------
constexpr int EPOCH_LEAD = TB_EPOCH_LEAD;
constexpr int COMPLETE_LAG = TB_COMPLETE_LAG;
constexpr int READ_SLOT_LAG = TB_READ_SLOT_LAG;
constexpr int64_t LONGEST_FRAME_SLOTS = 8 + MAX_FRAME;
constexpr int64_t TAP_REACH = 256;
constexpr int64_t GATHER_SLOTS = 1;
constexpr int64_t SWEEP_VISITS = 255;
constexpr int64_t SWEEP_STALLS = 17;
constexpr int64_t BANK_SWITCH_SLOTS = 7;
constexpr int64_t COMPLETION_BOUND = EPOCH_LEAD + 2 * LONGEST_FRAME_SLOTS + TAP_REACH + PIPE_K + GATHER_SLOTS +
                                     SWEEP_VISITS + SWEEP_STALLS + BANK_SWITCH_SLOTS;

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------
class ReleaseChecks {
 public:
  ReleaseChecks(Scoreboard& board, int slot_bits) : board_(board), slot_bits_(slot_bits) {}
  void set_reader(ReadQueue read) { read_ = std::move(read); }

  void power_on(int64_t origin_time);
  void power_off(int64_t t);
  void host_write(int64_t commit_slot, uint16_t address, uint32_t data);
  void launch(const Launch& launch);
  void slot(int64_t slot);
  bool action(const Action& action, int64_t slot);
  void finish();
  bool busy() const;

 private:
  struct Interval {
    int64_t origin = 0;
    int64_t end = INT64_MAX;
  };

  struct LaunchEntry {
    int interval;
    int64_t slot;
    int64_t last;   // slot of the last byte
    int feed;
    uint32_t seq;
  };

  struct Snapshot {
    int line = 0;
    int interval = 0;
    int64_t request = INT64_MIN;
    int64_t busy_slot = INT64_MIN;
    int64_t done_slot = INT64_MIN;
    int polls = 0;
    int bank = -1;
    bool complete = false;
    bool finished = false;
    bool clean = true;
    std::vector<int> ports;
    std::set<int> declared;
    std::map<uint16_t, uint32_t> words;
    std::map<int, int> eligible;
  };

  struct PortChange {
    int port;
    uint32_t before;
    uint32_t after;
    bool excluded = false;
    std::string why;
    int64_t rewritten = INT64_MAX;   // first direct CONFIG write after the bound
  };

  struct Commit {
    int interval = 0;
    int64_t slot = 0;
    std::vector<PortChange> ports;
  };

  struct Settle {
    int64_t slot;
    int port;
    uint32_t value;
  };

  struct CommitWait {
    int line = 0;
    int64_t request = INT64_MIN;
    int polls = 0;
    bool finished = false;
  };

  // snapshot equality
  void snapshot_start(const Action& action);
  void snapshot_poll(size_t index);
  void snapshot_words(size_t index);
  void snapshot_eligible(Snapshot& snap, const Snapshot& before);
  bool stable(int port, int64_t from, int64_t to, int& feed, std::string& why) const;
  void released_range(const Snapshot& snap, int feed, int64_t& frames_low, int64_t& frames_high,
                      int64_t& octets_low, int64_t& octets_high) const;
  void snapshot_judge(size_t index);
  uint64_t word64(const Snapshot& snap, uint16_t address) const;

  // commit alignment
  void commit_taken(int64_t slot);
  void commit_judge(const Action& action, int64_t slot);
  void commit_poll(size_t index);

  std::vector<int> port_range(const std::string& text, const Action& action) const;

  Scoreboard& board_;
  int slot_bits_;
  ReadQueue read_;

  std::vector<Interval> intervals_{Interval{}};
  std::array<std::vector<LaunchEntry>, PORTS> launches_;

  int64_t snapshot_request_ = INT64_MIN;
  std::vector<Snapshot> snapshots_;
  int64_t equal_checks_ = 0;
  int64_t pairs_ = 0;

  std::array<uint32_t, PORTS> config_{};
  std::array<uint32_t, PORTS> staged_{};
  std::array<bool, PORTS> is_staged_{};
  std::vector<Commit> commits_;
  std::vector<Settle> settles_;
  int64_t commit_request_ = INT64_MIN;
  std::vector<CommitWait> waits_;
};

}  // namespace tb
