// Traffic generation

#include <algorithm>
#include <cmath>

#include "tb.hpp"
#include "tb_traffic.hpp"

namespace tb {

namespace {

// Exchange ID of recipient records outside any exchange, never scheduled
constexpr int kBackgroundExch = 255;

// What the radios believe about each window
struct View {
  int role = 0, size = 64, limit = 3, aid = 0, tid = 0;
  int ws = 0;                       // recipient: window start as the radio sees it
  int front = 0;                    // next SN to receive or to send first
  std::map<int, int> outstanding;   // originator: SN to attempts
  int jump_index = 0, since_jump = 0;
};

struct Generator {
  Testbench &t;
  std::mt19937_64 rng;
  std::map<int, View> views;
  uint64_t next_id = 1;
  std::array<std::vector<TxItem>, 4> items;

  explicit Generator(Testbench &tb) : t(tb), rng(tb.cfg.seed * 31 + 17) {}

  double uniform() { return double(rng() >> 11) * (1.0 / 9007199254740992.0); }

  Frame header(int type, int handle, const View &v, int base) {
    Frame f;
    f.type = uint8_t(type);
    f.body.put(0, 13, uint64_t(handle));
    f.body.put(16, 12, uint64_t(v.aid));
    f.body.put(28, 4, uint64_t(v.tid));
    f.body.put(32, 12, uint64_t(base));
    return f;
  }

  // Recipient record around the radio's receive front
  Frame recipient(int handle, const StreamSpec *s) {
    View &v = views[handle];
    int jump = 0;
    if (s && s->jump_every && !s->jumps.empty() && ++v.since_jump >= s->jump_every) {
      v.since_jump = 0;
      jump = s->jumps[size_t(v.jump_index++) % s->jumps.size()];
    }
    if (s && s->stale > 0 && uniform() < s->stale) {
      int base = lipper::sn_add(v.ws, -128) & ~63;
      Frame f = header(FT_RECIPIENT, handle, v, base);
      f.body.put(64, 64, rng() | 1);
      return f;
    }
    if (jump) {
      int target = lipper::sn_add(v.ws, v.size - 1 + jump);
      Frame f = header(FT_RECIPIENT, handle, v, target & ~63);
      f.body.put(64 + (target & 63), 1, 1);
      v.ws = lipper::sn_add(target, -v.size + 1);
      v.front = lipper::sn_add(target, 1);
      return f;
    }
    int base = v.front & ~63;
    int room = 64 - (v.front & 63);
    int n = 1 + int(rng() % uint64_t(std::min(room, 24)));
    uint64_t bits = 0;
    double loss = s ? s->loss : 0.1;
    for (int i = 0; i < n; i++)
      if (uniform() >= loss) bits |= uint64_t(1) << ((v.front & 63) + i);
    if (!bits) bits = uint64_t(1) << (v.front & 63);
    int top = lipper::sn_add(base, 63 - __builtin_clzll(bits));
    if (lipper::sn_dist(top, v.ws) >= v.size && lipper::sn_dist(top, v.ws) < 2048)
      v.ws = lipper::sn_add(top, -v.size + 1);
    v.front = lipper::sn_add(v.front, n);
    Frame f = header(FT_RECIPIENT, handle, v, base);
    f.body.put(64, 64, bits);
    return f;
  }

  // Originator record: retries of outstanding SNs and new ones in one block
  Frame originator(int handle, const StreamSpec *s) {
    View &v = views[handle];
    if (s && s->stale > 0 && uniform() < s->stale) {
      // Every SN 65 to 191 behind WinStart, so the window stays as it is
      int base = lipper::sn_add(v.ws, -128) & ~63;
      Frame f = header(FT_ORIGINATOR, handle, v, base);
      uint64_t att = rng() | 1;
      f.body.put(64, 64, att & rng());
      f.body.put(128, 64, att);
      return f;
    }
    int ws_before = v.ws;
    bool behind = s && s->behind > 0 && uniform() < s->behind;
    // Outstanding SNs are kept as offsets from the window start, so they sort across the wrap
    int base_sn;
    if (!v.outstanding.empty()) base_sn = lipper::sn_add(v.ws, v.outstanding.begin()->first) & ~63;
    else base_sn = v.front & ~63;
    uint64_t att = 0, ack = 0;
    double loss = s ? s->loss : 0.1;
    for (auto it = v.outstanding.begin(); it != v.outstanding.end();) {
      int sn = lipper::sn_add(v.ws, it->first);
      if ((sn & ~63) != base_sn) {
        ++it;
        continue;
      }
      int bit = sn & 63;
      att |= uint64_t(1) << bit;
      if (uniform() >= loss) {
        ack |= uint64_t(1) << bit;
        it = v.outstanding.erase(it);
      } else if (++it->second >= std::max(v.limit, 1)) {
        it = v.outstanding.erase(it);
      } else {
        ++it;
      }
    }
    // A stream ahead of the others reports later SNs first and leaves a gap
    if (s && s->ahead > 0 && v.outstanding.empty()) {
      int sn = lipper::sn_add(v.front, s->ahead);
      if (lipper::sn_dist(sn, v.ws) < v.size) {
        Frame f = header(FT_ORIGINATOR, handle, v, sn & ~63);
        f.body.put(128 + (sn & 63), 1, 1);
        if (uniform() >= loss) f.body.put(64 + (sn & 63), 1, 1);
        return f;
      }
    }
    int n = 1 + int(rng() % 12);
    for (int i = 0; i < n; i++) {
      if ((v.front & ~63) != base_sn) break;
      int off = lipper::sn_dist(v.front, v.ws);
      if (off >= v.size) break;
      int bit = v.front & 63;
      att |= uint64_t(1) << bit;
      if (uniform() >= loss) ack |= uint64_t(1) << bit;
      else if (v.limit > 1) v.outstanding[off] = 1;
      v.front = lipper::sn_add(v.front, 1);
    }
    // Slide the radio's view past everything resolved
    int low = v.outstanding.empty() ? lipper::sn_dist(v.front, v.ws) : v.outstanding.begin()->first;
    if (low > 0) {
      std::map<int, int> moved;
      for (auto &o : v.outstanding) moved[o.first - low] = o.second;
      v.outstanding.swap(moved);
      v.ws = lipper::sn_add(v.ws, low);
    }
    Frame f = header(FT_ORIGINATOR, handle, v, base_sn);
    f.body.put(64, 64, ack);
    f.body.put(128, 64, att);

    // Acknowledge the SN just behind WinStart as well, when the block holds it
    int back = lipper::sn_add(ws_before, -1);
    if (behind && (back & ~63) == base_sn) f.body.put(64 + (back & 63), 1, 1);
    return f;
  }

  // Record whose base SN is off the 64 grid, leaving the radio's view alone
  Frame misaligned(int handle, int role) {
    View &v = views[handle];
    int base = (v.front & ~63) | int(1 + rng() % 63);
    Frame f = header(role ? FT_ORIGINATOR : FT_RECIPIENT, handle, v, base);
    uint64_t bits = rng() | 1;
    f.body.put(64, 64, bits);
    if (role) f.body.put(128, 64, bits);
    else f.body.put(48, 8, kBackgroundExch);
    return f;
  }

  void push(int radio, double t_ns, const Frame &f, int exch = -1, bool closing = false) {
    TxItem it;
    it.not_before = t_ns;
    it.frame = f;
    it.exch = exch;
    it.closing = closing;
    it.id = next_id++;
    items[size_t(radio)].push_back(it);
  }

  void run() {
    const CaseConfig &c = t.cfg;
    for (auto &w : c.windows) {
      for (int h = w.first; h <= w.last; h++) {
        View &v = views[h];
        v.role = w.role;
        v.size = 64 << w.size_code;
        v.limit = w.limit;
        v.aid = w.aid >= 0 ? w.aid : (h * 7 + 1) & 0xfff;
        v.tid = w.tid;
        v.ws = w.random_ws ? int(rng() % 4096) : w.ws;
        v.front = v.ws;
      }
    }
    double end_ns = c.duration_us * 1000;

    for (auto &s : c.streams) {
      double stop = (s.stop_us < 0 ? c.duration_us : s.stop_us) * 1000;
      double step = 1000.0 / s.rate;
      size_t k = 0;
      double first = s.start_us * 1000;

      // Warm-up: one record per handle, in turn, so that the fills of a cold
      // cache stay within the miss queues
      if (s.warm_us > 0) {
        double warm_step = s.warm_us * 1000 / double(s.handles.size());
        for (size_t i = 0; i < s.handles.size() && first < stop && first < end_ns; i++, first += warm_step) {
          int h = s.handles[i];
          push(s.radio, first, s.role ? originator(h, &s) : recipient(h, &s));
          if (!s.role) items[size_t(s.radio)].back().frame.body.put(48, 8, kBackgroundExch);
        }
      }
      for (double tt = first; tt < stop && tt < end_ns; tt += step, k++) {
        // Bursts: skip to the next period once the active part has passed
        if (s.every_us > 0) {
          double period = s.every_us * 1000, phase = fmod(tt - first, period);
          if (phase >= s.active_us * 1000) {
            tt += period - phase - step;
            k--;
            continue;
          }
        }
        int h = s.sequential ? s.handles[k % s.handles.size()]
                             : s.handles[size_t(rng() % s.handles.size())];
        if (!s.cold.empty() && uniform() < s.cold_fraction) h = s.cold[size_t(rng() % s.cold.size())];
        if (s.misaligned > 0 && uniform() < s.misaligned) {
          push(s.radio, tt, misaligned(h, s.role));
          continue;
        }
        Frame f = s.role ? originator(h, &s) : recipient(h, &s);
        if (!s.role) f.body.put(48, 8, kBackgroundExch);
        if (s.key_error > 0 && uniform() < s.key_error) f.body.put(16, 12, f.body.get(16, 12) ^ 1);
        push(s.radio, tt, f);
      }
    }

    for (auto &e : c.exchanges) {
      double stop = (e.stop_us < 0 ? c.duration_us : e.stop_us) * 1000;
      int id = e.first_exch;
      size_t next_handle = 0;
      for (double t0 = e.start_us * 1000; t0 + e.spread_us * 1000 < stop && t0 < end_ns;
           t0 += e.period_us * 1000, id = (id + 1) % kBackgroundExch) {
        Frame trig;
        trig.type = FT_TRIGGER;
        trig.body.put(0, 8, uint64_t(id));
        trig.body.put(8, 5, uint64_t(e.stations));
        trig.body.put(13, 3, uint64_t(e.len_code));
        std::vector<int> hs;
        for (int k = 0; k < e.stations; k++) {
          int h = e.handles[next_handle++ % e.handles.size()];
          hs.push_back(h);
          trig.body.put(48 + 13 * k, 13, uint64_t(h));
        }
        push(e.radio, t0, trig, id);
        int total = e.stations * e.records;
        double gap = (e.spread_us * 1000 - 500) / std::max(total, 1);
        for (int r = 0; r < total; r++) {
          int h = hs[size_t(r % e.stations)];
          Frame f = recipient(h, nullptr);
          f.body.put(48, 8, uint64_t(id));
          bool last = r == total - 1 && !e.exch_end;
          if (last) f.body.put(56, 1, 1);
          push(e.radio, t0 + 500 + gap * r, f, id, last);
        }
        if (e.exch_end) {
          Frame end;
          end.type = FT_EXCH_END;
          end.body.put(0, 8, uint64_t(id));
          push(e.radio, t0 + e.spread_us * 1000, end, id, true);
        }
      }
    }

    double first = 1e300;
    for (auto &v : items)
      for (auto &it : v) first = std::min(first, it.not_before);
    t.first_traffic_us = first < 1e300 ? first / 1000 : 0;
    for (int r = 0; r < 4; r++) {
      auto &v = items[size_t(r)];
      std::stable_sort(v.begin(), v.end(),
                       [](const TxItem &a, const TxItem &b) { return a.not_before < b.not_before; });
      // Ids follow the order of sending, which the scoreboard relies on
      for (auto &it : v) it.id = next_id++;
      for (auto &it : v) t.link[size_t(r)].queue.push_back(it);
      if (!v.empty())
        info("radio %d: %zu frames scheduled, %.3f us to %.3f us", r, v.size(),
             v.front().not_before / 1000, v.back().not_before / 1000);
    }
  }
};

}  // namespace

void generate_traffic(Testbench &t) {
  Generator g(t);
  g.run();
}

}  // namespace tb
