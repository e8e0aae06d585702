// ===========================================================================
// drain_monitor.cpp  IRQ_N pin rules and readout latency per ping
// ===========================================================================

#include <algorithm>
#include <cstdio>

#include "Vtb_top.h"
#include "harness.h"

namespace {

// ---- limits ---------------------------------------------------------------
constexpr int      LEVEL_FALL_CYCLES = 2;     // QUEUE_LEVEL at the threshold to IRQ_N low
constexpr int      LEVEL_RISE_CYCLES = 2;     // QUEUE_LEVEL below it to IRQ_N high
constexpr int      TRAILER_CYCLES    = 4;     // trailer counted to IRQ_N low
constexpr int      CLEAR_CYCLES      = 10;    // last SCK edge of the W1C write to IRQ_N high
constexpr uint64_t DEADLINE_PS       = 2000000000;

struct PingTimes {
  int64_t  window_end_n = 0;
  int64_t  next_start_n = 0;
  size_t   trailer_end = 0;                  // word index after the trailer
  uint64_t window_end = UINT64_MAX;
  uint64_t next_start = UINT64_MAX;
  uint64_t last_cell = UINT64_MAX;           // last cell record counted in QUEUE_LEVEL
  uint64_t counted = UINT64_MAX;             // trailer counted in QUEUE_LEVEL
  uint64_t irq_low = UINT64_MAX;             // IRQ_N low at or after that
  uint64_t first_read = UINT64_MAX;          // CS_N fall of the header's read
  uint64_t last_word = UINT64_MAX;           // last SCK edge of the trailer
};

std::string us(uint64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", static_cast<double>(ps) * 1e-6);
  return text;
}

}  // namespace

struct DrainMonitor {
  Bench&                 bench;
  std::vector<PingTimes> pings;
  uint32_t               threshold = 0;

  // clk_ctl samples
  int64_t                cycle = 0;
  uint64_t               published = 0;
  uint32_t               last_raw = 0;
  bool                   level_hit[3] = {};
  size_t                 next_trailer = 0;
  bool                   done_pending = false;
  int64_t                done_cycle = 0;
  uint64_t               clear_time = UINT64_MAX;
  int64_t                clear_cycle = -1;
  int64_t                falls = 0;
  int64_t                rises = 0;
  int64_t                level_events = 0;
  int                    irq_last = 1;
  uint64_t               last_edge = UINT64_MAX;
  bool                   armed = false;
  bool                   failed = false;

  // measured delays in clk_ctl cycles
  int64_t                level_change = 0;
  int64_t                worst_level_fall = -1;
  int64_t                worst_level_rise = -1;
  int64_t                worst_done_fall = -1;
  int64_t                worst_clear_rise = -1;

  // downlink of card 0
  int                    rx_last = 0;

  explicit DrainMonitor(Bench& b) : bench(b), threshold(b.kase.drain.threshold) {
    const Case& kase = bench.kase;
    size_t header = 0;
    for (size_t r = 0; r < kase.expected.size(); r += 7) {
      const unsigned type = kase.expected[r] >> 28;
      if (type == 2) header = r;
      if (type != 3) continue;
      const uint32_t* w = &kase.expected[header];
      const int64_t ms = w[2];
      const int64_t window = static_cast<int64_t>(((w[0] >> 16) & 0xFF) + 1) * (w[4] >> 24);
      PingTimes ping;
      ping.window_end_n = 4 * (ms + (w[3] >> 16) + (w[3] & 0xFFFF) + window);
      ping.next_start_n = 4 * (ms + w[6]);
      ping.trailer_end = r + 7;
      pings.push_back(ping);
    }
  }

  void fail(const std::string& message) {
    if (!failed) check_fail(bench, message);
    failed = true;
  }

  // The count starts when the host has set up the drain, because the queue
  // pointers hold random values until the power-on reset.
  void arm() {
    Vtb_top* top = bench.top;
    if (top->queue_level != 0) fail("QUEUE_LEVEL is " + std::to_string(top->queue_level) +
                                    " before the first ping");
    last_raw = (top->queue_committed + top->queue_level) & 0x7FFF;
    published = 0;
    armed = true;
  }

  // ---- clk_ctl edge ---------------------------------------------------------
  void clock() {
    Vtb_top* top = bench.top;
    if (bench.now == last_edge) return;
    last_edge = bench.now;
    ++cycle;

    // The published count is the committed pointer plus QUEUE_LEVEL, so it
    // counts exactly the words that QUEUE_LEVEL has shown.
    if (!armed) return;
    const uint32_t raw = (top->queue_committed + top->queue_level) & 0x7FFF;
    published += (raw - last_raw) & 0x7FFF;
    last_raw = raw;

    level_hit[2] = level_hit[1];
    level_hit[1] = level_hit[0];
    level_hit[0] = threshold != 0 && top->queue_level >= threshold;
    if (level_hit[0] && !level_hit[1]) ++level_events;
    if (level_hit[0] != level_hit[1]) level_change = cycle;

    for (PingTimes& ping : pings)
      if (ping.last_cell == UINT64_MAX && published + 7 >= ping.trailer_end)
        ping.last_cell = bench.now;
    while (next_trailer < pings.size() && published >= pings[next_trailer].trailer_end) {
      pings[next_trailer].counted = bench.now;
      done_pending = true;
      done_cycle = cycle;
      clear_cycle = -1;
      ++next_trailer;
    }
    if (done_pending && clear_time != UINT64_MAX && bench.now >= clear_time && clear_cycle < 0)
      clear_cycle = cycle;
    if (done_pending && clear_cycle >= 0 && cycle >= clear_cycle + CLEAR_CYCLES) {
      done_pending = false;
      clear_time = UINT64_MAX;
    }

    // bit 0
    const bool level_may = level_hit[0] || level_hit[1] || level_hit[2];
    const bool level_must = level_hit[0] && level_hit[1] && level_hit[2];
    // bit 1
    const bool done_may = done_pending;
    const bool done_must = done_pending && clear_cycle < 0 && cycle >= done_cycle + TRAILER_CYCLES;

    const int irq = top->irq_n & 1;
    // Each edge is timed from the event that explains it, the later one
    // where both do.
    const bool clearing = clear_cycle >= 0 && cycle - clear_cycle <= CLEAR_CYCLES;
    if (irq_last && !irq) {
      ++falls;
      if (done_pending && cycle - done_cycle <= TRAILER_CYCLES &&
          (!level_hit[0] || done_cycle > level_change))
        worst_done_fall = std::max(worst_done_fall, cycle - done_cycle);
      else if (level_hit[0])
        worst_level_fall = std::max(worst_level_fall, cycle - level_change);
    }
    if (!irq_last && irq) {
      ++rises;
      if (clearing && (level_hit[0] || level_hit[1] || clear_cycle > level_change))
        worst_clear_rise = std::max(worst_clear_rise, cycle - clear_cycle);
      else if (threshold && !level_hit[0])
        worst_level_rise = std::max(worst_level_rise, cycle - level_change);
    }
    irq_last = irq;
    if (!irq)
      for (PingTimes& ping : pings)
        if (ping.counted != UINT64_MAX && ping.irq_low == UINT64_MAX) ping.irq_low = bench.now;

    if (!irq && !level_may && !done_may)
      fail("IRQ_N low with QUEUE_LEVEL " + std::to_string(top->queue_level) +
           " against QUEUE_THRESHOLD " + std::to_string(threshold) +
           " and no ping-complete event pending (rises within " +
           std::to_string(LEVEL_RISE_CYCLES) + " cycles of the level, " +
           std::to_string(CLEAR_CYCLES) + " of the IRQ_STATUS write)");
    if (irq && level_must)
      fail("IRQ_N high " + std::to_string(LEVEL_FALL_CYCLES) + " clk_ctl cycles after "
           "QUEUE_LEVEL reached " + std::to_string(top->queue_level) + " with QUEUE_THRESHOLD " +
           std::to_string(threshold));
    if (irq && done_must)
      fail("IRQ_N high " + std::to_string(TRAILER_CYCLES) + " clk_ctl cycles after a trailer "
           "was counted in QUEUE_LEVEL, before the host cleared IRQ_STATUS bit 1");
  }

  // ---- downlink fields of card 0 -------------------------------------------
  void downlink(uint64_t frame, int64_t n, uint64_t time) {
    const int rx = (frame >> 12) & 1;
    const int start = (frame >> 13) & 1;
    for (PingTimes& ping : pings) {
      if (rx_last && !rx && n == ping.window_end_n) ping.window_end = time;
      if (start && n == ping.next_start_n) ping.next_start = time;
    }
    rx_last = rx;
  }

  // ---- host events ---------------------------------------------------------
  void cleared(uint32_t bits, uint64_t last_edge) {
    if (bits & 2) clear_time = last_edge;
  }

  void word(size_t index, uint64_t first_edge, uint64_t last_edge) {
    for (size_t p = 0; p < pings.size(); ++p) {
      const size_t header = p == 0 ? 0 : pings[p - 1].trailer_end;
      if (index == header && pings[p].first_read == UINT64_MAX) pings[p].first_read = first_edge;
      if (index + 1 == pings[p].trailer_end) pings[p].last_word = last_edge;
    }
  }

  // ---- per-ping figures ----------------------------------------------------
  void finish() {
    std::printf("ping  window end   last cell  trailer    IRQ_N      last word  readout    "
                "to next start\n");
    std::printf("      us           +us        +us        +us        +us        us         us\n");
    for (size_t p = 0; p < pings.size(); ++p) {
      const PingTimes& ping = pings[p];
      auto after = [&](uint64_t t) {
        return t == UINT64_MAX || ping.window_end == UINT64_MAX ? std::string("-")
               : t < ping.window_end ? "-" + us(ping.window_end - t)
                                     : us(t - ping.window_end);
      };
      const std::string readout =
          ping.first_read != UINT64_MAX && ping.last_word != UINT64_MAX
              ? us(ping.last_word - ping.first_read) : "-";
      const std::string spare = ping.next_start == UINT64_MAX || ping.last_word == UINT64_MAX
                                    ? "not reached"
                                    : ping.next_start > ping.last_word
                                          ? us(ping.next_start - ping.last_word)
                                          : "-" + us(ping.last_word - ping.next_start);
      std::printf("%-5zu %-12s %-10s %-10s %-10s %-10s %-10s %s\n", p,
                  ping.window_end == UINT64_MAX ? "-" : us(ping.window_end).c_str(),
                  after(ping.last_cell).c_str(), after(ping.counted).c_str(), after(ping.irq_low).c_str(),
                  after(ping.last_word).c_str(), readout.c_str(), spare.c_str());
    }
    std::printf("IRQ_N fell %lld times and rose %lld times, QUEUE_LEVEL reached the threshold "
                "%lld times\n",
                static_cast<long long>(falls), static_cast<long long>(rises),
                static_cast<long long>(level_events));
    std::printf("IRQ_N in clk_ctl cycles, worst seen: %lld after QUEUE_LEVEL reached the threshold, "
                "%lld after it fell below, %lld after a trailer was counted, %lld after the "
                "IRQ_STATUS write (-1: not seen)\n",
                static_cast<long long>(worst_level_fall), static_cast<long long>(worst_level_rise),
                static_cast<long long>(worst_done_fall), static_cast<long long>(worst_clear_rise));
    if (bench.failed) return;

    for (size_t p = 0; p < pings.size(); ++p) {
      const PingTimes& ping = pings[p];
      const std::string name = "ping " + std::to_string(p);
      if (ping.window_end == UINT64_MAX || ping.last_word == UINT64_MAX) {
        check_fail(bench, name + ": no latency figure, the window end or the last word was "
                                 "not seen");
        continue;
      }
      if (ping.last_word < ping.window_end) {
        check_fail(bench, name + ": last word read before the window end");
        continue;
      }
      if (ping.last_word - ping.window_end > DEADLINE_PS)
        check_fail(bench, name + ": last record word " + us(ping.last_word - ping.window_end) +
                              " us after the end of the receive window, more than 2 ms");
      else if (ping.next_start != UINT64_MAX && ping.last_word >= ping.next_start)
        check_fail(bench, name + ": last record word read after the next ping started");
      else
        check_pass(bench);
    }
    if (falls == 0) check_fail(bench, "IRQ_N never fell");
  }
};

// ---- interface ------------------------------------------------------------
DrainMonitor* drain_create(Bench& bench) { return new DrainMonitor(bench); }

void drain_clock(DrainMonitor* monitor) {
  if (monitor) monitor->clock();
}

void drain_downlink(Bench& bench, uint64_t frame, int64_t n, uint64_t time) {
  if (bench.drain) bench.drain->downlink(frame, n, time);
}

void drain_arm(Bench& bench) {
  if (bench.drain) bench.drain->arm();
}

void drain_cleared(Bench& bench, uint32_t bits, uint64_t last_edge) {
  if (bench.drain) bench.drain->cleared(bits, last_edge);
}

void drain_word(Bench& bench, size_t index, uint64_t first_edge, uint64_t last_edge) {
  if (bench.drain) bench.drain->word(index, first_edge, last_edge);
}

void drain_finish(DrainMonitor* monitor) {
  if (monitor) monitor->finish();
}

void drain_delete(DrainMonitor* monitor) { delete monitor; }
