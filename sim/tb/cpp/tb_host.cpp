// Host port agent

#include "tb.hpp"
#include "tb_score.hpp"

namespace tb {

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
