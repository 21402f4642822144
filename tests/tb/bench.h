// ============================================================================
// bench.h
// Top-level testbench around mdr_top
// ============================================================================

#pragma once

#include <array>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "release_checks.h"
#include "scenario.h"
#include "scoreboard.h"
#include "tb_common.h"

class Vmdr_top;
class VerilatedContext;
class VerilatedVcdC;

#include "mdr_model.h"

namespace tb {

struct Options {
  std::string break_mode;
  std::string coverage_file;
  std::string trace_file;
  int64_t trace_from = 0;
  int64_t trace_to = INT64_MAX;
};

// ----------------------------------------------------------------------------
// Receive clock and RGMII source, one per feed
// ----------------------------------------------------------------------------
struct RxSource {
  int feed = 0;

  // clock
  bool running = true;
  bool stop_pending = false;
  int64_t restart_time = NEVER;
  int64_t anchor = 0;
  int64_t ppb = 0;
  int64_t pending_ppb = 0;
  bool ppb_pending = false;
  int64_t jitter = 0;
  int64_t pending_jitter = 0;
  int64_t quarter = -1;
  int64_t next_time = NEVER;
  int64_t last_rise = -1;
  int64_t stopped_at = -1;
  int64_t restarted_at = -1;
  uint64_t rises = 0;

  // transmitter
  enum class State { IDLE, PREAMBLE, DATA, GAP } state = State::IDLE;
  std::deque<int> queue;
  int current = -1;
  int position = 0;
  int gap_left = 0;
  int idle_er_left = 0;
  uint8_t byte = 0;
  bool dv = false;
  bool er = false;
  std::vector<uint8_t> bytes;
  int stamp_frame = -1;
  int stamp_count = 0;
  int ended_frame = -1;
  uint64_t ended_rise = 0;
};

// ----------------------------------------------------------------------------
// SPI host transaction
// ----------------------------------------------------------------------------
struct SpiTransaction {
  bool write = false;
  uint16_t address = 0;
  uint32_t data = 0;
  int64_t not_before = 0;
  int reset_bit = 0;
  int64_t reset_offset = 0;
  int64_t reset_low = 200 * NS;
  bool exact = false;
  bool ignore_reset_n = false;
  bool has_expect = false;
  uint32_t expect = 0;
  int line = 0;
  int plan = -1;
  std::function<void(uint32_t value, bool clean)> done;
};

// ----------------------------------------------------------------------------
// MDIO bus with its PHYs
// ----------------------------------------------------------------------------
struct Phy {
  bool link = true;
  bool latched_low = false;
  bool in_reset = false;
  std::array<uint16_t, 32> regs{};
};

struct MdioFrame {
  int64_t time = 0;
  bool read = false;
  int phy = 0;
  int reg = 0;
  uint16_t value = 0;
};

struct MdioBus {
  int bus = 0;
  std::array<Phy, 18> phys;
  bool mdc = false;
  bool master_en = false;
  bool master_out = false;
  int64_t master_change = -1;
  int64_t mdc_rise = -1;
  int64_t mdc_fall = -1;
  bool phy_drive = false;
  bool phy_value = true;
  int64_t pending_time = NEVER;
  bool pending_drive = false;
  bool pending_value = true;
  int ones = 0;
  bool in_frame = false;
  int bit = 0;
  int op = 0;
  int phy_address = 0;
  int reg_address = 0;
  bool responding = false;
  bool turnaround_low = false;
  uint16_t response = 0;
  uint32_t data = 0;
  std::array<int, 18> observed{};
  int64_t answer_slot = 0;
  std::vector<MdioFrame> log;
};

// ----------------------------------------------------------------------------
// Egress capture, one per port
// ----------------------------------------------------------------------------
struct PortCapture {
  bool in_frame = false;
  int64_t start = 0;
  std::vector<uint8_t> bytes;
  int64_t last_end = INT64_MIN / 2;
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
class Bench {
 public:
  Bench(const Scenario& scenario, const Options& options);
  ~Bench();
  int run();

 private:
  // design access
  void bind_pll();
  void check_pll_settings();
  void eval();

  // time and slots
  int64_t avoid_tx_edge(int64_t t) const;
  int64_t slot_of(int64_t t) const;
  int64_t slot_start(int64_t slot) const;
  bool origin_known() const { return origin_cycle_ >= 0; }

  // transmit clock
  int64_t tx_edge_time(int64_t edge) const;
  void tx_edge_event();
  void sample_egress(bool second_half);
  void slot_begin(int64_t slot);

  // receive sources
  void rx_init(RxSource& source, int feed);
  int64_t rx_mean_time(const RxSource& source, int64_t quarter) const;
  int64_t rx_quarter_time(const RxSource& source, int64_t quarter) const;
  void rx_event(RxSource& source);
  void rx_next_cycle(RxSource& source);
  void rx_stop_now(RxSource& source);
  void rx_start(RxSource& source, int64_t t);

  // SPI host
  void spi_queue(SpiTransaction transaction, bool front = false);
  void spi_event();
  void spi_start();
  bool spi_write_outcome(int64_t last_rise, int64_t cs_fall, bool& ambiguous);
  void reset_n_schedule(int64_t t, bool level);
  void reset_n_event();
  bool reset_n_low_within(int64_t from, int64_t to);

  // MDIO
  void mdio_after_eval(MdioBus& bus);
  void mdio_sample(MdioBus& bus, bool value);
  void mdio_frame_done(MdioBus& bus);
  void mdio_apply_pending(MdioBus& bus);
  void mdio_drive_pins();
  void phy_reset_check();
  void phy_reset_follow();

  // power-on reset
  void lock_set(bool level);

  // model
  void model_flush(int64_t through_slot);
  void model_new();
  void read_compare(bool clean);
  bool queue_exact_write(uint16_t address, uint32_t data, int64_t commit, int line, int plan);
  void place_writes(int64_t slot);
  void place_reads(int64_t slot);

  // scenario
  bool action_time(const Action& action, int64_t& t) const;
  void action_run(const Action& action);
  void action_port(const Action& action);
  void action_frames(const Action& action);
  void host_write(const Action& action, uint16_t address, uint32_t data);
  void committed_write(int64_t last_rise, uint16_t address, uint32_t data, bool placed);
  void start_dump(bool closing_only);
  static std::vector<uint16_t> with_high_words(const std::vector<uint16_t>& addresses);
  void action_inject(const Action& action);
  void inject_write(const Action& action, uint16_t address, uint32_t data);

  // injection writes placed against the take of the arm before them
  int64_t rx_event_time(const RxSource& source, int64_t quarter) const;
  int64_t ingress_take(uint16_t address, const RxSource& source, const FrameRecord& record, int64_t first) const;
  void hold_frame(int plan_index);
  void place_after_take(int plan_index);
  void read_after_take(const Action& action);
  int64_t link_change_after(int port, int64_t from) const;
  void finish();

  // ingress frame bytes
  int size_pick(const std::string& spec, int index);

  const Scenario& scenario_;
  Options options_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vmdr_top> top_;
  std::unique_ptr<VerilatedVcdC> trace_;
  unsigned char* pll_clkop_ = nullptr;
  unsigned char* pll_clkos_ = nullptr;
  unsigned char* pll_lock_ = nullptr;
  std::mt19937_64 random_;

  int64_t now_ = 0;
  bool need_eval_ = false;
  uint64_t evals_ = 0;

  // transmit clock
  int64_t tx_first_edge_ = 0;
  int64_t tx_edge_ = 0;
  int64_t tx_next_ = 0;
  int64_t cycle_ = -1;
  int64_t origin_cycle_ = -1;
  int64_t origin_time_ = -1;
  int64_t lock_fall_ = -1;
  bool lock_ = false;
  int64_t clk25_next_ = 0;
  bool clk25_ = false;
  uint32_t low_ctl_ = 0;
  std::array<uint32_t, 4> low_txd_{};
  std::array<PortCapture, PORTS> capture_;
  int64_t outputs_checked_from_ = NEVER;

  // sources
  std::array<RxSource, FEEDS> rx_;
  std::array<MdioBus, 2> mdio_;

  // SPI host
  std::deque<SpiTransaction> spi_queue_;
  bool spi_active_ = false;
  SpiTransaction spi_current_;
  std::vector<int64_t> spi_times_;
  size_t spi_step_ = 0;
  int spi_bits_ = 0;
  uint64_t spi_frame_bits_ = 0;
  uint32_t spi_read_ = 0;
  bool spi_turnaround_ok_ = true;
  int64_t spi_cs_fall_ = 0;
  int64_t spi_cs_rise_ = -1;
  int64_t spi_period_ = 40 * NS;
  bool spi_reset_overlap_ = false;
  bool spi_model_read_ = false;

  // RESET_N pin
  std::vector<std::pair<int64_t, bool>> reset_n_history_;
  std::deque<std::pair<int64_t, bool>> reset_n_plan_;
  bool reset_n_ = true;
  int64_t reset_n_rise_ = -1;

  // PHY reset lines
  uint32_t phy_reset_reg_ = 0;
  uint32_t phy_pins_last_ = 0x10000;
  int64_t phy_reset_change_ = 0;

  // model
  std::unique_ptr<mdr::Model> model_;
  int64_t model_through_ = -1;
  std::deque<mdr::RegisterRead> model_reads_;
  std::set<std::tuple<int64_t, int, bool>> model_links_;
  std::deque<std::pair<int64_t, int>> link_probes_;
  int link_mid_frame_ = 0;

  // CONFIG writes placed after a port's next load or polled link change, and
  // reads placed after its next polled link change
  struct Placement {
    int port;
    int64_t offset;
    uint16_t address;
    uint32_t value;
    int line;
    int64_t from;
    bool queued;
    bool after_link = false;
  };
  std::vector<Placement> placements_;
  std::vector<Placement> read_placements_;
  std::vector<int> placed_ports_;
  std::vector<std::pair<int64_t, std::tuple<int, bool>>> link_plan_;

  // Injection writes placed against the take of the arm before them
  struct TakePlan {
    uint16_t address;
    uint32_t value;
    int feed;
    int64_t offset;
    int line;
    int frame = -1;
    int64_t commit = INT64_MIN;
  };
  std::vector<TakePlan> take_plans_;
  std::array<int, FEEDS> held_plan_{{-1, -1}};
  std::map<uint16_t, std::pair<int64_t, uint32_t>> arm_writes_;

  // scenario
  size_t next_action_ = 0;
  int64_t action_ready_ = 0;
  bool stimulus_done_ = false;
  int64_t drain_until_ = NEVER;
  bool dump_started_ = false;
  bool snapshot_taken_ = false;
  bool dump_done_ = false;
  bool finished_ = false;
  int64_t last_action_time_ = 0;
  uint32_t frame_serial_[FEEDS] = {0, 0};
  std::array<uint32_t, PORTS> desired_config_{};
  std::array<uint32_t, PORTS> desired_stage_{};
  uint32_t staged_ports_ = 0;
  std::array<std::pair<int64_t, uint32_t>, FEEDS> ecc_pending_{{{-1, 0}, {-1, 0}}};
  std::array<std::pair<int64_t, uint32_t>, FEEDS> ingress_pending_{{{-1, 0}, {-1, 0}}};
  std::array<std::pair<int64_t, uint32_t>, FEEDS> desc_pending_{{{-1, 0}, {-1, 0}}};
  bool status_known_ = false;
  int open_frames_ = 0;
  std::map<uint16_t, uint32_t> dump_values_;
  bool dump_clean_ = true;

  Scoreboard board_;
  ReleaseChecks release_;
};

}  // namespace tb
