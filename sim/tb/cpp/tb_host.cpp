// Host port agent

#include <algorithm>

#include "tb.hpp"
#include "tb_score.hpp"

namespace tb {

// Request: addresses, EtherType 0x88B5, sequence, count, then 8 bytes per
// operation, every field big-endian
void HostAgent::request(const std::vector<HostOp> &ops, bool bad_fcs) {
  HostRequest r;
  r.seq = next_seq++ & 0xffff;
  r.ops = ops;
  r.bad_fcs = bad_fcs;
  r.t_sent = g_now;
  std::vector<uint8_t> f = {0x02, 0x00, 0x00, 0x1b, 0xa0, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                            0x88, 0xb5, uint8_t(r.seq >> 8), uint8_t(r.seq),
                            uint8_t(ops.size() >> 8), uint8_t(ops.size())};
  for (auto &o : ops) {
    f.push_back(uint8_t(o.op));
    for (int k = 2; k >= 0; k--) f.push_back(uint8_t(o.addr >> (8 * k)));
    for (int k = 3; k >= 0; k--) f.push_back(uint8_t(o.data >> (8 * k)));
  }
  send_frame(f, bad_fcs);
  requests.push_back(r);
}

void HostAgent::response(const std::vector<uint8_t> &f) {
  auto bad = [&](const char *why, int seq) {
    response_errors++;
    error("host: response %d %s", seq, why);
  };
  if (f.size() < 18 || f[12] != 0x88 || f[13] != 0xb5) {
    bad("is not of EtherType 0x88B5", -1);
    return;
  }
  if (!std::equal(f.begin(), f.begin() + 6, std::vector<uint8_t>{0x02, 0, 0, 0, 0, 1}.begin()))
    bad("is not addressed to the host", -1);
  int seq = f[14] << 8 | f[15];
  int n = f[16] << 8 | f[17];
  auto it = requests.begin();
  while (it != requests.end() && (it->seq != seq || it->bad_fcs || it->answered)) ++it;
  if (it == requests.end()) {
    bad("answers no outstanding request", seq);
    return;
  }
  // Requests are answered in arrival order
  for (auto jt = requests.begin(); jt != it; ++jt)
    if (!jt->bad_fcs && !jt->answered) bad("overtakes an earlier request", seq);
  it->answered = true;
  responses++;
  if (n != int(it->ops.size()) || f.size() < size_t(18 + 8 * n)) {
    response_errors++;
    error("host: response %d has %d operations in %zu bytes, the request had %zu", seq, n, f.size(),
          it->ops.size());
    return;
  }
  for (int i = 0; i < n; i++) {
    const uint8_t *p = &f[size_t(18 + 8 * i)];
    HostOp &o = it->ops[size_t(i)];
    uint32_t addr = uint32_t(p[1]) << 16 | uint32_t(p[2]) << 8 | p[3];
    uint32_t data = uint32_t(p[4]) << 24 | uint32_t(p[5]) << 16 | uint32_t(p[6]) << 8 | p[7];
    if (p[0] != o.op || addr != o.addr) {
      bad("does not repeat the operation", seq);
      continue;
    }
    if (o.op == 2 && data != o.data) bad("does not repeat the data written", seq);
    if (o.op == 1) {
      o.data = data;
      if (!o.name.empty()) read_values[o.name] = data;
      if (o.check && data != o.expect)
        error("host: register %06x read %08x, expected %08x", o.addr, data, o.expect);
    }
  }
  while (!requests.empty() && (requests.front().answered || requests.front().bad_fcs) &&
         g_now - requests.front().t_sent > 0)
    requests.pop_front();
}

void HostAgent::send_frame(const std::vector<uint8_t> &frame, bool bad_fcs) {
  std::vector<uint8_t> f = frame;
  while (f.size() < 60) f.push_back(0);
  uint32_t fcs = crc32_eth(f.data(), int(f.size()));
  if (bad_fcs) fcs ^= 0x00010000u;
  for (int k = 0; k < 4; k++) f.push_back(uint8_t(fcs >> (8 * k)));
  for (int k = 0; k < 7; k++) tx.push_back(0x55);
  tx.push_back(0xD5);
  for (auto b : f) tx.push_back(b);
  tx.push_back(0x100);
  frames_sent++;
  bad_sent += bad_fcs;
  sent.push_back(frame);
  sent_bad.push_back(bad_fcs);
}

// One byte time towards the FPGA; 0x100 in the queue marks a frame end
void HostAgent::tx_byte(int *data, int *dv, int *er) {
  *er = 0;
  if (gap > 0 || tx.empty()) {
    if (gap > 0) gap--;
    *data = 0;
    *dv = 0;
    return;
  }
  int b = tx.front();
  tx.pop_front();
  if (b == 0x100) {
    gap = 11;
    *data = 0;
    *dv = 0;
    return;
  }
  *data = b;
  *dv = 1;
}

void HostAgent::rx_byte(double now, int data, int dv, int er) {
  g_now = now;
  if (dv) {
    if (!rx_active) rx.clear();
    rx_active = true;
    rx.push_back(uint8_t(data));
    rx_error |= er != 0;
    return;
  }
  if (!rx_active) return;
  rx_active = false;

  // Strip the preamble and check the FCS
  size_t i = 0;
  while (i < rx.size() && rx[i] == 0x55) i++;
  if (i >= rx.size() || rx[i] != 0xD5 || i > 7) {
    error("host: frame from the FPGA without preamble and SFD (%zu bytes)", rx.size());
    return;
  }
  std::vector<uint8_t> f(rx.begin() + long(i) + 1, rx.end());
  if (f.size() < 64) {
    error("host: runt frame of %zu bytes from the FPGA", f.size());
    return;
  }
  uint32_t fcs = crc32_eth(f.data(), int(f.size() - 4));
  uint32_t got = uint32_t(f[f.size() - 4]) | uint32_t(f[f.size() - 3]) << 8 |
                 uint32_t(f[f.size() - 2]) << 16 | uint32_t(f[f.size() - 1]) << 24;
  f.resize(f.size() - 4);
  frames_received++;
  if (fcs != got || rx_error) {
    fcs_errors++;
    if (g_tb->score) g_tb->score->host_frame(f, false);
  } else {
    if (g_tb->score) g_tb->score->host_frame(f, true);
  }
  rx_error = false;
}

}  // namespace tb
