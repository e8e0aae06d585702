// ===========================================================================
// case_files.cpp  Reader of samples.bin, stim.txt and expected.txt
// ===========================================================================

#include <cerrno>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "harness.h"

namespace {

bool parse_int(const std::string& text, int64_t& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  errno = 0;
  const bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
  value = hex ? static_cast<int64_t>(std::strtoull(text.c_str() + 2, &end, 16))
              : std::strtoll(text.c_str(), &end, 10);
  return errno == 0 && end && *end == '\0' && (!hex || text.size() > 2);
}

bool parse_real(const std::string& text, double& value) {
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  return !text.empty() && end && *end == '\0';
}

std::string strip(const std::string& line) {
  const size_t hash = line.find('#');
  std::string text = hash == std::string::npos ? line : line.substr(0, hash);
  const size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  const size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

// drain irq WORDS THRESHOLD
bool parse_drain(const std::vector<std::string>& tok, int number, Drain& drain,
                 std::string& error) {
  int64_t words = 0;
  int64_t threshold = 0;
  if (tok.size() != 4 || tok[1] != "irq" || !parse_int(tok[2], words) ||
      !parse_int(tok[3], threshold) || words < 1 || words > 16384 || threshold < 0 ||
      threshold > 0x7FFF) {
    error = "stim.txt line " + std::to_string(number) + ": expected 'drain irq WORDS THRESHOLD'";
    return false;
  }
  drain = {true, static_cast<int>(words), static_cast<uint32_t>(threshold)};
  return true;
}

}  // namespace

bool load_case(const std::string& folder, Case& c, std::string& error) {
  c.folder = folder;
  for (int lane = 0; lane < LANES; ++lane) {
    c.eye_lo[lane] = 0;
    c.eye_hi[lane] = 127;
  }

  // ---- stim.txt -----------------------------------------------------------
  std::ifstream stim(folder + "/stim.txt");
  if (!stim) {
    error = "cannot open " + folder + "/stim.txt";
    return false;
  }
  std::string line;
  int number = 0;
  int open_burst = -1;              // burst still waiting for data lines
  while (std::getline(stim, line)) {
    ++number;
    const std::string text = strip(line);
    if (text.empty()) continue;
    std::istringstream words(text);
    std::vector<std::string> tok;
    for (std::string w; words >> w;) tok.push_back(w);
    std::vector<int64_t> val(tok.size(), 0);
    auto num = [&](size_t i) {
      if (i >= tok.size() || !parse_int(tok[i], val[i])) {
        error = "stim.txt line " + std::to_string(number) + ": bad number in '" + text + "'";
        return false;
      }
      return true;
    };
    auto arity = [&](size_t n) {
      if (tok.size() != n) {
        error = "stim.txt line " + std::to_string(number) + ": wrong argument count in '" + text + "'";
        return false;
      }
      return true;
    };

    Command cmd;
    cmd.line = number;
    size_t base = 0;
    if (tok[0] == "at") {
      if (!num(1)) return false;
      cmd.timed = true;
      cmd.at = val[1];
      base = 2;
      if (tok.size() < 3) {
        error = "stim.txt line " + std::to_string(number) + ": 'at' without a command";
        return false;
      }
    }
    const std::string& verb = tok[base];
    const size_t args = tok.size() - base;
    if (open_burst >= 0 && (verb != "data" || cmd.timed)) {
      error = "stim.txt line " + std::to_string(number) + ": the burst on line " +
              std::to_string(c.commands[static_cast<size_t>(open_burst)].line) +
              " lacks data words";
      return false;
    }

    if (!cmd.timed && verb == "n0") {
      if (!arity(2) || !num(1)) return false;
      c.n0 = val[1];
    } else if (!cmd.timed && verb == "count") {
      if (!arity(2) || !num(1)) return false;
      c.count = val[1];
    } else if (!cmd.timed && verb == "eye") {
      if (!arity(5) || !num(1) || !num(2) || !num(3) || !num(4)) return false;
      if (val[1] < 0 || val[1] >= CARDS || val[2] < 0 || val[2] > 1 || val[3] < 0 ||
          val[4] > 127 || val[3] > val[4]) {
        error = "stim.txt line " + std::to_string(number) + ": eye out of range";
        return false;
      }
      c.eye_lo[2 * val[1] + val[2]] = static_cast<int>(val[3]);
      c.eye_hi[2 * val[1] + val[2]] = static_cast<int>(val[4]);
    } else if (!cmd.timed && verb == "drift") {
      double ppm = 0.0;
      if (!arity(3) || !num(1) || !parse_real(tok[2], ppm) || val[1] < 0 || val[1] >= CARDS) {
        error = "stim.txt line " + std::to_string(number) + ": bad drift line";
        return false;
      }
      c.drift_ppm[val[1]] = ppm;
    } else if (!cmd.timed && verb == "latency") {
      double samples = 0.0;
      if (!arity(3) || !num(1) || !parse_real(tok[2], samples) || val[1] < 0 ||
          val[1] >= CARDS || samples < 0.5 || samples > 28.0) {
        error = "stim.txt line " + std::to_string(number) + ": bad latency line";
        return false;
      }
      c.latency[val[1]] = samples;
    } else if (!cmd.timed && verb == "fault") {
      if (tok.size() < 4) {
        error = "stim.txt line " + std::to_string(number) + ": bad fault line";
        return false;
      }
      Fault fault;
      if (tok[1] == "crc") {
        if (!arity(4) || !num(2) || !num(3)) return false;
        fault = {FaultKind::Crc, static_cast<int>(val[2]), val[3], 1};
      } else if (tok[1] == "silent" || tok[1] == "clock") {
        if (!arity(5) || !num(2) || !num(3) || !num(4)) return false;
        fault = {tok[1] == "silent" ? FaultKind::Silent : FaultKind::Clock,
                 static_cast<int>(val[2]), val[3], val[4]};
      } else if (tok[1] == "check") {
        if (!arity(6) || !num(2) || !num(3) || !num(4) || !num(5)) return false;
        if (val[3] < 0 || val[3] > 1) {
          error = "stim.txt line " + std::to_string(number) + ": fault lane out of range";
          return false;
        }
        fault = {FaultKind::Check, static_cast<int>(val[2]), val[4], val[5],
                 static_cast<int>(val[3])};
      } else if (tok[1] == "seq") {
        if (!arity(7) || !num(2) || !num(3) || !num(4) || !num(5) || !num(6)) return false;
        if (val[3] < 0 || val[3] > 1) {
          error = "stim.txt line " + std::to_string(number) + ": fault lane out of range";
          return false;
        }
        if (val[6] <= -256 || val[6] >= 256 || (val[6] & 0xFF) == 0) {
          error = "stim.txt line " + std::to_string(number) + ": seq offset must be nonzero "
                  "modulo 256";
          return false;
        }
        fault = {FaultKind::Seq, static_cast<int>(val[2]), val[4], val[5],
                 static_cast<int>(val[3]), static_cast<int>(val[6])};
      } else {
        error = "stim.txt line " + std::to_string(number) + ": unknown fault '" + tok[1] + "'";
        return false;
      }
      if (fault.card < 0 || fault.card >= CARDS || fault.count < 1) {
        error = "stim.txt line " + std::to_string(number) + ": fault out of range";
        return false;
      }
      c.faults.push_back(fault);
    } else if (!cmd.timed && verb == "reads") {
      if (args < 2) {
        error = "stim.txt line " + std::to_string(number) + ": 'reads' without lengths";
        return false;
      }
      c.bursts.clear();
      for (size_t i = 1; i < tok.size(); ++i) {
        Burst burst{0, tok[i][0] == 'c'};
        int64_t words = 0;
        if (!parse_int(burst.cut ? tok[i].substr(1) : tok[i], words) ||
            words < (burst.cut ? 0 : 1) || words > 16384) {
          error = "stim.txt line " + std::to_string(number) + ": bad burst '" + tok[i] + "'";
          return false;
        }
        burst.words = static_cast<int>(words);
        c.bursts.push_back(burst);
      }
    } else if (!cmd.timed && verb == "drain") {
      if (!parse_drain(tok, number, c.drain, error)) return false;
    } else if (!cmd.timed && verb == "pings") {
      if (!arity(2) || !num(1)) return false;
      c.pings = static_cast<int>(val[1]);
    } else if (verb == "write") {
      const bool placed = cmd.timed && tok.size() == base + 4;
      if ((!placed && !arity(base + 3)) || !num(base + 1) || !num(base + 2)) return false;
      if (placed) {
        int64_t offset = -1;
        if (tok[base + 3][0] != '+' || !parse_int(tok[base + 3].substr(1), offset) || offset < 0) {
          error = "stim.txt line " + std::to_string(number) + ": expected '+PS' in '" + text + "'";
          return false;
        }
        cmd.offset_ps = offset;
      }
      cmd.verb = verb;
      cmd.address = static_cast<uint32_t>(val[base + 1]);
      cmd.data = static_cast<uint32_t>(val[base + 2]);
      c.commands.push_back(cmd);
    } else if (verb == "commit") {
      if (!arity(base + 1)) return false;
      cmd.verb = verb;
      c.commands.push_back(cmd);
    } else if (!cmd.timed && verb == "run") {
      if (!arity(2) || !num(1)) return false;
      cmd.verb = verb;
      cmd.data = static_cast<uint32_t>(val[1]);
      c.commands.push_back(cmd);
    } else if (cmd.timed && verb == "reset") {
      if (tok.size() < base + 2 || tok.size() > base + 4) {
        error = "stim.txt line " + std::to_string(number) + ": wrong argument count in '" + text + "'";
        return false;
      }
      cmd.verb = verb;
      cmd.domain = tok[base + 1];
      if (cmd.domain != "dp" && cmd.domain != "est" && cmd.domain != "dl" && cmd.domain != "host") {
        error = "stim.txt line " + std::to_string(number) + ": unknown domain '" + cmd.domain + "'";
        return false;
      }
      for (size_t i = base + 2; i < tok.size(); ++i) {
        int64_t offset = -1;
        if (tok[i] == "hold" && !cmd.hold) {
          cmd.hold = true;
        } else if (tok[i][0] == '+' && cmd.offset_ps < 0 && parse_int(tok[i].substr(1), offset) &&
                   offset >= 0) {
          cmd.offset_ps = offset;
        } else {
          error = "stim.txt line " + std::to_string(number) + ": expected 'hold' or '+PS' in '" +
                  text + "'";
          return false;
        }
      }
      if (cmd.domain == "dl") c.resets_dl = true;
      c.commands.push_back(cmd);
    } else if (cmd.timed && verb == "stall") {
      if (!arity(base + 2) || !num(base + 1)) return false;
      if (val[base + 1] <= cmd.at) {
        error = "stim.txt line " + std::to_string(number) + ": a stall must end after it begins";
        return false;
      }
      cmd.verb = verb;
      cmd.until = val[base + 1];
      c.commands.push_back(cmd);
    } else if (!cmd.timed && verb == "absent") {
      if (!arity(2) || !num(1)) return false;
      if (val[1] < 0 || val[1] >= CARDS) {
        error = "stim.txt line " + std::to_string(number) + ": absent card out of range";
        return false;
      }
      c.absent[val[1]] = true;
    } else if (cmd.timed && verb == "settle") {
      if (!arity(base + 1)) return false;
      cmd.verb = verb;
      c.commands.push_back(cmd);
    } else if (cmd.timed && verb == "release") {
      cmd.verb = verb;
      if (tok.size() == base + 3 && tok[base + 1] == "card") {
        if (!num(base + 2)) return false;
        cmd.card = static_cast<int>(val[base + 2]);
        cmd.domain = "card";
        if (cmd.card < 0 || cmd.card >= CARDS) {
          error = "stim.txt line " + std::to_string(number) + ": card out of range";
          return false;
        }
      } else {
        if (!arity(base + 2)) return false;
        cmd.domain = tok[base + 1];
        if (cmd.domain != "dp" && cmd.domain != "est" && cmd.domain != "dl" &&
            cmd.domain != "host" && cmd.domain != "pll" && cmd.domain != "ctl") {
          error = "stim.txt line " + std::to_string(number) + ": unknown domain '" + cmd.domain + "'";
          return false;
        }
      }
      c.commands.push_back(cmd);
    } else if (cmd.timed && (verb == "unlock" || verb == "reconfigure")) {
      const size_t plain = base + (verb == "unlock" ? 2 : 1);
      if (tok.size() != plain && !arity(plain + 1)) return false;
      if (verb == "unlock" && (!num(base + 1) || val[base + 1] < 1)) {
        error = "stim.txt line " + std::to_string(number) + ": unlock needs a time in ns";
        return false;
      }
      if (tok.size() == plain + 1) {
        if (tok[plain] != "hold") {
          error = "stim.txt line " + std::to_string(number) + ": expected 'hold' in '" + text + "'";
          return false;
        }
        cmd.hold = true;
      }
      cmd.verb = verb;
      cmd.domain = verb == "unlock" ? "pll" : "ctl";
      if (verb == "unlock") cmd.outage_ns = static_cast<uint64_t>(val[base + 1]);
      c.commands.push_back(cmd);
    } else if (verb == "read" || verb == "expect_status") {
      if (tok.size() != base + 3 && !arity(base + 4)) return false;
      if (!num(base + 1) || !num(base + 2) || (tok.size() == base + 4 && !num(base + 3)))
        return false;
      cmd.verb = verb;
      cmd.address = static_cast<uint32_t>(val[base + 1]);
      if (verb == "read") {
        cmd.expect = static_cast<uint32_t>(val[base + 2]);
        if (tok.size() == base + 4) cmd.mask = static_cast<uint32_t>(val[base + 3]);
      } else {
        cmd.status = static_cast<int>(val[base + 2]);
        cmd.has_data = tok.size() == base + 4;
        if (cmd.has_data) cmd.data = static_cast<uint32_t>(val[base + 3]);
        if (cmd.status < 0 || cmd.status > 0xFF) {
          error = "stim.txt line " + std::to_string(number) + ": status out of range";
          return false;
        }
      }
      c.commands.push_back(cmd);
    } else if (cmd.timed && verb == "queue") {
      if (!arity(base + 2) || !num(base + 1)) return false;
      if (val[base + 1] < 1 || val[base + 1] > 16384) {
        error = "stim.txt line " + std::to_string(number) + ": queue burst out of range";
        return false;
      }
      cmd.verb = verb;
      cmd.words = static_cast<int>(val[base + 1]);
      c.commands.push_back(cmd);
    } else if (verb == "burst") {
      if (!arity(base + 3) || !num(base + 1) || !num(base + 2)) return false;
      if (val[base + 2] < 1 || val[base + 2] > 16384) {
        error = "stim.txt line " + std::to_string(number) + ": burst length out of range";
        return false;
      }
      cmd.verb = verb;
      cmd.address = static_cast<uint32_t>(val[base + 1]);
      cmd.words = static_cast<int>(val[base + 2]);
      open_burst = static_cast<int>(c.commands.size());
      c.commands.push_back(cmd);
    } else if (!cmd.timed && verb == "data") {
      if (open_burst < 0 || tok.size() < 2) {
        error = "stim.txt line " + std::to_string(number) + ": data without a burst";
        return false;
      }
      Command& burst = c.commands[static_cast<size_t>(open_burst)];
      for (size_t i = 1; i < tok.size(); ++i) {
        int64_t word = 0;
        if (tok[i].size() != 8 || !parse_int("0x" + tok[i], word) ||
            burst.burst.size() >= static_cast<size_t>(burst.words)) {
          error = "stim.txt line " + std::to_string(number) + ": bad or extra data word '" +
                  tok[i] + "'";
          return false;
        }
        burst.burst.push_back(static_cast<uint32_t>(word));
      }
      if (burst.burst.size() == static_cast<size_t>(burst.words)) open_burst = -1;
    } else if (cmd.timed && verb == "irq_n") {
      if (!arity(base + 2) || !num(base + 1)) return false;
      if (val[base + 1] != 0 && val[base + 1] != 1) {
        error = "stim.txt line " + std::to_string(number) + ": irq_n expects 0 or 1";
        return false;
      }
      cmd.verb = verb;
      cmd.level = static_cast<int>(val[base + 1]);
      c.commands.push_back(cmd);
    } else if (cmd.timed && verb == "wait") {
      if (!arity(base + 5) || !num(base + 1) || !num(base + 2) || !num(base + 3) ||
          !num(base + 4))
        return false;
      cmd.verb = verb;
      cmd.address = static_cast<uint32_t>(val[base + 1]);
      cmd.expect = static_cast<uint32_t>(val[base + 2]);
      cmd.mask = static_cast<uint32_t>(val[base + 3]);
      cmd.until = val[base + 4];
      c.commands.push_back(cmd);
    } else {
      error = "stim.txt line " + std::to_string(number) + ": cannot parse '" + text + "'";
      return false;
    }
  }
  if (open_burst >= 0) {
    error = "stim.txt line " + std::to_string(c.commands[static_cast<size_t>(open_burst)].line) +
            ": the burst lacks data words at the end of the file";
    return false;
  }
  if (c.pings < 1) {
    error = "stim.txt has no 'pings' line with N >= 1";
    return false;
  }

  // A held reset ends at the next settle or release of its domain, and only
  // accesses at the same index may run inside it.
  const Command* held = nullptr;
  for (const Command& cmd : c.commands) {
    const std::string where = "stim.txt line " + std::to_string(cmd.line) + ": ";
    if (held && cmd.verb == "release" && cmd.domain != held->domain) {
      error = where + "release of " + cmd.domain + " ends the " + held->domain +
              " reset held on line " + std::to_string(held->line);
      return false;
    }
    if (held) {
      if (cmd.verb == "settle" || cmd.verb == "release") {
        held = nullptr;
      } else if (!cmd.timed || cmd.at != held->at ||
                 (cmd.verb != "read" && cmd.verb != "expect_status")) {
        error = where + "only reads and expect_status at " + std::to_string(held->at) +
                " may run inside the reset held on line " + std::to_string(held->line);
        return false;
      }
    } else if (cmd.verb == "settle") {
      error = where + "settle without a held reset";
      return false;
    } else if (cmd.verb == "release" && cmd.domain != "card") {
      error = where + "release of " + cmd.domain + " without a held reset";
      return false;
    } else if ((cmd.verb == "reset" || cmd.verb == "unlock" || cmd.verb == "reconfigure") &&
               cmd.hold) {
      held = &cmd;
    }
  }
  if (held) {
    error = "stim.txt line " + std::to_string(held->line) + ": held reset without a settle";
    return false;
  }
  if (c.bursts.empty()) c.bursts.push_back({128, false});
  for (const Command& cmd : c.commands)
    if (c.drain.irq && cmd.timed) {
      error = "stim.txt line " + std::to_string(cmd.line) + ": timed commands are not run "
              "by the interrupt drain";
      return false;
    }

  // ---- samples.bin --------------------------------------------------------
  if (c.count < 0) {
    error = "stim.txt: negative count";
    return false;
  }
  std::ifstream bin(folder + "/samples.bin", std::ios::binary | std::ios::ate);
  if (!bin) {
    error = "cannot open " + folder + "/samples.bin";
    return false;
  }
  const std::streamoff size = bin.tellg();
  if (size != c.count * ELEMENTS * 2) {
    error = "samples.bin holds " + std::to_string(size) + " bytes, stim.txt count " +
            std::to_string(c.count) + " needs " + std::to_string(c.count * ELEMENTS * 2);
    return false;
  }
  bin.seekg(0);
  c.samples.resize(static_cast<size_t>(c.count) * ELEMENTS);
  std::vector<unsigned char> raw(static_cast<size_t>(size));
  bin.read(reinterpret_cast<char*>(raw.data()), size);
  for (size_t i = 0; i < c.samples.size(); ++i) {
    const int16_t value = static_cast<int16_t>(raw[2 * i] | (raw[2 * i + 1] << 8));
    if (value < -8192 || value > 8191) {
      error = "samples.bin value " + std::to_string(value) + " outside 14 bits at index " +
              std::to_string(i);
      return false;
    }
    c.samples[i] = value;
  }

  // ---- expected.txt -------------------------------------------------------
  std::ifstream expected(folder + "/expected.txt");
  if (!expected) {
    error = "cannot open " + folder + "/expected.txt";
    return false;
  }
  number = 0;
  while (std::getline(expected, line)) {
    ++number;
    if (!line.empty() && line[0] == '#') continue;
    const std::string text = strip(line);
    if (text.empty()) continue;
    if (text.rfind("resync", 0) == 0 || text.rfind("abort", 0) == 0) {
      std::istringstream words(text);
      std::vector<std::string> tok;
      for (std::string w; words >> w;) tok.push_back(w);
      Marker marker{tok[0] == "resync" ? MarkerKind::Resync : MarkerKind::Abort};
      marker.line = number;
      marker.header = c.expected.size();
      int64_t fewest = -1;
      int64_t most = -1;
      const bool good =
          marker.kind == MarkerKind::Resync
              ? tok.size() == 2 && (tok[1] == "host" || tok[1] == "est" || tok[1] == "pll" ||
                                    tok[1] == "ctl")
              : tok.size() == 3 && parse_int(tok[1], fewest) && parse_int(tok[2], most) &&
                    fewest >= 0 && fewest <= most;
      if (!good) {
        error = "expected.txt line " + std::to_string(number) + ": bad marker '" + text + "'";
        return false;
      }
      if (marker.kind == MarkerKind::Resync) marker.domain = tok[1];
      marker.fewest = static_cast<int>(fewest);
      marker.most = static_cast<int>(most);
      c.markers.push_back(marker);
      continue;
    }
    int64_t word = 0;
    if (text.size() != 8 || !parse_int("0x" + text, word)) {
      error = "expected.txt line " + std::to_string(number) + ": not 8 hex digits: '" + text + "'";
      return false;
    }
    c.expected.push_back(static_cast<uint32_t>(word));
  }
  if (c.expected.empty() || c.expected.size() % 7 != 0) {
    error = "expected.txt holds " + std::to_string(c.expected.size()) +
            " words, which is not a positive whole number of 7-word records";
    return false;
  }

  // The timebase starts again from 0 at the ping after a resync marker of
  // pll or ctl.
  int trailers = 0;
  int epoch = 0;
  size_t next_marker = 0;
  for (size_t r = 0; r < c.expected.size(); r += 7) {
    const uint32_t* w = &c.expected[r];
    const unsigned type = w[0] >> 28;
    for (; next_marker < c.markers.size() && c.markers[next_marker].header <= r; ++next_marker)
      if (c.markers[next_marker].domain == "pll" || c.markers[next_marker].domain == "ctl") ++epoch;
    if (type == 2) {
      PingInfo ping;
      ping.epoch = epoch;
      ping.ms = w[2];
      ping.commit = w[1];
      ping.cells = ((w[0] >> 16) & 0xFF) + 1;
      ping.tx_length = w[3] >> 16;
      ping.blanking = w[3] & 0xFFFF;
      ping.cell_length = w[4] >> 24;
      ping.code_length = (w[4] >> 16) & 0xFF;
      ping.gain = (w[5] >> 12) & 0xF;
      ping.period = w[6];
      c.expected_pings.push_back(ping);
    } else if (type == 3) {
      ++trailers;
    } else if (type != 1) {
      error = "expected.txt record " + std::to_string(r / 7) + " has unknown type " +
              std::to_string(type);
      return false;
    }
  }
  // Every marker stands before a header. An abort names a ping that ends
  // with an aborted trailer, and its bounds lie within the ping's cells.
  for (Marker& marker : c.markers) {
    const std::string where = "expected.txt line " + std::to_string(marker.line) + ": ";
    if (marker.header >= c.expected.size() || c.expected[marker.header] >> 28 != 2) {
      error = where + "a marker must stand before a ping header";
      return false;
    }
    if (marker.kind != MarkerKind::Abort) continue;
    size_t r = marker.header + 7;
    while (r < c.expected.size() && c.expected[r] >> 28 == 1) r += 7;
    const int cells = static_cast<int>((r - marker.header - 7) / 7);
    if (r >= c.expected.size() || c.expected[r] >> 28 != 3 || !((c.expected[r] >> 24) & 1)) {
      error = where + "the ping after an abort marker must end with an aborted trailer";
      return false;
    }
    if (marker.most >= cells) {
      error = where + "abort allows " + std::to_string(marker.most) + " of the ping's " +
              std::to_string(cells) + " cell records, so the ping could end whole";
      return false;
    }
    marker.trailer = r;
  }

  // Each reset of the queue or of clk_est resynchronises at its own marker.
  std::vector<std::string> flushes;
  for (const Command& cmd : c.commands)
    if ((cmd.verb == "reset" && (cmd.domain == "host" || cmd.domain == "est")) ||
        cmd.verb == "unlock" || cmd.verb == "reconfigure")
      flushes.push_back(cmd.domain);
  std::vector<std::string> resyncs;
  for (const Marker& marker : c.markers)
    if (marker.kind == MarkerKind::Resync) resyncs.push_back(marker.domain);
  if (flushes != resyncs) {
    error = "stim.txt resets the queue or clk_est " + std::to_string(flushes.size()) +
            " times (unlock and reconfigure included), and expected.txt does not hold a resync "
            "marker of the same domain for each, in order";
    return false;
  }

  if (trailers != c.pings) {
    error = "expected.txt holds " + std::to_string(trailers) + " trailers, stim.txt asks for " +
            std::to_string(c.pings) + " pings";
    return false;
  }
  if (c.expected_pings.empty()) {
    error = "expected.txt holds no ping header";
    return false;
  }
  return true;
}
