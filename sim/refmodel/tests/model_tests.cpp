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

// A first record 2047 ahead of a fresh window: the new end lies exactly
// 2048 from the initial high-water SN and is taken
TEST(recipient_jump_end_2048_from_high_water) {
  Table t;
  t.open(recipient(13, 0, 128));
  EXPECT_EQ(t.win[13].hdr.high_sn, 127);
  Outcome o = t.apply(0, rsn(13, 128 + 2047));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(t.win[13].hdr.win_start, 2112);
  EXPECT_EQ(t.win[13].hdr.high_sn, 2175);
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
  EXPECT_EQ(o.status, kPartial);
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

// Counts of one count row as stored, offset k at index k
std::array<int, 64> stored_row(const Window &w, int row) {
  std::array<int, 64> c{};
  for (int k = 0; k < 64; k++) c[k] = int(w.rows[row].field(3 * k, 3));
  return c;
}

void fill_rows(Window &w) {
  for (int r = 1; r <= 7; r++) w.rows[r].w = {~0ULL, ~0ULL, ~0ULL, ~0ULL};
}

// The example of the specification, Lazy count initialization, over rows
// preset to all ones. Two records first bring H to 330 with a count at 300.
TEST(lazy_specification_example) {
  Table t;
  t.open(originator(50, 2, 300, 4));
  Window &w = t.win[50];
  fill_rows(w);

  // SN 300 is row 4 offset 44, the run is 300 alone
  Outcome o = t.apply(0, orec(50, 256, 0, bit(44)));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(w.hdr.high_sn, 300);
  EXPECT_EQ(w.stored_count(300), 1);
  EXPECT_EQ(w.stored_count(301), 7);
  EXPECT_EQ(w.hdr.zero_from[0], 64);

  // H to 330 (row 5 offset 10): row 4 offsets 45 to 63 by zero-from
  t.apply(0, orec(50, 320, 0, bit(10)));
  EXPECT_EQ(w.hdr.high_sn, 330);
  EXPECT_EQ(w.hdr.zero_from[0], 45);
  EXPECT_EQ(w.hdr.zero_from[1], 64);
  EXPECT_EQ(w.stored_count(301), 7);
  EXPECT_EQ(w.orig_count(301), 0);
  EXPECT_EQ(w.orig_count(300), 1);

  // The example record: B = 512 attempts SN 520
  Row row5_before = w.rows[5], row6_before = w.rows[6], row7_before = w.rows[7];
  o = t.apply(0, orec(50, 512, 0, bit(8)));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(o.retry_mask, bit(8));
  EXPECT_EQ(w.hdr.high_sn, 520);
  EXPECT_EQ(w.hdr.win_start, 300);
  EXPECT_EQ(w.hdr.zero_from[0], 64);
  EXPECT_EQ(w.hdr.zero_from[1], 11);
  EXPECT_EQ(w.hdr.zero_from[2], 0);
  EXPECT_EQ(w.hdr.zero_from[3], 0);
  EXPECT(w.rows[5] == row5_before && w.rows[6] == row6_before && w.rows[7] == row7_before);
  // Row 4 as written: 0 to 7 zero, 8 one, 9 to 43 stored, 44 one, 45 on zero
  auto c = stored_row(w, 4);
  for (int k = 0; k < 64; k++) {
    int want = k == 8 || k == 44 ? 1 : (k >= 9 && k < 44) ? 7 : 0;
    EXPECT_EQ(c[k], want);
  }
  EXPECT_EQ(w.orig_count(300), 1);
  EXPECT_EQ(w.orig_count(330), 1);
  EXPECT_EQ(w.orig_count(331), 0);
  EXPECT_EQ(w.stored_count(331), 7);
  EXPECT_EQ(w.orig_count(400), 0);
  EXPECT_EQ(w.orig_count(511), 0);
  for (int s = 301; s <= 520; s++) EXPECT(!w.orig_ack(s));
  // Row 0 carries the offsets at [88 + 8j +: 7]
  Row r0 = w.row0();
  EXPECT_EQ(r0.field(88, 8), 64);
  EXPECT_EQ(r0.field(96, 8), 11);
  EXPECT_EQ(r0.field(104, 8), 0);
  EXPECT_EQ(r0.field(112, 8), 0);
  EXPECT_EQ(r0.w[1], 0x0000000B40010208ULL);
  EXPECT(header_from_row0(r0) == w.hdr);
}

// Row reads of the same window: the count rows with zero-from applied, the
// table image as stored, bits [255:192] kept, recipient rows never changed
TEST(host_row_read_zero_from) {
  Table t;
  t.open(originator(50, 2, 300, 4));
  Window &w = t.win[50];
  fill_rows(w);
  t.apply(0, orec(50, 256, 0, bit(44)));
  t.apply(0, orec(50, 320, 0, bit(10)));

  // H = 330: row 4 reads 0 from offset 45, rows 5 to 7 as stored
  auto counts = [](const Row &r) {
    std::array<int, 64> c{};
    for (int k = 0; k < 64; k++) c[k] = int(r.field(3 * k, 3));
    return c;
  };
  auto c4 = counts(w.row(4));
  for (int k = 0; k < 64; k++) EXPECT_EQ(c4[k], k < 44 ? 7 : k == 44 ? 1 : 0);
  EXPECT_EQ(w.row(4).w[3], ~0ULL);
  EXPECT(w.row(5) == w.rows[5] && w.row(6) == w.rows[6] && w.row(7) == w.rows[7]);
  EXPECT_EQ(counts(w.stored_row(4))[50], 7);

  // The example record: row 5 reads 0 from offset 11, rows 6 and 7 read 0
  t.apply(0, orec(50, 512, 0, bit(8)));
  EXPECT(w.row(4) == w.rows[4]);
  auto c5 = counts(w.row(5));
  for (int k = 0; k < 64; k++) EXPECT_EQ(c5[k], k == 10 ? 1 : 0);
  EXPECT_EQ(counts(w.rows[5])[40], 7);
  for (int r = 6; r <= 7; r++) {
    Row applied = w.row(r);
    EXPECT_EQ(applied.w[0], 0);
    EXPECT_EQ(applied.w[1], 0);
    EXPECT_EQ(applied.w[2], 0);
    EXPECT_EQ(applied.w[3], ~0ULL);
  }
  EXPECT_EQ(w.image(6)[0], 0xFFFFFFFFu);
  auto slot = t.slot_image(50);
  EXPECT_EQ(slot[9 * 7], 0xFFFFFFFFu);

  // Row 0 and row 1 as stored
  EXPECT(w.row(0) == w.row0());
  EXPECT(w.row(1) == w.rows[1]);

  // A recipient window's row 4 is a bitmap row
  t.open(recipient(9, 4, 768));
  t.apply(0, rrec(9, 768, bits(0, 40)));
  t.win[9].hdr.zero_from[0] = 0;
  EXPECT(t.win[9].row(4) == t.win[9].rows[4]);
  EXPECT_EQ(t.win[9].row(4).w[0], bits(0, 40));
}

// A raise from WinStart - 1 to the window end covers all four count rows
TEST(lazy_raise_whole_rows) {
  Table t;
  t.open(originator(51, 2, 0, 3));
  Window &w = t.win[51];
  fill_rows(w);
  Outcome o = t.apply(0, orec(51, 192, 0, bit(63)));   // SN 255, row 7
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(w.hdr.high_sn, 255);
  EXPECT_EQ(w.hdr.zero_from[0], 0);
  EXPECT_EQ(w.hdr.zero_from[1], 0);
  EXPECT_EQ(w.hdr.zero_from[2], 0);
  EXPECT_EQ(w.hdr.zero_from[3], 64);
  auto c = stored_row(w, 7);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k == 63 ? 1 : 0);
  EXPECT_EQ(w.rows[4].w[0], ~0ULL);                    // held as stored
  EXPECT_EQ(w.rows[1].w[0] | w.rows[1].w[1] | w.rows[1].w[2] | w.rows[1].w[3], 0);
  for (int s = 0; s < 255; s++) EXPECT_EQ(w.orig_count(s), 0);
  EXPECT_EQ(w.hdr.win_start, 0);
  // Size 64: the run from 4095 to 63 lies in the record's own row
  t.open(originator(52, 0, 0, 3));
  fill_rows(t.win[52]);
  t.apply(0, orec(52, 0, 0, bit(63)));
  for (int j = 0; j < 4; j++) EXPECT_EQ(t.win[52].hdr.zero_from[j], 64);
  EXPECT_EQ(t.win[52].rows[5].w[0], ~0ULL);
}

// Raises that start in the middle of a row
TEST(lazy_raise_from_row_middle) {
  Table t;
  t.open(originator(53, 2, 0, 5));
  Window &w = t.win[53];
  t.apply(0, orec(53, 0, 0, bit(20)));                 // H 20
  fill_rows(w);                                        // stale contents above H
  for (int k = 0; k <= 20; k++) w.set_orig_count(k, 2);
  w.rows[1].w = {0, 0, 0, 0};

  // Inside the record's own row: written, nothing lowered
  t.apply(0, orec(53, 0, 0, bit(40)));
  EXPECT_EQ(w.hdr.high_sn, 40);
  for (int j = 0; j < 4; j++) EXPECT_EQ(w.hdr.zero_from[j], 64);
  auto c = stored_row(w, 4);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k <= 20 ? 2 : k < 40 ? 0 : k == 40 ? 1 : 7);

  // Into the next row: row 4 from offset 41 by zero-from
  Row row4_before = w.rows[4];
  Outcome o = t.apply(0, orec(53, 64, 0, bit(6)));     // SN 70
  EXPECT_EQ(o.retry_mask, bit(6));
  EXPECT_EQ(w.hdr.high_sn, 70);
  EXPECT_EQ(w.hdr.zero_from[0], 41);
  EXPECT_EQ(w.hdr.zero_from[1], 64);
  EXPECT(w.rows[4] == row4_before);
  EXPECT_EQ(w.orig_count(40), 1);
  EXPECT_EQ(w.orig_count(41), 0);
  EXPECT_EQ(w.orig_count(63), 0);
  c = stored_row(w, 5);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k < 6 ? 0 : k == 6 ? 1 : 7);
  EXPECT_EQ(w.hdr.win_start, 0);
}

// The run goes around the 256 positions back into the record's own row
TEST(lazy_raise_around) {
  Table t;
  t.open(originator(54, 2, 0, 4));
  Window &w = t.win[54];
  t.apply(0, orec(54, 0, bits(0, 50), bits(0, 50)));   // H 50, all done
  EXPECT_EQ(w.hdr.win_start, 51);
  fill_rows(w);
  for (int k = 0; k <= 50; k++) w.rows[1].set(k, true);
  Outcome o = t.apply(0, orec(54, 256, 0, bit(8)));    // SN 264, position 8
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(w.hdr.high_sn, 264);
  EXPECT_EQ(w.hdr.zero_from[0], 64);
  EXPECT_EQ(w.hdr.zero_from[1], 0);
  EXPECT_EQ(w.hdr.zero_from[2], 0);
  EXPECT_EQ(w.hdr.zero_from[3], 0);
  auto c = stored_row(w, 4);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k == 8 ? 1 : (k > 8 && k <= 50) ? 7 : 0);
  EXPECT_EQ(w.hdr.win_start, 51);
  for (int s = 51; s <= 264; s++) EXPECT(!w.orig_ack(s));
  EXPECT(w.orig_ack(9) && w.orig_ack(50));
}

// A first attempt below the high-water SN in rows initialized through zero-from
TEST(lazy_first_attempt_below_high_water) {
  Table t;
  t.open(originator(55, 2, 300, 4));
  Window &w = t.win[55];
  fill_rows(w);
  t.apply(0, orec(55, 256, 0, bit(44)));               // H 300
  t.apply(0, orec(55, 320, 0, bit(10)));               // H 330, row 4 from 45
  t.apply(0, orec(55, 512, 0, bit(8)));                // H 520, zero-from 64 11 0 0

  // SN 400 is row 6 offset 16, the row reads all zero
  Outcome o = t.apply(0, orec(55, 384, 0, bit(16)));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(o.retry_mask, bit(16));
  EXPECT_EQ(o.drop_mask, 0);
  EXPECT_EQ(w.hdr.high_sn, 520);
  EXPECT_EQ(w.hdr.zero_from[2], 64);
  EXPECT_EQ(w.hdr.zero_from[1], 11);
  EXPECT_EQ(w.hdr.zero_from[3], 0);
  auto c = stored_row(w, 6);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k == 16 ? 1 : 0);

  // Row 5 partly lowered: SN 330 keeps its count, SN 340 starts from zero
  o = t.apply(0, orec(55, 320, 0, bit(10) | bit(20)));
  EXPECT_EQ(o.retry_mask, bit(10) | bit(20));
  EXPECT_EQ(w.orig_count(330), 2);
  EXPECT_EQ(w.orig_count(340), 1);
  EXPECT_EQ(w.hdr.zero_from[1], 64);
  c = stored_row(w, 5);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k == 10 ? 2 : k == 20 ? 1 : 0);

  // An acknowledgement alone writes no count row and keeps zero-from
  Row row7_before = w.rows[7];
  o = t.apply(0, orec(55, 448, bit(5), 0));
  EXPECT_EQ(o.status, kDone);
  EXPECT_EQ(w.hdr.zero_from[3], 0);
  EXPECT(w.rows[7] == row7_before);
  EXPECT(w.orig_ack(453));

  EXPECT_EQ(t.counters[CR_RECORDS], 6);
  EXPECT_EQ(t.counters[CR_STALE], 0);

  // Attempts outside the window write no count row either. Window 32 to 95,
  // H 70, row 4 from offset 41 by zero-from.
  t.open(originator(57, 0, 32, 4));
  Window &v = t.win[57];
  fill_rows(v);
  t.apply(1, orec(57, 0, 0, bit(40)));
  t.apply(1, orec(57, 64, 0, bit(6)));
  EXPECT_EQ(v.hdr.zero_from[0], 41);
  Row row4_before = v.rows[4];
  o = t.apply(1, orec(57, 0, bit(35), bit(10)));       // SN 35 in, SN 10 behind
  EXPECT_EQ(o.status, kPartial);
  EXPECT(o.stale_counted);
  EXPECT_EQ(o.retry_mask, 0);
  EXPECT_EQ(v.hdr.zero_from[0], 41);
  EXPECT(v.rows[4] == row4_before);
  EXPECT(v.orig_ack(35));
  const uint64_t *c1 = &t.counters[kCountersPerRadio];
  EXPECT_EQ(c1[CR_RECORDS], 3);
  EXPECT_EQ(c1[CR_STALE], 1);
}

// SN wrap at 4095 with a run across it
TEST(lazy_wrap) {
  Table t;
  t.open(originator(56, 2, 4000, 3));
  Window &w = t.win[56];
  fill_rows(w);
  t.apply(0, orec(56, 3968, 0, bit(32)));              // SN 4000, row 6 offset 32
  EXPECT_EQ(w.hdr.high_sn, 4000);
  Outcome o = t.apply(0, orec(56, 0, 0, bit(5)));      // SN 5, row 4 offset 5
  EXPECT_EQ(o.retry_mask, bit(5));
  EXPECT_EQ(w.hdr.high_sn, 5);
  EXPECT_EQ(w.hdr.zero_from[0], 64);
  EXPECT_EQ(w.hdr.zero_from[1], 64);
  EXPECT_EQ(w.hdr.zero_from[2], 33);
  EXPECT_EQ(w.hdr.zero_from[3], 0);
  auto c = stored_row(w, 4);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k < 5 ? 0 : k == 5 ? 1 : 7);
  EXPECT_EQ(w.orig_count(4000), 1);
  EXPECT_EQ(w.orig_count(4001), 0);
  EXPECT_EQ(w.orig_count(4095), 0);
  EXPECT_EQ(w.orig_count(0), 0);
  EXPECT_EQ(w.stored_count(4095), 7);

  // SN 4050 below the high-water SN, row 7 read through zero-from 0
  o = t.apply(0, orec(56, 4032, 0, bit(18)));
  EXPECT_EQ(o.retry_mask, bit(18));
  EXPECT_EQ(w.orig_count(4050), 1);
  EXPECT_EQ(w.hdr.zero_from[3], 64);
  c = stored_row(w, 7);
  for (int k = 0; k < 64; k++) EXPECT_EQ(c[k], k == 18 ? 1 : 0);
  EXPECT_EQ(w.hdr.win_start, 4000);
}

// The same record sequences against explicit initialization of every
// position of the run: every count the window rules read must agree, and a
// record changes only row 1 and the count row of its own block
namespace {
struct Explicit {
  int W = 0, ws = 0, hs = 0, limit = 0;
  std::array<bool, 256> ack{};
  std::array<int, 256> count{};
  int status = kDone;
  uint64_t retry = 0, drop = 0;

  void apply(int base, uint64_t acked, uint64_t tried) {
    retry = drop = 0;
    bool outside = false, any = false;
    int top = hs;
    for (int i = 0; i < 64; i++) {
      if (!(((acked | tried) >> i) & 1)) continue;
      int s = sn_add(base, i);
      if (sn_dist(s, ws) >= W) outside = true;
      else any = true;
    }
    if (!any) { status = kStale; return; }
    status = outside ? kPartial : kDone;
    for (int i = 0; i < 64; i++) {
      int s = sn_add(base, i);
      if (((tried >> i) & 1) && sn_dist(s, ws) < W && sn_ahead(s, top)) top = s;
    }
    for (int s = sn_add(hs, 1); hs != top; s = sn_add(s, 1)) {
      ack[s & 255] = false;
      count[s & 255] = 0;
      if (s == top) break;
    }
    hs = top;
    for (int i = 0; i < 64; i++) {
      int s = sn_add(base, i), p = s & 255;
      if (sn_dist(s, ws) >= W) continue;
      if (((tried >> i) & 1) && count[p] < 7) count[p]++;
      if ((acked >> i) & 1) ack[p] = true;
    }
    for (int i = 0; i < 64; i++) {
      int s = sn_add(base, i), p = s & 255;
      if (sn_dist(s, ws) >= W || !((tried >> i) & 1) || ack[p]) continue;
      if (count[p] < limit) retry |= bit(i);
      else { drop |= bit(i); ack[p] = true; }
    }
    int len = sn_dist(sn_add(hs, 1), ws), k = 0;
    if (len < 2048)
      while (k < len && ack[(ws + k) & 255]) k++;
    ws = sn_add(ws, k);
  }
};
}  // namespace

TEST(lazy_equals_explicit_random) {
  std::mt19937_64 rng(11);
  int records = 0, lowered = 0, partial = 0;
  for (int n = 0; n < 3000; n++) {
    Table t;
    int code = int(rng() % 3), ws = int(rng() % 4096), limit = int(rng() % 8);
    t.open(originator(60, code, ws, limit));
    Window &w = t.win[60];
    for (int r = 1; r <= 7; r++)
      for (auto &x : w.rows[r].w) x = rng();
    Explicit e;
    e.W = 64 << code;
    e.ws = ws;
    e.hs = sn_add(ws, -1);
    e.limit = limit;
    for (int p = 0; p < 256; p++) {
      e.ack[p] = w.orig_ack(p);
      e.count[p] = w.orig_count(p);
    }
    bool failed = false;
    for (int k = 0; k < 24 && !failed; k++) {
      int base = (w.hdr.win_start - 64 + int(rng() % (e.W + 192))) & 4095 & ~63;
      uint64_t tried, acked;
      switch (rng() % 4) {
        case 0: tried = ~0ULL; break;
        case 1: tried = rng(); break;
        case 2: tried = bit(int(rng() % 64)); break;
        default: tried = rng() & rng() & rng(); break;
      }
      switch (rng() % 4) {
        case 0: acked = tried & rng(); break;
        case 1: acked = 0; break;
        case 2: acked = tried; break;
        default: acked = rng() & rng(); break;
      }
      if (rng() % 16 == 0) tried = 0;
      auto before = w.rows;
      Outcome o = t.apply(0, orec(60, base, acked, tried));
      e.apply(base, acked, tried);
      records++;
      partial += o.status == kPartial;
      for (int j = 0; j < 4; j++) lowered += w.hdr.zero_from[j] < 64;
      int own = 4 + (base & 255) / 64;
      int bad = 0;
      if (o.status != e.status || o.retry_mask != e.retry || o.drop_mask != e.drop ||
          w.hdr.win_start != e.ws || w.hdr.high_sn != e.hs)
        bad++;
      for (int p = 0; p < 256; p++)
        if (w.orig_ack(p) != e.ack[p] || w.orig_count(p) != e.count[p]) bad++;
      for (int r = 2; r < 8; r++)
        if (r != own && w.rows[r] != before[r]) bad++;
      if (bad) {
        printf("    window %d record %d: base %d acked %016llx tried %016llx, %d differences, %s\n", n,
               k, base, (unsigned long long)acked, (unsigned long long)tried, bad,
               describe(w.hdr).c_str());
        g_checks_failed++;
        failed = true;
      }
    }
  }
  printf("    %d records, %d partial, %d lowered zero-from fields seen\n", records, partial, lowered);
  EXPECT(partial > 0 && lowered > 0);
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
  EXPECT_EQ(t.open(originator(40, 3, 0, 1)), kKey);
  EXPECT_EQ(t.open(recipient(40, 5, 0)), kKey);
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
