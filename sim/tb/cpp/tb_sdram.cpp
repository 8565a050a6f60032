// SDR SDRAM model with timing checks

#include <cstdarg>
#include <cstdio>

#include "tb.hpp"

namespace tb {

// Package timing, in cycles of the SDRAM clock at the pins
constexpr int kCl = 3, kTrcd = 3, kTrp = 3, kTras = 6, kTrc = 9, kTrfc = 9, kTrrd = 2, kTwr = 2,
              kTmrd = 2;
constexpr double kTrasMaxNs = 100000, kTckMinNs = 7.49, kRefreshMaxNs = 15625;

// A controller reset may pause refresh this long, the specification's figure
constexpr double kRetentionNs = 4e6;

Sdram::Sdram() : mem(size_t(4) << 20, 0) {}

uint32_t &Sdram::table_word(int handle, int w) {
  int bank = handle & 3;
  int row = (handle >> 3) & 0x3ff;
  int col = ((handle >> 2) & 1) << 7 | (w & 127);
  return word(bank, row, col);
}

void Sdram::violation(const char *fmt, ...) {
  violations++;
  char buf[256];
  va_list ap;
  va_start(ap, fmt);
  vsnprintf(buf, sizeof buf, fmt, ap);
  va_end(ap);
  if (violations <= 20) info("sdram violation: %s (cycle %lld)", buf, (long long)cyc_);
}

void Sdram::finish_burst_precharge(int b) {
  bank_[b].active = false;
  bank_[b].t_pre = cyc_;
  bank_[b].auto_pre = false;
}

void Sdram::edge(double now, int cke, int cs_n, int ras_n, int cas_n, int we_n, int dqm, int ba,
                 int a, uint32_t dq_in, uint32_t *dq_out, int *dq_oe) {
  g_now = now;
  cyc_++;
  cycles++;
  *dq_out = 0;
  *dq_oe = 0;
  if (first_edge_ns < 0) first_edge_ns = now;
  if (last_edge_ns >= 0 && now - last_edge_ns < kTckMinNs && init_state >= 3)
    violation("clock period %.3f ns below tCK", now - last_edge_ns);
  last_edge_ns = now;

  // Auto precharge that falls due
  for (int b = 0; b < 4; b++)
    if (bank_[b].auto_pre && cyc_ >= bank_[b].auto_pre_at) finish_burst_precharge(b);

  // Decode
  enum { NOP, ACT, RD, WR, PRE, REF, MRS, BST } cmd = NOP;
  if (!cs_n) {
    int code = ras_n << 2 | cas_n << 1 | we_n;
    switch (code) {
      case 0b011: cmd = ACT; break;
      case 0b101: cmd = RD; break;
      case 0b100: cmd = WR; break;
      case 0b010: cmd = PRE; break;
      case 0b001: cmd = REF; break;
      case 0b000: cmd = MRS; break;
      case 0b110: cmd = BST; break;
      default: cmd = NOP;
    }
  }
  // CKE low is the controller's reset, after which it initializes again. The
  // part stays powered, so the power-up wait counts from the first edge with
  // CKE high only, and a later initialization needs just one NOP to leave
  // power-down.
  if (!cke) {
    if (cmd != NOP) violation("command %d with CKE low", cmd);
    if (init_state != 0) {
      info("sdram: CKE low, initialization starts again");
      reinit = init_state >= 3;
      init_state = 0;
      init_refs = 0;
      mode_set = false;
    }
    cke_low = true;
    return;
  }
  if (t_first_edge < 0) t_first_edge = now;
  if (cke_low && cmd != NOP) violation("command %d in the power-down exit cycle", cmd);
  cke_low = false;

  // Initialization sequence
  if (cmd != NOP && init_state == 0) {
    if (now - t_first_edge < init_wait_ns)
      violation("command before the %.0f us power-up wait (%.1f us)", init_wait_ns / 1000,
                (now - t_first_edge) / 1000);
    if (cmd != PRE || !(a & 0x400)) violation("initialization must start with PRECHARGE ALL");
    init_state = 1;
  } else if (init_state == 1) {
    if (cmd == ACT || cmd == RD || cmd == WR)
      violation("access before the refreshes and mode register set of initialization");
    if (cmd == REF) init_refs++;
    if (cmd == MRS) mode_set = true;
    if (init_refs >= 2 && mode_set) {
      init_state = 3;
      info("sdram: initialization complete");
    }
  }

  // Command legality and timing
  int64_t c = cyc_;
  if (cmd != NOP && c - t_mrs < kTmrd) violation("command %d within tMRD of MODE REGISTER SET", cmd);
  if (cmd != NOP && c - t_ref < kTrfc) violation("command %d within tRFC of AUTO REFRESH", cmd);
  Bank &bk = bank_[ba & 3];
  if (cmd == ACT || cmd == RD || cmd == WR) last_access_ns = now;
  switch (cmd) {
    case ACT:
      activates++;
      if (bk.active) violation("ACTIVE to an open bank %d", ba);
      if (c - bk.t_pre < kTrp) violation("tRP: ACTIVE %lld cycles after PRECHARGE, bank %d", (long long)(c - bk.t_pre), ba);
      if (c - bk.t_act < kTrc) violation("tRC: ACTIVE %lld cycles after ACTIVE, bank %d", (long long)(c - bk.t_act), ba);
      if (c - t_last_act_any < kTrrd) violation("tRRD: ACTIVE %lld cycles after ACTIVE of another bank", (long long)(c - t_last_act_any));
      bk.active = true;
      bk.row = a & 0xfff;
      bk.t_act = c;
      bk.t_act_ns = now;
      bk.accessed = false;
      t_last_act_any = c;
      break;
    case RD:
    case WR: {
      if (!bk.active) violation("%s to idle bank %d", cmd == RD ? "READ" : "WRITE", ba);
      if (c - bk.t_act < kTrcd) violation("tRCD: %s %lld cycles after ACTIVE, bank %d", cmd == RD ? "READ" : "WRITE", (long long)(c - bk.t_act), ba);
      if (cmd == RD && burst_write && c - bk.t_last_write < 1) violation("READ on the write data cycle");
      if (!bk.accessed) {
        bk.accessed = true;
        (cmd == RD ? read_transfers : write_transfers)++;
      }
      burst_read = cmd == RD;
      burst_write = cmd == WR;
      burst_bank = ba & 3;
      burst_col = a & 0xff;
      burst_left = full_page ? 256 : bl;
      if (a & 0x400) {
        if (full_page) violation("auto precharge with a full-page burst");
        bk.auto_pre = true;
        bk.auto_pre_at = cmd == RD ? c + bl : c + bl - 1 + kTwr;
        if (cmd == RD && c + bl - bk.t_act < kTras) bk.auto_pre_at = bk.t_act + kTras;
      }
      if (cmd == RD) reads++;
      else writes++;
      break;
    }
    case PRE: {
      for (int b = 0; b < 4; b++) {
        if (!(a & 0x400) && b != (ba & 3)) continue;
        Bank &p = bank_[b];
        if (!p.active) continue;
        if (c - p.t_act < kTras) violation("tRAS: PRECHARGE %lld cycles after ACTIVE, bank %d", (long long)(c - p.t_act), b);
        if (now - p.t_act_ns > kTrasMaxNs) violation("tRAS max exceeded, bank %d", b);
        if (c - p.t_last_write < kTwr) violation("tWR: PRECHARGE %lld cycles after write data, bank %d", (long long)(c - p.t_last_write), b);
        if (p.auto_pre) violation("PRECHARGE of bank %d with auto precharge pending", b);
        p.active = false;
        p.t_pre = c;
        if ((burst_read || burst_write) && burst_bank == b) {
          burst_left = 0;
          burst_read = burst_write = false;
        }
      }
      break;
    }
    case REF:
      refreshes++;
      for (int b = 0; b < 4; b++) {
        if (bank_[b].active) violation("AUTO REFRESH with bank %d open", b);
        if (c - bank_[b].t_pre < kTrp) violation("tRP: AUTO REFRESH %lld cycles after PRECHARGE", (long long)(c - bank_[b].t_pre));
      }
      if (c - t_ref < kTrc) violation("AUTO REFRESH within tRC of AUTO REFRESH");
      if (init_state >= 3 && t_last_ref_ns >= 0 && now - t_last_ref_ns > kRefreshMaxNs)
        violation("refresh interval %.2f us above 15.625 us", (now - t_last_ref_ns) / 1000);
      if (reinit && t_last_ref_ns >= 0 && now - t_last_ref_ns > kRetentionNs)
        violation("no refresh for %.0f us across a controller reset, the table is not kept",
                  (now - t_last_ref_ns) / 1000);
      reinit = false;
      if (t_last_ref_ns >= 0 && now - t_last_ref_ns > max_ref_gap_ns && init_state >= 3)
        max_ref_gap_ns = now - t_last_ref_ns;
      t_last_ref_ns = now;
      t_ref = c;
      break;
    case MRS: {
      for (int b = 0; b < 4; b++)
        if (bank_[b].active) violation("MODE REGISTER SET with bank %d open", b);
      int bl_code = a & 7, mode_cl = (a >> 4) & 7;
      if (mode_cl != kCl) violation("CAS latency %d set, the package needs %d", mode_cl, kCl);
      if (a & 8) violation("interleaved bursts are not modelled");
      if ((a >> 7) & 3) violation("reserved operating mode");
      full_page = bl_code == 7;
      if (bl_code <= 3) bl = 1 << bl_code;
      else if (!full_page) violation("reserved burst length code %d", bl_code);
      if (a & 0x200) bl = 1, full_page = false;
      t_mrs = c;
      mode_set = true;
      break;
    }
    case BST:
      burst_left = 0;
      burst_read = burst_write = false;
      break;
    default:
      break;
  }
  if (init_state >= 3 && !reinit && t_last_ref_ns >= 0 && now - t_last_ref_ns > kRefreshMaxNs &&
      !refresh_late_flagged) {
    refresh_late_flagged = true;
    violation("no AUTO REFRESH for %.2f us", (now - t_last_ref_ns) / 1000);
  }
  if (cmd == REF) refresh_late_flagged = false;

  // Data of the burst at this edge
  dqm_prev[1] = dqm_prev[0];
  dqm_prev[0] = dqm;
  if (burst_left > 0) {
    Bank &b = bank_[burst_bank];
    uint32_t &m = word(burst_bank, b.row, burst_col);
    if (burst_write) {
      if (!dqm) m = dq_in;
      b.t_last_write = c;
    } else {
      read_pipe.push_back({c + kCl, {m, 1}});
    }
    busy_cycles++;
    burst_col = full_page ? ((burst_col + 1) & 0xff)
                          : ((burst_col & ~(bl - 1)) | ((burst_col + 1) & (bl - 1)));
    if (--burst_left == 0) burst_read = burst_write = false;
  }

  // Read data to be valid at the next edge, masked by DQM two cycles ahead
  *dq_oe = 0;
  *dq_out = 0;
  while (!read_pipe.empty() && read_pipe.front().first <= c) read_pipe.pop_front();
  if (!read_pipe.empty() && read_pipe.front().first == c + 1 && !dqm_prev[1]) {
    *dq_out = read_pipe.front().second.first;
    *dq_oe = 1;
  }
}

void Sdram::report() const {
  double span_s = (last_edge_ns - first_edge_ns) * 1e-9;
  if (span_s > 0)
    info("sdram: %.0f line reads/s and %.0f line writes/s over the run", double(read_transfers) / span_s,
         double(write_transfers) / span_s);
  info("sdram: %llu cycles, %llu activates, %llu reads, %llu writes, %llu refreshes, data bus %.1f %%, "
       "longest refresh gap %.2f us, %llu violations",
       (unsigned long long)cycles, (unsigned long long)activates, (unsigned long long)reads,
       (unsigned long long)writes, (unsigned long long)refreshes,
       cycles ? 100.0 * double(busy_cycles) / double(cycles) : 0.0, max_ref_gap_ns / 1000,
       (unsigned long long)violations);
}

}  // namespace tb
