// ============================================================================
// scenario.cpp
// Scenario file parser
// ============================================================================
//
// Scenario format
//
// One setting or action per line. A '#' starts a comment. Numbers may be
// decimal or 0x hex. Times carry a unit (fs, ps, ns, us, ms, s).
//
// Settings have no time field:
//   slot_bits N        slot counter width of the build to run (24 or 16)
//   seed N             seed for payloads, clock phases and random fields
//   spi_mhz F          SCK frequency, at most 25
//   mdio_delay TIME    PHY clock-to-output on MDIO (default 300ns)
//   drain TIME         quiet time after "end" before the register dump
//   timeout SECONDS    wall-clock limit of the run
//   compare_every N    slots between two model comparisons (default 256)
//   link_mid_frame N   at least N polled link changes must reach a port
//                      while it sends
//   no_dump            read only STATUS and every LAUNCH_ERRORS at the end
//   full               full-length scenario, never part of the CI set
//
// An action line starts with its time, then a verb and its arguments.
// The time is absolute ("12us"), relative to the previous action ("+2us"),
// or relative to the last power-on release, that is the start of slot 0
// ("por+100ns"). Actions run in file order and never before their time.
// Register accesses queue on the SPI host in order.
//
//   lock 0|1                          PLL LOCK level (power-on reset)
//   reset_n 0|1                       host RESET_N pin
//   write ADDR DATA [rstn_fall=BIT:OFFSET rstn_low=TIME] [force=1]
//                                     SPI write; RESET_N may fall at OFFSET
//                                     from SCK rising edge BIT (1..56);
//                                     force=1 lets CS_N fall while RESET_N
//                                     is low or less than 100 ns high
//   read ADDR [expect=VALUE] [count=N] [after_link=PORT:K] [after_take=D]
//                                     N reads back to back; every read is
//                                     also compared with the
//                                     model for its read slot, which
//                                     after_link places K slots after the
//                                     port's next polled link change
//   hold FEED SLOTS                   HOLD register write
//   port RANGE [enable=0|1] [feed=0|1|alt|half] [comp=N|A..B|rand|spread]
//              [link=mdio|up|down]    CONFIG and LINK_FORCE writes
//              [after_change=K]       CONFIG written so that the port sees it
//                                     K slots after its next load, as the
//                                     model predicts it
//              [after_link=PORT:K]    CONFIG written so that the port's rules
//                                     see it K slots after they see PORT's
//                                     next polled link change
//   stage RANGE [enable=0|1] [feed=0|1|alt|half] [comp=N|A..B|rand|spread]
//                                     STAGE writes, the fields given changing
//                                     the value staged or, with none, CONFIG
//   frames FEED count=N size=SPEC [gap=SPEC] [kind=KIND] [er_at=BYTE]
//               [cut_at=BYTE cut_for=TIME] [idle_er=1] [preamble=N]
//   ppm FEED VALUE [jitter=TIME]      receive clock offset from 125 MHz;
//                                     jitter puts the rising edges
//                                     alternately TIME early and late
//   clock FEED stop|start             stop after the next falling edge
//   phy BUS ADDR up|down              PHY link state seen in BMSR
//   mdio_read BUS PHY REG             host MDIO read, checked against the PHY
//   mdio_write BUS PHY REG DATA       host MDIO write
//   ecc FEED WORD BIT_A [BIT_B]       arm one ECC injection
//   inject_history PORT FEED INDEX BIT_A [BIT_B]
//                                     flip history codeword bits of symbol
//                                     INDEX of the feed's next frame at PORT
//   inject_ingress FEED INDEX BIT_A [BIT_B]
//                                     flip ingress FIFO word bits of symbol
//                                     INDEX of the feed's next frame
//   inject_desc FEED BIT_A [BIT_B]    flip bits of the feed's next descriptor
//   inject_tap PORT                   launch the port's next frame one slot late
//   after_take=D                      on ecc and inject_*: the write takes
//                                     effect D (1 or more) slots after its
//                                     unit takes the arm written before it;
//                                     on a read of ECC_, INGRESS_, DESC_ or
//                                     HISTORY_INJECT: the read slot is D
//                                     (0 to 8) slots after the take of the
//                                     armed value (see below)
//   clear_launch_error                write 1 to STATUS bit 3
//   snapshot [clear|only_clear]       SNAPSHOT write: 1 takes a snapshot,
//                                     clear also sets bit 1, only_clear
//                                     writes bit 1 alone
//   commit [clear|only_clear]         COMMIT write, as for snapshot; the
//                                     staged values become the CONFIG that
//                                     later port actions start from
//   snapshot_check [ports=RANGE]      read SNAPSHOT until the last snapshot
//                                     completes, then its window; at the end
//                                     the release counters are checked
//                                     against the pins and each port's
//                                     deltas against its feed's since the
//                                     previous check (RANGE, or every port
//                                     that stayed open on one feed); later
//                                     actions wait until its reads are done,
//                                     and their times are not moved
//   commit_check [ports=RANGE] [late=RANGE]
//                                     the ports of the last COMMIT taken end
//                                     their old feed and start their new one
//                                     at the same frames, judged at the pins;
//                                     a late port may do either one frame
//                                     after its peers, and one that ends one
//                                     frame late starts the first frame of
//                                     its new feed that leaves 13 slots or
//                                     more after that frame's last byte;
//                                     old-feed frames after a later direct
//                                     CONFIG write are not judged
//   commit_wait                       read COMMIT until the last COMMIT write
//                                     completes; a read that shows it in
//                                     progress from the completion bound on,
//                                     or shows a refused write, fails; later
//                                     actions wait as for snapshot_check
//   reads feeds|ports|all [count=N]   read the feed registers, the counters
//                                     and STATE of every port, or both, with
//                                     STATUS and the injection registers, N
//                                     times
//   dump                              read and compare every register
//   end                               stop the stimulus, drain and finish
//
// RANGE is "all", "even", "odd", a port, "A-B" or a comma list of these.
// A size SPEC is a comma list of items, each "N" or "A..B" (uniform random),
// optionally followed by "*R" to repeat it R times; the list is cycled.
// KIND is good, fcs, runt, oversize, rxer, badpre or cut.
//
// The writer, the ingress FIFO and the descriptor queue take an ECC_INJECT,
// INGRESS_INJECT or DESC_INJECT arm from a frame. With after_take, the next
// frame queued on the feed is held until the write's commit slot (or the
// read's read slot) is known,
// and then started in the receive cycle that makes its unit take the earlier
// arm D slots before. HISTORY_INJECT and TAP_INJECT are taken from the
// release of the feed's last frame ended at the pins, when its sof reaches
// the port input or by the port's first load after sending it, so the write
// (or read) is placed against that release, which must not be late. The load of a
// TAP_INJECT sees the register as it was CONFIG_SEEN_LAG slots earlier, and
// that slot counts as the take.
//
// ============================================================================

#include "scenario.h"

#include <cctype>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "tb_common.h"

namespace tb {

// ----------------------------------------------------------------------------
// Number and time fields
// ----------------------------------------------------------------------------
int64_t parse_int(const std::string& text, bool& ok) {
  ok = false;
  if (text.empty()) return 0;
  size_t used = 0;
  int64_t value = 0;
  try {
    value = std::stoll(text, &used, 0);
  } catch (...) {
    return 0;
  }
  ok = used == text.size();
  return value;
}

int64_t parse_time(const std::string& text, bool& ok) {
  ok = false;
  size_t split = 0;
  while (split < text.size() &&
         (std::isdigit(static_cast<unsigned char>(text[split])) || text[split] == '.' ||
          text[split] == '-' || text[split] == '+'))
    split++;
  if (split == 0) return 0;
  double number = 0;
  try {
    number = std::stod(text.substr(0, split));
  } catch (...) {
    return 0;
  }
  const std::string unit = text.substr(split);
  double scale = 0;
  if (unit == "fs") scale = 1;
  else if (unit == "ps") scale = PS;
  else if (unit == "ns") scale = NS;
  else if (unit == "us") scale = US;
  else if (unit == "ms") scale = MS;
  else if (unit == "s") scale = 1e15;
  else return 0;
  ok = true;
  return static_cast<int64_t>(std::llround(number * scale));
}

// ----------------------------------------------------------------------------
// Action fields
// ----------------------------------------------------------------------------
std::string Action::get(const std::string& key, const std::string& fallback) const {
  auto found = keys.find(key);
  return found == keys.end() ? fallback : found->second;
}

int64_t Action::get_int(const std::string& key, int64_t fallback) const {
  auto found = keys.find(key);
  if (found == keys.end()) return fallback;
  bool ok = false;
  int64_t value = parse_int(found->second, ok);
  if (!ok) throw std::runtime_error(where() + ": bad number in " + key + "=" + found->second);
  return value;
}

int64_t Action::get_time(const std::string& key, int64_t fallback) const {
  auto found = keys.find(key);
  if (found == keys.end()) return fallback;
  bool ok = false;
  int64_t value = parse_time(found->second, ok);
  if (!ok) throw std::runtime_error(where() + ": bad time in " + key + "=" + found->second);
  return value;
}

int64_t Action::word_int(size_t index) const {
  if (index >= words.size()) throw std::runtime_error(where() + ": missing argument");
  bool ok = false;
  int64_t value = parse_int(words[index], ok);
  if (!ok) throw std::runtime_error(where() + ": bad number " + words[index]);
  return value;
}

std::string Action::where() const { return "line " + std::to_string(line) + " (" + verb + ")"; }

// ----------------------------------------------------------------------------
// File
// ----------------------------------------------------------------------------
static bool is_time_field(const std::string& word) {
  if (word.rfind("por", 0) == 0) return true;
  if (word.empty()) return false;
  char first = word[0];
  return std::isdigit(static_cast<unsigned char>(first)) || first == '+';
}

bool load_scenario(const std::string& path, Scenario& scenario, std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot open scenario " + path;
    return false;
  }
  scenario.path = path;
  size_t slash = path.find_last_of('/');
  std::string base = slash == std::string::npos ? path : path.substr(slash + 1);
  scenario.name = base.substr(0, base.find('.'));
  scenario.mdio_delay = 300 * NS;
  scenario.drain = 20 * US;

  TimeBase last_base = TimeBase::ABSOLUTE;
  int64_t last_offset = 0;
  std::string text;
  int line_number = 0;
  static const char* const verbs[] = {"lock", "reset_n", "write", "read", "hold", "port", "stage",
                                      "frames", "ppm", "clock", "phy", "mdio_read",
                                      "mdio_write", "ecc", "inject_history", "inject_ingress",
                                      "inject_desc", "inject_tap", "clear_launch_error", "snapshot", "commit", "reads",
                                      "snapshot_check", "commit_check", "commit_wait", "dump", "end"};
  try {
    while (std::getline(in, text)) {
      line_number++;
      size_t hash = text.find('#');
      if (hash != std::string::npos) text.resize(hash);
      std::istringstream fields(text);
      std::vector<std::string> words;
      std::string word;
      while (fields >> word) words.push_back(word);
      if (words.empty()) continue;

      // Settings
      const std::string& head = words[0];
      bool ok = true;
      if (!is_time_field(head)) {
        auto value = [&](size_t i) -> std::string {
          if (i >= words.size()) throw std::runtime_error("line " + std::to_string(line_number) + ": " + head + " needs a value");
          return words[i];
        };
        if (head == "slot_bits") scenario.slot_bits = static_cast<int>(parse_int(value(1), ok));
        else if (head == "seed") scenario.seed = static_cast<uint64_t>(parse_int(value(1), ok));
        else if (head == "spi_mhz") scenario.spi_mhz = std::stod(value(1));
        else if (head == "mdio_delay") scenario.mdio_delay = parse_time(value(1), ok);
        else if (head == "drain") scenario.drain = parse_time(value(1), ok);
        else if (head == "timeout") scenario.timeout_seconds = std::stod(value(1));
        else if (head == "compare_every") scenario.compare_every = parse_int(value(1), ok);
        else if (head == "link_mid_frame") scenario.link_mid_frame = static_cast<int>(parse_int(value(1), ok));
        else if (head == "no_dump") scenario.dump = false;
        else if (head == "full") scenario.full = true;
        else {
          error = path + ":" + std::to_string(line_number) + ": unknown setting " + head;
          return false;
        }
        if (!ok) {
          error = path + ":" + std::to_string(line_number) + ": bad value for " + head;
          return false;
        }
        continue;
      }

      // Time field
      Action action;
      action.line = line_number;
      std::string stamp = head;
      if (stamp[0] == '+') {
        action.base = last_base;
        action.offset = last_offset + parse_time(stamp.substr(1), ok);
      } else if (stamp.rfind("por", 0) == 0) {
        action.base = TimeBase::POWER_ON;
        action.offset = stamp.size() == 3 ? 0 : parse_time(stamp.substr(3), ok);
      } else {
        action.base = TimeBase::ABSOLUTE;
        action.offset = parse_time(stamp, ok);
      }
      if (!ok || words.size() < 2) {
        error = path + ":" + std::to_string(line_number) + ": bad time or missing action";
        return false;
      }
      last_base = action.base;
      last_offset = action.offset;

      // Verb and arguments
      action.verb = words[1];
      bool known = false;
      for (const char* verb : verbs) known |= action.verb == verb;
      if (!known) {
        error = path + ":" + std::to_string(line_number) + ": unknown action " + action.verb;
        return false;
      }
      for (size_t i = 2; i < words.size(); i++) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos) action.words.push_back(words[i]);
        else action.keys[words[i].substr(0, equals)] = words[i].substr(equals + 1);
      }
      scenario.actions.push_back(action);
    }
  } catch (const std::exception& problem) {
    error = path + ": " + problem.what();
    return false;
  }

  if (scenario.slot_bits != 24 && scenario.slot_bits != 16) {
    error = path + ": slot_bits must be 24 or 16";
    return false;
  }
  if (scenario.spi_mhz <= 0 || scenario.spi_mhz > 25.0) {
    error = path + ": spi_mhz must be in (0, 25]";
    return false;
  }
  bool has_end = false;
  for (const Action& action : scenario.actions) has_end |= action.verb == "end";
  if (!has_end) {
    error = path + ": no end action";
    return false;
  }
  return true;
}

}  // namespace tb
