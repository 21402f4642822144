// ============================================================================
// tb_common.cpp
// CRC, check tally and text utilities
// ============================================================================

#include "tb_common.h"

#include <cinttypes>

namespace tb {

Checks checks;

// ----------------------------------------------------------------------------
// CRC-32
// ----------------------------------------------------------------------------
uint32_t crc32_update(uint32_t crc, uint8_t byte) {
  crc ^= byte;
  for (int i = 0; i < 8; i++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  return crc;
}

uint32_t frame_fcs(const uint8_t* bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; i++) crc = crc32_update(crc, bytes[i]);
  return ~crc;
}

// ----------------------------------------------------------------------------
// Check tally
// ----------------------------------------------------------------------------
void Checks::pass(const std::string& group, int64_t count) {
  groups_[group].passed += count;
  passed_ += count;
}

void Checks::fail(const std::string& group, const std::string& detail) {
  Group& entry = groups_[group];
  entry.failed++;
  failed_++;
  if (entry.first.size() < KEEP) {
    entry.first.push_back(detail);
    std::printf("FAIL %s: %s\n", group.c_str(), detail.c_str());
    std::fflush(stdout);
  }
}

void Checks::note(const std::string& text) {
  std::printf("note: %s\n", text.c_str());
  std::fflush(stdout);
}

void Checks::skip(const std::string& group, const std::string& reason) {
  Group& entry = groups_[group];
  if (entry.skipped.empty()) entry.skipped = reason;
}

void Checks::summary() const {
  std::printf("%-22s %10s %10s\n", "check group", "passed", "failed");
  for (const auto& item : groups_) {
    std::printf("%-22s %10" PRId64 " %10" PRId64 "%s%s\n", item.first.c_str(), item.second.passed,
                item.second.failed, item.second.skipped.empty() ? "" : "   skipped: ",
                item.second.skipped.c_str());
  }
}

// ----------------------------------------------------------------------------
// Text
// ----------------------------------------------------------------------------
std::string hex(uint64_t value, int digits) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%0*" PRIx64, digits, value);
  return text;
}

std::string time_text(int64_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "%.6f us", static_cast<double>(t) / US);
  return text;
}

}  // namespace tb
