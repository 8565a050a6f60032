// Reference model unit tests

#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "../lipper_model.hpp"

using namespace lipper;

namespace {

int g_checks_failed = 0;

#define EXPECT(cond)                                                          \
  do {                                                                        \
    if (!(cond)) {                                                            \
      printf("    check failed at line %d: %s\n", __LINE__, #cond);           \
      g_checks_failed++;                                                      \
    }                                                                         \
  } while (0)

#define EXPECT_EQ(a, b)                                                       \
  do {                                                                        \
    long long va = (long long)(a), vb = (long long)(b);                       \
    if (va != vb) {                                                           \
      printf("    check failed at line %d: %s = %lld (0x%llx), expected %lld (0x%llx)\n", \
             __LINE__, #a, va, (unsigned long long)va, vb, (unsigned long long)vb); \
      g_checks_failed++;                                                      \
    }                                                                         \
  } while (0)

struct Test {
  const char *name;
  std::function<void()> body;
};
std::vector<Test> &tests() {
  static std::vector<Test> t;
  return t;
}
struct Register {
  Register(const char *n, std::function<void()> f) { tests().push_back({n, f}); }
};
#define TEST(name)                      \
  static void name();                   \
  static Register reg_##name(#name, name); \
  static void name()

Header recipient(int handle, int size_code, int ws) {
  Header h;
  h.handle = handle;
  h.aid = 0x123;
  h.tid = 5;
  h.role = 0;
  h.size_code = size_code;
  h.link_mask = 1;
  h.win_start = ws;
  return h;
}

Header originator(int handle, int size_code, int ws, int limit) {
  Header h = recipient(handle, size_code, ws);
  h.role = 1;
  h.retry_limit = limit;
  return h;
}

RecipientRecord rrec(int handle, int base, uint64_t bits) {
  RecipientRecord r;
  r.handle = handle;
  r.aid = 0x123;
  r.tid = 5;
  r.base_sn = base;
  r.bitmap = bits;
  return r;
}

OriginatorRecord orec(int handle, int base, uint64_t acked, uint64_t attempted) {
  OriginatorRecord r;
  r.handle = handle;
  r.aid = 0x123;
  r.tid = 5;
  r.base_sn = base;
  r.acked = acked;
  r.attempted = attempted;
  return r;
}

// Record with exactly one SN set
RecipientRecord rsn(int handle, int sn) { return rrec(handle, sn & ~63, uint64_t(1) << (sn & 63)); }

int count_in_window(const Window &w) {
  int n = 0;
  for (int k = 0; k < w.hdr.size(); k++) n += w.recip_bit(sn_add(w.hdr.win_start, k));
  return n;
}

uint64_t bit(int i) { return uint64_t(1) << i; }
uint64_t bits(int lo, int hi) {
  uint64_t m = 0;
  for (int i = lo; i <= hi; i++) m |= bit(i);
  return m;
}

}  // namespace

// ECC values worked by hand from the position rule
TEST(ecc_hand_values) {
  EXPECT_EQ(ecc_check(0), 0x00);
  EXPECT_EQ(ecc_check(bit(0)), 0x83);    // position 3
  EXPECT_EQ(ecc_check(bit(1)), 0x85);    // position 5
  EXPECT_EQ(ecc_check(bit(2)), 0x86);    // position 6
  EXPECT_EQ(ecc_check(bit(3)), 0x07);    // position 7, overall parity 0
  EXPECT_EQ(ecc_check(bit(4)), 0x89);    // position 9
  EXPECT_EQ(ecc_check(bit(63)), 0xC7);   // position 71
  EXPECT_EQ(ecc_check(bit(0) | bit(1)), 0x06);
}

TEST(ecc_single_and_double_errors) {
  std::mt19937_64 rng(7);
  for (int n = 0; n < 200; n++) {
    uint64_t d = rng();
    uint8_t c = ecc_check(d);
    for (int e = 0; e < 72; e++) {
      uint64_t dd = d;
      uint8_t cc = c;
      if (e < 64) dd ^= bit(e); else cc ^= uint8_t(1 << (e - 64));
      EXPECT_EQ(ecc_correct(dd, cc), 1);
      EXPECT(dd == d && cc == c);
    }
    uint64_t dd = d ^ bit(n % 64) ^ bit((n + 17) % 64);
    uint8_t cc = c;
    EXPECT_EQ(ecc_correct(dd, cc), 2);
  }
  uint64_t d = 0x0123456789abcdefULL;
  uint8_t c = ecc_check(d);
  EXPECT_EQ(ecc_correct(d, c), 0);
}

TEST(row0_layout) {
  Window w;
  Header h = originator(0x1ABC, 2, 0x7FF, 4);
  h.link_mask = 0xA;
  w.open(h);
  Row r = w.row0();
  EXPECT_EQ(r.w[0], 0x07FF0A4551231ABCULL);
  EXPECT_EQ(r.w[1], 0x00404040400107FEULL);  // zero-from 64 in all four
  EXPECT_EQ(r.w[2], 0);
  EXPECT_EQ(r.w[3], 0);
  EXPECT(header_from_row0(r) == w.hdr);
}

TEST(row_image_and_slot_layout) {
  Table t;
  t.open(recipient(9, 4, 0));
  t.apply(0, rrec(9, 0, bit(0)));
  RowImage im = t.win[9].image(1);
  EXPECT_EQ(im[0], 1);
  for (int k = 1; k < 8; k++) EXPECT_EQ(im[k], 0);
  EXPECT_EQ(im[8], 0x00000083);
  auto slot = t.slot_image(9);
  EXPECT_EQ(slot[9], 1);
  EXPECT_EQ(slot[17], 0x00000083);
  // Row 0: handle 9, aid 0x123, tid 5, size code 4, mask 1, ws 0, hsn 0, open
  EXPECT_EQ(slot[0], 0x51230009u);
  EXPECT_EQ(slot[1], 0x00000108u);
  EXPECT_EQ(slot[2], 0x40010000u);
  EXPECT_EQ(slot[3], 0x00404040u);
  Row back;
  int ecc;
  EXPECT(row_from_image(im, back, ecc));
  EXPECT_EQ(ecc, 0);
}

TEST(count_slots) {
  int row, lsb;
  Window::count_slot(0, row, lsb);
  EXPECT(row == 4 && lsb == 0);
  Window::count_slot(63, row, lsb);
  EXPECT(row == 4 && lsb == 189);
  Window::count_slot(64, row, lsb);
  EXPECT(row == 5 && lsb == 0);
  Window::count_slot(200, row, lsb);
  EXPECT(row == 7 && lsb == 24);
  Window::count_slot(255, row, lsb);
  EXPECT(row == 7 && lsb == 189);
  // Count of SN 5 set to 6 shows at row 4 bits [17:15]
  Window w;
  w.open(originator(1, 2, 0, 3));
  w.set_orig_count(5, 6);
  EXPECT_EQ(w.rows[4].w[0], uint64_t(6) << 15);
  EXPECT_EQ(w.rows[5].w[0] | w.rows[6].w[0] | w.rows[7].w[0], 0);
}

TEST(recipient_basic) {
  Table t;
  t.open(recipient(1, 0, 0));
  Outcome o = t.apply(0, rrec(1, 0, 0b101));
  EXPECT_EQ(o.status, kDone);
  const Window &w = t.win[1];
  EXPECT_EQ(w.hdr.win_start, 0);
  EXPECT_EQ(w.hdr.high_sn, 2);
  EXPECT_EQ(w.rows[1].w[0], 0b101);
  BaStation b = t.ba(1, 0);
  EXPECT_EQ(b.status, kBaOk);
  EXPECT_EQ(b.ssn, 0);
  EXPECT_EQ(b.bitmap[0], 0b101);
  EXPECT_EQ(t.counters[CR_RECORDS], 1);
  // A later record behind the high-water SN leaves it
  t.apply(0, rrec(1, 0, bit(20)));
  t.apply(0, rrec(1, 0, bit(7)));
  EXPECT_EQ(t.win[1].hdr.high_sn, 20);
}

// The case of the design review: an old bit must not survive a jump
TEST(recipient_jump_clears_row1) {
  Table t;
  t.open(recipient(2, 4, 200));
  t.apply(0, rsn(2, 200));
  EXPECT(t.win[2].recip_bit(200));
  t.apply(0, rsn(2, 1280));
  const Window &w = t.win[2];
  EXPECT_EQ(w.hdr.win_start, 257);
  EXPECT_EQ(w.hdr.high_sn, 1280);
  EXPECT(!w.rows[1].bit(200));
  EXPECT(w.rows[1].bit(0) == false);
  EXPECT(w.rows[2].bit(0));   // SN 1280 is position 256
  BaStation b = t.ba(2, 4);
  EXPECT_EQ(b.ssn, 257);
  EXPECT_EQ(b.bitmap[15], bit(63));
  for (int k = 0; k < 15; k++) EXPECT_EQ(b.bitmap[k], 0);
}

// Jumps of a full 1024 window, every position set first
TEST(recipient_jumps_size_1024) {
  struct Case { int jump, ws, set; };
  const Case cases[] = {
      {1, 129, 1024}, {63, 191, 962}, {64, 192, 961}, {255, 383, 770},
      {256, 384, 769}, {1023, 1151, 2}, {1024, 1152, 1},
  };
  for (const Case &c : cases) {
    Table t;
    t.open(recipient(3, 4, 128));
    for (int b = 128; b < 128 + 1024; b += 64) t.apply(0, rrec(3, b, ~uint64_t(0)));
    EXPECT_EQ(count_in_window(t.win[3]), 1024);
    int target = sn_add(128 + 1023, c.jump);
    Outcome o = t.apply(0, rsn(3, target));
    EXPECT_EQ(o.jump, c.jump);
    EXPECT_EQ(t.win[3].hdr.win_start, c.ws);
    EXPECT_EQ(t.win[3].hdr.high_sn, target);
    EXPECT_EQ(count_in_window(t.win[3]), c.set);
  }
}

// Jumps of a 64 window, all 1024 positions preset so that clears show. The
// last case is the farthest SN a record may carry, 2047 ahead of WinStart.
TEST(recipient_jumps_size_64) {
  struct Case { int jump, ws, set; };
  const Case cases[] = {
      {1, 129, 64}, {63, 191, 2}, {64, 192, 1}, {255, 383, 1},
      {256, 384, 1}, {1023, 1151, 1}, {1024, 1152, 1}, {1984, 2112, 1},
  };
  for (const Case &c : cases) {
    Table t;
    t.open(recipient(4, 0, 128));
    for (int r = 1; r <= 4; r++) t.win[4].rows[r].w = {~0ULL, ~0ULL, ~0ULL, ~0ULL};
    int target = sn_add(128 + 63, c.jump);
    Outcome o = t.apply(0, rsn(4, target));
    EXPECT_EQ(o.jump, c.jump);
    EXPECT_EQ(t.win[4].hdr.win_start, c.ws);
    EXPECT_EQ(count_in_window(t.win[4]), c.set);
    // Positions outside the window keep their old contents
    EXPECT(t.win[4].recip_bit(sn_add(c.ws, -1)));
    EXPECT(t.win[4].recip_bit(sn_add(c.ws, 64)));
  }
}

// An SN 2047 ahead of WinStart is accepted, 2048 ahead is stale
TEST(recipient_farthest_sn) {
  Table t;
  t.open(recipient(11, 4, 128));
  Outcome o = t.apply(0, rsn(11, 128 + 2048));
  EXPECT_EQ(o.status, kStale);
  EXPECT_EQ(t.win[11].hdr.win_start, 128);
  o = t.apply(0, rsn(11, 128 + 2047));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(o.jump, 1024);
  EXPECT_EQ(t.win[11].hdr.win_start, 1152);
  t.open(recipient(12, 2, 4000));
  o = t.apply(0, rsn(12, sn_add(4000, 2047)));
  EXPECT_EQ(o.jump, 1792);
  EXPECT_EQ(t.win[12].hdr.win_start, 1696);
}

TEST(recipient_jump_size_256_partial_rows) {
  Table t;
  t.open(recipient(5, 2, 960));
  for (int r = 1; r <= 4; r++) t.win[5].rows[r].w = {~0ULL, ~0ULL, ~0ULL, ~0ULL};
  // Window 960..1215 moves by 100 to 1060..1315, SNs 1216..1315 enter
  t.apply(0, rsn(5, 1315));
  const Window &w = t.win[5];
  EXPECT_EQ(w.hdr.win_start, 1060);
  for (int s = 1216; s < 1315; s++) EXPECT(!w.recip_bit(s));
  EXPECT(w.recip_bit(1315));
  EXPECT(w.recip_bit(1215));
  EXPECT_EQ(count_in_window(w), 157);
  // 1216 is position 192 of row 1, 1315 is position 291 of row 2
  EXPECT_EQ(w.rows[1].w[3], 0);
  EXPECT_EQ(w.rows[2].w[0], bit(35) | ~bits(0, 35));
}

TEST(recipient_sn_wrap) {
  Table t;
  t.open(recipient(6, 0, 4064));
  t.apply(0, rrec(6, 4032, bits(32, 63)));
  EXPECT_EQ(t.win[6].hdr.high_sn, 4095);
  EXPECT_EQ(count_in_window(t.win[6]), 32);
  // SN 0 is inside, SN 40 is 72 ahead of WinStart
  t.apply(0, rrec(6, 0, bit(0) | bit(40)));
  const Window &w = t.win[6];
  EXPECT_EQ(w.hdr.win_start, 4073);
  EXPECT_EQ(w.hdr.high_sn, 40);
  BaStation b = t.ba(6, 0);
  EXPECT_EQ(b.ssn, 4073);
  // SNs 4073..4095 are bits 0..22, SN 0 is bit 23, SN 40 is bit 63
  EXPECT_EQ(b.bitmap[0], bits(0, 22) | bit(23) | bit(63));
}

// Steady advance by 64 across the wrap
TEST(recipient_wrap_steady) {
  Table t;
  t.open(recipient(7, 2, 4032));
  for (int k = 0; k < 100; k++) {
    Outcome o = t.apply(0, rrec(7, (4032 + 64 * k) & 4095, ~uint64_t(0)));
    EXPECT_EQ(o.status, kDone);
  }
  EXPECT_EQ(t.win[7].hdr.high_sn, 2239);
  EXPECT_EQ(t.win[7].hdr.win_start, 1984);
  EXPECT_EQ(count_in_window(t.win[7]), 256);
}

TEST(recipient_stale) {
  Table t;
  t.open(recipient(8, 0, 1000));
  t.apply(0, rsn(8, 1010));
  Window before = t.win[8];
  // Behind the window
  Outcome o = t.apply(1, rrec(8, 896, ~uint64_t(0)));
  EXPECT_EQ(o.status, kStale);
  EXPECT(t.win[8].rows == before.rows && t.win[8].hdr == before.hdr);
  EXPECT_EQ(t.counters[kCountersPerRadio + CR_STALE], 1);
  // Empty bitmap is stale too
  o = t.apply(1, rrec(8, 1024, 0));
  EXPECT_EQ(o.status, kStale);
  // Far behind across the wrap: offset 2048 and more
  o = t.apply(1, rsn(8, sn_add(1000, 2048)));
  EXPECT_EQ(o.status, kStale);
  // Base SN not a multiple of 64
  o = t.apply(1, rrec(8, 1001, 1));
  EXPECT_EQ(o.status, kStale);
  EXPECT_EQ(t.counters[kCountersPerRadio + CR_STALE], 4);
  EXPECT_EQ(t.counters[kCountersPerRadio + CR_RECORDS], 0);
  // A jump that leaves old bits of the record behind: SN 1000 drops out
  o = t.apply(1, rrec(8, 960, bit(40) | bit(63)));   // SNs 1000 and 1023
  EXPECT_EQ(o.status, kDone);
  o = t.apply(1, rrec(8, 1024, bit(40)));            // SN 1064, WinStart 1001
  EXPECT_EQ(t.win[8].hdr.win_start, 1001);
}

TEST(key_role_closed) {
  Table t;
  t.open(recipient(10, 0, 0));
  RecipientRecord r = rrec(10, 0, 1);
  r.aid = 0x124;
  EXPECT_EQ(t.apply(2, r).status, kKey);
  r = rrec(10, 0, 1);
  r.tid = 6;
  EXPECT_EQ(t.apply(2, r).status, kKey);
  EXPECT_EQ(t.apply(2, orec(10, 0, 0, 1)).status, kKey);
  t.close(10);
  EXPECT_EQ(t.apply(2, rrec(10, 0, 1)).status, kClosed);
  EXPECT_EQ(t.ba(10, 0).status, kBaKeyOrRole);
  const uint64_t *c = &t.counters[2 * kCountersPerRadio];
  EXPECT_EQ(c[CR_KEY_MISMATCH], 3);
  EXPECT_EQ(c[CR_CLOSED], 1);
  EXPECT_EQ(c[CR_RECORDS], 0);
  EXPECT_EQ(t.win[10].hdr.high_sn, 4095);
}

// Positions skipped by a high-water jump are initialized from old contents
TEST(originator_skipped_init) {
  Table t;
  t.open(originator(20, 2, 100, 4));
  Window &w = t.win[20];
  for (int r = 1; r <= 7; r++) w.rows[r].w = {~0ULL, ~0ULL, ~0ULL, ~0ULL};
  Outcome o = t.apply(0, orec(20, 128, 0, bit(10)));   // SN 138
  EXPECT_EQ(w.hdr.high_sn, 138);
  for (int s = 100; s < 138; s++) {
    EXPECT(!w.orig_ack(s));
    EXPECT_EQ(w.orig_count(s), 0);
  }
  EXPECT_EQ(w.orig_count(138), 1);
  EXPECT(w.orig_ack(139));          // above the high-water SN, untouched
  EXPECT_EQ(w.orig_count(139), 7);
  EXPECT_EQ(w.hdr.win_start, 100);
  EXPECT_EQ(o.retry_mask, bit(10));
  EXPECT_EQ(o.drop_mask, 0);
  EXPECT_EQ(o.entries.size(), 1u);
  EXPECT(o.entries[0] == (RetryEntry{20, 128, bit(10), false}));

  // Acknowledge 100..137 and 138: the window moves past the high-water SN
  o = t.apply(0, orec(20, 64, bits(36, 63), 0));
  EXPECT_EQ(w.hdr.win_start, 128);
  o = t.apply(0, orec(20, 128, bits(0, 10), 0));
  EXPECT_EQ(w.hdr.win_start, 139);
  EXPECT_EQ(w.hdr.high_sn, 138);
  EXPECT(o.entries.empty());
}

TEST(originator_retry_limits) {
  // Limit 2: first attempt retried, second dropped
  Table t;
  t.open(originator(21, 0, 0, 2));
  Outcome o = t.apply(0, orec(21, 0, 0, bit(5)));
  EXPECT_EQ(o.retry_mask, bit(5));
  EXPECT_EQ(t.win[21].hdr.win_start, 0);
  t.apply(0, orec(21, 0, bits(0, 4), 0));
  EXPECT_EQ(t.win[21].hdr.win_start, 5);
  o = t.apply(0, orec(21, 0, 0, bit(5)));
  EXPECT_EQ(o.retry_mask, 0);
  EXPECT_EQ(o.drop_mask, bit(5));
  EXPECT(t.win[21].orig_ack(5));
  EXPECT_EQ(t.win[21].hdr.win_start, 6);
  EXPECT_EQ(o.entries.size(), 1u);
  EXPECT(o.entries[0].drop);

  // Limit 0 drops at once
  t.open(originator(22, 1, 300, 0));
  o = t.apply(1, orec(22, 256, bit(45), bits(44, 46)));
  EXPECT_EQ(o.drop_mask, bit(44) | bit(46));
  EXPECT_EQ(o.retry_mask, 0);
  EXPECT_EQ(t.win[22].hdr.win_start, 303);

  // Limit 7: the count saturates and the seventh attempt drops
  t.open(originator(23, 0, 0, 7));
  for (int n = 1; n <= 6; n++) {
    o = t.apply(2, orec(23, 0, 0, bit(0)));
    EXPECT_EQ(o.retry_mask, bit(0));
    EXPECT_EQ(t.win[23].orig_count(0), n);
  }
  o = t.apply(2, orec(23, 0, 0, bit(0)));
  EXPECT_EQ(o.drop_mask, bit(0));
  EXPECT_EQ(t.win[23].orig_count(0), 7);
  EXPECT_EQ(t.win[23].hdr.win_start, 1);

  // Mixed record: retry and drop entries, retry first
  t.open(originator(24, 0, 0, 1));
  t.apply(3, orec(24, 0, 0, bit(1)));            // SN 1 dropped at count 1
  o = t.apply(3, orec(24, 0, bit(2), bits(2, 3)));
  EXPECT_EQ(o.drop_mask, bit(3));
  EXPECT_EQ(o.retry_mask, 0);
  EXPECT_EQ(t.win[24].hdr.win_start, 0);
  t.apply(3, orec(24, 0, bit(0), bit(0)));
  EXPECT_EQ(t.win[24].hdr.win_start, 4);
}

TEST(originator_out_of_window) {
  Table t;
  t.open(originator(25, 0, 60, 3));
  // SNs 0..59 behind, 124 and up beyond: only 60..123 count
  Outcome o = t.apply(0, orec(25, 64, 0, bit(0) | bit(60)));  // SN 64 in, SN 124 out
  EXPECT(o.stale_counted);
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(o.retry_mask, bit(0));
  EXPECT_EQ(t.win[25].hdr.high_sn, 64);
  EXPECT_EQ(t.counters[CR_STALE], 1);
  EXPECT_EQ(t.counters[CR_RECORDS], 1);
  o = t.apply(0, orec(25, 0, bit(3), 0));
  EXPECT_EQ(o.status, kStale);
  EXPECT_EQ(t.counters[CR_STALE], 2);
}

TEST(originator_wrap_and_256) {
  Table t;
  t.open(originator(26, 2, 4000, 3));
  // SN 4095 and SN 0..63 attempted, 4000..4095 acknowledged
  t.apply(0, orec(26, 3968, bits(32, 63), bits(32, 63)));
  t.apply(0, orec(26, 4032, ~uint64_t(0), ~uint64_t(0)));
  EXPECT_EQ(t.win[26].hdr.win_start, 0);
  Outcome o = t.apply(0, orec(26, 0, 0, ~uint64_t(0)));
  EXPECT_EQ(o.retry_mask, ~uint64_t(0));
  EXPECT_EQ(t.win[26].hdr.high_sn, 63);
  // Position 255 (SN 255) gets a count too
  t.apply(0, orec(26, 192, 0, bit(63)));
  EXPECT_EQ(t.win[26].orig_count(255), 1);
  EXPECT_EQ(t.win[26].hdr.high_sn, 255);
  EXPECT_EQ(t.win[26].orig_count(200), 0);
}

TEST(ba_lengths) {
  Table t;
  t.open(recipient(30, 1, 64));   // window of 128
  t.apply(0, rrec(30, 64, ~uint64_t(0)));
  t.apply(0, rrec(30, 128, bit(0) | bit(63)));
  BaStation b = t.ba(30, 2);
  EXPECT_EQ(b.bitmap.size(), 4u);
  EXPECT_EQ(b.bitmap[0], ~uint64_t(0));
  EXPECT_EQ(b.bitmap[1], bit(0) | bit(63));
  EXPECT_EQ(b.bitmap[2], 0);    // beyond the window size
  b = t.ba(30, 0);
  EXPECT_EQ(b.bitmap.size(), 1u);
  t.open(originator(31, 0, 0, 1));
  EXPECT_EQ(t.ba(31, 0).status, kBaKeyOrRole);
  t.win[30].hdr.bad = true;
  EXPECT_EQ(t.ba(30, 0).status, kBaMissing);
}

TEST(open_rejects_sizes) {
  Table t;
  EXPECT_EQ(t.open(originator(40, 3, 0, 1)), kClosed);
  EXPECT_EQ(t.open(recipient(40, 5, 0)), kClosed);
  EXPECT_EQ(t.open(recipient(40, 4, 0)), kDone);
}

int main() {
  int passed = 0, failed = 0;
  for (auto &t : tests()) {
    int before = g_checks_failed;
    t.body();
    bool ok = g_checks_failed == before;
    printf("%s %s\n", ok ? "PASS" : "FAIL", t.name);
    (ok ? passed : failed)++;
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
