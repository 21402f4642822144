// ============================================================================
// mdr_engine.h
// Model engine shared by the feed and port code
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <set>
#include <utility>
#include <vector>

#include "mdr_internal.h"

namespace mdr {

void end_with_bad_fcs(std::vector<uint8_t>& wire, int length, int bad_word);

struct RegisterWrite {
  int64_t slot;
  uint16_t addr;
  uint32_t value;
};

struct Engine {
  explicit Engine(const Config& settings);

  Config config;
  int64_t half = 0;
  bool origin_set = false;
  int64_t t0 = 0;
  int64_t period = 8'000'000;
  int64_t last_time = NEVER;
  int64_t processed = -1;

  std::array<Ingress, 2> ingress;
  std::array<Feed, 2> feeds;
  std::array<Port, 32> port_list;
  std::vector<std::pair<int64_t, uint32_t>> inject_writes;
  ArmRegister history_arm{{}, HISTORY_ARM_CLEAR};
  ArmRegister ingress_arm{{}, INGRESS_ARM_CLEAR};
  ArmRegister desc_arm{{}, DESC_ARM_CLEAR};
  ArmRegister tap_arm;
  std::vector<int64_t> status_clears;
  std::set<int64_t> launch_error_slots;
  std::deque<RequestWrite> request_writes;
  std::deque<int64_t> commit_takes;
  std::vector<ConfigChange> config_changes;
  std::array<std::vector<Request>, 2> requests;
  std::array<std::vector<int64_t>, 2> refused_sets;
  std::array<std::vector<int64_t>, 2> refused_clears;
  std::deque<RegisterWrite> register_writes;
  std::vector<uint32_t> registers;
  std::vector<Launch> launches;
  // A read samples its register from slot r - 3 to r + 1, each as the run
  // passes it, so the result does not depend on where a run stops
  struct PendingRead {
    RegisterRead read;
    int next_delta = -3;
    int64_t added = 0;
    uint64_t whole = 0;
  };
  std::deque<PendingRead> read_queue;
  std::array<MdioBus, 2> mdio;
  std::vector<std::pair<int64_t, uint32_t>> phy_reset_writes{{NEVER, 0}};
  std::vector<LinkChange> link_changes;
  std::vector<RegisterRead> reads_done;
  uint32_t counter_high = 0;
  std::vector<int64_t> sweep_stalls;     // slot r - 1 of every read of a live store counter
  int64_t ingress_latch = NEVER;         // slot S of a snapshot whose ingress group is still to latch

  // Time axis
  int64_t slot_of(int64_t t) const;
  void check_time(int64_t t, const char* call);

  // Ingress
  void count_activity(Ingress& receiver, int64_t cycle, bool active);
  void count_quiet(Ingress& receiver, int64_t cycle, int64_t cycles);
  void close_cycles(Ingress& receiver, int64_t through);
  void apply_rx_events(Ingress& receiver, int64_t slot);
  void fifo_write(Ingress& receiver, int64_t slot, uint8_t kind, uint8_t value, int64_t stamp, bool first);
  bool clock_active(Ingress& receiver, int64_t slot);
  void rx_edge(int f, int64_t t, uint8_t byte, bool dv, bool er);

  // Writer, calendar, playout
  void apply_frees(Feed& feed, int64_t slot);
  bool inject_armed(Feed& feed, int f, int64_t slot);
  void count_status(Feed& feed, uint8_t status);
  bool fifo_check(int f, const Symbol& symbol);
  void writer_symbol(int f, const Symbol& symbol, bool lost);
  bool writer_discard(Feed& feed, const Symbol& symbol, bool lost);
  void writer_reset(int f, const ResetEvent& event);
  void advance_feed(int f, int64_t slot);
  int64_t hold_at(const Feed& feed, int64_t slot) const;
  int64_t compute_start(Feed& feed, const Descriptor& descriptor, int64_t earliest);
  void advance_calendar(int f, int64_t slot);
  void start_frame(int f, int64_t start);
  void drop_descriptor(int f, int64_t slot);

  // Epochs and requests
  void resolve_request(const RequestWrite& write);
  bool request_done(int kind, int port, int64_t n);
  void request_flip(int kind, int feed, int64_t slot);
  void advance_epochs(int f, int64_t slot);
  void take_epochs(Port& port, int64_t n, int64_t x);
  void epoch_event(Port& port, int kind, int64_t n);
  bool busy(int kind) const;
  bool refused(int kind) const;
  int64_t complete_slot(int kind, const Request& request) const;
  void latch_ingress();
  void latch_feed(int f, int64_t y);
  void latch_port(const Port& port);
  const Request* read_bank() const;
  uint64_t snapshot_value(uint16_t addr) const;
  uint32_t snapshot_word(uint16_t addr) const;

  // Egress ports
  enum TapKind { TAP_IDLE, TAP_SOF, TAP_BODY };
  TapKind lookup(int f, int64_t x, const StreamFrame** frame) const;
  void port_input(int port, int64_t slot, InputKind kind, uint32_t value);
  void remove_input(Port& port, int64_t slot, uint32_t value);
  static uint32_t value_at(const std::vector<RegisterEntry>& log, int64_t slot);
  static void log_value(std::vector<RegisterEntry>& log, int64_t slot, uint32_t value, bool committed);
  void config_write(int port, int64_t commit, uint32_t value);
  void commit_take(int64_t slot);
  void commit_apply(Port& port, int64_t n);
  void schedule_enable(Port& port);
  void cancel_enable(Port& port);
  void enable_after_start(Port& port, int64_t n, int64_t end);
  void notify_ports(int f, const StreamFrame& frame);
  void port_step(Port& port, int64_t slot);
  bool offset_set(Port& port, int64_t slot);
  const HistoryFlip* history_flip(const Port& port, int64_t x) const;
  bool load_held(const Port& port, int64_t slot) const;
  int64_t load_slot(const Port& port, int64_t slot) const;
  Launch launch_frame(Port& port, int64_t slot, const StreamFrame& frame);
  int64_t port_next_event(const Port& port) const;
  void advance_ports(int64_t slot);

  // MDIO
  bool phy_in_reset(int bus, int address, int64_t rise) const;
  void advance_mdio(int bus, int64_t slot);
  void phy_link(int64_t t, int bus, int address, bool up);
  void phy_register(int64_t t, int bus, int address, int reg, uint16_t value);
  void mdio_command(int bus, int64_t commit, uint32_t value);
  uint32_t mdio_data(int bus, int64_t slot) const;

  // Host
  void host_write(int64_t t, uint16_t addr, uint32_t data);
  void host_read(int64_t t, uint16_t addr);
  void advance(int64_t slot);
  void advance_to(int64_t slot);
  void step_to(int64_t slot);
  void run_until(int64_t slot);
  std::vector<Launch> take_launches();
  uint32_t read_register(uint16_t addr);
  uint64_t* counter_field(uint16_t addr);
  uint64_t counter_value(uint16_t addr);
  static bool counter(uint16_t addr);
  static bool snapshot_low(uint16_t addr) {
    return addr >= SNAPSHOT_LOW && addr < SNAPSHOT_HIGH && counter(addr & 0x0FFF);
  }
  static int read_lag(uint16_t addr);
  int64_t writer_words(const Feed& feed) const;
};

}  // namespace mdr
