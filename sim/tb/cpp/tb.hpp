// lipper-ba testbench core

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "lipper_model.hpp"

namespace tb {

using lipper::Table;

// Link codes of the specification, Link format
constexpr uint8_t kSync = 0xC3, kIdle = 0x5A, kTs1 = 0x11, kTs2A = 0x3C, kTs2B = 0xC3;
constexpr uint8_t kLocked = 0xF0, kUnlocked = 0x0F;
constexpr uint8_t FT_RECIPIENT = 0x01, FT_ORIGINATOR = 0x02, FT_TRIGGER = 0x03,
                  FT_EXCH_END = 0x04, FT_LINK_STAT = 0x05, FT_BA_STATION = 0x11,
                  FT_BA_CONT = 0x12, FT_RETRY = 0x13;
constexpr int kFrameBytes = 36;
constexpr double kUiNs = 1000.0 / 600.0;        // 600 Mb/s per pair
constexpr double kBaDeadlineNs = 2000.0;

// Counters of the register map, the loss counters of radio r at 80 + 2 r.
// The model may know fewer, and the ones beyond it are only read and kept.
constexpr int kRegCounters = 88;
constexpr int kLossBase = 80, kBaDiscard = 0, kAnswerLost = 1;
static_assert(lipper::kNumCounters <= kRegCounters, "the register map has 88 counters");

// Logging and check counts
void info(const char *fmt, ...) __attribute__((format(printf, 1, 2)));
void error(const char *fmt, ...) __attribute__((format(printf, 1, 2)));
void pass_check(const char *fmt, ...) __attribute__((format(printf, 1, 2)));
void fail_check(const char *fmt, ...) __attribute__((format(printf, 1, 2)));
extern double g_now;

uint16_t crc16(const uint8_t *data, int n);
uint32_t crc32_eth(const uint8_t *data, int n);

struct Body {
  std::array<uint8_t, 32> b{};
  uint64_t get(int lsb, int width) const;
  void put(int lsb, int width, uint64_t v);
  uint64_t word(int k) const { return get(64 * k, 64); }
};

struct Frame {
  uint8_t type = 0;
  Body body;
  std::array<uint8_t, kFrameBytes> bytes() const;
};

// A frame handed to a radio for sending, with what the scoreboard needs
struct TxItem {
  double not_before = 0;      // ns
  Frame frame;
  bool corrupt = false;       // flip one body bit after the CRC
  int exch = -1;              // exchange this frame belongs to (trigger, record, end)
  bool closing = false;       // carries the last flag or is the exchange end
  uint64_t id = 0;
};

// Case description
struct WindowSpec {
  int first = 0, last = 0;
  int role = 0, size_code = 0, ws = 0, limit = 3, links = 1;
  int aid = -1, tid = 0;
  bool random_ws = false;
  bool via_host = false;
};

struct StreamSpec {
  int radio = 0, role = 0;
  std::vector<int> handles;
  double rate = 1.0;                 // M records/s
  double start_us = 0, stop_us = -1;
  double loss = 0.1;                 // fraction of SNs not received / not acked
  std::vector<int> jumps;            // recipient jumps, taken in turn
  int jump_every = 0;                // records between jumps, 0 none
  double stale = 0;                  // fraction of stale records, every SN outside the window
  double misaligned = 0;             // fraction with a base SN that is not a multiple of 64
  double behind = 0;                 // originator: fraction that also name an SN behind WinStart
  double key_error = 0;              // fraction with a wrong AID
  bool sequential = false;           // handles in turn, else random
  int ahead = 0;                     // originator: new SNs this far past the shared front
  std::vector<int> cold;             // rarely used handles, each use a likely miss
  double cold_fraction = 0;
  double warm_us = 0;                // first each handle once, in turn, over this time
  double every_us = 0, active_us = 0; // send only active_us out of every every_us
};

struct ExchangeSpec {
  int radio = 0;
  std::vector<int> handles;
  int stations = 4, len_code = 0, records = 2;
  double period_us = 50, start_us = 5, stop_us = -1, spread_us = 10;
  bool exch_end = false;             // close with an exchange end frame
  int first_exch = 0;
};

struct Event {
  double at_us = 0;
  std::string action;
  std::vector<std::string> args;
  bool done = false;
};

struct Expect {
  std::string what;
  int radio = -1;
  std::string op;
  double value = 0;
  std::string value_what;            // a measured value instead of a number
  int line = 0;
};

struct LinkSpec {
  double ppm = 0, drift_ppm = 0, drift_period_us = 100, phase = 0;
  double skew = 0.3;                 // ns from a data change to the clock edge
};

struct CaseConfig {
  std::string name, path;
  double duration_us = 100, drain_us = 30;
  uint64_t seed = 1;
  double sdram_init_us = 100;
  double reset_us = 1.0;
  double gap_from_us = 0;            // commit gaps are measured from here on
  double osc_ppm = 0, rgmii_ppm = 0;
  bool commit_monitor = true;
  bool selftest = false;             // loopback stand-in, links and host see themselves
  bool planted_fault = false;        // the run must report at least one failure
  bool standin_case = false;         // meant for a stand-in, not for lipper_top
  std::array<LinkSpec, 4> links{};
  std::vector<WindowSpec> windows;
  std::vector<StreamSpec> streams;
  std::vector<ExchangeSpec> exchanges;
  std::vector<Event> events;
  std::vector<Expect> expects;
  std::vector<std::string> allow;    // relaxations: late_ba, missing_ba, retry_drop
  bool allowed(const std::string &w) const;
};

bool parse_case(const std::string &path, CaseConfig &cfg, std::string &err);
std::vector<int> parse_handles(const std::string &s);

// Receiver of a link agent's events
class LinkSink {
 public:
  virtual ~LinkSink() = default;
  virtual void frame_sent(int radio, const TxItem &item, double t_start, double t_end) = 0;
  virtual void link_dropped(int radio, double now) = 0;
  virtual void radio_left_data(int radio, double now) = 0;
  virtual void rx_frame(int radio, const Frame &f, double t_start, double t_end) = 0;
  virtual void rx_crc_error(int radio, double t) = 0;
};

// Link agent, both directions of one end of a link
class RadioLink {
 public:
  int radio = 0;
  LinkSink *sink = nullptr;
  bool fpga_side = false;            // the stand-in engine's end of the link
  const char *who() const { return fpga_side ? "stand-in" : "radio"; }
  LinkSpec spec;
  std::mt19937_64 rng;

  // radio to FPGA
  bool tx_data_mode = false;
  bool lock_report = false;          // the other side's lock report, held
  int drop_phase = 0;                // 1 flush, 2 partial frame, 4 stop next, 3 stopped
  bool drop_clock_stop = true, drop_midframe = false;
  double drop_dur = 0, drop_until = -1;
  int next_ts = 1;
  uint64_t cycle = 0, status_cycle = 0;
  std::deque<TxItem> queue;          // frames waiting for data mode and their time
  std::deque<uint8_t> out;           // bytes of the current word or frame
  bool out_is_frame = false;
  bool hold_status = false;          // a BA stream goes ahead of link status
  double status_off_until = -1;      // no link status frame is started before this
  bool no_status = false;            // no link status frame in this data mode period
  bool no_status_next = false;       // the same for the next data mode period
  double last_status_ns = -1;        // start of the last link status frame
  double status_gap_ns = -1;         // last status frame to the last exit from data mode
  double corrupt_until = -1;         // every frame sent before this is corrupted
  TxItem current;
  double current_start = 0;
  uint64_t frames_sent = 0, crc_errors_sent = 0, link_drops = 0, data_entries = 0;

  // FPGA to radio: lane alignment, deskew, lock, parser (Training)
  enum { kAlign, kSearch, kVerify, kParse };
  uint32_t sh[2] = {0, 0};
  uint64_t ui_count = 0;
  int lane_phase[2] = {0, 0};        // unit interval, modulo 4, that ends a nibble
  bool lane_aligned[2] = {false, false};
  int lane_run[2] = {0, 0}, lane_blank[2] = {0, 0};
  uint8_t lane_last[2] = {0, 0};
  std::deque<uint8_t> nib_hist[2];
  int rx_state = kAlign;
  std::vector<uint8_t> search[3];
  int search_cycles = 0, good_ts2 = 0, since_ts2 = 0, skew = 1;
  bool rx_locked = false;
  bool in_frame = false, prev_ok = true;
  std::vector<uint8_t> word, gap;
  double word_start = 0;
  int bad_run = 0, interval_errors = 0;
  uint64_t locked_cycles = 0;
  double last_ui_time = -1;
  double rx_hold_until = -1;
  uint64_t rx_frames = 0, rx_crc_err = 0, rx_framing_err = 0, rx_lock_losses = 0;
  uint64_t rx_ba_frames = 0, rx_retry_frames = 0, rx_status_frames = 0;
  uint64_t rx_ts_words = 0;          // training words from the FPGA, a lock counts as one
  uint64_t rx_bytes = 0, rx_frame_bytes = 0;
  double last_status_start = -1, worst_status_gap = 0;
  bool fpga_training = true;         // training words seen since the last frame
  double fpga_entry_ns = -1;         // first frame after training: the FPGA entered data mode

  void init(int r, const LinkSpec &s, uint64_t seed);
  double ui_ns(double now) const;
  uint8_t next_byte(double now, bool *clock);
  void rx_ui(double now, int d0, int d1);
  void start_drop(double now, double dur_ns, bool clock_stop, bool midframe);
  void retrain(double now);

 private:
  void refill(double now);
  void lane_nibble(int lane, uint8_t n);
  void rx_byte(uint8_t b, double t);
  void end_frame(double t);
  void framing_error();
  void lose_lock(const char *why);
  void restart_alignment();
};

// SDR SDRAM, x32, 4 banks, timing in clock cycles at the pins
class Sdram {
 public:
  std::vector<uint32_t> mem;
  uint64_t violations = 0, cycles = 0, reads = 0, writes = 0, activates = 0, refreshes = 0;
  uint64_t busy_cycles = 0, read_transfers = 0, write_transfers = 0;
  double init_wait_ns = 100000;
  double max_ref_gap_ns = 0;
  double last_access_ns = 0;         // last ACTIVE, READ or WRITE

  Sdram();
  // One rising clock edge at the pins, gives the data to drive before the next
  void edge(double now, int cke, int cs_n, int ras_n, int cas_n, int we_n, int dqm, int ba,
            int a, uint32_t dq_in, uint32_t *dq_out, int *dq_oe);
  uint32_t &word(int bank, int row, int col) {
    return mem[(size_t(bank) << 20) | (size_t(row) << 8) | size_t(col)];
  }
  uint32_t &table_word(int handle, int w);
  bool initialized() const { return init_state >= 3; }
  double span_s() const { return (last_edge_ns - first_edge_ns) * 1e-9; }
  double write_rate() const { return span_s() > 0 ? double(write_transfers) / span_s() : 0; }
  double read_rate() const { return span_s() > 0 ? double(read_transfers) / span_s() : 0; }
  void report() const;

 private:
  struct Bank {
    bool active = false;
    int row = 0;
    int64_t t_act = -1000, t_pre = -1000, t_last_write = -1000;
    double t_act_ns = 0;
    bool auto_pre = false, accessed = false;
    int64_t auto_pre_at = -1;
  };
  Bank bank_[4];
  double first_edge_ns = -1;
  int64_t cyc_ = 0;
  int64_t t_last_act_any = -1000, t_ref = -1000, t_mrs = -1000;
  double t_first_edge = -1, t_last_ref_ns = -1, last_edge_ns = -1;
  bool refresh_late_flagged = false, reinit = false, cke_low = false;
  int init_state = 0;
  int init_refs = 0;
  bool mode_set = false;
  int bl = 1;
  bool full_page = false;
  bool burst_read = false, burst_write = false;
  int burst_bank = 0, burst_col = 0, burst_left = 0;
  std::deque<std::pair<int64_t, std::pair<uint32_t, int>>> read_pipe;
  int dqm_prev[2] = {0, 0};
  void violation(const char *fmt, ...) __attribute__((format(printf, 2, 3)));
  void finish_burst_precharge(int bank);
};

// Register operation of a host request
struct HostOp {
  int op = 1;                        // op code: 1 read, 2 write, anything else unknown
  uint32_t addr = 0, data = 0;
  bool check = false;                // compare the data read, under mask, with expect
  uint32_t expect = 0, mask = 0xffffffffu;
  bool at_least = false;             // the data read, under mask, must be expect or more
  int status = -1;                   // expected status, -1 for read or write done
  int got_status = 0;
  uint32_t got = 0;
};

struct HostRequest;
using HostDone = std::function<void(HostRequest &)>;

struct HostRequest {
  int seq = 0, flags = 0;
  std::vector<HostOp> ops;
  bool answered = false;
  bool may_drop = false;             // part of an overload burst
  double t_sent = 0;
  std::array<uint64_t, lipper::kNumCounters> events_sent{};
  HostDone done;
};

// One step of the host's work: a request, or a frame that gets no response
struct HostStep {
  std::vector<HostOp> ops;
  HostDone done;
  bool no_wait = false;              // issue the next step without waiting
  bool may_drop = false;
  bool frame_only = false;
  bool check_only = false;           // runs start and sends nothing
  std::vector<uint8_t> frame;        // destination address to the end of the payload
  bool bad_fcs = false;
  int counts_bad = 0;                // CG_HOST_BAD pulses the frame must cause
  double delay_ns = 0;               // wait before it is issued
  double quiet_ns = 0;               // wait until the FPGA has sent nothing for this long
  std::function<void()> start;       // run when it is issued
};

// Session command the host has issued and not yet seen finish
struct HostSession {
  bool active = false, committed = false;
  int code = 0, handle = 0, row = 0, radio = 0;
  int commit_status = 0, model_status = 0;
  lipper::Header header;
  lipper::Row row_data;
};

// Host port agent, Ethernet frames over RGMII in the host port's format:
// EtherType 0x88B5, sequence, count, flags, then 8 bytes per operation
class HostAgent {
 public:
  std::deque<HostRequest> requests;  // sent and not yet answered or dropped
  std::deque<HostStep> steps;
  int next_seq = 1;
  uint64_t responses = 0, response_errors = 0;
  uint64_t fcs_sent = 0, bad_expected = 0, dropped = 0, session_done = 0;
  uint64_t steps_done = 0;
  double ready_at = 0, timeout_ns = 200000, last_rx_ns = 0;
  std::array<uint8_t, 6> fpga_mac{{0x02, 0x00, 0x00, 0x4c, 0x42, 0x41}};
  HostSession session;
  bool disturbed = false;            // an engine or host_clk reset: host counts not exact
  std::array<uint64_t, lipper::kNumCounters> event_base{};   // pulses before the last engine reset release
  std::array<uint64_t, lipper::kNumCounters> model_base{};   // model counts before the last engine reset release

  void tick(double now);
  bool idle() const { return steps.empty() && !waiting(); }
  bool waiting() const;
  void response(const std::vector<uint8_t> &f);
  void session_commit(int status, int handle, double now);

  // Case commands, queued as steps
  void add_request(const std::vector<HostOp> &ops, HostDone done = nullptr);
  void add_frame(const std::vector<uint8_t> &frame, bool bad_fcs, int counts_bad);
  void add_session(int code, const lipper::Header &h, int row, int radio, bool busy_check,
                   HostDone finished = nullptr);
  // final: traffic has stopped, so the record counts must equal the model's
  void add_counters(bool final, HostDone finished = nullptr);
  void add_burst(int requests, int ops);
  // Request header of the host format with count and flags as given
  std::vector<uint8_t> header(int count, int flags);

  std::deque<int> tx;                // bytes towards the FPGA, preamble to FCS
  int gap = 0;
  std::vector<uint8_t> rx;
  bool rx_active = false, rx_error = false;
  uint64_t frames_sent = 0, frames_received = 0, fcs_errors = 0, bad_sent = 0;
  std::deque<std::vector<uint8_t>> sent;
  std::deque<bool> sent_bad;
  // Frame from destination address to the end of the payload, FCS added here
  void send_frame(const std::vector<uint8_t> &frame, bool bad_fcs);
  void tx_byte(int *data, int *dv, int *er);
  void rx_byte(double now, int data, int dv, int er);

 private:
  void issue(HostStep &s, double now);
  void poll_session(double limit_ns, bool rejected, HostDone finished);
};

// Scoreboard
struct Exchange {
  int radio = 0, id = 0, len_code = 0;
  std::vector<int> handles;
  double t_trigger = -1, t_closing_end = -1, t_closing_commit = -1;
  bool closing_sent = false, closing_corrupt = false;
  bool aborted_expected = false, ambiguous = false;
  bool answered = false;
  int next_station = 0, cont_left = 0, cont_index = 0;
  bool reported = false;
  double t_ba_start = -1;
  int frames_seen = 0;
  uint64_t closing_id = 0;
  std::vector<uint64_t> closing_seq;  // per station, model version at the closing commit
  std::vector<uint64_t> bitmap;       // station being assembled
  lipper::BaStation got;
  double last_frame_end = -1;
  int64_t drop_ts = -1;               // training words seen when the link dropped while open
  double t_closing_taken = -1;        // the window unit took the closing frame
  bool cut_by_drop = false;           // ended, and its stream unfinished at a link drop
  int ba_frames_got = 0, stations_not_ok = 0;
};

class Scoreboard;
class StandinEngine;

struct Testbench {
  CaseConfig cfg;
  Table model;
  std::array<RadioLink, 4> link;
  Sdram sdram;
  HostAgent host;
  std::unique_ptr<Scoreboard> score;
  StandinEngine *standin = nullptr;
  std::array<RadioLink, 4> fpga_link;
  std::mt19937_64 rng;
  bool finished = false, draining = false;
  double end_ns = 0, first_traffic_us = 0;
  int rst_n = 0;
  bool exact_accept = false;         // the DUT reports every frame its window units take
  std::array<uint64_t, lipper::kNumCounters> events{};   // engine counter pulses
  std::array<int, 4> flushed{{-1, -1, -1, -1}};          // end flush: 1 done, 0 timed out
  double flush_end_ns = 0;
  int end_phase = 0;                 // end of run: flush, quiet SDRAM, counters
  double end_limit_ns = 0;
  bool counters_read = false;
  std::array<uint32_t, kRegCounters> final_counters{};   // the counter read at the end
  std::array<double, 4> drop_event_ns{{-1, -1, -1, -1}};  // last CR_LINK_DROP pulse
  std::array<double, 4> entry_to_drop_ns{{-1, -1, -1, -1}};
  std::array<int, 4> flush_walks{};  // rising edges of the cache's flush request
  int host_irq = 0;                  // level of the host_irq pin
  std::array<std::array<int, 2>, 4> delay_taps{{{{-1, -1}}, {{-1, -1}}, {{-1, -1}}, {{-1, -1}}}};  // DELAYF taps, -1 unseen
  std::array<std::array<int, 2>, 4> delay_counts{};      // tap counts that DELAY_STEP writes should have set
  uint64_t ecc_corr_expected = 0, ecc_uncorr_expected = 0;
};

extern Testbench *g_tb;

}  // namespace tb
