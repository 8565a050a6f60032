// Behavioural stand-in engine

#include <algorithm>

#include "../cpp/tb.hpp"
#include "../cpp/tb_score.hpp"

using namespace tb;

extern "C" int tb_stub_fault(const char *name);

namespace tb {

// Answers the radios from its own copy of the reference model, so that the
// scoreboard can be run, and its planted faults caught, without lipper_top.
class StandinEngine : public LinkSink {
 public:
  explicit StandinEngine(Testbench &t) : tb_(t), model_(t.model) {}

  void frame_sent(int, const TxItem &, double, double) override {}
  void rx_crc_error(int, double) override {}
  void radio_left_data(int radio, double now) override { link_dropped(radio, now); }
  void link_dropped(int radio, double) override {
    open_[size_t(radio)].clear();
    // The planted fault keeps the BA and retry frames of the drop and sends
    // them after the retrain. Entries dropped here are not counted, since the
    // stand-in keeps no counters.
    if (!tb_stub_fault("ba_after_drop")) {
      ba_[size_t(radio)].clear();
      retry_[size_t(radio)].clear();
      entries_[size_t(radio)].clear();
      tb_.fpga_link[size_t(radio)].queue.clear();
    }
  }
  void rx_frame(int radio, const Frame &f, double, double t_end) override {
    work_.push_back({t_end + 150.0, radio, f});
  }

  void step(double now);
  void feed(int radio, double now);

 private:
  struct Work {
    double at;
    int radio;
    Frame f;
  };
  struct Open {
    int id = 0, len_code = 0;
    std::vector<int> handles;
  };
  Testbench &tb_;
  Table model_;
  std::deque<Work> work_;
  std::array<std::vector<Open>, 4> open_;
  std::array<std::deque<TxItem>, 4> ba_, retry_;
  std::array<std::deque<lipper::RetryEntry>, 4> entries_;
  std::array<double, 4> entry_time_{};
  int ba_count_ = 0, retry_count_ = 0, commits_ = 0;

  void end_exchange(int radio, int id, double now);
};

void StandinEngine::step(double now) {
  while (!work_.empty() && work_.front().at <= now) {
    Work w = work_.front();
    work_.pop_front();
    const Body &b = w.f.body;
    int r = w.radio;
    if (w.f.type == FT_RECIPIENT || w.f.type == FT_ORIGINATOR) {
      uint64_t w0 = b.word(0);
      int handle = int(w0 & 0x1fff), base = int((w0 >> 32) & 0xfff);
      lipper::Outcome o;
      if (w.f.type == FT_RECIPIENT)
        o = model_.apply(r, lipper::RecipientRecord{handle, int((w0 >> 16) & 0xfff),
                                                    int((w0 >> 28) & 0xf), base, b.word(1),
                                                    int((w0 >> 48) & 0xff), bool((w0 >> 56) & 1)});
      else
        o = model_.apply(r, lipper::OriginatorRecord{handle, int((w0 >> 16) & 0xfff),
                                                     int((w0 >> 28) & 0xf), base, b.word(1),
                                                     b.word(2)});
      const lipper::Header &h = model_.win[handle].hdr;
      int ws = h.win_start;
      if (tb_stub_fault("commit_header") && ++commits_ == 7) ws ^= 1;
      if (!(base & 63))
        tb_.score->commit(5 + r, o.status, handle, ws, h.high_sn, base, o.retry_mask,
                          o.drop_mask, now);
      for (auto &e : o.entries) {
        if (entries_[size_t(r)].empty()) entry_time_[size_t(r)] = now;
        entries_[size_t(r)].push_back(e);
      }
      if (w.f.type == FT_RECIPIENT && ((w0 >> 56) & 1)) end_exchange(r, int((w0 >> 48) & 0xff), now);
    } else if (w.f.type == FT_TRIGGER) {
      Open x;
      x.id = int(b.get(0, 8));
      int count = int(b.get(8, 5));
      x.len_code = int(b.get(13, 3));
      if (count < 1 || count > 16 || x.len_code > 4) continue;
      for (int k = 0; k < count; k++) x.handles.push_back(int(b.get(48 + 13 * k, 13)));
      auto &o = open_[size_t(r)];
      o.erase(std::remove_if(o.begin(), o.end(), [&](const Open &e) { return e.id == x.id; }), o.end());
      if (o.size() == 2) o.erase(o.begin());
      o.push_back(x);
    } else if (w.f.type == FT_EXCH_END) {
      end_exchange(r, int(b.get(0, 8)), now);
    }
  }

  // Pack retry entries two to a frame, or alone after a wait
  for (int r = 0; r < 4; r++) {
    auto &q = entries_[size_t(r)];
    while (q.size() >= 2 || (!q.empty() && now - entry_time_[size_t(r)] > 700)) {
      TxItem it;
      it.frame.type = FT_RETRY;
      for (int e = 0; e < 2 && !q.empty(); e++) {
        lipper::RetryEntry x = q.front();
        q.pop_front();
        if (tb_stub_fault("retry_lost") && retry_count_ == 5) {
          retry_count_++;
          continue;
        }
        int base = 128 * e;
        it.frame.body.put(base, 13, uint64_t(x.handle));
        it.frame.body.put(base + 13, 1, 1);
        it.frame.body.put(base + 14, 1, x.drop);
        it.frame.body.put(base + 16, 12, uint64_t(x.base_sn));
        it.frame.body.put(base + 64, 64, x.mask);
      }
      retry_count_++;
      if (it.frame.body.get(13, 1)) retry_[size_t(r)].push_back(it);
      entry_time_[size_t(r)] = now;
    }
  }
}

void StandinEngine::end_exchange(int radio, int id, double now) {
  auto &o = open_[size_t(radio)];
  auto it = std::find_if(o.begin(), o.end(), [&](const Open &e) { return e.id == id; });
  if (it == o.end()) return;
  Open x = *it;
  o.erase(it);
  double at = now + 300 + (tb_stub_fault("ba_late") && ba_count_ == 1 ? 3000 : 0);
  int count = int(x.handles.size());
  for (int k = 0; k < count; k++) {
    lipper::BaStation s = model_.ba(x.handles[size_t(k)], x.len_code);
    if (tb_stub_fault("ba_bit") && ba_count_ == 2 && k == 0) s.bitmap[0] ^= 1;
    TxItem st;
    st.not_before = at;
    Body &b = st.frame.body;
    st.frame.type = FT_BA_STATION;
    b.put(0, 8, uint64_t(x.id));
    b.put(8, 4, uint64_t(k));
    b.put(12, 5, uint64_t(count));
    b.put(17, 1, k == count - 1);
    b.put(18, 2, uint64_t(s.status));
    b.put(48, 3, uint64_t(x.len_code));
    b.put(51, 13, uint64_t(x.handles[size_t(k)]));
    int len = 64 << x.len_code;
    if (s.status == lipper::kBaOk) {
      b.put(20, 12, uint64_t(s.aid));
      b.put(32, 4, uint64_t(s.tid));
      b.put(36, 12, uint64_t(s.ssn));
      for (int i = 0; i < 192 && i < len; i++) b.put(64 + i, 1, (s.bitmap[size_t(i / 64)] >> (i % 64)) & 1);
    }
    ba_[size_t(radio)].push_back(st);
    if (s.status != lipper::kBaOk) continue;
    for (int first = 192; first < len; first += 256) {
      TxItem c;
      c.not_before = at;
      c.frame.type = FT_BA_CONT;
      for (int j = 0; j < 256 && first + j < len; j++)
        c.frame.body.put(j, 1, (s.bitmap[size_t((first + j) / 64)] >> ((first + j) % 64)) & 1);
      ba_[size_t(radio)].push_back(c);
    }
  }
  ba_count_++;
}

// Keep the stand-in's transmitter fed, BA frames first
void StandinEngine::feed(int radio, double now) {
  RadioLink &l = tb_.fpga_link[size_t(radio)];
  auto &ba = ba_[size_t(radio)];
  auto &rt = retry_[size_t(radio)];
  l.hold_status = !ba.empty() || (!l.queue.empty() && l.queue.front().frame.type != FT_RETRY);
  if (!l.queue.empty()) return;
  if (!ba.empty() && ba.front().not_before <= now) {
    l.queue.push_back(ba.front());
    ba.pop_front();
  } else if (ba.empty() && !rt.empty()) {
    rt.front().not_before = now;
    l.queue.push_back(rt.front());
    rt.pop_front();
  }
}

}  // namespace tb

extern "C" void tb_standin_init() {
  if (g_tb->cfg.selftest) return;
  g_tb->standin = new StandinEngine(*g_tb);
  for (int r = 0; r < 4; r++) {
    RadioLink &l = g_tb->fpga_link[size_t(r)];
    LinkSpec s;
    l.init(r + 4, s, g_tb->cfg.seed);
    l.radio = r;
    l.fpga_side = true;
    l.sink = g_tb->standin;
  }
}

extern "C" int tb_standin_tx(int r, double now, int *byte, double *ui) {
  RadioLink &l = g_tb->fpga_link[size_t(r & 3)];
  if (g_tb->standin) {
    g_tb->standin->step(now);
    g_tb->standin->feed(r & 3, now);
  }
  bool clock = true;
  *byte = l.next_byte(now, &clock);
  *ui = kUiNs;
  return clock;
}

extern "C" void tb_standin_rx(int r, double now, int d0, int d1) {
  if (g_tb->standin) g_tb->fpga_link[size_t(r & 3)].rx_ui(now, d0, d1);
}

extern "C" int tb_standin_active() { return g_tb && g_tb->standin ? 1 : 0; }
