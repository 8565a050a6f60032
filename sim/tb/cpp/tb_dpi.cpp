// Testbench DPI-C entry points

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>

#include "svdpi.h"
#include "tb.hpp"
#include "tb_score.hpp"
#include "tb_traffic.hpp"

namespace tb {
extern uint64_t g_checks_passed, g_checks_failed;
}

using namespace tb;

extern "C" void tb_stub_report() __attribute__((weak));
extern "C" void tb_standin_init() __attribute__((weak));

namespace {

Testbench g_bench;
bool g_ok = false;
double g_reset_until = 0;

// Domains a case can reset alone, bit i of the mask tb_tick hands back
const char *const kDomains[] = {"tx_clk_left", "tx_clk_right", "engine_clk", "sdram_clk", "host_clk"};
constexpr int kEngineDomain = 2, kHostDomain = 4;
double g_domain_until[5] = {-1, -1, -1, -1, -1};
bool g_domain_held[5] = {false, false, false, false, false};

void preload_windows() {
  for (auto &w : g_bench.cfg.windows) {
    if (w.via_host) continue;
    for (int h = w.first; h <= w.last; h++) {
      lipper::Header hd;
      hd.handle = h;
      hd.aid = w.aid >= 0 ? w.aid : (h * 7 + 1) & 0xfff;
      hd.tid = w.tid;
      hd.role = w.role;
      hd.size_code = w.size_code;
      hd.retry_limit = w.limit;
      hd.link_mask = w.links;
      hd.win_start = w.ws;
      g_bench.score->open_window(hd, 0);
      auto slot = g_bench.model.slot_image(h);
      for (int k = 0; k < lipper::kLineWords; k++) g_bench.sdram.table_word(h, k) = slot[size_t(k)];
    }
  }
}

// Header of a window named in the case, for the host's session commands
bool case_window(int handle, lipper::Header &h, bool &via_host) {
  for (auto &w : g_bench.cfg.windows) {
    if (w.first != handle) continue;
    h.handle = handle;
    h.aid = w.aid >= 0 ? w.aid : (handle * 7 + 1) & 0xfff;
    h.tid = w.tid;
    h.role = w.role;
    h.size_code = w.size_code;
    h.retry_limit = w.limit;
    h.link_mask = w.links;
    h.win_start = w.ws;
    via_host = w.via_host;
    return true;
  }
  h = lipper::Header{};
  h.handle = handle;
  via_host = false;
  return false;
}

// One register operation: read A [V] [mask M] [status S], write A V
// [status S], op CODE A V [status S]
bool parse_host_op(const std::vector<std::string> &w, HostOp &o) {
  auto num = [](const std::string &t) { return uint32_t(strtoul(t.c_str(), nullptr, 0)); };
  size_t i = 1;
  if (w.empty()) return false;
  if (w[0] == "read") o.op = 1;
  else if (w[0] == "write") o.op = 2;
  else if (w[0] == "op" && w.size() >= 2) o.op = int(num(w[i++]));
  else return false;
  if (i >= w.size()) return false;
  o.addr = num(w[i++]) & 0xffffff;
  if (o.op != 1) {
    if (i >= w.size()) return false;
    o.data = num(w[i++]);
  } else if (i < w.size() && w[i] != "mask" && w[i] != "status" && w[i] != "min") {
    o.check = true;
    o.expect = num(w[i++]);
  }
  while (i + 1 < w.size()) {
    if (w[i] == "mask") o.mask = num(w[i + 1]);
    else if (w[i] == "min" && o.op == 1 && !o.check) {
      o.check = o.at_least = true;
      o.expect = num(w[i + 1]);
    }
    else if (w[i] == "status") o.status = int(num(w[i + 1]));
    else return false;
    i += 2;
  }
  return i == w.size();
}

// Host events: register operations separated by ",", session commands,
// counter reads, bursts and malformed frames
void run_host_event(Event &e) {
  HostAgent &h = g_bench.host;
  auto arg = [&](size_t i) { return i < e.args.size() ? e.args[i] : std::string(); };
  auto has = [&](const char *word) { return std::find(e.args.begin(), e.args.end(), word) != e.args.end(); };
  const std::string &what = arg(0);
  int n1 = atoi(arg(1).c_str());

  if (what == "read" || what == "write" || what == "op") {
    std::vector<HostOp> ops;
    std::vector<std::string> seg;
    for (size_t i = 0; i <= e.args.size(); i++) {
      if (i < e.args.size() && e.args[i] != ",") {
        seg.push_back(e.args[i]);
        continue;
      }
      HostOp o;
      if (!parse_host_op(seg, o)) {
        fail_check("host operation '%s' cannot be parsed", seg.empty() ? "" : seg[0].c_str());
        return;
      }
      ops.push_back(o);
      seg.clear();
    }
    h.add_request(ops);
  } else if (what == "none") {
    h.add_request({});
  } else if (what == "irq") {
    // Level of host_irq once the steps before have been answered
    int want = n1 & 1;
    HostStep s;
    s.check_only = true;
    s.start = [want]() {
      if (g_bench.host_irq != want) fail_check("host_irq is %d, expected %d", g_bench.host_irq, want);
      else pass_check("host_irq is %d", want);
    };
    h.steps.push_back(s);
  } else if (what == "delay_step") {
    // delay_step MASK up|down COUNT: COUNT writes of DELAY_STEP, each one
    // once the request of the one before has had time to finish. A request
    // loads the default and then steps each lane of the radio every four
    // receive clock cycles (6.67 ns), so 30 ns a tap and 200 ns for the
    // handshakes are allowed from the write's response on.
    uint32_t mask = uint32_t(strtoul(arg(1).c_str(), nullptr, 0)) & 0xff;
    bool down = arg(2) == "down";
    if (arg(2) != "up" && !down) {
      fail_check("host delay_step needs up or down, got '%s'", arg(2).c_str());
      return;
    }
    int count = atoi(arg(3).c_str());
    for (int k = 0; k < count; k++) {
      HostStep s;
      s.ops = {HostOp{}};
      s.ops[0].op = 2;
      s.ops[0].addr = 0x000030;
      s.ops[0].data = mask | uint32_t(down) << 8;
      s.start = [mask, down]() {
        for (int lane = 0; lane < 8; lane++) {
          if (!(mask >> lane & 1)) continue;
          int &c = g_bench.delay_counts[size_t(lane / 2)][size_t(lane % 2)];
          c = std::max(0, std::min(127, c + (down ? -1 : 1)));
        }
      };
      s.done = [mask](HostRequest &) {
        int longest = 0;
        for (int lane = 0; lane < 8; lane++)
          if (mask >> (lane & ~1) & 3) longest = std::max(longest, g_bench.delay_counts[size_t(lane / 2)][size_t(lane % 2)]);
        if (!g_bench.host.steps.empty()) g_bench.host.steps.front().delay_ns = 200 + 30.0 * longest;
      };
      h.steps.push_back(s);
    }
    HostStep last;
    last.check_only = true;
    last.start = [mask, down, count]() {
      info("host: %d DELAY_STEP writes of lanes %02x %s answered", count, mask, down ? "down" : "up");
    };
    h.steps.push_back(last);
  } else if (what == "delay_taps") {
    // delay_taps R L N: the tap count of lane L of radio R, once the steps
    // before it have been answered and a request of 127 taps could finish
    int r = n1 & 3, lane = atoi(arg(2).c_str()) & 1, want = atoi(arg(3).c_str());
    HostStep s;
    s.check_only = true;
    s.delay_ns = 200 + 30.0 * 127;
    s.start = [r, lane, want]() {
      int got = g_bench.delay_taps[size_t(r)][size_t(lane)];
      if (got < 0) fail_check("radio %d lane %d: no DELAYF tap count seen", r, lane);
      else if (got != want) fail_check("radio %d lane %d: DELAYF at %d taps, expected %d", r, lane, got, want);
      else pass_check("radio %d lane %d: DELAYF at %d taps", r, lane, got);
    };
    h.steps.push_back(s);
  } else if (what == "open" || what == "close" || what == "read_row" || what == "fetch") {
    lipper::Header hd;
    bool via_host = false;
    bool known = case_window(n1, hd, via_host);
    (void)via_host;
    if (what == "open" && !known) {
      fail_check("host open %d: the case has no window %d", n1, n1);
      return;
    }
    // size_code C opens with a size code the case's window list cannot name
    for (size_t i = 2; i + 1 < e.args.size(); i++)
      if (e.args[i] == "size_code") hd.size_code = atoi(e.args[i + 1].c_str());
    int code = what == "open" ? 1 : what == "close" ? 2 : what == "read_row" ? 3 : 5;
    int row = what == "read_row" ? atoi(arg(2).c_str()) & 7 : 0;
    HostDone check_row = nullptr;
    if (code == 3) {
      // Read the row the command left in SESS_DATA0-7 and compare it with
      // the model's row at the cache response
      check_row = [&h](HostRequest &) {
        std::vector<HostOp> ops;
        for (int k = 0; k < 8; k++) {
          HostOp o;
          o.addr = 0x120 + 4 * uint32_t(k);
          o.check = true;
          o.expect = uint32_t(h.session.row_data.w[size_t(k / 2)] >> (32 * (k % 2)));
          ops.push_back(o);
        }
        h.steps.push_front(HostStep{});
        h.steps.front().ops = ops;
        h.steps.front().done = [](HostRequest &r) {
          info("host: row read over SESS_DATA, word 0 %08x", r.ops[0].got);
        };
      };
    }
    h.add_session(code, hd, row, 0, has("busy_check"), check_row);
  } else if (what == "flush") {
    lipper::Header hd;
    h.add_session(4, hd, 0, n1 & 3, has("busy_check"));
  } else if (what == "counters") {
    h.add_counters(false);
  } else if (what == "burst") {
    h.add_burst(n1, std::max(1, std::min(128, atoi(arg(2).c_str()))));
  } else if (what == "bad_fcs" || what == "bad_type" || what == "bad_count" || what == "short" ||
             what == "short_word" || what == "runt" || what == "long") {
    // Malformed frames. Each one is dropped, a bad FCS counts in
    // CG_HOST_FCS_ERR and everything else in CG_HOST_BAD.
    uint32_t addr = uint32_t(strtoul(arg(1).c_str(), nullptr, 0));
    int count = what == "bad_count" ? 129 : what == "short" ? 8 : what == "short_word" ? 6 : 1;
    int ops = what == "short" ? 1 : count;
    std::vector<uint8_t> f = h.header(count, 0);
    for (int k = 0; k < ops; k++) f.insert(f.end(), {0x01, uint8_t(addr >> 16), uint8_t(addr >> 8), uint8_t(addr), 0, 0, 0, 0});
    if (what == "bad_type") {
      f[12] = 0x08;
      f[13] = 0x00;
    }
    if (what == "short_word") f.resize(f.size() - 4);
    size_t pad = what == "runt" ? 0 : what == "long" ? 1516 : 60;
    while (f.size() < pad) f.push_back(0);
    h.add_frame(f, what == "bad_fcs", what == "bad_fcs" ? 0 : 1);
  } else {
    fail_check("event host %s is not known", what.c_str());
  }
}

void run_event(Event &e, double now) {
  e.done = true;
  auto arg = [&](size_t i) { return i < e.args.size() ? e.args[i] : std::string(); };
  auto radio = [&]() {
    int r = atoi(arg(0).c_str());
    return r < 0 || r > 3 ? 0 : r;
  };
  info("event: %s %s %s %s", e.action.c_str(), arg(0).c_str(), arg(1).c_str(), arg(2).c_str());
  if (e.action == "drop") {
    bool clock_stop = arg(1) != "garbage";
    double dur = atof(arg(2).c_str()) * 1000;
    bool mid = false;
    for (auto &a : e.args) mid |= a == "midframe";
    g_bench.link[size_t(radio())].start_drop(now, dur, clock_stop, mid);
  } else if (e.action == "retrain") {
    g_bench.link[size_t(radio())].retrain(now);
  } else if (e.action == "rx_hold") {
    g_bench.link[size_t(radio())].rx_hold_until = now + atof(arg(1).c_str()) * 1000;
    g_bench.link[size_t(radio())].retrain(now);
  } else if (e.action == "corrupt") {
    auto &q = g_bench.link[size_t(radio())].queue;
    if (arg(1) == "closing") {
      for (auto &it : q)
        if (it.closing) {
          it.corrupt = true;
          break;
        }
    } else if (arg(1) == "time") {
      g_bench.link[size_t(radio())].corrupt_until = now + atof(arg(2).c_str()) * 1000;
    } else {
      int n = atoi(arg(2).c_str());
      for (size_t i = 0; i < q.size() && n > 0; i++, n--) q[i].corrupt = true;
    }
  } else if (e.action == "reset") {
    // Board reset through rst_n, one domain through its synchronizer
    double until = now + atof(arg(1).c_str()) * 1000;
    int d = -1;
    for (int i = 0; i < 5; i++)
      if (arg(0) == kDomains[i]) d = i;
    if (arg(0) == "board") g_reset_until = until;
    else if (d < 0) fail_check("reset of %s: no such clock domain", arg(0).c_str());
    else if (g_bench.cfg.selftest || g_bench.cfg.standin_case)
      fail_check("reset of %s alone not run: the stand-in has no clock domains", arg(0).c_str());
    else {
      g_domain_until[d] = until;
    }
  } else if (e.action == "host_raw") {
    int n = atoi(arg(0).c_str());
    bool bad = arg(1) == "bad_fcs";
    for (int i = 0; i < n; i++) {
      std::vector<uint8_t> f(14 + 46 + i, 0);
      for (size_t k = 0; k < 6; k++) f[k] = 0xff;
      f[6] = 0x02;
      f[12] = 0x88;
      f[13] = 0xb5;
      for (size_t k = 14; k < f.size(); k++) f[k] = uint8_t(g_bench.rng());
      g_bench.host.send_frame(f, bad && i == 0);
    }
  } else if (e.action == "host") {
    run_host_event(e);
  } else if (e.action == "status_stop") {
    g_bench.link[size_t(radio())].status_off_until = now + atof(arg(1).c_str()) * 1000;
  } else if (e.action == "status_none") {
    RadioLink &l = g_bench.link[size_t(radio())];
    if (l.tx_data_mode) l.no_status = true;
    else l.no_status_next = true;
  } else if (e.action == "ecc") {
    // Flip one bit (corrected) or two data bits (uncorrectable) of a table
    // word: ecc H ROW WORD BIT [BIT] [silent]. Word 8 of a row holds the
    // check bytes. With silent the model and the counts are not told, which
    // only a planted fault case does.
    int handle = atoi(arg(0).c_str()) & (lipper::kNumWindows - 1);
    int row = atoi(arg(1).c_str()), word = atoi(arg(2).c_str());
    uint32_t flips = 0;
    bool silent = false;
    for (size_t i = 3; i < e.args.size(); i++) {
      if (e.args[i] == "silent") silent = true;
      else flips ^= 1u << (atoi(e.args[i].c_str()) & 31);
    }
    int n = __builtin_popcount(flips);
    if (row < 0 || row > 7 || word < 0 || word > 8 || n < 1 || n > 2 || (n == 2 && (row == 0 || word == 8))) {
      fail_check("ecc %s: needs a row, a word and one bit, or two data bits of rows 1 to 7", arg(0).c_str());
      return;
    }
    g_bench.sdram.table_word(handle, 9 * row + word) ^= flips;
    if (silent) {
    } else if (n == 1) {
      g_bench.ecc_corr_expected++;
    } else {
      g_bench.ecc_uncorr_expected++;
      g_bench.score->mark_bad(handle, row, word, flips, now);
    }
    info("ecc: handle %d row %d word %d flipped %08x in the table", handle, row, word, flips);
  } else if (e.action == "checkpoint") {
    if (g_bench.cfg.selftest) g_bench.score->compare_table("checkpoint");
    else fail_check("checkpoint at %.1f us not run: the table equals the model only once traffic has stopped", now / 1000);
  }
}

// End of a design run: the host flushes every radio with its flush radio
// command, the SDRAM must then stay idle for 5 us, and the host reads every
// counter. Returns 1 when the run can end.
int end_sequence(double now) {
  Testbench &b = g_bench;
  HostAgent &h = b.host;
  if (b.cfg.selftest || b.cfg.standin_case || b.standin) return 1;
  switch (b.end_phase) {
    case 0:
      info("end of traffic: flushing every radio through the host port");
      for (int r = 0; r < 4; r++) {
        lipper::Header none;
        h.add_session(4, none, 0, r, false, [r](HostRequest &) {
          g_bench.flushed[size_t(r)] = 1;
          g_bench.flush_end_ns = g_now;
          info("end flush of radio %d done", r);
        });
      }
      b.end_phase = 1;
      return 0;
    case 1:
      if (!h.idle()) return 0;
      b.end_limit_ns = now + 200000;
      b.end_phase = 2;
      return 0;
    case 2:
      if (now - b.sdram.last_access_ns < 5000 && now < b.end_limit_ns) return 0;
      h.add_counters(true, [](HostRequest &) { g_bench.counters_read = true; });
      b.end_phase = 3;
      return 0;
    default:
      return h.idle() ? 1 : 0;
  }
}

bool compare(double a, const std::string &op, double b) {
  if (op == "==") return a == b;
  if (op == ">=") return a >= b;
  if (op == "<=") return a <= b;
  if (op == ">") return a > b;
  return a < b;
}

const char *const kCounterNames[] = {
    "CR_RECORDS", "CR_CRC_ERR", "CR_FIFO_OVF", "CR_PARTIAL_DROP", "CR_LATE_BA", "CR_ABORT_TIME",
    "CR_ABORT_SUPER", "CR_LINK_DROP", "CR_RETRY_DROP", "CR_KEY_MISMATCH", "CR_STALE", "CR_CLOSED",
    "CR_BA_FRAMES", "CR_RETRY_FRAMES", "CR_TRIGGERS", "CR_FRAMING_ERR", "CG_HITS", "CG_MISSES",
    "CG_EVICTIONS", "CG_MERGES", "CG_REWRITES", "CG_UNPROTECTED", "CG_OVF_INSTALLS",
    "CG_DEMAND_FILLS", "CG_PREFETCHES", "CG_ECC_CORR", "CG_ECC_UNCORR", "CG_HOST_FRAMES",
    "CG_HOST_FCS_ERR", "CG_HOST_BAD", "CG_SESSION_CMDS", "CG_PIPE_SLOTS"};

// Index of a counter name: 0 to 15 for CR_*, 64 to 79 for CG_*, else -1
int counter_index(const std::string &name) {
  for (int i = 0; i < 32; i++)
    if (name == kCounterNames[i]) return i < 16 ? i : 48 + i;
  return -1;
}

// Item of a loss counter name, else -1
int loss_item(const std::string &name) {
  if (name == "CR_BA_DISCARD") return kBaDiscard;
  if (name == "CR_ANSWER_LOST") return kAnswerLost;
  return -1;
}

// Values a case can put an expectation on
bool measured(const Expect &e, double &v) {
  auto &s = g_bench.score->st;
  auto per_radio = [&](auto fn) {
    double sum = 0;
    for (int r = 0; r < 4; r++)
      if (e.radio < 0 || e.radio == r) sum += double(fn(g_bench.link[size_t(r)], r));
    return sum;
  };
  const std::string &w = e.what;
  if (w == "sdram_violations") v = double(g_bench.sdram.violations);
  else if (w == "sdram_refreshes") v = double(g_bench.sdram.refreshes);
  else if (w == "sdram_writes") v = double(g_bench.sdram.writes);
  else if (w == "sdram_reads") v = double(g_bench.sdram.reads);
  else if (w == "loop_frames") v = double(s.loop_frames);
  else if (w == "loop_lost") v = double(s.loop_lost);
  else if (w == "host_ok") v = double(s.host_ok);
  else if (w == "host_bad") v = double(s.host_bad);
  else if (w == "late_ba") v = double(s.late_ba);
  else if (w == "missing_ba") v = double(s.missing_ba);
  else if (w == "ba_exchanges") v = double(s.ba_exchanges);
  else if (w == "aborted_expected") v = double(s.aborted_expected);
  else if (w == "worst_latency_ns") v = s.worst_latency;
  else if (w == "records_committed") v = double(s.records_committed);
  else if (w == "line_writes_per_s") v = g_bench.sdram.write_rate();
  else if (w == "line_reads_per_s") v = g_bench.sdram.read_rate();
  else if (w == "retry_entries") v = double(s.retry_entries);
  else if (w == "frames_after_drop") v = double(s.frames_after_drop);
  else if (w == "retry_after_drop") v = double(s.retry_after_drop);
  else if (w == "retry_uncounted")
    v = per_radio([&](RadioLink &, int r) {
      return double(s.retry_lost[size_t(r)]) - double(g_bench.events[size_t(16 * r + lipper::CR_RETRY_DROP)]);
    });
  else if (w == "commit_gap_us") {
    v = 0;
    for (int r = 0; r < 4; r++)
      if (e.radio < 0 || e.radio == r) v = std::max(v, s.commit_gap[size_t(r)] / 1000);
  } else if (w == "status_gap_us") {
    v = 0;
    for (int r = 0; r < 4; r++)
      if (e.radio < 0 || e.radio == r) v = std::max(v, g_bench.link[size_t(r)].status_gap_ns / 1000);
  }
  else if (w == "crc_errors_seen") v = per_radio([](RadioLink &l, int) { return l.rx_crc_err; });
  else if (w == "crc_errors_sent") v = per_radio([](RadioLink &l, int) { return l.crc_errors_sent; });
  else if (w == "lock_losses") v = per_radio([](RadioLink &l, int) { return l.rx_lock_losses; });
  else if (w == "data_entries") v = per_radio([](RadioLink &l, int) { return l.data_entries; });
  else if (w == "link_drops") v = per_radio([](RadioLink &l, int) { return l.link_drops; });
  else if (w == "frames_sent") v = per_radio([](RadioLink &l, int) { return l.frames_sent; });
  else if (w == "left_data") v = per_radio([&](RadioLink &, int r) { return s.link_left_data[size_t(r)]; });
  else if (w == "flush_walks") v = per_radio([](RadioLink &, int r) { return g_bench.flush_walks[size_t(r)]; });
  else if (w == "ba_unsent") v = per_radio([](RadioLink &, int r) { return g_bench.score->ba_unsent(r, false); });
  else if (w == "answers_cut") v = per_radio([](RadioLink &, int r) { return g_bench.score->ba_unsent(r, true); });
  else if (w == "data_to_drop_us") {
    // From the FPGA's entry into data mode at the pins to the next CR_LINK_DROP pulse
    if (e.radio < 0 || g_bench.entry_to_drop_ns[size_t(e.radio)] < 0) return false;
    v = g_bench.entry_to_drop_ns[size_t(e.radio)] / 1000;
  } else if (loss_item(w) >= 0) {
    // Loss counters from the counter read over the host port at the end
    if (!g_bench.counters_read) return false;
    int item = loss_item(w);
    v = per_radio([&](RadioLink &, int r) { return g_bench.final_counters[size_t(kLossBase + 2 * r + item)]; });
  } else if (counter_index(w) >= 0) {
    // Counter events by the package name, per radio or summed for CR_*
    int i = counter_index(w);
    if (i >= lipper::kCountersPerRadio) v = double(g_bench.events[size_t(i)]);
    else v = per_radio([&](RadioLink &, int r) { return g_bench.events[size_t(16 * r + i)]; });
  } else return false;
  return true;
}

// Counter events of the engine against the model and the agents. Radios
// whose link dropped, retrained or was reset keep only the record counts exact.
void compare_events(Testbench &b) {
  auto &ev = b.events;
  auto &st = b.score->st;
  auto &mc = b.model.counters;
  int bad = 0, checked = 0;
  auto check = [&](const char *what, int index, uint64_t want) {
    checked++;
    if (ev[size_t(index)] == want) return;
    bad++;
    fail_check("counter event %s (index %d): %llu pulses, expected %llu", what, index,
               (unsigned long long)ev[size_t(index)], (unsigned long long)want);
  };

  // Compare record counts from the last engine reset release on. The reset
  // clears every counter, and a record committed in the last cycles before it
  // loses its pulse with the counter.
  auto check_model = [&](const char *what, int index) {
    uint64_t got = ev[size_t(index)] - b.host.event_base[size_t(index)];
    uint64_t want = mc[size_t(index)] - b.host.model_base[size_t(index)];
    checked++;
    if (got == want) return;
    bad++;
    fail_check("counter event %s (index %d): %llu pulses, expected %llu", what, index,
               (unsigned long long)got, (unsigned long long)want);
  };
  for (int r = 0; r < 4; r++) {
    int base = lipper::kCountersPerRadio * r;
    RadioLink &l = b.link[size_t(r)];
    info("radio %d counter events: records %llu, CRC %llu, overflow %llu, partial %llu, late BA %llu, "
         "abort time %llu, abort superseded %llu, link drop %llu, retry drop %llu, key %llu, stale %llu, "
         "closed %llu, BA frames %llu, retry frames %llu, triggers %llu, framing %llu",
         r, (unsigned long long)ev[size_t(base + 0)], (unsigned long long)ev[size_t(base + 1)],
         (unsigned long long)ev[size_t(base + 2)], (unsigned long long)ev[size_t(base + 3)],
         (unsigned long long)ev[size_t(base + 4)], (unsigned long long)ev[size_t(base + 5)],
         (unsigned long long)ev[size_t(base + 6)], (unsigned long long)ev[size_t(base + 7)],
         (unsigned long long)ev[size_t(base + 8)], (unsigned long long)ev[size_t(base + 9)],
         (unsigned long long)ev[size_t(base + 10)], (unsigned long long)ev[size_t(base + 11)],
         (unsigned long long)ev[size_t(base + 12)], (unsigned long long)ev[size_t(base + 13)],
         (unsigned long long)ev[size_t(base + 14)], (unsigned long long)ev[size_t(base + 15)]);
    check_model("CR_RECORDS", base + lipper::CR_RECORDS);
    check_model("CR_KEY_MISMATCH", base + lipper::CR_KEY_MISMATCH);
    check_model("CR_STALE", base + lipper::CR_STALE);
    check_model("CR_CLOSED", base + lipper::CR_CLOSED);
    // An overload case compares CR_FIFO_OVF with the frames lost in its limits
    bool overload = b.cfg.allowed("fifo_overflow");
    if (!overload) check("CR_FIFO_OVF", base + lipper::CR_FIFO_OVF, 0);
    if (!b.cfg.allowed("retry_drop")) check("CR_RETRY_DROP", base + lipper::CR_RETRY_DROP, 0);
    if (st.disturbed[size_t(r)]) continue;
    check("CR_CRC_ERR", base + lipper::CR_CRC_ERR, l.crc_errors_sent);
    check("CR_PARTIAL_DROP", base + lipper::CR_PARTIAL_DROP, 0);
    check("CR_LINK_DROP", base + lipper::CR_LINK_DROP, 0);
    check("CR_FRAMING_ERR", base + lipper::CR_FRAMING_ERR, 0);
    check("CR_BA_FRAMES", base + lipper::CR_BA_FRAMES, l.rx_ba_frames);
    check("CR_RETRY_FRAMES", base + lipper::CR_RETRY_FRAMES, l.rx_retry_frames);
    check("CR_TRIGGERS", base + lipper::CR_TRIGGERS, st.triggers_sent[size_t(r)]);
    // Above the specified load a closing record can wait in a full receive FIFO
    // before the engine's late measure starts, and exchanges whose records
    // come after the response interval are aborted, so these two checks hold
    // only at the specified load
    if (overload) continue;

    // Every BA late at the pins must be counted, and one counted may still be in time
    checked++;
    if (ev[size_t(base + lipper::CR_LATE_BA)] < st.late_radio[size_t(r)]) {
      bad++;
      fail_check("counter event CR_LATE_BA of radio %d: %llu, but %llu BAs were late at the pins", r,
                 (unsigned long long)ev[size_t(base + lipper::CR_LATE_BA)],
                 (unsigned long long)st.late_radio[size_t(r)]);
    }
    checked++;
    uint64_t aborts = ev[size_t(base + lipper::CR_ABORT_TIME)] + ev[size_t(base + lipper::CR_ABORT_SUPER)];
    if (aborts != st.aborted_radio[size_t(r)]) {
      bad++;
      fail_check("counter events CR_ABORT_TIME and CR_ABORT_SUPER of radio %d: %llu, expected %llu", r,
                 (unsigned long long)aborts, (unsigned long long)st.aborted_radio[size_t(r)]);
    }
  }
  info("shared counter events: hits %llu, misses %llu, evictions %llu, merges %llu, rewrites %llu, "
       "unprotected %llu, overflow installs %llu, demand fills %llu, prefetches %llu, ECC corrected %llu, "
       "uncorrectable %llu, session commands %llu, pipeline slots %llu",
       (unsigned long long)ev[lipper::CG_HITS], (unsigned long long)ev[lipper::CG_MISSES],
       (unsigned long long)ev[lipper::CG_EVICTIONS], (unsigned long long)ev[lipper::CG_MERGES],
       (unsigned long long)ev[lipper::CG_REWRITES], (unsigned long long)ev[lipper::CG_UNPROTECTED],
       (unsigned long long)ev[lipper::CG_OVF_INSTALLS], (unsigned long long)ev[lipper::CG_DEMAND_FILLS],
       (unsigned long long)ev[lipper::CG_PREFETCHES], (unsigned long long)ev[lipper::CG_ECC_CORR],
       (unsigned long long)ev[lipper::CG_ECC_UNCORR], (unsigned long long)ev[lipper::CG_SESSION_CMDS],
       (unsigned long long)ev[lipper::CG_PIPE_SLOTS]);
  check("CG_ECC_CORR", lipper::CG_ECC_CORR, b.ecc_corr_expected);
  check("CG_ECC_UNCORR", lipper::CG_ECC_UNCORR, b.ecc_uncorr_expected);

  // Host port events against the frames the host agent sent and received
  HostAgent &h = b.host;
  info("host counter events: frames %llu, FCS errors %llu, bad %llu; agent: %llu answered, %llu bad FCS sent, "
       "%llu malformed or with an unknown op, %llu dropped, %llu session commands",
       (unsigned long long)ev[lipper::CG_HOST_FRAMES], (unsigned long long)ev[lipper::CG_HOST_FCS_ERR],
       (unsigned long long)ev[lipper::CG_HOST_BAD], (unsigned long long)h.responses,
       (unsigned long long)h.fcs_sent, (unsigned long long)h.bad_expected, (unsigned long long)h.dropped,
       (unsigned long long)h.session_done);
  if (!h.disturbed) {
    check("CG_HOST_FRAMES", lipper::CG_HOST_FRAMES, h.responses);
    check("CG_HOST_FCS_ERR", lipper::CG_HOST_FCS_ERR, h.fcs_sent);
    check("CG_HOST_BAD", lipper::CG_HOST_BAD, h.bad_expected + h.dropped);
    check("CG_SESSION_CMDS", lipper::CG_SESSION_CMDS, h.session_done);
  }
  if (!bad) pass_check("%d counter event totals equal the model and the agents", checked);
}

}  // namespace

extern "C" {

int tb_init(const char *path) {
  g_tb = &g_bench;
  std::string err;
  if (!parse_case(path, g_bench.cfg, err)) {
    printf("case error: %s\n", err.c_str());
    return 1;
  }
  const CaseConfig &c = g_bench.cfg;
  info("case %s: %.1f us of traffic, seed %llu%s", c.name.c_str(), c.duration_us,
       (unsigned long long)c.seed, c.selftest ? ", loopback stand-in" : "");
  g_bench.rng.seed(c.seed);
  g_bench.score.reset(new Scoreboard(g_bench));
  g_bench.sdram.init_wait_ns = c.sdram_init_us * 1000;
  for (int r = 0; r < 4; r++) {
    g_bench.link[size_t(r)].init(r, c.links[size_t(r)], c.seed);
    g_bench.link[size_t(r)].sink = g_bench.score.get();
  }
  preload_windows();
  if (tb_standin_init) tb_standin_init();
  generate_traffic(g_bench);
  g_bench.end_ns = (c.duration_us + c.drain_us) * 1000;
  g_ok = true;
  return 0;
}

double tb_param(const char *name) {
  const CaseConfig &c = g_bench.cfg;
  if (!strcmp(name, "osc_ppm")) return c.osc_ppm;
  if (!strcmp(name, "rgmii_ppm")) return c.rgmii_ppm;
  if (!strcmp(name, "reset_us")) return c.reset_us;
  if (!strcmp(name, "selftest")) return c.selftest;
  if (!strcmp(name, "sdram_init_us")) return c.sdram_init_us;
  return 0;
}

int tb_stub_fault(const char *name) {
  for (auto &a : g_bench.cfg.allow)
    if (a == std::string("stub_fault_") + name) return 1;
  return 0;
}

int tb_link_tx(int r, double now, int *byte, double *ui) {
  RadioLink &l = g_bench.link[size_t(r & 3)];
  bool clock = true;
  *byte = l.next_byte(now, &clock);
  *ui = l.ui_ns(now);
  g_bench.score->st.tx_bytes[size_t(r & 3)]++;
  return clock;
}

double tb_link_skew(int r) { return g_bench.cfg.links[size_t(r & 3)].skew; }

void tb_link_rx(int r, double now, int d0, int d1) { g_bench.link[size_t(r & 3)].rx_ui(now, d0, d1); }

void tb_sdram_edge(double now, int cke, int cs_n, int ras_n, int cas_n, int we_n, int dqm, int ba,
                   int a, int dq_in, int *dq_out, int *dq_oe) {
  uint32_t out = 0;
  g_bench.sdram.edge(now, cke, cs_n, ras_n, cas_n, we_n, dqm, ba, a, uint32_t(dq_in), &out, dq_oe);
  *dq_out = int(out);
}

void tb_rgmii_tx(double now, int *d, int *dv, int *er) {
  g_now = now;
  g_bench.host.tx_byte(d, dv, er);
}

void tb_rgmii_rx(double now, int d, int dv, int er) { g_bench.host.rx_byte(now, d, dv, er); }

void tb_commit(double now, int requester, int status, int handle, int win_start, int high_sn,
               int base_sn, long long retry_mask, long long drop_mask) {
  if (!g_bench.cfg.commit_monitor) return;
  g_bench.score->commit(requester, status, handle, win_start, high_sn, base_sn,
                        uint64_t(retry_mask), uint64_t(drop_mask), now);
}

// TB_DEBUG_EVENT=i prints every pulse of counter event i
void tb_events(double now, long long low, int high) {
  static int debug_event = getenv("TB_DEBUG_EVENT") ? atoi(getenv("TB_DEBUG_EVENT")) : -1;
  g_now = now;
  for (int i = 0; i < lipper::kNumCounters; i++) {
    bool hit = i < 64 ? (uint64_t(low) >> i) & 1 : (high >> (i - 64)) & 1;
    if (!hit) continue;
    g_bench.events[size_t(i)]++;
    if (i == debug_event) info("debug: counter event %d", i);
    if (i < 4 * lipper::kCountersPerRadio && i % lipper::kCountersPerRadio == lipper::CR_LINK_DROP) {
      int r = i / lipper::kCountersPerRadio;
      RadioLink &l = g_bench.link[size_t(r)];
      g_bench.drop_event_ns[size_t(r)] = now;
      if (l.fpga_entry_ns >= 0) {
        g_bench.entry_to_drop_ns[size_t(r)] = now - l.fpga_entry_ns;
        info("radio %d: CR_LINK_DROP %.1f ns after the FPGA's first frame in data mode", r, now - l.fpga_entry_ns);
      }
      g_bench.score->drop_counted(r, now);
    }
  }
}

void tb_flush_walk(double now, int radio) {
  g_now = now;
  g_bench.flush_walks[size_t(radio & 3)]++;
  info("radio %d: flush walk %d requested", radio & 3, g_bench.flush_walks[size_t(radio & 3)]);
}

void tb_accept_mode() { g_bench.exact_accept = true; }

void tb_delay_taps(double now, int radio, int lane, int taps) {
  g_now = now;
  g_bench.delay_taps[size_t(radio & 3)][size_t(lane & 1)] = taps;
}

void tb_irq(double now, int level) {
  g_now = now;
  if (level != g_bench.host_irq) info("host_irq %s", level ? "rises" : "falls");
  g_bench.host_irq = level;
}

void tb_accepted(double now, int radio, int type, const svBitVecVal *body) {
  if (!g_ok) return;
  Body b;
  for (int k = 0; k < 32; k++) b.b[size_t(k)] = uint8_t(body[k / 4] >> (8 * (k % 4)));
  g_bench.score->frame_accepted(radio & 3, type & 0xff, b, now);
}


int tb_tick(double now, int *rst_n, int *domains) {
  g_now = now;
  *domains = 0;
  if (!g_ok) return 1;
  *rst_n = now >= g_bench.cfg.reset_us * 1000 && now >= g_reset_until;
  for (int d = 0; d < 5; d++) {
    bool held = now < g_domain_until[d];
    if (held != g_domain_held[d])
      info("%s reset %s", kDomains[d], held ? "asserted alone" : "released");
    // Forget the records in flight when the reset takes hold, not at the
    // event, since the window units take records until the next tick
    if (held && !g_domain_held[d] && d == kEngineDomain) g_bench.score->engine_reset(now);
    if (!held && g_domain_held[d] && d == kEngineDomain) {
      g_bench.score->engine_release(now);
      g_bench.host.event_base = g_bench.events;
      g_bench.host.model_base = g_bench.model.counters;
    }
    if (held && (d == kEngineDomain || d == kHostDomain)) g_bench.host.disturbed = true;
    g_domain_held[d] = held;
    *domains |= int(held) << d;
  }
  for (auto &e : g_bench.cfg.events)
    if (!e.done && now >= e.at_us * 1000) run_event(e, now);
  g_bench.score->tick(now);
  g_bench.host.tick(now);
  if (now < g_bench.end_ns) return 0;
  size_t left = 0;
  for (auto &l : g_bench.link) left += l.queue.size();
  if (left && now < g_bench.end_ns * 2) return 0;
  if (left && !g_bench.end_phase) error("%zu frames still queued at the radios when the run ends", left);
  return end_sequence(now);
}

int tb_finish() {
  Testbench &b = g_bench;
  if (!g_ok) {
    printf("0 passed, 1 failed\n");
    return 1;
  }
  info("run ends at %.3f us", g_now / 1000);
  Scoreboard &s = *b.score;
  s.finish();

  if (tb_stub_report) tb_stub_report();
  info("host: %llu frames sent (%llu with a bad FCS), %llu received, %llu with a bad FCS",
       (unsigned long long)b.host.frames_sent, (unsigned long long)b.host.bad_sent,
       (unsigned long long)b.host.frames_received, (unsigned long long)b.host.fcs_errors);

  // SDRAM protocol
  b.sdram.report();
  if (b.sdram.violations && !b.cfg.allowed("sdram_violations"))
    fail_check("sdram: %llu timing or protocol violations", (unsigned long long)b.sdram.violations);
  else if (!b.sdram.initialized())
    fail_check("sdram: never initialized");
  else
    pass_check("sdram: initialization, timing and refresh interval kept");

  // Links
  for (int r = 0; r < 4; r++) {
    RadioLink &l = b.link[size_t(r)];
    double occ = s.st.tx_bytes[size_t(r)] ? 100.0 * double(s.st.tx_busy_bytes[size_t(r)]) /
                                                double(s.st.tx_bytes[size_t(r)])
                                          : 0;
    info("radio %d: sent %llu frames (%llu corrupted), input link %.1f %% busy; received %llu frames, "
         "%llu BA, %llu retry, %llu status, %llu CRC errors, %llu framing errors, %llu lock losses, "
         "output link %.1f %% busy",
         r, (unsigned long long)l.frames_sent, (unsigned long long)l.crc_errors_sent, occ,
         (unsigned long long)l.rx_frames, (unsigned long long)l.rx_ba_frames,
         (unsigned long long)l.rx_retry_frames, (unsigned long long)l.rx_status_frames,
         (unsigned long long)l.rx_crc_err, (unsigned long long)l.rx_framing_err,
         (unsigned long long)l.rx_lock_losses,
         l.rx_bytes ? 100.0 * double(l.rx_frame_bytes) / double(l.rx_bytes) : 0.0);
    if (!l.rx_locked) fail_check("radio %d: receiver not locked at the end", r);
    if (!l.tx_data_mode) fail_check("radio %d: not in data mode at the end", r);
  }
  double traffic_us = b.cfg.duration_us - b.first_traffic_us;
  if (traffic_us > 0)
    info("record rate: %.3f M/s offered, %.3f M/s committed over %.1f us of traffic",
         double(s.st.records_sent) / traffic_us, double(s.st.records_committed) / traffic_us, traffic_us);
  info("scoreboard: %llu records sent, %llu committed, %llu miss responses, %llu exchanges, "
       "%llu answered, worst BA start %.1f ns after the closing record, %llu retry entries",
       (unsigned long long)s.st.records_sent, (unsigned long long)s.st.records_committed,
       (unsigned long long)s.st.commits_miss, (unsigned long long)s.st.exchanges,
       (unsigned long long)s.st.ba_exchanges, s.st.worst_latency,
       (unsigned long long)s.st.retry_entries);

  size_t unanswered = 0;
  for (auto &r : b.host.requests) unanswered += !r.may_drop;
  if (unanswered || b.host.response_errors)
    fail_check("host: %zu good requests without a response, %llu responses wrong", unanswered,
               (unsigned long long)b.host.response_errors);
  else if (!b.host.steps.empty())
    fail_check("host: %zu requests or frames never sent", b.host.steps.size());
  else if (b.host.responses)
    pass_check("host: %llu requests answered, %llu dropped in bursts", (unsigned long long)b.host.responses,
               (unsigned long long)b.host.dropped);

  // End-of-run state of the table and the counters
  bool standin = b.cfg.selftest || b.standin;
  if (b.cfg.selftest) {
    s.compare_table("at the end");
  } else if (standin) {
    info("table and counters not compared: the behavioural stand-in keeps neither");
  } else {
    bool flushed = true;
    for (int r = 0; r < 4; r++) {
      if (b.flushed[size_t(r)] != 1) info("end flush of radio %d did not finish", r);
      flushed &= b.flushed[size_t(r)] == 1;
    }
    if (!b.counters_read) fail_check("counters at the end not read over the host port");
    if (!flushed) fail_check("table at the end not compared: the flush of every radio did not finish");
    else if (g_now - b.sdram.last_access_ns < 5000)
      fail_check("table at the end not compared: the SDRAM was still busy %.1f us after the flush",
                 (g_now - b.flush_end_ns) / 1000);
    else
      s.compare_table("after the flush of every radio");
    compare_events(b);
  }
  if (standin && !b.cfg.standin_case)
    fail_check("this run used the stand-in instead of lipper_top, so it tests no design");

  for (auto &e : b.cfg.expects) {
    double v = 0;
    if (!measured(e, v)) {
      fail_check("expect line %d: %s cannot be measured", e.line, e.what.c_str());
      continue;
    }
    // A value given by name is measured for the same radio
    double want = e.value;
    std::string shown = e.value_what;
    if (!e.value_what.empty()) {
      Expect other = e;
      other.what = e.value_what;
      if (!measured(other, want)) {
        fail_check("expect line %d: %s cannot be measured", e.line, e.value_what.c_str());
        continue;
      }
      char text[64];
      snprintf(text, sizeof text, " (%g)", want);
      shown += text;
    } else {
      char text[64];
      snprintf(text, sizeof text, "%g", want);
      shown = text;
    }
    const char *who = e.radio >= 0 ? " radio " : "";
    std::string radio = e.radio >= 0 ? std::to_string(e.radio) : "";
    if (compare(v, e.op, want))
      pass_check("expect %s%s%s %s %s (got %g)", e.what.c_str(), who, radio.c_str(), e.op.c_str(), shown.c_str(), v);
    else
      fail_check("expect %s%s%s %s %s, got %g", e.what.c_str(), who, radio.c_str(), e.op.c_str(), shown.c_str(), v);
  }

  // A planted fault passes when the checks above caught it
  if (b.cfg.planted_fault) {
    uint64_t caught = g_checks_failed;
    g_checks_failed = 0;
    if (caught) pass_check("planted fault caught by %llu failed checks", (unsigned long long)caught);
    else fail_check("planted fault not caught");
  }

  printf("%s: %llu passed, %llu failed\n", b.cfg.name.c_str(), (unsigned long long)g_checks_passed,
         (unsigned long long)g_checks_failed);
  printf("%llu passed, %llu failed\n", (unsigned long long)g_checks_passed,
         (unsigned long long)g_checks_failed);
  return g_checks_failed ? 1 : 0;
}
}
