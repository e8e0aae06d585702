// ===========================================================================
// main.cpp  Event scheduler and verdict of the top-level testbench
// ===========================================================================

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <string>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "harness.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

namespace {

Bench* bench_global = nullptr;
constexpr int      BEAM_COUNT   = 4;
constexpr uint32_t BURST_PERIOD = 200;

}  // namespace

// ---- reporting ------------------------------------------------------------
std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

std::string hex_digits(uint32_t value, int digits) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%0*x", digits, value);
  return text;
}

std::string time_us(uint64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(ps) * 1e-6);
  return text;
}

void note(Bench& bench, const std::string& message) {
  std::printf("[%12s] %s\n", time_us(bench.now).c_str(), message.c_str());
}

void check_pass(Bench& bench) { ++bench.passed; }

void check_fail(Bench& bench, const std::string& message) {
  ++bench.failed;
  bench.stop = true;
  std::printf("[%12s] FAIL %s\n", time_us(bench.now).c_str(), message.c_str());
}

// ---- DELAYF eye model -----------------------------------------------------
// A reconfigured model attaches its instances again, in the same order, so
// they keep the lanes that the walk at power-on gave them.
extern "C" int tb_delayf_attach() {
  Bench& bench = *bench_global;
  if (bench.delayf_attached < bench.delayf_lane.size())
    return static_cast<int>(bench.delayf_attached++);
  bench.delayf_lane.push_back(-1);
  bench.delayf_tap.push_back(-1);
  bench.delayf_moved.push_back(0);
  ++bench.delayf_attached;
  return static_cast<int>(bench.delayf_lane.size()) - 1;
}

extern "C" void tb_delayf_probe(int id, int level) {
  Bench& bench = *bench_global;
  if (!level || bench.now < PROBE_STEP_PS) return;
  const int lane = static_cast<int>(bench.now / PROBE_STEP_PS) - 1;
  if (lane < 0 || lane >= LANES || bench.now % PROBE_STEP_PS) return;
  if (bench.delayf_lane[static_cast<size_t>(id)] >= 0)
    check_fail(bench, "DELAYF " + std::to_string(id) + " sees more than one data pin");
  bench.delayf_lane[static_cast<size_t>(id)] = lane;
}

extern "C" int tb_delayf_clean(int id, int tap) {
  Bench& bench = *bench_global;
  const int lane = bench.delayf_lane[static_cast<size_t>(id)];
  if (lane < 0) return 1;
  return tap >= bench.kase.eye_lo[lane] && tap <= bench.kase.eye_hi[lane];
}

extern "C" void tb_delayf_tap(int id, int tap) {
  bench_global->delayf_tap[static_cast<size_t>(id)] = tap;
  bench_global->delayf_moved[static_cast<size_t>(id)] = bench_global->now;
}

// ---- PLL lock loss --------------------------------------------------------
extern "C" int tb_pll_lost() { return bench_global->now < bench_global->pll_lost_until ? 1 : 0; }

namespace {

bool verify_delayf_map(Bench& bench) {
  int seen[LANES] = {};
  for (int lane : bench.delayf_lane)
    if (lane >= 0) ++seen[lane];
  std::string missing;
  for (int lane = 0; lane < LANES; ++lane)
    if (seen[lane] != 1) missing += " " + std::to_string(lane);
  if (bench.delayf_lane.size() != LANES || !missing.empty()) {
    check_fail(bench, "the eye model cannot run: " + std::to_string(bench.delayf_lane.size()) +
                          " DELAYF instances, lanes without exactly one:" + missing);
    return false;
  }
  return true;
}

// ---- pin monitor ----------------------------------------------------------
// Downlink data change only on clk_dl edges and the forwarded clock runs 90
// degrees later, so every bit must sit at least this far from a clock edge.
constexpr uint64_t DL_MARGIN_PS = 2000;
constexpr double   DL_PERIOD_PS = 1.0e12 / 48.0e6;

bool watched_in_reset(const ReleaseWatch& watch, Vtb_top* top) {
  switch (watch.kind) {
    case WatchKind::Status:  return (top->probe_in_reset & watch.mask) != 0;
    case WatchKind::Pll:     return (top->probe_in_reset & 7) != 0 || !top->probe_locked_ctl;
    case WatchKind::Ctl:     return top->probe_rst_ctl != 0;
    case WatchKind::Capture: return (top->probe_capture_reset & watch.mask) != 0;
    default:                 return false;
  }
}

struct Monitor {
  uint8_t dl_clk = 0;
  uint8_t dl_data = 0;
  uint8_t irq_n = 1;
  uint8_t osc = 0;
  uint8_t sck = 0;

  // The release counts from the clk_ctl rising edge at which the probe first
  // reads it, and the first SCK rising edge after the host was woken must
  // come before the next clk_ctl rising edge.
  void watch_release(Bench& bench) {
    Vtb_top* top = bench.top;
    ReleaseWatch& watch = bench.watch;
    const bool osc_rise = top->osc_40m && !osc;
    const bool sck_rise = top->qspi_sck && !sck;
    osc = top->osc_40m;
    sck = top->qspi_sck;
    if (watch.kind == WatchKind::None) return;

    // A soft reset shows in STATUS a few cycles after the host's CONTROL
    // write has ended, so the reset must be seen within 8 clk_ctl edges.
    if (osc_rise) {
      if (watch.released) {
        ++watch.ctl_edges;
      } else if (!watch.seen) {
        if (watched_in_reset(watch, top)) {
          watch.seen = true;
        } else if (++watch.wait_edges > 8) {
          check_fail(bench, "the " + watch.name + " reset was not seen, or had already ended, "
                            "when the host began to wait for its end, so no access can come "
                            "in its first clk_ctl cycle");
          return;
        }
      } else if (!watched_in_reset(watch, top)) {
        watch.released = true;
        watch.release_time = bench.now;
        note(bench, "the " + watch.name + " reset ends at this clk_ctl edge");
        host_wake(bench.host, bench.now + 1);
      }
    }

    if (sck_rise && watch.access_armed) {
      watch.access_armed = false;
      const uint64_t after = bench.now - watch.release_time;
      if (watch.ctl_edges != 0) {
        check_fail(bench, "first access after the " + watch.name + " reset: its first SCK edge "
                          "comes " + std::to_string(after) + " ps after the release, in clk_ctl "
                          "cycle " + std::to_string(watch.ctl_edges + 1) + " after it");
      } else {
        check_pass(bench);
        ++watch.releases;
        note(bench, "first access after the " + watch.name + " reset: SCK edge 1 at " +
                        std::to_string(after) + " ps, inside the first clk_ctl cycle");
      }
      const int releases = watch.releases;
      watch = ReleaseWatch{};
      watch.releases = releases;
    }
  }

  void sample(Bench& bench) {
    Vtb_top* top = bench.top;
    const uint64_t t = bench.now;
    const uint8_t clk = top->dl_clk_p & 3;
    const uint8_t data = top->card_dl_p;
    watch_release(bench);
    const bool quiet = bench.quiet_start != UINT64_MAX && t >= bench.quiet_start &&
                       t < bench.quiet_end;

    for (int side = 0; side < 2; ++side) {
      const int bit = (clk >> side) & 1;
      if (bit == ((dl_clk >> side) & 1)) continue;
      for (int card = 4 * side; card < 4 * side + 4; ++card) {
        if (!quiet && bench.last_dl_change[card] && t - bench.last_dl_change[card] < DL_MARGIN_PS) {
          ++bench.dl_timing_errors;
          check_fail(bench, "card " + std::to_string(card) + " downlink data changed " +
                                std::to_string(t - bench.last_dl_change[card]) +
                                " ps before a dl_clk edge");
        }
        bench.cards[static_cast<size_t>(card)]->downlink_bit((data >> card) & 1, bit, t);
      }
      bench.last_dl_clk_edge[side] = t;
      if (bit) {
        const uint64_t last = bench.last_dl_rise[side];
        const double period = static_cast<double>(t - last);
        if (!quiet && last && (period < DL_PERIOD_PS - 2.0 || period > DL_PERIOD_PS + 2.0)) {
          ++bench.dl_period_errors;
          check_fail(bench, "dl_clk_p[" + std::to_string(side) + "] period " +
                                std::to_string(t - last) + " ps, expected 20833");
        }
        bench.last_dl_rise[side] = t;
      }
    }

    const uint8_t changed = data ^ dl_data;
    for (int card = 0; card < CARDS && changed; ++card) {
      if (!((changed >> card) & 1)) continue;
      const uint64_t edge = bench.last_dl_clk_edge[card / 4];
      if (!quiet && edge && t - edge < DL_MARGIN_PS) {
        ++bench.dl_timing_errors;
        check_fail(bench, "card " + std::to_string(card) + " downlink data changed " +
                              std::to_string(t - edge) + " ps after a dl_clk edge");
      }
      bench.last_dl_change[card] = t;
    }

    if (irq_n && !top->irq_n) bench.irq_event = true;
    dl_clk = clk;
    dl_data = data;
    irq_n = top->irq_n;
  }
};

// ---- options --------------------------------------------------------------
struct Options {
  std::string case_folder;
  std::string trace;
  std::string coverage;
  double      timeout_us = 0.0;
  double      wander_ps = 150.0;
  int         latency = 4;
  int         dump_card = -1;
  int64_t     dump_first = 0;
  int64_t     dump_count = 0;
  int64_t     cut_index = -1;
  int         cut_bits = 40;
  bool        lane_skew = true;
  bool        edge_data = false;
  bool        verbose = false;
  bool        rates = false;
  double      bus_load_max = 0.64;
  double      beam_cycles_max = 128.0;
  double      acorr_cycles_max = 80.0e6 / 600.0e3;
  HostTiming  host;
};

[[noreturn]] void usage(const char* message) {
  std::fprintf(stderr,
               "error: %s\n"
               "usage: Vtb_top --case DIR [--timeout-us T] [--trace FILE.fst] [--coverage FILE]\n"
               "               [--verbose]\n"
               "               [--wander-ps A] [--latency SAMPLES] [--cs-setup-ps P]\n"
               "               [--cs-high-ps P] [--release-delay-ps P] [--no-lane-skew]\n"
               "               [--edge-data] [--irq-delay-us D] [--cut-downlink INDEX BITS]\n"
               "               [--rates] [--bus-load-max L] [--beam-cycles-max C]\n"
               "               [--acorr-cycles-max C]\n"
               "               [+verilator+... options]\n"
               "       Vtb_top --case DIR --dump-frames CARD FIRST COUNT\n",
               message);
  std::printf("0 passed, 1 failed\n");
  std::exit(2);
}

Options parse(int argc, char** argv) {
  Options opt;
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage(("missing value after " + arg).c_str());
      return argv[++i];
    };
    if (arg == "--case") opt.case_folder = value();
    else if (arg == "--trace") opt.trace = value();
    else if (arg == "--coverage") opt.coverage = value();
    else if (arg == "--timeout-us") opt.timeout_us = std::atof(value().c_str());
    else if (arg == "--wander-ps") opt.wander_ps = std::atof(value().c_str());
    else if (arg == "--latency") opt.latency = std::atoi(value().c_str());
    else if (arg == "--cs-setup-ps") opt.host.cs_setup_min = std::strtoull(value().c_str(), nullptr, 10);
    else if (arg == "--cs-high-ps") opt.host.cs_high = std::strtoull(value().c_str(), nullptr, 10);
    else if (arg == "--release-delay-ps")
      opt.host.release_delay = std::strtoull(value().c_str(), nullptr, 10);
    else if (arg == "--irq-delay-us") opt.host.irq_delay = static_cast<uint64_t>(std::atof(value().c_str()) * 1e6);
    else if (arg == "--verbose") opt.verbose = true;
    else if (arg == "--rates") opt.rates = true;
    else if (arg == "--bus-load-max") opt.bus_load_max = std::atof(value().c_str());
    else if (arg == "--beam-cycles-max") opt.beam_cycles_max = std::atof(value().c_str());
    else if (arg == "--acorr-cycles-max") opt.acorr_cycles_max = std::atof(value().c_str());
    else if (arg == "--no-lane-skew") opt.lane_skew = false;
    else if (arg == "--edge-data") opt.edge_data = true;
    else if (arg == "--cut-downlink") {
      opt.cut_index = std::atoll(value().c_str());
      opt.cut_bits = std::atoi(value().c_str());
      if (opt.cut_index < 0 || opt.cut_bits < 0 || opt.cut_bits > 39)
        usage("--cut-downlink needs an index and a bit count of 0 to 39");
    }
    else if (arg == "--dump-frames") {
      opt.dump_card = std::atoi(value().c_str());
      opt.dump_first = std::atoll(value().c_str());
      opt.dump_count = std::atoll(value().c_str());
    }
    else if (arg.rfind("+", 0) == 0) continue;
    else usage(("unknown argument " + arg).c_str());
  }
  if (opt.case_folder.empty()) usage("--case is required");
  if (opt.latency < 1 || opt.latency > 16) usage("--latency must lie in 1 to 16");
  return opt;
}

// ---- datapath rates -------------------------------------------------------
// The counters of tb_top are printed after every run and checked against the
// budget only with --rates, because cases with resets or a stalled queue do
// not run the datapath at its steady rate.
void report_rates(Bench& bench, const Options& opt) {
  Vtb_top* top = bench.top;
  const double span = static_cast<double>(top->rate_dp_cycles);
  const double words = static_cast<double>(top->rate_bus_words);
  const double bursts = static_cast<double>(top->rate_bus_bursts);

  // Two cycles are added to the span for the n_local synchronizer at either end.
  const double bus_load = words / (span + 2.0);
  std::printf("rates: element bus %.0f words in %.0f clk_dp cycles, load %.5f (budget %.4f), "
              "%.2f words per burst, longest burst %u of %u cycles\n",
              words, span, bus_load, opt.bus_load_max, bursts > 0 ? words / bursts : 0.0,
              top->rate_bus_burst_longest, BURST_PERIOD);

  // Every burst must end inside the 200 clk_dp cycles of its baseband sample.
  bool ran = bursts > 0;
  bool within = bus_load <= opt.bus_load_max && top->rate_bus_burst_longest <= BURST_PERIOD;
  for (int b = 0; b < BEAM_COUNT; ++b) {
    const double outputs = top->rate_beam_outputs.at(b);
    const double intervals = top->rate_beam_intervals.at(b);
    const double per_sample = outputs > 0 ? top->rate_beam_issue.at(b) / outputs : 0.0;
    const double available = intervals > 0 ? top->rate_beam_interval_sum.at(b) / intervals : 0.0;
    const uint32_t shortest = top->rate_beam_interval_shortest.at(b);
    std::printf("rates: beam unit %d issues %.2f cycles per output over %.0f outputs, "
                "outputs every %.2f cycles (shortest %u), budget %.1f\n",
                b, per_sample, outputs, available, intervals > 0 ? shortest : 0u,
                opt.beam_cycles_max);
    ran = ran && outputs > 0 && intervals > 0;
    within = within && per_sample <= opt.beam_cycles_max && per_sample <= shortest;
  }
  for (int b = 0; b < BEAM_COUNT; ++b) {
    const double samples = top->rate_acorr_samples.at(b);
    const double cell_samples = top->rate_acorr_cell_samples.at(b);
    const double per_sample = samples > 0 ? top->rate_acorr_busy.at(b) / samples : 0.0;
    const double cell = cell_samples > 0 ? top->rate_acorr_cell_busy.at(b) / cell_samples : 0.0;
    std::printf("rates: autocorrelator %d busy %.2f clk_est cycles per sample over %.0f samples, "
                "worst cell %.2f (%u cycles for %u samples), budget %.1f\n",
                b, per_sample, samples, cell, top->rate_acorr_cell_busy.at(b),
                top->rate_acorr_cell_samples.at(b), opt.acorr_cycles_max);
    ran = ran && samples > 0 && cell_samples > 0;
    within = within && per_sample <= opt.acorr_cycles_max && cell <= opt.acorr_cycles_max;
  }

  if (!opt.rates) return;
  if (!ran) check_fail(bench, "datapath rates: a counter saw no traffic, so the rates are unknown");
  else if (!within) check_fail(bench, "datapath rates: a rate exceeds its budget");
  else check_pass(bench);
}

// ---- reconfiguration ------------------------------------------------------
// A new model stands for the device after it has loaded its bitstream again:
// every flop and RAM takes its initial value and the power-on counter runs.
// The pins keep the levels that the harness drives.
// Verilator adds a model only at time zero, so the new model gets a context
// of its own, started at the current time.
void reconfigure(Bench& bench, std::unique_ptr<VerilatedContext>& context,
                 std::unique_ptr<Vtb_top>& top, int argc, char** argv) {
  bench.reconfigure = false;
  const auto card_clk = top->card_clk_p;
  const auto card_data = top->card_data_p;
  const auto sck = top->qspi_sck;
  const auto io_en = top->host_io_en;
  const auto io_out = top->host_io_out;
  const auto osc = top->osc_40m;
  top->final();
  top.reset();
  context.reset();
  bench.delayf_attached = 0;
  context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  top = std::make_unique<Vtb_top>(context.get(), "TOP");
  context->time(bench.now);
  bench.top = top.get();
  top->osc_40m = osc;
  top->card_clk_p = card_clk;
  top->card_data_p = card_data;
  top->qspi_sck = sck;
  top->host_io_en = io_en;
  top->host_io_out = io_out;

  // CS_N is pulsed as at time zero, so that the front end's asynchronous
  // reset clears the random initial state that stands for configuration.
  top->qspi_cs_n = 0;
  top->eval();
  top->qspi_cs_n = 1;
  note(bench, "device reconfigured");
}

}  // namespace

// ---- main -----------------------------------------------------------------
int main(int argc, char** argv) {
  const Options opt = parse(argc, argv);

  auto bench_owner = std::make_unique<Bench>();
  Bench& bench = *bench_owner;
  bench_global = &bench;
  bench.verbose = opt.verbose;
  bench.cut_index = opt.cut_index;
  bench.cut_bits = opt.cut_bits;

  // The RTL loads its tables by paths relative to the repository root, and a
  // missing table leaves a ROM at its random initial state with only a
  // warning, so a run from elsewhere is refused.
  if (!std::ifstream("rtl/tables/fir_taps.hex")) {
    std::printf("FAIL rtl/tables/fir_taps.hex not found, run from the repository root\n"
                "0 passed, 1 failed\n");
    return 1;
  }

  std::string error;
  if (!load_case(opt.case_folder, bench.kase, error)) {
    std::printf("FAIL case files: %s\n0 passed, 1 failed\n", error.c_str());
    return 1;
  }

  // Frame dump for checking the card emulator against an outside decoder
  if (opt.dump_card >= 0) {
    Card card(opt.dump_card % CARDS, bench, CardSettings());
    for (int64_t n = opt.dump_first; n < opt.dump_first + opt.dump_count; ++n) {
      std::printf("%lld", static_cast<long long>(n));
      for (int lane = 0; lane < 2; ++lane) {
        const u128 frame = card.build_frame(lane, n);
        std::printf(" %016llx%016llx", static_cast<unsigned long long>(frame >> 64),
                    static_cast<unsigned long long>(frame));
      }
      std::printf("\n");
    }
    return 0;
  }

  // Time-out: the end of the last expected ping, then 2 ms of readout and
  // 1 ms of start-up and link training.
  // Every restart of the timebase adds the span of the epoch before it.
  double last_end = 0.0;
  std::map<int, double> epoch_end;
  for (const PingInfo& ping : bench.kase.expected_pings)
    epoch_end[ping.epoch] = std::max(epoch_end[ping.epoch],
                                     4.0 * (static_cast<double>(ping.ms) + ping.period) * SAMPLE_PS);
  for (const auto& [epoch, end] : epoch_end) last_end += end;
  bench.limit = opt.timeout_us > 0.0 ? static_cast<uint64_t>(opt.timeout_us * 1e6)
                                     : static_cast<uint64_t>(last_end + 3.0e9);

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  auto top = std::make_unique<Vtb_top>(context.get(), "TOP");
  bench.top = top.get();

#if VM_TRACE
  std::unique_ptr<VerilatedFstC> trace;
  if (!opt.trace.empty()) {
    context->traceEverOn(true);
    trace = std::make_unique<VerilatedFstC>();
    top->trace(trace.get(), 99);
    trace->open(opt.trace.c_str());
  }
#else
  if (!opt.trace.empty()) {
    std::printf("FAIL --trace needs a model built with TRACE=1\n0 passed, 1 failed\n");
    return 1;
  }
#endif
#if !VM_COVERAGE
  if (!opt.coverage.empty()) {
    std::printf("FAIL --coverage needs a model built with COVERAGE=1\n0 passed, 1 failed\n");
    return 1;
  }
#endif

  // ---- agents -------------------------------------------------------------
  for (int card = 0; card < CARDS; ++card) {
    CardSettings settings;
    settings.ppm = bench.kase.drift_ppm[card];
    settings.phase_ps = static_cast<double>((card * 2347) % 6510);
    settings.wander_ps = opt.wander_ps;
    settings.wander_period_ps = (29.0 + 7.0 * card) * 1e6;
    settings.start_on_fall = card & 1;
    settings.latency = bench.kase.latency[card] > 0.0 ? bench.kase.latency[card] : opt.latency;
    settings.lane_skew = opt.lane_skew ? (card * 5) % 7 : 0;
    settings.edge_data = opt.edge_data;
    settings.absent = bench.kase.absent[card];
    bench.cards.push_back(new Card(card, bench, settings));
  }
  bench.host = host_create(bench, opt.host);
  if (bench.kase.drain.irq) bench.drain = drain_create(bench);

  top->osc_40m = 0;
  top->card_clk_p = 0;
  top->card_data_p = 0;
  top->qspi_sck = 0;
  top->qspi_cs_n = 0;
  top->host_io_en = 0;
  top->host_io_out = 0;

  uint64_t osc_next = OSC_HALF_PS;
  uint64_t probe_next = PROBE_STEP_PS;
  uint64_t select_release = 100;
  int probe_step = 0;
  Monitor monitor;
  uint64_t evaluations = 0;
  const auto wall_start = std::chrono::steady_clock::now();

  context->time(0);
  top->eval();
  monitor.sample(bench);

  // ---- scheduler ----------------------------------------------------------
  while (!bench.stop && !context->gotFinish()) {
    uint64_t t = std::min({osc_next, probe_next, select_release});
    for (Card* card : bench.cards) t = std::min(t, card->next_time());
    t = std::min(t, host_next_time(bench.host));
    if (top->eventsPending()) t = std::min<uint64_t>(t, top->nextTimeSlot());
    if (t > bench.limit) {
      bench.now = bench.limit;
      check_fail(bench, "time-out at " + time_us(bench.limit));
      break;
    }
    context->time(t);
    bench.now = t;

    if (t == select_release) {
      // CS_N rises once at the start, so that the front end's asynchronous
      // reset sees an edge and its random initial state is cleared.
      top->qspi_cs_n = 1;
      select_release = UINT64_MAX;
    }
    if (t == osc_next) {
      top->osc_40m = !top->osc_40m;
      osc_next += OSC_HALF_PS;
    }
    if (t == probe_next) {
      // One-hot walk over the data pins tells each DELAYF its lane.
      if (probe_step < LANES) top->card_data_p = static_cast<uint16_t>(1u << probe_step);
      else top->card_data_p = 0;
      ++probe_step;
      probe_next = probe_step <= LANES ? probe_next + PROBE_STEP_PS : UINT64_MAX;
    }
    if (probe_step == LANES + 1 && t >= PROBE_STEP_PS * (LANES + 2) && !bench.delayf_mapped) {
      bench.delayf_mapped = true;
      if (!verify_delayf_map(bench)) break;
    }
    for (Card* card : bench.cards)
      if (card->next_time() == t) card->fire(top.get());
    if (host_next_time(bench.host) == t) host_fire(bench.host, top.get());
    if (bench.reconfigure) {
#if VM_TRACE
      // The trace belongs to the model that is replaced.
      if (trace) {
        trace->close();
        trace.reset();
        note(bench, "trace closed at the reconfiguration");
      }
#endif
      reconfigure(bench, context, top, argc, argv);
    }

    top->eval();
    ++evaluations;
    monitor.sample(bench);
    if (t + OSC_HALF_PS == osc_next && top->osc_40m) drain_clock(bench.drain);
#if VM_TRACE
    if (trace) trace->dump(t);
#endif
  }

  // ---- verdict ------------------------------------------------------------
  host_stop(bench.host);
  const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  for (Card* card : bench.cards) card->finish();
  drain_finish(bench.drain);
  // A lane whose tap has rested for 100 us has finished training and must
  // sit in the middle of its clean window.
  for (size_t id = 0; id < bench.delayf_lane.size(); ++id) {
    const int lane = bench.delayf_lane[id];
    if (lane < 0) continue;
    if (bench.kase.absent[lane / 2]) {
      std::printf("lane %2d: card absent, no training\n", lane);
      continue;
    }
    const int lo = bench.kase.eye_lo[lane];
    const int hi = bench.kase.eye_hi[lane];
    const int tap = bench.delayf_tap[id];
    const bool rested = bench.now - bench.delayf_moved[id] >= 100000000;
    const bool centred = tap == (lo + hi) / 2 || tap == (lo + hi + 1) / 2;
    std::printf("lane %2d: eye %3d to %3d, tap %3d%s\n", lane, lo, hi, tap,
                rested ? "" : ", still moving");
    if (!rested || bench.failed) continue;
    if (centred) check_pass(bench);
    else check_fail(bench, "lane " + std::to_string(lane) + " rests at tap " + std::to_string(tap) +
                               ", not in the middle of its eye " + std::to_string(lo) + " to " +
                               std::to_string(hi));
  }
  report_rates(bench, opt);
  std::printf("simulated %.1f us in %.1f s wall, %.1f us/s, %" PRIu64 " evaluations\n",
              static_cast<double>(bench.now) * 1e-6, wall,
              static_cast<double>(bench.now) * 1e-6 / std::max(wall, 1e-9), evaluations);

  top->final();
#if VM_TRACE
  if (trace) trace->close();
#endif
#if VM_COVERAGE
  if (!opt.coverage.empty()) context->coveragep()->write(opt.coverage.c_str());
#endif
  for (Card* card : bench.cards) delete card;
  delete bench.host;
  drain_delete(bench.drain);

  if (bench.passed == 0 && bench.failed == 0) {
    std::printf("FAIL no check ran\n");
    bench.failed = 1;
  }
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}
