// ===========================================================================
// host.cpp  QSPI host model executing stim.txt
// ===========================================================================

#include <algorithm>
#include <condition_variable>
#include <cstdio>
#include <functional>
#include <mutex>
#include <thread>

#include "Vtb_top.h"
#include "harness.h"

namespace {

// ---- register map ---------------------------------------------------------
constexpr uint32_t REG_ID              = 0x000;
constexpr uint32_t REG_STATUS          = 0x004;
constexpr uint32_t REG_CONTROL         = 0x008;
constexpr uint32_t REG_COMMIT          = 0x00C;
constexpr uint32_t REG_START_INDEX     = 0x010;
constexpr uint32_t REG_TIMEBASE        = 0x014;
constexpr uint32_t REG_QUEUE_LEVEL     = 0x018;
constexpr uint32_t REG_IRQ_STATUS      = 0x020;
constexpr uint32_t REG_IRQ_ENABLE      = 0x024;
constexpr uint32_t REG_QUEUE_THRESHOLD = 0x028;
constexpr uint32_t REG_ERROR_COUNT     = 0x02C;
constexpr uint32_t REG_LAST_ERROR_ADDR = 0x030;
constexpr uint32_t REG_LAST_ERROR      = 0x034;
constexpr uint32_t REG_VERSION         = 0x038;
constexpr uint32_t REG_CODE_LO         = 0x060;
constexpr uint32_t REG_CODE_HI         = 0x064;
constexpr uint32_t QUEUE_WINDOW        = 0x10000;
constexpr uint32_t ID_VALUE            = 0x4A4E5331;
constexpr uint32_t VERSION_VALUE       = 0x00010004;
constexpr uint32_t IRQ_ACCESS_ERROR    = 1u << 5;
constexpr uint32_t IRQ_QUEUE_LEVEL     = 1u << 0;
constexpr uint32_t IRQ_PING_DONE       = 1u << 1;

constexpr uint8_t CMD_READ  = 0xEB;
constexpr uint8_t CMD_WRITE = 0x02;

struct Aborted {};

struct PinEvent {
  uint64_t time;
  uint8_t  sck;
  uint8_t  cs_n;
  uint8_t  io_en;
  uint8_t  io_out;
  int      sample;        // response nibble taken just before this edge
  bool     expect_idle;   // nobody may drive the lines at this point
};

}  // namespace

class HostAgent {
 public:
  HostAgent(Bench& bench, const HostTiming& timing) : bench_(bench), timing_(timing) {
    thread_ = std::thread([this] { thread_body(); });
  }

  ~HostAgent() { stop(); }

  uint64_t next_time() const {
    switch (state_) {
      case State::Start: return 0;
      case State::Sleep: return wake_;
      case State::Busy:  return events_[position_].time;
      case State::WaitIrq: return bench_.top->irq_n ? UINT64_MAX : bench_.now;
      default:           return UINT64_MAX;
    }
  }

  void fire(Vtb_top* top);
  void stop();
  bool done() const { return state_ == State::Done; }

 private:
  enum class State { Start, Sleep, Busy, WaitIrq, Done };

  // ---- thread handoff -----------------------------------------------------
  // The host program runs on its own thread, but exactly one of the two
  // threads runs at any time, so the run is deterministic.
  void resume();
  void yield();
  void thread_body();

  // ---- bus primitives (host thread) ---------------------------------------
  uint8_t transact(uint8_t command, uint32_t address, const std::vector<uint32_t>& write_data,
                   int read_words, int cut_nibbles, std::vector<uint32_t>& read_data);
  bool    read(uint32_t address, int words, std::vector<uint32_t>& data, int cut = 0);
  uint32_t read_register(uint32_t address);
  void    write(uint32_t address, uint32_t data);
  void    sleep(uint64_t ps);
  [[noreturn]] void fail(const std::string& message);

  // ---- program (host thread) ----------------------------------------------
  void program();
  void startup();
  void execute(const Command& cmd);
  void commit();
  void reset_domain(const std::string& domain, bool hold);
  void place_write(int64_t index, int64_t offset_ps);
  bool stalled();
  void settle();
  void check_read(const Command& cmd);
  void check_irq_pin(const Command& cmd);
  void expect_status(const Command& cmd);
  void check_burst(const Command& cmd);
  void wait_until(const Command& cmd);
  void service_irq();
  void expect_flush(const std::string& domain);
  void release(const Command& cmd);
  void unlock(const Command& cmd);
  void reconfigure(const Command& cmd);
  void restart();
  void check_write_status(const Command& cmd);
  void drain_burst(int level);
  void read_queue(int words);
  void consume(uint32_t word);
  void resync(uint32_t word);
  bool at_record_start() const;
  void diagnose();
  int64_t estimated_timebase() const;

  // ---- interrupt drain (host thread) --------------------------------------
  void    drain_setup();
  void    drain_on_interrupts();
  void    wait_irq();
  uint64_t rising_edge_time(int edge) const;

  Bench&                 bench_;
  HostTiming             timing_;
  std::thread            thread_;
  std::mutex             mutex_;
  std::condition_variable turn_;
  bool                   host_turn_ = false;
  bool                   aborting_ = false;
  bool                   finished_ = false;

  State                  state_ = State::Start;
  uint64_t               wake_ = 0;
  std::vector<PinEvent>  events_;
  size_t                 position_ = 0;
  std::vector<uint8_t>   sampled_;
  uint64_t               last_cs_rise_ = 0;
  int                    reads_done_ = 0;
  int                    writes_done_ = 0;

  bool                   starting_ = true;
  uint32_t               expected_errors_ = 0;
  bool                   holding_ = false;
  uint32_t               hold_mask_ = 0;       // probe_in_reset bit of a held soft reset
  uint32_t               run_bit_ = 0;
  uint64_t               code_ = 0;
  unsigned               code_written_ = 0;
  uint32_t               commit_count_ = 0;
  uint64_t               last_commit_time_ = 0;
  int64_t                timebase_ = -1;
  uint64_t               timebase_time_ = 0;
  size_t                 compared_ = 0;        // words compared
  size_t                 position_word_ = 0;   // next word of expected.txt
  int                    resync_ = -1;         // marker awaited after a flush
  size_t                 resyncs_used_ = 0;
  int                    pings_lost_ = 0;
  int                    trailers_ = 0;
  size_t                 burst_index_ = 0;
  uint64_t               last_irq_check_ = 0;
  bool                   first_access_ = false;  // next access right after a release
  std::vector<Command>   deferred_;              // writes made inside a reset
  bool                   restart_pending_ = false;
  bool                   reconfigured_ = false;
  int64_t                restart_at_ = 0;
  int64_t                stall_until_ = -1;

 public:
  void wake(uint64_t time) {
    if (state_ == State::Sleep) wake_ = time;
  }
};

// ---- handoff --------------------------------------------------------------
void HostAgent::resume() {
  std::unique_lock<std::mutex> lock(mutex_);
  host_turn_ = true;
  turn_.notify_all();
  turn_.wait(lock, [this] { return !host_turn_; });
}

void HostAgent::yield() {
  std::unique_lock<std::mutex> lock(mutex_);
  host_turn_ = false;
  turn_.notify_all();
  turn_.wait(lock, [this] { return host_turn_; });
  if (aborting_) throw Aborted();
}

void HostAgent::thread_body() {
  {
    std::unique_lock<std::mutex> lock(mutex_);
    turn_.wait(lock, [this] { return host_turn_; });
  }
  try {
    if (!aborting_) program();
  } catch (const Aborted&) {
  }
  std::unique_lock<std::mutex> lock(mutex_);
  state_ = State::Done;
  finished_ = true;
  host_turn_ = false;
  turn_.notify_all();
}

void HostAgent::stop() {
  if (!thread_.joinable()) return;
  if (!finished_) {
    aborting_ = true;
    resume();
  }
  thread_.join();
}

// ---- pin sequencer (main thread) ------------------------------------------
void HostAgent::fire(Vtb_top* top) {
  if (state_ != State::Busy) {
    resume();
    return;
  }
  const PinEvent& event = events_[position_];
  const uint8_t pad = top->qspi_io_pad & 0xF;
  if (event.sample >= 0) sampled_[static_cast<size_t>(event.sample)] = pad;
  if (event.expect_idle && pad != 0xF)
    check_fail(bench_, "QSPI: IO lines read " + hex_digits(pad, 1) +
                           " where no device may drive them");
  if (event.sck && top->host_io_en && pad != (top->host_io_out & 0xF))
    check_fail(bench_, "QSPI: contention, host drives " + hex_digits(top->host_io_out, 1) +
                           " and the lines read " + hex_digits(pad, 1));
  top->qspi_sck = event.sck;
  top->qspi_cs_n = event.cs_n;
  top->host_io_en = event.io_en;
  top->host_io_out = event.io_out;
  if (event.cs_n) last_cs_rise_ = event.time;
  if (++position_ == events_.size()) resume();
}

// ---- bus primitives -------------------------------------------------------
uint8_t HostAgent::transact(uint8_t command, uint32_t address,
                            const std::vector<uint32_t>& write_data, int read_words,
                            int cut_nibbles, std::vector<uint32_t>& read_data) {
  const bool is_read = command == CMD_READ;
  std::vector<uint8_t> out;
  out.push_back(command >> 4);
  out.push_back(command & 0xF);
  for (int i = 7; i >= 0; --i) out.push_back((address >> (4 * i)) & 0xF);
  for (uint32_t word : write_data)
    for (int i = 7; i >= 0; --i) out.push_back((word >> (4 * i)) & 0xF);
  const int edges = is_read ? 28 + 8 * read_words + cut_nibbles : static_cast<int>(out.size());

  // Every third access of each command uses the minimum CS_N setup.
  const uint64_t setups[3] = {timing_.cs_setup_min, timing_.sck_period * 3 / 4,
                              timing_.sck_period * 5 / 4};
  const int serial = is_read ? reads_done_++ : writes_done_++;
  uint64_t setup = setups[serial % 3];
  if (first_access_) {
    first_access_ = false;
    setup = timing_.cs_setup_min;
    bench_.watch.access_armed = true;
  }
  const uint64_t half = timing_.sck_period / 2;
  const uint64_t start = std::max(bench_.now + 1, last_cs_rise_ + timing_.cs_high);

  auto drives = [&](int edge) { return !is_read || edge <= 10; };
  events_.clear();
  events_.push_back({start, 0, 0, 0xF, out[0], -1, true});
  uint64_t fall = 0;
  for (int edge = 1; edge <= edges; ++edge) {
    const uint64_t rise = start + setup + static_cast<uint64_t>(edge - 1) * timing_.sck_period;
    fall = rise + half;
    const bool on = drives(edge);
    events_.push_back({rise, 1, 0, static_cast<uint8_t>(on ? 0xF : 0),
                       static_cast<uint8_t>(on ? out[static_cast<size_t>(edge - 1)] : 0),
                       is_read && edge >= 27 ? edge - 27 : -1,
                       is_read && edge >= 12 && edge <= 26});
    const bool next_on = edge < edges && drives(edge + 1);
    events_.push_back({fall, 0, 0, static_cast<uint8_t>(next_on ? 0xF : 0),
                       static_cast<uint8_t>(next_on ? out[static_cast<size_t>(edge)] : 0), -1,
                       false});
  }
  events_.push_back({fall + timing_.cs_hold, 0, 1, 0, 0, -1, false});

  sampled_.assign(is_read ? static_cast<size_t>(edges - 26) : 0, 0);
  position_ = 0;
  state_ = State::Busy;
  yield();
  if (bench_.stop) throw Aborted();

  read_data.clear();
  if (!is_read) return 0;
  for (int w = 0; w < read_words; ++w) {
    uint32_t word = 0;
    for (int i = 0; i < 8; ++i) word = (word << 4) | sampled_[static_cast<size_t>(2 + 8 * w + i)];
    read_data.push_back(word);
  }
  return static_cast<uint8_t>((sampled_[0] << 4) | sampled_[1]);
}

void HostAgent::fail(const std::string& message) {
  check_fail(bench_, message);
  throw Aborted();
}

// A refusal is expected only where a case asks for it (expect_status), so any
// other status fails the run, also in the first access after a reset.
bool HostAgent::read(uint32_t address, int words, std::vector<uint32_t>& data, int cut) {
  const uint8_t status = transact(CMD_READ, address, {}, words, cut, data);
  if (status == 0) return true;
  if (starting_) return false;
  fail("QSPI read of " + hex32(address) + " answered status " + hex_digits(status, 2) +
       (holding_ ? " during a reset" : ""));
}

uint32_t HostAgent::read_register(uint32_t address) {
  std::vector<uint32_t> data;
  for (int attempt = 0; attempt < 1000; ++attempt) {
    if (read(address, 1, data)) return data[0];
    sleep(timing_.poll / 4);
  }
  fail("QSPI read of " + hex32(address) + " kept failing");
}

void HostAgent::write(uint32_t address, uint32_t data) {
  std::vector<uint32_t> unused;
  transact(CMD_WRITE, address, {data}, 0, 0, unused);
}

void HostAgent::sleep(uint64_t ps) {
  wake_ = bench_.now + std::max<uint64_t>(ps, 1);
  state_ = State::Sleep;
  yield();
  if (bench_.stop) throw Aborted();
}

int64_t HostAgent::estimated_timebase() const {
  if (timebase_ < 0) return -1;
  return timebase_ + static_cast<int64_t>((bench_.now - timebase_time_) / SAMPLE_PS);
}

// ---- program --------------------------------------------------------------
void HostAgent::program() {
  startup();
  if (bench_.kase.drain.irq) drain_setup();

  for (const Command& cmd : bench_.kase.commands)
    if (!cmd.timed) execute(cmd);

  size_t next = 0;
  const std::vector<Command>& commands = bench_.kase.commands;
  auto skip_untimed = [&] {
    while (next < commands.size() && !commands[next].timed) ++next;
  };
  skip_untimed();
  if (bench_.kase.drain.irq) drain_on_interrupts();

  while (position_word_ < bench_.kase.expected.size()) {
    // After a restart of the timebase the later commands count from 0, so
    // TIMEBASE is read again once the accesses at the reset's index ran.
    if (restart_pending_ && (next >= commands.size() || commands[next].at != restart_at_)) {
      restart_pending_ = false;
      timebase_ = -1;
      if (reconfigured_) restart();
      continue;
    }
    // Timed commands that are due run back to back, ahead of the queue and
    // of the interrupt service, so the access after a reset comes first.
    if (next < commands.size() && timebase_ >= commands[next].at) {
      execute(commands[next]);
      ++next;
      skip_untimed();
      continue;
    }
    service_irq();

    if (next < commands.size()) {
      const int64_t target = commands[next].at;
      const int64_t estimate = estimated_timebase();
      if (estimate < 0 || estimate >= target - 8) {
        timebase_ = read_register(REG_TIMEBASE);
        timebase_time_ = bench_.now;
        if (timebase_ >= target) {
          execute(commands[next]);
          ++next;
          skip_untimed();
        }
        if (estimated_timebase() >= target - 8) continue;
      }
    }

    if (stalled()) {
      uint64_t pause = timing_.poll;
      if (next < commands.size()) {
        const double lead = static_cast<double>(commands[next].at - 8 - estimated_timebase());
        pause = std::min<uint64_t>(pause, static_cast<uint64_t>(std::max(1.0, lead) * SAMPLE_PS));
      }
      sleep(pause);
      continue;
    }

    const uint32_t level = read_register(REG_QUEUE_LEVEL);
    if (level == 0) {
      uint64_t pause = timing_.poll;
      if (next < commands.size()) {
        const double lead = static_cast<double>(commands[next].at - 8 - estimated_timebase());
        pause = std::min<uint64_t>(pause, static_cast<uint64_t>(std::max(1.0, lead) * SAMPLE_PS));
      }
      sleep(pause);
      continue;
    }
    int limit = static_cast<int>(std::min<uint32_t>(level, 16384));
    if (next < commands.size()) {
      const double lead = static_cast<double>(commands[next].at - 8 - estimated_timebase());
      const double word_ps = 8.0 * static_cast<double>(timing_.sck_period);
      limit = std::min(limit, std::max(1, static_cast<int>(lead * SAMPLE_PS / word_ps)));
    }
    drain_burst(limit);
  }

  // ---- closing checks -----------------------------------------------------
  if (next < commands.size())
    fail("stim.txt line " + std::to_string(commands[next].line) + " (at " +
         std::to_string(commands[next].at) + ") had not run when the last trailer was read");
  service_irq();
  const uint32_t errors = read_register(REG_ERROR_COUNT);
  if (errors != expected_errors_)
    fail("ERROR_COUNT is " + std::to_string(errors) + ", expected " +
         std::to_string(expected_errors_) + ", LAST_ERROR_ADDR " +
         hex32(read_register(REG_LAST_ERROR_ADDR)) + ", LAST_ERROR " +
         hex32(read_register(REG_LAST_ERROR)));
  check_pass(bench_);
  note(bench_, "ERROR_COUNT " + std::to_string(errors) + " as expected");
  if (!bench_.kase.markers.empty())
    note(bench_, std::to_string(pings_lost_) + " pings lost in queue flushes, " +
                     std::to_string(trailers_) + " trailers read");
  bench_.stop = true;
}

void HostAgent::startup() {
  sleep(2000000);
  const uint64_t deadline = bench_.now + 500000000;
  for (;;) {
    std::vector<uint32_t> data;
    if (read(REG_STATUS, 1, data) && (data[0] & 1) && ((data[0] >> 8) & 0xF) == 0) break;
    if (bench_.now > deadline)
      fail("STATUS shows no PLL lock or a domain still in reset after 500 us");
    sleep(timing_.poll);
  }
  starting_ = false;
  note(bench_, "PLL locked and every domain out of reset");

  const uint32_t id = read_register(REG_ID);
  if (id != ID_VALUE) fail("ID reads " + hex32(id) + ", expected " + hex32(ID_VALUE));
  check_pass(bench_);
  const uint32_t version = read_register(REG_VERSION);
  if (version != VERSION_VALUE)
    fail("VERSION reads " + hex32(version) + ", expected " + hex32(VERSION_VALUE));
  check_pass(bench_);

  expected_errors_ = read_register(REG_ERROR_COUNT);
  commit_count_ = read_register(REG_COMMIT);
  write(REG_IRQ_ENABLE, IRQ_ACCESS_ERROR);
}

void HostAgent::execute(const Command& cmd) {
  if (cmd.verb == "write") {
    uint32_t data = cmd.data;
    if (cmd.address == REG_IRQ_ENABLE) data |= IRQ_ACCESS_ERROR;
    if (cmd.address == REG_CONTROL) run_bit_ = data & 1;
    if (cmd.address == REG_CODE_LO) {
      code_ = (code_ & ~uint64_t{0xFFFFFFFF}) | data;
      code_written_ |= 1;
    }
    if (cmd.address == REG_CODE_HI) {
      code_ = (code_ & uint64_t{0xFFFFFFFF}) | (uint64_t{data} << 32);
      code_written_ |= 2;
    }
    // Table writes are refused while the COMMIT copy runs.
    const bool table = (cmd.address >= 0x1000 && cmd.address < 0x1200) ||
                       (cmd.address >= 0x2000 && cmd.address < 0x2800);
    const bool copying = table && bench_.now < last_commit_time_ + 25000000;
    const uint64_t deadline = bench_.now + 200000000;
    while (copying && (read_register(REG_STATUS) & (1u << 5)))
      if (bench_.now > deadline) fail("COPY_BUSY stays set for 200 us");
    if (cmd.offset_ps >= 0) place_write(cmd.at, cmd.offset_ps);
    if (cmd.address == REG_CONTROL && (data & 0x40)) bench_.dl_reset_time = bench_.now;
    write(cmd.address, data);
    if (cmd.address == REG_CONTROL && (data & 0xF0)) settle();
  } else if (cmd.verb == "commit") {
    commit();
  } else if (cmd.verb == "run") {
    write(REG_START_INDEX, cmd.data);
    run_bit_ = 1;
    write(REG_CONTROL, run_bit_);
  } else if (cmd.verb == "reset") {
    if (cmd.offset_ps >= 0) place_write(cmd.at, cmd.offset_ps);
    reset_domain(cmd.domain, cmd.hold);
  } else if (cmd.verb == "settle") {
    settle();
  } else if (cmd.verb == "release") {
    release(cmd);
  } else if (cmd.verb == "unlock") {
    unlock(cmd);
  } else if (cmd.verb == "reconfigure") {
    reconfigure(cmd);
  } else if (cmd.verb == "read") {
    check_read(cmd);
  } else if (cmd.verb == "expect_status") {
    expect_status(cmd);
  } else if (cmd.verb == "irq_n") {
    check_irq_pin(cmd);
  } else if (cmd.verb == "queue") {
    read_queue(cmd.words);
  } else if (cmd.verb == "burst") {
    check_burst(cmd);
  } else if (cmd.verb == "wait") {
    wait_until(cmd);
  } else if (cmd.verb == "stall") {
    stall_until_ = cmd.until;
    note(bench_, "queue reads stall until TIMEBASE reaches " + std::to_string(cmd.until));
  }
  if (!holding_ && !first_access_ && !deferred_.empty()) {
    const std::vector<Command> writes = std::move(deferred_);
    deferred_.clear();
    for (const Command& write_cmd : writes) check_write_status(write_cmd);
  }
  if (bench_.verbose) note(bench_, "stim.txt line " + std::to_string(cmd.line) + " done");
}

void HostAgent::commit() {
  for (int attempt = 0; attempt < 100; ++attempt) {
    const uint64_t deadline = bench_.now + 2000000000;
    while (read_register(REG_STATUS) & 2) {
      if (bench_.now > deadline) fail("COMMIT_BUSY stays set for 2 ms");
      sleep(timing_.poll / 2);
    }
    const uint32_t before = commit_count_;
    write(REG_COMMIT, 1);
    const uint32_t after = read_register(REG_COMMIT);
    last_commit_time_ = bench_.now;
    if (after == before + 1) {
      commit_count_ = after;
      if (code_written_ == 3) bench_.code_of_commit[after] = code_;
      note(bench_, "commit " + std::to_string(after) + " accepted");
      return;
    }
    if (after != before)
      fail("COMMIT_COUNT went from " + std::to_string(before) + " to " + std::to_string(after) +
           " on one commit");
    ++expected_errors_;
    note(bench_, "commit refused as busy, retrying");
  }
  fail("commit refused 100 times");
}

void HostAgent::reset_domain(const std::string& domain, bool hold) {
  const int bit = domain == "dp" ? 4 : domain == "est" ? 5 : domain == "dl" ? 6 : 7;
  if (domain == "dl") bench_.dl_reset_time = bench_.now;
  if (domain == "host" || domain == "est") expect_flush(domain);
  write(REG_CONTROL, run_bit_ | (1u << bit));
  note(bench_, "reset " + domain);
  holding_ = true;
  hold_mask_ = hold ? 1u << (bit - 4) : 0;
  if (!hold) settle();
}

// The write is started so that its last SCK edge comes offset_ps after
// card sample index began in clk_dl. That instant is taken from the end of
// the downlink frame that carries the index, extrapolated from the latest
// frame card 0 has decoded.
void HostAgent::place_write(int64_t index, int64_t offset_ps) {
  if (bench_.dl_frame_index < 0) fail("a placed reset needs a decoded downlink frame");
  const double reference = static_cast<double>(bench_.dl_frame_time) +
                           static_cast<double>(index - bench_.dl_frame_index) * SAMPLE_PS;
  const uint64_t setups[3] = {timing_.cs_setup_min, timing_.sck_period * 3 / 4,
                              timing_.sck_period * 5 / 4};
  const uint64_t lead = setups[writes_done_ % 3] + 17 * timing_.sck_period;
  const double start = reference + static_cast<double>(offset_ps) - static_cast<double>(lead);
  const double earliest =
      static_cast<double>(std::max(bench_.now + 1, last_cs_rise_ + timing_.cs_high));
  if (start < earliest)
    fail("the reset placed " + std::to_string(offset_ps) + " ps after index " +
         std::to_string(index) + " would have to start " +
         time_us(static_cast<uint64_t>(earliest - start)) + " ago");
  const uint64_t begin = static_cast<uint64_t>(std::llround(start));
  if (begin > bench_.now + 1) sleep(begin - 1 - bench_.now);
  note(bench_, "CONTROL write placed to end " + std::to_string(offset_ps) + " ps after index " +
                   std::to_string(index) + " (frame reference " +
                   time_us(static_cast<uint64_t>(reference)) + ")");
}

// Queue reads wait while a stall runs, and TIMEBASE is read again to see
// its end.
bool HostAgent::stalled() {
  if (stall_until_ < 0) return false;
  if (estimated_timebase() >= stall_until_ - 8) {
    timebase_ = read_register(REG_TIMEBASE);
    timebase_time_ = bench_.now;
  }
  if (timebase_ < stall_until_) return true;
  note(bench_, "stall ends at TIMEBASE " + std::to_string(timebase_));
  stall_until_ = -1;
  return false;
}

// Poll at the minimum CS_N high time, so the first access after the reset
// ends lands as early as the host can make it.
void HostAgent::settle() {
  holding_ = true;
  const uint64_t start = bench_.now;
  const uint64_t deadline = bench_.now + 200000000;
  while ((read_register(REG_STATUS) >> 8) & 0xF)
    if (bench_.now > deadline) fail("a domain stays in reset for 200 us after a soft reset");
  holding_ = false;
  hold_mask_ = 0;
  note(bench_, "STATUS shows no domain in reset, " + time_us(bench_.now - start) + " after the "
               "polls began");
}

// The k-th flush of the queue resynchronises at the k-th resync marker.
void HostAgent::expect_flush(const std::string& domain) {
  size_t seen = 0;
  for (size_t m = 0; m < bench_.kase.markers.size(); ++m) {
    if (bench_.kase.markers[m].kind != MarkerKind::Resync) continue;
    if (seen++ == resyncs_used_) resync_ = static_cast<int>(m);
  }
  ++resyncs_used_;
  if (position_word_ > bench_.kase.markers[static_cast<size_t>(resync_)].header)
    fail("the " + domain + " reset comes after the ping that follows its resync marker "
         "(expected.txt line " +
         std::to_string(bench_.kase.markers[static_cast<size_t>(resync_)].line) +
         ") has been read");
}

// ---- first access after a reset ------------------------------------------
// The host keeps off the bus until the harness has seen the reset end in
// clk_ctl, and its next access then starts at once with the minimum CS_N
// setup. The pin monitor checks that its first SCK edge comes in that cycle.
void HostAgent::release(const Command& cmd) {
  ReleaseWatch& watch = bench_.watch;
  const int releases = watch.releases;
  watch = ReleaseWatch{};
  watch.releases = releases;
  if (cmd.domain == "card") {
    watch.kind = WatchKind::Capture;
    watch.mask = 1u << cmd.card;
    watch.name = "card " + std::to_string(cmd.card) + " capture";
  } else if (cmd.domain == "pll") {
    watch.kind = WatchKind::Pll;
    watch.name = "PLL lock";
  } else if (cmd.domain == "ctl") {
    watch.kind = WatchKind::Ctl;
    watch.name = "clk_ctl";
  } else {
    const int bit = cmd.domain == "dp" ? 0 : cmd.domain == "est" ? 1 : cmd.domain == "dl" ? 2 : 3;
    watch.kind = WatchKind::Status;
    watch.mask = 1u << bit;
    watch.name = cmd.domain == "host" ? "queue" : "clk_" + cmd.domain;
  }

  const uint64_t start = bench_.now;
  wake_ = bench_.now + 2000000000;
  state_ = State::Sleep;
  yield();
  if (bench_.stop) throw Aborted();
  if (!watch.released)
    fail("the " + watch.name + " reset has not ended " + time_us(bench_.now - start) +
         " after the host began to wait for it");
  holding_ = false;
  hold_mask_ = 0;
  if (timing_.release_delay) sleep(timing_.release_delay);
  first_access_ = true;
}

// The PLL loses lock while the oscillator runs on. Every PLL domain is reset,
// the queue is flushed and the timebase starts again from 0.
void HostAgent::unlock(const Command& cmd) {
  expect_flush("pll");
  const uint64_t outage = cmd.outage_ns * 1000;
  bench_.pll_lost_until = bench_.now + outage;
  bench_.quiet_start = bench_.now;
  bench_.quiet_end = bench_.now + outage + 40000000;
  ++bench_.epoch;
  restart_pending_ = true;
  restart_at_ = cmd.at;
  note(bench_, "PLL loses lock for " + time_us(outage));
  holding_ = true;

  // The loss reaches STATUS within 4 clk_ctl cycles.
  sleep(250000);
  if (!cmd.hold) {
    Command end = cmd;
    end.verb = "release";
    release(end);
  }
}

// A reconfiguration, which the board starts with PROGRAMN, is the one reset
// of clk_ctl after power-on. Every register returns to its reset value, so
// the host starts the beamformer again once the accesses at this index ran.
void HostAgent::reconfigure(const Command& cmd) {
  expect_flush("ctl");
  bench_.reconfigure = true;
  bench_.quiet_start = bench_.now;
  bench_.quiet_end = bench_.now + 80000000;
  ++bench_.epoch;
  starting_ = true;
  restart_pending_ = true;
  reconfigured_ = true;
  restart_at_ = cmd.at;
  note(bench_, "device reconfiguration starts");
  holding_ = true;
  sleep(1);
  if (!cmd.hold) {
    Command end = cmd;
    end.verb = "release";
    release(end);
  }
}

void HostAgent::restart() {
  reconfigured_ = false;
  note(bench_, "host starts the beamformer again after the reconfiguration");
  startup();
  for (const Command& cmd : bench_.kase.commands)
    if (!cmd.timed) execute(cmd);
}

void HostAgent::check_read(const Command& cmd) {
  std::vector<uint32_t> data;
  const uint8_t status = transact(CMD_READ, cmd.address, {}, 1, 0, data);
  const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": read of " +
                            hex32(cmd.address);
  if (status != 0)
    fail(where + " answered status " + hex_digits(status, 2) + (holding_ ? " during a reset" : ""));
  if ((data[0] & cmd.mask) != (cmd.expect & cmd.mask))
    fail(where + " gave " + hex32(data[0]) + ", expected " + hex32(cmd.expect) + " under mask " +
         hex32(cmd.mask));
  check_pass(bench_);
  note(bench_, "read of " + hex32(cmd.address) + " gave " + hex32(data[0]) + " as expected");
}

void HostAgent::check_irq_pin(const Command& cmd) {
  const int level = bench_.top->irq_n & 1;
  const auto name = [](int value) { return value ? std::string("high") : std::string("low"); };
  if (level != cmd.level)
    fail("stim.txt line " + std::to_string(cmd.line) + ": IRQ_N is " + name(level) +
         ", expected " + name(cmd.level));
  check_pass(bench_);
  note(bench_, "IRQ_N is " + name(level) + " as expected");
}

// A write's status is not returned in band, so ERROR_COUNT and LAST_ERROR
// are read after it.
void HostAgent::expect_status(const Command& cmd) {
  const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": " +
                            (cmd.has_data ? "write to " : "read of ") + hex32(cmd.address);
  if (cmd.has_data) {
    write(cmd.address, cmd.data);
    if (cmd.status) ++expected_errors_;
    if (holding_) {
      // An accepted write proves nothing by its status, so the reset must
      // still be seen once the write has crossed to clk_ctl (about 75 ns).
      if (hold_mask_) {
        sleep(100000);
        if (!(bench_.top->probe_in_reset & hold_mask_))
          fail(where + " acted after the soft reset it was written inside had ended");
        check_pass(bench_);
      }
      deferred_.push_back(cmd);
      return;
    }
    check_write_status(cmd);
    return;
  }

  // Inside a reset the read stops after its status byte, so that it ends
  // as early as it can.
  std::vector<uint32_t> data;
  const int status = transact(CMD_READ, cmd.address, {}, holding_ ? 0 : 1, 0, data);
  if (status) ++expected_errors_;
  if (status != cmd.status)
    fail(where + " answered status " + hex_digits(static_cast<uint32_t>(status), 2) +
         ", expected " + hex_digits(static_cast<uint32_t>(cmd.status), 2) +
         (holding_ ? " during the reset" : ""));
  check_pass(bench_);
  note(bench_, where.substr(where.find(": ") + 2) + " answered status " +
                   hex_digits(static_cast<uint32_t>(status), 2) + " as expected");
}

// One transaction over consecutive addresses. Every differing word is
// counted, and the first few are printed before the run fails.
void HostAgent::check_burst(const Command& cmd) {
  std::vector<uint32_t> data;
  const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": burst of " +
                            std::to_string(cmd.words) + " words from " + hex32(cmd.address);
  const uint8_t status = transact(CMD_READ, cmd.address, {}, cmd.words, 0, data);
  if (status != 0) fail(where + " answered status " + hex_digits(status, 2));
  int wrong = 0;
  size_t first = 0;
  for (size_t k = 0; k < data.size(); ++k) {
    if (data[k] == cmd.burst[k]) continue;
    if (wrong++ == 0) first = k;
    if (wrong <= 4)
      note(bench_, "burst word " + std::to_string(k) + " at " +
                       hex32(cmd.address + 4 * static_cast<uint32_t>(k)) + ": expected " +
                       hex32(cmd.burst[k]) + ", read " + hex32(data[k]));
  }
  if (wrong)
    fail(where + ": " + std::to_string(wrong) + " words differ, the first is word " +
         std::to_string(first) + " at " + hex32(cmd.address + 4 * static_cast<uint32_t>(first)));
  check_pass(bench_);
  note(bench_, "burst of " + std::to_string(cmd.words) + " words from " + hex32(cmd.address) +
                   " as expected");
}

// TIMEBASE is read before the register, so a miss is reported only when the
// register was read after the bound had passed.
void HostAgent::wait_until(const Command& cmd) {
  const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": wait on " +
                            hex32(cmd.address);
  const uint64_t start = bench_.now;
  for (;;) {
    timebase_ = read_register(REG_TIMEBASE);
    timebase_time_ = bench_.now;
    const uint32_t value = read_register(cmd.address);
    if ((value & cmd.mask) == (cmd.expect & cmd.mask)) {
      check_pass(bench_);
      note(bench_, "wait on " + hex32(cmd.address) + " met after " + time_us(bench_.now - start) +
                       ", TIMEBASE " + std::to_string(timebase_) + " of at most " +
                       std::to_string(cmd.until));
      return;
    }
    if (timebase_ > cmd.until)
      fail(where + ": it read " + hex32(value) + " after TIMEBASE " + std::to_string(timebase_) +
           ", expected " + hex32(cmd.expect) + " under mask " + hex32(cmd.mask) +
           " by TIMEBASE " + std::to_string(cmd.until));
    sleep(timing_.poll / 4);
  }
}

// The error registers of a write made inside a reset are read once the first
// access after the reset has been made, so that they do not delay it.
void HostAgent::check_write_status(const Command& cmd) {
  const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": write to " +
                            hex32(cmd.address);
  const uint32_t errors = read_register(REG_ERROR_COUNT);
  const uint32_t last = read_register(REG_LAST_ERROR);
  const uint32_t last_address = read_register(REG_LAST_ERROR_ADDR);
  if (errors != expected_errors_)
    fail(where + ": ERROR_COUNT is " + std::to_string(errors) + ", expected " +
         std::to_string(expected_errors_) + ", LAST_ERROR " + hex32(last));
  const int status = cmd.status == 0 ? 0 : static_cast<int>(last & 0xFF);
  if (cmd.status && (last != (0x100u | static_cast<uint32_t>(cmd.status)) ||
                     last_address != cmd.address))
    fail(where + ": LAST_ERROR " + hex32(last) + " at " + hex32(last_address) +
         ", expected a write refused with " + hex_digits(static_cast<uint32_t>(cmd.status), 2));
  if (status != cmd.status)
    fail(where + " answered status " + hex_digits(static_cast<uint32_t>(status), 2) +
         ", expected " + hex_digits(static_cast<uint32_t>(cmd.status), 2));
  check_pass(bench_);
  note(bench_, where.substr(where.find(": ") + 2) + " answered status " +
                   hex_digits(static_cast<uint32_t>(status), 2) + " as expected");
}

void HostAgent::service_irq() {
  const bool low = bench_.top->irq_n == 0;
  if (!bench_.irq_event && !(low && bench_.now - last_irq_check_ > 50000000)) return;
  bench_.irq_event = false;
  last_irq_check_ = bench_.now;
  const uint32_t pending = read_register(REG_IRQ_STATUS);
  if (!(pending & IRQ_ACCESS_ERROR)) return;
  const uint32_t errors = read_register(REG_ERROR_COUNT);
  if (errors > expected_errors_)
    fail("access error flagged by IRQ_N: ERROR_COUNT " + std::to_string(errors) + ", expected " +
         std::to_string(expected_errors_) + ", LAST_ERROR_ADDR " +
         hex32(read_register(REG_LAST_ERROR_ADDR)) + ", LAST_ERROR " +
         hex32(read_register(REG_LAST_ERROR)));
  write(REG_IRQ_STATUS, IRQ_ACCESS_ERROR);
}

void HostAgent::drain_burst(int level) {
  const Burst& burst = bench_.kase.bursts[burst_index_++ % bench_.kase.bursts.size()];
  const int words = std::min(burst.words, level);
  std::vector<uint32_t> data;
  if (!read(QUEUE_WINDOW, words, data, burst.cut ? 3 : 0)) return;
  for (uint32_t word : data) consume(word);
}

// A queue read made without QUEUE_LEVEL. An empty queue reads 0, which no
// record can hold as its first word, and every later word of the burst is
// 0 as well and does not count.
void HostAgent::read_queue(int words) {
  std::vector<uint32_t> data;
  read(QUEUE_WINDOW, words, data);
  size_t taken = 0;
  for (; taken < data.size(); ++taken) {
    const bool rest_zero =
        std::all_of(data.begin() + static_cast<long>(taken), data.end(), [](uint32_t w) { return w == 0; });
    if (data[taken] == 0 && at_record_start()) {
      if (!rest_zero)
        fail("queue read: a word follows the empty queue at word " + std::to_string(taken) +
             " of the burst");
      break;
    }
    if (data[taken] == 0 && rest_zero && position_word_ < bench_.kase.expected.size() &&
        bench_.kase.expected[position_word_] != 0)
      fail("queue read: the queue ran empty inside a record at word " +
           std::to_string(position_word_) + ", so a partial record was published");
    consume(data[taken]);
  }
  note(bench_, "queue read of " + std::to_string(words) + " words at once took " +
                   std::to_string(taken));
}

bool HostAgent::at_record_start() const { return resync_ >= 0 || position_word_ % 7 == 0; }

void HostAgent::consume(uint32_t word) {
  static const char* const kinds[] = {"unknown", "cell", "header", "trailer"};
  const std::vector<uint32_t>& expected = bench_.kase.expected;
  if (resync_ >= 0) resync(word);

  const size_t i = position_word_;
  if (i >= expected.size())
    fail("word " + std::to_string(i) + " read beyond expected.txt: " + hex32(word));

  // A ping cut by a clk_dp reset ends with its aborted trailer after any
  // whole cell record within the marker's bounds.
  for (const Marker& marker : bench_.kase.markers) {
    if (marker.kind != MarkerKind::Abort || i < marker.header + 7 || i >= marker.trailer ||
        i % 7 != 0)
      continue;
    const int records = static_cast<int>((i - marker.header - 7) / 7);
    if (word >> 28 == 3) {
      if (records < marker.fewest || records > marker.most)
        fail("aborted trailer after " + std::to_string(records) + " cell records, expected.txt "
             "line " + std::to_string(marker.line) + " allows " + std::to_string(marker.fewest) +
             " to " + std::to_string(marker.most));
      note(bench_, "aborted trailer after " + std::to_string(records) + " cell records");
      position_word_ = marker.trailer;
    } else if (records >= marker.most) {
      diagnose();
      fail("word " + std::to_string(i) + " (" + hex32(word) + ") follows cell record " +
           std::to_string(records) + " of a ping cut by a clk_dp reset, where expected.txt line " +
           std::to_string(marker.line) + " allows at most " + std::to_string(marker.most) +
           " before the aborted trailer");
    }
  }

  const size_t k = position_word_;
  const unsigned type = expected[k - k % 7] >> 28;
  if (word != expected[k]) {
    diagnose();
    fail("word " + std::to_string(k) + " (" + kinds[type & 3] + " record " +
         std::to_string(k / 7) + ", word " + std::to_string(k % 7) + "): expected " +
         hex32(expected[k]) + ", got " + hex32(word));
  }
  ++compared_;
  ++position_word_;
  if (type == 2 && k % 7 == 0)
    note(bench_, "ping " + std::to_string(word & 0xFFFF) + " header read (record " +
                     std::to_string(k / 7) + ")");
  if (type == 3 && k % 7 == 6) {
    ++trailers_;
    check_pass(bench_);
    note(bench_, "ping " + std::to_string(expected[k - 6] & 0xFFFF) + " matched, " +
                     std::to_string(compared_) + " words so far");
  }
}

// The first word after a flush of the queue must be a header. Its ping
// number names the ping to go on with, which must be the first after the
// marker. The pings before the marker that were not read whole are lost.
void HostAgent::resync(uint32_t word) {
  const std::vector<uint32_t>& expected = bench_.kase.expected;
  const Marker& marker = bench_.kase.markers[static_cast<size_t>(resync_)];
  const std::string after = "the first word read after the " + marker.domain + " reset";
  if (word >> 28 != 2) {
    diagnose();
    fail("headless fragment: " + after + " is " + hex32(word) + ", not a ping header");
  }
  size_t found = expected.size();
  for (size_t r = marker.header; r < expected.size(); r += 7)
    if (expected[r] >> 28 == 2 && (expected[r] & 0xFFFF) == (word & 0xFFFF)) {
      found = r;
      break;
    }
  if (found == expected.size())
    fail(after + " is the header of ping " + std::to_string(word & 0xFFFF) +
         ", which no ping after expected.txt line " + std::to_string(marker.line) + " carries");
  if (found != marker.header)
    fail(after + " is the header of ping " + std::to_string(word & 0xFFFF) + ", so ping " +
         std::to_string(expected[marker.header] & 0xFFFF) +
         ", which follows the resync marker, was lost");

  int lost = 0;
  size_t ping = position_word_ - position_word_ % 7;
  while (ping > 0 && expected[ping] >> 28 != 2) ping -= 7;
  for (size_t r = ping; r < marker.header; r += 7)
    if (expected[r] >> 28 == 2) ++lost;
  pings_lost_ += lost;
  note(bench_, "resynchronised on ping " + std::to_string(word & 0xFFFF) + " after the " +
                   marker.domain + " reset, " + std::to_string(lost) + " pings lost in the flush");
  position_word_ = marker.header;
  resync_ = -1;
}

// Status and card counters printed after a result mismatch
void HostAgent::diagnose() {
  std::vector<uint32_t> data;
  if (!read(REG_STATUS, 1, data)) return;
  note(bench_, "STATUS " + hex32(data[0]) + ", COMMIT_COUNT " +
                   std::to_string(read_register(REG_COMMIT)) + ", TIMEBASE " +
                   std::to_string(read_register(REG_TIMEBASE)));
  if (!read(0x080, 8, data)) return;
  std::string counters = "CARD_COUNTERS";
  for (uint32_t word : data) counters += " " + hex32(word);
  note(bench_, counters);
}

// ---- interrupt drain --------------------------------------------------------
void HostAgent::drain_setup() {
  write(REG_QUEUE_THRESHOLD, bench_.kase.drain.threshold);
  write(REG_IRQ_ENABLE, IRQ_ACCESS_ERROR | IRQ_PING_DONE | IRQ_QUEUE_LEVEL);
  drain_arm(bench_);
  note(bench_, "interrupt drain: QUEUE_THRESHOLD " + std::to_string(bench_.kase.drain.threshold) +
                   ", bursts of " + std::to_string(bench_.kase.drain.burst) + " words");
}

// IRQ_STATUS is written back as read before the queue is read, so a trailer
// that arrives during the drain sets bit 1 again and IRQ_N stays low. The
// write of bit 0 has no effect, which the pin monitor sees if it had one.
void HostAgent::drain_on_interrupts() {
  const int burst = bench_.kase.drain.burst;
  const size_t total = bench_.kase.expected.size();
  while (position_word_ < total) {
    wait_irq();
    const uint32_t pending = read_register(REG_IRQ_STATUS);
    if (pending & IRQ_ACCESS_ERROR) {
      bench_.irq_event = true;
      service_irq();
    }
    const uint32_t clear = pending & (IRQ_PING_DONE | IRQ_QUEUE_LEVEL);
    if (clear) {
      write(REG_IRQ_STATUS, clear);
      drain_cleared(bench_, clear, events_[events_.size() - 3].time);
    }

    int level = static_cast<int>(read_register(REG_QUEUE_LEVEL));
    while (level > 0 && position_word_ < total) {
      std::vector<uint32_t> data;
      const int left = static_cast<int>(total - position_word_);
      read(QUEUE_WINDOW, std::min({burst, level, left}), data);
      for (size_t w = 0; w < data.size(); ++w) {
        drain_word(bench_, position_word_, events_[0].time,
                   rising_edge_time(36 + 8 * static_cast<int>(w)));
        consume(data[w]);
      }
      level -= static_cast<int>(data.size());
    }
  }
}

void HostAgent::wait_irq() {
  if (bench_.top->irq_n) {
    state_ = State::WaitIrq;
    yield();
    if (bench_.stop) throw Aborted();
  }
  if (timing_.irq_delay) sleep(timing_.irq_delay);
}

// Rising SCK edge k of the last transaction, counted from 1
uint64_t HostAgent::rising_edge_time(int edge) const {
  return events_[static_cast<size_t>(2 * edge - 1)].time;
}

// ---- interface ------------------------------------------------------------
HostAgent* host_create(Bench& bench, const HostTiming& timing) { return new HostAgent(bench, timing); }
uint64_t host_next_time(HostAgent* host) { return host->next_time(); }
void host_fire(HostAgent* host, Vtb_top* top) { host->fire(top); }
void host_stop(HostAgent* host) { host->stop(); }
void host_wake(HostAgent* host, uint64_t time) { host->wake(time); }
bool host_done(HostAgent* host) { return host->done(); }
