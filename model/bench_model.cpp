// ============================================================================
// bench_model.cpp
// Full-length line-rate run of the model alone
// ============================================================================

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

#include "test_support.h"

using namespace mdrtest;

namespace {

// Minimum frames at line rate on both feeds, feed 0 at +100 ppm and feed 1 at
// -100 ppm, hold 50,000 slots, every port subscribed, port p on feed p % 2 at
// c = (p * 8 + p / 2) % 256. Each frame must reach all 16 ports of its feed
// in R - c, with R = max(E + H, R(n-1) + 84) worked out here from the edge
// times, and with its own bytes.
struct Source {
  int feed;
  int64_t phase;
  int64_t period;
  int64_t edge = 0;
  int64_t frames;
  int64_t first;

  int64_t time() const { return phase + edge * period; }
  int64_t end() const { return first + 84 * frames + 400; }
  int64_t frame_of_edge(int64_t k) const { return (k - first) / 84; }
};

}  // namespace

int main(int argc, char** argv) {
  int64_t frames = int64_t{1} << 20;
  int64_t run_step = 64;
  bool broken = false;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--break") == 0) broken = true;
    else if (std::strcmp(argv[i], "--frames") == 0 && i + 1 < argc) frames = std::atoll(argv[++i]);
    else if (std::strcmp(argv[i], "--step") == 0 && i + 1 < argc) run_step = std::atoll(argv[++i]);
    else {
      std::fprintf(stderr, "usage: %s [--frames N] [--step SLOTS] [--break]\n", argv[0]);
      return 2;
    }
  }

  // Frame contents, reused in turn
  constexpr int kinds = 1024;
  std::vector<std::vector<uint8_t>> frame(kinds), wire(kinds);
  for (int i = 0; i < kinds; ++i) {
    frame[i] = make_frame(64, 90000 + i);
    wire[i] = wire_of(frame[i]);
  }

  mdr::Model model(mdr::Config{});
  model.tx_origin(T0, TX_PERIOD);
  Source sources[2] = {{0, 1'000'037, 7'999'200, 0, frames, 1000}, {1, 5'000'011, 8'000'800, 0, frames, 1000}};
  const int64_t hold = 50000;

  int comp[32];
  std::vector<std::pair<int64_t, std::pair<uint16_t, uint32_t>>> writes;
  for (int port = 0; port < 32; ++port) {
    comp[port] = (port * 8 + port / 2) % 256;
    writes.push_back({mid_slot(10 + port), {port_reg(port, p::PORT_LINK_FORCE), 2}});
    // --break configures port 21 one slot off what the check expects
    const int configured = (broken && port == 21) ? comp[port] + 1 : comp[port];
    writes.push_back({mid_slot(50 + port), {port_reg(port, p::PORT_CONFIG), config_value(true, port % 2, configured)}});
  }
  writes.push_back({mid_slot(100), {feed_reg(0, p::FEED_HOLD), hold}});
  writes.push_back({mid_slot(101), {feed_reg(1, p::FEED_HOLD), hold}});
  std::sort(writes.begin(), writes.end());
  size_t write_index = 0;

  // Release slots worked out independently
  std::deque<int64_t> releases[2];
  int64_t previous_release[2] = {INT64_MIN / 4, INT64_MIN / 4};
  int64_t received[32] = {};
  int64_t checked_frames = 0;
  int64_t errors = 0;

  // Launches are matched against the release of the same frame number. The
  // deques hold releases not yet seen on all 16 ports of the feed.
  int64_t release_base[2] = {0, 0};
  auto drain = [&] {
    for (const mdr::Launch& launch : model.take_launches()) {
      const int feed = launch.port % 2;
      const int64_t index = received[launch.port]++;
      const int64_t offset = index - release_base[feed];
      if (offset < 0 || offset >= static_cast<int64_t>(releases[feed].size())) {
        if (errors++ < 10) std::printf("port %d: launch %lld has no frame\n", launch.port, static_cast<long long>(index));
        continue;
      }
      if (launch.slot + comp[launch.port] != releases[feed][offset] || launch.bytes != wire[index % kinds]) {
        if (errors++ < 10)
          std::printf("port %d frame %lld: slot %lld + c %d, release %lld\n", launch.port,
                      static_cast<long long>(index), static_cast<long long>(launch.slot), comp[launch.port],
                      static_cast<long long>(releases[feed][offset]));
      }
      ++checked_frames;
    }
    for (int feed = 0; feed < 2; ++feed) {
      int64_t done = INT64_MAX;
      for (int port = feed; port < 32; port += 2) done = std::min(done, received[port]);
      while (release_base[feed] < done) {
        releases[feed].pop_front();
        ++release_base[feed];
      }
    }
  };

  const auto started = std::chrono::steady_clock::now();
  int64_t edges = 0;
  int64_t next_run = run_step;
  int64_t runs = 0;
  while (sources[0].edge <= sources[0].end() || sources[1].edge <= sources[1].end()) {
    Source& source = sources[0].time() <= sources[1].time() ? sources[0] : sources[1];
    const int64_t t = source.time();

    // Run the model every run_step slots and check its launches now and then
    const int64_t slot = slot_at(t);
    if (slot - 1 >= next_run) {
      model.run_until(slot - 1);
      if (++runs % 128 == 0) drain();
      next_run = slot - 1 + run_step;
    }
    while (write_index < writes.size() && writes[write_index].first <= t) {
      model.host_write(writes[write_index].first, writes[write_index].second.first,
                       writes[write_index].second.second);
      ++write_index;
    }

    // Byte on this edge: 7 x 0x55, 0xD5, 64 frame bytes, 12 idle
    uint8_t byte = 0;
    bool dv = false;
    const int64_t k = source.edge;
    if (k >= source.first) {
      const int64_t n = source.frame_of_edge(k);
      const int64_t position = (k - source.first) % 84;
      if (n < source.frames && position < 72) {
        byte = wire[n % kinds][position];
        dv = true;
        if (position == 71) {
          const int64_t end = slot_at(source.phase + (k + p::STAMP_LAG) * source.period) - p::STAMP_LAG;
          const int64_t release = std::max(end + hold, previous_release[source.feed] + 84);
          previous_release[source.feed] = release;
          releases[source.feed].push_back(release);
        }
      }
    }
    model.rx_edge(source.feed, t, byte, dv, false);
    ++source.edge;
    ++edges;
  }
  model.run_until(slot_at(std::max(sources[0].time(), sources[1].time())) + hold + 2000);
  drain();
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

  const int64_t expected = 32 * frames;
  std::printf("frames per feed %lld, rx edges %lld, launches checked %lld of %lld, errors %lld\n",
              static_cast<long long>(frames), static_cast<long long>(edges), static_cast<long long>(checked_frames),
              static_cast<long long>(expected), static_cast<long long>(errors));
  std::printf("late frames feed 0 %u feed 1 %u, max lateness %u %u\n",
              model.read_register(feed_reg(0, p::FEED_LATE)), model.read_register(feed_reg(1, p::FEED_LATE)),
              model.read_register(feed_reg(0, p::FEED_LATE_MAX)), model.read_register(feed_reg(1, p::FEED_LATE_MAX)));
  std::printf("%.2f s, %.1f ns per rx edge, %.1f M slots per second\n", seconds, 1e9 * seconds / edges,
              model.processed_slot() / seconds / 1e6);
  return (errors == 0 && checked_frames == expected) ? 0 : 1;
}
