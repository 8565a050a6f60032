// Testbench logging, CRCs and body fields

#include <cstdarg>
#include <cstdio>

#include "tb.hpp"

namespace tb {

double g_now = 0;
Testbench *g_tb = nullptr;
uint64_t g_checks_passed = 0, g_checks_failed = 0, g_errors_printed = 0;

static void vprint(const char *tag, const char *fmt, va_list ap) {
  printf("[%10.3f us] %s", g_now / 1000.0, tag);
  vprintf(fmt, ap);
  printf("\n");
  fflush(stdout);
}

void info(const char *fmt, ...) {
  va_list ap;
  va_start(ap, fmt);
  vprint("", fmt, ap);
  va_end(ap);
}

// Print the first errors of a run in full, then only count them
void error(const char *fmt, ...) {
  g_checks_failed++;
  if (++g_errors_printed > 40) return;
  va_list ap;
  va_start(ap, fmt);
  vprint("ERROR ", fmt, ap);
  va_end(ap);
}

void fail_check(const char *fmt, ...) {
  g_checks_failed++;
  va_list ap;
  va_start(ap, fmt);
  vprint("FAIL ", fmt, ap);
  va_end(ap);
}

void pass_check(const char *fmt, ...) {
  g_checks_passed++;
  va_list ap;
  va_start(ap, fmt);
  vprint("PASS ", fmt, ap);
  va_end(ap);
}

uint16_t crc16(const uint8_t *data, int n) {
  uint16_t c = 0xFFFF;
  for (int i = 0; i < n; i++) {
    c ^= uint16_t(data[i]) << 8;
    for (int k = 0; k < 8; k++) c = (c & 0x8000) ? uint16_t((c << 1) ^ 0x1021) : uint16_t(c << 1);
  }
  return c;
}

uint32_t crc32_eth(const uint8_t *data, int n) {
  uint32_t c = 0xFFFFFFFFu;
  for (int i = 0; i < n; i++) {
    c ^= data[i];
    for (int k = 0; k < 8; k++) c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
  }
  return ~c;
}

uint64_t Body::get(int lsb, int width) const {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int p = lsb + i;
    if ((b[p >> 3] >> (p & 7)) & 1) v |= uint64_t(1) << i;
  }
  return v;
}

void Body::put(int lsb, int width, uint64_t v) {
  for (int i = 0; i < width; i++) {
    int p = lsb + i;
    if ((v >> i) & 1) b[p >> 3] |= uint8_t(1 << (p & 7));
    else b[p >> 3] &= uint8_t(~(1 << (p & 7)));
  }
}

std::array<uint8_t, kFrameBytes> Frame::bytes() const {
  std::array<uint8_t, kFrameBytes> f{};
  f[0] = kSync;
  f[1] = type;
  for (int k = 0; k < 32; k++) f[2 + k] = body.b[k];
  uint16_t c = crc16(&f[1], 33);
  f[34] = uint8_t(c >> 8);
  f[35] = uint8_t(c);
  return f;
}

bool CaseConfig::allowed(const std::string &w) const {
  for (auto &a : allow)
    if (a == w) return true;
  return false;
}

}  // namespace tb
