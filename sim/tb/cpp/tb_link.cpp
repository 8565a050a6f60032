// Radio link agent

#include <cmath>
#include <cstring>

#include "tb.hpp"
#include "tb_score.hpp"

namespace tb {

void RadioLink::init(int r, const LinkSpec &s, uint64_t seed) {
  radio = r;
  spec = s;
  rng.seed(seed * 1000003ULL + uint64_t(r) * 7919ULL + 1);
}

// Own clock of the radio: fixed offset plus a slow sine drift
double RadioLink::ui_ns(double now) const {
  double ppm = spec.ppm;
  if (spec.drift_ppm != 0)
    ppm += spec.drift_ppm * sin(2 * M_PI * (now / (spec.drift_period_us * 1000.0) + spec.phase));
  return kUiNs / (1.0 + ppm * 1e-6);
}

void RadioLink::start_drop(double now, double dur_ns, bool clock_stop, bool midframe) {
  if (drop_phase != 0) return;
  drop_phase = 1;
  drop_clock_stop = clock_stop;
  drop_midframe = midframe;
  drop_dur = dur_ns;
  info("%s %d: link drop requested (%s%s, %.1f us)", who(), radio, clock_stop ? "clock stop" : "garbage",
       midframe ? ", mid-frame" : "", dur_ns / 1000.0);
  (void)now;
}

void RadioLink::retrain(double now) {
  info("%s %d: receiver retrains alone", who(), radio);
  lose_lock("forced retrain");
  (void)now;
}

uint8_t RadioLink::next_byte(double now, bool *clock) {
  g_now = now;

  // Receive clock from the FPGA lost
  if (rx_locked && last_ui_time >= 0 && now - last_ui_time > 60.0) lose_lock("receive clock lost");
  if (nib_phase[0] >= 0 && last_ui_time >= 0 && now - last_ui_time > 60.0 && !rx_locked) {
    nib_phase[0] = nib_phase[1] = -1;
    lock_stage = 0;
  }

  // Link stopped: clock held or garbage sent
  if (drop_phase == 3) {
    if (now >= drop_until) {
      drop_phase = 0;
      info("%s %d: link restored, training", who(), radio);
      tx_data_mode = false;
      lock_report = false;
      other_retraining = false;
      next_ts = 1;
      out.clear();
    } else {
      *clock = !drop_clock_stop;
      return drop_clock_stop ? 0 : uint8_t(rng());
    }
  }

  if (out.empty() && drop_phase == 4) {
    drop_phase = 3;
    drop_until = now + drop_dur;
    link_drops++;
    if (sink) sink->link_dropped(radio, now);
    *clock = !drop_clock_stop;
    return drop_clock_stop ? 0 : uint8_t(rng());
  }

  if (out.empty()) refill(now);
  uint8_t b = out.front();
  out.pop_front();
  cycle++;
  *clock = true;
  if (out_is_frame && out.empty()) {
    out_is_frame = false;
    double end = now + 4 * ui_ns(now);
    if (sink) sink->frame_sent(radio, current, current_start, end);
  }
  return b;
}

void RadioLink::refill(double now) {
  out_is_frame = false;

  // Drop sequence: flush idles, an optional partial frame, then stop
  if (drop_phase == 1) {
    for (int i = 0; i < 16; i++) out.push_back(kIdle);
    drop_phase = drop_midframe ? 2 : 4;
    return;
  }
  if (drop_phase == 2) {
    Frame f;
    f.type = FT_RECIPIENT;
    f.body.put(0, 13, 8191);
    auto bytes = f.bytes();
    int n = 2 + int(rng() % 30);
    for (int i = 0; i < n; i++) out.push_back(bytes[i]);
    drop_phase = 4;
    return;
  }

  // Mode changes at word and frame boundaries
  if (!tx_data_mode && rx_locked && lock_report) {
    tx_data_mode = true;
    data_entries++;
    status_cycle = cycle - 2048;
    info("%s %d: data mode", who(), radio);
  } else if (tx_data_mode && (!rx_locked || other_retraining)) {
    tx_data_mode = false;
    info("%s %d: back to training (%s)", who(), radio, rx_locked ? "other side retrains" : "receiver lost lock");
    lock_report = false;
    next_ts = 1;
    if (sink) sink->radio_left_data(radio, now);
  }
  other_retraining = false;

  if (!tx_data_mode) {
    if (next_ts == 1) {
      for (int i = 0; i < 8; i++) out.push_back(kTs1);
      next_ts = 2;
    } else {
      uint8_t l = rx_locked ? kLocked : kUnlocked;
      const uint8_t w[8] = {kTs2A, kTs2B, kTs2A, kTs2B, kTs2A, kTs2B, l, uint8_t(~l)};
      for (auto x : w) out.push_back(x);
      next_ts = 1;
    }
    return;
  }

  // Data mode: link status every 1,024 cycles, then queued frames, else idle
  if (cycle - status_cycle >= 1024 && !hold_status) {
    status_cycle = cycle;
    current = TxItem{};
    current.frame.type = FT_LINK_STAT;
    current.frame.body.put(0, 1, rx_locked);
    current.frame.body.put(1, 1, 1);
    current.frame.body.put(16, 32, rx_crc_err);
    current.frame.body.put(48, 32, rx_frames);
  } else if (!queue.empty() && queue.front().not_before <= now) {
    current = queue.front();
    queue.pop_front();
  } else {
    out.push_back(kIdle);
    return;
  }
  auto bytes = current.frame.bytes();
  if (now < corrupt_until) current.corrupt = true;
  if (current.corrupt) {
    int bit = int(rng() % 256);
    bytes[2 + bit / 8] ^= uint8_t(1 << (bit % 8));
    crc_errors_sent++;
  }
  for (auto x : bytes) out.push_back(x);
  out_is_frame = true;
  current_start = now;
  frames_sent++;
}

// Receive side: one unit interval of both pairs
void RadioLink::rx_ui(double now, int d0, int d1) {
  g_now = now;
  last_ui_time = now;
  ui_count++;
  sh[0] = (sh[0] >> 1) | (uint32_t(d0 & 1) << 31);
  sh[1] = (sh[1] >> 1) | (uint32_t(d1 & 1) << 31);

  // Nibble alignment of each pair on a TS1 word
  for (int p = 0; p < 2; p++) {
    if (nib_phase[p] < 0 && sh[p] == 0x11111111u && now >= rx_hold_until) {
      nib_phase[p] = int(ui_count % 4);
      nib_hist[p].clear();
    }
  }
  bool event[2] = {false, false};
  for (int p = 0; p < 2; p++) {
    if (nib_phase[p] >= 0 && int(ui_count % 4) == nib_phase[p]) {
      nib_hist[p].push_back(uint8_t(sh[p] >> 28));
      if (nib_hist[p].size() > 4) nib_hist[p].pop_front();
      event[p] = true;
    }
  }
  if (!event[0] || nib_phase[1] < 0 || nib_hist[0].size() < 2 || nib_hist[1].size() < 2) return;

  // Pair 1 one nibble late, aligned, one nibble early
  auto &h0 = nib_hist[0];
  auto &h1 = nib_hist[1];
  uint8_t cand[3] = {
      uint8_t(h0[h0.size() - 2] | (h1.back() << 4)),
      uint8_t(h0.back() | (h1.back() << 4)),
      uint8_t(h0.back() | (h1[h1.size() - 2] << 4)),
  };
  double t_start = now - 3.5 * kUiNs;

  if (lock_stage == 0) {
    // Byte alignment and deskew: first good TS2 under any setting
    for (int c = 0; c < 3; c++) {
      auto &wv = search[c];
      wv.push_back(cand[c]);
      if (wv.size() > 8) wv.erase(wv.begin());
      if (wv.size() == 8 && wv[0] == kTs2A && wv[1] == kTs2B && wv[2] == kTs2A &&
          wv[3] == kTs2B && wv[4] == kTs2A && wv[5] == kTs2B &&
          (wv[6] == kLocked || wv[6] == kUnlocked) && wv[7] == uint8_t(~wv[6])) {
        skew = c;
        lock_stage = 1;
        good_ts2 = 1;
        word.clear();
        parse_state = 0;
        for (auto &s : search) s.clear();
        return;
      }
    }
    return;
  }
  rx_byte(cand[skew], t_start);
}

void RadioLink::lose_lock(const char *why) {
  if (rx_locked) {
    rx_lock_losses++;
    info("%s %d: receiver lost lock (%s)", who(), radio, why);
  }
  rx_locked = false;
  lock_stage = 0;
  nib_phase[0] = nib_phase[1] = -1;
  err_run = 0;
  word.clear();
  parse_state = 0;
  for (auto &s : search) s.clear();
}

void RadioLink::rx_error(const char *why) {
  if (!rx_locked) {
    // A bad word while locking returns to byte alignment
    lock_stage = 0;
    for (auto &s : search) s.clear();
    return;
  }
  rx_framing_err += strcmp(why, "crc") != 0;
  if (++err_run >= 4) lose_lock("four errors in a row");
}

// Byte parser of a receiver past byte alignment
void RadioLink::rx_byte(uint8_t b, double t) {
  if (rx_locked) {
    rx_bytes++;
    rx_frame_bytes += b != kIdle || parse_state != 0;
  }
  if (parse_state == 0) {
    word.clear();
    if (b == kIdle && rx_locked) return;
    word_start = t;
    if (b == kSync && rx_locked) parse_state = 36;
    else if (b == kTs1) parse_state = 8;
    else if (b == kTs2A) parse_state = 8;
    else {
      rx_error("byte between frames");
      return;
    }
  }
  word.push_back(b);
  if (int(word.size()) < parse_state) return;
  parse_state = 0;

  if (word.size() == 8 && word[0] == kTs1) {
    bool good = true;
    for (auto x : word) good &= x == kTs1;
    if (good) err_run = 0;
    else rx_error("bad TS1");
    return;
  }
  if (word.size() == 8) {
    bool good = word[1] == kTs2B && word[2] == kTs2A && word[3] == kTs2B && word[4] == kTs2A &&
                word[5] == kTs2B && (word[6] == kLocked || word[6] == kUnlocked) &&
                word[7] == uint8_t(~word[6]);
    if (!good) {
      rx_error("bad TS2");
      return;
    }
    err_run = 0;
    if (!rx_locked) {
      if (++good_ts2 >= 4 && g_now >= rx_hold_until) {
        rx_locked = true;
        info("%s %d: receiver locked", who(), radio);
      }
      return;
    }
    if (word[6] == kLocked && !tx_data_mode) lock_report = true;
    if (word[6] == kUnlocked && tx_data_mode) other_retraining = true;
    return;
  }

  // A whole frame
  Frame f;
  f.type = word[1];
  for (int k = 0; k < 32; k++) f.body.b[k] = word[2 + k];
  uint16_t crc = uint16_t(word[34] << 8 | word[35]);
  bool type_ok = f.type == FT_LINK_STAT || f.type == FT_BA_STATION || f.type == FT_BA_CONT ||
                 f.type == FT_RETRY;
  if (g_tb->cfg.selftest || fpga_side) type_ok = f.type >= FT_RECIPIENT && f.type <= FT_LINK_STAT;
  if (g_tb->cfg.selftest) type_ok |= f.type >= FT_BA_STATION && f.type <= FT_RETRY;
  if (!type_ok) {
    rx_error("frame type");
    return;
  }
  if (crc16(&word[1], 33) != crc) {
    rx_crc_err++;
    rx_error("crc");
    if (sink) sink->rx_crc_error(radio, word_start);
    return;
  }
  err_run = 0;
  rx_frames++;
  if (!tx_data_mode) lock_report = true;
  if (f.type == FT_LINK_STAT) rx_status_frames++;
  if (f.type == FT_BA_STATION || f.type == FT_BA_CONT) rx_ba_frames++;
  if (f.type == FT_RETRY) rx_retry_frames++;
  if (sink) sink->rx_frame(radio, f, word_start, t + 4 * kUiNs);
}

}  // namespace tb
