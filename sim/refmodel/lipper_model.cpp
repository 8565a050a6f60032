// lipper-ba reference model

#include "lipper_model.hpp"

#include <cstdio>
#include <sstream>
#include <type_traits>

namespace lipper {

uint64_t Row::field(int lsb, int width) const {
  uint64_t v = 0;
  for (int i = 0; i < width; i++)
    if (bit(lsb + i)) v |= uint64_t(1) << i;
  return v;
}

void Row::set_field(int lsb, int width, uint64_t v) {
  for (int i = 0; i < width; i++) set(lsb + i, (v >> i) & 1);
}

// ECC
static int data_position(int i) {
  static int table[64];
  static bool done = false;
  if (!done) {
    int pos = 3;
    for (int k = 0; k < 64; k++) {
      while ((pos & (pos - 1)) == 0) pos++;
      table[k] = pos++;
    }
    done = true;
  }
  return table[i];
}

uint8_t ecc_check(uint64_t d) {
  uint8_t c = 0;
  for (int i = 0; i < 64; i++) {
    if (!((d >> i) & 1)) continue;
    int pos = data_position(i);
    for (int j = 0; j < 7; j++)
      if ((pos >> j) & 1) c ^= uint8_t(1 << j);
  }
  int parity = __builtin_parityll(d) ^ __builtin_parity(c & 0x7f);
  return uint8_t(c | (parity << 7));
}

int ecc_correct(uint64_t &data, uint8_t &check) {
  uint8_t expect = ecc_check(data);
  int syndrome = (expect ^ check) & 0x7f;
  int overall = __builtin_parityll(data) ^ __builtin_parity(check);
  if (syndrome == 0 && overall == 0) return 0;
  if (overall == 0) return 2;
  // Single error: the syndrome names the code position, 0 is the overall bit
  if (syndrome == 0) {
    check ^= 0x80;
    return 1;
  }
  if ((syndrome & (syndrome - 1)) == 0) {
    int j = __builtin_ctz(syndrome);
    check ^= uint8_t(1 << j);
    return 1;
  }
  for (int i = 0; i < 64; i++) {
    if (data_position(i) == syndrome) {
      data ^= uint64_t(1) << i;
      return 1;
    }
  }
  return 2;
}

RowImage row_image(const Row &row) {
  RowImage im{};
  for (int k = 0; k < 4; k++) {
    im[2 * k] = uint32_t(row.w[k]);
    im[2 * k + 1] = uint32_t(row.w[k] >> 32);
  }
  uint32_t check = 0;
  for (int k = 0; k < 4; k++) check |= uint32_t(ecc_check(row.w[k])) << (8 * k);
  im[8] = check;
  return im;
}

bool row_from_image(const RowImage &im, Row &row, int &ecc_result) {
  ecc_result = 0;
  for (int k = 0; k < 4; k++) {
    uint64_t d = uint64_t(im[2 * k]) | (uint64_t(im[2 * k + 1]) << 32);
    uint8_t c = uint8_t(im[8] >> (8 * k));
    int r = ecc_correct(d, c);
    if (r > ecc_result) ecc_result = r;
    row.w[k] = d;
  }
  return ecc_result < 2;
}

bool Header::operator==(const Header &o) const {
  return handle == o.handle && aid == o.aid && tid == o.tid && role == o.role &&
         size_code == o.size_code && retry_limit == o.retry_limit && bad == o.bad &&
         link_mask == o.link_mask && win_start == o.win_start && high_sn == o.high_sn &&
         open == o.open && zero_from[0] == o.zero_from[0] && zero_from[1] == o.zero_from[1] &&
         zero_from[2] == o.zero_from[2] && zero_from[3] == o.zero_from[3];
}

// Row 0 fields of the package
Row Window::row0() const {
  Row r;
  r.set_field(0, 13, hdr.handle);
  r.set_field(16, 12, hdr.aid);
  r.set_field(28, 4, hdr.tid);
  r.set_field(32, 1, hdr.role);
  r.set_field(33, 3, hdr.size_code);
  r.set_field(36, 3, hdr.retry_limit);
  r.set_field(39, 1, hdr.bad);
  r.set_field(40, 4, hdr.link_mask);
  r.set_field(48, 12, hdr.win_start);
  r.set_field(64, 12, hdr.high_sn);
  r.set_field(80, 1, hdr.open);
  for (int j = 0; j < 4; j++) r.set_field(88 + 8 * j, 7, hdr.zero_from[j]);
  return r;
}

// Row as the host reads it
Row Window::row(int r) const {
  Row out = stored_row(r);
  if (hdr.role != 1 || r < 4) return out;
  for (int k = hdr.zero_from[r - 4]; k < kCountsPerRow; k++) out.set_field(3 * k, 3, 0);
  return out;
}

Header header_from_row0(const Row &r) {
  Header h;
  h.handle = int(r.field(0, 13));
  h.aid = int(r.field(16, 12));
  h.tid = int(r.field(28, 4));
  h.role = int(r.field(32, 1));
  h.size_code = int(r.field(33, 3));
  h.retry_limit = int(r.field(36, 3));
  h.bad = r.field(39, 1);
  h.link_mask = int(r.field(40, 4));
  h.win_start = int(r.field(48, 12));
  h.high_sn = int(r.field(64, 12));
  h.open = r.field(80, 1);
  for (int j = 0; j < 4; j++) h.zero_from[j] = int(r.field(88 + 8 * j, 7));
  return h;
}

void Window::open(const Header &h) {
  hdr = h;
  hdr.open = true;
  hdr.bad = false;
  hdr.high_sn = sn_add(h.win_start, -1);
  for (int &z : hdr.zero_from) z = 64;
  for (auto &r : rows) r = Row{};
}

// Position access
bool Window::recip_bit(int sn) const {
  int p = sn & 1023;
  return rows[1 + p / 256].bit(p % 256);
}

void Window::set_recip_bit(int sn, bool v) {
  int p = sn & 1023;
  rows[1 + p / 256].set(p % 256, v);
}

bool Window::orig_ack(int sn) const { return rows[1].bit(sn & 255); }
void Window::set_orig_ack(int sn, bool v) { rows[1].set(sn & 255, v); }

void Window::count_slot(int pos, int &row, int &lsb) {
  row = 4 + pos / kCountsPerRow;
  lsb = 3 * (pos % kCountsPerRow);
}

int Window::stored_count(int sn) const {
  int row, lsb;
  count_slot(sn & 255, row, lsb);
  return int(rows[row].field(lsb, 3));
}

int Window::orig_count(int sn) const {
  int p = sn & 255;
  if (p % kCountsPerRow >= hdr.zero_from[p / kCountsPerRow]) return 0;
  return stored_count(sn);
}

void Window::set_orig_count(int sn, int v) {
  int row, lsb;
  count_slot(sn & 255, row, lsb);
  rows[row].set_field(lsb, 3, uint64_t(v));
}

// Recipient record
Outcome Window::apply(const RecipientRecord &r) {
  Outcome o;
  const int W = hdr.size();
  const int ws = hdr.win_start;

  // Find the most advanced bit beyond the window end
  int max_beyond = -1;
  for (int i = 0; i < 64; i++) {
    if (!((r.bitmap >> i) & 1)) continue;
    int off = sn_dist(sn_add(r.base_sn, i), ws);
    if (off >= W && off < 2048 && off > max_beyond) max_beyond = off;
  }

  int new_ws = ws;
  if (max_beyond >= 0) {
    int s_max = sn_add(ws, max_beyond);
    new_ws = sn_add(s_max, -W + 1);
  }
  int jump = sn_dist(new_ws, ws);

  // Check staleness against the new window before changing anything
  int max_inside = -1;
  for (int i = 0; i < 64; i++) {
    if (!((r.bitmap >> i) & 1)) continue;
    int off = sn_dist(sn_add(r.base_sn, i), new_ws);
    if (off < W && off > max_inside) max_inside = off;
  }
  if (max_inside < 0) {
    o.status = kStale;
    o.stale_counted = true;
    return o;
  }

  // Clear the entering positions
  if (jump > 0) {
    if (jump >= W) {
      for (int k = 0; k < W; k++) set_recip_bit(sn_add(new_ws, k), false);
    } else {
      for (int k = 0; k < jump; k++) set_recip_bit(sn_add(ws, W + k), false);
    }
  }

  // Set the received bits
  for (int i = 0; i < 64; i++) {
    if (!((r.bitmap >> i) & 1)) continue;
    int s = sn_add(r.base_sn, i);
    if (sn_dist(s, new_ws) < W) set_recip_bit(s, true);
  }

  int top = sn_add(new_ws, max_inside);
  if (jump > 0 || sn_ahead(top, hdr.high_sn)) hdr.high_sn = top;
  hdr.win_start = new_ws;
  o.jump = jump;
  return o;
}

// Originator record
Outcome Window::apply(const OriginatorRecord &r) {
  Outcome o;
  const int W = hdr.size();
  const int ws = hdr.win_start;
  const int h = hdr.high_sn;

  uint64_t named = r.acked | r.attempted;
  uint64_t inside = 0;
  for (int i = 0; i < 64; i++) {
    if (!((named >> i) & 1)) continue;
    if (sn_dist(sn_add(r.base_sn, i), ws) < W) inside |= uint64_t(1) << i;
  }
  if (named & ~inside) {
    o.status = kPartial;
    o.stale_counted = true;
  }
  if (inside == 0) {
    o.status = kStale;
    o.stale_counted = true;
    return o;
  }
  uint64_t att = r.attempted & inside;
  uint64_t ack = r.acked & inside;

  // Raise the high-water SN and initialize every position it passes
  int best = -1;
  for (int i = 0; i < 64; i++) {
    if (!((att >> i) & 1)) continue;
    int s = sn_add(r.base_sn, i);
    if (!sn_ahead(s, h)) continue;
    int off = sn_dist(s, ws);
    if (off > best) best = off;
  }
  int new_h = h;
  std::array<bool, 256> in_run{};
  if (best >= 0) {
    new_h = sn_add(ws, best);
    int n = sn_dist(new_h, h);
    for (int k = 1; k <= n; k++) {
      int s = sn_add(h, k);
      in_run[s & 255] = true;
      set_orig_ack(s, false);
    }
  }

  // Write the record's own count row as it reads, run positions zero. No
  // count row is written without an attempted SN inside the window.
  const int own = (r.base_sn & 255) / kCountsPerRow;
  if (att) {
    for (int k = 0; k < kCountsPerRow; k++) {
      int p = own * kCountsPerRow + k;
      set_orig_count(p, in_run[p] ? 0 : orig_count(p));
    }
    hdr.zero_from[own] = 64;
  }

  // Initialize the other count rows of the run through zero-from
  for (int j = 0; j < 4; j++) {
    if (j == own) continue;
    int covered = 0;
    for (int k = 0; k < kCountsPerRow; k++) covered += in_run[j * kCountsPerRow + k];
    int from = kCountsPerRow - covered;
    bool tail = covered > 0;
    for (int k = from; k < kCountsPerRow; k++) tail = tail && in_run[j * kCountsPerRow + k];
    if (tail) hdr.zero_from[j] = from;
  }

  // Count attempts
  for (int i = 0; i < 64; i++) {
    if (!((att >> i) & 1)) continue;
    int s = sn_add(r.base_sn, i);
    int c = orig_count(s);
    if (c < 7) set_orig_count(s, c + 1);
  }

  // Acknowledged bits
  for (int i = 0; i < 64; i++)
    if ((ack >> i) & 1) set_orig_ack(sn_add(r.base_sn, i), true);

  // Retry and drop masks
  for (int i = 0; i < 64; i++) {
    if (!((att >> i) & 1)) continue;
    int s = sn_add(r.base_sn, i);
    if (orig_ack(s)) continue;
    if (orig_count(s) < hdr.retry_limit) {
      o.retry_mask |= uint64_t(1) << i;
    } else {
      o.drop_mask |= uint64_t(1) << i;
      set_orig_ack(s, true);
    }
  }

  // Hole search from WinStart up to the high-water SN
  int new_ws = ws;
  int span = sn_dist(new_h, ws);
  if (sn_ahead(new_h, sn_add(ws, -1))) {
    new_ws = sn_add(new_h, 1);
    for (int k = 0; k <= span; k++) {
      int s = sn_add(ws, k);
      if (!orig_ack(s)) {
        new_ws = s;
        break;
      }
    }
  }
  hdr.win_start = new_ws;
  hdr.high_sn = new_h;

  if (o.retry_mask) o.entries.push_back({hdr.handle, r.base_sn, o.retry_mask, false});
  if (o.drop_mask) o.entries.push_back({hdr.handle, r.base_sn, o.drop_mask, true});
  return o;
}

// BA contents of one station
BaStation Window::ba(int len_code) const {
  BaStation b;
  b.handle = hdr.handle;
  b.len_code = len_code;
  int L = 64 << len_code;
  b.bitmap.assign(L / 64, 0);
  if (!hdr.open || hdr.role != 0) {
    b.status = kBaKeyOrRole;
    return b;
  }
  if (hdr.bad) {
    b.status = kBaMissing;
    return b;
  }
  b.aid = hdr.aid;
  b.tid = hdr.tid;
  b.ssn = hdr.win_start;
  int W = hdr.size();
  for (int k = 0; k < L && k < W; k++)
    if (recip_bit(sn_add(hdr.win_start, k))) b.bitmap[k / 64] |= uint64_t(1) << (k % 64);
  return b;
}

// Table
Table::Table() : win(kNumWindows), used(kNumWindows, false) {
  for (int h = 0; h < kNumWindows; h++) win[h].hdr.handle = h;
}

RespStatus Table::open(const Header &h) {
  int max_code = h.role ? 2 : 4;
  if (h.handle < 0 || h.handle >= kNumWindows || h.size_code > max_code) return kKey;
  win[h.handle].open(h);
  used[h.handle] = true;
  return kDone;
}

RespStatus Table::close(int handle) {
  win[handle].close();
  return kDone;
}

template <typename R>
bool Table::admit(int radio, const R &r, Outcome &o) {
  const Window &w = win[r.handle];
  uint64_t *c = &counters[radio * kCountersPerRadio];
  if (r.base_sn & 63) {
    o.status = kStale;
    o.stale_counted = true;
    c[CR_STALE]++;
    return false;
  }
  if (!w.hdr.open || w.hdr.bad) {
    o.status = kClosed;
    c[CR_CLOSED]++;
    return false;
  }
  bool want_orig = std::is_same<R, OriginatorRecord>::value;
  if (w.hdr.aid != r.aid || w.hdr.tid != r.tid || w.hdr.role != int(want_orig)) {
    o.status = kKey;
    c[CR_KEY_MISMATCH]++;
    return false;
  }
  return true;
}

Outcome Table::apply(int radio, const RecipientRecord &r) {
  Outcome o;
  if (!admit(radio, r, o)) return o;
  o = win[r.handle].apply(r);
  uint64_t *c = &counters[radio * kCountersPerRadio];
  if (o.stale_counted) c[CR_STALE]++;
  if (o.status == kDone) c[CR_RECORDS]++;
  return o;
}

Outcome Table::apply(int radio, const OriginatorRecord &r) {
  Outcome o;
  if (!admit(radio, r, o)) return o;
  o = win[r.handle].apply(r);
  uint64_t *c = &counters[radio * kCountersPerRadio];
  if (o.stale_counted) c[CR_STALE]++;
  if (o.status == kDone || o.status == kPartial) c[CR_RECORDS]++;
  return o;
}

BaStation Table::ba(int handle, int len_code) const { return win[handle].ba(len_code); }

bool Table::load_slot(int handle, const std::array<uint32_t, kLineWords> &slot) {
  Window &w = win[handle];
  bool ok = true;
  for (int r = 0; r < kRows; r++) {
    RowImage im;
    for (int k = 0; k < 9; k++) im[k] = slot[9 * r + k];
    Row row;
    int ecc = 0;
    ok &= row_from_image(im, row, ecc) && ecc != 2;
    if (r == 0) w.hdr = header_from_row0(row);
    else w.rows[r] = row;
  }
  used[handle] = true;
  return ok;
}

std::array<uint32_t, kLineWords> Table::slot_image(int handle) const {
  std::array<uint32_t, kLineWords> s{};
  for (int r = 0; r < kRows; r++) {
    RowImage im = win[handle].image(r);
    for (int k = 0; k < 9; k++) s[9 * r + k] = im[k];
  }
  return s;
}

std::string hex_row(const Row &r) {
  char buf[80];
  snprintf(buf, sizeof buf, "%016llx_%016llx_%016llx_%016llx", (unsigned long long)r.w[3],
           (unsigned long long)r.w[2], (unsigned long long)r.w[1], (unsigned long long)r.w[0]);
  return buf;
}

std::string describe(const Header &h) {
  std::ostringstream s;
  s << "handle " << h.handle << " aid " << h.aid << " tid " << h.tid << " role " << h.role
    << " size " << h.size() << " limit " << h.retry_limit << " mask " << h.link_mask
    << " ws " << h.win_start << " hsn " << h.high_sn << " open " << h.open << " bad " << h.bad
    << " zero-from " << h.zero_from[0] << " " << h.zero_from[1] << " " << h.zero_from[2] << " "
    << h.zero_from[3];
  return s.str();
}

}  // namespace lipper
