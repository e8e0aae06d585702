// ===========================================================================
// harness.h  Shared declarations of the top-level testbench
// ===========================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

using u128 = unsigned __int128;

class Vtb_top;

// ---- timing constants (picoseconds) ---------------------------------------
constexpr double   CARD_HALF_PS   = 1.0e12 / 153.6e6 / 2.0;    // one bit
constexpr double   SAMPLE_PS      = 1.0e12 / 2.4e6;            // card sample
constexpr uint64_t OSC_HALF_PS    = 12500;
constexpr uint64_t PROBE_STEP_PS  = 1000;
constexpr uint64_t PROBE_END_PS   = 20000;
constexpr int      FRAME_BITS     = 128;
constexpr int      LANES          = 16;
constexpr int      CARDS          = 8;
constexpr int      ELEMENTS       = 128;

// ---- CRC-8, polynomial 0x07, initial value 0xFF, MSB first ---------------
inline uint8_t crc8(u128 value, int bits) {
  uint8_t crc = 0xFF;
  for (int i = bits - 1; i >= 0; --i) {
    const int feedback = ((crc >> 7) ^ static_cast<int>((value >> i) & 1)) & 1;
    crc = static_cast<uint8_t>(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

// ---- case files -----------------------------------------------------------
enum class FaultKind { Crc, Silent, Clock, Check, Seq };

struct Fault {
  FaultKind kind;
  int       card;
  int64_t   first;
  int64_t   count;
  int       lane = -1;      // Check and Seq only
  int       offset = 0;     // Seq: the frame of n carries seq n + offset
};

struct Command {
  int         line = 0;
  bool        timed = false;
  int64_t     at = 0;
  std::string verb;                 // write, commit, run, reset, settle, read,
                                    // expect_status, queue, burst, wait
  uint32_t    address = 0;
  uint32_t    data = 0;
  std::string domain;
  bool        hold = false;         // reset: the next commands run inside it
  uint32_t    expect = 0;           // read: value, compared under mask
  uint32_t    mask = 0xFFFFFFFF;
  int         status = 0;           // expect_status: status code
  bool        has_data = false;     // expect_status: a write of data
  int         words = 0;            // queue: words in one burst
  std::vector<uint32_t> burst;      // burst: expected words from address on
  int64_t     until = 0;            // wait: TIMEBASE bound, stall: end index
  int         card = -1;            // release: card whose capture domain ends
  uint64_t    outage_ns = 0;        // unlock: time without lock
  int64_t     offset_ps = -1;       // reset: last SCK edge this long after index at
  int         level = -1;           // irq_n: pin level expected
};

// A line of expected.txt that is not a word: "resync DOMAIN" or
// "abort FEWEST MOST", placed before the header of the ping it names.
enum class MarkerKind { Resync, Abort };

struct Marker {
  MarkerKind  kind;
  int         line = 0;
  size_t      header = 0;           // word index of the ping's header
  size_t      trailer = 0;          // abort: word index of the aborted trailer
  std::string domain;               // resync: host, est, pll or ctl
  int         fewest = 0;           // abort: cell records allowed before it
  int         most = 0;
};

struct Burst {
  int  words;
  bool cut;
};

// Interrupt-driven drain of the result queue (stim.txt "drain irq")
struct Drain {
  bool     irq = false;
  int      burst = 0;                 // words per queue read
  uint32_t threshold = 0;             // QUEUE_THRESHOLD, 0 leaves bit 0 off
};

struct PingInfo {
  uint32_t ms, commit, period, tx_length, blanking, cells, cell_length;
  uint32_t code_length, gain;
  int      epoch = 0;               // timebase restarts before this ping
};

struct Case {
  std::string          folder;
  int64_t              n0 = 0;
  int64_t              count = 0;
  std::vector<int16_t> samples;
  int                  eye_lo[LANES];
  int                  eye_hi[LANES];
  double               drift_ppm[CARDS] = {};
  double               latency[CARDS] = {};   // 0 takes --latency
  bool                 absent[CARDS] = {};
  std::vector<Fault>   faults;
  std::vector<Command> commands;
  std::vector<Burst>   bursts;
  int                  pings = -1;
  std::vector<uint32_t> expected;
  std::vector<Marker>  markers;
  std::vector<PingInfo> expected_pings;
  bool                 resets_dl = false;
  Drain                drain;

  int16_t sample(int64_t n, int element) const {
    if (n < n0 || n >= n0 + count) return 0;
    return samples[static_cast<size_t>(n - n0) * ELEMENTS + element];
  }
};

bool load_case(const std::string& folder, Case& c, std::string& error);

// ---- verdict --------------------------------------------------------------
struct Bench;
void check_pass(Bench& bench);
void check_fail(Bench& bench, const std::string& message);
void note(Bench& bench, const std::string& message);

// ---- card emulator --------------------------------------------------------
struct CardSettings {
  double   ppm = 0.0;
  double   phase_ps = 0.0;
  double   wander_ps = 0.0;
  double   wander_period_ps = 1.0;
  bool     start_on_fall = false;
  double   latency = 4.0;           // card samples after the downlink index
  int      lane_skew = 0;           // lane 1 late by this many bits
  bool     edge_data = false;       // data change with the clock edge
  bool     absent = false;          // no clock and no frames from power-on
};

class Card {
 public:
  Card(int index, Bench& bench, const CardSettings& settings);
  uint64_t next_time() const { return next_time_; }
  void     fire(Vtb_top* top);
  void     downlink_bit(int bit, bool rising, uint64_t time);
  void     finish();
  u128     build_frame(int lane, int64_t n) const;

  int64_t  frames_sent = 0;
  int64_t  idle_slots = 0;
  int64_t  downlink_frames = 0;
  int64_t  downlink_errors = 0;
  int64_t  field_checks = 0;
  int64_t  held_low_slots = 0;

 private:
  double   edge_time(int64_t edge) const;
  void     schedule();
  void     start_slot();
  void     check_fields(uint64_t frame, int64_t n);
  void     restart_index(int64_t n, uint64_t time);
  bool     fault_at(FaultKind kind, int64_t n, int lane = -1) const;
  int64_t  seq_of(int64_t n, int lane) const;

  int            index_;
  Bench&         bench_;
  CardSettings   settings_;
  int64_t        edge_ = 0;
  bool           data_event_ = true;
  uint64_t       next_time_ = 0;
  bool           streaming_ = false;
  uint64_t       stream_start_ = UINT64_MAX;
  int            slot_bit_ = FRAME_BITS;
  u128           slot_frame_[2] = {0, 0};
  bool           slot_stopped_ = false;
  u128           lane1_history_ = 0;
  std::deque<std::pair<int64_t, uint64_t>> announced_;
  int64_t        last_index_ = -1;
  double         last_time_ = 0.0;

  uint64_t       shift_ = 0;
  int            shift_bits_ = 0;
  bool           aligned_ = false;
  bool           continuous_ = false;
  bool           have_index_ = false;
  int64_t        index_full_ = 0;
  int64_t        slots_since_ = 1;      // frame slots since the last accepted frame
  int            field_errors_ = 0;
};

// ---- QSPI host ------------------------------------------------------------
struct HostTiming {
  uint64_t sck_period = 20000;
  uint64_t cs_setup_min = 10000;
  uint64_t cs_hold = 5000;
  uint64_t cs_high = 50000;
  uint64_t poll = 2000000;
  uint64_t release_delay = 0;       // self-check: a first access made late
  uint64_t irq_delay = 0;             // drain irq: IRQ_N low to the service
};

class HostAgent;
HostAgent* host_create(Bench& bench, const HostTiming& timing);
uint64_t   host_next_time(HostAgent* host);
void       host_fire(HostAgent* host, Vtb_top* top);
void       host_stop(HostAgent* host);
void       host_wake(HostAgent* host, uint64_t time);
bool       host_done(HostAgent* host);

// ---- reset release watch --------------------------------------------------
// The harness finds the clk_ctl edge at which a reset ends from probes of
// the RTL, wakes the host there and checks that the host's next first SCK
// edge comes before the following clk_ctl edge.
enum class WatchKind { None, Status, Pll, Ctl, Capture };

struct ReleaseWatch {
  WatchKind   kind = WatchKind::None;
  std::string name;
  unsigned    mask = 0;             // STATUS bits 11:8 or the card bit
  bool        seen = false;         // the reset has been seen in reset
  int         wait_edges = 0;       // clk_ctl rising edges before it was seen
  bool        released = false;
  uint64_t    release_time = 0;     // clk_ctl edge of the release
  bool        access_armed = false; // the next SCK rising edge is checked
  int         ctl_edges = 0;        // clk_ctl rising edges after the release
  int         releases = 0;         // first accesses checked in the run
};

// ---- IRQ_N and latency monitor of the interrupt drain ----------------------
struct DrainMonitor;
DrainMonitor* drain_create(Bench& bench);
void          drain_clock(DrainMonitor* monitor);
void          drain_arm(Bench& bench);
void          drain_downlink(Bench& bench, uint64_t frame, int64_t n, uint64_t time);
void          drain_cleared(Bench& bench, uint32_t bits, uint64_t last_edge);
void          drain_word(Bench& bench, size_t index, uint64_t first_edge, uint64_t last_edge);
void          drain_finish(DrainMonitor* monitor);
void          drain_delete(DrainMonitor* monitor);

// ---- bench ----------------------------------------------------------------
struct Bench {
  Case                 kase;
  Vtb_top*             top = nullptr;
  uint64_t             now = 0;
  uint64_t             limit = 0;
  bool                 stop = false;
  bool                 verbose = false;
  int                  passed = 0;
  int                  failed = 0;
  std::vector<Card*>   cards;
  HostAgent*           host = nullptr;
  DrainMonitor*        drain = nullptr;

  // DELAYF instances by attach order
  std::vector<int>     delayf_lane;
  std::vector<int>     delayf_tap;
  std::vector<uint64_t> delayf_moved;
  bool                 delayf_mapped = false;

  // Commit count to transmit code, from the host's shadow writes
  std::map<uint32_t, uint64_t> code_of_commit;
  uint64_t             dl_reset_time = UINT64_MAX;

  // Self-check: the cards see the downlink slot of this index cut to low
  // from this bit on, as an asynchronous clear of the serializer would cut it
  int64_t              cut_index = -1;
  int                  cut_bits = 40;

  // Latest downlink frame decoded by a card, as the time reference of a
  // placed reset
  int64_t              dl_frame_index = -1;
  uint64_t             dl_frame_time = 0;

  // Pin monitor
  uint64_t             last_dl_clk_edge[2] = {0, 0};
  uint64_t             last_dl_rise[2] = {0, 0};
  uint64_t             last_dl_change[CARDS] = {};
  int64_t              dl_timing_errors = 0;
  int64_t              dl_period_errors = 0;
  bool                 irq_event = false;

  // Resets of the whole PLL side and of the device
  ReleaseWatch         watch;
  uint64_t             pll_lost_until = 0;
  bool                 reconfigure = false;
  int                  epoch = 0;
  uint64_t             quiet_start = UINT64_MAX;   // downlink checks paused
  uint64_t             quiet_end = 0;
  size_t               delayf_attached = 0;

  // Downlink check spans after a clk_dl reset and a lock loss or
  // reconfiguration
  bool downlink_reset(uint64_t time) const {
    return dl_reset_time != UINT64_MAX && time >= dl_reset_time &&
           time < dl_reset_time + 20000000;
  }
  bool downlink_lost(uint64_t time) const { return time >= quiet_start && time < quiet_end; }
};

std::string hex32(uint32_t value);
std::string hex_digits(uint32_t value, int digits);
std::string time_us(uint64_t ps);
