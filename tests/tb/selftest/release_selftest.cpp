// ============================================================================
// release_selftest.cpp
// Snapshot and commit checks on hand-built launches
// ============================================================================

#include <cstdio>
#include <functional>
#include <map>
#include <string>

#include "release_checks.h"

using namespace tb;

namespace {

constexpr int64_t STREAM_DELAY = 255 + PIPE_K;
constexpr int64_t FRAME_SLOTS = 8 + 64 + 12;
constexpr int FRAMES = 40;
constexpr int64_t FIRST_SOF = 10000;

int cases_run = 0;
int cases_failed = 0;

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Feed 0 sends 64-byte frames at line rate from stream slot 10,000, and every
// port of the bench sends each one at its own compensation
struct Setup {
  Scoreboard board;
  std::map<uint16_t, uint32_t> window;
  ReleaseChecks release{board, 24};
  int64_t read_slot = 0;

  Setup() {
    board.reset(1, 24, "");
    release.power_on(0);
    release.set_reader([this](uint16_t address, int, ReadDone done) {
      auto found = window.find(address);
      done(found == window.end() ? 0 : found->second, true, read_slot);
    });
    for (int n = 0; n < FRAMES; n++) {
      FrameRecord record;
      record.seq = static_cast<uint32_t>(n);
      record.length = 64;
      record.t_first = 1000 * NS + n * FRAME_SLOTS * TX_PERIOD;
      record.t_stamp = record.t_first;
      record.candidates.push_back(FIRST_SOF + n * FRAME_SLOTS + STREAM_DELAY);
      board.add_frame(0, record);
    }
  }

  void open(int port, int64_t slot, int comp) {
    board.force_write(slot - CONFIG_SEEN_LAG, port, 2);
    board.port_write(slot - CONFIG_SEEN_LAG, port, 1u | (static_cast<uint32_t>(comp) << 8));
  }

  void send(int port, int frame, int comp, int feed = 0) {
    Launch launch;
    launch.port = port;
    launch.slot = board.frame(feed, frame).candidates.front() - comp;
    launch.bytes.assign(8, 0x55);
    std::vector<uint8_t> bytes = board.frame_bytes(feed, board.frame(feed, frame));
    launch.bytes.insert(launch.bytes.end(), bytes.begin(), bytes.end());
    release.launch(launch);
  }

  // Window of a snapshot whose request takes effect in slot S, every port
  // having counted the frames before the flip
  void snapshot(int64_t request, int frames_before, const std::map<int, int>& sent, const std::string& ports,
                int octets_wrong = 0) {
    release.host_write(request, reg::SNAPSHOT, 1);
    window.clear();
    window[reg::SNAPSHOT] = 0;
    window[reg::SNAPSHOT_SLOT] = static_cast<uint32_t>(request);
    window[reg::SNAPSHOT_LOW + reg::feed(0, reg::RELEASED)] = static_cast<uint32_t>(frames_before);
    window[reg::SNAPSHOT_LOW + reg::feed(0, reg::OCTETS_RELEASED)] = static_cast<uint32_t>(64 * frames_before);
    for (const auto& item : sent) {
      window[reg::SNAPSHOT_LOW + reg::port(item.first, reg::SENT)] = static_cast<uint32_t>(item.second);
      window[reg::SNAPSHOT_LOW + reg::octets(item.first)] = static_cast<uint32_t>(64 * item.second);
    }
    window[reg::SNAPSHOT_LOW + reg::octets(0)] += static_cast<uint32_t>(octets_wrong);
    read_slot = request + 600;
    Action action;
    action.verb = "snapshot_check";
    if (!ports.empty()) action.keys["ports"] = ports;
    release.action(action, request);
  }
};

void expect(const char* name, int64_t failed_before, bool should_fail) {
  const bool failed = checks.failed() > failed_before;
  cases_run++;
  if (failed == should_fail) {
    std::printf("case %s: %s as expected\n", name, should_fail ? "fails" : "passes");
    return;
  }
  cases_failed++;
  std::printf("CASE %s: %s, expected to %s\n", name, failed ? "fails" : "passes", should_fail ? "fail" : "pass");
}

// ----------------------------------------------------------------------------
// Snapshot cases
// ----------------------------------------------------------------------------
// Requests in slots 10,100 and 11,010 flip feed 0 at the ends of frames 1
// and 12 (stream slots 10,156 and 11,080), so 2 and then 13 frames count
// before each flip.
void snapshot_case(const char* name, int released_second, int sent_second, int octets_wrong, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  setup.open(0, 5000, 0);
  setup.open(1, 5000, 200);
  for (int n = 0; n < FRAMES; n++) {
    setup.send(0, n, 0);
    setup.send(1, n, 200);
  }
  setup.snapshot(10100, 2, {{0, 2}, {1, 2}}, "0-1");
  setup.snapshot(11010, released_second, {{0, sent_second}, {1, released_second}}, "0-1", octets_wrong);
  setup.release.finish();
  expect(name, before, should_fail);
}

// Port 1 is closed from slot 10,500 to 10,800 and misses frames 3 to 6. It
// is left out unless the scenario declares it.
void closed_case(const char* name, const std::string& ports, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  setup.open(0, 5000, 0);
  setup.open(1, 5000, 0);
  setup.board.port_write(10500 - CONFIG_SEEN_LAG, 1, 0);
  setup.board.port_write(10800 - CONFIG_SEEN_LAG, 1, 1);
  for (int n = 0; n < FRAMES; n++) {
    setup.send(0, n, 0);
    if (n < 3 || n > 6) setup.send(1, n, 0);
  }
  setup.snapshot(10100, 2, {{0, 2}, {1, 2}}, ports);
  setup.snapshot(11010, 13, {{0, 13}, {1, 9}}, ports);
  setup.release.finish();
  expect(name, before, should_fail);
}

// ----------------------------------------------------------------------------
// Commit cases
// ----------------------------------------------------------------------------
// Stages `value` on ports 0 and 1, commits in slot 9,600 and judges both in
// slot 20,000
void commit_and_judge(Setup& setup, uint32_t value, const std::string& late,
                      const std::function<void()>& send) {
  setup.release.host_write(9000, reg::stage(0), value);
  setup.release.host_write(9300, reg::stage(1), value);
  setup.release.host_write(9600, reg::COMMIT, 1);
  send();
  for (int64_t slot = 9600; slot < 20000; slot += 100) setup.release.slot(slot);
  Action action;
  action.verb = "commit_check";
  action.keys["ports"] = "0-1";
  if (!late.empty()) action.keys["late"] = late;
  setup.release.action(action, 20000);
}

// Ports 0 and 1 are disabled on feed 0 at c = 0 and 255, and one commit
// enables both at c = 0, so both must start the same frame
void commit_case(const char* name, int first_port_1, const std::string& late, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  setup.board.force_write(100, 0, 2);
  setup.board.force_write(100, 1, 2);
  setup.release.host_write(100, reg::port(1, reg::CONFIG), 0xFF00);
  commit_and_judge(setup, 1, late, [&] {
    for (int n = 8; n < FRAMES; n++) setup.send(0, n, 0);
    for (int n = first_port_1; n < FRAMES; n++) setup.send(1, n, 0);
  });
  expect(name, before, should_fail);
}

// Ports 0 and 1 on feed 0 are disabled by one commit in slot 9,600 and both
// end with frame 5. Port 1 sends again from frame `resume`, which is judged
// only before a direct CONFIG write after the bound (write 0: none) is seen.
// Frame 36 leaves in slot 13,293, after the bound (13,212) and before a write
// of slot 13,300 is seen.
void commit_resume_case(const char* name, int resume, int64_t write, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  for (int port = 0; port < 2; ++port) {
    setup.board.force_write(100, port, 2);
    setup.release.host_write(100, reg::port(port, reg::CONFIG), 1);
  }
  commit_and_judge(setup, 0, "", [&] {
    if (write > 0) setup.release.host_write(write, reg::port(1, reg::CONFIG), 1);
    for (int n = 0; n <= 5; n++) {
      setup.send(0, n, 0);
      setup.send(1, n, 0);
    }
    for (int n = resume; n < FRAMES; n++) setup.send(1, n, 0);
  });
  expect(name, before, should_fail);
}

// Ports 0 and 1 on feed 1, which sends 900-byte frames 1,000 slots apart,
// are remapped to feed 0 at c = 0 by one commit in slot 9,600. Port 0 ends
// with feed 1 frame 1 and starts feed 0 frame 26. Late port 1 may also send
// feed 1 frame 2 (`extra`), whose last byte leaves in 13,176. The first feed
// 0 frame that it can then start is frame 35 (13,209), since frame 34 leaves
// in 13,125.
void commit_extra_case(const char* name, bool extra, int first, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  for (int n = 0; n < 4; n++) {
    FrameRecord record;
    record.seq = static_cast<uint32_t>(n);
    record.length = 900;
    record.t_first = 1000 * NS + n * 1000 * TX_PERIOD;
    record.t_stamp = record.t_first;
    record.candidates.push_back(FIRST_SOF + n * 1000 + STREAM_DELAY);
    setup.board.add_frame(1, record);
  }
  for (int port = 0; port < 2; ++port) {
    setup.board.force_write(100, port, 2);
    setup.release.host_write(100, reg::port(port, reg::CONFIG), 3);
  }
  commit_and_judge(setup, 1, "1", [&] {
    for (int n = 0; n <= 1; n++) {
      setup.send(0, n, 0, 1);
      setup.send(1, n, 0, 1);
    }
    if (extra) setup.send(1, 2, 0, 1);
    for (int n = 26; n < FRAMES; n++) setup.send(0, n, 0);
    for (int n = first; n < FRAMES; n++) setup.send(1, n, 0);
  });
  expect(name, before, should_fail);
}

// COMMIT reads busy until slot complete and 0 from there, one read every
// 330 slots after a request in slot 9,600
void wait_case(const char* name, uint32_t busy, int64_t complete, bool should_fail) {
  const int64_t before = checks.failed();
  Setup setup;
  int64_t read_slot = 9600;
  setup.release.set_reader([&read_slot, busy, complete](uint16_t, int, ReadDone done) {
    read_slot += 330;
    done(read_slot < complete ? busy : 0, true, read_slot);
  });
  setup.release.host_write(9600, reg::COMMIT, 1);
  Action action;
  action.verb = "commit_wait";
  setup.release.action(action, 9600);
  setup.release.finish();
  expect(name, before, should_fail);
}

}  // namespace

int main() {
  snapshot_case("snapshot-good", 13, 13, 0, false);
  snapshot_case("snapshot-window-zero", 0, 0, 0, true);
  snapshot_case("snapshot-released-late", 12, 12, 0, true);
  snapshot_case("snapshot-port-frames-short", 13, 12, 64, true);
  snapshot_case("snapshot-port-octets-short", 13, 13, -64, true);
  closed_case("snapshot-closed-port", "", false);
  closed_case("snapshot-closed-port-declared", "0-1", true);
  commit_case("commit-good", 8, "", false);
  commit_case("commit-port-late", 9, "", true);
  commit_case("commit-port-early", 5, "", true);
  commit_case("commit-port-late-allowed", 9, "1", false);
  commit_case("commit-port-two-late", 10, "1", true);
  commit_resume_case("commit-rewritten", 37, 13300, false);
  commit_resume_case("commit-still-sends", 37, 0, true);
  commit_resume_case("commit-sends-before-rewrite", 36, 13300, true);
  commit_extra_case("commit-after-extra-frame", true, 35, false);
  commit_extra_case("commit-after-extra-frame-skips", true, 36, true);
  commit_extra_case("commit-after-extra-frame-early", true, 34, true);
  commit_extra_case("commit-late-without-extra-frame", false, 35, true);
  wait_case("commit-wait-good", 1, 9600 + 3000, false);
  wait_case("commit-wait-hung", 1, INT64_MAX, true);
  wait_case("commit-wait-late", 1, 9600 + COMPLETION_BOUND + 400, true);
  wait_case("commit-wait-refused", 3, 9600 + 3000, true);
  std::printf("%d of %d release check cases as expected\n", cases_run - cases_failed, cases_run);
  return cases_failed == 0 ? 0 : 1;
}
