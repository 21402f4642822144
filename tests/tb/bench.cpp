// ============================================================================
// bench.cpp
// Clocks, pin drivers and monitors around mdr_top
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <stdexcept>

#include "Vmdr_top.h"
#include "mdr_model.h"
#include "verilated.h"
#include "verilated_syms.h"

#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_vcd_c.h"
#else
class VerilatedVcdC {};
#endif

namespace tb {

namespace {

constexpr int64_t SPI_SKEW = 1237;
constexpr int64_t RESET_N_TO_CS = 100 * NS;
constexpr int64_t CS_IDLE = 100 * NS;
constexpr int64_t INGRESS_SETTLE = 4 * US;
constexpr int64_t MDIO_SETUP = 10 * NS;
constexpr int64_t MDC_PERIOD_MIN = 400 * NS;
constexpr int64_t MDC_PULSE_MIN = 160 * NS;
constexpr int64_t POR_OUTPUT_GRACE = 3;

// The ingress port takes its arm as it reads the FIFO word, three slots
// before the writer is presented with the symbol, and the descriptor queue
// as it pushes, two slots after the END is presented
constexpr int64_t FIFO_READ_AHEAD = 3;
constexpr int64_t DESC_PUSH_LAG = 2;

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

uint16_t phy_default(int reg, int address) {
  switch (reg) {
    case 0: return 0x1140;
    case 1: return 0x7949;
    case 2: return 0x4D44;
    case 3: return static_cast<uint16_t>(0x5200 | address);
    default: return 0;
  }
}

// Reset line of each PHY address on a bus: 0 serves the ingress PHY alone
int reset_line_of(int address) {
  if (address == 17) return 0;
  int port = address - 1;
  if (port <= 2) return 1;
  if (port <= 5) return 2;
  return 3 + (port - 6) / 2;
}

// Bits flipped by an injection: a bit number at or above the codeword width
// flips nothing and bit B equal to bit A cancels
int flip_count(uint32_t bit_a, uint32_t bit_b, bool has_b, uint32_t width) {
  uint64_t mask = 0;
  if (bit_a < width) mask ^= 1ull << bit_a;
  if (has_b && bit_b < width) mask ^= 1ull << bit_b;
  return __builtin_popcountll(mask);
}

}  // namespace

// ----------------------------------------------------------------------------
// Construction
// ----------------------------------------------------------------------------
Bench::Bench(const Scenario& scenario, const Options& options)
    : scenario_(scenario), options_(options), random_(scenario.seed), release_(board_, scenario.slot_bits) {
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(static_cast<int>(scenario.seed & 0x7FFFFFFF));
  top_ = std::make_unique<Vmdr_top>(context_.get(), "TOP");

  top_->clk25 = 0;
  top_->reset_n = 0;
  top_->spi_sck = 0;
  top_->spi_cs_n = 0;
  top_->spi_mosi = 0;
  top_->rx_clk = 0;
  top_->rx_ctl = 0;
  top_->rx_d = 0;
  top_->mdio = 3;

  board_.reset(scenario.seed, scenario.slot_bits, options.break_mode);
  release_.set_reader([this](uint16_t address, int line, ReadDone done) {
    SpiTransaction read;
    read.address = address;
    read.not_before = now_;
    read.line = line;
    read.done = [this, done](uint32_t value, bool clean) {
      // spi_times_ still holds this frame's edges; index 47 is the 24th SCK rise
      done(value, clean, slot_of(spi_times_[47]) + READ_SLOT_LAG);
    };
    spi_queue(std::move(read));
  });

#if VM_TRACE
  if (!options.trace_file.empty()) {
    context_->traceEverOn(true);
    trace_ = std::make_unique<VerilatedVcdC>();
    top_->trace(trace_.get(), 99);
    trace_->open(options.trace_file.c_str());
  }
#else
  if (!options.trace_file.empty()) throw std::runtime_error("this build has no trace support (TB_TRACE=1)");
#endif
  bind_pll();
  *pll_clkop_ = 0;
  *pll_clkos_ = 0;

  // Power-up edges
  // An event-driven simulator clears a flop through an asynchronous reset only
  // on the reset's edge, while the device clears it for as long as the level
  // is held. The pins that act as asynchronous resets (LOCK, RESET_N, CS_N)
  // therefore start in the other state and settle before the first clock edge.
  *pll_lock_ = 1;
  top_->eval();
  *pll_lock_ = 0;
  top_->reset_n = 1;
  top_->spi_cs_n = 1;
  top_->eval();

  // Clock phases
  tx_first_edge_ = 4 * NS + static_cast<int64_t>(random_() % (1 * NS));
  tx_next_ = tx_first_edge_;
  clk25_next_ = 1 * NS + static_cast<int64_t>(random_() % (20 * NS));
  spi_period_ = static_cast<int64_t>(std::llround(1e9 / scenario.spi_mhz)) + SPI_SKEW;
  for (int f = 0; f < FEEDS; f++) rx_init(rx_[f], f);
  for (int b = 0; b < 2; b++) {
    mdio_[b].bus = b;
    for (int a = 1; a <= 17; a++)
      for (int r = 0; r < 32; r++) mdio_[b].phys[a].regs[r] = phy_default(r, a);
  }
  lock_fall_ = 0;
  reset_n_history_.push_back({0, true});
}

Bench::~Bench() {
#if VM_TRACE
  if (trace_) trace_->close();
#endif
  if (top_) top_->final();
}

// ----------------------------------------------------------------------------
// Design access
// ----------------------------------------------------------------------------
void Bench::bind_pll() {
  const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
  int found = 0;
  if (scopes) {
    for (const auto& entry : *scopes) {
      const VerilatedVarNameMap* vars = entry.second->varsp();
      if (!vars) continue;
      auto clkop = vars->find("pll_clkop_drive");
      auto clkos = vars->find("pll_clkos_drive");
      auto lock = vars->find("pll_lock_drive");
      if (clkop == vars->end() || clkos == vars->end() || lock == vars->end()) continue;
      pll_clkop_ = static_cast<unsigned char*>(clkop->second.datap());
      pll_clkos_ = static_cast<unsigned char*>(clkos->second.datap());
      pll_lock_ = static_cast<unsigned char*>(lock->second.datap());
      found++;
    }
  }
  if (found != 1)
    throw std::runtime_error("expected exactly one EHXPLLL from tests/sim/ecp5_sim.sv, found " +
                             std::to_string(found));
}

void Bench::check_pll_settings() {
  const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
  for (const auto& entry : *scopes) {
    const VerilatedVarNameMap* vars = entry.second->varsp();
    if (!vars || vars->find("pll_clki_div") == vars->end()) continue;
    auto value = [&](const char* name) {
      return *static_cast<int32_t*>(vars->find(name)->second.datap());
    };
    int clki_div = value("pll_clki_div");
    int clkfb_div = value("pll_clkfb_div");
    int clkop_div = value("pll_clkop_div");
    int clkos_div = value("pll_clkos_div");
    double clkop_mhz = 25.0 * clkfb_div / clki_div;
    double vco_mhz = clkop_mhz * clkop_div;
    double clkos_mhz = vco_mhz / clkos_div;
    double phase_vco = (value("pll_clkos_cphase") - (clkos_div - 1) + value("pll_clkos_fphase") / 8.0) -
                       (value("pll_clkop_cphase") - (clkop_div - 1) + value("pll_clkop_fphase") / 8.0);
    double shift_ns = phase_vco * 1000.0 / vco_mhz;
    std::printf("pll: CLKOP %.3f MHz, CLKOS %.3f MHz, CLKOS after CLKOP by %.3f ns, VCO %.1f MHz\n",
                clkop_mhz, clkos_mhz, shift_ns, vco_mhz);
    bool ok = value("pll_feedback_op") == 1 && std::fabs(clkop_mhz - 125.0) < 1e-6 &&
              std::fabs(clkos_mhz - 125.0) < 1e-6 && value("pll_clkos_on") == 1 &&
              std::fabs(std::fmod(shift_ns + 8.0, 8.0) - double(TX_CLKOS_LAG) / NS) < 1e-6 &&
              vco_mhz >= 400 && vco_mhz <= 800;
    char expected[128];
    std::snprintf(expected, sizeof expected, "EHXPLLL settings do not give 125 MHz with CLKOS %.3f ns after CLKOP from 25 MHz",
                  double(TX_CLKOS_LAG) / NS);
    if (ok)
      checks.pass("pll");
    else
      checks.fail("pll", expected);
    return;
  }
  checks.fail("pll", "EHXPLLL settings not found");
}

void Bench::eval() {
  top_->eval();
  evals_++;
#if VM_TRACE
  if (trace_ && now_ >= options_.trace_from && now_ <= options_.trace_to) trace_->dump(static_cast<uint64_t>(now_ / PS));
#endif
  need_eval_ = false;
  for (MdioBus& bus : mdio_) mdio_after_eval(bus);
}

// ----------------------------------------------------------------------------
// Time and slots
// ----------------------------------------------------------------------------
int64_t Bench::avoid_tx_edge(int64_t t) const {
  int64_t offset = t - tx_first_edge_;
  if (offset % TX_HALF == 0 || (offset - TX_CLKOS_LAG) % TX_HALF == 0) return t + 1;
  return t;
}

int64_t Bench::slot_of(int64_t t) const {
  if (!origin_known()) return INT64_MIN / 4;
  return floor_div(t - origin_time_, TX_PERIOD);
}

int64_t Bench::slot_start(int64_t slot) const { return origin_time_ + slot * TX_PERIOD; }

// ----------------------------------------------------------------------------
// Transmit clock
// ----------------------------------------------------------------------------
// tx_clk rises, tx_clk90 rises, tx_clk falls, tx_clk90 falls
int64_t Bench::tx_edge_time(int64_t edge) const {
  static const int64_t offsets[4] = {0, TX_CLKOS_LAG, TX_HALF, TX_HALF + TX_CLKOS_LAG};
  return tx_first_edge_ + (edge / 4) * TX_PERIOD + offsets[edge & 3];
}

void Bench::tx_edge_event() {
  switch (tx_edge_ & 3) {
    case 0:
      cycle_ = tx_edge_ / 4;
      if (origin_known() && cycle_ >= origin_cycle_) slot_begin(cycle_ - origin_cycle_);
      *pll_clkop_ = 1;
      break;
    case 1:
      sample_egress(false);
      *pll_clkos_ = 1;
      break;
    case 2:
      *pll_clkop_ = 0;
      break;
    default:
      sample_egress(true);
      *pll_clkos_ = 0;
      break;
  }
  need_eval_ = true;
  tx_edge_++;
  tx_next_ = tx_edge_time(tx_edge_);
}

void Bench::slot_begin(int64_t slot) {
  if (slot == 0) model_new();

  if (slot > 0 && slot % scenario_.compare_every == 0) model_flush(slot - 1);
  place_writes(slot);
  place_reads(slot);
  release_.slot(slot);

  // Polled link changes seen by a port while it sends
  while (!link_probes_.empty() && link_probes_.front().first <= slot) {
    const int port = link_probes_.front().second;
    link_probes_.pop_front();
    if (capture_[port].in_frame) link_mid_frame_++;
  }

  // Link changes seen on the MDIO buses against the model's poll schedule
  while (!link_plan_.empty() && link_plan_.front().first <= slot) {
    auto item = link_plan_.front();
    link_plan_.erase(link_plan_.begin());
    if (!model_) continue;
    auto found = model_links_.find({item.first, std::get<0>(item.second), std::get<1>(item.second)});
    if (found != model_links_.end()) {
      model_links_.erase(found);
      checks.pass("mdio.link");
      link_probes_.push_back({item.first + CONFIG_SEEN_LAG, std::get<0>(item.second)});
    } else {
      checks.fail("mdio.link", "port " + std::to_string(std::get<0>(item.second)) + " link " +
                                   (std::get<1>(item.second) ? "up" : "down") + " in slot " +
                                   std::to_string(item.first) + " not predicted by the model");
    }
  }
  while (!model_links_.empty() && std::get<0>(*model_links_.begin()) < slot - 1) {
    const auto& item = *model_links_.begin();
    checks.fail("mdio.link", "model predicts port " + std::to_string(std::get<1>(item)) + " link " +
                                 (std::get<2>(item) ? "up" : "down") + " in slot " +
                                 std::to_string(std::get<0>(item)) + ", not seen on the bus");
    model_links_.erase(model_links_.begin());
  }
  phy_reset_follow();
  if ((slot & 15) == 0) phy_reset_check();
}

void Bench::sample_egress(bool second_half) {
  uint32_t ctl = top_->eg_ctl;
  uint32_t txc = top_->eg_txc;
  bool checking = now_ >= outputs_checked_from_ && lock_;

  if (!second_half) {
    low_ctl_ = ctl;
    for (int w = 0; w < 4; w++) low_txd_[w] = top_->eg_txd[w];
    if (checking && txc != 0)
      checks.fail("pins.txc", "TXC high before the tx_clk90 rising edge, ports " + hex(txc));
    return;
  }
  if (checking && txc != 0xFFFFFFFFu)
    checks.fail("pins.txc", "TXC low before the tx_clk90 falling edge, ports " + hex(~txc));

  bool any_txd = false;
  for (int w = 0; w < 4; w++) any_txd |= (top_->eg_txd[w] | low_txd_[w]) != 0;
  if (ctl == 0 && low_ctl_ == 0 && !any_txd && open_frames_ == 0) return;

  bool in_reset = !lock_ || !origin_known() || cycle_ < origin_cycle_;
  int64_t slot = origin_known() ? cycle_ - origin_cycle_ : 0;
  for (int p = 0; p < PORTS; p++) {
    bool en_low = (low_ctl_ >> p) & 1;
    bool en_high = (ctl >> p) & 1;
    uint8_t low = (low_txd_[p / 8] >> (4 * (p % 8))) & 0xF;
    uint8_t high = (top_->eg_txd[p / 8] >> (4 * (p % 8))) & 0xF;
    PortCapture& port = capture_[p];

    if (in_reset) {
      if ((en_low || en_high) && lock_fall_ > 0 && now_ > lock_fall_ + POR_OUTPUT_GRACE * TX_PERIOD)
        checks.fail("pins.reset", "port " + std::to_string(p) + " TX_CTL high during power-on reset");
      if (port.in_frame) open_frames_--;
      port.in_frame = false;
      port.bytes.clear();
      continue;
    }
    if (en_low != en_high)
      checks.fail("pins.ctl", "port " + std::to_string(p) + " TX_CTL halves differ in slot " +
                                  std::to_string(slot) + " (TX_ER)");
    if (en_low) {
      if (!port.in_frame) {
        port.in_frame = true;
        open_frames_++;
        port.start = slot;
        port.bytes.clear();
        int64_t idle = slot - port.last_end;
        if (idle < 12)
          checks.fail("pins.gap", "port " + std::to_string(p) + " starts a frame at slot " +
                                      std::to_string(slot) + " after " + std::to_string(idle) +
                                      " idle slots");
        else
          checks.pass("pins.gap");
      }
      port.bytes.push_back(static_cast<uint8_t>(low | (high << 4)));
    } else {
      if (low | high)
        checks.fail("pins.idle", "port " + std::to_string(p) + " TXD not zero while idle in slot " +
                                     std::to_string(slot));
      if (port.in_frame) {
        port.in_frame = false;
        open_frames_--;
        port.last_end = slot;
        Launch launch;
        launch.port = p;
        launch.slot = port.start;
        launch.bytes.swap(port.bytes);
        release_.launch(launch);
        // The scoreboard judges the launch by the settings of its slots, so
        // the CONFIG values that commits wrote up to now must reach it first
        if (model_) model_flush(slot - 1);
        board_.captured(launch);
      }
    }
  }
}

// ----------------------------------------------------------------------------
// Receive sources
// ----------------------------------------------------------------------------
void Bench::rx_init(RxSource& source, int feed) {
  source.feed = feed;
  source.anchor = 3 * NS + static_cast<int64_t>(random_() % (8 * NS));
  source.quarter = -1;
  source.next_time = avoid_tx_edge(rx_quarter_time(source, -1));
}

int64_t Bench::rx_mean_time(const RxSource& source, int64_t quarter) const {
  __int128 numerator = static_cast<__int128>(quarter) * TX_PERIOD * 1000000000LL;
  __int128 denominator = static_cast<__int128>(4) * (1000000000LL + source.ppb);
  __int128 step = numerator >= 0 ? numerator / denominator
                                 : -((-numerator + denominator - 1) / denominator);
  return source.anchor + static_cast<int64_t>(step);
}

// Cycle jitter moves the four quarters of a cycle together, the data change
// before its rising edge included, so the high time and the data's centring
// stay as they are while the periods alternate long and short
int64_t Bench::rx_quarter_time(const RxSource& source, int64_t quarter) const {
  int64_t cycle = floor_div(quarter + 1, 4);
  return rx_mean_time(source, quarter) + ((cycle & 1) ? source.jitter : -source.jitter);
}

void Bench::rx_event(RxSource& source) {
  int phase = static_cast<int>(((source.quarter % 4) + 4) % 4);
  int f = source.feed;
  switch (phase) {
    case 3:
      rx_next_cycle(source);
      top_->rx_d = static_cast<uint8_t>((top_->rx_d & ~(0xF << (4 * f))) | ((source.byte & 0xF) << (4 * f)));
      top_->rx_ctl = static_cast<uint8_t>((top_->rx_ctl & ~(1 << f)) | (source.dv << f));
      break;
    case 0: {
      if (source.ppb_pending) {
        source.anchor = rx_mean_time(source, source.quarter);
        source.quarter = 0;
        source.ppb = source.pending_ppb;
        source.jitter = source.pending_jitter;
        source.ppb_pending = false;
      }
      top_->rx_clk = static_cast<uint8_t>(top_->rx_clk | (1 << f));
      need_eval_ = true;
      source.last_rise = now_;
      source.rises++;
      if (model_ && now_ > origin_time_) model_->rx_edge(f, now_, source.byte, source.dv, source.er);

      // Frame timing at the pins
      if (source.stamp_frame >= 0) {
        if (++source.stamp_count == STAMP_LAG) {
          board_.frame(f, source.stamp_frame).t_stamp = now_;
          source.stamp_frame = -1;
        }
      }
      if (source.current >= 0 && source.state == RxSource::State::PREAMBLE && source.position == 1) {
        FrameRecord& record = board_.frame(f, source.current);
        record.t_first = now_;
        bool after_restart = source.restarted_at >= 0 && now_ < source.restarted_at + INGRESS_SETTLE;
        bool after_power_on = !origin_known() || now_ < origin_time_ + INGRESS_SETTLE;
        if (after_restart || after_power_on || !lock_) record.optional = true;
      }
      if (source.current >= 0 && source.state == RxSource::State::GAP && source.position == -1) {
        board_.frame(f, source.current).t_last = now_;
        if (desc_pending_[f].first >= 0) {
          // Taken by the descriptor of the first good frame to end after the commit
          FrameRecord& record = board_.frame(f, source.current);
          bool pushes = record.kind == Kind::GOOD && record.fifo != 2;
          if (now_ >= desc_pending_[f].first && pushes) {
            uint32_t data = desc_pending_[f].second;
            record.desc = flip_count((data >> 2) & 0x3F, (data >> 8) & 0x3F, (data >> 14) & 1, 55);
            desc_pending_[f].first = -1;
          } else if (pushes && now_ >= desc_pending_[f].first - 200 * NS) {
            checks.fail("scenario", "feed " + std::to_string(f) + " frame ends " +
                                        time_text(desc_pending_[f].first - now_) +
                                        " before a DESC_INJECT commit");
          }
        }
        source.ended_frame = source.current;
        source.ended_rise = source.rises;
        source.stamp_frame = source.current;
        source.stamp_count = 0;
        if (STAMP_LAG == 0) {
          board_.frame(f, source.current).t_stamp = now_;
          source.stamp_frame = -1;
        }
        source.current = -1;
        source.position = 0;
      }
      break;
    }
    case 1:
      top_->rx_d = static_cast<uint8_t>((top_->rx_d & ~(0xF << (4 * f))) | ((source.byte >> 4) << (4 * f)));
      top_->rx_ctl = static_cast<uint8_t>((top_->rx_ctl & ~(1 << f)) | ((source.dv ^ source.er) << f));
      break;
    default:
      top_->rx_clk = static_cast<uint8_t>(top_->rx_clk & ~(1 << f));
      need_eval_ = true;
      if (source.stop_pending) {
        rx_stop_now(source);
        return;
      }
      break;
  }
  source.quarter++;
  source.next_time = avoid_tx_edge(rx_quarter_time(source, source.quarter));
}

void Bench::rx_next_cycle(RxSource& source) {
  int f = source.feed;
  source.er = false;
  switch (source.state) {
    case RxSource::State::GAP:
    case RxSource::State::IDLE:
      if (source.state == RxSource::State::GAP) {
        source.byte = 0;
        source.dv = false;
        if (source.idle_er_left > 0 && source.gap_left <= 4 && source.gap_left >= 2) {
          source.er = true;
          source.byte = 0x0E;
          source.idle_er_left--;
        }
        if (--source.gap_left <= 0) source.state = RxSource::State::IDLE;
        return;
      }
      if (!source.queue.empty() && board_.frame(f, source.queue.front()).not_before <= now_) {
        source.current = source.queue.front();
        source.queue.pop_front();
        FrameRecord& record = board_.frame(f, source.current);
        if (record.planned_start >= 0) {
          if (now_ == record.planned_start)
            checks.pass("placement");
          else
            checks.fail("placement", "feed " + std::to_string(f) + " frame " + std::to_string(source.current) +
                                         " starts at " + time_text(now_) + ", planned for " +
                                         time_text(record.planned_start));
        }
        if (ecc_pending_[f].first >= 0) {
          // The arm takes the first frame whose preamble starts after it is set
          if (now_ >= ecc_pending_[f].first) {
            uint32_t data = ecc_pending_[f].second;
            int word = (data >> 2) & 0xFF;
            int bit_a = (data >> 10) & 0x7F;
            int bit_b = (data >> 17) & 0x7F;
            bool has_b = (data >> 24) & 1;
            if (word < (record.length + 7) / 8 && record.kind == Kind::GOOD) {
              record.ecc = has_b && bit_b != bit_a ? 2 : 1;
              record.ecc_word = word;
              record.ecc_bit_a = bit_a;
              record.ecc_bit_b = bit_b;
              record.ecc_b = has_b;
            }
            ecc_pending_[f].first = -1;
          } else if (now_ >= ecc_pending_[f].first - 400 * NS) {
            checks.fail("scenario", "feed " + std::to_string(f) +
                                        " frame starts too close to an ECC_INJECT commit");
          }
        }
        if (ingress_pending_[f].first >= 0) {
          // Taken by the first frame whose first DATA is read after the commit
          if (now_ >= ingress_pending_[f].first) {
            uint32_t data = ingress_pending_[f].second;
            int index = (data >> 2) & 0x7FF;
            if (record.kind == Kind::BADPRE)
              checks.fail("scenario", "feed " + std::to_string(f) + " INGRESS_INJECT meets a bad preamble");
            if (index <= record.length)
              record.fifo = flip_count((data >> 13) & 0x3F, (data >> 19) & 0x3F, (data >> 25) & 1, 36);
            ingress_pending_[f].first = -1;
          } else if (now_ >= ingress_pending_[f].first - 400 * NS) {
            checks.fail("scenario", "feed " + std::to_string(f) + " frame starts " +
                                        time_text(ingress_pending_[f].first - now_) +
                                        " before an INGRESS_INJECT commit");
          }
        }
        source.bytes = board_.frame_bytes(f, record);
        source.state = RxSource::State::PREAMBLE;
        source.position = 0;
        // fall through into the preamble
      } else {
        source.byte = 0;
        source.dv = false;
        return;
      }
      [[fallthrough]];
    case RxSource::State::PREAMBLE: {
      const FrameRecord& record = board_.frame(f, source.current);
      source.dv = true;
      if (source.position < record.preamble) {
        source.byte = (record.kind == Kind::BADPRE && source.position == 2) ? 0x5D : 0x55;
        source.position++;
      } else {
        source.byte = 0xD5;
        source.state = RxSource::State::DATA;
        source.position = 0;
      }
      return;
    }
    case RxSource::State::DATA: {
      FrameRecord& record = board_.frame(f, source.current);
      int i = source.position;
      source.byte = source.bytes[static_cast<size_t>(i)];
      source.dv = true;
      source.er = record.kind == Kind::RXER && i == record.er_at;
      if (record.kind == Kind::CUT && i == record.cut_at) {
        source.stop_pending = true;
        source.restart_time = NEVER;
      }
      source.position++;
      if (source.position == record.length) {
        source.state = RxSource::State::GAP;
        source.gap_left = record.gap;
        source.idle_er_left = record.idle_er ? 3 : 0;
        source.position = -1;
      }
      return;
    }
  }
}

void Bench::rx_stop_now(RxSource& source) {
  int f = source.feed;
  source.running = false;
  source.stop_pending = false;
  source.stopped_at = now_;
  source.next_time = NEVER;
  if (source.current >= 0) {
    FrameRecord& record = board_.frame(f, source.current);
    record.cut = true;
    record.optional = true;
    if (record.kind == Kind::CUT && record.cut_for > 0) source.restart_time = now_ + record.cut_for;
    source.current = -1;
  }
  if (source.stamp_frame >= 0) {
    board_.frame(f, source.stamp_frame).optional = true;
    source.stamp_frame = -1;
  }
  if (source.ended_frame >= 0 && source.rises - source.ended_rise <= TB_FIFO_WRITE_LAG + 2)
    board_.frame(f, source.ended_frame).optional = true;
  source.state = RxSource::State::GAP;
  source.gap_left = 12;
  source.position = 0;
  source.dv = false;
  source.er = false;
  source.byte = 0;
}

void Bench::rx_start(RxSource& source, int64_t t) {
  if (source.running) return;
  source.running = true;
  source.restart_time = NEVER;
  source.restarted_at = t;
  source.anchor = t + TX_PERIOD / 4;
  source.quarter = -1;
  source.next_time = avoid_tx_edge(rx_quarter_time(source, -1));
  if (source.next_time < now_) source.next_time = now_ + 1;
}

// ----------------------------------------------------------------------------
// SPI host
// ----------------------------------------------------------------------------
void Bench::spi_queue(SpiTransaction transaction, bool front) {
  if (front)
    spi_queue_.push_front(std::move(transaction));
  else
    spi_queue_.push_back(std::move(transaction));
}

void Bench::spi_start() {
  if (spi_active_ || spi_queue_.empty()) return;
  SpiTransaction& next = spi_queue_.front();
  if (!lock_ || !origin_known() || (!reset_n_ && !next.ignore_reset_n)) return;
  int64_t t = std::max({now_ + 1, next.not_before, origin_time_ + RESET_N_TO_CS, spi_cs_rise_ + CS_IDLE});
  if (!next.ignore_reset_n) t = std::max(t, reset_n_rise_ + RESET_N_TO_CS);

  if (next.exact && t != next.not_before)
    checks.fail("placement", "line " + std::to_string(next.line) + ": placed access starts late");
  spi_current_ = std::move(next);
  spi_queue_.pop_front();
  spi_active_ = true;

  int bits = spi_current_.write ? 56 : 64;
  spi_bits_ = bits;
  if (spi_current_.write)
    spi_frame_bits_ = (0x02ull << 48) | (static_cast<uint64_t>(spi_current_.address) << 32) |
                      spi_current_.data;
  else
    spi_frame_bits_ = (0x03ull << 56) | (static_cast<uint64_t>(spi_current_.address) << 40);

  int64_t half = spi_period_ / 2;
  spi_times_.clear();
  spi_times_.push_back(avoid_tx_edge(t));
  for (int i = 0; i < bits; i++) {
    int64_t rise = t + half + static_cast<int64_t>(i) * spi_period_;
    spi_times_.push_back(avoid_tx_edge(rise));
    spi_times_.push_back(avoid_tx_edge(rise + half));
  }
  spi_times_.push_back(avoid_tx_edge(t + static_cast<int64_t>(bits) * spi_period_ + half));
  spi_step_ = 0;

  // A placed write's commit slot, or a placed read's read slot (index 47 is
  // the 24th SCK rise), sets the slot of the take that the frame must give
  if (spi_current_.plan >= 0) {
    TakePlan& plan = take_plans_[static_cast<size_t>(spi_current_.plan)];
    plan.commit = spi_current_.write ? slot_of(spi_times_[static_cast<size_t>(2 * bits - 1)]) + WRITE_COMMIT_LAG
                                     : slot_of(spi_times_[47]) + READ_SLOT_LAG;
    if (plan.frame >= 0) hold_frame(spi_current_.plan);
  }
  spi_read_ = 0;
  spi_turnaround_ok_ = true;

  if (spi_current_.reset_bit > 0) {
    int64_t rise = spi_times_[static_cast<size_t>(2 * spi_current_.reset_bit - 1)];
    int64_t fall = avoid_tx_edge(rise + spi_current_.reset_offset);
    reset_n_schedule(fall, false);
    reset_n_schedule(avoid_tx_edge(fall + spi_current_.reset_low), true);
  }
}

bool Bench::spi_write_outcome(int64_t last_rise, int64_t cs_fall, bool& ambiguous) {
  ambiguous = false;
  int64_t check_end = last_rise + (WRITE_COMMIT_LAG / 2) * TX_PERIOD;
  int64_t unsure_end = last_rise + (WRITE_COMMIT_LAG + 2) * TX_PERIOD;
  if (reset_n_low_within(cs_fall - RESET_N_TO_CS, check_end)) return false;
  if (lock_fall_ > cs_fall) return false;
  if (reset_n_low_within(check_end, unsure_end)) ambiguous = true;
  return true;
}

void Bench::spi_event() {
  size_t step = spi_step_++;
  size_t last = spi_times_.size() - 1;
  need_eval_ = true;
  if (step == 0) {
    spi_cs_fall_ = now_;
    spi_model_read_ = false;
    spi_reset_overlap_ = !reset_n_;
    top_->spi_cs_n = 0;
    top_->spi_mosi = (spi_frame_bits_ >> (spi_bits_ - 1)) & 1;
    return;
  }
  if (step == last) {
    top_->spi_cs_n = 1;
    top_->spi_mosi = 0;
    spi_active_ = false;
    spi_cs_rise_ = now_;
    bool clean = !spi_reset_overlap_ && !reset_n_low_within(spi_cs_fall_ - RESET_N_TO_CS, now_) &&
                 lock_ && lock_fall_ < spi_cs_fall_;
    if (!spi_current_.write) {
      if (clean && !spi_turnaround_ok_)
        checks.fail("spi", "MISO not zero in the turnaround of a read of " + hex(spi_current_.address, 4));
      if (clean && spi_current_.has_expect) {
        if (spi_read_ == spi_current_.expect)
          checks.pass("spi");
        else
          checks.fail("spi", "line " + std::to_string(spi_current_.line) + ": read " +
                                 hex(spi_current_.address, 4) + " gave " + hex(spi_read_) +
                                 ", expected " + hex(spi_current_.expect));
      }
      if (spi_model_read_) read_compare(clean);
    }
    if (spi_current_.done) spi_current_.done(spi_read_, clean);
    return;
  }
  int bit = static_cast<int>((step - 1) / 2);
  if (step % 2 == 1 && bit == 23 && !spi_current_.write && model_) {
    model_->host_read(now_, spi_current_.address);
    spi_model_read_ = true;
  }
  if (step % 2 == 1) {
    // Rising SCK edge: the host samples MISO just before it
    if (!spi_current_.write && bit >= 24) {
      bool miso = top_->spi_miso & 1;
      if (bit < 32)
        spi_turnaround_ok_ &= !miso;
      else
        spi_read_ = (spi_read_ << 1) | (miso ? 1u : 0u);
    }
    top_->spi_sck = 1;
    if (!reset_n_) spi_reset_overlap_ = true;
    if (spi_current_.write && bit == spi_bits_ - 1) {
      bool ambiguous = false;
      bool commit = !spi_reset_overlap_ && spi_write_outcome(now_, spi_cs_fall_, ambiguous);
      if (ambiguous)
        checks.fail("scenario", "line " + std::to_string(spi_current_.line) +
                                    ": RESET_N falls inside the uncertain part of a write's commit window");
      if (commit) committed_write(now_, spi_current_.address, spi_current_.data, spi_current_.plan >= 0);
    }
  } else {
    top_->spi_sck = 0;
    if (bit + 1 < spi_bits_) top_->spi_mosi = (spi_frame_bits_ >> (spi_bits_ - 2 - bit)) & 1;
  }
}

void Bench::reset_n_schedule(int64_t t, bool level) {
  auto place = std::upper_bound(reset_n_plan_.begin(), reset_n_plan_.end(), std::make_pair(t, level),
                                [](const auto& a, const auto& b) { return a.first < b.first; });
  reset_n_plan_.insert(place, {t, level});
}

void Bench::reset_n_event() {
  auto item = reset_n_plan_.front();
  reset_n_plan_.pop_front();
  reset_n_ = item.second;
  top_->reset_n = reset_n_ ? 1 : 0;
  reset_n_history_.push_back({now_, reset_n_});
  if (reset_n_) reset_n_rise_ = now_;
  need_eval_ = true;
}

bool Bench::reset_n_low_within(int64_t from, int64_t to) {
  bool level = true;
  for (const auto& item : reset_n_history_)
    if (item.first <= from) level = item.second;
  if (!level) return true;
  for (const auto& item : reset_n_history_)
    if (item.first > from && item.first <= to && !item.second) return true;
  for (const auto& item : reset_n_plan_)
    if (item.first > from && item.first <= to && !item.second) return true;
  for (size_t i = next_action_; i < scenario_.actions.size(); i++) {
    const Action& action = scenario_.actions[i];
    if (action.verb != "reset_n" || action.word_int(0) != 0) continue;
    int64_t t = 0;
    if (action_time(action, t) && t > from && t <= to) return true;
  }
  return false;
}

// ----------------------------------------------------------------------------
// MDIO
// ----------------------------------------------------------------------------
void Bench::mdio_after_eval(MdioBus& bus) {
  int b = bus.bus;
  bool mdc = (top_->mdc >> b) & 1;
  bool en = (top_->mdio__en >> b) & 1;
  bool out = (top_->mdio__out >> b) & 1;
  bool old_value = bus.master_en ? bus.master_out : (bus.phy_drive ? bus.phy_value : true);

  if (en != bus.master_en || (en && out != bus.master_out)) {
    if (lock_ && bus.mdc_rise >= 0 && now_ - bus.mdc_rise < MDIO_SETUP)
      checks.fail("mdio.timing", "bus " + std::to_string(b) + " master changes MDIO " +
                                     std::to_string((now_ - bus.mdc_rise) / PS) + " ps after MDC rises");
    bus.master_change = now_;
    bus.master_en = en;
    bus.master_out = out;
    if (en && bus.phy_drive)
      checks.fail("mdio.contention", "bus " + std::to_string(b) + " master drives MDIO while PHY " +
                                         std::to_string(bus.phy_address) + " drives it");
  }
  if (mdc != bus.mdc) {
    if (mdc) {
      if (lock_ && bus.master_change >= 0 && bus.master_change != now_ &&
          now_ - bus.master_change < MDIO_SETUP)
        checks.fail("mdio.timing", "bus " + std::to_string(b) + " MDIO set up only " +
                                       std::to_string((now_ - bus.master_change) / PS) +
                                       " ps before MDC rises");
      if (lock_ && bus.master_change == now_)
        checks.fail("mdio.timing", "bus " + std::to_string(b) + " MDIO and MDC change together");
      if (lock_ && bus.mdc_rise >= 0 && now_ - bus.mdc_rise < MDC_PERIOD_MIN)
        checks.fail("mdio.timing", "bus " + std::to_string(b) + " MDC period " +
                                       std::to_string((now_ - bus.mdc_rise) / PS) + " ps");
      if (lock_ && bus.mdc_fall >= 0 && bus.mdc_rise >= 0 && now_ - bus.mdc_fall < MDC_PULSE_MIN)
        checks.fail("mdio.timing", "bus " + std::to_string(b) + " MDC low for " +
                                       std::to_string((now_ - bus.mdc_fall) / PS) + " ps");
      bus.mdc_rise = now_;
      mdio_sample(bus, old_value);
    } else {
      if (lock_ && bus.mdc_rise >= 0 && now_ - bus.mdc_rise < MDC_PULSE_MIN)
        checks.fail("mdio.timing", "bus " + std::to_string(b) + " MDC high for " +
                                       std::to_string((now_ - bus.mdc_rise) / PS) + " ps");
      bus.mdc_fall = now_;
    }
    bus.mdc = mdc;
  }
  mdio_drive_pins();
}

void Bench::mdio_drive_pins() {
  uint8_t value = 0;
  for (const MdioBus& bus : mdio_) {
    bool level = bus.master_en ? bus.master_out : (bus.phy_drive ? bus.phy_value : true);
    value |= static_cast<uint8_t>(level << bus.bus);
  }
  top_->mdio = value;
}

void Bench::mdio_apply_pending(MdioBus& bus) {
  bus.phy_drive = bus.pending_drive;
  bus.phy_value = bus.pending_value;
  bus.pending_time = NEVER;
  if (bus.phy_drive && bus.master_en)
    checks.fail("mdio.contention", "bus " + std::to_string(bus.bus) + " PHY drives MDIO while the master does");
  mdio_drive_pins();
}

void Bench::mdio_sample(MdioBus& bus, bool value) {
  auto schedule = [&](bool drive, bool level) {
    bus.pending_time = now_ + scenario_.mdio_delay;
    bus.pending_drive = drive;
    bus.pending_value = level;
  };
  if (!bus.in_frame) {
    if (value) {
      bus.ones++;
    } else {
      if (bus.ones >= 32) {
        bus.in_frame = true;
        bus.bit = 1;
        bus.op = 0;
        bus.phy_address = 0;
        bus.reg_address = 0;
        bus.data = 0;
        bus.responding = false;
      }
      bus.ones = 0;
    }
    return;
  }

  int i = bus.bit++;
  if (i == 1) {
    if (!value) {
      checks.fail("mdio.frame", "bus " + std::to_string(bus.bus) + " start field is 00");
      bus.in_frame = false;
    }
    return;
  }
  if (i <= 3) {
    bus.op = (bus.op << 1) | value;
    return;
  }
  if (i <= 8) {
    bus.phy_address = (bus.phy_address << 1) | value;
    return;
  }
  if (i <= 13) {
    bus.reg_address = (bus.reg_address << 1) | value;
    if (i == 13) {
      bus.answer_slot = slot_of(now_);
      bool present = bus.phy_address >= 1 && bus.phy_address <= 17 && !bus.phys[bus.phy_address].in_reset;
      if (bus.op != 2 && bus.op != 1) {
        checks.fail("mdio.frame", "bus " + std::to_string(bus.bus) + " bad opcode " + std::to_string(bus.op));
        bus.in_frame = false;
        bus.ones = 0;
        return;
      }
      if (bus.op == 2 && present) {
        Phy& phy = bus.phys[bus.phy_address];
        uint16_t value_out = phy.regs[bus.reg_address];
        if (bus.reg_address == 1) {
          value_out = static_cast<uint16_t>((value_out & ~0x0004) | ((phy.link && !phy.latched_low) ? 4 : 0));
          phy.latched_low = false;
        }
        bus.response = value_out;
        bus.responding = true;
      }
    }
    return;
  }
  if (i == 14) {
    if (bus.op == 2) {
      if (bus.master_en)
        checks.fail("mdio.frame", "bus " + std::to_string(bus.bus) + " master drives the read turnaround");
      if (bus.responding) schedule(true, false);
    } else if (!value) {
      checks.fail("mdio.frame", "bus " + std::to_string(bus.bus) + " write turnaround is not 10");
    }
    return;
  }
  if (i == 15) {
    bus.turnaround_low = !value;
    if (bus.op == 2 && bus.responding) schedule(true, (bus.response >> 15) & 1);
    return;
  }
  bus.data = (bus.data << 1) | value;
  if (bus.op == 2 && bus.responding) {
    if (i < 31)
      schedule(true, (bus.response >> (30 - i)) & 1);
    else
      schedule(false, true);
  }
  if (i == 31) mdio_frame_done(bus);
}

void Bench::mdio_frame_done(MdioBus& bus) {
  bus.in_frame = false;
  bus.ones = 0;
  MdioFrame frame;
  frame.time = now_;
  frame.read = bus.op == 2;
  frame.phy = bus.phy_address;
  frame.reg = bus.reg_address;
  frame.value = static_cast<uint16_t>(bus.data);
  if (bus.log.size() > 4096) bus.log.erase(bus.log.begin(), bus.log.begin() + 2048);
  bus.log.push_back(frame);

  bool present = frame.phy >= 1 && frame.phy <= 17 && !bus.phys[frame.phy].in_reset;
  if (!frame.read && present && frame.reg != 1) {
    bus.phys[frame.phy].regs[frame.reg] = frame.value;
    if (model_) model_->phy_register(avoid_tx_edge(now_), bus.bus, frame.phy, frame.reg, frame.value);
  }

  // Link state as the master has just seen it
  // A PHY that leaves the turnaround high (absent or in reset) counts as down.
  if (frame.read && frame.reg == 1 && frame.phy >= 1 && frame.phy <= 17 && origin_known()) {
    int up = bus.turnaround_low && ((frame.value >> 2) & 1);
    if (up != bus.observed[frame.phy]) {
      bus.observed[frame.phy] = up;
      if (frame.phy <= 16) {
        int port = 16 * bus.bus + frame.phy - 1;
        int64_t slot = bus.answer_slot + MDIO_LINK_LAG;
        link_plan_.push_back({slot, std::make_tuple(port, up != 0)});
        std::sort(link_plan_.begin(), link_plan_.end(),
                  [](const auto& a, const auto& b) { return a.first < b.first; });
        board_.mdio_link(slot, port, up != 0);
      }
    }
  }
}

void Bench::phy_reset_follow() {
  uint32_t pins = top_->phy_rst_n & 0xFFFF;
  if (pins == phy_pins_last_) return;
  phy_pins_last_ = pins;
  for (int b = 0; b < 2; b++) {
    MdioBus& bus = mdio_[b];
    for (int a = 1; a <= 17; a++) {
      int line = 8 * b + reset_line_of(a);
      bool in_reset = !((pins >> line) & 1);
      Phy& phy = bus.phys[a];
      if (in_reset && !phy.in_reset) {
        for (int r = 0; r < 32; r++) {
          uint16_t value = phy_default(r, a);
          if (model_ && value != phy.regs[r]) model_->phy_register(avoid_tx_edge(now_), b, a, r, value);
          phy.regs[r] = value;
        }
        // A PHY in reset lets go of MDIO and forgets the frame it was in
        if (bus.in_frame && bus.phy_address == a) {
          bus.in_frame = false;
          bus.responding = false;
          bus.ones = 0;
        }
        if (bus.responding || bus.phy_drive || bus.pending_time != NEVER) {
          if (bus.phy_address == a) {
            bus.pending_time = NEVER;
            bus.phy_drive = false;
            bus.responding = false;
            mdio_drive_pins();
          }
        }
      }
      phy.in_reset = in_reset;
    }
  }
}

void Bench::phy_reset_check() {
  uint32_t pins = top_->phy_rst_n & 0xFFFF;
  if (!lock_ || !origin_known()) return;
  int64_t slot = slot_of(now_);
  if (slot < 8) return;
  uint32_t expect = ~phy_reset_reg_ & 0xFFFF;
  if (std::llabs(slot - phy_reset_change_) <= 24) return;
  if (pins != expect)
    checks.fail("pins.phy_rst_n", "phy_rst_n reads " + hex(pins, 4) + ", PHY_RESET gives " + hex(expect, 4) +
                                      " at slot " + std::to_string(slot));
  else
    checks.pass("pins.phy_rst_n");
}

// ----------------------------------------------------------------------------
// Power-on reset
// ----------------------------------------------------------------------------
void Bench::lock_set(bool level) {
  if (level == lock_) return;
  lock_ = level;
  *pll_lock_ = level ? 1 : 0;
  need_eval_ = true;
  if (level) {
    int64_t first = now_ < tx_first_edge_ ? 0 : floor_div(now_ - tx_first_edge_, TX_PERIOD) + 1;
    origin_cycle_ = first + POR_RELEASE_EDGES - 1;
    origin_time_ = tx_first_edge_ + origin_cycle_ * TX_PERIOD;
    board_.set_origin(origin_time_);
    board_.power_on(0);
    release_.power_on(origin_time_);
    outputs_checked_from_ = origin_time_ + 2 * TX_PERIOD;
    phy_reset_reg_ = 0;
    phy_reset_change_ = 0;
    for (MdioBus& bus : mdio_) bus.observed.fill(0);
    for (PortCapture& port : capture_) port.last_end = INT64_MIN / 2;
    link_plan_.clear();
    desired_config_.fill(0);
    desired_stage_.fill(0);
    staged_ports_ = 0;
    for (auto& item : ecc_pending_) item.first = -1;
    for (auto& item : ingress_pending_) item.first = -1;
    for (auto& item : desc_pending_) item.first = -1;
  } else {
    lock_fall_ = now_;
    release_.power_off(now_);
    if (model_) {
      model_flush(slot_of(now_) - 2);
      board_.compare_ready();
      model_.reset();
    }
    board_.drop_captured_after(slot_of(now_) - 2);
    board_.compare_end();
    board_.mark_all_unlaunched_optional();
    for (int f = 0; f < FEEDS; f++)
      if (rx_[f].stamp_frame >= 0) board_.frame(f, rx_[f].stamp_frame).optional = true;
    origin_cycle_ = -1;
    outputs_checked_from_ = NEVER;
  }
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
// A placed write starts so that its last SCK rising edge falls in the middle
// of the slot that gives the commit slot wanted. The bus must be free then, or
// the placement fails.
bool Bench::queue_exact_write(uint16_t address, uint32_t data, int64_t commit, int line, int plan) {
  int64_t last_rise = slot_start(commit - WRITE_COMMIT_LAG) + TX_PERIOD / 2;
  int64_t start = last_rise - spi_period_ / 2 - 55 * spi_period_;
  if (start <= now_ || spi_active_ || !spi_queue_.empty()) return false;
  SpiTransaction write;
  write.write = true;
  write.address = address;
  write.data = data;
  write.not_before = start;
  write.exact = true;
  write.line = line;
  write.plan = plan;
  spi_queue(std::move(write));
  return true;
}

// A placed CONFIG write makes the port see it in the slot wanted
void Bench::place_writes(int64_t slot) {
  if (!model_) return;
  for (Placement& placement : placements_) {
    if (placement.queued) continue;
    int64_t seen = 0;
    int port = (placement.address - 0x0200) / 8;
    if (placement.after_link) {
      // The port's rules see a polled link change CONFIG_SEEN_LAG slots after
      // it reaches the port, like a setting
      int64_t change = link_change_after(placement.port, placement.from);
      if (change == INT64_MIN) continue;
      seen = change + CONFIG_SEEN_LAG + placement.offset;
    } else {
      int64_t change = model_->next_change(placement.port);
      if (change == INT64_MIN || change <= model_through_) continue;
      seen = change + placement.offset;
    }
    placement.queued = true;
    if (!queue_exact_write(placement.address, placement.value, seen - CONFIG_SEEN_LAG, placement.line, -1)) {
      checks.fail(placement.after_link ? "placement" : "settle",
                  "line " + std::to_string(placement.line) + ": port " + std::to_string(placement.port) +
                                " write cannot be placed for slot " + std::to_string(seen) + " in slot " +
                                std::to_string(slot));
      continue;
    }
    if (placement.after_link)
      checks.pass("placement");
    else
      placed_ports_.push_back(port);
  }
}

int64_t Bench::link_change_after(int port, int64_t from) const {
  for (const auto& item : model_links_)
    if (std::get<1>(item) == port && std::get<0>(item) > from) return std::get<0>(item);
  return INT64_MIN;
}

// A placed read starts so that its 24th SCK rising edge falls in the middle
// of the slot eight slots before the read slot wanted.
void Bench::place_reads(int64_t slot) {
  if (!model_) return;
  for (Placement& placement : read_placements_) {
    if (placement.queued) continue;
    int64_t change = link_change_after(placement.port, placement.from);
    if (change == INT64_MIN) continue;
    int64_t read_slot = change + placement.offset;
    int64_t edge = slot_start(read_slot - 8) + TX_PERIOD / 2;
    int64_t start = edge - spi_period_ / 2 - 23 * spi_period_;
    placement.queued = true;
    if (start <= now_ || spi_active_ || !spi_queue_.empty()) {
      checks.fail("mdio.read", "line " + std::to_string(placement.line) + ": read cannot be placed for slot " +
                                   std::to_string(read_slot) + " in slot " + std::to_string(slot));
      continue;
    }
    SpiTransaction read;
    read.address = placement.address;
    read.not_before = start;
    read.exact = true;
    read.line = placement.line;
    spi_queue(std::move(read));
    checks.pass("mdio.read");
  }
}

void Bench::model_new() {
  mdr::Config config;
  config.slot_bits = scenario_.slot_bits;
  config.poll_phys = true;
  model_ = std::make_unique<mdr::Model>(config);
  model_reads_.clear();
  model_links_.clear();
  model_->tx_origin(origin_time_, TX_PERIOD);
  model_through_ = -1;
  int64_t predicted = model_->slot_of(origin_time_ + TX_PERIOD / 2);
  if (predicted != 0)
    checks.fail("model.origin", "model places the first cycle after power-on release in slot " +
                                    std::to_string(predicted));

  // PHYs carry their link, latched-low status and registers across a
  // power-on reset
  for (MdioBus& bus : mdio_)
    for (int a = 1; a <= 17; a++) {
      const Phy& phy = bus.phys[a];
      if (phy.latched_low || !phy.link) model_->phy_link(origin_time_ + 1, bus.bus, a, false);
      if (phy.latched_low && phy.link) model_->phy_link(origin_time_ + 1, bus.bus, a, true);
      for (int r = 0; r < 32; r++)
        if (phy.regs[r] != 0) model_->phy_register(origin_time_ + 1, bus.bus, a, r, phy.regs[r]);
    }
}

// Every read is compared with the model's value for its read slot
void Bench::read_compare(bool clean) {
  model_flush(slot_of(now_) - 1);
  if (model_reads_.empty()) {
    checks.fail("model.register", "line " + std::to_string(spi_current_.line) + ": read of " +
                                      hex(spi_current_.address, 4) + " has no model value");
    return;
  }
  const mdr::RegisterRead predicted = model_reads_.front();
  model_reads_.pop_front();
  if (predicted.addr == reg::STATUS) status_known_ = predicted.known;
  if (predicted.addr != spi_current_.address) {
    checks.fail("model.register", "model read order lost at " + hex(spi_current_.address, 4));
    model_reads_.clear();
    return;
  }
  if (!clean || !predicted.known) return;
  uint32_t value = spi_read_;
  if (board_.break_read(predicted.slot)) value ^= 1;
  if (predicted.value == value) {
    checks.pass("model.register");
    return;
  }
  char nearby[96];
  std::snprintf(nearby, sizeof nearby, " [%08x %08x %08x %08x]", predicted.around[0], predicted.around[1],
                predicted.around[2], predicted.around[3]);
  checks.fail("model.register", "line " + std::to_string(spi_current_.line) + ": " + hex(predicted.addr, 4) +
                                    " reads " + hex(value) + " in slot " + std::to_string(predicted.slot) +
                                    ", model " + hex(predicted.value) + nearby);
}

void Bench::model_flush(int64_t through_slot) {
  if (!model_ || through_slot <= model_through_) return;
  model_->run_until(through_slot);
  model_through_ = through_slot;
  for (const mdr::Launch& item : model_->take_launches()) {
    Launch launch;
    launch.port = item.port;
    launch.slot = item.slot;
    launch.bytes = item.bytes;
    board_.expected(launch);
  }
  for (const mdr::RegisterRead& read : model_->take_reads()) model_reads_.push_back(read);
  for (const mdr::LinkChange& change : model_->take_link_changes())
    model_links_.insert({change.slot, change.port, change.up});
  for (const mdr::ConfigChange& change : model_->take_config_changes())
    board_.committed_write(change.slot, change.port, change.value);
  board_.compare_ready();
}

// ----------------------------------------------------------------------------
// Scenario actions
// ----------------------------------------------------------------------------
bool Bench::action_time(const Action& action, int64_t& t) const {
  if (action.base == TimeBase::POWER_ON) {
    if (!origin_known() || !lock_) return false;
    t = origin_time_ + action.offset;
  } else {
    t = action.offset;
  }
  t = avoid_tx_edge(std::max(t, last_action_time_));
  return true;
}

int Bench::size_pick(const std::string& spec, int index) {
  struct Item {
    int low, high, repeat;
  };
  std::vector<Item> items;
  size_t start = 0;
  while (start <= spec.size()) {
    size_t comma = spec.find(',', start);
    std::string part = spec.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    Item item{0, 0, 1};
    size_t star = part.find('*');
    if (star != std::string::npos) {
      item.repeat = std::stoi(part.substr(star + 1));
      part.resize(star);
    }
    size_t dots = part.find("..");
    if (dots != std::string::npos) {
      item.low = std::stoi(part.substr(0, dots));
      item.high = std::stoi(part.substr(dots + 2));
    } else {
      item.low = item.high = std::stoi(part);
    }
    items.push_back(item);
    if (comma == std::string::npos) break;
    start = comma + 1;
  }
  int total = 0;
  for (const Item& item : items) total += item.repeat;
  int k = index % total;
  for (const Item& item : items) {
    if (k < item.repeat) {
      if (item.low == item.high) return item.low;
      return item.low + static_cast<int>(random_() % static_cast<uint64_t>(item.high - item.low + 1));
    }
    k -= item.repeat;
  }
  return items.front().low;
}

void Bench::action_frames(const Action& action) {
  int f = static_cast<int>(action.word_int(0));
  if (f < 0 || f >= FEEDS) throw std::runtime_error(action.where() + ": feed must be 0 or 1");
  std::string kind_text = action.get("kind", "good");
  Kind kind = Kind::GOOD;
  std::string default_size = "64..1522";
  if (kind_text == "good") kind = Kind::GOOD;
  else if (kind_text == "fcs") kind = Kind::FCS;
  else if (kind_text == "runt") { kind = Kind::RUNT; default_size = "24..63"; }
  else if (kind_text == "oversize") { kind = Kind::OVERSIZE; default_size = "1523..2000"; }
  else if (kind_text == "rxer") kind = Kind::RXER;
  else if (kind_text == "badpre") kind = Kind::BADPRE;
  else if (kind_text == "cut") kind = Kind::CUT;
  else throw std::runtime_error(action.where() + ": unknown kind " + kind_text);

  int count = static_cast<int>(action.get_int("count", 1));
  std::string sizes = action.get("size", default_size);
  std::string gaps = action.get("gap", "12");
  for (int n = 0; n < count; n++) {
    FrameRecord record;
    record.seq = frame_serial_[f]++;
    record.length = static_cast<uint16_t>(size_pick(sizes, n));
    record.kind = kind;
    record.gap = static_cast<uint16_t>(std::max(1, size_pick(gaps, n)));
    record.preamble = static_cast<uint8_t>(action.get_int("preamble", 7));
    record.not_before = now_;
    record.idle_er = action.get_int("idle_er", 0) != 0;
    if (kind == Kind::RXER) record.er_at = static_cast<int>(action.get_int("er_at", record.length / 2));
    if (kind == Kind::CUT) {
      record.cut_at = static_cast<int>(action.get_int("cut_at", record.length / 2));
      record.cut_for = action.get_time("cut_for", 2 * US);
    }
    if (record.length < 20 || record.length > 16000)
      throw std::runtime_error(action.where() + ": frame length out of range");
    int index = board_.add_frame(f, record);
    if (static_cast<uint32_t>(index) != record.seq) throw std::logic_error("frame numbering");
    rx_[f].queue.push_back(index);
    if (n == 0 && held_plan_[f] >= 0) {
      const int plan = held_plan_[f];
      held_plan_[f] = -1;
      take_plans_[plan].frame = index;
      board_.frame(f, index).not_before = NEVER;
      if (take_plans_[plan].commit != INT64_MIN) hold_frame(plan);
    }
  }
}

void Bench::host_write(const Action& action, uint16_t address, uint32_t data) {
  SpiTransaction write;
  write.write = true;
  write.address = address;
  write.data = data;
  write.not_before = now_;
  write.line = action.line;
  spi_queue(std::move(write));
}

void Bench::committed_write(int64_t last_rise, uint16_t address, uint32_t data, bool placed) {
  if (model_) model_->host_write(last_rise, address, data);
  int64_t commit = slot_of(last_rise) + WRITE_COMMIT_LAG;
  if (address >= reg::ECC_INJECT && address <= reg::TAP_INJECT) arm_writes_[address] = {commit, data};
  release_.host_write(commit, address, data);
  if (address >= 0x0200 && address < 0x0300) {
    int port = (address - 0x0200) / 8;
    int offset = (address - 0x0200) % 8;
    if (offset == reg::CONFIG) board_.port_write(commit, port, data);
    if (offset == reg::LINK_FORCE) board_.force_write(commit, port, data);
  } else if (address >= 0x0100 && address < 0x0140) {
    int f = (address - 0x0100) / 0x20;
    int offset = (address - 0x0100) % 0x20;
    if (offset == reg::HOLD) board_.hold_write(commit, f, data);
    if (offset == reg::LATE_MAX) board_.late_max_clear(commit, f);
  } else if (address == reg::PHY_RESET) {
    phy_reset_reg_ = data & 0xFFFF;
    phy_reset_change_ = commit;
  } else if (address == reg::ECC_INJECT && (data & 1)) {
    int f = (data >> 1) & 1;
    ecc_pending_[f] = {slot_start(commit), data};
    board_.ecc_arm(slot_start(commit), f, data);
  } else if (address == reg::INGRESS_INJECT && (data & 1)) {
    ingress_pending_[(data >> 1) & 1] = {slot_start(commit), data};
  } else if (address == reg::DESC_INJECT && (data & 1)) {
    desc_pending_[(data >> 1) & 1] = {slot_start(commit), data};
  } else if (address == reg::HISTORY_INJECT && (data & 1)) {
    board_.history_arm(commit, data, placed);
  } else if (address == reg::TAP_INJECT && (data & 1)) {
    board_.tap_arm(commit, (data >> 1) & 0x1F);
  } else if (address == reg::STATUS && (data & reg::STATUS_LAUNCH_ERROR)) {
    board_.status_clear(commit);
  }
}

void Bench::action_port(const Action& action) {
  if (action.words.empty()) throw std::runtime_error(action.where() + ": needs a port range");
  std::vector<int> ports;
  std::string range = action.words[0];
  size_t start = 0;
  while (start <= range.size()) {
    size_t comma = range.find(',', start);
    std::string part = range.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    if (part == "all") {
      for (int p = 0; p < PORTS; p++) ports.push_back(p);
    } else if (part == "even" || part == "odd") {
      for (int p = part == "odd"; p < PORTS; p += 2) ports.push_back(p);
    } else {
      size_t dash = part.find('-');
      int low = std::stoi(part.substr(0, dash));
      int high = dash == std::string::npos ? low : std::stoi(part.substr(dash + 1));
      for (int p = low; p <= high; p++) ports.push_back(p);
    }
    if (comma == std::string::npos) break;
    start = comma + 1;
  }

  // STAGE takes the fields like CONFIG, starting from the value staged or,
  // with none, from CONFIG
  const bool stage = action.verb == "stage";
  if (stage && (action.has("after_change") || action.has("after_link") || action.has("link")))
    throw std::runtime_error(action.where() + ": stage takes enable, feed and comp");
  for (int p : ports) {
    if (p < 0 || p >= PORTS) throw std::runtime_error(action.where() + ": port out of range");
    uint32_t value = stage && ((staged_ports_ >> p) & 1) ? desired_stage_[p] : desired_config_[p];
    bool changed = false;
    if (action.has("enable")) {
      value = (value & ~1u) | (action.get_int("enable", 0) ? 1u : 0u);
      changed = true;
    }
    if (action.has("feed")) {
      std::string feed = action.get("feed", "0");
      int f = feed == "alt" ? (p & 1) : feed == "half" ? (p >= 16) : static_cast<int>(action.get_int("feed", 0));
      value = (value & ~2u) | (static_cast<uint32_t>(f & 1) << 1);
      changed = true;
    }
    if (action.has("comp")) {
      std::string comp = action.get("comp", "0");
      int c = 0;
      if (comp == "rand") c = static_cast<int>(random_() % 256);
      else if (comp == "spread") c = p * 255 / 31;
      else if (comp.find("..") != std::string::npos) c = size_pick(comp, 0);
      else c = static_cast<int>(action.get_int("comp", 0));
      value = (value & ~0xFF00u) | (static_cast<uint32_t>(c & 0xFF) << 8);
      changed = true;
    }
    if (stage) {
      desired_stage_[p] = value;
      staged_ports_ |= 1u << p;
      host_write(action, reg::stage(p), value);
    } else if (changed && action.has("after_change")) {
      // Seen by the port's rules exactly this many slots after its next load
      desired_config_[p] = value;
      placements_.push_back({p, action.get_int("after_change", 1), reg::port(p, reg::CONFIG), value, action.line,
                             slot_of(now_), false});
    } else if (changed && action.has("after_link")) {
      std::string field = action.get("after_link", "");
      size_t colon = field.find(':');
      if (colon == std::string::npos) throw std::runtime_error(action.where() + ": after_link=PORT:OFFSET");
      bool ok_port = false, ok_offset = false;
      int64_t follow = parse_int(field.substr(0, colon), ok_port);
      int64_t offset = parse_int(field.substr(colon + 1), ok_offset);
      if (!ok_port || !ok_offset || follow < 0 || follow >= PORTS)
        throw std::runtime_error(action.where() + ": bad after_link=" + field);
      desired_config_[p] = value;
      Placement placement{static_cast<int>(follow), offset, reg::port(p, reg::CONFIG), value, action.line,
                          slot_of(now_), false};
      placement.after_link = true;
      placements_.push_back(placement);
    } else if (changed) {
      desired_config_[p] = value;
      host_write(action, reg::port(p, reg::CONFIG), value);
    }
    if (action.has("link")) {
      std::string link = action.get("link", "mdio");
      uint32_t force = link == "up" ? 2 : link == "down" ? 1 : 0;
      host_write(action, reg::port(p, reg::LINK_FORCE), force);
    }
  }
}

void Bench::action_run(const Action& action) {
  const std::string& verb = action.verb;
  if (release_.action(action, slot_of(now_))) return;
  if (verb == "lock") {
    lock_set(action.word_int(0) != 0);
  } else if (verb == "reset_n") {
    reset_n_schedule(now_, action.word_int(0) != 0);
    reset_n_event();
  } else if (verb == "write") {
    SpiTransaction write;
    write.write = true;
    write.address = static_cast<uint16_t>(action.word_int(0));
    write.data = static_cast<uint32_t>(action.word_int(1));
    write.not_before = now_;
    write.line = action.line;
    write.ignore_reset_n = action.get_int("force", 0) != 0;
    if (action.has("rstn_fall")) {
      std::string field = action.get("rstn_fall", "");
      size_t colon = field.find(':');
      bool ok = false;
      write.reset_bit = std::stoi(field.substr(0, colon));
      write.reset_offset = colon == std::string::npos ? 0 : parse_time(field.substr(colon + 1), ok);
      write.reset_low = action.get_time("rstn_low", 200 * NS);
      if (write.reset_bit < 1 || write.reset_bit > 56)
        throw std::runtime_error(action.where() + ": rstn_fall bit must be 1..56");
    }
    spi_queue(std::move(write));
  } else if (verb == "read" && action.has("after_link")) {
    // Read slot placed relative to the port's next polled link change
    std::string field = action.get("after_link", "");
    size_t colon = field.find(':');
    if (colon == std::string::npos) throw std::runtime_error(action.where() + ": after_link=PORT:OFFSET");
    read_placements_.push_back({std::stoi(field.substr(0, colon)), std::stoi(field.substr(colon + 1)),
                                static_cast<uint16_t>(action.word_int(0)), 0, action.line, slot_of(now_), false});
  } else if (verb == "read" && action.has("after_take")) {
    read_after_take(action);
  } else if (verb == "read") {
    SpiTransaction read;
    read.address = static_cast<uint16_t>(action.word_int(0));
    read.not_before = now_;
    read.line = action.line;
    if (action.has("expect")) {
      read.has_expect = true;
      read.expect = static_cast<uint32_t>(action.get_int("expect", 0));
    }
    int64_t count = action.get_int("count", 1);
    if (count < 1) throw std::runtime_error(action.where() + ": count must be at least 1");
    for (int64_t n = 0; n < count; n++) spi_queue(read);
  } else if (verb == "hold") {
    host_write(action, reg::feed(static_cast<int>(action.word_int(0)), reg::HOLD),
               static_cast<uint32_t>(action.word_int(1)));
  } else if (verb == "port" || verb == "stage") {
    action_port(action);
  } else if (verb == "frames") {
    action_frames(action);
  } else if (verb == "ppm") {
    int f = static_cast<int>(action.word_int(0));
    double ppm = std::stod(action.words.at(1));
    int64_t jitter = action.get_time("jitter", 0);
    if (jitter < 0 || jitter >= TX_PERIOD / 8)
      throw std::runtime_error(action.where() + ": jitter must be below an eighth of the period");
    rx_[f].pending_ppb = static_cast<int64_t>(std::llround(ppm * 1000.0));
    rx_[f].pending_jitter = jitter;
    rx_[f].ppb_pending = true;
  } else if (verb == "clock") {
    int f = static_cast<int>(action.word_int(0));
    std::string what = action.words.at(1);
    if (what == "stop") rx_[f].stop_pending = true;
    else if (what == "start") rx_start(rx_[f], now_);
    else throw std::runtime_error(action.where() + ": stop or start");
  } else if (verb == "phy") {
    int b = static_cast<int>(action.word_int(0));
    int address = static_cast<int>(action.word_int(1));
    bool up = action.words.at(2) == "up";
    Phy& phy = mdio_[b].phys.at(static_cast<size_t>(address));
    if (phy.link && !up) phy.latched_low = true;
    phy.link = up;
    if (model_ && address >= 1 && address <= 17) model_->phy_link(now_, b, address, up);
  } else if (verb == "mdio_read" || verb == "mdio_write") {
    int b = static_cast<int>(action.word_int(0));
    int phy = static_cast<int>(action.word_int(1));
    int reg_number = static_cast<int>(action.word_int(2));
    bool read = verb == "mdio_read";
    uint32_t data = read ? 0 : static_cast<uint32_t>(action.word_int(3)) & 0xFFFF;
    uint32_t command = (read ? 0x80000000u : 0) | (static_cast<uint32_t>(phy) << 24) |
                       (static_cast<uint32_t>(reg_number) << 16) | data;
    host_write(action, b ? reg::MDIO_CMD1 : reg::MDIO_CMD0, command);
    int64_t issued = now_;
    int line = action.line;
    auto poll = std::make_shared<std::function<void(uint32_t, bool)>>();
    auto polls = std::make_shared<int>(0);
    *poll = [this, b, phy, reg_number, read, data, issued, line, poll, polls](uint32_t value, bool clean) {
      bool done = clean && !(value >> 31) && ((value >> 16) & 1);
      if (!done) {
        if (++*polls > 400) {
          checks.fail("mdio.host", "line " + std::to_string(line) + ": MDIO command never completed");
          return;
        }
        SpiTransaction again;
        again.address = b ? reg::MDIO_DATA1 : reg::MDIO_DATA0;
        again.not_before = now_ + 1 * US;
        again.done = *poll;
        spi_queue(std::move(again), true);
        return;
      }
      const MdioFrame* frame = nullptr;
      for (const MdioFrame& item : mdio_[b].log)
        if (item.time > issued && item.read == read && item.phy == phy && item.reg == reg_number) {
          frame = &item;
          break;
        }
      if (!frame) {
        checks.fail("mdio.host", "line " + std::to_string(line) + ": no matching MDIO frame on bus " +
                                     std::to_string(b));
      } else if (read && (value & 0xFFFF) != frame->value) {
        checks.fail("mdio.host", "line " + std::to_string(line) + ": MDIO_DATA " + hex(value & 0xFFFF, 4) +
                                     ", PHY sent " + hex(frame->value, 4));
      } else if (!read && frame->value != data) {
        checks.fail("mdio.host", "line " + std::to_string(line) + ": PHY received " +
                                     hex(frame->value, 4) + ", host wrote " + hex(data, 4));
      } else {
        checks.pass("mdio.host");
      }
    };
    SpiTransaction first;
    first.address = b ? reg::MDIO_DATA1 : reg::MDIO_DATA0;
    first.not_before = now_ + 2 * US;
    first.done = *poll;
    spi_queue(std::move(first));
  } else if (verb == "ecc") {
    int f = static_cast<int>(action.word_int(0));
    uint32_t value = 1u | (static_cast<uint32_t>(f & 1) << 1) |
                     (static_cast<uint32_t>(action.word_int(1) & 0xFF) << 2) |
                     (static_cast<uint32_t>(action.word_int(2) & 0x7F) << 10);
    if (action.words.size() > 3)
      value |= (static_cast<uint32_t>(action.word_int(3) & 0x7F) << 17) | (1u << 24);
    inject_write(action, reg::ECC_INJECT, value);
  } else if (verb.rfind("inject_", 0) == 0) {
    action_inject(action);
  } else if (verb == "clear_launch_error") {
    host_write(action, reg::STATUS, reg::STATUS_LAUNCH_ERROR);
  } else if (verb == "snapshot" || verb == "commit") {
    uint32_t value = 1;
    for (const std::string& word : action.words) {
      if (word == "clear") value |= 2;
      else if (word == "only_clear") value = 2;
      else throw std::runtime_error(action.where() + ": clear or only_clear");
    }
    host_write(action, verb == "snapshot" ? reg::SNAPSHOT : reg::COMMIT, value);
    if (verb == "snapshot") snapshot_taken_ = true;
    if (verb == "commit" && (value & 1)) {
      for (int p = 0; p < PORTS; p++)
        if ((staged_ports_ >> p) & 1) desired_config_[p] = desired_stage_[p];
      staged_ports_ = 0;
    }
  } else if (verb == "reads") {
    // Reads during traffic, each compared with the model for its read slot
    std::string what = action.words.empty() ? "all" : action.words[0];
    if (what != "feeds" && what != "ports" && what != "all")
      throw std::runtime_error(action.where() + ": feeds, ports or all");
    std::vector<uint16_t> addresses;
    if (what != "ports")
      for (int f = 0; f < FEEDS; f++)
        for (int offset = reg::HOLD; offset <= reg::FEED_LAST; offset++) addresses.push_back(reg::feed(f, offset));
    if (what != "feeds")
      for (int p = 0; p < PORTS; p++) {
        for (int offset : {reg::STATE, reg::SENT, reg::PASSED, reg::LAUNCH_ERRORS, reg::HISTORY_CORRECTED,
                           reg::HISTORY_UNCORRECTABLE})
          addresses.push_back(reg::port(p, offset));
        addresses.push_back(reg::octets(p));
      }
    for (uint16_t address : {reg::STATUS, reg::HISTORY_INJECT, reg::INGRESS_INJECT, reg::DESC_INJECT,
                             reg::TAP_INJECT, reg::SLOT})
      addresses.push_back(address);
    addresses = with_high_words(addresses);
    int rounds = static_cast<int>(action.get_int("count", 1));
    for (int round = 0; round < rounds; round++) {
      for (uint16_t address : addresses) {
        SpiTransaction read;
        read.address = address;
        read.not_before = now_;
        read.line = action.line;
        spi_queue(std::move(read));
      }
    }
  } else if (verb == "dump") {
    start_dump(false);
  } else if (verb == "end") {
    stimulus_done_ = true;
  }
}

// ----------------------------------------------------------------------------
// Upset and launch injections
// ----------------------------------------------------------------------------
void Bench::action_inject(const Action& action) {
  const std::string& verb = action.verb;
  auto field = [&](size_t index, int64_t limit, const char* name) {
    int64_t value = action.word_int(index);
    if (value < 0 || value >= limit)
      throw std::runtime_error(action.where() + ": " + name + " must be below " + std::to_string(limit));
    return static_cast<uint32_t>(value);
  };
  auto bits = [&](size_t first, int width, int shift_a, int shift_b, int enable) {
    uint32_t value = field(first, 1 << width, "bit A") << shift_a;
    if (action.words.size() > first + 1) value |= (field(first + 1, 1 << width, "bit B") << shift_b) | (1u << enable);
    if (action.words.size() > first + 2) throw std::runtime_error(action.where() + ": too many arguments");
    return value;
  };
  if (verb == "inject_history") {
    uint32_t value = 1u | (field(0, PORTS, "port") << 1) | (field(1, FEEDS, "feed") << 6) |
                     (field(2, 2048, "symbol index") << 7) | bits(3, 5, 18, 23, 28);
    inject_write(action, reg::HISTORY_INJECT, value);
  } else if (verb == "inject_ingress") {
    uint32_t value = 1u | (field(0, FEEDS, "feed") << 1) | (field(1, 2048, "symbol index") << 2) |
                     bits(2, 6, 13, 19, 25);
    inject_write(action, reg::INGRESS_INJECT, value);
  } else if (verb == "inject_desc") {
    uint32_t value = 1u | (field(0, FEEDS, "feed") << 1) | bits(1, 6, 2, 8, 14);
    inject_write(action, reg::DESC_INJECT, value);
  } else if (verb == "inject_tap") {
    if (action.words.size() != 1) throw std::runtime_error(action.where() + ": needs exactly one port");
    inject_write(action, reg::TAP_INJECT, 1u | (field(0, PORTS, "port") << 1));
  } else {
    throw std::runtime_error(action.where() + ": unknown injection");
  }
}

// ----------------------------------------------------------------------------
// Injection writes placed against a take
// ----------------------------------------------------------------------------
void Bench::inject_write(const Action& action, uint16_t address, uint32_t data) {
  if (!action.has("after_take")) {
    host_write(action, address, data);
    return;
  }
  TakePlan plan;
  plan.address = address;
  plan.value = data;
  plan.offset = action.get_int("after_take", 1);
  plan.line = action.line;
  if (plan.offset < 1) throw std::runtime_error(action.where() + ": after_take must be at least 1");
  if (address == reg::HISTORY_INJECT)
    plan.feed = static_cast<int>((data >> 6) & 1);
  else if (address == reg::TAP_INJECT)
    plan.feed = static_cast<int>((desired_config_[(data >> 1) & 31] >> 1) & 1);
  else
    plan.feed = static_cast<int>((data >> 1) & 1);
  const int index = static_cast<int>(take_plans_.size());
  take_plans_.push_back(plan);

  if (address == reg::HISTORY_INJECT || address == reg::TAP_INJECT) {
    place_after_take(index);
    return;
  }
  if (held_plan_[plan.feed] >= 0)
    throw std::runtime_error(action.where() + ": the feed already waits for a frame to hold");
  held_plan_[plan.feed] = index;
  host_write(action, address, data);
  spi_queue_.back().plan = index;
}

// Reads an injection register with its read slot D slots after the slot in
// which its unit takes the arm. ECC_, INGRESS_ and DESC_INJECT hold the next
// frame of the armed feed so that its take falls D slots before the read
// slot. HISTORY_INJECT places the read against the sof of the last frame of
// the feed that has ended at the pins, as place_after_take does.
void Bench::read_after_take(const Action& action) {
  const uint16_t address = static_cast<uint16_t>(action.word_int(0));
  if (address != reg::ECC_INJECT && address != reg::INGRESS_INJECT && address != reg::DESC_INJECT &&
      address != reg::HISTORY_INJECT)
    throw std::runtime_error(action.where() + ": after_take reads ECC_, INGRESS_, DESC_ or HISTORY_INJECT");
  const auto armed = arm_writes_.find(address);
  if (armed == arm_writes_.end() || !(armed->second.second & 1)) {
    checks.fail("placement", "line " + std::to_string(action.line) + ": no arm to read against");
    return;
  }
  TakePlan plan;
  plan.address = address;
  plan.value = armed->second.second;
  plan.offset = action.get_int("after_take", 0);
  plan.line = action.line;
  plan.feed = static_cast<int>(address == reg::HISTORY_INJECT ? (plan.value >> 6) & 1 : (plan.value >> 1) & 1);
  if (plan.offset < 0 || plan.offset > 8) throw std::runtime_error(action.where() + ": after_take must be 0 to 8");
  const int index = static_cast<int>(take_plans_.size());
  take_plans_.push_back(plan);

  SpiTransaction read;
  read.address = address;
  read.line = action.line;
  if (action.has("expect")) {
    read.has_expect = true;
    read.expect = static_cast<uint32_t>(action.get_int("expect", 0));
  }

  if (address == reg::HISTORY_INJECT) {
    int frame = -1;
    for (int n = board_.frame_count(plan.feed) - 1; n >= 0 && frame < 0; n--)
      if (board_.frame(plan.feed, n).t_stamp >= 0) frame = n;
    if (frame < 0) {
      checks.fail("placement", "line " + std::to_string(plan.line) + ": no ended frame to read against");
      return;
    }
    const FrameRecord& record = board_.frame(plan.feed, frame);
    const int64_t take = board_.stamp_slot(record.t_stamp) + board_.hold_now(plan.feed) - TB_TAP_SPAN -
                         TB_PORT_LATENCY;
    const int64_t edge = slot_start(take + plan.offset - READ_SLOT_LAG) + TX_PERIOD / 2;
    read.not_before = edge - spi_period_ / 2 - 23 * spi_period_;
    read.exact = true;
    if (read.not_before <= now_ || spi_active_ || !spi_queue_.empty()) {
      checks.fail("placement", "line " + std::to_string(plan.line) + ": read cannot be placed for slot " +
                                   std::to_string(take + plan.offset));
      return;
    }
    spi_queue(std::move(read));
    return;
  }

  if (held_plan_[plan.feed] >= 0)
    throw std::runtime_error(action.where() + ": the feed already waits for a frame to hold");
  held_plan_[plan.feed] = index;
  read.not_before = now_;
  read.plan = index;
  spi_queue(std::move(read));
}

int64_t Bench::rx_event_time(const RxSource& source, int64_t quarter) const {
  return avoid_tx_edge(rx_quarter_time(source, quarter));
}

// Slot in which the unit named by the register takes its arm from a frame
// whose first preamble byte is driven in quarter `first`. Byte k of the
// burst is sampled at the rising edge of quarter first + 1 + 4k, and frame
// symbol i, the END being symbol L, is written FIFO_WRITE_LAG edges after
// byte i.
int64_t Bench::ingress_take(uint16_t address, const RxSource& source, const FrameRecord& record,
                            int64_t first) const {
  const int64_t data = first + 1 + 4 * (record.preamble + 1);
  const int64_t last = address == reg::DESC_INJECT ? record.length : 0;
  int64_t slot = INT64_MIN / 2;
  int64_t first_slot = 0;
  for (int64_t i = 0; i <= last; i++) {
    slot = std::max(slot_of(rx_event_time(source, data + 4 * (i + TB_FIFO_WRITE_LAG))) + TB_FIFO_READ_LAG, slot + 1);
    if (i == 0) first_slot = slot;
  }
  if (address == reg::ECC_INJECT) return first_slot;
  if (address == reg::INGRESS_INJECT) return first_slot - FIFO_READ_AHEAD;
  return slot + DESC_PUSH_LAG;
}

// Starts the held frame in the receive cycle that makes its unit take the
// arm `offset` slots before the write takes effect
void Bench::hold_frame(int plan_index) {
  TakePlan& plan = take_plans_[static_cast<size_t>(plan_index)];
  RxSource& source = rx_[plan.feed];
  FrameRecord& record = board_.frame(plan.feed, plan.frame);
  const int64_t target = plan.commit - plan.offset;
  auto fail = [&](const std::string& why) {
    checks.fail("placement", "line " + std::to_string(plan.line) + ": " + why);
    record.not_before = now_;
  };
  if (source.ppb_pending || !source.running || source.state != RxSource::State::IDLE || source.current >= 0 ||
      source.queue.empty() || source.queue.front() != plan.frame)
    return fail("feed " + std::to_string(plan.feed) + " is not idle with the held frame next");

  const int64_t first = source.quarter + ((3 - source.quarter % 4) + 4) % 4;
  for (int64_t start = first;; start += 4) {
    const int64_t take = ingress_take(plan.address, source, record, start);
    if (take == target) {
      record.not_before = rx_event_time(source, start);
      record.planned_start = record.not_before;
      return;
    }
    if (take > target) return fail("no receive cycle gives a take in slot " + std::to_string(target));
  }
}

// Places the write against the take of the last frame of the feed that has
// ended at the pins. HISTORY_INJECT is taken when the frame's sof reaches the
// port. TAP_INJECT is taken by a load in the first slot after the frame that
// the port sends while it sees the arm, and that load sees the register as
// it was CONFIG_SEEN_LAG slots before, which is the slot of the take.
void Bench::place_after_take(int plan_index) {
  TakePlan& plan = take_plans_[static_cast<size_t>(plan_index)];
  auto fail = [&](const std::string& why) {
    checks.fail("placement", "line " + std::to_string(plan.line) + ": " + why);
  };
  int frame = -1;
  for (int n = board_.frame_count(plan.feed) - 1; n >= 0 && frame < 0; n--)
    if (board_.frame(plan.feed, n).t_stamp >= 0) frame = n;
  const auto armed = arm_writes_.find(plan.address);
  if (frame < 0 || armed == arm_writes_.end() || !(armed->second.second & 1))
    return fail("no ended frame or no arm to follow");

  FrameRecord& record = board_.frame(plan.feed, frame);
  const int64_t release = board_.stamp_slot(record.t_stamp) + board_.hold_now(plan.feed);
  const int64_t arm_commit = armed->second.first;
  record.planned_release = release;
  int64_t take = 0;
  if (plan.address == reg::HISTORY_INJECT) {
    take = release - TB_TAP_SPAN - TB_PORT_LATENCY;
    if (arm_commit > take) return fail("the frame reaches the port before its arm takes effect");
  } else {
    const uint32_t port = (plan.value >> 1) & 31;
    const int64_t launch = release - ((desired_config_[port] >> 8) & 0xFF);
    const int64_t idle = launch + TB_PREAMBLE_SLOTS + record.length;
    take = idle + 1 - CONFIG_SEEN_LAG;
    if (((armed->second.second >> 1) & 31) != port || arm_commit + CONFIG_SEEN_LAG < launch ||
        arm_commit + CONFIG_SEEN_LAG > idle)
      return fail("port " + std::to_string(port) + " does not see its arm while it sends frame " +
                  std::to_string(frame));
  }

  plan.commit = take + plan.offset;
  if (!queue_exact_write(plan.address, plan.value, plan.commit, plan.line, plan_index))
    fail("write cannot be placed for slot " + std::to_string(plan.commit));
}

// ----------------------------------------------------------------------------
// Closing register dump
// ----------------------------------------------------------------------------
// Every counter read is followed by a read of COUNTER_HIGH, which the model
// compares like any other register
std::vector<uint16_t> Bench::with_high_words(const std::vector<uint16_t>& addresses) {
  std::vector<uint16_t> out;
  for (uint16_t address : addresses) {
    out.push_back(address);
    if (reg::counter(address) || reg::snapshot_counter(address)) out.push_back(reg::COUNTER_HIGH);
  }
  return out;
}

// A scenario without the dump still ends by reading STATUS and every port's
// LAUNCH_ERRORS, so that a launch error fails it.
void Bench::start_dump(bool closing_only) {
  std::vector<uint16_t> addresses = {reg::STATUS};
  if (closing_only) {
    for (int p = 0; p < PORTS; p++) addresses.push_back(reg::port(p, reg::LAUNCH_ERRORS));
  } else {
    for (uint16_t address : {reg::ID, reg::SCRATCH, reg::ECC_INJECT, reg::PHY_RESET, reg::LINK_STATUS0,
                             reg::LINK_STATUS1, reg::MDIO_CMD0, reg::MDIO_DATA0, reg::MDIO_CMD1, reg::MDIO_DATA1,
                             reg::HISTORY_INJECT, reg::INGRESS_INJECT, reg::DESC_INJECT, reg::TAP_INJECT,
                             reg::SNAPSHOT, reg::SNAPSHOT_SLOT, reg::COMMIT})
      addresses.push_back(address);
    for (int f = 0; f < FEEDS; f++)
      for (int offset = 0; offset <= reg::FEED_LAST; offset++) addresses.push_back(reg::feed(f, offset));
    for (int p = 0; p < PORTS; p++) {
      for (int offset = 0; offset <= reg::PORT_LAST; offset++) addresses.push_back(reg::port(p, offset));
      addresses.push_back(reg::stage(p));
      addresses.push_back(reg::octets(p));
    }
    addresses.push_back(reg::SLOT);

    // After a snapshot, both words of every counter's snapshot, LATENESS_MAX
    // and a few addresses whose registers have none
    if (snapshot_taken_) {
      std::vector<uint16_t> window;
      for (uint16_t address : addresses)
        if (reg::counter(address) || (address >= reg::feed(0, 0) && address < reg::feed(FEEDS, 0) &&
                                       (address - reg::feed(0, 0)) % 0x20 == reg::LATE_MAX))
          window.push_back(address);
      for (uint16_t address : {reg::feed(0, reg::HOLD), reg::feed(1, reg::LATE_SUM_HI), reg::port(7, reg::STATE),
                               reg::COUNTER_HIGH})
        window.push_back(address);
      for (uint16_t address : window) {
        addresses.push_back(reg::SNAPSHOT_LOW + address);
        addresses.push_back(reg::SNAPSHOT_HIGH + address);
      }
    }
    addresses = with_high_words(addresses);
  }
  addresses.push_back(0x00FF);

  dump_started_ = true;
  for (uint16_t address : addresses) {
    SpiTransaction read;
    read.address = address;
    read.not_before = now_;
    bool last = address == 0x00FF;
    read.done = [this, address, last](uint32_t value, bool clean) {
      dump_clean_ &= clean;
      dump_values_[address] = value;
      int64_t slot = slot_of(now_);
      if (address == reg::SLOT) {
        // SLOT is sampled somewhere between the address and the data bits
        int64_t low = slot_of(spi_cs_fall_) & ((1ll << scenario_.slot_bits) - 1);
        int64_t span = slot - slot_of(spi_cs_fall_);
        int64_t distance = (static_cast<int64_t>(value) - low) & ((1ll << scenario_.slot_bits) - 1);
        if (distance <= span)
          checks.pass("registers");
        else
          checks.fail("registers", "SLOT reads " + std::to_string(value) + " during slots " +
                                       std::to_string(low) + " + " + std::to_string(span));
      } else if (address == reg::LINK_STATUS0 || address == reg::LINK_STATUS1) {
        const MdioBus& bus = mdio_[address == reg::LINK_STATUS1];
        uint32_t expect = 0;
        for (int a = 1; a <= 17; a++) expect |= static_cast<uint32_t>(bus.observed[a] != 0) << (a - 1);
        if (value == expect)
          checks.pass("registers");
        else
          checks.fail("registers", "LINK_STATUS" + std::string(address == reg::LINK_STATUS1 ? "1" : "0") +
                                       " reads " + hex(value) + ", PHYs answered " + hex(expect));
      } else if (address == reg::ID) {
        if (value == reg::DEVICE_ID)
          checks.pass("registers");
        else
          checks.fail("registers", "ID reads " + hex(value));
      } else if (address == 0x00FF) {
        if (value == 0)
          checks.pass("registers");
        else
          checks.fail("registers", "unmapped address 0x00FF reads " + hex(value));
      } else if (address == reg::STATUS) {
        // Bit 3 is checked against the launches at the end
        uint32_t expect = (lock_ ? 1u : 0u) | (rx_[0].running ? 2u : 0u) | (rx_[1].running ? 4u : 0u);
        uint32_t other = value & ~reg::STATUS_LAUNCH_ERROR;
        if (other == expect)
          checks.pass("registers");
        else
          checks.fail("registers", "STATUS reads " + hex(value) + ", lock and receive clocks give " + hex(expect));
        if (status_known_ && clean)
          checks.pass("model.status");
        else if (clean)
          checks.fail("model.status", "the model gives no value for the closing STATUS read");
      }
      if (last) dump_done_ = true;
    };
    spi_queue(std::move(read));
  }
}

void Bench::finish() {
  finished_ = true;
  if (dump_done_ && scenario_.dump) {
    for (int f = 0; f < FEEDS; f++) {
      auto value = [&](int offset) { return dump_values_[reg::feed(f, offset)]; };
      std::printf("feed %d: good %u, fcs %u, runt %u, oversize %u, rx_error %u, cut %u, overflow %u, "
                  "released %u, late %u, lateness sum %u max %u, ecc %u/%u, fifo %u/%u, descriptor %u/%u, "
                  "octets good %u released %u\n",
                  f, value(reg::GOOD), value(reg::FCS_BAD), value(reg::RUNT), value(reg::OVERSIZE),
                  value(reg::RX_ERROR), value(reg::CUT), value(reg::OVERFLOW), value(reg::RELEASED),
                  value(reg::LATE), value(reg::LATE_SUM_LO), value(reg::LATE_MAX),
                  value(reg::ECC_CORRECTED), value(reg::ECC_UNCORRECTABLE), value(reg::FIFO_CORRECTED),
                  value(reg::FRAMES_FIFO_ERROR), value(reg::DESC_CORRECTED), value(reg::FRAMES_DESC_ERROR),
                  value(reg::OCTETS_GOOD), value(reg::OCTETS_RELEASED));
    }
  }
  int64_t slot = slot_of(now_);
  if (model_) model_flush(slot - 1);
  for (const Placement& placement : read_placements_)
    if (!placement.queued)
      checks.fail("mdio.read", "line " + std::to_string(placement.line) + ": port " +
                                   std::to_string(placement.port) + " had no polled link change to follow");
  for (const Placement& placement : placements_)
    if (!placement.queued)
      checks.fail(placement.after_link ? "placement" : "settle",
                  "line " + std::to_string(placement.line) + ": port " + std::to_string(placement.port) +
                      (placement.after_link ? " had no polled link change to follow"
                                            : " never had a load to follow"));
  for (int f = 0; f < FEEDS; f++)
    for (int n = 0; n < board_.frame_count(f); n++) {
      const FrameRecord& record = board_.frame(f, n);
      if (record.planned_release == INT64_MIN) continue;
      const int64_t release = record.candidates.empty() ? INT64_MIN : record.candidates.front();
      if (release == record.planned_release)
        checks.pass("placement");
      else
        checks.fail("placement", "feed " + std::to_string(f) + " frame " + std::to_string(n) + " released in slot " +
                                     std::to_string(release) + ", placed against " +
                                     std::to_string(record.planned_release));
    }
  for (int port : placed_ports_) {
    if (model_ && model_->settle_holds(port) > 0)
      checks.pass("settle");
    else
      checks.fail("settle", "port " + std::to_string(port) + ": the placed write was not held back");
  }
  if (scenario_.link_mid_frame > 0) {
    if (link_mid_frame_ >= scenario_.link_mid_frame)
      checks.pass("mdio.mid_frame");
    else
      checks.fail("mdio.mid_frame", std::to_string(link_mid_frame_) + " polled link changes seen mid-frame, " +
                                        std::to_string(scenario_.link_mid_frame) + " wanted");
  }
  board_.compare_end();
  board_.independent_end(dump_values_, dump_done_ && dump_clean_);
  release_.finish();
}

// ----------------------------------------------------------------------------
// Main loop
// ----------------------------------------------------------------------------
int Bench::run() {
  check_pll_settings();
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t iterations = 0;
  double next_progress = 60.0;
  int64_t stimulus_end_time = NEVER;

  while (!finished_) {
    // Next event
    int64_t t = std::min(tx_next_, clk25_next_);
    for (const RxSource& source : rx_) t = std::min({t, source.next_time, source.restart_time});
    if (spi_active_) t = std::min(t, spi_times_[spi_step_]);
    if (!reset_n_plan_.empty()) t = std::min(t, reset_n_plan_.front().first);
    for (const MdioBus& bus : mdio_) t = std::min(t, bus.pending_time);
    int64_t action_at = NEVER;
    if (next_action_ < scenario_.actions.size()) {
      int64_t candidate = 0;
      if (!release_.busy() && action_time(scenario_.actions[next_action_], candidate))
        action_at = std::max(candidate, now_);
      t = std::min(t, action_at);
    }
    if (drain_until_ != NEVER) t = std::min(t, std::max(drain_until_, now_));
    now_ = t;

    // Changes without evaluation
    if (clk25_next_ == t) {
      clk25_ = !clk25_;
      top_->clk25 = clk25_;
      clk25_next_ += 20 * NS;
    }
    for (MdioBus& bus : mdio_)
      if (bus.pending_time == t) mdio_apply_pending(bus);

    // Scenario
    while (action_at == t && next_action_ < scenario_.actions.size()) {
      const Action& action = scenario_.actions[next_action_];
      next_action_++;
      last_action_time_ = t;
      action_run(action);
      action_at = NEVER;
      if (next_action_ < scenario_.actions.size()) {
        int64_t candidate = 0;
        if (!release_.busy() && action_time(scenario_.actions[next_action_], candidate) && candidate <= t)
          action_at = t;
      }
    }
    while (!reset_n_plan_.empty() && reset_n_plan_.front().first == t) reset_n_event();

    // Pins
    for (RxSource& source : rx_) {
      if (source.restart_time == t) rx_start(source, t);
      if (source.next_time == t) rx_event(source);
    }
    if (spi_active_ && spi_times_[spi_step_] == t) spi_event();
    if (tx_next_ == t) tx_edge_event();
    if (need_eval_) eval();
    if (!spi_active_ && !spi_queue_.empty()) spi_start();

    // Stimulus end, drain, dump
    if (stimulus_done_ && drain_until_ == NEVER && stimulus_end_time == NEVER) {
      bool idle = !spi_active_ && spi_queue_.empty();
      for (const RxSource& source : rx_)
        idle &= source.queue.empty() && source.current < 0 && source.state != RxSource::State::DATA;
      if (idle) {
        stimulus_end_time = now_;
        drain_until_ = now_ + scenario_.drain;
        if (!origin_known()) {
          checks.fail("scenario", "the design never left power-on reset (no lock action)");
          finish();
        }
      }
    }
    if (drain_until_ != NEVER && now_ >= drain_until_ && !dump_started_) {
      drain_until_ = NEVER;
      start_dump(!scenario_.dump);
    }
    if (dump_started_ && dump_done_ && !spi_active_ && spi_queue_.empty() && !finished_) finish();

    // Wall clock
    if ((++iterations & 0xFFFF) == 0) {
      double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
      if (seconds >= next_progress) {
        next_progress += 60.0;
        std::printf("progress: %.3f ms simulated, %" PRId64 " tx cycles in %.0f s, %.0f cycles/s\n",
                    static_cast<double>(now_) / MS, cycle_, seconds, static_cast<double>(cycle_) / seconds);
        std::fflush(stdout);
      }
      if (seconds > scenario_.timeout_seconds) {
        checks.fail("timeout", "wall-clock limit of " + std::to_string(scenario_.timeout_seconds) +
                                   " s reached at " + time_text(now_));
        finish();
      }
    }
  }

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  double cycles = static_cast<double>(std::max<int64_t>(cycle_, 1));
  std::printf("simulated %.3f us, %.0f tx cycles, %" PRIu64 " evaluations in %.2f s: %.0f cycles/s\n",
              static_cast<double>(now_) / US, cycles, evals_, seconds, cycles / std::max(seconds, 1e-9));

#if VM_COVERAGE
  if (!options_.coverage_file.empty()) context_->coveragep()->write(options_.coverage_file.c_str());
#endif
  return checks.failed() == 0 ? 0 : 1;
}

}  // namespace tb
