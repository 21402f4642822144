// ============================================================================
// test_model.cpp
// Hand-computed checks of the reference model
// ============================================================================

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "mdr_internal.h"
#include "test_support.h"

using namespace mdrtest;
using mdr::Launch;
using mdr::Model;

namespace {

// ----------------------------------------------------------------------------
// Check bookkeeping
// ----------------------------------------------------------------------------
std::string breaking;       // case whose input is broken on purpose
std::string current_case;
bool per_slot_engine = false;
int checks = 0;
int failures = 0;

bool broken() { return breaking == current_case; }

bool check(bool ok, const std::string& what) {
  ++checks;
  if (!ok) {
    ++failures;
    std::printf("FAIL %s: %s\n", current_case.c_str(), what.c_str());
  }
  return ok;
}

template <typename T>
bool check_equal(const T& got, const T& want, const std::string& what) {
  if (got == want) return check(true, what);
  return check(false, what + ": got " + std::to_string(got) + ", want " + std::to_string(want));
}

constexpr int64_t A = p::STAMP_LAG;
constexpr int64_t Y = p::FIFO_WRITE_LAG;
constexpr int64_t X = p::FIFO_READ_LAG;
constexpr int64_t K = p::PIPE_K;
constexpr int64_t HOLD = 500;
constexpr int64_t PHASE = 1 * NS;   // rx edge k then falls in slot k

uint32_t reg(Model& model, uint16_t addr) { return model.read_register(addr); }

// Launch slots and bytes of one port against a list
void check_launches(const Harness& harness, int port, const std::vector<int64_t>& slots,
                    const std::vector<std::vector<uint8_t>>& wires, const std::string& what) {
  const std::vector<Launch> got = harness.port_launches(port);
  if (!check_equal(got.size(), slots.size(), what + " launch count on port " + std::to_string(port))) return;
  int reported = 0;
  for (size_t i = 0; i < slots.size() && reported < 3; ++i) {
    const std::string tag = what + " launch " + std::to_string(i) + " on port " + std::to_string(port);
    if (!check_equal(got[i].slot, slots[i], tag + " slot")) ++reported;
    if (!check(got[i].bytes == wires[i], tag + " bytes")) ++reported;
  }
}

// Line-rate run of frames, the preamble of frame i starting at edge
// first + 84 i unless `gaps` stretches a gap before it
struct Burst {
  std::vector<int64_t> last;   // edge of the last FCS byte
  std::vector<std::vector<uint8_t>> wire;
};

Burst line_rate(Line& line, int frames, const std::map<int, int>& gaps = {}, int length = 64, int64_t first = 400) {
  Burst burst;
  line.idle_until(first);
  for (int i = 0; i < frames; ++i) {
    if (i > 0) {
      auto gap = gaps.find(i);
      line.idle(gap == gaps.end() ? 12 : gap->second);
    }
    const std::vector<uint8_t> frame = make_frame(length, 1000 + i);
    burst.last.push_back(line.frame(frame));
    burst.wire.push_back(wire_of(frame));
  }
  line.idle(800);
  return burst;
}

// ----------------------------------------------------------------------------
// CRC-32
// ----------------------------------------------------------------------------
void case_crc() {
  const char* text = broken() ? "123456780" : "123456789";
  uint32_t crc = 0xFFFFFFFFu;
  for (const char* c = text; *c; ++c) crc = mdr::crc32_byte(crc, static_cast<uint8_t>(*c));
  check_equal(~crc, 0xCBF43926u, "CRC-32 check value of '123456789'");

  const std::vector<uint8_t> frame = make_frame(64, 7);
  crc = 0xFFFFFFFFu;
  for (uint8_t b : frame) crc = mdr::crc32_byte(crc, b);
  check_equal(crc, static_cast<uint32_t>(p::CRC_RESIDUE), "residue over frame and FCS");
}

// ----------------------------------------------------------------------------
// End stamp E and release slot R
// ----------------------------------------------------------------------------
// Rx edge k at 1 ns + 8 ns k falls in slot k. SFD at edge 407, bytes at 408
// to 471, so j = 471 and E = S(t_{471+A}) - A = 471 for any A. With H = 500,
// R = 971, and port 1 at c = 37 launches in slot 934.
void case_stamp() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(broken() ? 401 : 400);
  const std::vector<uint8_t> frame = make_frame(64, 1);
  const int64_t last = line.frame(frame);
  line.idle(600);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(30, 1, 0, 37);
  harness.run(2000);

  check_equal(stamp_of(line, last), int64_t{471}, "E");
  check_launches(harness, 0, {971}, {wire_of(frame)}, "c = 0");
  check_launches(harness, 1, {934}, {wire_of(frame)}, "c = 37");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_GOOD)), 1u, "FRAMES_GOOD");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_LATE)), 0u, "FRAMES_LATE");
  check_equal(reg(harness.model, port_reg(1, p::PORT_SENT)), 1u, "FRAMES_SENT");
}

// Rx period 8.0008 ns, phase 3,500,037 fs (no edge meets a tx edge). The
// frame starts at edge 10,000, so j = 10,071 and
// t_j = 3,500,037 + 10,071 x 8,000,800 = 80,579,556,837 fs.
// S(t_j) = floor((t_j - 1) / 8,000,000) = 10,072: the rx clock has fallen a
// slot behind, E = 10,072 and R = 10,572.
void case_stamp_drift() {
  Harness harness(24, per_slot_engine);
  Line line(0, 3'500'037, broken() ? TX_PERIOD : 8'000'800);
  line.idle_until(10000);
  const std::vector<uint8_t> frame = make_frame(64, 2);
  const int64_t last = line.frame(frame);
  line.idle(600);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.run(11500);

  check_equal(last, int64_t{10071}, "last edge");
  check_equal(line.time[last], int64_t{80'579'556'837}, "t_j");
  check_equal(slot_at(line.time[last]), int64_t{10072}, "S(t_j)");
  check_equal(harness.model.slot_of(line.time[last]), int64_t{10072}, "model S(t_j)");
  check_equal(stamp_of(line, last), int64_t{10072}, "E");
  check_launches(harness, 0, {10572}, {wire_of(frame)}, "drift");
}

// ----------------------------------------------------------------------------
// Calendar
// ----------------------------------------------------------------------------
// Three 64-byte frames 84 edges apart: j = 471, 555, 639, T = 971, 1,055,
// 1,139. P(2) = max(T(2) - 262, P(1) + 84) = max(793, 793), so every frame
// is on time and port 0 at c = 10 launches in 961, 1,045 and 1,129.
void case_back_to_back() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 3, broken() ? std::map<int, int>{{1, 11}} : std::map<int, int>{});
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 10);
  harness.run(2000);

  check_equal(burst.last[0], int64_t{471}, "j(1)");
  check_equal(burst.last[1], int64_t{555}, "j(2)");
  check_equal(burst.last[2], int64_t{639}, "j(3)");
  check_launches(harness, 0, {961, 1045, 1129}, burst.wire, "back to back");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_RELEASED)), 3u, "FRAMES_RELEASED");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_LATE)), 0u, "FRAMES_LATE");
}

// 1,522 bytes then two of 64 at line rate: j = 1,929, 2,013, 2,097.
// R(1) = 2,429. R(2) = max(2,513, 2,429 + 1,542) = 3,971, late by 1,458.
// R(3) = max(2,597, 3,971 + 84) = 4,055, late by 1,458.
void case_mixed_sizes() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(400);
  const std::vector<uint8_t> first = make_frame(1522, 11);
  const std::vector<uint8_t> second = make_frame(broken() ? 65 : 64, 12);
  const std::vector<uint8_t> third = make_frame(64, 13);
  const int64_t j1 = line.frame(first);
  line.idle(12);
  const int64_t j2 = line.frame(second);
  line.idle(12);
  const int64_t j3 = line.frame(third);
  line.idle(600);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  uint32_t max_before = 0, max_after = 0;
  harness.probe(4199, [&](Model& model) { max_before = model.read_register(feed_reg(0, p::FEED_LATE_MAX)); });
  harness.write_at(4200, feed_reg(0, p::FEED_LATE_MAX), 0x1234);
  harness.probe(4200, [&](Model& model) { max_after = model.read_register(feed_reg(0, p::FEED_LATE_MAX)); });
  harness.run(5000);

  check_equal(max_before, 1458u, "LATENESS_MAX before the write");
  check_equal(max_after, 0u, "LATENESS_MAX cleared by the write");
  check_equal(j1, int64_t{1929}, "j(1)");
  check_equal(j2, int64_t{2013}, "j(2)");
  check_equal(j3, int64_t{2097}, "j(3)");
  check_launches(harness, 0, {2429, 3971, 4055}, {wire_of(first), wire_of(second), wire_of(third)}, "mixed");
  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_LATE)), 2u, "FRAMES_LATE");
  check_equal(reg(model, feed_reg(0, p::FEED_LATE_SUM_LO)), 2916u, "LATENESS_SUM_LO");
  check_equal(reg(model, feed_reg(0, p::FEED_LATE_SUM_HI)), 0u, "LATENESS_SUM_HI");
}

// slot_bits = 16. Frame A (E = 471), then the feed idles past five wraps and
// 40,000 slots more (upper half of the counter), then B with j = 368,071,
// then 3 x 65,536 + 10,000 idle slots more and C with j = 574,879. Each is
// released at E + 500 with no lateness: R = 971, 368,571 and 575,379.
void case_idle_wrap() {
  Harness harness(16, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(400);
  const std::vector<uint8_t> a = make_frame(64, 21), b = make_frame(64, 22), c = make_frame(64, 23);
  const int64_t ja = line.frame(a);
  line.idle_until(368000 + (broken() ? 1 : 0));
  const int64_t jb = line.frame(b);
  line.idle_until(574808);
  const int64_t jc = line.frame(c);
  line.idle(600);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 3);
  harness.run(576000);

  check_equal(ja, int64_t{471}, "j(A)");
  check_equal(jb, int64_t{368071}, "j(B)");
  check_equal(jc, int64_t{574879}, "j(C)");
  check_launches(harness, 0, {968, 368568, 575376}, {wire_of(a), wire_of(b), wire_of(c)}, "idle wrap");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_LATE)), 0u, "FRAMES_LATE");
  const std::vector<int64_t>& releases = harness.model.release_slots(0);
  check(releases == std::vector<int64_t>{971, 368571, 575379}, "release slots");
}

// slot_bits = 16 with H = 40,000: the target lies more than 2^15 slots ahead
// of the slot the descriptor is pushed, which the contract forbids. The model
// must refuse rather than predict.
void case_live_values() {
  Harness harness(16, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(400);
  line.frame(make_frame(64, 31));
  line.idle(600);
  harness.lines = {&line};
  harness.write_at(100, feed_reg(0, p::FEED_HOLD), broken() ? 30000 : 40000);
  bool refused = false;
  try {
    harness.run(2000);
  } catch (const mdr::ModelError&) {
    refused = true;
  }
  check(refused, "hold of 40,000 slots at slot_bits 16 refused");
}

// ----------------------------------------------------------------------------
// Overflow admission
// ----------------------------------------------------------------------------
// Frames of 65 bytes (9 words) are sent with a one-edge gap and no preamble,
// so the SFD of frame i is at edge s(i) = 400 + 67 i, while the playout needs
// 85 slots a frame. With H = 50,000 every frame after the first is late and
// P(i) = P(0) + 85 i, P(0) = 465 + H - 255 - K. Frame i is freed in slot
// P(i) + 72, visible from P(i) + 73. Frame m - 1 has Ls bytes and frame m is
// admitted in slot a(m) = s(m) + 1 + Y + X with s(m) = s(m-1) + Ls + 2.
// At a(m) the ring holds frames f..m-1 with f = #{i : P(i) + 73 <= a(m)}, so
// used = 9 (m - 1 - f) + W(Ls). m is the first frame with m - f = 889, so
// used = 8,001 with Ls = 72 (9 words) and 8,002 with Ls = 73 (10 words).
// Every frame before m sees at most 889 frames of 9 words and is admitted.
struct Admission {
  int64_t m = 0;
  int special = 0;
  int64_t hold = 50000;
  int64_t p0() const { return ADMIT_FIRST + 65 + hold - p::TAP_SPAN - K; }
  int64_t admit_slot() const { return ADMIT_FIRST + 67 * (m - 1) + special + 2 + 1 + Y + X; }
  static constexpr int64_t ADMIT_FIRST = 400;
};

// Frames among 0..m-2 whose free is visible in `slot`
int64_t freed_by(const Admission& point, int64_t slot) {
  const int64_t last = floor_div(slot - point.p0() - 73, 85);
  return std::clamp<int64_t>(last + 1, 0, point.m - 1);
}

// First m, with frame m - 1 of a length from `lengths` and a hold from
// `holds`, that meets `wanted`. Every frame before m must see at most 889
// frames of 9 words, so that it is admitted.
template <typename Wanted>
Admission find_admission(std::initializer_list<int> lengths, int64_t lowest_hold, Wanted wanted) {
  for (int64_t hold = 50000; hold >= lowest_hold; --hold) {
    for (int64_t m = 2; m < 5000; ++m) {
      Admission plain{m, 65, hold};
      if (m - freed_by(plain, plain.admit_slot()) > 889) break;
      for (int special : lengths) {
        const Admission point{m, special, hold};
        if (wanted(point)) return point;
      }
    }
  }
  return {};
}

uint32_t ingress_inject(int feed, int index, int bit_a, int bit_b = -1);
uint32_t history_inject(int port, int feed, int index, int bit_a, int bit_b = -1);

// `inject` is written to INGRESS_INJECT ten slots before frame m is admitted
void run_admission(const Admission& point, bool expect_admit, uint32_t used_expected, uint32_t inject = 0) {
  if (!check(point.m > 0, "admission point found")) return;
  const int64_t m = point.m;

  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(Admission::ADMIT_FIRST);
  for (int64_t i = 0; i <= m; ++i) {
    const int length = (i == m - 1) ? point.special : 65;
    line.frame(make_frame(length, 5000 + static_cast<uint32_t>(i)), 0);
    line.edge(0, false);
  }
  line.idle(600);
  harness.lines = {&line};
  harness.write_at(100, feed_reg(0, p::FEED_HOLD), static_cast<uint32_t>(point.hold));

  const int64_t admit = point.admit_slot();
  if (inject) harness.write_at(admit - 10, p::REG_INGRESS_INJECT, inject);
  uint32_t used_at_admission = 0, queue_at_admission = 0;
  harness.probe(admit, [&](Model& model) {
    used_at_admission = model.read_register(feed_reg(0, p::FEED_RING_USED));
    queue_at_admission = model.read_register(feed_reg(0, p::FEED_QUEUE));
  });
  harness.run(admit + 2000);

  // Frames 0..m-1 are queued and frame i leaves the queue in slot P(i)
  int64_t started = 0;
  for (int64_t i = 0; i < m; ++i)
    if (point.p0() + 85 * i <= admit) ++started;
  check_equal(queue_at_admission, static_cast<uint32_t>(m - started), "QUEUE_DEPTH at the admission slot");
  check_equal(used_at_admission, used_expected, "RING_USED at the admission slot of frame " + std::to_string(m));
  check_equal(reg(harness.model, feed_reg(0, p::FEED_OVERFLOW)), expect_admit ? 0u : 1u, "FRAMES_OVERFLOW");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_GOOD)), static_cast<uint32_t>(expect_admit ? m + 1 : m),
              "FRAMES_GOOD");
  check_equal(reg(harness.model, feed_reg(0, p::FEED_FIFO_LOST)), 0u, "FRAMES_FIFO_ERROR");
  if (inject) check_equal(reg(harness.model, p::REG_INGRESS_INJECT), inject & ~1u, "INGRESS_INJECT taken");
}

// Ls = 72 and 73 at the same m, with no free between the two admission slots
Admission threshold_point() {
  return find_admission({72}, 50000, [](const Admission& point) {
    const int64_t f = freed_by(point, point.admit_slot());
    return point.m - f == 889 && f == freed_by(point, point.admit_slot() + 1);
  });
}

void case_admit_8001() {
  Admission point = threshold_point();
  point.special = broken() ? 73 : 72;
  run_admission(point, true, broken() ? 8002 : 8001);
}

void case_admit_8002() {
  Admission point = threshold_point();
  point.special = broken() ? 72 : 73;
  run_admission(point, false, broken() ? 8001 : 8002);
}

// A free counts for admission from the slot after the one it is presented
// in. First, frame i is freed in the admission slot a(m) itself, so the ring
// still holds 889 frames and 8,002 words (Ls of 73 to 80 bytes): dropped.
// Second, frame i is freed in a(m) - 1, so it no longer counts and the ring
// holds 889 frames of 9 words (Ls of 65 to 72 bytes): 8,001, admitted.
void case_admit_free_boundary() {
  auto freed_at = [](const Admission& point, int64_t lag) {
    const int64_t offset = point.admit_slot() - lag - point.p0() - 72;
    return offset >= 0 && offset % 85 == 0 && offset / 85 <= point.m - 2;
  };
  const Admission late = find_admission({73, 74, 75, 76, 77, 78, 79, 80}, 49000, [&](const Admission& point) {
    return freed_at(point, 0) && point.m - freed_by(point, point.admit_slot()) == 889;
  });
  const Admission early = find_admission({65, 66, 67, 68, 69, 70, 71, 72}, 49000, [&](const Admission& point) {
    return freed_at(point, 1) && point.m - freed_by(point, point.admit_slot()) == 889;
  });
  std::printf("admit-free-boundary: m %lld Ls %d H %lld, m %lld Ls %d H %lld\n", static_cast<long long>(late.m),
              late.special, static_cast<long long>(late.hold), static_cast<long long>(early.m), early.special,
              static_cast<long long>(early.hold));
  Admission shifted_late = late;
  if (broken()) ++shifted_late.special;
  run_admission(shifted_late, false, 8002);
  run_admission(early, true, 8001);
}

// ----------------------------------------------------------------------------
// Receive clock loss
// ----------------------------------------------------------------------------
// Feed 0, edge k in slot k. Frame A is cut after 30 bytes (last edge 437) and
// the clock stops for 100 slots, so edge 438 falls in slot 538. Sixteen quiet
// cycles end with cycle 453, counted in slot 453 + LAG: ingress_reset rises in
// slot 454 + LAG. Cycles 538 to 793 are active, counted by slot 793 + LAG: it
// falls in slot 794 + LAG. A is CUT. Frame G is stopped before the DATA
// symbol of its first byte is written, so it is not counted. B and H are good.
//
// Feed 1, edge k at 5 ns + 8 ns k, also in slot k. Frame C stops just before
// its END is written (edge j + Y + 1): CUT. Frame D stops just after it: GOOD.
// The clock then comes back inside a burst of 500 preamble bytes, an SFD and
// a good frame, which spans the release, so the MAC waits for DV low and
// ignores it. Frame F after it is good.
void case_clock_loss() {
  using mdr::ACTIVITY_LAG;
  using mdr::CLOCK_LOSS_CYCLES;
  using mdr::CLOCK_RELEASE_CYCLES;
  Harness harness(24, per_slot_engine);
  const int64_t stop = broken() ? CLOCK_LOSS_CYCLES - 1 : 100;

  Line zero(0, PHASE, TX_PERIOD);
  zero.idle_until(400);
  const std::vector<uint8_t> a = make_frame(64, 41);
  for (int i = 0; i < 7; ++i) zero.edge(0x55, true);
  zero.edge(0xD5, true);
  int64_t cut_edge = 0;
  for (int i = 0; i < 30; ++i) cut_edge = zero.edge(a[i], true);
  zero.pause(stop * TX_PERIOD);
  zero.idle(600);
  const std::vector<uint8_t> b = make_frame(64, 42);
  const int64_t jb = zero.frame(b);
  zero.idle(400);
  for (int i = 0; i < 7; ++i) zero.edge(0x55, true);
  zero.edge(0xD5, true);
  for (int i = 0; i < Y; ++i) zero.edge(0x10 + i, true);
  zero.pause(100 * TX_PERIOD);
  zero.idle(600);
  const std::vector<uint8_t> h = make_frame(64, 43);
  const int64_t jh = zero.frame(h);
  zero.idle(600);

  Line one(1, 5 * NS, TX_PERIOD);
  one.idle_until(400);
  const std::vector<uint8_t> c = make_frame(64, 44);
  const int64_t jc = one.frame(c);
  one.idle(Y);
  one.pause(100 * TX_PERIOD);
  one.idle(600);
  const std::vector<uint8_t> d = make_frame(64, 45);
  const int64_t jd = one.frame(d);
  one.idle(Y + 1);
  one.pause(100 * TX_PERIOD);
  one.frame(make_frame(64, 46), 500);
  one.idle(12);
  const std::vector<uint8_t> f = make_frame(64, 47);
  const int64_t jf = one.frame(f);
  one.idle(600);

  harness.lines = {&zero, &one};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(22, 1, 1, 0);
  harness.run(6000);

  check_equal(slot_at(zero.time[cut_edge]), int64_t{437}, "last edge of A in slot 437");
  check_equal(slot_at(zero.time[cut_edge + 1]), int64_t{538}, "clock back in slot 538");
  const auto intervals = harness.model.ingress_reset_intervals(0);
  if (check(intervals.size() >= 3, "three ingress_reset intervals on feed 0")) {
    check_equal(intervals[0].second, CLOCK_RELEASE_CYCLES + ACTIVITY_LAG, "power-on release");
    check_equal(intervals[1].first, 437 + CLOCK_LOSS_CYCLES + ACTIVITY_LAG + 1, "assert after clock loss");
    check_equal(intervals[1].second, 538 + CLOCK_RELEASE_CYCLES + ACTIVITY_LAG, "release after clock return");
  }
  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_CUT)), 1u, "feed 0 FRAMES_CUT");
  check_equal(reg(model, feed_reg(0, p::FEED_GOOD)), 2u, "feed 0 FRAMES_GOOD");
  check_equal(reg(model, feed_reg(0, p::FEED_RUNT)), 0u, "feed 0 FRAMES_RUNT");
  check_launches(harness, 0, {stamp_of(zero, jb) + HOLD, stamp_of(zero, jh) + HOLD}, {wire_of(b), wire_of(h)},
                 "feed 0");
  check_equal(reg(model, feed_reg(1, p::FEED_CUT)), 1u, "feed 1 FRAMES_CUT");
  check_equal(reg(model, feed_reg(1, p::FEED_GOOD)), 2u, "feed 1 FRAMES_GOOD");
  check_launches(harness, 1, {stamp_of(one, jd) + HOLD, stamp_of(one, jf) + HOLD}, {wire_of(d), wire_of(f)},
                 "feed 1");
  check_equal(slot_at(one.time[jc]), jc, "feed 1 edge k in slot k");
}

// ----------------------------------------------------------------------------
// Receive clock jitter
// ----------------------------------------------------------------------------
// Feed 0, edge k at 8 ns (k + 1), even edges 200 ps early and odd edges 200 ps
// late, so the tx cycles hold two rx edges and none in turn. The clock never
// stops, so the power-on reset is the only ingress reset and frames A, B and
// C are good. The broken input stops the clock for 17 slots inside B.
void case_clock_jitter() {
  using mdr::CLOCK_LOSS_CYCLES;
  constexpr int64_t JITTER = 200'000;
  Harness harness(24, per_slot_engine);

  Line line(0, TX_PERIOD, TX_PERIOD);
  line.idle_until(400);
  const std::vector<uint8_t> a = make_frame(64, 61);
  const int64_t ja = line.frame(a);
  line.idle(12);
  const std::vector<uint8_t> b = make_frame(64, 62);
  for (int i = 0; i < 7; ++i) line.edge(0x55, true);
  line.edge(0xD5, true);
  int64_t jb = 0;
  for (size_t i = 0; i < b.size(); ++i) {
    if (broken() && i == 30) line.pause((CLOCK_LOSS_CYCLES + 1) * TX_PERIOD);
    jb = line.edge(b[i], true);
  }
  line.idle(12);
  const std::vector<uint8_t> c = make_frame(64, 63);
  const int64_t jc = line.frame(c);
  line.idle(600);
  for (int64_t k = 0; k < line.size(); ++k) line.time[k] += k % 2 == 0 ? -JITTER : JITTER;

  // The run ends before the end of the line could count as a loss
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.run(slot_at(line.time.back()) + 1);

  int64_t doubled = 0;
  for (int64_t k = 1; k < line.size(); ++k) doubled += slot_at(line.time[k]) == slot_at(line.time[k - 1]);
  check(doubled > line.size() / 3, "two rx edges in one tx cycle");
  check_equal(harness.model.ingress_reset_intervals(0).size(), size_t{1}, "power-on ingress reset only");
  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_CUT)), 0u, "feed 0 FRAMES_CUT");
  check_equal(reg(model, feed_reg(0, p::FEED_GOOD)), 3u, "feed 0 FRAMES_GOOD");
  check_launches(harness, 0, {stamp_of(line, ja) + HOLD, stamp_of(line, jb) + HOLD, stamp_of(line, jc) + HOLD},
                 {wire_of(a), wire_of(b), wire_of(c)}, "feed 0");
}

// ----------------------------------------------------------------------------
// MAC status
// ----------------------------------------------------------------------------
void case_mac_status() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line.idle_until(400);
  std::vector<int64_t> good_last;
  std::vector<std::vector<uint8_t>> good_wire;
  auto gap = [&] { line.idle(12); };

  // Good, then two bursts one edge apart (SFD alone, SFD and one byte) that
  // end before the END of the frame before them is written
  std::vector<uint8_t> frame = make_frame(64, 51);
  good_last.push_back(line.frame(frame));
  good_wire.push_back(wire_of(frame));
  line.edge(0, false);
  line.edge(0xD5, true);
  line.edge(0, false);
  line.edge(0xD5, true);
  line.edge(0x11, true);
  gap();

  // Runt, bad FCS, RX_ER
  line.frame(make_frame(broken() ? 64 : 63, 52));
  gap();
  frame = make_frame(64, 53);
  frame[20] ^= 0x01;
  line.frame(frame);
  gap();
  line.frame(make_frame(64, 54), 7, 10);
  gap();

  // Oversize, oversize with RX_ER on byte 1,523, runt with RX_ER
  line.frame(make_frame(1530, 55));
  gap();
  line.frame(make_frame(1530, 56), 7, 1522);
  gap();
  line.frame(make_frame(40, 57), 7, 5);
  gap();

  // Bad preamble byte, RX_ER with DV low, SFD alone
  line.edge(0x55, true);
  line.edge(0x5D, true);
  for (uint8_t b : make_frame(64, 58)) line.edge(b, true);
  gap();
  line.edge(0x0E, false, true);
  line.edge(0x0E, false, true);
  gap();
  line.edge(0x55, true);
  line.edge(0xD5, true);
  gap();

  // Longest good frame, then a frame without preamble
  frame = make_frame(1522, 59);
  good_last.push_back(line.frame(frame));
  good_wire.push_back(wire_of(frame));
  line.idle(2000);
  frame = make_frame(64, 60);
  good_last.push_back(line.frame(frame, 0));
  good_wire.push_back(wire_of(frame));
  line.idle(800);

  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.run(line.size() + 2000);

  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_GOOD)), 3u, "FRAMES_GOOD");
  check_equal(reg(model, feed_reg(0, p::FEED_RUNT)), 4u, "FRAMES_RUNT");
  check_equal(reg(model, feed_reg(0, p::FEED_FCS_BAD)), 1u, "FRAMES_FCS_BAD");
  check_equal(reg(model, feed_reg(0, p::FEED_RX_ERROR)), 3u, "FRAMES_RX_ERROR");
  check_equal(reg(model, feed_reg(0, p::FEED_OVERSIZE)), 1u, "FRAMES_OVERSIZE");
  check_equal(reg(model, feed_reg(0, p::FEED_RING_USED)), 0u, "RING_USED after all frames left");
  std::vector<int64_t> slots;
  for (int64_t last : good_last) slots.push_back(stamp_of(line, last) + HOLD);
  check_launches(harness, 0, slots, good_wire, "good frames");
}

// ----------------------------------------------------------------------------
// ECC injection
// ----------------------------------------------------------------------------
uint32_t inject_value(int feed, int word, int bit_a, int bit_b, bool bit_b_enable) {
  return 1u | (static_cast<uint32_t>(feed) << 1) | (static_cast<uint32_t>(word) << 2) |
         (static_cast<uint32_t>(bit_a) << 10) | (static_cast<uint32_t>(bit_b) << 17) |
         (bit_b_enable ? 1u << 24 : 0u);
}

// Word 2, bit 5 of a 64-byte frame: corrected, bytes unchanged, one count,
// and the arm bit reads back clear.
void case_ecc_single() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 2);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  const uint32_t arm = inject_value(0, broken() ? 8 : 2, 5, 0, false);
  harness.write_at(300, p::REG_ECC_INJECT, arm);
  uint32_t armed_read = 0;
  harness.probe(350, [&](Model& model) { armed_read = model.read_register(p::REG_ECC_INJECT); });
  harness.run(3000);

  Model& model = harness.model;
  check_equal(armed_read, arm, "ECC_INJECT while armed");
  check_equal(reg(model, p::REG_ECC_INJECT), arm & ~1u, "ECC_INJECT after use");
  check_equal(reg(model, feed_reg(0, p::FEED_ECC_FIXED)), 1u, "ECC_CORRECTED");
  check_equal(reg(model, feed_reg(0, p::FEED_ECC_FATAL)), 0u, "ECC_UNCORRECTABLE");
  check_launches(harness, 0, {971, 1055}, burst.wire, "corrected word");
}

// Word 1 with bits 3 and 70 of a 64-byte frame: uncorrectable. Frame byte 8
// goes out with bit 3 flipped and the four FCS bytes are the CRC register of
// the emitted bytes 0..59, the complement of their correct FCS. A second arm
// with bit_a = bit_b flips nothing.
void case_ecc_double() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 3, {{2, 400}});
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(22, 1, 0, 200);
  harness.write_at(300, p::REG_ECC_INJECT, inject_value(0, 1, 3, 70, !broken()));
  harness.write_at(700, p::REG_ECC_INJECT, inject_value(0, 1, 9, 9, true));
  harness.run(4000);

  std::vector<uint8_t> expected = burst.wire[0];
  expected[8 + 8] ^= 0x08;
  const uint32_t crc = crc_register(expected.data() + 8, 60);
  for (int k = 0; k < 4; ++k) expected[8 + 60 + k] = static_cast<uint8_t>(crc >> (8 * k));
  const uint32_t correct = ~crc_register(expected.data() + 8, 60);
  check_equal(static_cast<uint32_t>(expected[68] | expected[69] << 8 | expected[70] << 16 | expected[71] << 24),
              ~correct, "FCS sent is the complement of the correct one");

  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_ECC_FATAL)), 1u, "ECC_UNCORRECTABLE");
  check_equal(reg(model, feed_reg(0, p::FEED_ECC_FIXED)), 0u, "ECC_CORRECTED");
  const int64_t r2 = stamp_of(line, burst.last[1]) + HOLD;
  const int64_t r3 = stamp_of(line, burst.last[2]) + HOLD;
  check_launches(harness, 0, {971, r2, r3}, {expected, burst.wire[1], burst.wire[2]}, "port 0");
  check_launches(harness, 1, {771, r2 - 200, r3 - 200}, {expected, burst.wire[1], burst.wire[2]}, "port 1");
}

// ----------------------------------------------------------------------------
// Hold changes
// ----------------------------------------------------------------------------
// Frames at preamble edges 400, 3,000, 6,000 and 9,000: j = 471, 3,071,
// 6,071, 9,071. HOLD = 1,000 commits in the slot in which the calendar
// decides B under the old hold (3,071 + 500 - 255 - PIPE_K, less
// HOLD_DECISION_LEAD), so B waits for the new one: R = 4,071. HOLD = 600
// commits one slot after C's decision under 1,000, so C keeps 1,000
// (R = 7,071) and D gets 600 (R = 9,671).
void case_hold_change() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  std::vector<std::vector<uint8_t>> wires;
  std::vector<int64_t> last;
  for (int64_t start : {400, 3000, 6000, 9000}) {
    line.idle_until(start);
    const std::vector<uint8_t> frame = make_frame(64, static_cast<uint32_t>(start));
    last.push_back(line.frame(frame));
    wires.push_back(wire_of(frame));
  }
  line.idle(800);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  const int64_t decision_b = 3071 + 500 - p::TAP_SPAN - K - mdr::HOLD_DECISION_LEAD;
  const int64_t decision_c = 6071 + 1000 - p::TAP_SPAN - K - mdr::HOLD_DECISION_LEAD;
  harness.write_at(decision_b + (broken() ? 1 : 0), feed_reg(0, p::FEED_HOLD), 1000);
  harness.write_at(decision_c + 1, feed_reg(0, p::FEED_HOLD), 600);

  // Clamping on the idle feed
  std::vector<uint32_t> reads;
  auto read_hold = [&](Model& model) { reads.push_back(model.read_register(feed_reg(1, p::FEED_HOLD))); };
  harness.probe(50, read_hold);
  harness.write_at(100, feed_reg(1, p::FEED_HOLD), 100);
  harness.probe(100, read_hold);
  harness.write_at(200, feed_reg(1, p::FEED_HOLD), 0xFFFF);
  harness.probe(200, read_hold);
  harness.write_at(300, feed_reg(1, p::FEED_HOLD), 0x10000 | 700);
  harness.probe(299, read_hold);
  harness.probe(300, read_hold);
  harness.run(11000);

  check_launches(harness, 0, {971, 4071, 7071, 9671}, wires, "hold change");
  check(reads == std::vector<uint32_t>{500, 500, 50000, 50000, 50000}, "HOLD reset value and clamping");
}

// ----------------------------------------------------------------------------
// Egress port rules
// ----------------------------------------------------------------------------
std::vector<int64_t> shifted(const Burst& burst, const Line& line, const std::vector<int>& comp) {
  std::vector<int64_t> slots;
  for (size_t i = 0; i < burst.last.size(); ++i) slots.push_back(stamp_of(line, burst.last[i]) + HOLD - comp[i]);
  return slots;
}

uint32_t state(Model& model, int port) { return model.read_register(port_reg(port, p::PORT_STATE)); }
uint32_t state_value(bool link, bool sending, bool pending, int feed, int comp) {
  return (link ? 1u : 0u) | (sending ? 2u : 0u) | (pending ? 4u : 0u) | (static_cast<uint32_t>(feed) << 3) |
         (static_cast<uint32_t>(comp) << 8);
}

// Ports at c = 0, 1, 100 and 255 launch frame i in R(i) - c, R(i) = 971 + 84 i.
// A disabled port sends nothing and counts nothing.
void case_port_start() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const int frames = 10;
  const Burst burst = line_rate(line, frames);
  harness.lines = {&line};
  const int comps[] = {0, 1, 100, 255};
  for (int port = 0; port < 4; ++port)
    harness.enable_port(20 + 2 * port, port, 0, comps[port] + (broken() && port == 2 ? 1 : 0));
  harness.write_at(40, port_reg(4, p::PORT_LINK_FORCE), 2);
  harness.write_at(41, port_reg(4, p::PORT_CONFIG), config_value(false, 0, 0));
  harness.run(3000);

  for (int port = 0; port < 4; ++port) {
    std::vector<int64_t> slots;
    for (int i = 0; i < frames; ++i) slots.push_back(971 + 84 * i - comps[port]);
    check_launches(harness, port, slots, burst.wire, "line rate");
    check_equal(reg(harness.model, port_reg(port, p::PORT_SENT)), static_cast<uint32_t>(frames), "FRAMES_SENT");
    check_equal(reg(harness.model, port_reg(port, p::PORT_PASSED)), 0u, "FRAMES_PASSED");
  }
  check(harness.port_launches(4).empty(), "disabled port sends nothing");
  check_equal(reg(harness.model, port_reg(4, p::PORT_PASSED)), 0u, "disabled port FRAMES_PASSED");
}

// Port 3 at c = 40 is raised to 41 in the middle of frame 10 of a line-rate
// burst of 30 frames. Every gap is 12 slots, short of 13, so the rise stays
// pending and every burst frame goes out at R - 40. Frame 30 follows a gap of
// 500 idle edges and goes out at R - 41.
void case_port_rise_pending() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  std::map<int, int> gaps{{30, 500}};
  if (broken()) gaps[20] = 13;
  const Burst burst = line_rate(line, 31, gaps);
  harness.lines = {&line};
  harness.enable_port(20, 3, 0, 40);
  const int64_t r10 = 971 + 84 * 10;
  harness.write_at(r10 - 40 + 20, port_reg(3, p::PORT_CONFIG), config_value(true, 0, 41));

  const int64_t r29 = 971 + 84 * 29;
  const int64_t r30 = stamp_of(line, burst.last[30]) + HOLD;
  uint32_t during = 0, after = 0;
  harness.probe(r29 - 40 + 100, [&](Model& model) { during = state(model, 3); });
  harness.probe(r30 - 41 + 100, [&](Model& model) { after = state(model, 3); });
  harness.run(r30 + 500);

  std::vector<int> comp(31, 40);
  comp[30] = 41;
  check_launches(harness, 3, shifted(burst, line, comp), burst.wire, "pending rise");
  check_equal(during, state_value(true, false, true, 0, 40), "STATE while pending");
  check_equal(after, state_value(true, false, false, 0, 41), "STATE after the rise");
  check_equal(reg(harness.model, port_reg(3, p::PORT_PASSED)), 0u, "FRAMES_PASSED");
}

// Port 4 at c = 50 is raised to 55 (D = 5) during frame 3. Frame 10 follows a
// gap of 16 idle slots (12 + D - 1): too short. Frame 20 follows a gap of 17
// (12 + D): the tap moves there, so frames 0 to 19 leave at R - 50 and the
// rest at R - 55, none lost or repeated.
void case_port_rise_gap() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 25, {{10, 16}, {20, broken() ? 16 : 17}});
  harness.lines = {&line};
  harness.enable_port(20, 4, 0, 50);
  harness.write_at(971 + 84 * 3 - 50 + 10, port_reg(4, p::PORT_CONFIG), config_value(true, 0, 55));
  harness.run(5000);

  std::vector<int> comp(25, 50);
  for (int i = 20; i < 25; ++i) comp[i] = 55;
  check_launches(harness, 4, shifted(burst, line, comp), burst.wire, "rise in a gap");
  check_equal(reg(harness.model, port_reg(4, p::PORT_SENT)), 25u, "FRAMES_SENT");
  check_equal(reg(harness.model, port_reg(4, p::PORT_PASSED)), 0u, "FRAMES_PASSED");
}

// Port 5 at c = 200 is lowered to 100 (D = 100), seen 30 slots into frame 10
// at the pins. The change applies after the frame, in slot R(10) - 127, and
// opens a window of 100 slots. The tap meets frame 10's sof again in slot
// R(10) - 100, inside the window, so it is not sent again. Frame 11 leaves at
// R(11) - 100 after 112 idle slots.
//
// Port 8 takes the same fall and a second one, to c = 50, five slots later.
// The windows add up to end in R(10) - 127 + 150, so frame 10's sof, met
// again in R(10) - 50, is still ignored. Frame 11 leaves at R(11) - 50.
void case_port_fall() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 20);
  harness.lines = {&line};
  harness.enable_port(20, 5, 0, 200);
  const int64_t r10 = 971 + 84 * 10;
  harness.write_at(r10 - 200 + 30 - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG),
                   config_value(true, 0, broken() ? 99 : 100));
  harness.enable_port(24, 8, 0, 200);
  harness.write_at(r10 - 200 + 30 - p::CONFIG_SEEN_LAG, port_reg(8, p::PORT_CONFIG), config_value(true, 0, 100));
  harness.write_at(r10 - 127 + 5 - p::CONFIG_SEEN_LAG, port_reg(8, p::PORT_CONFIG), config_value(true, 0, 50));
  uint32_t after = 0;
  harness.probe(r10 - 127, [&](Model& model) { after = state(model, 5); });
  harness.run(4000);

  std::vector<int> comp(20, 200);
  for (int i = 11; i < 20; ++i) comp[i] = 100;
  check_launches(harness, 5, shifted(burst, line, comp), burst.wire, "fall");
  check_equal(after, state_value(true, false, false, 0, 100), "STATE after the fall");
  check_equal(reg(harness.model, port_reg(5, p::PORT_SENT)), 20u, "FRAMES_SENT");
  check_equal(reg(harness.model, port_reg(5, p::PORT_PASSED)), 0u, "FRAMES_PASSED");

  for (int i = 11; i < 20; ++i) comp[i] = 50;
  check_launches(harness, 8, shifted(burst, line, comp), burst.wire, "two falls");
  check_equal(reg(harness.model, port_reg(8, p::PORT_SENT)), 20u, "FRAMES_SENT after two falls");
}

// Port 6 at c = 10. Feed 0 frame i is at the pins in [961 + 84 i, 1,033 + 84 i),
// feed 1 frame i, started 7 edges later, in [968 + 84 i, 1,040 + 84 i).
// The switch to feed 1 is seen in slot 1,454, just after feed 0 frame 5: the
// tap lands inside feed 1 frame 5 (PASSED) and feed 1 frame 6 leaves at
// 1,472. The switch back is seen during feed 1 frame 15 and applies in slot
// 2,301: feed 0 frame 16 reaches the tap in 2,305, 5 idle slots after feed 1
// frame 15 (PASSED), and feed 0 frame 17 leaves at 2,389.
//
// Ports 10 and 11 do the same but return to feed 0 at c = 4 and c = 3. Feed 0
// frame 16 then reaches the tap 11 and 12 idle slots after feed 1 frame 15:
// port 10 passes it over and port 11 sends it.
void case_port_feed() {
  Harness harness(24, per_slot_engine);
  Line zero(0, PHASE, TX_PERIOD);
  Line one(1, PHASE, TX_PERIOD);
  const int frames = 25;
  const Burst burst0 = line_rate(zero, frames);
  const Burst burst1 = line_rate(one, frames, {}, 64, 407);
  harness.lines = {&zero, &one};
  harness.enable_port(20, 6, 0, 10);
  const int64_t first_seen = broken() ? 1461 : 1454;
  harness.write_at(first_seen - p::CONFIG_SEEN_LAG, port_reg(6, p::PORT_CONFIG), config_value(true, 1, 10));
  harness.write_at(968 + 84 * 15 + 30 - p::CONFIG_SEEN_LAG, port_reg(6, p::PORT_CONFIG), config_value(true, 0, 10));
  for (int port : {10, 11}) {
    harness.enable_port(30 + 2 * port, port, 0, 10);
    harness.write_at(1454 - p::CONFIG_SEEN_LAG, port_reg(port, p::PORT_CONFIG), config_value(true, 1, 10));
    harness.write_at(968 + 84 * 15 + 30 - p::CONFIG_SEEN_LAG, port_reg(port, p::PORT_CONFIG),
                     config_value(true, 0, port == 10 ? 4 : 3));
  }
  harness.run(5000);

  std::vector<int64_t> slots;
  std::vector<std::vector<uint8_t>> wires;
  for (int i = 0; i <= 5; ++i) { slots.push_back(961 + 84 * i); wires.push_back(burst0.wire[i]); }
  for (int i = 6; i <= 15; ++i) { slots.push_back(968 + 84 * i); wires.push_back(burst1.wire[i]); }
  for (int i = 17; i < frames; ++i) { slots.push_back(961 + 84 * i); wires.push_back(burst0.wire[i]); }
  check_equal(stamp_of(one, burst1.last[0]), int64_t{478}, "feed 1 E(0)");
  check_launches(harness, 6, slots, wires, "feed change");
  check_equal(reg(harness.model, port_reg(6, p::PORT_PASSED)), 2u, "FRAMES_PASSED");
  check_equal(reg(harness.model, port_reg(6, p::PORT_SENT)), static_cast<uint32_t>(slots.size()), "FRAMES_SENT");

  for (int port : {10, 11}) {
    const int comp = port == 10 ? 4 : 3;
    std::vector<int64_t> back_slots(slots.begin(), slots.begin() + 16);
    std::vector<std::vector<uint8_t>> back_wires(wires.begin(), wires.begin() + 16);
    for (int i = port == 10 ? 17 : 16; i < frames; ++i) {
      back_slots.push_back(971 + 84 * i - comp);
      back_wires.push_back(burst0.wire[i]);
    }
    check_launches(harness, port, back_slots, back_wires, "return at c = " + std::to_string(comp));
    check_equal(reg(harness.model, port_reg(port, p::PORT_PASSED)), port == 10 ? 2u : 1u,
                "FRAMES_PASSED at c = " + std::to_string(comp));
  }
}

// Frames A, B, C and D with R = 971, 1,055, 1,671 and 2,271.
//
// Port 13 at c = 200 sends A in 771 to 842. A fall to 100 seen in 800 applies
// in 844 and opens a window to 944. The port is disabled in 850 and enabled
// again in 860, which leaves the window open, so A's sof, met again in 871,
// is ignored. B leaves at 955.
//
// Port 14 takes the same fall, then loses its link in 850, is set to c = 150
// in 852 and gets its link back in 860. The rise of 50 while the link is down
// shortens the window to 894, so B, never sent before, leaves at 905.
//
// Port 15 at c = 50 is raised to 60 in 1,100. C follows a gap of 544 and is
// scheduled to be taken at 60, but a second rise to 70 is seen in 1,550,
// after C reached the port input, so C leaves at c = 50 (1,621) and the rise
// to 70 is taken at D (2,201).
//
// Ports 16 to 19 at c = 50 see a rise to 60 in the slot in which C's sof
// reaches the port input (R - 255 - PIPE_K + FANOUT_STAGES) and 1, 7 and 8
// slots later. A gap counts when its sof reached the input no more than seven
// slots before the rise is seen, so ports 16 to 18 take it at C and port 19
// at D.
void case_port_window() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  std::vector<std::vector<uint8_t>> wires;
  for (int64_t start : {400, 484, 1100, 1700}) {
    line.idle_until(start);
    const std::vector<uint8_t> frame = make_frame(64, static_cast<uint32_t>(start + 7));
    line.frame(frame);
    wires.push_back(wire_of(frame));
  }
  line.idle(800);
  harness.lines = {&line};
  auto seen = [&](int64_t slot, int port, uint32_t value, int offset = p::PORT_CONFIG) {
    harness.write_at(slot - p::CONFIG_SEEN_LAG, port_reg(port, offset), value);
  };
  harness.enable_port(20, 13, 0, 200);
  seen(800, 13, config_value(true, 0, 100));
  seen(850, 13, config_value(false, 0, 100));
  seen(860, 13, config_value(true, 0, broken() ? 101 : 100));
  harness.enable_port(30, 14, 0, 200);
  seen(800, 14, config_value(true, 0, 100));
  seen(850, 14, 1, p::PORT_LINK_FORCE);
  seen(852, 14, config_value(true, 0, 150));
  seen(860, 14, 2, p::PORT_LINK_FORCE);
  harness.enable_port(40, 15, 0, 50);
  seen(1100, 15, config_value(true, 0, 60));
  seen(1550, 15, config_value(true, 0, 70));
  const int64_t c_input = 1671 - p::TAP_SPAN - K + p::FANOUT_STAGES;
  harness.enable_port(50, 16, 0, 50);
  seen(c_input, 16, config_value(true, 0, 60));
  harness.enable_port(52, 17, 0, 50);
  seen(c_input + 1, 17, config_value(true, 0, 60));
  harness.enable_port(54, 18, 0, 50);
  seen(c_input + (broken() ? 8 : 7), 18, config_value(true, 0, 60));
  harness.enable_port(56, 19, 0, 50);
  seen(c_input + 8, 19, config_value(true, 0, 60));
  harness.run(3000);

  check_launches(harness, 13, {771, 955, 1671 - 100, 2271 - 100}, wires, "disabled inside the window");
  check_launches(harness, 14, {771, 905, 1671 - 150, 2271 - 150}, wires, "rise with the link down");
  check_launches(harness, 15, {921, 1005, 1621, 2201}, wires, "second rise before the jump");
  check_launches(harness, 16, {921, 1005, 1611, 2211}, wires, "rise seen as C reaches the input");
  check_launches(harness, 17, {921, 1005, 1611, 2211}, wires, "rise seen a slot later");
  check_launches(harness, 18, {921, 1005, 1611, 2211}, wires, "rise seen seven slots later");
  check_launches(harness, 19, {921, 1005, 1621, 2211}, wires, "rise seen eight slots later");
}

// Port 7 is disabled at c = 255 with its link up while feed 0 runs at line
// rate. One write, seen in R(10) - 100, enables it with c = 0. The tap goes
// back 255 slots, all tapped while the port was closed, so frame 9, whose
// sof the new tap meets 16 slots later in R(9), is sent, and so is every
// later frame.
//
// Port 8 is closed on feed 1, switched to feed 0 at c = 255 in R(10) - 15 and
// enabled with c = 0 in R(10) - 10. No feed 0 symbol was tapped while it was
// open, so it sends frame 10 onwards.
void case_port_open_lower() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 25);
  harness.lines = {&line};
  auto seen = [&](int64_t slot, int port, uint32_t value, int offset = p::PORT_CONFIG) {
    harness.write_at(slot - p::CONFIG_SEEN_LAG, port_reg(port, offset), value);
  };
  const int64_t r10 = 971 + 84 * 10;
  harness.write_at(20, port_reg(7, p::PORT_LINK_FORCE), 2);
  harness.write_at(21, port_reg(7, p::PORT_CONFIG), config_value(false, 0, 255));
  seen(broken() ? r10 + 1 : r10 - 100, 7, config_value(true, 0, 0));
  harness.write_at(30, port_reg(8, p::PORT_LINK_FORCE), 2);
  harness.write_at(31, port_reg(8, p::PORT_CONFIG), config_value(false, 1, 0));
  seen(r10 - 15, 8, config_value(false, 0, 255));
  seen(r10 - 10, 8, config_value(true, 0, 0));
  harness.run(4000);

  for (int port : {7, 8}) {
    const int first = port == 7 ? 9 : 10;
    std::vector<int64_t> slots;
    std::vector<std::vector<uint8_t>> wires;
    for (int i = first; i < 25; ++i) {
      slots.push_back(971 + 84 * i);
      wires.push_back(burst.wire[i]);
    }
    const std::string name = "enabled with c lowered by 255, port " + std::to_string(port);
    check_launches(harness, port, slots, wires, name);
    check_equal(reg(harness.model, port_reg(port, p::PORT_SENT)), static_cast<uint32_t>(25 - first),
                "FRAMES_SENT, " + name);
    check_equal(reg(harness.model, port_reg(port, p::PORT_PASSED)), 0u, "FRAMES_PASSED, " + name);
  }
}

// Settle rule. Port 20 is disabled. A fall to c = 50 is seen in slot 600 and
// loads there. A rise to 100 seen in 601 is held back for four slots and
// loads in 605.
//
// Port 21 is open at c = 60 on an idle feed. A fall to 40 seen in 700 loads
// there, and a rise to 50 seen in 702 is not pending before 705.
//
// Port 22 is open at c = 100. A feed change seen in 800 loads there, and a
// fall to 90 seen in 801 loads in 805.
void case_port_settle() {
  Harness harness(24, per_slot_engine);
  auto seen = [&](int64_t slot, int port, uint32_t value, int offset = p::PORT_CONFIG) {
    harness.write_at(slot - p::CONFIG_SEEN_LAG, port_reg(port, offset), value);
  };
  harness.write_at(20, port_reg(20, p::PORT_LINK_FORCE), 2);
  seen(600, 20, config_value(false, 0, 50));
  seen(broken() ? 606 : 601, 20, config_value(false, 0, 100));
  harness.enable_port(30, 21, 0, 60);
  seen(700, 21, config_value(true, 0, 40));
  seen(702, 21, config_value(true, 0, 50));
  harness.enable_port(40, 22, 0, 100);
  seen(800, 22, config_value(true, 1, 100));
  seen(801, 22, config_value(true, 1, 90));

  std::map<int64_t, uint32_t> states;
  for (int64_t slot : {600, 601, 604, 605}) harness.probe(slot, [&, slot](Model& model) { states[slot] = state(model, 20); });
  for (int64_t slot : {700, 704, 705}) harness.probe(slot, [&, slot](Model& model) { states[slot] = state(model, 21); });
  for (int64_t slot : {800, 804, 805}) harness.probe(slot, [&, slot](Model& model) { states[slot] = state(model, 22); });
  harness.run(1000);

  check_equal(states[600], state_value(true, false, false, 0, 50), "closed load");
  check_equal(states[601], state_value(true, false, false, 0, 50), "second load held back one slot");
  check_equal(states[604], state_value(true, false, false, 0, 50), "second load held back four slots");
  check_equal(states[605], state_value(true, false, false, 0, 100), "second load in the fifth slot");
  check_equal(states[700], state_value(true, false, false, 0, 40), "fall");
  check_equal(states[704], state_value(true, false, false, 0, 40), "rise not pending in the settle slots");
  check_equal(states[705], state_value(true, false, true, 0, 40), "rise pending after them");
  check_equal(states[800], state_value(true, false, false, 1, 100), "feed change");
  check_equal(states[804], state_value(true, false, false, 1, 100), "fall held back");
  check_equal(states[805], state_value(true, false, false, 1, 90), "fall in the fifth slot");
}

// Port 7, disabled at c = 0, is set to c = 255 while still disabled: the value
// is taken in the slot the port sees it, with nothing pending. Enabled later,
// it sends every frame at R - 255.
void case_port_disabled_rise() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 8);
  harness.lines = {&line};
  harness.write_at(20, port_reg(7, p::PORT_LINK_FORCE), 2);
  harness.write_at(600, port_reg(7, p::PORT_CONFIG), config_value(false, 0, broken() ? 254 : 255));
  harness.write_at(700, port_reg(7, p::PORT_CONFIG), config_value(true, 0, 255));
  const int64_t seen = 600 + p::CONFIG_SEEN_LAG;
  uint32_t before = 0, at = 0;
  harness.probe(seen - 1, [&](Model& model) { before = state(model, 7); });
  harness.probe(seen, [&](Model& model) { at = state(model, 7); });
  harness.run(3000);

  check_equal(before, state_value(true, false, false, 0, 0), "STATE before");
  check_equal(at, state_value(true, false, false, 0, 255), "STATE when seen");
  check_launches(harness, 7, shifted(burst, line, std::vector<int>(8, 255)), burst.wire, "c = 255");
}

// Port 9 at c = 20 follows the polled link. The link drops 30 slots into
// frame 8 at the pins: frame 8 finishes, 9 to 19 are neither sent nor counted.
// The link returns before frame 20. LINK_FORCE = 1 then holds it down over
// frames 25 to 27, and LINK_FORCE = 0 hands it back for 28 and 29.
void case_port_link() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 30);
  harness.lines = {&line};
  harness.write_at(21, port_reg(9, p::PORT_CONFIG), config_value(true, 0, 20));
  auto pin = [](int i) { return 971 + 84 * i - 20; };
  harness.link_at(100, 9, true);
  harness.link_at(pin(broken() ? 9 : 8) + 30, 9, false);
  harness.link_at(pin(20) - 50, 9, true);
  harness.write_at(pin(25) - 60, port_reg(9, p::PORT_LINK_FORCE), 1);
  harness.write_at(pin(28) - 60, port_reg(9, p::PORT_LINK_FORCE), 0);
  uint32_t down = 0, forced = 0;
  harness.probe(pin(12), [&](Model& model) { down = state(model, 9); });
  harness.probe(pin(26), [&](Model& model) { forced = state(model, 9); });
  harness.run(4000);

  std::vector<int64_t> slots;
  std::vector<std::vector<uint8_t>> wires;
  for (int i = 0; i < 30; ++i) {
    if ((i >= 9 && i <= 19) || (i >= 25 && i <= 27)) continue;
    slots.push_back(pin(i));
    wires.push_back(burst.wire[i]);
  }
  check_launches(harness, 9, slots, wires, "link");
  check_equal(down, state_value(false, false, false, 0, 20), "STATE with link down");
  check_equal(forced, state_value(false, false, false, 0, 20), "STATE forced down");
  check_equal(reg(harness.model, port_reg(9, p::PORT_PASSED)), 0u, "FRAMES_PASSED");
}

// ----------------------------------------------------------------------------
// Cross-port equality
// ----------------------------------------------------------------------------
// Both feeds carry random sizes and gaps, including line-rate runs that mix
// 1,522 and 64 bytes. Every port launches every frame of its feed in R - c
// with identical bytes, R restated here as max(E + H, R(n-1) + L(n-1) + 20).
void case_cross_port() {
  Harness harness(24, per_slot_engine);
  std::mt19937 random(12345);
  Line lines[2] = {Line(0, PHASE, TX_PERIOD), Line(1, 3'000'037, 8'000'400)};
  const int64_t holds[2] = {700, 1300};
  std::vector<int64_t> releases[2];
  std::vector<std::vector<uint8_t>> wires[2];
  for (int f = 0; f < 2; ++f) {
    Line& line = lines[f];
    line.idle_until(400);
    int64_t previous_release = mdr::NEVER;
    int previous_length = 0;
    for (int i = 0; i < 300; ++i) {
      const int choice = static_cast<int>(random() % 4);
      const int length = choice == 0 ? 64 : choice == 1 ? 1522 : 64 + static_cast<int>(random() % 1459);
      const std::vector<uint8_t> frame = make_frame(length, random());
      const int64_t last = line.frame(frame);
      line.idle(random() % 3 == 0 ? 12 + random() % 300 : 12);
      const int64_t release = std::max(stamp_of(line, last) + holds[f], previous_release + previous_length + 20);
      releases[f].push_back(release);
      wires[f].push_back(wire_of(frame));
      previous_release = release;
      previous_length = length;
    }
    line.idle(2000);
    harness.write_at(100 + f, feed_reg(f, p::FEED_HOLD), static_cast<uint32_t>(holds[f]));
  }
  int comps[32];
  for (int port = 0; port < 32; ++port) {
    comps[port] = (port * 37) % 256;
    harness.enable_port(20 + 2 * port, port, port % 2, comps[port] + (broken() && port == 17 ? 1 : 0));
  }
  harness.lines = {&lines[0], &lines[1]};
  harness.run(std::max(lines[0].size(), lines[1].size()) + 3000);

  for (int port = 0; port < 32; ++port) {
    const int feed = port % 2;
    std::vector<int64_t> slots;
    for (int64_t release : releases[feed]) slots.push_back(release - comps[port]);
    check_launches(harness, port, slots, wires[feed], "cross-port");
  }
  check(harness.model.release_slots(0) == releases[0], "feed 0 release slots");
  check(harness.model.release_slots(1) == releases[1], "feed 1 release slots");
}

// ----------------------------------------------------------------------------
// Event-driven ports against the per-slot engine
// ----------------------------------------------------------------------------
// Random frames, configuration writes, link changes and link forcing on every
// port. Both engines must give the same launches and the same STATE, SENT and
// PASSED of every port at every probe. Each port must also keep 12 idle slots
// between its frames.
struct Observation {
  std::vector<Launch> launches;
  std::vector<uint32_t> registers;
  std::vector<uint32_t> counters;
};

Observation run_engine(bool per_slot, uint32_t seed, bool alter_writes) {
  Harness harness(24, per_slot);
  std::mt19937 random(seed);
  Line lines[2] = {Line(0, 1'000'037, 7'999'600), Line(1, 2'000'037, 8'000'700)};
  const int64_t length_of_run = 120000;
  for (int f = 0; f < 2; ++f) {
    Line& line = lines[f];
    line.idle_until(400);
    while (line.size() < length_of_run) {
      const int choice = static_cast<int>(random() % 5);
      const int length = choice == 0 ? 64 : choice == 1 ? 1522 : 64 + static_cast<int>(random() % 300);
      line.frame(make_frame(length, random()));
      const int gap_choice = static_cast<int>(random() % 6);
      line.idle(gap_choice < 3 ? 12 : gap_choice == 3 ? 12 + random() % 20 : 12 + random() % 600);
    }
    line.idle(1000);
  }
  harness.lines = {&lines[0], &lines[1]};

  for (int port = 0; port < 32; ++port) {
    harness.write_at(20 + port, port_reg(port, p::PORT_LINK_FORCE), port < 24 ? 2 : 0);
    harness.write_at(60 + port, port_reg(port, p::PORT_CONFIG),
                     config_value(port % 5 != 0, port % 2, static_cast<int>(random() % 256)));
    if (port >= 24) harness.link_at(150, port, true);
  }
  int64_t slot = 1000;
  int writes = 0;
  while (slot < length_of_run) {
    slot += 50 + random() % 400;
    const int port = static_cast<int>(random() % 32);
    const int action = static_cast<int>(random() % 10);
    if (action < 6) {
      const bool enable = random() % 8 != 0;
      const int feed = random() % 4 == 0 ? 1 - port % 2 : port % 2;
      int comp = static_cast<int>(random() % 256);
      if (alter_writes && ++writes > 40) comp = (comp + 1) % 256;
      harness.write_at(slot, port_reg(port, p::PORT_CONFIG), config_value(enable, feed, comp));
    } else if (action < 8) {
      harness.link_at(slot, port, random() % 2);
    } else {
      harness.write_at(slot, port_reg(port, p::PORT_LINK_FORCE), random() % 4);
    }
  }

  // Upsets and tap offsets, far enough apart that each arm is taken
  for (int64_t at = 2000; at < length_of_run; at += 1500 + random() % 1500) {
    const int port = static_cast<int>(random() % 32);
    if (random() % 2) {
      harness.write_at(at, p::REG_TAP_INJECT, 1u | (static_cast<uint32_t>(port) << 1));
    } else {
      const int bit_a = static_cast<int>(random() % 20);
      harness.write_at(at, p::REG_HISTORY_INJECT,
                       history_inject(port, static_cast<int>(random() % 2), static_cast<int>(random() % 400), bit_a,
                                      random() % 2 ? -1 : static_cast<int>(random() % 20)));
    }
  }

  Observation observation;
  for (int64_t probe = 500; probe < length_of_run + 2000; probe += 97) {
    harness.probe(probe, [&observation](Model& model) {
      for (int port = 0; port < 32; ++port) {
        observation.registers.push_back(model.read_register(port_reg(port, p::PORT_STATE)));
        observation.registers.push_back(model.read_register(port_reg(port, p::PORT_SENT)));
        observation.registers.push_back(model.read_register(port_reg(port, p::PORT_PASSED)));
        for (int offset : {p::PORT_LAUNCH_ERRORS, p::PORT_HISTORY_FIXED, p::PORT_HISTORY_FATAL})
          observation.counters.push_back(model.read_register(port_reg(port, offset)));
      }
    });
  }
  harness.run(length_of_run + 3000);
  observation.launches = harness.launches;
  return observation;
}

void case_engines() {
  const auto started = std::chrono::steady_clock::now();
  for (uint32_t seed : {1u, 2u, 3u}) {
    const Observation fast = run_engine(false, seed, false);
    const Observation slow = run_engine(true, seed, broken() && seed == 1);
    const std::string tag = "seed " + std::to_string(seed);
    check_equal(fast.launches.size(), slow.launches.size(), tag + " launch count");
    bool same = fast.launches.size() == slow.launches.size();
    for (size_t i = 0; same && i < fast.launches.size(); ++i)
      same = fast.launches[i].port == slow.launches[i].port && fast.launches[i].slot == slow.launches[i].slot &&
             fast.launches[i].bytes == slow.launches[i].bytes;
    check(same, tag + " launches identical");
    check(fast.registers == slow.registers, tag + " STATE, SENT and PASSED identical at every probe");
    check(fast.counters == slow.counters, tag + " audit and history counters identical at every probe");

    int64_t last_end[32];
    std::fill(std::begin(last_end), std::end(last_end), mdr::NEVER);
    bool spaced = true;
    for (const Launch& launch : fast.launches) {
      if (launch.slot - last_end[launch.port] < p::GAP_SLOTS) spaced = false;
      last_end[launch.port] = launch.slot + static_cast<int64_t>(launch.bytes.size());
    }
    check(spaced, tag + " 12 idle slots between frames of a port");

    // Coverage of the rules by the random stimulus
    size_t pending = 0, sending = 0;
    for (size_t i = 0; i < fast.registers.size(); i += 3) {
      if (fast.registers[i] & 4) ++pending;
      if (fast.registers[i] & 2) ++sending;
    }
    uint32_t passed = 0, errors = 0, fixed = 0, fatal = 0;
    for (size_t i = fast.registers.size() - 96; i < fast.registers.size(); i += 3) passed += fast.registers[i + 2];
    for (size_t i = fast.counters.size() - 96; i < fast.counters.size(); i += 3) {
      errors += fast.counters[i];
      fixed += fast.counters[i + 1];
      fatal += fast.counters[i + 2];
    }
    std::printf("engines: %s, %zu launches, %u passed, %zu pending and %zu sending at probes, "
                "%u launch errors, %u/%u history words\n",
                tag.c_str(), fast.launches.size(), passed, pending, sending, errors, fixed, fatal);
    check(fast.launches.size() > 2000 && passed > 10 && pending > 10 && errors > 5 && fixed + fatal > 5,
          tag + " stimulus reaches the rules");
  }
  const double seconds =
      std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  std::printf("engines: 3 seeds in %.2f s\n", seconds);
}

// ----------------------------------------------------------------------------
// Host registers
// ----------------------------------------------------------------------------
// Writes take effect in their commit slot. Read-back keeps the defined
// fields only, and the registers the model cannot know are flagged.
void case_registers() {
  Harness harness(24, per_slot_engine);
  const uint32_t scratch = 0xA5C3F00Fu;
  harness.write_at(broken() ? 300 : 100, p::REG_SCRATCH, scratch);
  harness.write_at(101, p::REG_PHY_RESET, 0xFFFF0F0Fu);
  harness.write_at(102, port_reg(3, p::PORT_CONFIG), 0xFFFFFFFFu);
  harness.write_at(103, port_reg(3, p::PORT_LINK_FORCE), 0xFFFFFFFEu);
  harness.write_at(104, feed_reg(0, p::FEED_GOOD), 77);
  uint32_t early = 1;
  harness.probe(99, [&](Model& model) { early = model.read_register(p::REG_SCRATCH); });
  harness.run(200);

  Model& model = harness.model;
  check_equal(early, 0u, "SCRATCH before its commit slot");
  check_equal(reg(model, p::REG_ID), 0x4D445201u, "ID");
  check_equal(reg(model, p::REG_SCRATCH), scratch, "SCRATCH");
  check_equal(reg(model, p::REG_PHY_RESET), 0x0F0Fu, "PHY_RESET");
  check_equal(reg(model, port_reg(3, p::PORT_CONFIG)), 0xFF03u, "CONFIG");
  check_equal(reg(model, port_reg(3, p::PORT_LINK_FORCE)), 2u, "LINK_FORCE");
  check_equal(reg(model, port_reg(3, p::PORT_STATE)), state_value(true, false, false, 1, 255), "STATE");
  check_equal(reg(model, feed_reg(0, p::FEED_GOOD)), 0u, "write to a counter ignored");
  check_equal(reg(model, 0x00F0), 0u, "unlisted global address");
  check_equal(reg(model, 0x0150), 0u, "unlisted feed address");
  check_equal(reg(model, port_reg(31, 7)), 0u, "unlisted port address");
  check_equal(reg(model, p::REG_SLOT), 200u, "SLOT");
  check_equal(reg(model, p::REG_MDIO_CMD0), 0u, "MDIO_CMD0");
  for (uint16_t addr : {p::REG_LINK_STATUS0, p::REG_LINK_STATUS1, p::REG_MDIO_DATA0, p::REG_MDIO_DATA1})
    check_equal(reg(model, addr), mdr::REGISTER_UNKNOWN, "register " + std::to_string(addr) + " without polled PHYs");
  for (uint16_t addr : {p::REG_STATUS, p::REG_MDIO_DATA0, p::REG_MDIO_DATA1, p::REG_SCRATCH})
    check(Model::predictable(addr), "register " + std::to_string(addr) + " predictable");
  check_equal(reg(model, p::REG_STATUS), 1u, "STATUS with both receive clocks stopped");
}

// ----------------------------------------------------------------------------
// 64-bit counters, COUNTER_HIGH and octet counters
// ----------------------------------------------------------------------------
// Four 64-byte frames at line rate from edge 400 launch on port 0 at c = 0
// in slots 971, 1055, 1139 and 1223. FRAMES_GOOD is preset to 2^32 - 2 and
// OCTETS_SENT of port 0 to 2^64 - 100 in slot 300, so the frames carry the
// first past 2^32 (low 2, high 1) and the second past 2^64 (156, high 0).
// In slot 988 the first frame has sent its bytes from slot 979 on, 10 of
// 64. A read probed in slot s has read slot s + 9. Each read of a counter
// latches its high word, a read of SCRATCH or LATENESS_SUM_HI latches
// nothing.
void case_counters() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line_rate(line, 4);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  const uint16_t good = feed_reg(0, p::FEED_GOOD);
  const uint16_t octets_sent = static_cast<uint16_t>(p::OCTETS_BASE + p::PORT_OCTETS_SENT);
  harness.probe(300, [&](Model& model) {
    model.preset_counter(good, (uint64_t{1} << 32) - (broken() ? 5 : 2));
    model.preset_counter(octets_sent, ~uint64_t{0} - 99);
  });
  uint32_t partial = 0;
  harness.probe(988, [&](Model& model) { partial = model.read_register(octets_sent); });

  const std::vector<uint16_t> order = {good, p::REG_SCRATCH, feed_reg(0, p::FEED_LATE_SUM_HI), p::REG_COUNTER_HIGH,
                                       octets_sent, p::REG_COUNTER_HIGH, good, p::REG_COUNTER_HIGH,
                                       feed_reg(0, p::FEED_OCTETS_GOOD), feed_reg(0, p::FEED_OCTETS_RELEASED),
                                       p::REG_COUNTER_HIGH, port_reg(0, p::PORT_SENT)};
  for (size_t i = 0; i < order.size(); ++i) {
    const int64_t slot = 1400 + 400 * static_cast<int64_t>(i);
    const uint16_t addr = order[i];
    harness.probe(slot, [slot, addr](Model& model) { model.host_read(T0 + (slot + 1) * TX_PERIOD + 1, addr); });
  }
  harness.run(1400 + 400 * static_cast<int64_t>(order.size()) + 20);

  const std::vector<mdr::RegisterRead> reads = harness.model.take_reads();
  if (!check_equal(reads.size(), order.size(), "reads")) return;
  const std::vector<uint32_t> want = {2, 0, 0, 1, 156, 0, 2, 1, 256, 256, 0, 4};
  for (size_t i = 0; i < order.size(); ++i) {
    check_equal(reads[i].slot, int64_t{1409 + 400 * static_cast<int64_t>(i)}, "read slot " + std::to_string(i));
    check_equal(reads[i].value, want[i], "read " + std::to_string(i) + " of " + std::to_string(order[i]));
  }
  check_equal(partial, static_cast<uint32_t>(~uint64_t{0} - 99 + 10), "OCTETS_SENT within the first frame");
  check_equal(reg(harness.model, p::REG_COUNTER_HIGH), 0u, "COUNTER_HIGH after the last read");
}

// Reads every 41 slots of the writer's and the calendar's counters under
// 64-byte frames at line rate, so that events fall in every slot around the
// read slots. The harness stops the run at each rx edge, which lies within
// the window of a pending read, and a read must still give the register as
// it stood in its sample slot: r - 2 for the writer's counts and r - 1 for
// the release counts.
void case_read_stops() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  line_rate(line, 200);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  const std::vector<std::pair<uint16_t, int64_t>> order = {{feed_reg(0, p::FEED_GOOD), 2},
                                                           {feed_reg(0, p::FEED_OCTETS_GOOD), 2},
                                                           {feed_reg(0, p::FEED_RELEASED), 1}};
  std::vector<uint32_t> want(300);
  for (size_t i = 0; i < want.size(); ++i) {
    const int64_t slot = 500 + 41 * static_cast<int64_t>(i);
    const auto [addr, lag] = order[i % order.size()];
    const int64_t sample = slot + 1 + p::READ_SLOT_LAG - lag + (broken() ? 1 : 0);
    harness.probe(slot, [slot, addr = addr](Model& model) { model.host_read(T0 + (slot + 1) * TX_PERIOD + 1, addr); });
    harness.probe(sample, [&want, i, addr = addr](Model& model) { want[i] = model.read_register(addr); });
  }
  harness.run(500 + 41 * static_cast<int64_t>(want.size()) + 40);

  const std::vector<mdr::RegisterRead> reads = harness.model.take_reads();
  if (!check_equal(reads.size(), want.size(), "reads")) return;
  for (size_t i = 0; i < want.size(); ++i)
    check_equal(reads[i].value, want[i], "read " + std::to_string(i) + " in slot " + std::to_string(reads[i].slot));
}

// ----------------------------------------------------------------------------
// Extended Hamming code
// ----------------------------------------------------------------------------
// Data bit 0 sits at position 3, so it sets check bits 1 and 2 and then the
// overall parity: 0xF. Data bit 11 of the 12-bit code sits at 17 = 0b10001:
// check bits at 1 and 16, parity set, 0x30003. Every single flip of every
// codeword is corrected and every double flip is uncorrectable. Flips at
// 1, 8 and 16 give q = 1 and s = 25, past the 17 positions: uncorrectable.
void case_hamming() {
  using mdr::HammingCode;
  using mdr::Outcome;
  check_equal(mdr::HISTORY_CODE.code_bits, 18, "n for k = 12");
  check_equal(mdr::FIFO_CODE.code_bits, 36, "n for k = 29");
  check_equal(mdr::DESC_CODE.code_bits, 55, "n for k = 48");
  check_equal(mdr::HISTORY_CODE.position[4], 9, "data bit 4 at position 9");
  check_equal(mdr::FIFO_CODE.position[27], 34, "kind bit 27 at position 34");
  check_equal(mdr::FIFO_CODE.position[28], 35, "kind bit 28 at position 35");
  check_equal(mdr::DESC_CODE.position[47], 54, "descriptor bit 47 at position 54");
  check_equal(mdr::HISTORY_CODE.encode(1), uint64_t{broken() ? 0x7u : 0xFu}, "codeword of data bit 0");
  check_equal(mdr::HISTORY_CODE.encode(1u << 11), uint64_t{0x30003}, "codeword of data bit 11");
  check(mdr::HISTORY_CODE.decode((1u << 1) | (1u << 8) | (1u << 16)).outcome == Outcome::UNCORRECTABLE,
        "triple flip with syndrome 25");

  std::mt19937_64 random(77);
  for (const HammingCode* code : {&mdr::HISTORY_CODE, &mdr::FIFO_CODE, &mdr::DESC_CODE}) {
    const std::string tag = "k = " + std::to_string(code->data_bits);
    bool singles = true, doubles = true, clean = true;
    for (int trial = 0; trial < 8; ++trial) {
      const uint64_t data = random() & ((uint64_t{1} << code->data_bits) - 1);
      const uint64_t word = code->encode(data);
      const mdr::Decoded plain = code->decode(word);
      clean = clean && plain.outcome == Outcome::CLEAN && plain.data == data;
      for (int a = 0; a < code->code_bits; ++a) {
        const mdr::Decoded one = code->decode(word ^ code->flips(a, a, false));
        singles = singles && one.outcome == Outcome::CORRECTED && one.data == data;
        for (int b = a + 1; b < code->code_bits; ++b)
          doubles = doubles && code->decode(word ^ code->flips(a, b, true)).outcome == Outcome::UNCORRECTABLE;
      }
    }
    check(clean, tag + " clean words decode clean");
    check(singles, tag + " every single flip corrected");
    check(doubles, tag + " every double flip uncorrectable");
    check_equal(code->flips(5, 5, true), uint64_t{0}, tag + " bit B equal to bit A cancels");
    check_equal(code->flips(code->code_bits, 2, true), uint64_t{4}, tag + " bit A past the word flips nothing");
  }
}

// ----------------------------------------------------------------------------
// Ingress FIFO upsets
// ----------------------------------------------------------------------------
uint32_t ingress_inject(int feed, int index, int bit_a, int bit_b) {
  return 1u | (static_cast<uint32_t>(feed) << 1) | (static_cast<uint32_t>(index) << 2) |
         (static_cast<uint32_t>(bit_a) << 13) |
         (bit_b >= 0 ? (static_cast<uint32_t>(bit_b) << 19) | (1u << 25) : 0u);
}

// Feed 0 sends 64-byte frames 0 to 9 with preambles at edges 400 + 84 i for
// i <= 8, an empty burst (SFD, then DV low) 12 edges after frame 8, and frame
// 9. Frame i has parity i mod 2, the empty burst 1 and frame 9 0. Frame i's
// first DATA is presented in slot 417 + 84 i, and every arm below commits 40
// slots before that of its frame. Code bits 34 and 35 are the kind bits, 30
// and 33 status bits, 3 and 5 stamp bits.
//   frame 1: bit 9 of DATA 10, corrected.
//   frame 2: bits 0 and 17 of DATA 0, so the writer drops the frame as it is
//            between frames, and drops its other DATA and END by parity.
//   frame 4: stamp bits of the END, a frame rewound. Frame 5 starts at its
//            first flag.
//   frame 6: kind bits of the END. A second arm, committed after frame 6 took
//            the first, loses frame 7's DATA 0. Frame 7's DATA 1 has the
//            other parity and no flag, so frame 7 is counted lost as well.
//   frame 8: status bits of the END. The empty burst's END has the other
//            parity, so it counts RUNT and ends discard mode.
// Feed 1 loses DATA 10 of a 1,522-byte frame, whose clock then stops after
// byte 30: one FRAMES_FIFO_ERROR and no CUT. Frame G after the reset is good.
void case_ingress_inject() {
  Harness harness(24, per_slot_engine);
  Line zero(0, PHASE, TX_PERIOD);
  std::vector<int64_t> good_last;
  std::vector<std::vector<uint8_t>> good_wire;
  for (int i = 0; i <= 9; ++i) {
    if (i <= 8) zero.idle_until(400 + 84 * i);
    const std::vector<uint8_t> frame = make_frame(64, 300 + i);
    const int64_t last = zero.frame(frame);
    if (i == 0 || i == 1 || i == 3 || i == 5 || i == 9) {
      good_last.push_back(last);
      good_wire.push_back(wire_of(frame));
    }
    if (i == 8) {
      zero.idle(12);
      zero.edge(0x55, true);
      zero.edge(0xD5, true);
      zero.idle(12);
    }
  }
  zero.idle(800);

  Line one(1, 5 * NS, TX_PERIOD);
  one.idle_until(400);
  const std::vector<uint8_t> f = make_frame(1522, 320);
  for (int i = 0; i < 7; ++i) one.edge(0x55, true);
  one.edge(0xD5, true);
  for (int i = 0; i < 31; ++i) one.edge(f[i], true);
  one.pause(100 * TX_PERIOD);
  one.idle(600);
  const std::vector<uint8_t> g = make_frame(64, 321);
  const int64_t jg = one.frame(g);
  one.idle(800);

  harness.lines = {&zero, &one};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(22, 1, 1, 0);
  auto arm_at = [&](int frame) { return 417 + 84 * frame - 40; };
  harness.write_at(arm_at(1), p::REG_INGRESS_INJECT, ingress_inject(0, 10, 9));
  harness.write_at(arm_at(2), p::REG_INGRESS_INJECT, ingress_inject(0, 0, 0, broken() ? 0 : 17));
  harness.write_at(arm_at(4), p::REG_INGRESS_INJECT, ingress_inject(0, 64, 3, 5));
  harness.write_at(arm_at(6), p::REG_INGRESS_INJECT, ingress_inject(0, 64, 34, 35));
  harness.write_at(arm_at(7), p::REG_INGRESS_INJECT, ingress_inject(0, 0, 4, 6));
  harness.write_at(arm_at(8), p::REG_INGRESS_INJECT, ingress_inject(0, 64, 30, 33));
  harness.write_at(300, p::REG_INGRESS_INJECT, ingress_inject(1, 10, 3, 5));
  uint32_t armed = 0, taken = 0;
  harness.probe(arm_at(1), [&](Model& model) { armed = model.read_register(p::REG_INGRESS_INJECT); });
  harness.probe(arm_at(1) + 31 + X + Y, [&](Model& model) { taken = model.read_register(p::REG_INGRESS_INJECT); });
  harness.run(4000);

  Model& model = harness.model;
  check_equal(armed, ingress_inject(0, 10, 9), "INGRESS_INJECT while armed");
  check_equal(taken, ingress_inject(0, 10, 9) & ~1u, "INGRESS_INJECT after its frame began");
  check_equal(reg(model, feed_reg(0, p::FEED_FIFO_FIXED)), 1u, "feed 0 FIFO_CORRECTED");
  check_equal(reg(model, feed_reg(0, p::FEED_FIFO_LOST)), 5u, "feed 0 FRAMES_FIFO_ERROR");
  check_equal(reg(model, feed_reg(0, p::FEED_GOOD)), 5u, "feed 0 FRAMES_GOOD");
  check_equal(reg(model, feed_reg(0, p::FEED_RUNT)), 1u, "feed 0 FRAMES_RUNT");
  check_equal(reg(model, feed_reg(0, p::FEED_FCS_BAD)), 0u, "feed 0 FRAMES_FCS_BAD");
  check_equal(reg(model, feed_reg(0, p::FEED_RING_USED)), 0u, "feed 0 RING_USED");
  std::vector<int64_t> slots;
  for (int64_t last : good_last) slots.push_back(stamp_of(zero, last) + HOLD);
  check_launches(harness, 0, slots, good_wire, "feed 0");

  check_equal(reg(model, feed_reg(1, p::FEED_FIFO_LOST)), 1u, "feed 1 FRAMES_FIFO_ERROR");
  check_equal(reg(model, feed_reg(1, p::FEED_CUT)), 0u, "feed 1 FRAMES_CUT");
  check_equal(reg(model, feed_reg(1, p::FEED_GOOD)), 1u, "feed 1 FRAMES_GOOD");
  check_launches(harness, 1, {stamp_of(one, jg) + HOLD}, {wire_of(g)}, "feed 1");
}

// ----------------------------------------------------------------------------
// Descriptor queue upsets
// ----------------------------------------------------------------------------
uint32_t desc_inject(int feed, int bit_a, int bit_b = -1) {
  return 1u | (static_cast<uint32_t>(feed) << 1) | (static_cast<uint32_t>(bit_a) << 2) |
         (bit_b >= 0 ? (static_cast<uint32_t>(bit_b) << 8) | (1u << 14) : 0u);
}

// Three 64-byte frames at line rate: END presented in 481, 565 and 649, and
// DESC_INJECT taken 2 slots later, R = 971, 1,055 and 1,139, P = R - 255 - PIPE_K (705, 789 and 873 at
// PIPE_K 11). Frame 1's queue word takes bits 0 and 54: it is the decoded
// head in D = max(565 + DESC_HEAD_LAG, P(0) + DESC_NEXT_LAG) and leaves there
// unreleased. Frame 2 keeps its P, since the playout was free from P(1), and
// its word takes bit 20, counted in max(649 + DESC_HEAD_LAG,
// D + DESC_NEXT_LAG). Frame 1's 8 words stay in the ring until frame 2's
// free, in P(2) + 72.
void case_desc_inject() {
  using mdr::DESC_ARM_CLEAR;
  using mdr::DESC_HEAD_LAG;
  using mdr::DESC_NEXT_LAG;
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 3);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(22, 1, 0, 100);
  harness.write_at(520, p::REG_DESC_INJECT, desc_inject(0, 0, broken() ? 0 : 54));
  harness.write_at(600, p::REG_DESC_INJECT, desc_inject(0, 20));
  const int64_t first_playout = 971 - p::TAP_SPAN - p::PIPE_K;
  const int64_t ring_free = first_playout + 2 * 84 + 72;
  const int64_t drop = std::max<int64_t>(556 + X + Y + DESC_HEAD_LAG, first_playout + DESC_NEXT_LAG);
  const int64_t fixed = std::max<int64_t>(640 + X + Y + DESC_HEAD_LAG, drop + DESC_NEXT_LAG);
  std::map<std::string, uint32_t> seen;
  auto sample = [&](int64_t slot, const std::string& name, uint16_t addr) {
    harness.probe(slot, [&seen, name, addr](Model& model) { seen[name] = model.read_register(addr); });
  };
  sample(557 + X + Y, "arm before push", p::REG_DESC_INJECT);
  sample(558 + X + Y + DESC_ARM_CLEAR - 1, "arm before clear", p::REG_DESC_INJECT);
  sample(558 + X + Y + DESC_ARM_CLEAR, "arm clear", p::REG_DESC_INJECT);
  sample(drop - 1, "lost before", feed_reg(0, p::FEED_DESC_LOST));
  sample(drop, "lost at", feed_reg(0, p::FEED_DESC_LOST));
  sample(drop - 1, "depth before", feed_reg(0, p::FEED_QUEUE));
  sample(drop, "depth at", feed_reg(0, p::FEED_QUEUE));
  sample(fixed - 1, "fixed before", feed_reg(0, p::FEED_DESC_FIXED));
  sample(fixed, "fixed at", feed_reg(0, p::FEED_DESC_FIXED));
  sample(ring_free - 1, "used before", feed_reg(0, p::FEED_RING_USED));
  sample(ring_free, "used at", feed_reg(0, p::FEED_RING_USED));
  harness.run(2000);

  check_equal(seen["arm before push"], desc_inject(0, 0, 54), "DESC_INJECT before the push");
  check_equal(seen["arm before clear"], desc_inject(0, 0, 54), "DESC_INJECT until the done pulse lands");
  check_equal(seen["arm clear"], desc_inject(0, 0, 54) & ~1u, "DESC_INJECT from DESC_ARM_CLEAR after the push");
  check_equal(seen["lost before"], 0u, "FRAMES_DESC_ERROR before the drop slot");
  check_equal(seen["lost at"], 1u, "FRAMES_DESC_ERROR in the drop slot");
  check_equal(seen["depth before"], 2u, "QUEUE_DEPTH before the drop slot");
  check_equal(seen["depth at"], 1u, "QUEUE_DEPTH in the drop slot");
  check_equal(seen["fixed before"], 0u, "DESC_CORRECTED before its head slot");
  check_equal(seen["fixed at"], 1u, "DESC_CORRECTED in its head slot");
  check_equal(seen["used before"], 16u, "RING_USED holds the dropped frame");
  check_equal(seen["used at"], 0u, "RING_USED after the next frame's free");
  Model& model = harness.model;
  check_equal(reg(model, feed_reg(0, p::FEED_RELEASED)), 2u, "FRAMES_RELEASED");
  check_equal(reg(model, feed_reg(0, p::FEED_LATE)), 0u, "FRAMES_LATE");
  check(model.release_slots(0) == std::vector<int64_t>{971, 1139}, "release slots");
  check_launches(harness, 0, {971, 1139}, {burst.wire[0], burst.wire[2]}, "c = 0");
  check_launches(harness, 1, {871, 1039}, {burst.wire[0], burst.wire[2]}, "c = 100");
}

// ----------------------------------------------------------------------------
// Ingress FIFO upset in an overflow-dropped frame
// ----------------------------------------------------------------------------
// Frame m of the 8,002-word point is dropped for room. Its DATA 5 also takes
// a double flip, which the writer, already dropping, does not count.
void case_ingress_overflow() {
  Admission point = threshold_point();
  point.special = 73;
  run_admission(point, false, 8002,
                ingress_inject(0, broken() ? 0 : 5, 3, 5));
}

// ----------------------------------------------------------------------------
// History upsets
// ----------------------------------------------------------------------------
uint32_t history_inject(int port, int feed, int index, int bit_a, int bit_b) {
  return 1u | (static_cast<uint32_t>(port) << 1) | (static_cast<uint32_t>(feed) << 6) |
         (static_cast<uint32_t>(index) << 7) | (static_cast<uint32_t>(bit_a) << 18) |
         (bit_b >= 0 ? (static_cast<uint32_t>(bit_b) << 23) | (1u << 28) : 0u);
}

// Feed 0 sends ten 64-byte frames at line rate except for a gap of 30 before
// frame 9: x(i) = 705 + 84 i for i <= 8 reaches the port inputs in x + 3, and
// x(9) = 1,479. Feed 1 runs the same from edge 407: x(i) = 712 + 84 i. Each
// arm below commits 30 to 80 slots before the sof it waits for reaches the
// inputs, after the previous arm was taken. Code bit j of the 18-bit entry
// is data bit 0 at 3, data bit 4 at 9, en at 13 and sof at 14.
//   port 0 (c = 0): frame 1 symbol 18 (byte 10), bits 3 and 9: byte 10 goes
//     out with 0x11 flipped and the last byte with 0x01. Frame 3 symbol 71
//     (last byte), bits 3 and 1: the raw byte has 0x01 flipped and then 0x07,
//     so 0x06. Frame 6 symbol 1 (tag): nothing on the wire.
//   port 1 (c = 100): frame 2 byte 12, bit 5 alone: corrected, unchanged.
//   port 2 (c = 37): frame 4 sof, bits 13 and 14: rebuilt from the idle slot
//     before, sent unchanged. Frame 5 symbol 75, an idle one: counted only.
//   port 3 (c = 200): frame 7 symbol 77 (idle, x = 1,370), bit 5, read in
//     1,436. A fall to c = 100 seen in 1,440 re-reads it in 1,536: counted
//     twice. Frame 8 leaves at R - 100.
//   port 4 (c = 50): a rise to 55 seen in 1,470 jumps at frame 9's sof, whose
//     entry takes bits 13 and 14: the jump lands on a sof, so it is sent.
//   port 6 (c = 10): switched to feed 1 at c = 18 in 1,632, where its tap
//     lands on feed 1 frame 8's sof 11 slots after frame 7 of feed 0. With
//     that entry uncorrectable it is taken as idle, so nothing is counted
//     PASSED. Feed 1 frame 9 leaves in R - 18 = 1,716.
void case_port_history() {
  Harness harness(24, per_slot_engine);
  Line zero(0, PHASE, TX_PERIOD);
  Line one(1, PHASE, TX_PERIOD);
  const Burst burst0 = line_rate(zero, 10, {{9, 30}});
  const Burst burst1 = line_rate(one, 10, {}, 64, 407);
  harness.lines = {&zero, &one};
  auto seen = [&](int64_t slot, int port, uint32_t value) {
    harness.write_at(slot - p::CONFIG_SEEN_LAG, port_reg(port, p::PORT_CONFIG), value);
  };
  const int comps[] = {0, 100, 37, 200, 50};
  for (int port = 0; port < 5; ++port) harness.enable_port(20 + 2 * port, port, 0, comps[port]);
  harness.enable_port(40, 6, 0, 10);
  auto arm = [&](int64_t commit, uint32_t value) { harness.write_at(commit, p::REG_HISTORY_INJECT, value); };
  arm(762, history_inject(0, 0, 18, 3, 9));
  arm(846, history_inject(1, 0, 20, 5));
  arm(930, history_inject(0, 0, 71, 3, 1));
  arm(1014, history_inject(2, 0, 0, 13, 14));
  arm(1098, history_inject(2, 0, 75, 2, 4));
  arm(1182, history_inject(0, 0, 1, 6, 7));
  arm(1266, history_inject(3, 0, 77, 5));
  arm(1340, history_inject(broken() ? 7 : 6, 1, 0, 13, 14));
  arm(1420, history_inject(4, 0, 0, 13, 14));
  seen(1440, 3, config_value(true, 0, 100));
  seen(1470, 4, config_value(true, 0, 55));
  seen(1632, 6, config_value(true, 1, 18));
  harness.run(3000);

  std::vector<int64_t> release;
  for (int i = 0; i < 10; ++i) release.push_back(stamp_of(zero, burst0.last[i]) + HOLD);
  check_equal(release[9], int64_t{1745}, "R(9)");
  auto shifted_by = [&](const std::vector<int>& comp) {
    std::vector<int64_t> slots;
    for (int i = 0; i < 10; ++i) slots.push_back(release[i] - comp[i]);
    return slots;
  };

  std::vector<std::vector<uint8_t>> wires = burst0.wire;
  wires[1][8 + 10] ^= 0x11;
  wires[1][71] ^= 0x01;
  wires[3][71] ^= 0x06;
  check_launches(harness, 0, shifted_by(std::vector<int>(10, 0)), wires, "port 0");
  for (int port : {1, 2})
    check_launches(harness, port, shifted_by(std::vector<int>(10, comps[port])), burst0.wire,
                   "port " + std::to_string(port));
  std::vector<int> comp3(10, 200);
  comp3[8] = comp3[9] = 100;
  check_launches(harness, 3, shifted_by(comp3), burst0.wire, "port 3");
  std::vector<int> comp4(10, 50);
  comp4[9] = 55;
  check_launches(harness, 4, shifted_by(comp4), burst0.wire, "port 4");

  std::vector<int64_t> slots6;
  std::vector<std::vector<uint8_t>> wires6;
  for (int i = 0; i <= 7; ++i) { slots6.push_back(release[i] - 10); wires6.push_back(burst0.wire[i]); }
  slots6.push_back(978 + 84 * 9 - 18);
  wires6.push_back(burst1.wire[9]);
  check_launches(harness, 6, slots6, wires6, "port 6");

  Model& model = harness.model;
  const uint32_t fixed[] = {0, 1, 0, 2, 0, 0, 0};
  const uint32_t fatal[] = {3, 0, 2, 0, 1, 0, 1};
  for (int port = 0; port <= 6; ++port) {
    const std::string tag = " of port " + std::to_string(port);
    check_equal(reg(model, port_reg(port, p::PORT_HISTORY_FIXED)), fixed[port], "HISTORY_CORRECTED" + tag);
    check_equal(reg(model, port_reg(port, p::PORT_HISTORY_FATAL)), fatal[port], "HISTORY_UNCORRECTABLE" + tag);
    check_equal(reg(model, port_reg(port, p::PORT_LAUNCH_ERRORS)), 0u, "LAUNCH_ERRORS" + tag);
  }
  check_equal(reg(model, port_reg(6, p::PORT_PASSED)), 0u, "FRAMES_PASSED of port 6");
  check_equal(reg(model, p::REG_HISTORY_INJECT), history_inject(4, 0, 0, 13, 14) & ~1u, "HISTORY_INJECT");
}

// Ports 0 to 3 at c = 100 each read one uncorrectable idle entry, symbol 74
// of feed 0 frame 2, 4, 6 and 8, in pin slot n = R(i) - 100 + 74, that is
// 1,113, 1,281, 1,449 and 1,617. Each then sees a fall to c = 90 in n + 3,
// n + 4, n + 5 and n + 6. The fall in n + 3 is taken at once. In n + 4 and
// n + 5 the entry is in the check or the rule stage, so both falls wait for
// n + 6, where the fourth is taken at once. Every frame after the fall
// leaves at R - 90, and the fall reads the entry again, so it counts twice.
void case_port_history_hold() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const int frames = 10;
  const Burst burst = line_rate(line, frames);
  harness.lines = {&line};
  for (int port = 0; port < 4; ++port) harness.enable_port(20 + 2 * port, port, 0, 100);
  const int64_t arms[] = {840, 1000, 1170, 1340};
  for (int port = 0; port < 4; ++port) {
    const bool single = broken() && port == 1;
    harness.write_at(arms[port], p::REG_HISTORY_INJECT, history_inject(port, 0, 74, 13, single ? -1 : 14));
  }
  const int64_t reads[] = {1113, 1281, 1449, 1617};
  for (int port = 0; port < 4; ++port)
    harness.write_at(reads[port] + 3 + port - p::CONFIG_SEEN_LAG, port_reg(port, p::PORT_CONFIG),
                     config_value(true, 0, 90));

  std::map<std::pair<int, int64_t>, uint32_t> states;
  auto probe = [&](int port, int64_t slot) {
    harness.probe(slot, [&, port, slot](Model& model) { states[{port, slot}] = state(model, port); });
  };
  probe(0, 1116);
  for (int64_t slot : {1285, 1286, 1287}) probe(1, slot);
  for (int64_t slot : {1454, 1455}) probe(2, slot);
  probe(3, 1623);
  harness.run(3000);

  const uint32_t before = state_value(true, false, false, 0, 100);
  const uint32_t after = state_value(true, false, false, 0, 90);
  check_equal(states[{0, 1116}], after, "fall three slots after the read");
  check_equal(states[{1, 1285}], before, "fall held in n + 4");
  check_equal(states[{1, 1286}], before, "fall held in n + 5");
  check_equal(states[{1, 1287}], after, "fall from n + 4 taken in n + 6");
  check_equal(states[{2, 1454}], before, "fall held in n + 5");
  check_equal(states[{2, 1455}], after, "fall from n + 5 taken in n + 6");
  check_equal(states[{3, 1623}], after, "fall six slots after the read");

  const int frame_of_fall[] = {2, 4, 6, 8};
  for (int port = 0; port < 4; ++port) {
    std::vector<int64_t> slots;
    for (int i = 0; i < frames; ++i) slots.push_back(971 + 84 * i - (i <= frame_of_fall[port] ? 100 : 90));
    check_launches(harness, port, slots, burst.wire, "port " + std::to_string(port));
    check_equal(reg(harness.model, port_reg(port, p::PORT_HISTORY_FATAL)), 2u,
                "HISTORY_UNCORRECTABLE of port " + std::to_string(port));
  }
}

// ----------------------------------------------------------------------------
// Launch audit
// ----------------------------------------------------------------------------
// Twelve 64-byte frames, with gaps of 30 idle edges except a line-rate gap
// of 12 before frame 7: R(i) = 971 + 102 i up to frame 6 and 953 + 102 i
// from frame 7 on. Port 1 at c = 40 sends frame i in R(i) - 40, and frame i
// reaches the port input in R(i) - 255 - PORT_LATENCY.
//   TAP_INJECT seen in 1,315, idle after frame 3: o = 1 there. Frame 4 leaves
//   in 1,340, a slot late. Its launch error and STATUS bit 3 count from
//   1,342, once the port has read the tag's second symbol in pin slot 1,342.
//   The removal is pending from 1,345 and takes the first sof after a gap of
//   13 or more that reaches the input from 1,340 on. Frames 5 and 6 are
//   already past the input, and frame 7 closes a gap of 12, so frames 5 to 7
//   leave late too (1,442, 1,544 and 1,628). The tap jumps onto frame 8 in
//   R(8) - 40 = 1,729, which leaves on time. STATE.pending stays 0.
//   A second arm seen in 1,417 waits for that, then sets o in 1,802, after
//   frame 8. Frames 9 to 11 leave late in 1,832, 1,934 and 2,036, because no
//   later gap reaches the input after 1,832.
//   Port 2 at c = 100 gets a third arm seen in 1,850, after port 1 has taken
//   the second, and sets o at once, after frame 9. Frame 10 leaves a slot
//   late in 1,874, but the entry of its first tag symbol is uncorrectable,
//   so its tag is not checked. Frame 11 leaves late in 1,976 and is counted.
// STATUS bit 3: a write of 0 (1,450) keeps it, a write of 8 clears it in
// 1,500 until the error of 1,546 and in 1,600 until that of 1,630, with
// which a write of 8 commits and leaves it set. One in 1,800 clears it until
// 1,834.
void case_port_audit() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  std::map<int, int> gaps;
  for (int i = 1; i < 12; ++i)
    if (i != 7) gaps[i] = 30;
  const Burst burst = line_rate(line, 12, gaps);
  harness.lines = {&line};
  const int comps[] = {0, 40, 100, 255};
  for (int port = 0; port < 4; ++port) harness.enable_port(20 + 2 * port, port, 0, comps[port]);
  auto tap = [&](int64_t seen_slot, int port) {
    harness.write_at(seen_slot - p::CONFIG_SEEN_LAG, p::REG_TAP_INJECT, 1u | (static_cast<uint32_t>(port) << 1));
  };
  tap(1315, 1);
  tap(1417, 1);
  tap(1850, 2);
  harness.write_at(1650, p::REG_HISTORY_INJECT, history_inject(2, 0, 1, 13, 14));
  harness.write_at(1450, p::REG_STATUS, 0);
  harness.write_at(1500, p::REG_STATUS, 8);
  harness.write_at(1600, p::REG_STATUS, 8);
  harness.write_at(broken() ? 1631 : 1630, p::REG_STATUS, 0xFFFFFFFF);
  harness.write_at(1800, p::REG_STATUS, 8);
  std::map<int64_t, uint32_t> status, offset_reg, state;
  for (int64_t slot : {1341, 1342, 1460, 1499, 1500, 1545, 1546, 1599, 1600, 1629, 1630, 1700, 1799, 1800, 1833,
                       1834})
    harness.probe(slot, [&, slot](Model& model) { status[slot] = model.read_register(p::REG_STATUS); });
  for (int64_t slot : {1314, 1315, 1801, 1802})
    harness.probe(slot, [&, slot](Model& model) { offset_reg[slot] = model.read_register(p::REG_TAP_INJECT); });
  for (int64_t slot : {1400, 1500, 1700})
    harness.probe(slot, [&, slot](Model& model) { state[slot] = model.read_register(port_reg(1, p::PORT_STATE)); });
  harness.run(3000);

  std::vector<int64_t> release;
  for (int i = 0; i < 12; ++i) release.push_back(971 + 102 * i - (i >= 7 ? 18 : 0));
  check_equal(stamp_of(line, burst.last[11]) + HOLD, release[11], "R(11)");
  const std::map<int, std::vector<int>> late = {{1, {4, 5, 6, 7, 9, 10, 11}}, {2, {10, 11}}};
  for (int port = 0; port < 4; ++port) {
    std::vector<int64_t> slots;
    for (int i = 0; i < 12; ++i) {
      auto listed = late.find(port);
      const bool one_late = listed != late.end() && std::count(listed->second.begin(), listed->second.end(), i);
      slots.push_back(release[i] - comps[port] + (one_late ? 1 : 0));
    }
    check_launches(harness, port, slots, burst.wire, "audit");
  }
  const uint32_t errors[] = {0, 7, 1, 0};
  for (int port = 0; port < 4; ++port)
    check_equal(reg(harness.model, port_reg(port, p::PORT_LAUNCH_ERRORS)), errors[port],
                "LAUNCH_ERRORS of port " + std::to_string(port));
  check_equal(offset_reg[1314], 3u, "TAP_INJECT armed");
  check_equal(offset_reg[1315], 2u, "TAP_INJECT taken");
  check_equal(offset_reg[1801], 3u, "second TAP_INJECT waiting");
  check_equal(offset_reg[1802], 2u, "second TAP_INJECT taken");
  for (const auto& [slot, value] : state)
    check_equal((value >> 2) & 1, 0u, "STATE.pending of port 1 in slot " + std::to_string(slot));
  const std::map<int64_t, uint32_t> expected = {{1341, 0x3}, {1342, 0xB}, {1460, 0xB}, {1499, 0xB}, {1500, 0x3},
                                                {1545, 0x3}, {1546, 0xB}, {1599, 0xB}, {1600, 0x3}, {1629, 0x3},
                                                {1630, 0xB}, {1700, 0xB}, {1799, 0xB}, {1800, 0x3}, {1833, 0x3},
                                                {1834, 0xB}};
  for (const auto& [slot, value] : expected)
    check_equal(status[slot], value, "STATUS in slot " + std::to_string(slot));
}


// ----------------------------------------------------------------------------
// Stream epochs, snapshot and commit
// ----------------------------------------------------------------------------
// A request taken in slot S advances each feed at its first idle symbol at
// or after S + EPOCH_LEAD, its flip slot F. A port on feed f at c with no
// tap offset reads stream slot x in pin slot x + 255 + K - c, so it meets an
// advance at a in a + 255 + K - c. A commit with nothing staged completes
// COMPLETE_LAG slots after the later flip. A snapshot completes 260 slots
// later than that after the later flip and the last port's first event or
// change of feed at S + 1 or later, because it waits for a round of the
// counter store's sweep, 256 slots without counter reads, and four more for
// the last word to reach the bank. Every port whose CONFIG is never written
// reads feed 0 at c = 0, closed.
constexpr int64_t LEAD = p::EPOCH_LEAD;
constexpr int64_t DONE_LAG = p::COMPLETE_LAG;
constexpr int64_t SNAP_LAG = DONE_LAG + 260;

int64_t met_at(int64_t advance, int comp) { return advance + p::TAP_SPAN + K - comp; }

// Stream slot of the first preamble symbol of a frame
int64_t stream_x(const Line& line, int64_t last_edge) { return stamp_of(line, last_edge) + HOLD - p::TAP_SPAN - K; }

// First idle stream slot at or after `from`, with frames of `symbols` symbols
// starting at the listed slots
int64_t first_idle(int64_t from, const std::vector<int64_t>& starts, int64_t symbols) {
  for (int64_t x : starts)
    if (from >= x && from < x + symbols) return x + symbols;
  return from;
}

void probe_register(Harness& harness, std::map<int64_t, uint32_t>& values, uint16_t addr,
                    const std::vector<int64_t>& slots) {
  for (int64_t slot : slots)
    harness.probe(slot, [&values, addr, slot](Model& model) { values[slot] = model.read_register(addr); });
}

void check_values(const std::map<int64_t, uint32_t>& got, const std::map<int64_t, uint32_t>& want,
                  const std::string& what) {
  for (const auto& [slot, value] : want) {
    auto found = got.find(slot);
    check_equal(found == got.end() ? 0xDEADu : found->second, value, what + " in slot " + std::to_string(slot));
  }
}

// Two feeds. Feed 0 sends 64-byte frames at line rate and feed 1 nothing.
// The snapshot taken in 900 meets feed 0 in a frame, so feed 0 flips at its
// end and feed 1 at 902. Ports 0 and 1 on feed 0 at c = 0 and 255, ports 2
// and 3 on feed 1 at c = 100 and 255, the rest on feed 0 at c = 0: the last
// event is that of c = 0 on feed 0. A commit taken in 1,000 while the
// snapshot runs waits for the flips alone.
void case_port_epochs_feeds() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 12);
  harness.lines = {&line};
  const int comps[] = {0, 255, 100, 255};
  for (int port = 0; port < 4; ++port) harness.enable_port(20 + 2 * port, port, port / 2, comps[port]);
  const int64_t snap = 900, commit = 1000;
  harness.write_at(broken() ? snap + 1 : snap, p::REG_SNAPSHOT, 1);
  harness.write_at(commit, p::REG_COMMIT, 1);

  std::vector<int64_t> starts;
  for (int64_t last : burst.last) starts.push_back(stream_x(line, last));
  const int64_t symbols = p::PREAMBLE_SLOTS + 64;
  const int64_t flip0 = first_idle(snap + LEAD, starts, symbols);
  const int64_t flip1 = snap + LEAD;
  check(flip0 > flip1, "feed 0 flips after feed 1");
  const int64_t done = std::max({met_at(flip0, 0), met_at(flip0, 255), met_at(flip1, 100), met_at(flip1, 255)});
  const int64_t complete = std::max({flip0, flip1, done}) + SNAP_LAG;
  const int64_t commit_complete = std::max(first_idle(commit + LEAD, starts, symbols), commit + LEAD) + DONE_LAG;

  std::map<int64_t, uint32_t> snapshot, slot_reg, commit_reg;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {snap - 1, snap, complete - 1, complete});
  probe_register(harness, slot_reg, p::REG_SNAPSHOT_SLOT, {snap - 1, complete});
  probe_register(harness, commit_reg, p::REG_COMMIT, {commit - 1, commit, commit_complete - 1, commit_complete});
  harness.run(2000);

  check_values(snapshot, {{snap - 1, 0}, {snap, 1}, {complete - 1, 1}, {complete, 4}}, "SNAPSHOT");
  check_values(slot_reg, {{snap - 1, 0}, {complete, static_cast<uint32_t>(snap)}}, "SNAPSHOT_SLOT");
  check_values(commit_reg, {{commit - 1, 0}, {commit, 1}, {commit_complete - 1, 1}, {commit_complete, 0}}, "COMMIT");
}

// A fall after two snapshots. Feed 0 sends 64-byte frames 300 idle slots
// apart. Ports 1 to 31 sit at c = 255 on feed 0, port 0 at c = 100. Two
// snapshots (1,000 and 1,530) flip at once and complete SNAP_LAG slots after
// port 0 meets them. Port 0 then falls to c = 0, seen in pin slot 1,980,
// and re-reads stream after the second advance only: consecutive snapshot
// advances lie more than 256 slots apart, so no fall reaches an older one.
// The third snapshot, taken in 2,000, completes only when port 0 meets its
// own advance at c = 0.
void case_port_epochs_fall() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  std::map<int, int> gaps;
  for (int i = 1; i < 8; ++i) gaps[i] = 300;
  const Burst burst = line_rate(line, 8, gaps);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 100);
  for (int port = 1; port < 32; ++port) harness.enable_port(30 + 2 * port, port, 0, 255);
  const int fallen = broken() ? 1 : 0;
  harness.write_at(1980 - p::CONFIG_SEEN_LAG, port_reg(0, p::PORT_CONFIG), config_value(true, 0, fallen));
  const int64_t takes[] = {1000, 1530, 2000};
  for (int64_t take : takes) harness.write_at(take, p::REG_SNAPSHOT, 1);

  std::vector<int64_t> starts;
  for (int64_t last : burst.last) starts.push_back(stream_x(line, last));
  const int64_t symbols = p::PREAMBLE_SLOTS + 64;
  std::vector<int64_t> completes;
  for (int k = 0; k < 3; ++k) {
    const int64_t flip = first_idle(takes[k] + LEAD, starts, symbols);
    check_equal(flip, takes[k] + LEAD, "snapshot " + std::to_string(k) + " flips at once");
    completes.push_back(met_at(flip, k < 2 ? 100 : 0) + SNAP_LAG);
  }
  const int64_t reread = 1980 - met_at(0, 0);
  check(completes[0] < takes[1] && completes[1] < 1980 && reread > takes[1] + LEAD && completes[1] < takes[2],
        "port 0 re-reads stream after the second advance only");

  std::map<int64_t, uint32_t> snapshot;
  std::vector<int64_t> slots;
  for (int64_t complete : completes) slots.insert(slots.end(), {complete - 1, complete});
  probe_register(harness, snapshot, p::REG_SNAPSHOT, slots);
  harness.run(3000);

  std::map<int64_t, uint32_t> want;
  for (int k = 0; k < 3; ++k) {
    want[completes[k] - 1] = 1u | (static_cast<uint32_t>(k) << 2);
    want[completes[k]] = static_cast<uint32_t>(k + 1) << 2;
  }
  check_values(snapshot, want, "SNAPSHOT");
}

// A change of feed between the two flips. Feed 0 sends one 1,522-byte frame
// and feed 1 nothing. The snapshot is taken inside the frame, so feed 1
// flips at once and feed 0 after the frame. Every port but 5 sits at c = 255
// on feed 0. Port 5, closed on feed 0 at c = 0, is moved to feed 1 between
// the flips: the move is its event, since its tap on feed 1 is already past
// that feed's advance and it would never meet feed 0's. Port 6 goes the
// other way, from feed 1 after it has met feed 1's advance to feed 0, and
// gives no second event.
void case_port_epochs_remap() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 1, {}, 1522);
  harness.lines = {&line};
  for (int port = 0; port < 32; ++port)
    if (port != 5) harness.enable_port(20 + 2 * port, port, port == 6 ? 1 : 0, 255);
  const int64_t x0 = stream_x(line, burst.last[0]);
  const int64_t snap = x0 + 100;
  const int64_t flip0 = x0 + p::PREAMBLE_SLOTS + 1522;
  const int64_t flip1 = snap + LEAD;
  const int64_t moved = flip1 + 400;
  if (!broken())
    harness.write_at(moved - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG), config_value(false, 1, 0));
  harness.write_at(moved - p::CONFIG_SEEN_LAG, port_reg(6, p::PORT_CONFIG), config_value(true, 0, 255));
  harness.write_at(snap, p::REG_SNAPSHOT, 1);
  check(met_at(flip1, 255) < moved && moved < flip0, "ports move between the flips");

  const int64_t complete = std::max({flip0, met_at(flip0, 255), moved}) + SNAP_LAG;
  std::map<int64_t, uint32_t> snapshot;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {complete - 1, complete});
  harness.run(complete + 100);
  check_values(snapshot, {{complete - 1, 1}, {complete, 4}}, "SNAPSHOT");
}

// Requests in quick succession on idle feeds, where a snapshot completes in
// S + LEAD + 255 + K + SNAP_LAG and a commit in S + LEAD + DONE_LAG. A
// second snapshot is refused, a write of bit 1 clears the refused bit, a
// refused write with bit 1 set leaves it, a write in the completion slot is
// taken and one a slot before the next completion is refused.
void case_port_epochs_refused() {
  Harness harness(24, per_slot_engine);
  const int64_t span = LEAD + met_at(0, 0) + SNAP_LAG;
  const int64_t first = 1000;
  const int64_t second = first + span;
  harness.write_at(first, p::REG_SNAPSHOT, 1);
  harness.write_at(first, p::REG_COMMIT, 1);
  harness.write_at(first + 2, p::REG_COMMIT, 1);
  harness.write_at(first + 100, p::REG_SNAPSHOT, 1);
  harness.write_at(first + 200, p::REG_SNAPSHOT, 2);
  harness.write_at(first + 250, p::REG_SNAPSHOT, 3);
  harness.write_at(broken() ? second - 1 : second, p::REG_SNAPSHOT, 1);
  harness.write_at(second + 100, p::REG_SNAPSHOT, 2);
  harness.write_at(second + span - 1, p::REG_SNAPSHOT, 1);

  std::map<int64_t, uint32_t> snapshot, slot_reg, commit;
  probe_register(harness, snapshot, p::REG_SNAPSHOT,
                 {first + 99, first + 100, first + 199, first + 200, first + 250, second - 1, second, second + 100,
                  second + span - 1, second + span});
  probe_register(harness, slot_reg, p::REG_SNAPSHOT_SLOT, {second});
  probe_register(harness, commit, p::REG_COMMIT, {first + 1, first + 2, first + LEAD + DONE_LAG});
  harness.run(second + span + 100);

  check_values(snapshot, {{first + 99, 0x1}, {first + 100, 0x3}, {first + 199, 0x3}, {first + 200, 0x1},
                          {first + 250, 0x3}, {second - 1, 0x3}, {second, 0x7}, {second + 100, 0x5},
                          {second + span - 1, 0x7}, {second + span, 0xA}},
               "SNAPSHOT");
  check_values(slot_reg, {{second, static_cast<uint32_t>(second)}}, "SNAPSHOT_SLOT");
  check_values(commit, {{first + 1, 0x1}, {first + 2, 0x3}, {first + LEAD + DONE_LAG, 0x2}}, "COMMIT");
}

// Six snapshots on idle feeds carry the epochs and the read-bank number
// through the 2-bit wrap. Each must complete, so every port takes epoch 0
// after 3.
void case_port_epochs_wrap() {
  Harness harness(24, per_slot_engine);
  const int64_t span = LEAD + met_at(0, 0) + SNAP_LAG;
  std::vector<int64_t> takes;
  for (int k = 0; k < 6; ++k) takes.push_back(1000 + (span + 20) * k + (broken() && k == 5 ? -21 : 0));
  for (int64_t take : takes) harness.write_at(take, p::REG_SNAPSHOT, 1);
  std::map<int64_t, uint32_t> snapshot;
  std::vector<int64_t> slots;
  for (int64_t take : takes) slots.insert(slots.end(), {take + span - 1, take + span});
  probe_register(harness, snapshot, p::REG_SNAPSHOT, slots);
  harness.run(takes.back() + span + 100);

  std::map<int64_t, uint32_t> want;
  for (int k = 0; k < 6; ++k) {
    want[takes[k] + span - 1] = 1u | (static_cast<uint32_t>(k & 3) << 2);
    want[takes[k] + span] = static_cast<uint32_t>((k + 1) & 3) << 2;
  }
  check_values(snapshot, want, "SNAPSHOT");
}

// Snapshot words. Feed 0 sends twenty 64-byte frames at line rate and feed 1
// nothing. The snapshot is taken 30 slots into frame 8, so feed 0 flips at
// that frame's end and feed 1 at S + LEAD. Port 0 at c = 0 and port 1 at
// c = 255 meet feed 0's advance with the frame's last byte in the pin slot
// before, so an off-by-one latch shows in OCTETS_SENT. The closed ports at
// c = 0 meet it with port 0, which sets the gathered slot G. One read of a
// live counter with its read slot at G + 10 stalls the sweep once, so the
// snapshot completes in G + 263. Each word must equal the live value at its
// group's latch slot, with the high words preset above 2^32.
void case_snapshot_words() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 20);
  harness.lines = {&line};
  harness.enable_port(20, 0, 0, 0);
  harness.enable_port(22, 1, 0, 255);
  std::vector<int64_t> starts;
  for (int64_t last : burst.last) starts.push_back(stream_x(line, last));
  const int64_t symbols = p::PREAMBLE_SLOTS + 64;
  const int64_t snap = starts[8] + 30;
  const int64_t flip0 = first_idle(snap + LEAD, starts, symbols);
  const int64_t flip1 = snap + LEAD;
  check_equal(flip0, starts[8] + symbols, "feed 0 flips at the end of frame 8");
  const int64_t done0 = met_at(flip0, 0);
  const int64_t done1 = met_at(flip0, 255);
  const int64_t gathered = std::max({flip0, flip1, done0, done1}) + 1;
  const int64_t complete = gathered + 255 + 1 + 7;

  const uint16_t good = feed_reg(0, p::FEED_GOOD);
  const uint16_t released = feed_reg(0, p::FEED_RELEASED);
  const uint16_t sum = feed_reg(0, p::FEED_LATE_SUM_LO);
  const uint16_t maximum = feed_reg(0, p::FEED_LATE_MAX);
  const uint16_t sent0 = port_reg(0, p::PORT_SENT);
  const uint16_t sent1 = port_reg(1, p::PORT_SENT);
  const uint16_t octets0 = static_cast<uint16_t>(p::OCTETS_BASE + p::PORT_OCTETS_SENT);
  const uint16_t octets1 = static_cast<uint16_t>(p::OCTETS_BASE + p::OCTETS_STRIDE + p::PORT_OCTETS_SENT);
  const std::map<uint16_t, uint32_t> high = {{good, 3}, {released, 7}, {sum, 2}, {sent1, 1}, {octets0, 9}};
  harness.probe(300, [&](Model& model) {
    for (const auto& [addr, word] : high) model.preset_counter(addr, (uint64_t{word} << 32) + 5);
  });
  harness.write_at(snap, p::REG_SNAPSHOT, 1);

  std::map<uint16_t, uint32_t> live;
  auto take = [&](int64_t slot, std::vector<uint16_t> addrs) {
    harness.probe(slot, [&live, addrs](Model& model) {
      for (uint16_t addr : addrs) live[addr] = model.read_register(addr);
    });
  };
  take(snap, {good, feed_reg(0, p::FEED_OCTETS_GOOD), feed_reg(1, p::FEED_GOOD)});
  take(flip0 - 1, {released, feed_reg(0, p::FEED_OCTETS_RELEASED), sum, maximum, feed_reg(0, p::FEED_LATE)});
  take(done0 - (broken() ? 2 : 1), {sent0, octets0});
  take(done1 - 1, {sent1, octets1});

  auto read = [&](int64_t slot, uint16_t addr) {
    harness.probe(slot - p::READ_SLOT_LAG - 1,
                  [slot, addr](Model& model) { model.host_read(T0 + (slot - p::READ_SLOT_LAG) * TX_PERIOD + 1, addr); });
  };
  read(gathered + 10, sent0);
  const std::vector<uint16_t> order = {
      static_cast<uint16_t>(0x1000 + octets0), p::REG_COUNTER_HIGH, static_cast<uint16_t>(0x2000 + released),
      p::REG_COUNTER_HIGH, static_cast<uint16_t>(0x1000 + maximum), static_cast<uint16_t>(0x2000 + maximum),
      static_cast<uint16_t>(0x1000 + sum), p::REG_COUNTER_HIGH, static_cast<uint16_t>(0x1000 + sum + 1),
      static_cast<uint16_t>(0x1000 + port_reg(0, p::PORT_CONFIG)), static_cast<uint16_t>(0x1000 + sent1),
      p::REG_COUNTER_HIGH};
  for (size_t i = 0; i < order.size(); ++i) read(complete + 20 * static_cast<int64_t>(i), order[i]);

  std::map<int64_t, std::map<uint16_t, uint32_t>> window;
  for (int64_t slot : {complete - 1, complete})
    harness.probe(slot, [&window, &live, slot](Model& model) {
      for (const auto& [addr, value] : live) {
        window[slot][static_cast<uint16_t>(0x1000 + addr)] = model.read_register(static_cast<uint16_t>(0x1000 + addr));
        window[slot][static_cast<uint16_t>(0x2000 + addr)] = model.read_register(static_cast<uint16_t>(0x2000 + addr));
      }
    });
  std::map<int64_t, uint32_t> snapshot;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {complete - 1, complete});
  harness.run(complete + 20 * static_cast<int64_t>(order.size()) + 20);

  check_values(snapshot, {{complete - 1, 1}, {complete, 4}}, "SNAPSHOT");
  check_equal(live.size(), size_t{12}, "live values taken");
  for (const auto& [addr, value] : live) {
    const auto word = high.find(addr);
    const uint32_t top = addr == maximum || word == high.end() ? 0 : word->second;
    const std::string name = std::to_string(addr);
    check_equal(window[complete - 1][static_cast<uint16_t>(0x1000 + addr)], 0u, "low word before completion " + name);
    check_equal(window[complete][static_cast<uint16_t>(0x1000 + addr)], value, "low word of " + name);
    check_equal(window[complete][static_cast<uint16_t>(0x2000 + addr)], top, "high word of " + name);
  }
  const std::vector<mdr::RegisterRead> reads = harness.model.take_reads();
  if (!check_equal(reads.size(), order.size() + 1, "reads")) return;
  check_equal(reads[0].slot, gathered + 10, "read slot of the live read during the round");
  const std::vector<uint32_t> want = {live[octets0], 9, 7, 9, live[maximum], 0, live[sum], 2, 0, 0, live[sent1], 1};
  for (size_t i = 0; i < order.size(); ++i)
    check_equal(reads[i + 1].value, want[i], "window read " + std::to_string(i) + " of " + std::to_string(order[i]));
}

// ----------------------------------------------------------------------------
// Synchronized commit
// ----------------------------------------------------------------------------
// Feeds idle, so a commit taken in S flips both feeds in S + LEAD and a port
// at c meets the advance in n = met_at(S + LEAD, c). One slot after the take
// CONFIG of a committing port holds its active feed and c. The event writes
// the staged value from n + 1, so the rules see it from n + APPLY, and a
// closed port loads it there by rule 3a. Every port below has no link.
constexpr int64_t APPLY = p::COMMIT_APPLY_LAG;

uint16_t stage_reg(int port) { return static_cast<uint16_t>(p::OCTETS_BASE + p::OCTETS_STRIDE * port + p::PORT_STAGE); }

// Ports 3 and 4 staged and committed, port 5 not staged. Port 6 is staged
// but moved to feed 1 by a direct write before its event, so it leaves the
// commit with its value still staged. Port 3 is enabled at c = 40, port 4
// disabled on feed 1 at c = 7. The commit completes three slots after the
// events of ports 3 and 4.
void case_port_commit_stage() {
  Harness harness(24, per_slot_engine);
  const int64_t take = 1000;
  const int64_t n = met_at(take + LEAD, 0);
  harness.write_at(broken() ? take + 100 : 500, stage_reg(3), config_value(true, 0, 40) | 0x7FFF00FCu);
  harness.write_at(520, stage_reg(4), config_value(false, 1, 7));
  harness.write_at(540, stage_reg(6), config_value(true, 0, 0));
  harness.write_at(take, p::REG_COMMIT, 1);
  harness.write_at(take + 50, port_reg(6, p::PORT_CONFIG), config_value(false, 1, 0));

  std::map<int64_t, uint32_t> stage3, stage6, config3, config4, config5, state3, state4, commit;
  probe_register(harness, stage3, stage_reg(3), {499, 500, n, n + 1});
  probe_register(harness, stage6, stage_reg(6), {n + 5});
  probe_register(harness, config3, port_reg(3, p::PORT_CONFIG), {take, take + 1, n, n + 1});
  probe_register(harness, config4, port_reg(4, p::PORT_CONFIG), {n, n + 1});
  probe_register(harness, config5, port_reg(5, p::PORT_CONFIG), {n + 1});
  probe_register(harness, state3, port_reg(3, p::PORT_STATE), {n + APPLY - 1, n + APPLY});
  probe_register(harness, state4, port_reg(4, p::PORT_STATE), {n + APPLY - 1, n + APPLY});
  probe_register(harness, commit, p::REG_COMMIT, {take - 1, take, n + DONE_LAG - 1, n + DONE_LAG});
  harness.run(n + 400);

  check_values(stage3, {{499, 0}, {500, 0x80002801u}, {n, 0x80002801u}, {n + 1, 0x2801}}, "STAGE 3");
  check_values(stage6, {{n + 5, 0x80000001u}}, "STAGE 6");
  check_values(config3, {{take, 0}, {take + 1, 0}, {n, 0}, {n + 1, 0x2801}}, "CONFIG 3");
  check_values(config4, {{n, 0}, {n + 1, 0x0702}}, "CONFIG 4");
  check_values(config5, {{n + 1, 0}}, "CONFIG 5");
  check_values(state3, {{n + APPLY - 1, 0}, {n + APPLY, 0x2800}}, "STATE 3");
  check_values(state4, {{n + APPLY - 1, 0}, {n + APPLY, 0x0708}}, "STATE 4");
  check_values(commit, {{take - 1, 0}, {take, 1}, {n + DONE_LAG - 1, 1}, {n + DONE_LAG, 0}}, "COMMIT");
}

// Ports 5 to 8 closed at c = 100 and staged enabled at c = 30, a fall of 70.
// Each event (n) writes c = 30 with enable clear from n + 1 and enable from
// n + 71. A direct write to port 6 while the enable waits cancels it, one to
// port 7 in the slot of the enable wins over it, and one to port 8 in the
// slot of the event's write loses.
void case_port_commit_fall() {
  Harness harness(24, per_slot_engine);
  const int64_t take = 1000;
  const int64_t n = met_at(take + LEAD, 100);
  for (int port = 5; port <= 8; ++port) {
    harness.write_at(300 + port, port_reg(port, p::PORT_CONFIG), config_value(false, 0, 100));
    harness.write_at(400 + port, stage_reg(port), config_value(true, 0, 30));
  }
  harness.write_at(take, p::REG_COMMIT, 1);
  harness.write_at(n + 21, port_reg(6, p::PORT_CONFIG), config_value(false, 1, 9));
  harness.write_at(broken() ? n + 72 : n + 71, port_reg(7, p::PORT_CONFIG), config_value(false, 1, 11));
  harness.write_at(n + 1, port_reg(8, p::PORT_CONFIG), config_value(false, 1, 13));

  std::map<int, std::map<int64_t, uint32_t>> config, state;
  for (int port = 5; port <= 8; ++port) {
    probe_register(harness, config[port], port_reg(port, p::PORT_CONFIG), {take + 1, n, n + 1, n + 70, n + 71});
    probe_register(harness, state[port], port_reg(port, p::PORT_STATE), {n + APPLY - 1, n + APPLY});
  }
  harness.run(n + 400);

  for (int port : {5, 8})
    check_values(config[port], {{take + 1, 0x6400}, {n, 0x6400}, {n + 1, 0x1E00}, {n + 70, 0x1E00}, {n + 71, 0x1E01}},
                 "CONFIG " + std::to_string(port));
  check_values(config[6], {{n + 1, 0x1E00}, {n + 70, 0x0902}, {n + 71, 0x0902}}, "CONFIG 6");
  check_values(config[7], {{n + 1, 0x1E00}, {n + 70, 0x1E00}, {n + 71, 0x0B02}}, "CONFIG 7");
  for (int port = 5; port <= 8; ++port)
    check_values(state[port], {{n + APPLY - 1, 0x6400}, {n + APPLY, 0x1E00}}, "STATE " + std::to_string(port));
}

// A STAGE write that takes effect in the slot of the event's CONFIG write
// stays staged, and the event applies the value staged before it. A second
// commit applies the new value. Port 9 is staged enabled at c = 0 and then
// remapped to feed 1 at c = 50 in n + 1. The second commit writes the remap
// with enable clear, and enable follows from n2 + APPLY + 1, because the
// port has sent nothing.
void case_port_commit_restage() {
  Harness harness(24, per_slot_engine);
  const int64_t take = 1000;
  const int64_t n = met_at(take + LEAD, 0);
  const int64_t second = n + 400;
  const int64_t n2 = met_at(second + LEAD, 0);
  harness.write_at(400, stage_reg(9), config_value(true, 0, 0));
  harness.write_at(take, p::REG_COMMIT, 1);
  harness.write_at(broken() ? n : n + 1, stage_reg(9), config_value(true, 1, 50));
  harness.write_at(second, p::REG_COMMIT, 1);

  std::map<int64_t, uint32_t> config, stage, commit;
  probe_register(harness, config, port_reg(9, p::PORT_CONFIG), {n + 1, second + 1, n2, n2 + 1, n2 + APPLY, n2 + APPLY + 1});
  probe_register(harness, stage, stage_reg(9), {n, n + 1, n2, n2 + 1});
  probe_register(harness, commit, p::REG_COMMIT, {n2 + DONE_LAG - 1, n2 + DONE_LAG});
  harness.run(n2 + 100);

  check_values(config, {{n + 1, 0x0001}, {second + 1, 0x0001}, {n2, 0x0001}, {n2 + 1, 0x3202}, {n2 + APPLY, 0x3202},
                        {n2 + APPLY + 1, 0x3203}},
               "CONFIG 9");
  check_values(stage, {{n, 0x80000001u}, {n + 1, 0x80003203u}, {n2, 0x80003203u}, {n2 + 1, 0x3203}}, "STAGE 9");
  check_values(commit, {{n2 + DONE_LAG - 1, 1}, {n2 + DONE_LAG, 0}}, "COMMIT");
}

// A rise pending at the COMMIT is dropped. Ports 0 and 1 are open on feed 0
// at c = 50, and port 1 has a rise to 250 pending from the line-rate run of
// frames 0 to 9. Both are staged disabled. The commit's advance falls in
// the gap of 300 slots before frame 10, 50 slots before its sof. Without
// the take's CONFIG write, port 1 would jump onto frame 10's sof before its
// old tap reads the advance, send frame 10 and take its event there. With
// it, both ports send frames 0 to 9 at c = 50 and nothing after.
void case_port_commit_rise() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 15, {{10, 300}});
  harness.lines = {&line};
  std::vector<int64_t> starts;
  for (int64_t last : burst.last) starts.push_back(stream_x(line, last));
  harness.enable_port(20, 0, 0, 50);
  harness.enable_port(30, 1, 0, 50);
  harness.write_at(starts[3], port_reg(1, p::PORT_CONFIG), config_value(true, 0, 250));
  harness.write_at(starts[4], stage_reg(0), config_value(false, 0, 50));
  if (!broken()) harness.write_at(starts[4] + 20, stage_reg(1), config_value(false, 0, 50));
  const int64_t take = starts[10] - 50 - LEAD;
  harness.write_at(take, p::REG_COMMIT, 1);
  check(starts[9] + p::PREAMBLE_SLOTS + 64 < take + LEAD, "the advance falls in the long gap");

  std::map<int64_t, uint32_t> state;
  probe_register(harness, state, port_reg(1, p::PORT_STATE), {take});
  std::vector<int64_t> slots;
  std::vector<std::vector<uint8_t>> wires;
  for (int i = 0; i < 10; ++i) {
    slots.push_back(starts[i] + p::TAP_SPAN + K - 50);
    wires.push_back(burst.wire[i]);
  }
  harness.run(starts.back() + 600);
  check_values(state, {{take, 0x3205}}, "STATE 1 with the rise pending");
  for (int port = 0; port < 2; ++port) check_launches(harness, port, slots, wires, "rise dropped at the commit");
}

// ----------------------------------------------------------------------------
// Requests around a change of feed
// ----------------------------------------------------------------------------
// A change of feed before the request. Feed 1 sends one 1,522-byte frame and
// feed 0 nothing. Port 22, idle on feed 0 at c = 230 and staged with its own
// setting, moves to feed 1 while the frame plays, so that its new tap lands
// inside it. A SNAPSHOT and a COMMIT follow while the frame plays, and feed 1
// advances both at the idle symbol after it, the first epoch symbol that
// port 22 reads on feed 1. Both epochs there are one ahead of the port's
// own, so it gives both events, applies its staged value, and both requests
// complete.
void case_port_epochs_move_first() {
  Harness harness(24, per_slot_engine);
  Line line(1, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 1, {}, 1522);
  harness.lines = {&line};
  const int comp = 230;
  const uint32_t own = config_value(true, 0, comp);
  harness.write_at(20, port_reg(22, p::PORT_CONFIG), own);
  harness.write_at(40, stage_reg(22), own);

  const int64_t x1 = stream_x(line, burst.last[0]);
  const int64_t flip1 = x1 + p::PREAMBLE_SLOTS + 1522;
  const int64_t moved = x1 + 100;
  const int64_t snap = moved + 290, commit = snap + 290;
  harness.write_at(moved - p::CONFIG_SEEN_LAG, port_reg(22, p::PORT_CONFIG),
                   config_value(true, 1, broken() ? comp - 1 : comp));
  harness.write_at(snap, p::REG_SNAPSHOT, 1);
  harness.write_at(commit, p::REG_COMMIT, 1);
  const int64_t tap = moved - met_at(0, comp);
  check(tap > x1 && commit + LEAD < flip1, "the new tap lands inside the frame, which plays past both takes");

  const int64_t n = met_at(flip1, comp);
  const int64_t complete = std::max(n, met_at(snap + LEAD, 0)) + SNAP_LAG;
  std::map<int64_t, uint32_t> snapshot, commit_reg, stage;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {complete - 1, complete});
  probe_register(harness, commit_reg, p::REG_COMMIT, {n + DONE_LAG - 1, n + DONE_LAG});
  probe_register(harness, stage, stage_reg(22), {n, n + 1});
  harness.run(complete + 100);

  check_values(snapshot, {{complete - 1, 1}, {complete, 4}}, "SNAPSHOT");
  check_values(commit_reg, {{n + DONE_LAG - 1, 1}, {n + DONE_LAG, 0}}, "COMMIT");
  check_values(stage, {{n, 0x80000000u | own}, {n + 1, own}}, "STAGE 22");
}

// A port two advances behind after a change of feed. Feeds 0 and 1 each
// send one 1,522-byte frame, feed 1's starting 100 slots after the first
// SNAPSHOT, which feed 0 meets inside its frame. Port 5, closed on feed 0 at
// c = 0, moves to feed 1 at c = 255 before it meets feed 0's advance, so the
// move is its event for the first snapshot, and its new tap lands inside
// feed 1's frame, past feed 1's first advance. The second SNAPSHOT is taken
// while that frame plays and advances feed 1 at its end, where port 5's
// first epoch symbol on feed 1 carries the second snapshot's epoch. The
// port gives one event in that pin slot, which meets the second snapshot.
void case_port_epochs_two_ahead() {
  Harness harness(24, per_slot_engine);
  Line line0(0, PHASE, TX_PERIOD), line1(1, PHASE, TX_PERIOD);
  const Burst burst0 = line_rate(line0, 1, {}, 1522, 400);
  const Burst burst1 = line_rate(line1, 1, {}, 1522, 1500);
  harness.lines = {&line0, &line1};

  const int64_t x0 = stream_x(line0, burst0.last[0]), x1 = stream_x(line1, burst1.last[0]);
  const int64_t flip0 = x0 + p::PREAMBLE_SLOTS + 1522, end1 = x1 + p::PREAMBLE_SLOTS + 1522;
  const int64_t first = x1 - 100;
  const int64_t moved = first + 290 + p::CONFIG_SEEN_LAG;
  const int64_t complete1 = met_at(flip0, 0) + SNAP_LAG;
  const int64_t second = complete1 + 10;
  harness.write_at(first, p::REG_SNAPSHOT, 1);
  harness.write_at(moved - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG),
                   config_value(false, 1, broken() ? 254 : 255));
  harness.write_at(second, p::REG_SNAPSHOT, 1);
  check(x0 < first + LEAD && met_at(flip0, 0) > moved, "feed 0 advances inside its frame, after port 5 moves");
  check(x1 < moved - K && second >= first + 580 && second + LEAD < end1,
        "port 5's new tap lands inside feed 1's frame, which plays past the second take");

  const int64_t complete2 = std::max(met_at(end1, 255), met_at(second + LEAD, 0)) + SNAP_LAG;
  std::map<int64_t, uint32_t> snapshot;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {complete1 - 1, complete1, complete2 - 1, complete2});
  harness.run(complete2 + 100);
  check_values(snapshot, {{complete1 - 1, 1}, {complete1, 4}, {complete2 - 1, 5}, {complete2, 8}}, "SNAPSHOT");
}

// A late event of a port that was not committing. Feed 1 sends one
// 1,522-byte frame and feed 0 nothing. Port 5 is open on feed 1 at c = 0. A
// COMMIT with nothing staged is taken while the frame plays and completes
// three slots after feed 1's advance at its end. Port 5 is then staged at
// c = 10, and a second COMMIT is taken before port 5 meets the first advance.
// That event meets nothing, and port 5 applies its value at its event for
// the second advance.
void case_port_commit_lagging() {
  Harness harness(24, per_slot_engine);
  Line line(1, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 1, {}, 1522);
  harness.lines = {&line};
  harness.write_at(20, port_reg(5, p::PORT_CONFIG), config_value(true, 1, 0));

  const int64_t x1 = stream_x(line, burst.last[0]);
  const int64_t flip = x1 + p::PREAMBLE_SLOTS + 1522;
  const int64_t first = x1 + 100, second = flip + 100;
  const uint32_t staged = config_value(true, 1, 10);
  harness.write_at(first, p::REG_COMMIT, 1);
  harness.write_at(first + 290, stage_reg(5), staged);
  harness.write_at(broken() ? second + 1 : second, p::REG_COMMIT, 1);
  check(second >= first + 580 && met_at(flip, 0) > second + 1, "port 5 meets the first advance after the second take");

  const int64_t n = met_at(second + LEAD, 0);
  std::map<int64_t, uint32_t> commit, stage, config;
  probe_register(harness, commit, p::REG_COMMIT, {flip + DONE_LAG - 1, flip + DONE_LAG, n + DONE_LAG - 1, n + DONE_LAG});
  probe_register(harness, stage, stage_reg(5), {n, n + 1});
  probe_register(harness, config, port_reg(5, p::PORT_CONFIG), {second + 1, n + 1});
  harness.run(n + 100);

  check_values(commit, {{flip + DONE_LAG - 1, 1}, {flip + DONE_LAG, 0}, {n + DONE_LAG - 1, 1}, {n + DONE_LAG, 0}},
               "COMMIT");
  check_values(stage, {{n, 0x80000000u | staged}, {n + 1, staged}}, "STAGE 5");
  check_values(config, {{second + 1, config_value(true, 1, 0)}, {n + 1, staged}}, "CONFIG 5");
}

// Stream slots of one frame
struct Span {
  int64_t x;
  int64_t symbols;
  int64_t end() const { return x + symbols; }
};

// A frame of `length` bytes whose preamble starts at rx edge `first`
Span frame_at(Line& line, int64_t first, int length, uint32_t seed) {
  line.idle_until(first);
  const int64_t last = line.frame(make_frame(length, seed));
  return {stream_x(line, last), p::PREAMBLE_SLOTS + length};
}

int64_t first_idle(int64_t from, const std::vector<Span>& frames) {
  for (const Span& frame : frames)
    if (from >= frame.x && from < frame.end()) return frame.end();
  return from;
}

// Feed 0 sends a 300-byte frame A and a 1,522-byte frame B 1,600 slots
// after it, feed 1 a 1,522-byte frame C that starts 250 slots after A
struct WrapStreams {
  Line zero{0, PHASE, TX_PERIOD};
  Line one{1, PHASE, TX_PERIOD};
  Span a{}, b{}, c{};

  WrapStreams() {
    c = frame_at(one, 400, 1522, 31);
    a = frame_at(zero, 1372, 300, 32);
    b = frame_at(zero, 1750, 1522, 33);
    zero.idle(800);
    one.idle(800);
  }
  std::vector<Span> feed(int f) const { return f == 0 ? std::vector<Span>{a, b} : std::vector<Span>{c}; }
};

// Port 5 moves twice inside frames while three commits advance both feeds,
// the sequence in which a port that counted its own epochs took the fourth
// advance for one behind and never met it. Port 5 is closed on feed 0 at
// c = 0, and nothing is staged for the first three commits. COMMIT 1 is
// taken inside A, so feed 0 flips at A's end and feed 1 at once. Port 5
// moves to feed 1 before it reads feed 0's advance, its tap 30 slots into
// C. COMMIT 2 flips feed 0 in the gap before B and feed 1 at C's end, and
// port 5 moves back, after the completion, with its tap 90 slots into B and
// before it reads C's end. COMMIT 3 is taken inside B and completes three
// slots after B's end, before port 5 reads it. Port 5 is then staged
// enabled, and COMMIT 4 is taken before port 5 reads B's end, whose epoch
// is one behind the target, so port 5 gives its event at the fourth
// advance, applies its value and completes the commit there. Each take
// follows the last completion, and the last host write by 290 slots.
void case_port_epochs_wrap_feeds() {
  Harness harness(24, per_slot_engine);
  WrapStreams streams;
  harness.lines = {&streams.zero, &streams.one};
  const std::vector<Span> zero = streams.feed(0), one = streams.feed(1);
  const int64_t reach = met_at(0, 0);
  auto flips = [&](int64_t take) { return std::max(first_idle(take + LEAD, zero), first_idle(take + LEAD, one)); };

  const int64_t take1 = streams.a.x + 10;
  const int64_t complete1 = flips(take1) + DONE_LAG;
  const int64_t move1 = streams.c.x + 30 + reach;
  const int64_t take2 = std::max(complete1, move1 - p::CONFIG_SEEN_LAG + 290);
  const int64_t complete2 = flips(take2) + DONE_LAG;
  const int64_t move2 = streams.b.x + 90 + reach;
  const int64_t take3 = std::max(complete2, move2 - p::CONFIG_SEEN_LAG + 290);
  const int64_t complete3 = flips(take3) + DONE_LAG;
  const int64_t staged = take3 + 290;
  const int64_t take4 = std::max(complete3, staged + 290) + 20;
  const int64_t n = met_at(first_idle(take4 + LEAD, zero), 0);
  const int64_t complete4 = std::max(flips(take4), n) + DONE_LAG;
  check(first_idle(take1 + LEAD, zero) == streams.a.end() && move1 < met_at(streams.a.end(), 0),
        "port 5 leaves feed 0 inside C before it reads A's end");
  check(first_idle(take2 + LEAD, zero) < streams.b.x && first_idle(take2 + LEAD, one) == streams.c.end() &&
            move2 > complete2 && move2 < met_at(streams.c.end(), 0),
        "port 5 returns inside B before it reads C's end");
  check(first_idle(take3 + LEAD, zero) == streams.b.end() && take4 + LEAD > streams.b.end() &&
            take4 + p::EVENT_HOLD + 2 < met_at(streams.b.end(), 0),
        "the third and fourth takes both precede port 5's read of B's end");

  const uint32_t value = config_value(true, 0, 0);
  harness.write_at(take1, p::REG_COMMIT, 1);
  harness.write_at(move1 - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG), config_value(false, 1, 0));
  harness.write_at(take2, p::REG_COMMIT, 1);
  harness.write_at(move2 - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG), config_value(false, 0, broken() ? 1 : 0));
  harness.write_at(take3, p::REG_COMMIT, 1);
  harness.write_at(staged, stage_reg(5), value);
  harness.write_at(take4, p::REG_COMMIT, 1);

  std::map<int64_t, uint32_t> commit, state, config, stage, want_commit;
  for (int64_t complete : {complete1, complete2, complete3, complete4}) {
    want_commit[complete - 1] = 1;
    want_commit[complete] = 0;
    probe_register(harness, commit, p::REG_COMMIT, {complete - 1, complete});
  }
  probe_register(harness, state, port_reg(5, p::PORT_STATE), {move1 - 1, move1, move2 - 1, move2});
  probe_register(harness, config, port_reg(5, p::PORT_CONFIG), {take4 + 1, n, n + 1});
  probe_register(harness, stage, stage_reg(5), {n, n + 1});
  harness.run(complete4 + 100);

  check_values(commit, want_commit, "COMMIT");
  const uint32_t on_one = state_value(false, false, false, 1, 0);
  check_values(state, {{move1 - 1, 0}, {move1, on_one}, {move2 - 1, on_one}, {move2, 0}}, "STATE 5");
  check_values(config, {{take4 + 1, 0}, {n, 0}, {n + 1, value}}, "CONFIG 5");
  check_values(stage, {{n, 0x80000000u | value}, {n + 1, value}}, "STAGE 5");
}

// The same moves with snapshots. The other ports are closed on feed 0 at
// c = 255, so port 5 sets every completion: its change of feed for the
// first two snapshots, its event at B's end for the third, the first epoch
// symbol that it reads after its first move, and its event at the fourth
// advance for the fourth.
void case_port_epochs_wrap_snapshot() {
  Harness harness(24, per_slot_engine);
  WrapStreams streams;
  harness.lines = {&streams.zero, &streams.one};
  for (int port = 0; port < 32; ++port)
    if (port != 5) harness.write_at(20 + port, port_reg(port, p::PORT_CONFIG), config_value(false, 0, 255));
  const std::vector<Span> zero = streams.feed(0), one = streams.feed(1);
  const int64_t reach = met_at(0, 0);
  std::vector<int64_t> dones;
  auto complete = [&](int64_t take, int64_t done) {
    const int64_t flip = first_idle(take + LEAD, zero);
    dones.push_back(done);
    return std::max({flip, first_idle(take + LEAD, one), met_at(flip, 255), done}) + SNAP_LAG;
  };

  const int64_t take1 = streams.a.x + 10;
  const int64_t move1 = streams.c.x + 30 + reach;
  const int64_t complete1 = complete(take1, move1);
  const int64_t take2 = std::max(complete1, move1 - p::CONFIG_SEEN_LAG + 290);
  const int64_t move2 = streams.b.x + 90 + reach;
  const int64_t complete2 = complete(take2, move2);
  const int64_t take3 = std::max(complete2, move2 - p::CONFIG_SEEN_LAG + 290);
  const int64_t complete3 = complete(take3, met_at(streams.b.end(), 0));
  const int64_t take4 = complete3 + 20;
  const int64_t complete4 = complete(take4, met_at(first_idle(take4 + LEAD, zero), 0));
  const std::vector<int64_t> completes = {complete1, complete2, complete3, complete4};
  check(move1 >= take1 + 2 && move1 < met_at(streams.a.end(), 0) && move2 >= take2 + 2 &&
            move2 < met_at(streams.c.end(), 0) && first_idle(take2 + LEAD, zero) < streams.b.x &&
            first_idle(take3 + LEAD, zero) == streams.b.end(),
        "port 5 moves inside C and B as in the commit case");
  for (size_t k = 0; k < completes.size(); ++k)
    check_equal(completes[k], dones[k] + SNAP_LAG, "port 5 sets completion " + std::to_string(k + 1));

  harness.write_at(take1, p::REG_SNAPSHOT, 1);
  harness.write_at(move1 - p::CONFIG_SEEN_LAG + (broken() ? 1 : 0), port_reg(5, p::PORT_CONFIG),
                   config_value(false, 1, 0));
  harness.write_at(take2, p::REG_SNAPSHOT, 1);
  harness.write_at(move2 - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG), config_value(false, 0, 0));
  harness.write_at(take3, p::REG_SNAPSHOT, 1);
  harness.write_at(take4, p::REG_SNAPSHOT, 1);

  std::map<int64_t, uint32_t> snapshot, want;
  for (size_t k = 0; k < completes.size(); ++k) {
    want[completes[k] - 1] = 1u | (static_cast<uint32_t>(k & 3) << 2);
    want[completes[k]] = static_cast<uint32_t>((k + 1) & 3) << 2;
    probe_register(harness, snapshot, p::REG_SNAPSHOT, {completes[k] - 1, completes[k]});
  }
  harness.run(complete4 + 100);
  check_values(snapshot, want, "SNAPSHOT");
}

// A port that met a commit on its old feed moves to the other feed before
// that feed's advance and gives no second event. Feed 1 sends one
// 1,522-byte frame D and feed 0 nothing. Port 5, closed on feed 0 at c = 0,
// is staged at c = 30. COMMIT 1 is taken 100 slots into D, so feed 0 flips
// at once and feed 1 at D's end. Port 5 meets feed 0's advance and applies
// c = 30, and a direct write then moves it to feed 1 at c = 0, its tap 30
// slots past the take, inside D. Port 5 is staged enabled on feed 1, and
// COMMIT 2 is taken after COMMIT 1 completes and before port 5 reads D's
// end, which carries the first advance. That read gives no event, so the
// second value is applied once, at port 5's event for the second advance.
void case_port_epochs_met_before_move() {
  Harness harness(24, per_slot_engine);
  Line line(1, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 1, {}, 1522);
  harness.lines = {&line};
  const int64_t x1 = stream_x(line, burst.last[0]);
  const int64_t end1 = x1 + p::PREAMBLE_SLOTS + 1522;
  const uint32_t first = config_value(false, 0, 30);
  const uint32_t moved = config_value(false, 1, 0);
  const uint32_t second = config_value(true, 1, 0);

  const int64_t take1 = x1 + 100;
  const int64_t n1 = met_at(take1 + LEAD, 0);
  const int64_t complete1 = std::max(n1, end1) + DONE_LAG;
  const int64_t move = take1 + 290 + p::CONFIG_SEEN_LAG;
  const int64_t restage = move - p::CONFIG_SEEN_LAG + 290;
  const int64_t take2 = end1 + 100;
  const int64_t reread = met_at(end1, 0);
  const int64_t n2 = met_at(take2 + LEAD, 0);
  check(n1 < move && move - met_at(0, 0) > x1 && end1 > take1 + LEAD,
        "port 5 meets feed 0's advance, then lands inside D");
  check(take2 >= complete1 && take2 >= restage + 290 && take2 + p::EVENT_HOLD + 2 <= reread,
        "port 5 reads D's end while the second commit runs");

  harness.write_at(take1 - 600, stage_reg(5), first);
  harness.write_at(take1, p::REG_COMMIT, 1);
  harness.write_at(broken() ? take1 - 290 : move - p::CONFIG_SEEN_LAG, port_reg(5, p::PORT_CONFIG), moved);
  harness.write_at(restage, stage_reg(5), second);
  harness.write_at(take2, p::REG_COMMIT, 1);

  std::map<int64_t, uint32_t> commit, stage, config, state;
  probe_register(harness, commit, p::REG_COMMIT,
                 {complete1 - 1, complete1, reread + 1, n2 + DONE_LAG - 1, n2 + DONE_LAG});
  probe_register(harness, stage, stage_reg(5), {n1, n1 + 1, restage, reread + 1, n2, n2 + 1});
  probe_register(harness, config, port_reg(5, p::PORT_CONFIG), {take1 + 1, n1, n1 + 1, move, reread + 1, n2, n2 + 1});
  probe_register(harness, state, port_reg(5, p::PORT_STATE), {move - 1, move});
  harness.run(n2 + 100);

  check_values(commit,
               {{complete1 - 1, 1}, {complete1, 0}, {reread + 1, 1}, {n2 + DONE_LAG - 1, 1}, {n2 + DONE_LAG, 0}},
               "COMMIT");
  check_values(stage, {{n1, 0x80000000u | first}, {n1 + 1, first}, {restage, 0x80000000u | second},
                       {reread + 1, 0x80000000u | second}, {n2, 0x80000000u | second}, {n2 + 1, second}},
               "STAGE 5");
  check_values(config, {{take1 + 1, 0}, {n1, 0}, {n1 + 1, first}, {move, moved}, {reread + 1, moved}, {n2, moved},
                        {n2 + 1, second}},
               "CONFIG 5");
  check_values(state,
               {{move - 1, state_value(false, false, false, 0, 30)}, {move, state_value(false, false, false, 1, 0)}},
               "STATE 5");
}

// A change of feed in pin slot S of a snapshot taken in S is not the port's
// done, and one in S + 1 is. Feed 0 sends one 1,522-byte frame G, feed 1 one
// 1,522-byte frame E that starts 700 slots later. Ports 9 and 10 are open on
// feed 0 at c = 100 and 99 and send G, its last byte leaving port 9 in
// S - 2 and port 10 in S - 1. Each is moved to feed 1 while it sends G, so
// the load waits for pin slot e + 2 after the last byte e: S for port 9 and
// S + 1 for port 10. Both new taps land inside E and count it as PASSED.
// Port 10's change is its done, so its counters are latched without that
// PASSED. Port 9's done is its event at E's end, the last of all, which
// latches its PASSED and sets the completion.
void case_port_feed_change_take() {
  Harness harness(24, per_slot_engine);
  Line zero(0, PHASE, TX_PERIOD), one(1, PHASE, TX_PERIOD);
  const Span g = frame_at(zero, 400, 1522, 41);
  const Span e = frame_at(one, 1100, 1522, 42);
  zero.idle(800);
  one.idle(800);
  harness.lines = {&zero, &one};
  const int early = 9, late = 10, comp = 100;
  const int late_comp = broken() ? comp : comp - 1;
  harness.enable_port(20, early, 0, comp);
  harness.enable_port(22, late, 0, late_comp);

  const int64_t snap = met_at(g.end() - 1, comp) + 2;
  const int64_t flip0 = first_idle(snap + LEAD, {g}), flip1 = first_idle(snap + LEAD, {e});
  const int64_t done_early = met_at(flip1, comp), done_late = snap + 1;
  const int64_t complete = std::max({flip0, flip1, done_early, done_late, met_at(flip0, 0)}) + SNAP_LAG;
  check(met_at(g.x, comp - 1) < snap - 900 + p::CONFIG_SEEN_LAG && flip0 == snap + LEAD && flip1 == e.end() &&
            snap - met_at(0, comp) > e.x,
        "both moves are seen while G is sent, and land inside E");
  check_equal(complete, done_early + SNAP_LAG, "port 9 sets the completion");

  harness.write_at(snap - 900, port_reg(early, p::PORT_CONFIG), config_value(true, 1, comp));
  harness.write_at(snap - 600, port_reg(late, p::PORT_CONFIG), config_value(true, 1, late_comp));
  harness.write_at(snap, p::REG_SNAPSHOT, 1);

  std::map<int64_t, uint32_t> snapshot, state_early, state_late;
  probe_register(harness, snapshot, p::REG_SNAPSHOT, {snap - 1, snap, complete - 1, complete});
  probe_register(harness, state_early, port_reg(early, p::PORT_STATE), {snap - 1, snap});
  probe_register(harness, state_late, port_reg(late, p::PORT_STATE), {snap - 1, snap, snap + 1});
  auto octets = [](int port) {
    return static_cast<uint16_t>(p::OCTETS_BASE + p::OCTETS_STRIDE * port + p::PORT_OCTETS_SENT);
  };
  std::map<uint16_t, uint32_t> window, live;
  harness.probe(complete, [&](Model& model) {
    for (int port : {early, late})
      for (uint16_t addr : {port_reg(port, p::PORT_SENT), port_reg(port, p::PORT_PASSED), octets(port)}) {
        window[addr] = model.read_register(static_cast<uint16_t>(0x1000 + addr));
        live[addr] = model.read_register(addr);
      }
  });
  harness.run(complete + 100);

  check_values(snapshot, {{snap - 1, 0}, {snap, 1}, {complete - 1, 1}, {complete, 4}}, "SNAPSHOT");
  check_values(state_early,
               {{snap - 1, state_value(true, false, false, 0, comp)}, {snap, state_value(true, false, false, 1, comp)}},
               "STATE 9");
  check_values(state_late, {{snap - 1, state_value(true, true, false, 0, comp - 1)},
                            {snap, state_value(true, false, false, 0, comp - 1)},
                            {snap + 1, state_value(true, false, false, 1, comp - 1)}},
               "STATE 10");
  for (int port : {early, late}) {
    const std::string name = " of port " + std::to_string(port);
    check_equal(window[port_reg(port, p::PORT_SENT)], 1u, "snapshot FRAMES_SENT" + name);
    check_equal(window[octets(port)], 1522u, "snapshot OCTETS_SENT" + name);
    check_equal(window[port_reg(port, p::PORT_PASSED)], port == early ? 1u : 0u, "snapshot FRAMES_PASSED" + name);
    check_equal(live[port_reg(port, p::PORT_PASSED)], 1u, "FRAMES_PASSED" + name);
  }
}

// Ports 0, 1 and 2 disabled on feed 0 at c = 0, 255 and 100, with link, and
// enabled at c = 0 by one commit while feed 0 runs at line rate. Each old
// tap reads F + APPLY in pin slot n + APPLY, so all three open at that
// point: port 0 at once, ports 1 and 2 after re-reading their fall with
// enable clear. Each starts with the first frame at or after F + APPLY and
// sends every frame after it.
void case_port_commit_enable() {
  Harness harness(24, per_slot_engine);
  Line line(0, PHASE, TX_PERIOD);
  const Burst burst = line_rate(line, 40);
  harness.lines = {&line};
  const int comps[] = {0, 255, 100};
  for (int port = 0; port < 3; ++port) {
    harness.write_at(20 + 2 * port, port_reg(port, p::PORT_LINK_FORCE), 2);
    harness.write_at(21 + 2 * port, port_reg(port, p::PORT_CONFIG), config_value(false, 0, comps[port]));
    harness.write_at(40 + port, stage_reg(port), config_value(true, 0, broken() && port == 1 ? 1 : 0));
  }
  std::vector<int64_t> starts;
  for (int64_t last : burst.last) starts.push_back(stream_x(line, last));
  const int64_t symbols = p::PREAMBLE_SLOTS + 64;
  const int64_t take = starts[6] + 30;
  harness.write_at(take, p::REG_COMMIT, 1);
  const int64_t flip = first_idle(take + LEAD, starts, symbols);
  check(flip > take + LEAD, "the advance waits for the end of a frame");

  std::vector<int64_t> slots;
  std::vector<std::vector<uint8_t>> wires;
  for (size_t i = 0; i < starts.size(); ++i)
    if (starts[i] >= flip + APPLY) {
      slots.push_back(starts[i] + p::TAP_SPAN + K);
      wires.push_back(burst.wire[i]);
    }
  check(slots.size() > 10 && slots.size() < starts.size(), "the commit point falls in the burst");
  harness.run(starts.back() + 600);
  for (int port = 0; port < 3; ++port) check_launches(harness, port, slots, wires, "committed enable");
}

// First slot of a committed enable that opens a port at c when its tap
// reads stream slot y
int64_t enable_slot(int64_t y, int c) { return y + p::TAP_SPAN + K - c - APPLY + 1; }

// Launches of a port remapped from feed 1 to feed 0: feed 1's frames up to
// `last` at c, then feed 0's frames from stream slot `from` on at c2
void remap_launches(const std::vector<int64_t>& starts1, const Burst& burst1, size_t last, int c,
                    const std::vector<int64_t>& starts0, const Burst& burst0, int64_t from, int c2,
                    std::vector<int64_t>& slots, std::vector<std::vector<uint8_t>>& wires) {
  for (size_t i = 0; i <= last; ++i) {
    slots.push_back(starts1[i] + p::TAP_SPAN + K - c);
    wires.push_back(burst1.wire[i]);
  }
  for (size_t i = 0; i < starts0.size(); ++i)
    if (starts0[i] >= from) {
      slots.push_back(starts0[i] + p::TAP_SPAN + K - c2);
      wires.push_back(burst0.wire[i]);
    }
}

// Ports 0, 1 and 2, open on feed 1 at c = 184, 24 and 0, are remapped by
// one commit to feed 0 at c = 91 (a fall of 93), 24 and 50 (a rise of 50).
// Feed 1 sends 1,522-byte frames and feed 0 64-byte frames, both at line
// rate. Feed 1 advances 4 slots before the sof of its frame 2, so each port
// starts frame 2 before its point and still sends it there. Each is written
// its new value with enable clear and opens when its new tap reaches
// y = e + 13, e being the stream slot of frame 2's last byte, or y + 50 for
// the rise. Ports 0 and 1 start the first feed 0 frame at or after y.
void case_port_commit_remap() {
  Harness harness(24, per_slot_engine);
  Line line0(0, PHASE, TX_PERIOD), line1(1, PHASE, TX_PERIOD);
  const Burst burst0 = line_rate(line0, 80);
  const Burst burst1 = line_rate(line1, 4, {}, 1522);
  harness.lines = {&line0, &line1};
  const int old_comps[] = {184, 24, 0};
  const int new_comps[] = {91, 24, 50};
  for (int port = 0; port < 3; ++port) {
    harness.enable_port(20 + 2 * port, port, 1, old_comps[port]);
    harness.write_at(40 + port, stage_reg(port), config_value(true, 0, broken() && port == 1 ? 23 : new_comps[port]));
  }
  std::vector<int64_t> starts0, starts1;
  for (int64_t last : burst0.last) starts0.push_back(stream_x(line0, last));
  for (int64_t last : burst1.last) starts1.push_back(stream_x(line1, last));
  const int64_t symbols = p::PREAMBLE_SLOTS + 1522;
  const int64_t take = starts1[2] - 4 - LEAD;
  harness.write_at(take, p::REG_COMMIT, 1);
  const int64_t flip = first_idle(take + LEAD, starts1, symbols);
  check(flip == starts1[2] - 4, "feed 1 advances 4 slots before frame 2");
  const int64_t y = starts1[2] + symbols - 1 + p::GAP_SLOTS + 1;

  std::vector<std::map<int64_t, uint32_t>> config(3);
  for (int port = 0; port < 3; ++port) {
    const int64_t n = met_at(flip, old_comps[port]);
    const int64_t at = enable_slot(y + std::max(0, new_comps[port] - old_comps[port]), new_comps[port]);
    probe_register(harness, config[port], port_reg(port, p::PORT_CONFIG), {n + 1, at - 1, at});
  }
  harness.run(starts0.back() + 600);

  for (int port = 0; port < 3; ++port) {
    std::vector<int64_t> slots;
    std::vector<std::vector<uint8_t>> wires;
    const int rise = std::max(0, new_comps[port] - old_comps[port]);
    remap_launches(starts1, burst1, 2, old_comps[port], starts0, burst0, y + rise, new_comps[port], slots, wires);
    check_launches(harness, port, slots, wires, "remap after a frame at the point");
    const int64_t n = met_at(flip, old_comps[port]);
    const int64_t at = enable_slot(y + std::max(0, new_comps[port] - old_comps[port]), new_comps[port]);
    const uint32_t value = config_value(false, 0, new_comps[port]);
    check_values(config[port], {{n + 1, value}, {at - 1, value}, {at, value | 1}}, "CONFIG " + std::to_string(port));
  }
}

// Ports 0 and 1, open on feed 1 at c = 184 and 24, are remapped to feed 0
// at c = 91 and 24 while feed 1 is idle and feed 0 runs at line rate. The
// ports send nothing at their point x, so each opens when its new tap
// reaches y = x + APPLY. The commit is timed so that a feed 0 sof falls 5
// slots after x: neither port starts that frame, and both start the next.
void case_port_commit_remap_idle() {
  Harness harness(24, per_slot_engine);
  Line line0(0, PHASE, TX_PERIOD);
  const Burst burst0 = line_rate(line0, 60);
  harness.lines = {&line0};
  const int old_comps[] = {184, 24};
  const int new_comps[] = {91, 24};
  for (int port = 0; port < 2; ++port) {
    harness.enable_port(20 + 2 * port, port, 1, old_comps[port]);
    harness.write_at(40 + port, stage_reg(port), config_value(true, 0, new_comps[port]));
  }
  std::vector<int64_t> starts0;
  for (int64_t last : burst0.last) starts0.push_back(stream_x(line0, last));
  const int64_t flip = starts0[20] - 5 - APPLY;
  const int64_t take = flip - LEAD;
  harness.write_at(broken() ? take - 6 : take, p::REG_COMMIT, 1);
  const int64_t y = flip + 2 * APPLY;

  std::vector<std::map<int64_t, uint32_t>> config(2);
  for (int port = 0; port < 2; ++port) {
    const int64_t at = enable_slot(y, new_comps[port]);
    probe_register(harness, config[port], port_reg(port, p::PORT_CONFIG), {at - 1, at});
  }
  harness.run(starts0.back() + 600);

  for (int port = 0; port < 2; ++port) {
    std::vector<int64_t> slots;
    std::vector<std::vector<uint8_t>> wires;
    for (size_t i = 21; i < starts0.size(); ++i) {
      slots.push_back(starts0[i] + p::TAP_SPAN + K - new_comps[port]);
      wires.push_back(burst0.wire[i]);
    }
    check_launches(harness, port, slots, wires, "remap with nothing at the point");
    const int64_t at = enable_slot(y, new_comps[port]);
    const uint32_t value = config_value(false, 0, new_comps[port]);
    check_values(config[port], {{at - 1, value}, {at, value | 1}}, "CONFIG " + std::to_string(port));
  }
}

// ----------------------------------------------------------------------------
// Exact suppression window
// ----------------------------------------------------------------------------
// Forty 64-byte frames per feed at line rate: feed 0 x(i) = 705 + 84 i,
// R(i) = 971 + 84 i, feed 1 x(i) = 712 + 84 i, R(i) = 978 + 84 i. Every link
// below is polled.
//   Port 9 at c = 200 (tap n - 66) loses its link, seen in 1,271, after frame
//   5. The closed stretch starts at the frontier 1,205 and ends where the
//   tap reads as the link returns in 1,571: 1,505. Frame 10 leaves in 1,611.
//   c = 0, seen in 1,621, loads after it in 1,684 and re-reads from 1,418.
//   Frame 9 (1,461) lies before the frontier 1,618 but in the stretch, so it
//   leaves in R(9) = 1,727. Frame 10 is suppressed.
//   Port 10 does the same with the link back in 2,571, after 1,300 closed
//   slots: stretch [1,205, 2,505), frame 22 in 2,619, c = 0 loaded in 2,692,
//   frame 21 (2,469) sent in 2,735 and frame 22 suppressed.
//   Port 11 at c = 255 on feed 0 loses its link in 1,271 during frame 6, is
//   moved to feed 1 in 1,400 (stretch from 1,389) and gets its link back in
//   1,600 (stretch to 1,589). Feed 1 frame 11 leaves in 1,647, and c = 0 seen
//   in 1,650 loads in 1,720. Frames 9 and 10 of feed 1 are in the stretch and
//   leave in R(9) and R(10), frame 11 is suppressed.
void case_port_window_exact() {
  Harness harness(24, per_slot_engine);
  Line zero(0, PHASE, TX_PERIOD);
  Line one(1, PHASE, TX_PERIOD);
  const int frames = 40;
  const Burst burst0 = line_rate(zero, frames);
  const Burst burst1 = line_rate(one, frames, {}, 64, 407);
  harness.lines = {&zero, &one};
  auto seen = [&](int64_t slot, int port, uint32_t value) {
    harness.write_at(slot - p::CONFIG_SEEN_LAG, port_reg(port, p::PORT_CONFIG), value);
  };
  auto link = [&](int64_t slot, int port, bool up) { harness.link_at(slot - p::CONFIG_SEEN_LAG, port, up); };
  harness.write_at(20, port_reg(9, p::PORT_CONFIG), config_value(true, 0, 200));
  harness.write_at(21, port_reg(10, p::PORT_CONFIG), config_value(true, 0, 200));
  harness.write_at(22, port_reg(11, p::PORT_CONFIG), config_value(true, 0, 255));
  for (int port : {9, 10, 11}) link(100, port, true);
  link(1271, 9, false);
  link(broken() ? 1471 : 1571, 9, true);
  seen(1621, 9, config_value(true, 0, 0));
  link(1271, 10, false);
  link(2571, 10, true);
  seen(2621, 10, config_value(true, 0, 0));
  link(1271, 11, false);
  seen(1400, 11, config_value(true, 1, 255));
  link(1600, 11, true);
  seen(1650, 11, config_value(true, 1, 0));
  harness.run(5000);

  auto expect = [&](int port, const std::vector<std::pair<int, int64_t>>& zero_frames,
                    const std::vector<std::pair<int, int64_t>>& one_frames) {
    std::vector<std::pair<int64_t, std::vector<uint8_t>>> launches;
    for (const auto& [i, slot] : zero_frames) launches.push_back({slot, burst0.wire[i]});
    for (const auto& [i, slot] : one_frames) launches.push_back({slot, burst1.wire[i]});
    std::sort(launches.begin(), launches.end());
    std::vector<int64_t> slots;
    std::vector<std::vector<uint8_t>> wires;
    for (const auto& item : launches) {
      slots.push_back(item.first);
      wires.push_back(item.second);
    }
    check_launches(harness, port, slots, wires, "exact window");
    check_equal(reg(harness.model, port_reg(port, p::PORT_SENT)), static_cast<uint32_t>(slots.size()),
                "FRAMES_SENT of port " + std::to_string(port));
    check_equal(reg(harness.model, port_reg(port, p::PORT_PASSED)), 0u, "FRAMES_PASSED of port " + std::to_string(port));
  };
  std::vector<std::pair<int, int64_t>> nine, ten, eleven, eleven_one;
  for (int i = 0; i <= 5; ++i) {
    nine.push_back({i, 771 + 84 * i});
    ten.push_back({i, 771 + 84 * i});
  }
  nine.push_back({10, 1611});
  nine.push_back({9, 1727});
  for (int i = 11; i < frames; ++i) nine.push_back({i, 971 + 84 * i});
  ten.push_back({22, 2619});
  ten.push_back({21, 2735});
  for (int i = 23; i < frames; ++i) ten.push_back({i, 971 + 84 * i});
  for (int i = 0; i <= 6; ++i) eleven.push_back({i, 716 + 84 * i});
  eleven_one.push_back({11, 1647});
  for (int i : {9, 10}) eleven_one.push_back({i, 978 + 84 * i});
  for (int i = 12; i < frames; ++i) eleven_one.push_back({i, 978 + 84 * i});
  expect(9, nine, {});
  expect(10, ten, {});
  expect(11, eleven, eleven_one);
}

// ----------------------------------------------------------------------------
// STATUS and MDIO_DATA
// ----------------------------------------------------------------------------
// Receive clock 0 as in the clock-loss case: edges from slot 0, so cycle 0 is
// counted in slot 2 and the clock shows active from 3. The last edge before
// the stop is in 437, the clock is lost from 456 and back from 541. Clock 1
// never runs.
//
// MDIO bus 0, frame f deciding in 49 + 3,250 f and answering (bit 45) in
// 5,575 + 3,250 (f - 1). A read of PHY 5 register 2 committed in 1,000 takes
// frame 1: busy from 1,000, done with 0x4D44 from 6,500. A write committed
// in 3,000 finds the bus busy and starts nothing. A read of PHY 3's BMSR
// (0x7949 with the link bit) committed in 7,000 takes frame 3 and answers in
// 12,075: the link dropped in 6,990, so the latched bit reads 0 and done
// comes with 0x7949 in 13,000. PHY_RESET line 2 from 14,000 holds PHY 5, so
// the read committed in 14,100 takes frame 5 and gets 0xFFFF in 19,500.
void case_status_mdio() {
  Harness harness(24, false, true);
  Line zero(0, PHASE, TX_PERIOD);
  zero.idle_until(438);
  zero.pause(100 * TX_PERIOD);
  zero.idle(1000);
  harness.lines = {&zero};
  auto at = [&](int64_t slot, std::function<void(Model&, int64_t)> action) {
    harness.probe(slot, [slot, action](Model& model) { action(model, T0 + (slot + 1) * TX_PERIOD + 2); });
  };
  at(10, [](Model& model, int64_t t) {
    model.phy_register(t, 0, 5, 2, 0x4D44);
    model.phy_register(t + 1, 0, 3, 1, 0x7949);
  });
  at(6990, [](Model& model, int64_t t) { model.phy_link(t, 0, 3, false); });
  auto command = [](bool read, int phy, int reg_number, uint32_t data = 0) {
    return (read ? 0x80000000u : 0u) | (static_cast<uint32_t>(phy) << 24) | (static_cast<uint32_t>(reg_number) << 16) |
           data;
  };
  harness.write_at(1000, p::REG_MDIO_CMD0, command(true, 5, broken() ? 3 : 2));
  harness.write_at(3000, p::REG_MDIO_CMD0, command(false, 4, 0, 0x1234));
  harness.write_at(7000, p::REG_MDIO_CMD0, command(true, 3, 1));
  harness.write_at(14000, p::REG_PHY_RESET, 1u << 2);
  harness.write_at(14100, p::REG_MDIO_CMD0, command(true, 5, 2));
  std::map<int64_t, uint32_t> status, data;
  for (int64_t slot : {2, 3, 455, 456, 540, 541})
    harness.probe(slot, [&, slot](Model& model) { status[slot] = model.read_register(p::REG_STATUS); });
  for (int64_t slot : {999, 1000, 6499, 6500, 6999, 7000, 12999, 13000, 14100, 19499, 19500})
    harness.probe(slot, [&, slot](Model& model) { data[slot] = model.read_register(p::REG_MDIO_DATA0); });
  harness.run(20000);

  const std::map<int64_t, uint32_t> status_expected = {{2, 1}, {3, 3}, {455, 3}, {456, 1}, {540, 1}, {541, 3}};
  for (const auto& [slot, value] : status_expected)
    check_equal(status[slot], value, "STATUS in slot " + std::to_string(slot));
  const std::map<int64_t, uint32_t> data_expected = {
      {999, 0},           {1000, 0x80000000}, {6499, 0x80000000}, {6500, 0x14D44},     {6999, 0x14D44},
      {7000, 0x80004D44}, {12999, 0x80004D44}, {13000, 0x17949}, {14100, 0x80007949}, {19499, 0x80007949},
      {19500, 0x1FFFF}};
  for (const auto& [slot, value] : data_expected)
    check_equal(data[slot], value, "MDIO_DATA0 in slot " + std::to_string(slot));
  check_equal(reg(harness.model, p::REG_MDIO_DATA1), 0u, "MDIO_DATA1");
}

// ----------------------------------------------------------------------------
// Case table
// ----------------------------------------------------------------------------
struct Case {
  const char* name;
  void (*run)();
};

const Case CASES[] = {
    {"crc", case_crc},
    {"hamming", case_hamming},
    {"stamp", case_stamp},
    {"stamp-drift", case_stamp_drift},
    {"back-to-back", case_back_to_back},
    {"mixed-sizes", case_mixed_sizes},
    {"idle-wrap", case_idle_wrap},
    {"live-values", case_live_values},
    {"admit-8001", case_admit_8001},
    {"admit-8002", case_admit_8002},
    {"admit-free-boundary", case_admit_free_boundary},
    {"clock-loss", case_clock_loss},
    {"clock-jitter", case_clock_jitter},
    {"mac-status", case_mac_status},
    {"ingress-inject", case_ingress_inject},
    {"ingress-overflow", case_ingress_overflow},
    {"desc-inject", case_desc_inject},
    {"ecc-single", case_ecc_single},
    {"ecc-double", case_ecc_double},
    {"hold-change", case_hold_change},
    {"port-start", case_port_start},
    {"port-rise-pending", case_port_rise_pending},
    {"port-rise-gap", case_port_rise_gap},
    {"port-fall", case_port_fall},
    {"port-feed", case_port_feed},
    {"port-disabled-rise", case_port_disabled_rise},
    {"port-window", case_port_window},
    {"port-open-lower", case_port_open_lower},
    {"port-link", case_port_link},
    {"port-settle", case_port_settle},
    {"port-history", case_port_history},
    {"port-history-hold", case_port_history_hold},
    {"port-audit", case_port_audit},
    {"port-window-exact", case_port_window_exact},
    {"port-epochs-feeds", case_port_epochs_feeds},
    {"port-epochs-fall", case_port_epochs_fall},
    {"port-epochs-remap", case_port_epochs_remap},
    {"port-epochs-refused", case_port_epochs_refused},
    {"port-epochs-wrap", case_port_epochs_wrap},
    {"snapshot-words", case_snapshot_words},
    {"port-commit-stage", case_port_commit_stage},
    {"port-commit-fall", case_port_commit_fall},
    {"port-commit-restage", case_port_commit_restage},
    {"port-commit-enable", case_port_commit_enable},
    {"port-commit-rise", case_port_commit_rise},
    {"port-commit-remap", case_port_commit_remap},
    {"port-commit-remap-idle", case_port_commit_remap_idle},
    {"port-epochs-move-first", case_port_epochs_move_first},
    {"port-epochs-two-ahead", case_port_epochs_two_ahead},
    {"port-commit-lagging", case_port_commit_lagging},
    {"port-epochs-wrap-feeds", case_port_epochs_wrap_feeds},
    {"port-epochs-wrap-snapshot", case_port_epochs_wrap_snapshot},
    {"port-epochs-met-before-move", case_port_epochs_met_before_move},
    {"port-feed-change-take", case_port_feed_change_take},
    {"cross-port", case_cross_port},
    {"engines", case_engines},
    {"registers", case_registers},
    {"counters", case_counters},
    {"read-stops", case_read_stops},
    {"status-mdio", case_status_mdio},
};

}  // namespace

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--break") == 0 && i + 1 < argc) {
      breaking = argv[++i];
    } else if (std::strcmp(argv[i], "--list") == 0) {
      for (const Case& entry : CASES) std::printf("%s\n", entry.name);
      return 0;
    } else {
      std::fprintf(stderr, "usage: %s [--list] [--break CASE]\n", argv[0]);
      return 2;
    }
  }

  bool known = breaking.empty();
  for (const Case& entry : CASES) known = known || breaking == entry.name;
  if (!known) {
    std::fprintf(stderr, "unknown case %s\n", breaking.c_str());
    return 2;
  }

  std::printf("constants: STAMP_LAG %lld FIFO_WRITE_LAG %lld FIFO_READ_LAG %lld PIPE_K %lld "
              "WRITE_COMMIT_LAG %lld CONFIG_SEEN_LAG %lld ACTIVITY_LAG %lld\n",
              static_cast<long long>(A), static_cast<long long>(Y), static_cast<long long>(X),
              static_cast<long long>(K), static_cast<long long>(p::WRITE_COMMIT_LAG),
              static_cast<long long>(p::CONFIG_SEEN_LAG), static_cast<long long>(mdr::ACTIVITY_LAG));
  const auto started = std::chrono::steady_clock::now();
  for (const Case& entry : CASES) {
    if (!breaking.empty() && breaking != entry.name) continue;
    current_case = entry.name;
    const bool both = std::strncmp(entry.name, "port-", 5) == 0 || std::strcmp(entry.name, "cross-port") == 0;
    for (int engine = 0; engine < (both ? 2 : 1); ++engine) {
      per_slot_engine = engine == 1;
      const int before = failures;
      try {
        entry.run();
      } catch (const std::exception& error) {
        check(false, std::string("exception: ") + error.what());
      }
      std::printf("%-20s %-9s %s\n", entry.name, per_slot_engine ? "per-slot" : "", failures == before ? "pass" : "FAIL");
    }
    per_slot_engine = false;
  }
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
  std::printf("%d checks, %d failed, %.2f s%s\n", checks, failures, seconds,
              breaking.empty() ? "" : (" (input of " + breaking + " broken on purpose)").c_str());
  return failures == 0 ? 0 : 1;
}
