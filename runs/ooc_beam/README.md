# Beam units out of context

## 1 Runs

The beam unit (`beam_unit`, `BEAM = 0`) and the delay and weight generator
(`coef_gen`) were placed and routed alone on the LFE5U-85F, speed 8,
CABGA554, with nextpnr-ecp5 0.11.1 `--out-of-context --freq 160`, a third
above the 120 MHz of clk_dp. Both clocks of `coef_gen` were held to
160 MHz. Synthesis was Yosys 0.69 `synth_ecp5 -abc9 -nowidelut`, with the
sources read by `read_slang` and the ECP5 black-box library. Every run is
repeated with

    runs/ooc_beam/run.sh TOP SEED PLACER

from the repository root, and its logs and report land in
`build/beam/ooc/TOP_sSEED_PLACER/`.

## 2 Results

The final RTL gave the figures below. Fmax is the routed figure of the log
(the second `Max frequency` line) and of `report.json`.

| Unit      | Placer | Seed | Fmax clk_dp (MHz) | Worst path                                          |
|-----------|--------|------|-------------------|-----------------------------------------------------|
| beam_unit | heap   | 1    | 215.2             | `sum_q_12` to `u_q_13`, rounding and clamp, 4.65 ns |
| beam_unit | heap   | 2    | 209.3             | interpolator table in LUTs to `interp_8`, 4.78 ns   |
| beam_unit | static | 1    | 207.9             | trailer match to `trailer_words` enable, 4.81 ns    |
| coef_gen  | heap   | 1    | 195.7             | sine table EBR, 4.26 ns clock to out                |
| coef_gen  | static | 1    | 197.0             | sine table EBR, 4.26 ns clock to out                |

clk_ctl of `coef_gen` drives only the write port of the weight RAM, so
nextpnr reports no path on it.

The use of the device is listed below, from the nextpnr packer.

| Unit      | Logic LUT4 | Carry LUT4 | Total LUT4 | FF    | DP16KD | MULT18X18D |
|-----------|------------|------------|------------|-------|--------|------------|
| beam_unit | 1,426      | 692        | 2,118      | 2,486 | 6      | 12         |
| coef_gen  | 262        | 256        | 518        | 743   | 2      | 2          |

Four beam units and the generator take 8,990 LUT4, 26 EBR and 50
MULT18X18D, against the estimates of 19,200 LUTs, 42 EBR and 58
multipliers. A beam unit holds its four history banks and its two
coefficient blocks in EBR and its 64 x 4 interpolator phases in about 320
LUT4.

## 3 Cause and fix

The first run inferred every RAM and multiplier and put fabric registers on
both sides. It reached 166.7 MHz, and the limit was the EBR read port, whose
clock to out is 4.26 ns without its output register:

    clk-to-q  4.26  4.26 Source u_datapath.g_bank[1].u_hist.mem.0.0.DOB14
    routing   1.74  6.00 Net u_datapath.hist_5[104] (51,22) -> (51,4)

A second fabric register behind the EBR did not help, since the placer left
the first one 19 rows away. With `--placer-heap-timingweight 25` the limit
moved to the inferred multiplier, whose 3.07 ns stays in a fabric-to-fabric
path. Yosys packs neither the EBR output register nor the DSP registers, so
`beam_ram` now places DP16KD in the 512 x 36 mode that Yosys uses for an
inferred RAM, with REGMODE OUTREG on both ports (0.72 ns clock to out), and
`beam_mult` places MULT18X18D with its input and output registers. Both
keep a behavioural model for simulation outside `SYNTHESIS`.

That first moved the limit to the tag check. Feeding the DSP input straight
from the bank compare and the tap multiplexer gave 6.51 ns, and a fabric
register in between still carried the stale-tap zeroing on the flip-flop
reset with 32 loads per tap after four LUT levels (5.75 ns). The compare
now goes per bank into a register, the tap data are selected beside it, and
the zeroing comes one stage later. The accumulator rounding then got a
stage of its own, the header and trailer words leave through shift
registers instead of a 7-to-1 multiplexer, and the interpolator table is
read just before the multipliers. What is left are ordinary fabric paths.

The steps that decided something are listed below.

| Step | RTL                                                       | Runs (placer, seed)      | Fmax (MHz)          | Worst path                                        |
|------|-----------------------------------------------------------|--------------------------|---------------------|---------------------------------------------------|
| A    | inferred EBR and MULT18X18D, fabric registers around them | heap 1                   | 166.7               | EBR DOB to FF, 4.26 + 1.74 ns                     |
| B    | A with a second register behind each EBR                  | heap 1, heap 2, sa 1     | 165.4, 161.2, 148.7 | EBR DOB to FF, 4.26 + 1.94 ns; sa failed          |
| B1   | B, `--placer-heap-timingweight 25`                        | heap 1                   | 167.5               | inferred multiplier, 3.07 of 5.97 ns              |
| C    | DP16KD with OUTREG, registered MULT18X18D                 | heap 1                   | 153.7 (fail)        | tag compare and tap select into DSP, 6.51 ns      |
| D    | C with a tap register                                     | heap 1, heap 2           | 174.0, 180.6        | tag compare to tap register reset, 5.75 ns        |
| E    | D with compare, select and zeroing in two stages          | heap 1, heap 2, heap 3   | 192.8, 201.8, 201.3 | header word multiplexer 5.19 ns, rounding 4.96 ns |
| F    | E with a rounding stage and shifted header and trailer    | heap 1, heap 2, static 1 | 215.2, 209.3, 207.9 | section 2                                         |

For `coef_gen` the same change to the multipliers took clk_dp from
179.8 MHz (3.07 ns multiplier in a 5.56 ns path) to 195.7 MHz (heap) and
197.0 MHz (static). Its two EBR stay inferred, because the sine table takes its
contents from `rtl/tables/sine_quarter.hex` and the weight RAM is 1024 x 16
on two clocks, so a 4.26 ns clock to out remains its limit.

The beam unit was placed again on the RTL of be5ab63, whose header and
trailer words are selected by the word count instead of shifted on every
stream word, so the stream handshake enables only the 36-bit output
register (`runs/ooc_beam/run.sh beam_unit 1 heap`): 194.25 MHz, against
160 MHz asked.

On the RTL of 07b5d50 the trailer match is a flip-flop that enables the
trailer words a cycle later from a copy of the trailer data, an aborted
trailer is selected at the output, and the inputs shared by the four units
are registered in kept copies. The same command gave 208.29 MHz with 2,224
LUT4 and 2,621 flip-flops, and the worst path is now the word count through
the output word multiplexer into `out_data` (1.12 ns logic, 3.69 ns
routing, 4.80 ns).

On the RTL of dea7ae9 (header and trailer as word trains into LUT RAM,
release 1.1) the same command gave 190.01 MHz against 160 MHz asked, with
2,005 TRELLIS_COMB, 2,060 flip-flops and 16 LUT RAM write cells. The worst
path (5.26 ns) runs from the stream-full flag through the output load
decode to an enable of the sample counters. The unit stays more than a
third faster than its 120 MHz clock.

On the RTL of ccaff81 (trains taken only whole and in order, coefficient
write registers kept, release 1.2) `runs/ooc_beam/run.sh beam_unit 1 heap`
gave 203.21 MHz against 160 MHz. The worst path (4.92 ns, 1.29 ns logic)
runs from `phase_6` through the interpolator table in LUTs to `interp_8`.

## 4 Not checked

- nextpnr reports no path inside a registered MULT18X18D, from its input
  registers to its output register. That limit is the device's own and is
  not checked here.
- The DP16KD pins and modes of `beam_ram` copy the mapping that Yosys uses
  for an inferred 512 x 36 RAM, where the read word leaves on DOA (bits 17:0)
  and DOB (bits 35:18). The nextpnr conversion of PDPW16KD puts bits 17:0 on
  DOB instead. Neither convention was checked on hardware. The unit tests
  run the instantiated path on DP16KD and MULT18X18D models written from the
  same mapping, so they check the wiring, not the primitives.
- Only the seeds in the tables were run, and one seed of `coef_gen` per
  placer. The run with the static placer in step B was not kept.
- A run out of context has no element bus routed across the die and no
  neighbours. The full-device run decides the real margin.
