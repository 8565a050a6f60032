// Testbench scoreboard

#include <algorithm>
#include <cmath>
#include <cstdlib>

#include "tb_score.hpp"

namespace tb {

using lipper::BaStation;

// TB_DEBUG_HANDLE=h prints every record sent and committed for window h
Scoreboard::Scoreboard(Testbench &t) : tb_(t) {
  const char *h = getenv("TB_DEBUG_HANDLE");
  debug_handle_ = h ? atoi(h) : -1;
}

constexpr int kReqHost = 10;

static const char *status_name(int s) {
  static const char *n[] = {"done", "miss", "key", "closed", "stale", "noroom", "partial", "7"};
  return n[s & 7];
}

void Scoreboard::open_window(const lipper::Header &h, double now) {
  tb_.model.open(h);
  new_version(h.handle, now);
}

void Scoreboard::new_version(int handle, double now) {
  auto &v = versions_[handle];
  v.push_back({++seq_, now, tb_.model.ba(handle, 4)});
  while (v.size() > 48) v.pop_front();
}

uint64_t Scoreboard::current_seq(int handle) const {
  auto it = versions_.find(handle);
  return it == versions_.end() || it->second.empty() ? 0 : it->second.back().seq;
}

Exchange *Scoreboard::find_exchange(int radio, int id) {
  for (auto it = exch.rbegin(); it != exch.rend(); ++it)
    if (it->radio == radio && it->id == id && !it->answered) return &*it;
  return nullptr;
}

void Scoreboard::engine_reset(double now) {
  (void)now;
  for (auto &q : pending_) st.records_lost_reset += q.second.size();
  pending_.clear();
  for (auto &x : exch)
    if (!x.answered) x.ambiguous = true;
  for (int r = 0; r < 4; r++) {
    st.disturbed[size_t(r)] = true;
    retry_expected_[size_t(r)].clear();
    ba_active_[size_t(r)] = -1;
  }
  info("engine reset: %llu records in flight are lost, open exchanges may go unanswered",
       (unsigned long long)st.records_lost_reset);
}

void Scoreboard::engine_release(double now) {
  int bad = 0, loaded = 0;
  for (int h = 0; h < lipper::kNumWindows; h++) {
    if (!tb_.model.used[size_t(h)]) continue;
    std::array<uint32_t, lipper::kLineWords> slot;
    for (int w = 0; w < lipper::kLineWords; w++) slot[size_t(w)] = tb_.sdram.table_word(h, w);
    if (!tb_.model.load_slot(h, slot)) bad++;
    new_version(h, now);
    loaded++;
  }
  info("engine reset released: %d windows taken from the table into the model", loaded);
  if (bad) error("engine reset: %d table slots with an uncorrectable row", bad);
}

// Frames handed to the FPGA
void Scoreboard::frame_sent(int radio, const TxItem &item, double t_start, double t_end) {
  const Frame &f = item.frame;
  st.tx_busy_bytes[radio] += kFrameBytes;
  if (perf_spec().enabled() && f.type != FT_LINK_STAT) {
    int p = phase_of(item.not_before);
    phase_[size_t(p)].frames_offered[radio]++;
    phase_[size_t(phase_of(t_start))].frames_sent[radio]++;
    if (f.type == FT_RECIPIENT || f.type == FT_ORIGINATOR) {
      phase_[size_t(p)].records_offered[radio]++;
      (f.type == FT_RECIPIENT ? phase_[size_t(p)].recipient_records : phase_[size_t(p)].originator_records)++;
      if (p == 1) measured_ids_.insert(item.id);
    }
  }
  if (tb_.cfg.selftest) {
    if (!item.corrupt) loop_expected_[radio].push_back(f);
    return;
  }
  if (item.corrupt) {
    if (item.closing) {
      Exchange *x = find_exchange(radio, item.exch);
      if (x) {
        x->closing_corrupt = true;
        x->aborted_expected = true;
        st.aborted_expected++;
        st.aborted_radio[radio]++;
        info("radio %d: closing record of exchange %d sent corrupted", radio, x->id);
      }
    }
    return;
  }
  if (tb_.exact_accept) sent_[radio].push_back({item, t_start, t_end});
  else deliver(radio, item, t_start, t_end);
}

// The window unit took a frame from the receive FIFO. Frames the radio sent
// before it and that never arrived were lost in the link or the FIFO.
void Scoreboard::frame_accepted(int radio, int type, const Body &body, double now) {
  g_now = now;
  auto &q = sent_[radio];
  size_t k = 0;
  while (k < q.size() && (q[k].item.frame.type != type || q[k].item.frame.body.b != body.b)) k++;
  if (k == q.size()) {
    error("radio %d: the window unit took a frame of type %02x that the radio did not send", radio, type);
    return;
  }
  for (size_t i = 0; i < k; i++) frame_lost(radio, q[i].item, q[i].t_start);
  SentFrame s = q[k];
  q.erase(q.begin(), q.begin() + long(k) + 1);
  deliver(radio, s.item, s.t_start, s.t_end);
}

void Scoreboard::frame_lost(int radio, const TxItem &item, double t_start) {
  const Frame &f = item.frame;
  st.frames_lost[radio]++;
  PerfPhase &ph = phase_[size_t(phase_of(t_start))];
  ph.frames_lost[radio]++;
  if (f.type == FT_RECIPIENT || f.type == FT_ORIGINATOR) ph.records_lost[radio]++;
  if (f.type == FT_LINK_STAT) {
    st.status_lost[radio]++;
    return;
  }
  if (st.frames_lost[radio] - st.status_lost[radio] <= 8)
    info("radio %d: frame %llu of type %02x never reached the window unit%s", radio,
         (unsigned long long)item.id, f.type, st.disturbed[radio] ? " (link dropped or reset)" : "");
  if (!st.disturbed[radio]) st.lost_undisturbed[radio]++;
  if (item.closing) {
    if (Exchange *x = find_exchange(radio, item.exch)) {
      if (!x->ambiguous && !x->aborted_expected) {
        x->aborted_expected = true;
        st.aborted_expected++;
        st.aborted_radio[radio]++;
      }
    }
  }
}

void Scoreboard::deliver(int radio, const TxItem &item, double t_start, double t_end) {
  const Frame &f = item.frame;
  if (f.type == FT_TRIGGER) {
    Exchange x;
    x.radio = radio;
    x.id = int(f.body.get(0, 8));
    int count = int(f.body.get(8, 5));
    x.len_code = int(f.body.get(13, 3));
    for (int k = 0; k < count; k++) x.handles.push_back(int(f.body.get(48 + 13 * k, 13)));
    x.t_trigger = t_start;
    x.closing_seq.assign(count, 0);
    // A second open exchange with the same ID supersedes the first
    if (Exchange *old = find_exchange(radio, x.id)) {
      old->ambiguous = true;
      old->answered = true;
    }
    exch.push_back(x);
    st.exchanges++;
    st.triggers_sent[radio]++;
    return;
  }

  if (f.type == FT_RECIPIENT || f.type == FT_ORIGINATOR) {
    st.records_sent++;
    PendingRecord p;
    p.id = item.id;
    p.type = f.type;
    p.body = f.body;
    p.t_end = t_end;
    p.exch = item.exch;
    p.closing = item.closing;
    int handle = int(f.body.get(0, 13));
    if (handle == debug_handle_)
      info("debug: radio %d sent record %llu for handle %d, base %d, bitmap %016llx %016llx", radio,
           (unsigned long long)item.id, handle, int(f.body.get(32, 12)),
           (unsigned long long)f.body.get(64, 64), (unsigned long long)f.body.get(128, 64));
    if (item.closing) {
      if (Exchange *x = find_exchange(radio, item.exch)) {
        x->closing_sent = true;
        x->t_closing_end = t_end;
        x->closing_id = item.id;
        x->t_closing_taken = g_now;
      }
    }
    // A base SN off the 64 grid is discarded when the record is read and
    // never reaches the cache, so no commit follows
    bool misaligned = f.body.get(32, 12) & 63;
    if (tb_.cfg.commit_monitor && !misaligned) pending_[{radio, handle}].push_back(p);
    else apply_record(radio, p, t_end, false, 0, 0, 0, 0, 0);
    return;
  }

  if (f.type == FT_EXCH_END && item.closing) {
    if (Exchange *x = find_exchange(radio, int(f.body.get(0, 8)))) {
      x->t_closing_taken = g_now;
      x->closing_sent = true;
      x->t_closing_end = t_end;
      x->closing_id = item.id;
      x->t_closing_commit = t_end;
      for (size_t k = 0; k < x->handles.size(); k++) x->closing_seq[k] = current_seq(x->handles[k]);
    }
  }
}

// Apply one record to the model in commit order and compare the response
void Scoreboard::apply_record(int radio, const PendingRecord &p, double now, bool check,
                              int status, int win_start, int high_sn, uint64_t retry,
                              uint64_t drop) {
  uint64_t w0 = p.body.word(0);
  int handle = int(w0 & 0x1fff);
  lipper::Outcome o;
  if (p.type == FT_RECIPIENT) {
    lipper::RecipientRecord r{handle, int((w0 >> 16) & 0xfff), int((w0 >> 28) & 0xf),
                              int((w0 >> 32) & 0xfff), p.body.word(1), int((w0 >> 48) & 0xff),
                              bool((w0 >> 56) & 1)};
    o = tb_.model.apply(radio, r);
  } else {
    lipper::OriginatorRecord r{handle, int((w0 >> 16) & 0xfff), int((w0 >> 28) & 0xf),
                               int((w0 >> 32) & 0xfff), p.body.word(1), p.body.word(2)};
    o = tb_.model.apply(radio, r);
  }
  st.records_committed++;
  measured_ids_.erase(p.id);
  double &last = st.last_commit[size_t(radio)];
  if (last >= tb_.cfg.gap_from_us * 1000 && now - last > st.commit_gap[size_t(radio)]) {
    st.commit_gap[size_t(radio)] = now - last;
    st.commit_gap_at[size_t(radio)] = now;
  }
  last = now;
  if (o.status == lipper::kDone || o.status == lipper::kPartial) new_version(handle, now);
  committed_[{radio, handle}].push_back({p.id, current_seq(handle), p.exch});
  if (committed_[{radio, handle}].size() > 64) committed_[{radio, handle}].pop_front();
  for (auto &e : o.entries) retry_expected_[radio].push_back(e);

  if (check) {
    const lipper::Header &h = tb_.model.win[handle].hdr;
    if (status != o.status)
      error("radio %d handle %d base %d: response %s, model %s", radio, handle,
            int((w0 >> 32) & 0xfff), status_name(status), status_name(o.status));
    else if (h.win_start != win_start || h.high_sn != high_sn)
      error("radio %d handle %d: header WinStart %d high-water %d, model %d %d", radio, handle,
            win_start, high_sn, h.win_start, h.high_sn);
    else if (p.type == FT_ORIGINATOR && (retry != o.retry_mask || drop != o.drop_mask))
      error("radio %d handle %d: retry %016llx drop %016llx, model %016llx %016llx", radio,
            handle, (unsigned long long)retry, (unsigned long long)drop,
            (unsigned long long)o.retry_mask, (unsigned long long)o.drop_mask);
  }

  if (p.closing) {
    if (Exchange *x = find_exchange(radio, p.exch)) {
      x->t_closing_commit = now;
      for (size_t k = 0; k < x->handles.size(); k++) x->closing_seq[k] = current_seq(x->handles[k]);
    }
  }
}

void Scoreboard::commit(int requester, int status, int handle, int win_start, int high_sn,
                        int base_sn, uint64_t retry_mask, uint64_t drop_mask, double now) {
  g_now = now;
  if (requester == kReqHost && status != lipper::kMiss) {
    host_commit(status, handle, now);
    return;
  }
  if (requester < 5 || requester > 8) return;
  int radio = requester - 5;
  if (handle == debug_handle_)
    info("debug: commit radio %d handle %d status %d base %d WinStart %d high-water %d", radio, handle,
         status, base_sn, win_start, high_sn);
  if (status == lipper::kMiss) {
    st.commits_miss++;
    misses_by_range_[handle / 256]++;
    if (perf_spec().enabled()) phase_[size_t(phase_of(now))].miss_responses++;
    return;
  }
  auto &q = pending_[{radio, handle}];
  if (q.empty()) {
    error("radio %d: commit for handle %d base %d that the radio did not send", radio, handle,
          base_sn);
    return;
  }
  PendingRecord p = q.front();
  q.pop_front();
  int sent_base = int(p.body.get(32, 12));
  if (sent_base != base_sn)
    error("radio %d handle %d: commit base SN %d, next record in arrival order has %d", radio,
          handle, base_sn, sent_base);
  apply_record(radio, p, now, true, status, win_start, high_sn, retry_mask, drop_mask);
}

// A host session command has completed in the pipeline, so the model
// takes it in the same place among the records
void Scoreboard::host_commit(int status, int handle, double now) {
  HostSession &s = tb_.host.session;
  tb_.host.session_commit(status, handle, now);
  if (!s.active || handle != s.handle) return;
  int want = lipper::kDone;
  if (s.code == 1) {
    lipper::Header h = s.header;
    want = tb_.model.open(h);
    if (want == lipper::kDone) new_version(handle, now);
  } else if (s.code == 2) {
    want = tb_.model.close(handle);
    new_version(handle, now);
  } else if (s.code == 3) {
    s.row_data = tb_.model.win[size_t(handle)].row(s.row);
  }
  s.model_status = want;
  if (status != want)
    error("host: session command %d on handle %d answered %s by the cache, model %s", s.code, handle,
          status_name(status), status_name(want));
  else
    info("host: session command %d on handle %d done in the pipeline", s.code, handle);
}

void Scoreboard::link_dropped(int radio, double now) {
  (void)now;
  st.disturbed[radio] = true;
  int64_t ts = int64_t(tb_.link[size_t(radio)].rx_ts_words);
  retry_pre_drop_[size_t(radio)] = retry_expected_[size_t(radio)].size();
  retry_drop_ts_[size_t(radio)] = ts;
  info("radio %d: link drop, %zu retry entries outstanding", radio, retry_pre_drop_[size_t(radio)]);
  for (auto &x : exch)
    if (x.radio == radio && !x.answered && x.drop_ts < 0) x.drop_ts = ts;
  for (auto &x : exch) {
    if (x.radio != radio || x.answered || x.aborted_expected || x.ambiguous) continue;
    if (x.closing_sent) {
      x.ambiguous = true;
      st.ambiguous++;
    } else {
      x.aborted_expected = true;
      st.aborted_expected++;
    }
  }
}

void Scoreboard::drop_counted(int radio, double now) {
  for (auto &x : exch) {
    if (x.radio != radio || x.answered || x.cut_by_drop || x.t_closing_taken < 0 || x.t_closing_taken >= now)
      continue;
    x.cut_by_drop = true;
    info("radio %d: exchange %d had ended and had sent %d BA frames at the link drop", radio, x.id,
         x.ba_frames_got);
  }
}

// Every station not seen is taken as OK, so the case must keep its
// scheduled windows open and cached
double Scoreboard::ba_unsent(int radio, bool exchanges) const {
  static const int kFrames[5] = {1, 1, 2, 3, 5};
  double frames = 0, cut = 0;
  for (auto &x : exch) {
    if (x.radio != radio || !x.cut_by_drop || x.len_code < 0 || x.len_code > 4) continue;
    int all = int(x.handles.size()) * kFrames[x.len_code] - x.stations_not_ok * (kFrames[x.len_code] - 1);
    int left = all - x.ba_frames_got;
    frames += left;
    cut += left > 0;
  }
  return exchanges ? cut : frames;
}

void Scoreboard::radio_left_data(int radio, double now) {
  st.link_left_data[radio]++;
  link_dropped(radio, now);
}

void Scoreboard::rx_crc_error(int radio, double t) {
  (void)t;
  if (!tb_.cfg.selftest) error("radio %d: frame with a bad CRC from the FPGA", radio);
}

// Frames from the FPGA
void Scoreboard::rx_frame(int radio, const Frame &f, double t_start, double t_end) {
  if (tb_.cfg.selftest) {
    auto &q = loop_expected_[radio];
    st.loop_frames++;
    if (q.empty()) {
      error("radio %d: looped frame type %02x with nothing outstanding", radio, f.type);
      st.loop_mismatch++;
      return;
    }
    // Frames lost in a link drop are skipped over
    size_t k = 0;
    while (k < q.size() && (q[k].type != f.type || q[k].body.b != f.body.b)) k++;
    if (k == q.size()) {
      error("radio %d: looped frame type %02x matches nothing sent", radio, f.type);
      st.loop_mismatch++;
      return;
    }
    if (k > 0) info("radio %d: %zu looped frames lost before this one", radio, k);
    st.loop_lost += k;
    q.erase(q.begin(), q.begin() + long(k) + 1);
    return;
  }

  if (f.type == FT_LINK_STAT) return;

  if (f.type == FT_RETRY) {
    for (int e = 0; e < 2; e++) {
      int base = 128 * e;
      bool valid = f.body.get(base + 13, 1);
      if (e == 0 && !valid) error("radio %d: retry frame with entry 0 not valid", radio);
      if (!valid) continue;
      lipper::RetryEntry got{int(f.body.get(base, 13)), int(f.body.get(base + 16, 12)),
                             f.body.get(base + 64, 64), bool(f.body.get(base + 14, 1))};
      st.retry_entries++;
      auto &q = retry_expected_[radio];
      size_t k = 0;
      while (k < q.size() && !(q[k] == got)) k++;
      if (k == q.size()) {
        error("radio %d: retry entry handle %d base %d mask %016llx drop %d not in the model", radio,
              got.handle, got.base_sn, (unsigned long long)got.mask, got.drop);
        continue;
      }
      if (!st.disturbed[size_t(radio)]) st.retry_skipped += k;
      st.retry_lost[size_t(radio)] += k;
      // An entry made before the drop is never sent once the FPGA has trained again
      size_t &pre = retry_pre_drop_[size_t(radio)];
      if (k < pre && int64_t(tb_.link[size_t(radio)].rx_ts_words) > retry_drop_ts_[size_t(radio)]) {
        st.frames_after_drop++;
        st.retry_after_drop++;
        error("radio %d: retry entry handle %d base %d, made before the link drop, sent after the retrain",
              radio, got.handle, got.base_sn);
      }
      pre = pre > k + 1 ? pre - k - 1 : 0;
      q.erase(q.begin(), q.begin() + long(k) + 1);
    }
    return;
  }

  if (f.type != FT_BA_STATION && f.type != FT_BA_CONT) {
    error("radio %d: frame type %02x from the FPGA", radio, f.type);
    return;
  }

  // BA stream: station frames and their continuations, without gaps
  if (f.type == FT_BA_STATION) {
    int id = int(f.body.get(0, 8));
    int index = int(f.body.get(8, 4));
    Exchange *x = nullptr;
    for (auto &e : exch)
      if (e.radio == radio && e.id == id && !e.answered) x = &e;
    if (!x) {
      for (auto it = exch.rbegin(); it != exch.rend(); ++it)
        if (it->radio == radio && it->id == id) {
          x = &*it;
          break;
        }
      if (!x || !x->ambiguous) {
        error("radio %d: BA station frame for exchange %d that is not open", radio, id);
        st.unexpected_ba++;
        return;
      }
    }
    if (x->aborted_expected && !x->ambiguous) {
      error("radio %d: BA for exchange %d, which must have been aborted", radio, id);
      st.unexpected_ba++;
    }
    if (x->drop_ts >= 0 && int64_t(tb_.link[size_t(radio)].rx_ts_words) > x->drop_ts) {
      st.frames_after_drop++;
      error("radio %d: BA station frame of exchange %d, open at the link drop, sent after the retrain", radio, id);
    }
    if (index == 0) {
      x->t_ba_start = t_start;
      x->next_station = 0;
      double lat = t_start - x->t_closing_end;
      if (!x->closing_sent) {
        if (!x->ambiguous) error("radio %d: BA for exchange %d before its closing record", radio, id);
      } else {
        st.worst_latency = std::max(st.worst_latency, lat);
        info("radio %d: BA of exchange %d starts %.1f ns after the closing record", radio, id, lat);
        if (lat > kBaDeadlineNs) {
          st.late_ba++;
          st.late_radio[radio]++;
          if (!tb_.cfg.allowed("late_ba"))
            error("radio %d: BA of exchange %d starts %.1f ns after the closing record", radio, id, lat);
        }
      }
      ba_active_[radio] = int(x - exch.data());
    } else if (x->last_frame_end >= 0 && t_start - x->last_frame_end > 3.0) {
      st.gaps++;
      note_gap(*x);
      report_gap(radio, id, t_start - x->last_frame_end);
    }
    if (index != x->next_station || x->cont_left != 0)
      error("radio %d: exchange %d station %d out of order (expected %d)", radio, id, index,
            x->next_station);
    int count = int(f.body.get(12, 5));
    if (count != int(x->handles.size()))
      error("radio %d: exchange %d station count %d, schedule has %zu", radio, id, count,
            x->handles.size());
    bool last = f.body.get(17, 1);
    if (last != (index == count - 1)) error("radio %d: exchange %d last flag wrong at %d", radio, id, index);
    BaStation &b = x->got;
    b = BaStation{};
    b.status = int(f.body.get(18, 2));
    b.aid = int(f.body.get(20, 12));
    b.tid = int(f.body.get(32, 4));
    b.ssn = int(f.body.get(36, 12));
    b.len_code = int(f.body.get(48, 3));
    b.handle = int(f.body.get(51, 13));
    int len = 64 << b.len_code;
    b.bitmap.assign(len / 64, 0);
    for (int i = 0; i < 192 && i < len; i++)
      if (f.body.get(64 + i, 1)) b.bitmap[i / 64] |= uint64_t(1) << (i % 64);
    x->ba_frames_got++;
    if (b.status != lipper::kBaOk) x->stations_not_ok++;
    x->cont_left = b.status == lipper::kBaOk && len > 192 ? (len - 192 + 255) / 256 : 0;
    x->cont_index = 0;
    x->last_frame_end = t_end;
    if (x->cont_left == 0) station_done(*x, radio, t_start);
    return;
  }

  // Continuation
  if (ba_active_[radio] < 0) {
    error("radio %d: BA continue frame outside a station", radio);
    return;
  }
  Exchange &x = exch[size_t(ba_active_[radio])];
  if (x.drop_ts >= 0 && int64_t(tb_.link[size_t(radio)].rx_ts_words) > x.drop_ts) {
    st.frames_after_drop++;
    error("radio %d: BA continue frame of exchange %d, open at the link drop, sent after the retrain", radio, x.id);
  }
  if (x.cont_left <= 0) {
    error("radio %d: surplus BA continue frame in exchange %d", radio, x.id);
    return;
  }
  x.ba_frames_got++;
  if (t_start - x.last_frame_end > 3.0) {
    st.gaps++;
    note_gap(x);
    report_gap(radio, x.id, t_start - x.last_frame_end);
  }
  x.last_frame_end = t_end;
  int len = 64 << x.got.len_code;
  int first = 192 + 256 * x.cont_index;
  for (int j = 0; j < 256 && first + j < len; j++)
    if (f.body.get(j, 1)) x.got.bitmap[(first + j) / 64] |= uint64_t(1) << ((first + j) % 64);
  x.cont_index++;
  if (--x.cont_left == 0) station_done(x, radio, t_start);
}

// Compare one station with the model versions the BA may show
void Scoreboard::station_done(Exchange &x, int radio, double t) {
  int k = x.next_station++;
  st.ba_stations++;
  if (k >= int(x.handles.size())) return;
  int h = x.handles[size_t(k)];
  if (x.got.handle != h) error("radio %d: exchange %d station %d handle %d, schedule has %d", radio, x.id, k, x.got.handle, h);
  if (x.got.len_code != x.len_code) error("radio %d: exchange %d length code %d, schedule has %d", radio, x.id, x.got.len_code, x.len_code);

  // Lowest version: the closing commit and the exchange's own earlier records
  uint64_t low = x.closing_seq.empty() ? 0 : x.closing_seq[size_t(k)];
  auto pit = pending_.find({radio, h});
  if (pit != pending_.end())
    for (auto &p : pit->second)
      if (p.id < x.closing_id && p.exch == x.id) {
        error("radio %d: BA of exchange %d read handle %d before record %llu of the exchange was applied",
              radio, x.id, h, (unsigned long long)p.id);
        break;
      }
  auto cit = committed_.find({radio, h});
  if (cit != committed_.end())
    for (auto &c : cit->second)
      if (c.id < x.closing_id && c.exch == x.id) low = std::max(low, c.seq);

  int len = 64 << x.len_code;
  bool ok = false;
  BaStation best;
  if (x.got.status == lipper::kBaMissing && tb_.cfg.allowed("missing_ba")) {
    st.missing_ba++;
    ok = true;
  }
  auto &vs = versions_[h];
  for (size_t i = 0; i < vs.size() && !ok; i++) {
    bool in_range = (vs[i].seq <= low && (i + 1 == vs.size() || vs[i + 1].seq > low)) ||
                    (vs[i].seq > low && vs[i].t <= t);
    if (!in_range) continue;
    BaStation want = vs[i].ba;
    want.len_code = x.len_code;
    want.bitmap.resize(size_t(len / 64));
    if (want.status != lipper::kBaOk) {
      want.aid = want.tid = want.ssn = 0;
      std::fill(want.bitmap.begin(), want.bitmap.end(), 0);
    }
    best = want;
    ok = want == x.got;
  }
  if (vs.empty()) {
    BaStation want = tb_.model.ba(h, x.len_code);
    if (want.status != lipper::kBaOk) {
      want.aid = want.tid = want.ssn = 0;
      std::fill(want.bitmap.begin(), want.bitmap.end(), 0);
    }
    best = want;
    ok = want == x.got;
  }
  if (!ok) {
    if (x.got.status == lipper::kBaMissing) st.missing_ba++;
    error("radio %d: exchange %d station %d handle %d: BA status %d ssn %d bitmap[0] %016llx, "
          "model status %d ssn %d bitmap[0] %016llx", radio, x.id, k, h, x.got.status, x.got.ssn,
          (unsigned long long)(x.got.bitmap.empty() ? 0 : x.got.bitmap[0]), best.status, best.ssn,
          (unsigned long long)(best.bitmap.empty() ? 0 : best.bitmap[0]));
  }
  if (x.next_station == int(x.handles.size())) {
    x.answered = true;
    st.ba_exchanges++;
    ba_active_[radio] = -1;
  }
}

void Scoreboard::host_frame(const std::vector<uint8_t> &f, bool fcs_ok) {
  if (tb_.cfg.selftest) {
    auto &h = tb_.host;
    if (h.sent.empty()) {
      error("host: looped frame with nothing outstanding");
      return;
    }
    std::vector<uint8_t> want = h.sent.front();
    bool want_ok = !h.sent_bad.front();
    h.sent.pop_front();
    h.sent_bad.pop_front();
    while (want.size() < 60) want.push_back(0);
    if (want != f || want_ok != fcs_ok) error("host: looped frame differs from the one sent");
    else if (fcs_ok) st.host_ok++;
    else st.host_bad++;
    return;
  }
  if (fcs_ok) {
    st.host_ok++;
    tb_.host.response(f);
  } else {
    st.host_bad++;
    error("host: frame with a bad FCS from the FPGA");
  }
}

// Exchanges whose BA is overdue
void Scoreboard::tick(double now) {
  if (perf_spec().enabled()) perf_tick(now);
  for (auto &x : exch) {
    if (x.answered || x.aborted_expected || x.ambiguous || !x.closing_sent || x.reported) continue;
    if (x.t_ba_start < 0 && now > x.t_closing_end + kBaDeadlineNs + 5000) {
      x.reported = true;
      st.missing_ba++;
      // Above the specified load the engine aborts exchanges whose records
      // wait in a full FIFO past the response interval
      if (tb_.cfg.allowed("fifo_overflow"))
        info("radio %d: no BA for exchange %d yet, closing record ended at %.3f us", x.radio, x.id,
             x.t_closing_end / 1000);
      else
        error("radio %d: no BA for exchange %d, closing record ended at %.3f us", x.radio, x.id,
              x.t_closing_end / 1000);
    }
  }
}

void Scoreboard::mark_bad(int handle, int row, int word, uint32_t flips, double now) {
  lipper::Window &w = tb_.model.win[size_t(handle)];
  uint64_t bits = uint64_t(flips) << (32 * (word % 2));
  w.rows[size_t(row)].w[size_t(word / 2)] ^= bits;
  w.hdr.bad = true;
  new_version(handle, now);
}

bool Scoreboard::compare_table(const char *when) {
  int bad = 0, compared = 0;
  for (int h = 0; h < lipper::kNumWindows; h++) {
    if (!tb_.model.used[h]) continue;
    compared++;
    auto want = tb_.model.slot_image(h);
    for (int w = 0; w < lipper::kLineWords; w++) {
      uint32_t got = tb_.sdram.table_word(h, w);
      if (got != want[size_t(w)]) {
        if (bad < 8)
          error("table %s: handle %d word %d is %08x, model %08x", when, h, w, got, want[size_t(w)]);
        bad++;
        break;
      }
    }
  }
  if (bad) fail_check("table %s: %d of %d windows differ from the model", when, bad, compared);
  else pass_check("table %s: %d windows equal the model", when, compared);
  return bad == 0;
}

void Scoreboard::finish() {
  // Frames still waiting for the window unit were lost. An overload case
  // loses frames on purpose, and its limits compare them with the counters
  // read over the host port.
  bool counted = tb_.cfg.allowed("fifo_overflow");
  for (int r = 0; r < 4; r++) {
    for (auto &e : sent_[size_t(r)])
      if (e.item.frame.type != FT_LINK_STAT) frame_lost(r, e.item, e.t_start);
    sent_[size_t(r)].clear();
    if (st.lost_undisturbed[size_t(r)] && counted)
      info("radio %d: %llu frames never reached the window unit, each must be counted", r,
           (unsigned long long)st.lost_undisturbed[size_t(r)]);
    else if (st.lost_undisturbed[size_t(r)])
      fail_check("radio %d: %llu frames never reached the window unit, and its link did not drop", r,
                 (unsigned long long)st.lost_undisturbed[size_t(r)]);
    else if (st.frames_lost[size_t(r)] > st.status_lost[size_t(r)])
      info("radio %d: %llu frames lost in link drops or resets", r,
           (unsigned long long)(st.frames_lost[size_t(r)] - st.status_lost[size_t(r)]));
  }

  if (st.frames_after_drop)
    info("%llu BA frames and retry entries made before a link drop reached the pins after the retrain, "
         "%llu of them retry entries", (unsigned long long)st.frames_after_drop,
         (unsigned long long)st.retry_after_drop);
  for (int r = 0; r < 4; r++)
    if (st.commit_gap[size_t(r)] > 0)
      info("radio %d: longest time between two commits %.2f us, ending at %.3f us", r, st.commit_gap[size_t(r)] / 1000,
           st.commit_gap_at[size_t(r)] / 1000);

  // Every record the radios sent has been applied
  uint64_t left = 0;
  for (auto &p : pending_) left += p.second.size();
  if (!tb_.cfg.selftest) {
    if (left) fail_check("%llu records sent but never committed", (unsigned long long)left);
    else pass_check("every one of %llu records committed in arrival order per window",
                    (unsigned long long)st.records_committed);
    uint64_t open = 0;
    for (auto &x : exch)
      if (!x.answered && !x.aborted_expected && !x.ambiguous && x.closing_sent) open++;
    if ((open || st.missing_ba) && counted)
      info("%llu exchanges without a BA, above the specified load", (unsigned long long)(open + st.missing_ba));
    else if (open || st.missing_ba)
      fail_check("%llu exchanges without a BA", (unsigned long long)(open + st.missing_ba));
    else pass_check("%llu exchanges answered, %llu BA stations equal the model",
                    (unsigned long long)st.ba_exchanges, (unsigned long long)st.ba_stations);
    // A link drop or reset empties the retry queue, so only undisturbed
    // radios must deliver every entry
    uint64_t retry_left = 0;
    for (int r = 0; r < 4; r++) {
      st.retry_lost[size_t(r)] += retry_expected_[size_t(r)].size();
      if (!st.disturbed[size_t(r)]) retry_left += retry_expected_[size_t(r)].size();
    }
    if (retry_left + st.retry_skipped && !tb_.cfg.allowed("retry_drop"))
      fail_check("%llu retry entries of the model never seen", (unsigned long long)(retry_left + st.retry_skipped));
    else
      pass_check("%llu retry entries equal the model", (unsigned long long)st.retry_entries);
    if (perf_spec().enabled() || !perf_spec().limits.empty()) perf_report();
  } else {
    uint64_t left_loop = 0;
    for (auto &q : loop_expected_) left_loop += q.size();
    if (st.loop_mismatch || left_loop > 4)
      fail_check("loopback: %llu mismatches, %llu frames not returned", (unsigned long long)st.loop_mismatch,
                 (unsigned long long)left_loop);
    else
      pass_check("loopback: %llu frames returned intact, %llu lost in drops", (unsigned long long)st.loop_frames,
                 (unsigned long long)st.loop_lost);
  }
}

PerfSpec &perf_spec() {
  static PerfSpec spec;
  return spec;
}

int Scoreboard::phase_of(double t) const {
  const PerfSpec &p = perf_spec();
  if (t < p.from_us * 1000) return 0;
  return t < p.to_us * 1000 ? 1 : 2;
}

void Scoreboard::perf_level(int kind, int radio, int level, double now) {
  if (kind < 0 || kind >= kNumLevels || radio < 0 || radio > 3) return;
  level_[size_t(kind)][size_t(radio)] = level;
  int &high = phase_[size_t(phase_of(now))].high[size_t(kind)][size_t(radio)];
  high = std::max(high, level);
}

void Scoreboard::note_gap(const Exchange &x) { gaps_[size_t(&x - exch.data())]++; }

// Above the specified load a BA stream may stop for its records, so an
// overload case only reports the gap
void Scoreboard::report_gap(int radio, int id, double ns) {
  if (tb_.cfg.allowed("fifo_overflow"))
    info("radio %d: gap of %.1f ns in the BA stream of exchange %d, above the specified load", radio, ns, id);
  else
    error("radio %d: gap of %.1f ns in the BA stream of exchange %d", radio, ns, id);
}

PerfSnapshot Scoreboard::snapshot(double now) const {
  PerfSnapshot m;
  m.t = now;
  m.events = tb_.events;
  for (size_t r = 0; r < 4; r++) {
    m.tx_bytes[r] = st.tx_bytes[r];
    m.tx_busy[r] = st.tx_busy_bytes[r];
    m.rx_bytes[r] = tb_.link[r].rx_bytes;
    m.rx_frame_bytes[r] = tb_.link[r].rx_frame_bytes;
  }
  m.sdram_cycles = tb_.sdram.cycles;
  m.sdram_busy = tb_.sdram.busy_cycles;
  m.line_reads = tb_.sdram.read_transfers;
  m.line_writes = tb_.sdram.write_transfers;
  return m;
}

// Take the marks of the warm-up and of the measured interval, and read the
// counters over the host port once more at the end of the run
void Scoreboard::perf_tick(double now) {
  const PerfSpec &p = perf_spec();
  const double mark_at[3] = {tb_.first_traffic_us * 1000, p.from_us * 1000, p.to_us * 1000};
  while (marks_taken_ < 3 && now >= mark_at[marks_taken_]) {
    marks_[size_t(marks_taken_)] = snapshot(now);
    if (marks_taken_ > 0) phase_[size_t(marks_taken_)].high = level_;
    static const char *what[] = {"warm-up starts", "measured interval starts", "measured interval ends"};
    info("perf: %s", what[marks_taken_]);
    marks_taken_++;
  }
  if (tb_.end_phase == 3 && !host_read_queued_) {
    host_read_queued_ = true;
    tb_.host.add_counters(true, [this](HostRequest &r) {
      for (size_t i = 0; i < r.ops.size() && i < size_t(lipper::kNumCounters); i++) host_counters_[i] = r.ops[i].got;
      host_read_done_ = true;
    });
  }
}

// Figures of one radio, or of the engine when radio is -1
bool Scoreboard::perf_per_radio(const std::string &what) const {
  static const char *names[] = {"frames_offered_mps", "frames_sent_mps", "records_offered", "input_link_pct",
                                "output_link_pct", "rx_fifo_hwm", "miss_queue_hwm", "ba_queue_hwm",
                                "retry_queue_hwm", "fifo_overflows", "frames_lost", "retry_drops",
                                "late_ba", "ba_gaps", "missing_ba", "exchanges_closed", "worst_ba_ns",
                                "host_fifo_ovf", "lost_uncounted", "host_other_losses"};
  for (auto n : names)
    if (what == n) return true;
  return false;
}

bool Scoreboard::perf_value(const std::string &what, int radio, double &v) const {
  const PerfPhase &ph = phase_[1];
  const PerfSnapshot &a = marks_[1], &b = marks_[2];
  double us = (b.t - a.t) / 1000;
  auto ev = [&](int index) { return double(b.events[size_t(index)] - a.events[size_t(index)]); };
  auto ratio = [](double x, double y) { return y > 0 ? x / y : 0.0; };
  size_t r = size_t(radio < 0 ? 0 : radio);
  int base = lipper::kCountersPerRadio * int(r);

  // Exchanges closed in the interval, per radio or over all
  if (what == "late_ba" || what == "ba_gaps" || what == "missing_ba" || what == "exchanges_closed" ||
      what == "worst_ba_ns") {
    v = 0;
    for (size_t i = 0; i < exch.size(); i++) {
      const Exchange &x = exch[i];
      if (radio >= 0 && x.radio != radio) continue;
      if (!x.closing_sent || x.ambiguous || x.aborted_expected || phase_of(x.t_closing_end) != 1) continue;
      double lat = x.t_ba_start >= 0 ? x.t_ba_start - x.t_closing_end : -1;
      auto g = gaps_.find(i);
      if (what == "exchanges_closed") v += 1;
      else if (what == "late_ba") v += lat > kBaDeadlineNs;
      else if (what == "missing_ba") v += !x.answered;
      else if (what == "ba_gaps") v += g == gaps_.end() ? 0 : g->second;
      else v = std::max(v, lat);
    }
    return true;
  }

  if (perf_per_radio(what) && radio < 0) return false;
  if (what == "frames_offered_mps") v = ratio(double(ph.frames_offered[r]), us);
  else if (what == "frames_sent_mps") v = ratio(double(ph.frames_sent[r]), us);
  else if (what == "records_offered") v = double(ph.records_offered[r]);
  else if (what == "input_link_pct") v = 100 * ratio(double(b.tx_busy[r] - a.tx_busy[r]), double(b.tx_bytes[r] - a.tx_bytes[r]));
  else if (what == "output_link_pct")
    v = 100 * ratio(double(b.rx_frame_bytes[r] - a.rx_frame_bytes[r]), double(b.rx_bytes[r] - a.rx_bytes[r]));
  else if (what == "rx_fifo_hwm") v = ph.high[kLevelRxFifo][r];
  else if (what == "miss_queue_hwm") v = ph.high[kLevelMissQueue][r];
  else if (what == "ba_queue_hwm") v = ph.high[kLevelBaQueue][r];
  else if (what == "retry_queue_hwm") v = ph.high[kLevelRetryQueue][r];
  else if (what == "fifo_overflows") v = ev(base + lipper::CR_FIFO_OVF);
  else if (what == "frames_lost") v = double(ph.frames_lost[r]);
  else if (what == "retry_drops") v = ev(base + lipper::CR_RETRY_DROP);
  else if (what == "records_uncommitted") v = double(measured_ids_.size());
  else if (what == "pipe_slots_mps") v = ratio(ev(lipper::CG_PIPE_SLOTS), us);
  else if (what == "pipe_slots_table_mps" || what == "pipe_slots_of_table_pct") {
    // The slot table applied to the operations of the interval: 1.25 slots
    // per recipient record and 2 per originator record, five row reads per
    // 1,024-bit BA station, a protect and an unprotect per station, eight
    // rows per fill and per write-back that is not a rewrite, one per
    // reissue, and the host's 1 M/s
    double slots = 1.25 * double(ph.recipient_records) + 2.0 * double(ph.originator_records);
    for (auto &x : exch)
      if (x.closing_sent && !x.ambiguous && !x.aborted_expected && phase_of(x.t_closing_end) == 1)
        slots += double(x.handles.size()) * ((64 << x.len_code) / 256 + 1 + 2);
    double evictions = double(b.line_writes - a.line_writes) - ev(lipper::CG_REWRITES);
    slots += 8 * (ev(lipper::CG_DEMAND_FILLS) + ev(lipper::CG_PREFETCHES) + std::max(evictions, 0.0));
    slots += double(ph.miss_responses) + 1.0 * us;
    v = what == "pipe_slots_table_mps" ? ratio(slots, us) : 100 * ratio(ev(lipper::CG_PIPE_SLOTS), slots);
  }
  else if (what == "demand_fills_per_s") v = 1e6 * ratio(ev(lipper::CG_DEMAND_FILLS), us);
  else if (what == "prefetches_per_s") v = 1e6 * ratio(ev(lipper::CG_PREFETCHES), us);
  else if (what == "evictions_per_s") v = 1e6 * ratio(ev(lipper::CG_EVICTIONS), us);
  else if (what == "line_reads_per_s") v = 1e6 * ratio(double(b.line_reads - a.line_reads), us);
  else if (what == "line_writes_per_s") v = 1e6 * ratio(double(b.line_writes - a.line_writes), us);
  else if (what == "sdram_bus_pct") v = 100 * ratio(double(b.sdram_busy - a.sdram_busy), double(b.sdram_cycles - a.sdram_cycles));
  else if (what == "host_fifo_ovf" || what == "lost_uncounted" || what == "host_other_losses") {
    // Whole run, from the counters read over the host port after the flush
    if (!host_read_done_) return false;
    uint64_t lost = 0;
    for (auto &p : phase_) lost += p.frames_lost[r];
    double ovf = host_counters_[size_t(base + lipper::CR_FIFO_OVF)];
    if (what == "host_fifo_ovf") v = ovf;
    else if (what == "lost_uncounted") v = double(lost) - ovf;
    else
      v = double(host_counters_[size_t(base + lipper::CR_CRC_ERR)]) +
          host_counters_[size_t(base + lipper::CR_PARTIAL_DROP)] + host_counters_[size_t(base + lipper::CR_LINK_DROP)];
  } else if (what == "records_unaccounted") {
    // Every record offered over the run is either committed or lost
    uint64_t offered = 0, lost = 0;
    for (auto &p : phase_)
      for (size_t k = 0; k < 4; k++) {
        offered += p.records_offered[k];
        lost += p.records_lost[k];
      }
    v = double(offered) - double(st.records_committed) - double(lost);
  } else return false;
  return true;
}

void Scoreboard::perf_report() {
  const PerfSpec &p = perf_spec();
  if (!p.enabled()) {
    fail_check("perf: %zu limits but no measured interval (measure_us)", p.limits.size());
    return;
  }
  if (marks_taken_ < 3) {
    fail_check("perf: the run ended before the measured interval did (%d of 3 marks)", marks_taken_);
    return;
  }

  // Warm-up, reported apart
  for (int phase = 0; phase < 2; phase++) {
    const PerfPhase &ph = phase_[size_t(phase)];
    const PerfSnapshot &a = marks_[size_t(phase)], &b = marks_[size_t(phase) + 1];
    double us = (b.t - a.t) / 1000;
    const char *name = phase ? "measured" : "warm-up";
    info("perf: %s interval %.1f to %.1f us (%.1f us)", name, a.t / 1000, b.t / 1000, us);
    for (size_t r = 0; r < 4; r++) {
      int base = lipper::kCountersPerRadio * int(r);
      info("perf: %s radio %zu: %.3f M frames/s offered, %.3f M/s sent, %llu records, %llu frames lost, "
           "%llu CR_FIFO_OVF, high-water marks: receive FIFO %d, miss queue %d, BA queue %d, retry queue %d",
           name, r, us > 0 ? double(ph.frames_offered[r]) / us : 0.0, us > 0 ? double(ph.frames_sent[r]) / us : 0.0,
           (unsigned long long)ph.records_offered[r], (unsigned long long)ph.frames_lost[r],
           (unsigned long long)(b.events[size_t(base + lipper::CR_FIFO_OVF)] - a.events[size_t(base + lipper::CR_FIFO_OVF)]),
           ph.high[kLevelRxFifo][r], ph.high[kLevelMissQueue][r], ph.high[kLevelBaQueue][r],
           ph.high[kLevelRetryQueue][r]);
    }
    info("perf: %s: %.1f M slots/s, %.0f demand fills/s, %.0f prefetches/s, %.0f line reads/s, %.0f line writes/s",
         name, us > 0 ? double(b.events[lipper::CG_PIPE_SLOTS] - a.events[lipper::CG_PIPE_SLOTS]) / us : 0.0,
         us > 0 ? 1e6 * double(b.events[lipper::CG_DEMAND_FILLS] - a.events[lipper::CG_DEMAND_FILLS]) / us : 0.0,
         us > 0 ? 1e6 * double(b.events[lipper::CG_PREFETCHES] - a.events[lipper::CG_PREFETCHES]) / us : 0.0,
         us > 0 ? 1e6 * double(b.line_reads - a.line_reads) / us : 0.0,
         us > 0 ? 1e6 * double(b.line_writes - a.line_writes) / us : 0.0);
  }

  // Where the misses fall, to tell windows in use from cold ones
  std::string ranges;
  for (auto &m : misses_by_range_) {
    char buf[48];
    snprintf(buf, sizeof buf, " %d-%d: %llu", 256 * m.first, 256 * m.first + 255, (unsigned long long)m.second);
    ranges += buf;
  }
  info("perf: miss responses to records over the run, by handle range:%s", ranges.empty() ? " none" : ranges.c_str());

  // Every figure of the measured interval
  static const char *global[] = {"records_uncommitted", "pipe_slots_mps", "pipe_slots_table_mps",
                                 "pipe_slots_of_table_pct", "demand_fills_per_s", "prefetches_per_s",
                                 "evictions_per_s", "line_reads_per_s", "line_writes_per_s", "sdram_bus_pct",
                                 "exchanges_closed", "late_ba", "ba_gaps", "missing_ba", "worst_ba_ns",
                                 "records_unaccounted"};
  static const char *radio_names[] = {"frames_offered_mps", "frames_sent_mps", "records_offered", "input_link_pct",
                                      "output_link_pct", "rx_fifo_hwm", "miss_queue_hwm", "ba_queue_hwm",
                                      "retry_queue_hwm", "fifo_overflows", "frames_lost", "retry_drops",
                                      "exchanges_closed", "late_ba", "ba_gaps", "missing_ba", "worst_ba_ns",
                                      "host_fifo_ovf", "lost_uncounted", "host_other_losses"};
  double v = 0;
  for (auto n : global)
    if (perf_value(n, -1, v)) info("perf: measured %s %.6g", n, v);
  for (auto n : radio_names) {
    std::string line;
    for (int r = 0; r < 4; r++) {
      if (!perf_value(n, r, v)) break;
      char buf[32];
      snprintf(buf, sizeof buf, " %.6g", v);
      line += buf;
    }
    if (!line.empty()) info("perf: measured %s per radio%s", n, line.c_str());
  }

  // Limits of the case
  bool counts_losses = false;
  for (auto &l : p.limits) {
    counts_losses |= l.what == "lost_uncounted";
    std::vector<int> radios;
    if (l.radio >= 0 || !perf_per_radio(l.what)) radios.push_back(l.radio);
    else radios = {0, 1, 2, 3};
    for (int r : radios) {
      char who[16] = "";
      if (r >= 0) snprintf(who, sizeof who, " radio %d", r);
      if (!perf_value(l.what, r, v)) {
        fail_check("limit line %d: %s%s cannot be measured", l.line, l.what.c_str(), who);
        continue;
      }
      double x = l.value;
      bool ok = l.op == "==" ? v == x : l.op == ">=" ? v >= x : l.op == "<=" ? v <= x : l.op == ">" ? v > x : v < x;
      if (ok) pass_check("limit %s%s: %.6g %s %g (%s)", l.what.c_str(), who, v, l.op.c_str(), x, l.source.c_str());
      else fail_check("limit %s%s: %.6g, not %s %g (%s)", l.what.c_str(), who, v, l.op.c_str(), x, l.source.c_str());
    }
  }
  if (tb_.cfg.allowed("fifo_overflow") && !counts_losses)
    fail_check("allow fifo_overflow needs a limit on lost_uncounted");
}

}  // namespace tb

extern "C" void tb_perf_level(double now, int kind, int radio, int level) {
  if (tb::g_tb && tb::g_tb->score) tb::g_tb->score->perf_level(kind, radio, level, now);
}
