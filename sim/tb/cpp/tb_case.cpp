// Case file parser

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <random>
#include <sstream>

#include "tb.hpp"
#include "tb_score.hpp"

namespace tb {

namespace {

bool to_num(const std::string &s, double &v) {
  char *end = nullptr;
  v = strtod(s.c_str(), &end);
  return end && *end == 0 && !s.empty();
}

int to_int(const std::string &s) { return int(strtol(s.c_str(), nullptr, 0)); }

int size_code_of(int size) {
  for (int c = 0; c <= 4; c++)
    if ((64 << c) == size) return c;
  return -1;
}

}  // namespace

// Handle lists: "5", "0-63", "0-3,100-103", "set:S:N" (N handles of set S)
std::vector<int> parse_handles(const std::string &s) {
  std::vector<int> out;
  if (s.rfind("set:", 0) == 0) {
    int set = 0, n = 0;
    if (sscanf(s.c_str(), "set:%i:%i", &set, &n) != 2) return out;
    for (int tag = 0; tag < n && tag < 64; tag++) out.push_back((tag << 7) | ((set ^ tag) & 127));
    return out;
  }
  std::stringstream ss(s);
  std::string part;
  while (std::getline(ss, part, ',')) {
    size_t dash = part.find('-');
    if (dash == std::string::npos) {
      out.push_back(to_int(part));
    } else {
      int a = to_int(part.substr(0, dash)), b = to_int(part.substr(dash + 1));
      for (int h = a; h <= b; h++) out.push_back(h);
    }
  }
  return out;
}

bool parse_case(const std::string &path, CaseConfig &cfg, std::string &err) {
  std::ifstream in(path);
  if (!in) {
    err = "cannot open " + path;
    return false;
  }
  cfg.path = path;
  size_t slash = path.rfind('/');
  std::string stem = path.substr(slash == std::string::npos ? 0 : slash + 1);
  cfg.name = stem.substr(0, stem.rfind('.'));

  std::string line;
  int lineno = 0;
  auto fail = [&](const std::string &why) -> bool {
    err = path + ":" + std::to_string(lineno) + ": " + why + ": " + line;
    return false;
  };

  while (std::getline(in, line)) {
    lineno++;
    std::string text = line.substr(0, line.find('#'));
    std::stringstream ss(text);
    std::vector<std::string> w;
    std::string tok;
    while (ss >> tok) w.push_back(tok);
    if (w.empty()) continue;
    const std::string &key = w[0];
    double v = 0;

    // Key and value pairs from position i on, bare words are flags
    auto options = [&](size_t i, std::map<std::string, std::string> &opt,
                       std::vector<std::string> &flags,
                       std::initializer_list<const char *> flag_words) {
      while (i < w.size()) {
        bool is_flag = false;
        for (auto f : flag_words) is_flag |= w[i] == f;
        if (is_flag || i + 1 >= w.size()) {
          flags.push_back(w[i]);
          i++;
        } else {
          opt[w[i]] = w[i + 1];
          i += 2;
        }
      }
    };
    auto num = [&](std::map<std::string, std::string> &opt, const char *k, double dflt) {
      auto it = opt.find(k);
      if (it == opt.end()) return dflt;
      double x = dflt;
      to_num(it->second, x);
      return x;
    };

    if (key == "name" && w.size() >= 2) {
      cfg.name = w[1];
    } else if ((key == "duration_us" || key == "drain_us" || key == "seed" ||
                key == "sdram_init_us" || key == "reset_us" || key == "gap_from_us") && w.size() == 2) {
      if (!to_num(w[1], v)) return fail("bad number");
      if (key == "duration_us") cfg.duration_us = v;
      if (key == "drain_us") cfg.drain_us = v;
      if (key == "seed") cfg.seed = uint64_t(v);
      if (key == "sdram_init_us") cfg.sdram_init_us = v;
      if (key == "reset_us") cfg.reset_us = v;
      if (key == "gap_from_us") cfg.gap_from_us = v;
    } else if (key == "commit_monitor" && w.size() == 2) {
      cfg.commit_monitor = w[1] == "on";
    } else if (key == "selftest") {
      cfg.selftest = true;
      cfg.standin_case = true;
    } else if (key == "standin") {
      cfg.standin_case = true;
    } else if (key == "planted_fault") {
      cfg.planted_fault = true;
    } else if (key == "osc" && w.size() == 3 && w[1] == "ppm") {
      to_num(w[2], cfg.osc_ppm);
    } else if (key == "rgmii" && w.size() == 3 && w[1] == "ppm") {
      to_num(w[2], cfg.rgmii_ppm);
    } else if (key == "link" && w.size() >= 2) {
      int r = to_int(w[1]);
      if (r < 0 || r > 3) return fail("radio out of range");
      std::map<std::string, std::string> opt;
      std::vector<std::string> flags;
      options(2, opt, flags, {});
      if (!flags.empty()) return fail("unknown link option " + flags[0]);
      LinkSpec &l = cfg.links[r];
      l.ppm = num(opt, "ppm", 0);
      l.drift_ppm = num(opt, "drift", 0);
      l.drift_period_us = num(opt, "period_us", 100);
      l.phase = num(opt, "phase", 0);
      l.skew = num(opt, "skew", 0.3);
      if (l.skew < 0 || l.skew > 1.5) return fail("skew out of range");
    } else if (key == "window" && w.size() >= 3) {
      WindowSpec s;
      auto hs = parse_handles(w[1]);
      if (hs.empty()) return fail("bad handle list");
      if (w[2] != "recipient" && w[2] != "originator") return fail("role");
      s.role = w[2] == "originator";
      std::map<std::string, std::string> opt;
      std::vector<std::string> flags;
      options(3, opt, flags, {"host"});
      s.size_code = size_code_of(int(num(opt, "size", s.role ? 256 : 1024)));
      if (s.size_code < 0) return fail("bad size");
      s.random_ws = opt.count("ws") && opt["ws"] == "random";
      s.ws = int(num(opt, "ws", 0));
      s.limit = int(num(opt, "limit", 3));
      s.links = int(num(opt, "links", 1));
      s.aid = int(num(opt, "aid", -1));
      s.tid = int(num(opt, "tid", 0));
      for (auto &f : flags) {
        if (f == "host") s.via_host = true;
        else return fail("unknown window option " + f);
      }
      // One spec per handle keeps lists like set:S:N exact
      for (int h : hs) {
        WindowSpec one = s;
        one.first = one.last = h;
        cfg.windows.push_back(one);
      }
    } else if (key == "stream" && w.size() >= 4) {
      StreamSpec s;
      s.radio = to_int(w[1]);
      if (w[2] != "recipient" && w[2] != "originator") return fail("role");
      s.role = w[2] == "originator";
      s.handles = parse_handles(w[3]);
      if (s.handles.empty()) return fail("bad handle list");
      std::map<std::string, std::string> opt;
      std::vector<std::string> flags;
      options(4, opt, flags, {"sequential"});
      s.rate = num(opt, "rate", 1);
      s.start_us = num(opt, "start_us", 5);
      s.stop_us = num(opt, "stop_us", -1);
      s.loss = num(opt, "loss", 0.1);
      s.jump_every = int(num(opt, "jump_every", 0));
      s.stale = num(opt, "stale", 0);
      s.misaligned = num(opt, "misaligned", 0);
      s.behind = num(opt, "behind", 0);
      s.key_error = num(opt, "key_error", 0);
      s.ahead = int(num(opt, "ahead", 0));
      if (opt.count("cold")) s.cold = parse_handles(opt["cold"]);
      s.cold_fraction = num(opt, "cold_fraction", 0);
      s.warm_us = num(opt, "warm_us", 0);
      s.every_us = num(opt, "every_us", 0);
      s.active_us = num(opt, "active_us", 0);
      if (s.every_us > 0 && (s.active_us <= 0 || s.active_us > s.every_us))
        return fail("active_us must lie in (0, every_us]");
      if (opt.count("jumps")) {
        std::stringstream js(opt["jumps"]);
        std::string j;
        while (std::getline(js, j, ',')) s.jumps.push_back(to_int(j));
      }
      for (auto &f : flags) {
        if (f == "sequential") s.sequential = true;
        else return fail("unknown stream option " + f);
      }
      cfg.streams.push_back(s);
    } else if (key == "exchanges" && w.size() >= 3) {
      ExchangeSpec e;
      e.radio = to_int(w[1]);
      e.handles = parse_handles(w[2]);
      if (e.handles.empty()) return fail("bad handle list");
      std::map<std::string, std::string> opt;
      std::vector<std::string> flags;
      options(3, opt, flags, {"exch_end"});
      e.stations = int(num(opt, "stations", 4));
      e.len_code = int(num(opt, "len", 0));
      e.records = int(num(opt, "records", 2));
      e.period_us = num(opt, "period_us", 50);
      e.start_us = num(opt, "start_us", 5);
      e.stop_us = num(opt, "stop_us", -1);
      e.spread_us = num(opt, "spread_us", 10);
      e.first_exch = int(num(opt, "first_exch", 0));
      for (auto &f : flags) {
        if (f == "exch_end") e.exch_end = true;
        else return fail("unknown exchanges option " + f);
      }
      if (e.stations < 1 || e.stations > 16) return fail("stations out of range");
      // Name cold_stations handles of the cold list, each once in turn, as
      // the last stations of every schedule, so that each schedule prefetches them
      if (opt.count("cold")) {
        std::vector<int> cold = parse_handles(opt["cold"]), hot = e.handles, list;
        int n = int(num(opt, "cold_stations", 0));
        if (cold.empty() || n < 1 || n >= e.stations) return fail("cold needs cold_stations from 1 to stations - 1");
        // Shuffle them, because handles in a row fall into sets in a row, and
        // the radios would then fill the same few sets at the same time
        std::mt19937_64 order(uint64_t(cold.front()) * 7919 + cold.size());
        std::shuffle(cold.begin(), cold.end(), order);
        size_t next_hot = 0;
        for (size_t next_cold = 0; next_cold < cold.size();) {
          for (int k = 0; k < e.stations - n; k++) list.push_back(hot[next_hot++ % hot.size()]);
          for (int k = 0; k < n; k++) list.push_back(cold[next_cold++ % cold.size()]);
        }
        e.handles = list;
      }
      cfg.exchanges.push_back(e);
    } else if (key == "at" && w.size() >= 3) {
      Event ev;
      if (!to_num(w[1], ev.at_us)) return fail("bad time");
      ev.action = w[2];
      ev.args.assign(w.begin() + 3, w.end());
      static const char *known[] = {"drop", "retrain", "rx_hold", "corrupt", "checkpoint",
                                    "reset", "host_raw", "host", "status_stop", "status_none", "ecc"};
      bool ok = false;
      for (auto k : known) ok |= ev.action == k;
      if (!ok) return fail("unknown action");
      cfg.events.push_back(ev);
    } else if (key == "expect" && w.size() >= 4) {
      Expect e;
      e.what = w[1];
      e.line = lineno;
      size_t i = 2;
      if (w.size() == 5) e.radio = to_int(w[i++]);
      e.op = w[i++];
      if (!to_num(w[i], e.value)) {
        if (w[i].empty() || !(isalpha(w[i][0]) || w[i][0] == '_')) return fail("bad value");
        e.value_what = w[i];
      }
      if (e.op != "==" && e.op != ">=" && e.op != "<=" && e.op != ">" && e.op != "<")
        return fail("bad operator");
      cfg.expects.push_back(e);
    } else if (key == "measure_us" && w.size() == 3) {
      PerfSpec &p = perf_spec();
      if (!to_num(w[1], p.from_us) || !to_num(w[2], p.to_us) || p.to_us <= p.from_us)
        return fail("measure_us needs a start and a later end");
    } else if (key == "limit") {
      // limit WHAT [R] OP V SECTION: the section of the specification it comes from
      if (w.size() < 5) return fail("a limit needs a figure, an operator, a value and its source");
      Limit l;
      l.what = w[1];
      l.line = lineno;
      size_t i = 2;
      if (to_num(w[i], v)) {
        l.radio = int(v);
        if (l.radio < 0 || l.radio > 3) return fail("radio out of range");
        i++;
      }
      if (i + 2 >= w.size()) return fail("a limit needs an operator, a value and its source");
      l.op = w[i++];
      if (l.op != "==" && l.op != ">=" && l.op != "<=" && l.op != ">" && l.op != "<") return fail("bad operator");
      if (!to_num(w[i++], l.value)) return fail("bad value");
      for (; i < w.size(); i++) l.source += (l.source.empty() ? "" : " ") + w[i];
      perf_spec().limits.push_back(l);
    } else if (key == "allow" && w.size() >= 2) {
      for (size_t i = 1; i < w.size(); i++) cfg.allow.push_back(w[i]);
    } else {
      return fail("unknown line");
    }
  }
  return true;
}

}  // namespace tb
