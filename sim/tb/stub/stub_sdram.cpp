// Stand-in SDRAM exerciser

#include <cstdio>
#include <deque>

#include "../cpp/tb.hpp"

using namespace tb;

extern "C" int tb_stub_fault(const char *name);
extern "C" double tb_param(const char *name);

namespace {

// Command codes as {ras_n, cas_n, we_n}
enum { NOP = 7, ACT = 3, RD = 5, WR = 4, PRE = 2, REF = 1, MRS = 0 };

struct Exerciser {
  std::deque<std::array<int, 5>> plan;   // cmd, ba, a, dq, dqm
  int64_t cycle = 0, last_ref = 0;
  bool init_done = false, started = false;
  double t0 = -1;
  int handle = 8000, pass = 0;
  std::deque<std::pair<int64_t, uint32_t>> expect;
  uint64_t read_ok = 0, read_bad = 0;

  void add(int cmd, int ba = 0, int a = 0, int dq = 0, int dqm = 0) { plan.push_back({cmd, ba, a, dq, dqm}); }
  void nops(int n) {
    for (int i = 0; i < n; i++) add(NOP);
  }

  // One line written and read back with single-word bursts
  void line(int h, bool write) {
    int ba = h & 3, row = (h >> 3) & 0x3ff, colbase = ((h >> 2) & 1) << 7;
    bool short_rcd = tb_stub_fault("trcd");
    add(ACT, ba, row);
    nops(short_rcd ? 0 : 2);
    for (int w = 0; w < 72; w++) {
      uint32_t v = uint32_t(h) * 0x9E3779B9u + uint32_t(w) * 0x01000193u + uint32_t(pass);
      if (write) add(WR, ba, colbase + w, int(v));
      else add(RD, ba, colbase + w, int(v));
    }
    nops(tb_stub_fault("twr") ? 0 : 5);
    add(PRE, ba, 0);
    nops(2);
  }
};

Exerciser ex;

}  // namespace

// Called at each rising edge of the stand-in's SDRAM clock with the data at
// that edge. A command launched here is sampled by the SDRAM at the next edge,
// and its word changes 8.5 ns after edge k + 3, so it is taken at edge k + 5.
extern "C" void tb_stub_sdram(double now, int dq_in, int *cke, int *cs_n, int *ras_n, int *cas_n,
                              int *we_n, int *dqm, int *ba, int *a, int *dq_out, int *dq_oe) {
  g_now = now;
  if (ex.t0 < 0) ex.t0 = now;
  ex.cycle++;

  // Read data of earlier commands
  while (!ex.expect.empty() && ex.expect.front().first <= ex.cycle) {
    auto e = ex.expect.front();
    ex.expect.pop_front();
    if (e.first == ex.cycle) {
      if (uint32_t(dq_in) == e.second) ex.read_ok++;
      else if (ex.read_bad++ < 4)
        error("stand-in: read %08x, expected %08x", uint32_t(dq_in), e.second);
    }
  }

  double wait_ns = tb_param("sdram_init_us") * 1000 + 200;
  if (!ex.started && now - ex.t0 >= (tb_stub_fault("early") ? 1000 : wait_ns)) {
    ex.started = true;
    ex.add(PRE, 0, 0x400);
    ex.nops(3);
    ex.add(REF);
    ex.nops(9);
    ex.add(REF);
    ex.nops(9);
    ex.add(MRS, 0, tb_stub_fault("cl") ? 0x020 : 0x030);
    ex.nops(3);
    ex.last_ref = ex.cycle;
  }

  int cmd = NOP, b = 0, addr = 0, dq = 0, mask = 0;
  if (!ex.plan.empty()) {
    auto p = ex.plan.front();
    ex.plan.pop_front();
    cmd = p[0], b = p[1], addr = p[2], dq = p[3], mask = p[4];
    if (cmd == MRS && ex.plan.empty()) ex.init_done = true;
  } else if (ex.started) {
    ex.init_done = true;
    int interval = tb_stub_fault("refresh") ? 2300 : 1900;
    if (ex.cycle - ex.last_ref >= interval) {
      ex.add(REF);
      ex.nops(9);
      ex.last_ref = ex.cycle;
    } else {
      ex.line(ex.handle, true);
      ex.line(ex.handle, false);
      ex.handle = 8000 + (ex.pass * 37) % 192;
      ex.pass++;
    }
  }
  if (cmd == RD) ex.expect.push_back({ex.cycle + 5, uint32_t(dq)});
  *cke = 1;
  *cs_n = cmd == NOP;
  *ras_n = (cmd >> 2) & 1;
  *cas_n = (cmd >> 1) & 1;
  *we_n = cmd & 1;
  *dqm = mask;
  *ba = b;
  *a = addr;
  *dq_out = cmd == WR ? dq : 0;
  *dq_oe = cmd == WR;
}

extern "C" void tb_stub_report() {
  info("stand-in: %llu SDRAM words read back correctly, %llu wrong", (unsigned long long)ex.read_ok,
       (unsigned long long)ex.read_bad);
  if (ex.read_ok == 0 || ex.read_bad) fail_check("stand-in: SDRAM read-back");
  else pass_check("stand-in: SDRAM read-back of %llu words", (unsigned long long)ex.read_ok);
}
