# Top-level testbench

The testbench runs `bf_top` in Verilator with `--timing` and checks every result queue word against the bit-exact model. A C++ harness drives all input pins from a picosecond event scheduler: the 40 MHz oscillator, eight card emulators with their forwarded clocks and two lanes each, and a QSPI host that executes the case's `stim.txt`. The ECP5 primitives are replaced by the simulation models in `models/`. A case is the folder that `python3 -m bfmodel.case` writes (verification document, section 1).

## 1 Files

The sources are listed below.

| File                   | Contents                                                        |
|------------------------|-----------------------------------------------------------------|
| `tb_top.sv`            | wrapper of `bf_top` with the QSPI pull-ups, host drivers and reset probes |
| `main.cpp`             | scheduler, pin monitor, DELAYF lane map, verdict                |
| `card.cpp`             | card emulator: clock, uplink frames, faults, downlink decoder   |
| `host.cpp`             | QSPI host and the execution of `stim.txt`                       |
| `case_files.cpp`       | reader of `samples.bin`, `stim.txt` and `expected.txt`          |
| `drain_monitor.cpp`    | IRQ_N rules and readout latency of the interrupt drain          |
| `harness.h`            | shared declarations                                             |
| `models/*.sv`          | EHXPLLL, DELAYF, IDDRX1F, ODDRX1F and DCCA models               |
| `Makefile`             | Verilator build                                                 |
| `../tests/tb/run_case.py` | case generation, cached build and run with a verdict         |
| `../tests/tb/test_top.py` | pytest cases and harness self-checks                         |
| `../tests/tb/coverage.py` | line coverage of `rtl/` over a set of cases                  |
| `../tests/netlist/run.py` | a case on the synthesized netlist                            |

## 2 Scheduler and clocks

Time is kept in picoseconds. Each step takes the earliest pending event of the harness agents and of the Verilated model (`nextTimeSlot`), applies every pin change due at that time, evaluates the model once and samples the outputs. Events of the PLL model run inside the model. The clock sources are listed below.

| Clock            | Source           | Frequency     | Phase and variation                                        |
|------------------|------------------|---------------|------------------------------------------------------------|
| `osc_40m`        | harness          | 40 MHz        | first rising edge at 12.5 ns                               |
| PLL outputs      | EHXPLLL model    | from the dividers | phases from CPHASE and FPHASE, edges placed exactly from the lock instant |
| `card_clk_p[k]`  | card emulator    | 153.6 MHz     | offset `(2347 k) mod 6510` ps, `drift` in ppm, 150 ps sine wander of period 29 + 7k us |
| `qspi_sck`       | QSPI host        | 50 MHz        | only inside transactions                                   |

Every uplink bit changes a quarter clock period before its clock edge, so the data are centred in the eye at the pins. `--edge-data` applies each bit in the same step as its clock edge instead, which samples the same bits in a zero-delay model with half the steps (about a quarter faster on `bf_top`).

## 3 Card emulator

Each card decodes its downlink on both edges of its side's forwarded clock, rising edge for D0 and falling edge for D1. A frame is accepted when the last 40 bits hold the sync byte 0xA5 and a good check, and the decoder then stays aligned to 40-bit frames. The 16-bit index is extended to a full index by tracking.

The first downlink index starts the uplink stream four card samples later (`--latency`, or a card's own `latency` line of `stim.txt`, 0.5 to 28 card samples). Frames then follow back to back, 128 bits per lane, bit 127 first, one bit per clock edge. Cards 0, 2, 4 and 6 start their frames on a rising edge and the others on a falling edge. Each slot carries the oldest announced index that arrived at least half a card sample earlier, so a fast card clock inserts an idle slot of zeros rather than run ahead of the timebase, and a slow one builds a backlog. A backlog of more than 16 indices beyond the latency loses its oldest index, which the log notes, and `--verbose` also notes each idle slot. While the downlink is silent (a clk_dl reset sends its frames low) the card keeps counting from its last index. Its own count runs half a card sample behind the downlink, so when the downlink returns with an index more than one ahead, the index between is announced at its nominal time and no frame is skipped. Lane 1 of card k is delayed by `(5 k) mod 7` bits to exercise lane pairing (`--no-lane-skew` removes it).

The frame of card sample n holds the samples of row `n - n0` of `samples.bin`, or zeros outside the file. The `fault` lines act on the slot of sample n as follows.

| Fault    | Effect                                                                 |
|----------|------------------------------------------------------------------------|
| `crc`    | the check byte of both lanes is inverted                               |
| `check`  | the check byte of one lane is inverted, for COUNT slots from N         |
| `silent` | both lanes send zeros for the slot, the clock runs                     |
| `clock`  | the clock pin is held low and both lanes send zeros for the slot       |
| `seq`    | one lane carries the seq (n + OFFSET) mod 256 for COUNT slots from N, under a check computed over the frame as sent |

A zero slot never passes the check, because the check of 120 zero bits from the initial value 0xFF is not zero.

A card named by an `absent` line never drives its clock or its lanes, from time zero on. It still decodes its downlink, and its two lanes are left out of the eye training check.

## 4 Primitive models

The models are written for this testbench and also compile in Icarus, where DELAYF has no eye model. Their assumptions are listed below.

| Model    | Behaviour                                                                                          |
|----------|----------------------------------------------------------------------------------------------------|
| EHXPLLL  | VCO period = CLKI period x CLKI_DIV / (CLKFB_DIV x feedback divider), output period = VCO x CLKx_DIV, phase in VCO periods = CPHASE - DIV + 1 + FPHASE / 8, taken relative to CLKOP. LOCK rises 20 CLKI cycles after the period is measured. RST or STDBY stop the outputs and clear LOCK. An output whose ENABLE parameter is not "ENABLED" stays low. The ENCLK pins, dynamic phase pins and CLKFB are ignored. FEEDBK_PATH is CLKOP, CLKOS, CLKOS2, CLKOS3 or their INT_ forms. |
| EHXPLLL lock loss | At the first CLKI rising edge of an `unlock`, LOCK falls at once, the outputs run on 6.25 % slow for 4 CLKI cycles and then stop low. At the first CLKI edge after the outage the period is measured again and LOCK rises 22 CLKI cycles later. |
| DELAYF   | Tap 0 to 127, set to DEL_VALUE at power-up and while LOADN is low. A rising MOVE edge steps the tap up when DIRECTION is 0 and down when it is 1, saturating at the ends. CFLAG is high at tap 127 with DIRECTION 0 and at tap 0 with DIRECTION 1. DEL_MODE is ignored and Z has no delay. |
| DELAYF eye | Z is A inverted while the tap lies outside the lane's window `eye CARD LANE LO HI` (default 0 to 127). The check of an inverted frame differs from the inverted check by 0x03, so it always fails. |
| IDDRX1F  | Q0 is the bit sampled on a rising SCLK edge and Q1 the bit sampled on the following falling edge, both updated on the next rising edge. RST clears both asynchronously. |
| ODDRX1F  | D0 and D1 are registered on the rising SCLK edge. Q is D0 while SCLK is high and D1 while it is low. RST clears both asynchronously. |
| DCCA     | CLKO is CLKI gated by CE, which is taken only while CLKI is low.                                   |

Each DELAYF learns its lane at start-up: the harness walks a one-hot pattern over `card_data_p` in the first 17 ns and each instance reports the time at which its input rose. The run fails unless exactly 16 instances map one to one onto the 16 pins, so the eye belongs to the pin whatever the RTL hierarchy.

## 5 QSPI host

The host follows the interface document, section 2. It drives command, address and write data at the falling SCK edge, releases the data lines after edge 10 of a read and takes each response nibble from the lines just before its sampling edge 27 + k. Its timing is listed below.

| Parameter                         | Value                                      |
|-----------------------------------|--------------------------------------------|
| SCK period                        | 20 ns                                      |
| CS_N low to the first SCK edge    | 10, 15 and 25 ns in turn for each command, so the first read and the first write use the minimum |
| Last SCK falling edge to CS_N high | 5 ns (15 ns after the last rising edge)   |
| CS_N high time                    | 50 ns                                      |

CS_N is pulsed high 100 ps after time zero, so that the asynchronous reset of the front end sees an edge and clears its random initial state.

After start-up the host polls STATUS until the PLL is locked and no domain is in reset, checks ID, takes ERROR_COUNT as its baseline and enables IRQ bit 5 (access error). It then runs the commands without `at` in file order. A commit polls COMMIT_BUSY, writes COMMIT and reads COMMIT_COUNT back, and retries when the count did not move. A table write right after a commit first waits for COPY_BUSY to clear. `run` writes START_INDEX and then CONTROL.RUN.

While the run goes, a timed command takes priority. The host estimates TIMEBASE from its last read and polls it once the estimate is within 8 card samples of the command, so a command acts within about 3 card samples after TIMEBASE reaches it. Commands that are due run back to back, before the interrupt service and the queue. Otherwise the host reads QUEUE_LEVEL and, when it is not zero, reads at most that many words with the next burst length of the `reads` line (`cK` reads K words and three nibbles of the next).

A reset writes its CONTROL bit with RUN kept. Without `hold` it then polls STATUS at the minimum CS_N high time until bits 11:8 read 0. With `hold` the `read` and `expect_status` lines up to the `settle` or `release` run inside the reset. The CONTROL write takes effect about 75 ns after its last nibble and a soft reset then shows in STATUS for about 0.6 us. A read inside a held reset stops after its status byte, and it still ends after a soft reset does, so such a reset ends with `settle`. A write inside it ends about 0.15 us before the reset, and its status is checked from ERROR_COUNT, LAST_ERROR and LAST_ERROR_ADDR only after the first access that follows the `release`.

`release` keeps the host off the bus while the harness watches the reset in the RTL (`probe_in_reset`, `probe_locked_ctl`, `probe_rst_ctl` and `probe_capture_reset` of `tb_top`). At the clk_ctl rising edge at which it sees the reset end, it wakes the host, whose next transaction then starts 2 ps later with the minimum CS_N setup, so that its first SCK edge comes 10 ns after that clk_ctl edge. The domains and their ends are listed below.

| Release      | The reset ends at the clk_ctl edge at which                              |
|--------------|--------------------------------------------------------------------------|
| dp, est, dl, host | STATUS bit 8, 9, 10 or 11 reads 0                                   |
| pll          | STATUS bits 10:8 read 0 and PLL_LOCKED reads 1                            |
| ctl          | the power-on reset of clk_ctl (`rst_ctl`) has ended                       |
| card K       | first after the capture reset and the FIFO read side of card K have ended |

`unlock NS` makes the PLL model lose lock for NS ns while the oscillator runs on, waits 250 ns for STATUS to show it and, after the accesses at its index, reads TIMEBASE again, whose count has started again from 0. `reconfigure` stands for the device loading its bitstream again (PROGRAMN): the harness replaces the Verilated model by a new one in a new context at the same time, with every flop and RAM at its initial value, and pulses CS_N so that the front end leaves its random state. After the accesses at its index the host runs its start-up and the untimed commands (configuration, commit, `run`) again. Both flush the queue and need a `resync pll` or `resync ctl` marker, and the downlink checks are paused from the event for the outage plus 40 us, or for 80 us. A card whose decoded downlink index falls back by more than 64 follows the new timebase and drops its backlog.

A case with a `drain irq WORDS THRESHOLD` line is drained on interrupts instead. After start-up the host writes QUEUE_THRESHOLD and enables IRQ bits 0 (queue threshold), 1 (ping complete) and 5, before the commands of the case run. It then waits for IRQ_N to fall at the pin, without any QSPI access, and serves each interrupt in the same way: it reads IRQ_STATUS and writes back the bits 0 and 1 it found, reads QUEUE_LEVEL, and reads that many words in bursts of WORDS, or fewer for the last burst. The case generator writes the line from the `drain` key of the case file (verification document, section 1.2). The host serves an interrupt as soon as IRQ_N falls, or `--irq-delay-us` later, and the interrupt drain runs no timed commands, so the reader refuses a case that has both.

The commands that the verification document (section 1) adds for resets, stalls and the beam capture act as follows.

| Command          | Action                                                                     |
|------------------|----------------------------------------------------------------------------|
| `read`           | one-word read, status 0x00 and the value under the mask, or the run fails  |
| `expect_status`  | one-word read, or a write followed by reads of ERROR_COUNT, LAST_ERROR and LAST_ERROR_ADDR, with the status given |
| `queue`          | one burst from the queue window, with no QUEUE_LEVEL read first             |
| `settle`         | the STATUS polls of a held reset                                            |
| `burst`          | one read transaction of COUNT words at consecutive addresses, status 0x00 and every word equal to its `data` word |
| `wait`           | reads TIMEBASE and then the register, and repeats both after a pause of 0.5 us until the register matches under the mask |
| `release`        | the wait for the end of a reset, after which the next access is the first   |
| `unlock`         | a PLL lock loss of the given length                                         |
| `reconfigure`    | a reconfiguration of the device, the clk_ctl reset                          |
| `reset ... +PS`, `write ... +PS` | the write starts so that its last SCK edge comes PS ps after index N began |
| `stall`          | no queue read until TIMEBASE reaches the given index                        |
| `irq_n`          | the IRQ_N pin read at once, which must be at the given level (0 or 1)       |

A `wait` fails only on a register read that follows a TIMEBASE read above UNTIL, so a register read that may have come before the bound never fails it. The arming of a capture is a plain `write` of 0x3 to CONTROL, which keeps RUN set.

A placed reset or write takes index N to begin when card 0 has received the last bit of the downlink frame that carries N (15.6 ns after clk_dl's timebase moved to N). The host extrapolates that instant from the latest frame at 416,667 ps per card sample and sleeps until the write can start on time. The run fails if the write can no longer be placed, so PS must cover the up to 3 card samples by which a timed command trails TIMEBASE and the 0.4 us of the write itself. A `write` to CONTROL that sets a reset bit is followed by the same STATUS polls as `reset`, and one that sets bit 6 starts the span of the clk_dl reset checks as a `reset dl` does.

During a stall the timed commands and the interrupt service go on. Near its end the host reads TIMEBASE every 2 us, so queue reads resume a few card samples after TIMEBASE has reached the index.

## 6 Checks

The checks and their outcome are listed below. The run stops at the first failure.

| Check                                  | Fails when                                                              |
|----------------------------------------|-------------------------------------------------------------------------|
| Result words                           | a word differs from `expected.txt`, or is read beyond it (word index, record type, expected and read value are printed) |
| Read status                            | a read answers a status other than 0x00 and no `expect_status` names it, also in the first access after a reset |
| Register checks                        | a `read` differs under its mask, an `irq_n` finds the pin at the other level, or an `expect_status` ends with another status |
| Window words                           | a word of a `burst` differs from its `data` word (the count, the first four with index, address, expected and read value, and the first index are printed) |
| Bounded wait                           | a `wait` register read after TIMEBASE passed UNTIL does not match |
| Resynchronisation                      | after a reset of the queue or clk_est, an `unlock` or a `reconfigure` the first word read is not a header (headless fragment), or is not the header of the ping after the `resync` marker, or the host had read past the marker before the reset |
| Aborted ping                           | in a ping after an `abort` marker the trailer comes before FEWEST or a record other than the trailer follows MOST cell records, or the trailer differs from the aborted trailer |
| Queue read at once                     | a word follows the empty queue in a `queue` burst, or the queue runs empty inside a record |
| First access after a reset             | after a `release` the first rising SCK edge does not come before the next clk_ctl rising edge after the reset ended, or the reset was not seen within 8 clk_ctl edges of the `release` (it had ended, or never began), or it has not ended 2 ms later |
| Access errors                          | IRQ_N falls with IRQ bit 5 set, or ERROR_COUNT at the end differs from the baseline plus the refusals the host caused |
| ID                                     | ID is not 0x4A4E5331                                                    |
| VERSION                                | VERSION is not 0x00010004 (release 1.4)                                 |
| Datapath rates, with `--rates`         | the element bus load exceeds `--bus-load-max` (0.64) or a burst of one baseband index lasts more than 200 clk_dp cycles, a beam unit issues more than `--beam-cycles-max` (128) cycles per output or more than the shortest interval between two outputs of a ping, an autocorrelator is busy for more than `--acorr-cycles-max` (133.3) clk_est cycles per sample over the run or over its worst cell, or a counter saw no traffic. The figures are printed after every run (`runs/tb/rates.md`) |
| Data lines                             | the lines differ from the host's value while it drives, or read other than 0xF where nobody may drive (CS_N fall, edges 12 to 26 of a read) |
| Downlink format                        | after alignment a frame has a bad sync or check, a frame starts on a falling edge, or an index does not follow its predecessor by the number of 40-bit slots in between |
| Downlink in a clk_dl reset             | for 20 us from the start of the CONTROL write of a clk_dl reset, a slot after alignment is neither a frame with sync and a good check nor 40 low bits (its 40 bits are printed), or a frame that passes carries another index than the last accepted one plus the slots in between |
| Downlink timing                        | a data bit changes within 2 ns of a forwarded clock edge, or a forwarded clock period differs from 20,833 ps by more than 2 ps |
| Downlink fields                        | within a ping of `expected.txt`, ping_start, tx_on, rx_window, gain or, where the code of the commit is known, tx_phase differ from the header |
| Downlink present                       | a card has decoded no downlink frame                                     |
| Eye training                           | a lane whose tap has rested for 100 us is not in the middle of its window (either neighbour of a half tap) |
| Lane map                               | the DELAYF instances do not map one to one onto the 16 data pins       |
| Time-out                               | simulated time passes the end of the last expected ping plus 3 ms        |
| IRQ_N, interrupt drain                 | IRQ_N is high 2 clk_ctl cycles after QUEUE_LEVEL reached QUEUE_THRESHOLD, or 4 cycles after a trailer was counted in QUEUE_LEVEL while bit 1 has not been cleared, or low with neither source, where a source ends 2 cycles after the level falls below the threshold and 10 cycles after the last rising SCK edge of the host's IRQ_STATUS write |
| Readout latency, interrupt drain       | the last SCK edge of a ping's last trailer word comes more than 2 ms after the end of its receive window, or after the next ping has started |
| Case files                             | a line cannot be parsed, a file is missing or short, a `burst` lacks `data` words or has too many, the trailers in `expected.txt` differ from `pings`, a marker does not stand before a header, an aborted ping has no aborted trailer or could end whole, the `resync` markers do not match the resets of the queue and clk_est in order, or a held reset has no `settle` or holds other commands |

The IRQ_N monitor samples the pin at every rising edge of `osc_40m`, which is clk_ctl, and takes QUEUE_LEVEL and the committed read pointer of the result queue from two taps that `tb_top.sv` wires to `bf_top` by hierarchical name, because the pins do not show when a word is counted. Their sum gives the words that QUEUE_LEVEL has shown, so the cycle in which a trailer is counted follows from `expected.txt`. The 10-cycle bound of a clear covers the register write crossing to clk_ctl (3 cycles), the register bus access (5) and IRQ_N (2), as for a read fetch in the interface document, section 2.2.

The end of a receive window is the time at which card 0 decodes the first downlink frame with rx_window 0 after a window, for card sample 4 (mw + N), and the next ping's start is the frame with ping_start. Both come from the downlink fields that the cards see, not from the sequencer's own timing. At the end of a drained run the monitor prints one line per ping with the end of the window and, after it, the time at which the last cell record and the trailer were counted in QUEUE_LEVEL, the time at which IRQ_N was low with the trailer counted, the last SCK edge of the trailer and the readout time from the CS_N fall of the read that took the header, followed by the worst delays it saw for each IRQ_N rule.

The downlink checks stay on through a clk_dl reset, the field checks included, and only the slots of 40 low bits are allowed in its span. The card decoders keep their alignment over such a slot. The checks are suspended over an `unlock` or `reconfigure` as given in section 5, because a lock loss clears the downlink at once and may cut a frame. The downlink field checks compare with the pings of the current timebase only. A run passes only when the last word of `expected.txt` has been read with every compared word equal and every check passed. The pings lost in queue flushes are counted and printed. The last line is `N passed, M failed`, where each ping, each register check, each burst, each wait, the ID, the final error count, each card's downlink and each rested lane count as one check, and the exit code is 0 only for a pass.

## 7 Running

`tests/tb/run_case.py` generates the case, builds the model once for each content of the sources (the stamp is a SHA-256 of the RTL, the testbench, the Verilator version and the build settings) and runs it with a wall-clock limit.

```
python3 tests/tb/run_case.py tests/cases/short_pings.yaml
python3 tests/tb/run_case.py tests/cases/short_pings.yaml --trace build/tb/short_pings.fst
python3 tests/tb/run_case.py build/tb/cases/short_pings -- --verbose --wander-ps 300
python3 tests/tb/run_case.py build/tb/cases/reset_dl -- --release-delay-ps 25000
TB_CASES=all python3 -m pytest -q tests/tb
python3 tests/tb/coverage.py all --seed 2 --uncovered
python3 tests/netlist/run.py tests/cases/short_pings.yaml
```

The default pytest run takes the CI cases of the verification document, section 3, and the self-checks that need no simulation or stop early. Two of the reset cases (every `reset_*` case file, eleven in all) run in each CI run, chosen by a SHA-256 of the RTL, testbench and case files, so a rerun of one checkout takes the same two, and the summary line of the run names them with the key. `TB_RESET_KEY=KEY` repeats the choice of the run that printed KEY. The cases run up to `TB_JOBS` at a time (3 by default), the longest first, and each is reported as its own test. `TB_CASES=all` runs every case file except full_scale and adds the reset self-checks, which damage a copy of a reset case or of capture and must see the run fail at the damaged rule: a first access one clk_ctl cycle late (`--release-delay-ps 25000`), a read inside the second reset of reset_est, a silent card in place of the clock stop, a write inside the clk_dl reset expected to be accepted, a TIMEBASE that did not start again, an ERROR_COUNT kept over the reconfiguration and a placed reset of reset_dp_cutoff that can no longer be placed. The checks on damaged `release` lines and markers stop at load time and run by default, and so do two runs of downlink_reset_cut with `--cut-downlink 641 BITS`, which makes the cards see the slot of index 641 low from bit BITS on. They stop about 0.3 ms in and must fail the clk_dl reset check, at 20 bits on a frame that passes with index 640 and at 12 bits on a slot that is neither whole nor low. The capture copies have one expected window word changed, the first arming moved one ping late, or the first expected CAPTURE_PING changed. The drain self-checks must see the IRQ_N check fail on a QUEUE_THRESHOLD one cell above the monitor's and the latency check fail on a host that serves its interrupts 2.1 ms late. full_scale takes about an hour and runs only with `TB_FULL=1`, which `make tb-full` sets.

```
make tb-full
python3 tests/tb/run_case.py tests/cases/full_scale.yaml --timeout-s 7200
```

The build lands in `build/tb/obj-t16/` and the logs in `build/tb/logs/`. `TRAIN_FRAMES` is 16 by default (`--train-frames`), which relocks a lane in about 2,300 card samples, the span that the dropout cases assume. Verilator runs with `--x-assign unique --x-initial unique`, and each run randomises the initial state with `+verilator+rand+reset+2` and the seed given by `--seed`. A trace needs the separate build that `--trace` selects, and `--coverage FILE` the one with line coverage. The testbench options are listed by `Vtb_top` without arguments.

`coverage.py` runs the CI cases, `all` of them or the cases named, two at a time (`--jobs`) in the coverage build, merges their data with `verilator_coverage` and prints the line coverage of every file of `rtl/`, failing below 90 %. `--uncovered` lists the lines missed, and `--merge-only` reports on the data of an earlier run. `netlist/run.py` synthesizes `bf_top` with `TRAIN_FRAMES` = 16 and runs a case on the netlist with the ECP5 cell models of the installed Yosys and the project's DP16KD and MULT18X18D models in `tests/netlist/`. Its build lands in `build/netlist/` and takes about 20 minutes.

## 8 Limits

The models have no propagation delays, so the testbench checks the protocols and the data and never the timing margins, which belong to the timing budgets. The eye model corrupts a whole lane outside its window rather than single bits near the edges of the eye. The oscillator never stops, and a PLL lock loss comes only from `unlock`. A reconfiguration takes no time, the pins are not released during it, and a run that reconfigures keeps line coverage and trace of the first model only up to the reconfiguration. Resets are written by the one QSPI host, so no reset can begin during a host read. A soft reset cannot have both a read inside it and a first access in its first clk_ctl cycle, because the shortest read ends after the reset does, so reset_est and reset_host make two resets each. The first access is timed from an RTL probe, which a host on a board does not have: it shows that the port serves an access in that cycle, and says nothing about how a host would find the cycle. The first access is the first SCK edge of the transaction, and its register-bus access follows about 10 clk_ctl cycles later (*Interface* section 2.2). Contention on the QSPI lines is seen only where the host drives, and a target that keeps driving after CS_N rises is seen only when it drives a 0. The IRQ_N monitor reads two signals inside `bf_top` by name, so a netlist run needs a build without it, and it knows IRQ bits 0 and 1 only, so an access error in a drained case fails its rule. It also assumes that no second trailer is counted within 10 cycles of a clear. The host of the interrupt drain reacts at once or after a fixed delay and never at random, and it never reads the queue while an interrupt is still to be served.
