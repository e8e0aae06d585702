// ===========================================================================
// card.cpp  Receiver card emulator with uplink frames and downlink decoder
// ===========================================================================

#include <cmath>
#include <cstdio>

#include "Vtb_top.h"
#include "harness.h"

Card::Card(int index, Bench& bench, const CardSettings& settings)
    : index_(index), bench_(bench), settings_(settings) {
  schedule();
}

// ---- clock ----------------------------------------------------------------
double Card::edge_time(int64_t edge) const {
  const double nominal = static_cast<double>(edge) * CARD_HALF_PS;
  const double offset = nominal * (1.0 / (1.0 + settings_.ppm * 1e-6) - 1.0);
  const double wander =
      settings_.wander_ps * std::sin(2.0 * M_PI * nominal / settings_.wander_period_ps);
  return PROBE_END_PS + 2000.0 + settings_.phase_ps + nominal + offset + wander;
}

void Card::schedule() {
  if (settings_.absent) {
    next_time_ = UINT64_MAX;
    return;
  }

  // Data is centred between the clock edges, a quarter clock period early.
  // With edge_data the bit is applied in the same step as its clock edge,
  // which samples it in a zero-delay model and halves the steps.
  if (settings_.edge_data) data_event_ = true;
  const double lead = data_event_ && !settings_.edge_data ? CARD_HALF_PS / 2.0 : 0.0;
  const double time = edge_time(edge_) - lead;
  next_time_ = static_cast<uint64_t>(std::llround(time));
}

bool Card::fault_at(FaultKind kind, int64_t n, int lane) const {
  for (const Fault& fault : bench_.kase.faults)
    if (fault.kind == kind && fault.card == index_ && n >= fault.first &&
        n < fault.first + fault.count && (lane < 0 || fault.lane == lane))
      return true;
  return false;
}

int64_t Card::seq_of(int64_t n, int lane) const {
  for (const Fault& fault : bench_.kase.faults)
    if (fault.kind == FaultKind::Seq && fault.card == index_ && fault.lane == lane &&
        n >= fault.first && n < fault.first + fault.count)
      return n + fault.offset;
  return n;
}

// ---- frames ---------------------------------------------------------------
u128 Card::build_frame(int lane, int64_t n) const {
  u128 frame = 0;
  for (int i = 0; i < 8; ++i) {
    const int element = 16 * index_ + 8 * lane + i;
    const uint16_t value = static_cast<uint16_t>(bench_.kase.sample(n, element)) & 0x3FFF;
    frame |= static_cast<u128>(value) << (114 - 14 * i);
  }
  // a seq fault keeps a good check over the frame as sent
  frame |= static_cast<u128>(seq_of(n, lane) & 0xFF) << 8;
  frame |= crc8(frame >> 8, 120);
  return frame;
}

void Card::start_slot() {
  slot_bit_ = 0;
  slot_stopped_ = false;
  slot_frame_[0] = slot_frame_[1] = 0;

  // A slow card clock lets the backlog grow; drop the oldest index rather
  // than run past the receiver's alignment window. The limit leaves 16
  // samples of growth above the latency.
  const size_t backlog_limit = static_cast<size_t>(std::ceil(settings_.latency)) + 16;
  while (announced_.size() > backlog_limit) {
    note(bench_, "card " + std::to_string(index_) + " drops sample " +
                     std::to_string(announced_.front().first) + " from its backlog");
    announced_.pop_front();
  }

  // The card keeps counting from its last index while the downlink is
  // silent, as a clk_dl reset holds the downlink low.
  const double now = static_cast<double>(bench_.now);
  while (last_index_ >= 0 && last_time_ + 1.5 * SAMPLE_PS <= now) {
    ++last_index_;
    last_time_ += SAMPLE_PS;
    announced_.emplace_back(last_index_, static_cast<uint64_t>(last_time_));
  }

  if (announced_.empty() || static_cast<double>(announced_.front().second) + SAMPLE_PS / 2.0 > now) {
    ++idle_slots;
    if (bench_.verbose && frames_sent > 0)
      note(bench_, "card " + std::to_string(index_) + " idle slot before index " +
                       std::to_string(announced_.empty() ? last_index_ + 1
                                                         : announced_.front().first));
    return;
  }
  const int64_t n = announced_.front().first;
  announced_.pop_front();

  if (fault_at(FaultKind::Clock, n)) {
    slot_stopped_ = true;
    return;
  }
  if (fault_at(FaultKind::Silent, n)) return;
  for (int lane = 0; lane < 2; ++lane) {
    slot_frame_[lane] = build_frame(lane, n);
    if (fault_at(FaultKind::Crc, n) || fault_at(FaultKind::Check, n, lane))
      slot_frame_[lane] ^= 0xFF;
  }
  ++frames_sent;
}

void Card::fire(Vtb_top* top) {
  const uint16_t lane_mask = static_cast<uint16_t>(3u << (2 * index_));
  const uint8_t clock_mask = static_cast<uint8_t>(1u << index_);

  if (data_event_) {
    if (!streaming_ && bench_.now >= stream_start_ &&
        (edge_ & 1) == (settings_.start_on_fall ? 1 : 0))
      streaming_ = true;
    if (streaming_ && slot_bit_ >= FRAME_BITS) start_slot();

    unsigned lane0 = 0;
    unsigned lane1 = 0;
    if (slot_bit_ < FRAME_BITS) {
      const int shift = FRAME_BITS - 1 - slot_bit_;
      lane0 = static_cast<unsigned>((slot_frame_[0] >> shift) & 1);
      lane1 = static_cast<unsigned>((slot_frame_[1] >> shift) & 1);
      ++slot_bit_;
    }
    lane1_history_ = (lane1_history_ << 1) | lane1;
    lane1 = static_cast<unsigned>((lane1_history_ >> settings_.lane_skew) & 1);
    const unsigned bits = lane0 | (lane1 << 1);
    top->card_data_p = static_cast<uint16_t>((top->card_data_p & ~lane_mask) |
                                             (bits << (2 * index_)));
    data_event_ = false;
    if (!settings_.edge_data) {
      schedule();
      return;
    }
  }

  {
    const bool stopped = slot_stopped_ && slot_bit_ <= FRAME_BITS && streaming_;
    const bool high = !stopped && (edge_ & 1) == 0;
    top->card_clk_p = static_cast<uint8_t>(high ? (top->card_clk_p | clock_mask)
                                                : (top->card_clk_p & ~clock_mask));
    ++edge_;
    data_event_ = true;
  }
  schedule();
}

// ---- downlink -------------------------------------------------------------
void Card::downlink_bit(int bit, bool rising, uint64_t time) {
  constexpr uint64_t MASK = (uint64_t{1} << 40) - 1;
  if (aligned_ && have_index_ && index_full_ + slots_since_ == bench_.cut_index &&
      shift_bits_ >= bench_.cut_bits)
    bit = 0;
  shift_ = ((shift_ << 1) | static_cast<uint64_t>(bit & 1)) & MASK;
  ++shift_bits_;

  const bool valid = (shift_ >> 32) == 0xA5 &&
                     crc8(static_cast<u128>(shift_ >> 8), 32) == (shift_ & 0xFF);
  // A lock loss or a reconfiguration may cut a frame, so the downlink is
  // checked again only once it has been aligned afresh after one. A clk_dl
  // reset must leave every slot either whole or 40 low bits, so the checks
  // stay on through it and the slots are counted across the low ones.
  const bool lost = bench_.downlink_lost(time);
  const bool in_reset = bench_.downlink_reset(time);
  const bool after_reset = lost || in_reset;
  if (aligned_) {
    if (shift_bits_ < 40) return;
    shift_bits_ = 0;
    if (!valid && in_reset && !lost) {
      if (shift_ == 0) {
        ++slots_since_;
        ++held_low_slots;
        return;
      }
      ++downlink_errors;
      check_fail(bench_, "card " + std::to_string(index_) + " downlink: slot " +
                             std::to_string(slots_since_) + " after frame " +
                             std::to_string(index_full_) + " in a clk_dl reset carries " +
                             hex32(static_cast<uint32_t>(shift_ >> 8)) + " " +
                             hex_digits(static_cast<uint32_t>(shift_ & 0xFF), 2) +
                             ", neither a whole frame nor 40 low bits");
      return;
    }
    if (!valid) {
      aligned_ = false;
      continuous_ = false;
      if (after_reset) return;
      ++downlink_errors;
      check_fail(bench_, "card " + std::to_string(index_) + " downlink: bad frame " +
                             hex32(static_cast<uint32_t>(shift_ >> 8)) + " after frame " +
                             std::to_string(index_full_));
      return;
    }
  } else {
    if (shift_bits_ < 40 || !valid) return;
    aligned_ = true;
    shift_bits_ = 0;
  }

  // Bit 39 goes out as D0, so a frame ends with a D1 bit on a falling edge.
  if (rising) {
    ++downlink_errors;
    check_fail(bench_, "card " + std::to_string(index_) +
                           " downlink: frame starts on a falling dl_clk edge, not with D0");
    return;
  }

  const int64_t low = static_cast<int64_t>((shift_ >> 16) & 0xFFFF);
  int64_t full = low;
  if (have_index_) {
    full = index_full_ + static_cast<int16_t>(static_cast<uint16_t>(low - (index_full_ & 0xFFFF)));
    if (continuous_ && full != index_full_ + slots_since_ && !lost) {
      ++downlink_errors;
      check_fail(bench_, "card " + std::to_string(index_) + " downlink: frame " +
                             hex32(static_cast<uint32_t>(shift_ >> 8)) + " " +
                             hex_digits(static_cast<uint32_t>(shift_ & 0xFF), 2) +
                             " passes its check with index " + std::to_string(full) + " in slot " +
                             std::to_string(slots_since_) + " after frame " +
                             std::to_string(index_full_) + ", expected index " +
                             std::to_string(index_full_ + slots_since_) +
                             (in_reset ? " (clk_dl reset)" : ""));
      return;
    }
  }
  have_index_ = true;
  continuous_ = true;
  index_full_ = full;
  slots_since_ = 1;
  ++downlink_frames;
  if (after_reset && last_index_ >= 0 && full + 64 < last_index_) restart_index(full, time);
  if (index_ == 0) {
    bench_.dl_frame_index = full;
    bench_.dl_frame_time = time;
  }

  // The card counts on by itself during a silence, half a card sample
  // behind the downlink, so the first index after it can be two ahead. The
  // index between is announced at its nominal time, because a card that
  // keeps counting never skips one.
  if (last_index_ >= 0 && full > last_index_ + 1) {
    if (bench_.verbose)
      note(bench_, "card " + std::to_string(index_) + " fills indices " +
                       std::to_string(last_index_ + 1) + " to " + std::to_string(full - 1) +
                       " after the downlink silence");
    for (int64_t n = last_index_ + 1; n < full; ++n)
      announced_.emplace_back(
          n, static_cast<uint64_t>(static_cast<double>(time) -
                                   static_cast<double>(full - n) * SAMPLE_PS));
  }
  if (full > last_index_) {
    announced_.emplace_back(full, time);
    last_index_ = full;
    last_time_ = static_cast<double>(time);
  }
  if (stream_start_ == UINT64_MAX)
    stream_start_ = time + static_cast<uint64_t>(settings_.latency * SAMPLE_PS);

  if (!lost) check_fields(shift_, full);
  if (index_ == 0) drain_downlink(bench_, shift_, full, time);
}

// A timebase that starts again from 0 after a lock loss or a reconfiguration
// is taken as it comes, as a card would, and the backlog of the old count is
// dropped.
void Card::restart_index(int64_t n, uint64_t time) {
  note(bench_, "card " + std::to_string(index_) + " follows the timebase from " +
                   std::to_string(last_index_) + " back to " + std::to_string(n));
  announced_.clear();
  announced_.emplace_back(n, time);
  last_index_ = n;
  last_time_ = static_cast<double>(time);
}

void Card::check_fields(uint64_t frame, int64_t n) {
  const std::vector<PingInfo>& pings = bench_.kase.expected_pings;
  const PingInfo* ping = nullptr;
  for (const PingInfo& p : pings)
    if (p.epoch == bench_.epoch && n >= 4 * static_cast<int64_t>(p.ms) &&
        n < 4 * (static_cast<int64_t>(p.ms) + p.period)) {
      ping = &p;
      break;
    }
  if (!ping) return;

  const int64_t m = n >> 2;
  const int64_t ms = ping->ms;
  const int64_t mw = ms + ping->tx_length + ping->blanking;
  const int64_t cells = static_cast<int64_t>(ping->cells) * ping->cell_length;
  const bool tx_on = m >= ms && m < ms + ping->tx_length;
  const int want_start = n == 4 * ms;
  const int want_rx = m >= mw && m < mw + cells;

  const int got_tx = (frame >> 15) & 1;
  const int got_phase = (frame >> 14) & 1;
  const int got_start = (frame >> 13) & 1;
  const int got_rx = (frame >> 12) & 1;
  const int got_gain = (frame >> 8) & 0xF;

  std::string error;
  if (got_tx != static_cast<int>(tx_on)) error += " tx_on";
  if (got_start != want_start) error += " ping_start";
  if (got_rx != want_rx) error += " rx_window";
  if (got_gain != static_cast<int>(ping->gain)) error += " gain";
  const auto code = bench_.code_of_commit.find(ping->commit);
  if (tx_on && code != bench_.code_of_commit.end() && ping->code_length > 0) {
    const int64_t bit = (m - ms) % ping->code_length;
    if (got_phase != static_cast<int>((code->second >> bit) & 1)) error += " tx_phase";
  }
  ++field_checks;
  if (!error.empty()) {
    ++downlink_errors;
    check_fail(bench_, "card " + std::to_string(index_) + " downlink for n = " +
                           std::to_string(n) + " (ping at ms = " + std::to_string(ms) +
                           "): wrong" + error + ", frame " +
                           hex32(static_cast<uint32_t>(frame >> 8)));
  }
}

void Card::finish() {
  char line[200];
  std::snprintf(line, sizeof line,
                "card %d: %lld frames sent, %lld idle slots, %lld downlink frames, "
                "%lld downlink field checks, %lld downlink slots held low",
                index_, static_cast<long long>(frames_sent), static_cast<long long>(idle_slots),
                static_cast<long long>(downlink_frames), static_cast<long long>(field_checks),
                static_cast<long long>(held_low_slots));
  note(bench_, line);
  if (bench_.failed) return;
  if (downlink_frames == 0)
    check_fail(bench_, "card " + std::to_string(index_) + " never decoded a downlink frame");
  else
    check_pass(bench_);
}
