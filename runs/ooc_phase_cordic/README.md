# Out-of-context timing of phase_cordic

## 1 Run

The phase CORDIC was placed and routed alone after the upward shift of
small sums was added to its input scaling (*Specification* section 7.3).
The command was

    make -f flow/flow.mk ooc UNIT=phase_cordic FREQ=107

which synthesizes `phase_cordic` from `flow/rtl_files.f` with `synth_ecp5
-nowidelut` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 107` on seed 1. The unit has the one clock `clk`,
which is clk_est in the device, so 107 MHz is a third above its 80 MHz.
`timing.txt`, `stat.txt` and `versions.txt` beside this file are the
tools' output for the final RTL. Each run took about 17 s.

Because the unit alone hides the congestion of four copies beside the
autocorrelators, the versions were also run inside `est_top` with
`runs/ooc_est/run.sh SEED` (clk_est at 107 MHz, clk_ctl at 53 MHz, about
3.5 minutes per seed).

## 2 Result

The final RTL meets 107 MHz alone and inside `est_top` on seeds 1 to 3.

    Info: Max frequency for clock 'clk': 166.36 MHz (PASS at 107.00 MHz)

The versions that were run are listed below. The first row is the RTL
before the change, run alone with `FLOW_OUT=build/base` so that its figures
did not overwrite this record, and inside `est_top` from a copy of `rtl/`
that held the old file. LUT4 is the routed count of `timing.txt`, Yosys
LUT4 and FF are from `stat.txt`, and COMB is the TRELLIS_COMB count of the
whole `est_top`. A dash marks a figure that was not kept or not run.

| Version | Alone, Fmax | LUT4 | Yosys LUT4 | FF | In est_top, seed 1 | COMB |
|---|---|---|---|---|---|---|
| 1 shift down only | 164.45 MHz | 720 | 612 | 256 | 118.26 MHz | 7,642 |
| 2 shift up on 48 bits, 27-bit magnitude tests | 135.74 MHz | 1,026 | - | 256 | - | - |
| 3 shift up on bits 21:0, sign and low-field tests | 136.30 MHz | 813 | 705 | 256 | 96.89 MHz, fails | 7,814 |
| 4 as 3, decision registered, taken from the shifted value | 157.90 MHz | 893 | 785 | 259 | 113.69 MHz | 8,246 |
| 5 as 4, decision taken from the registered value | 166.36 MHz | 799 | 691 | 259 | 116.01 MHz | 7,899 |

Version 2 added a third input to the mux of all 96 bits of the two input
registers and a full magnitude test per part. A value that grows stays
below 2**22, so bits 47:22 already hold its sign and only bits 21:0 need
the shift. Where neither part is too large, "below 2**21" needs only bits
47 and 21 and the OR of bits 20:0, which also detects a zero input.

Version 3 met 107 MHz alone but failed inside `est_top`. Its critical path
there ran 10.32 ns (2.56 ns logic, 7.77 ns routing) through 13 LUT levels
inside one CORDIC, from the input registers through the magnitude tests
into the shift select and enables of the same registers. Version 4
registered the decision and took the next one from the shifted value. It
passed on seed 1 but failed on seed 2 at 105.83 MHz, on a 9.45 ns loop
through 9 LUT levels from the decision register through the shift mux and
the tests back to itself.

Version 5 takes the next decision from the registered value alone: the
test for the value one bit further down (bits 47:23, 22:0 and the sticky
bit) or one bit further up (bits 47, 20 and 19:0). A MEASURE state takes
the first decision from the loaded value, which costs one cycle per phase.
It costs 79 Yosys LUT4 and 3 FF per CORDIC over version 1, and 257
TRELLIS_COMB for the four autocorrelators of `est_top`.

Version 5 inside `est_top` on the three seeds of the earlier record
(`runs/ooc_est/`, version 1 from there) is listed below.

| Seed | clk_est, version 1 | clk_est, version 5 | clk_ctl, version 5 |
|---|---|---|---|
| 1 | 118.26 MHz | 116.01 MHz | 75.24 MHz |
| 2 | 117.72 MHz | 111.74 MHz | 74.59 MHz |
| 3 | 116.24 MHz | 115.69 MHz | 80.66 MHz |

The critical clk_est paths of version 5 no longer lie in the scaling loop.
On seeds 1 and 2 they start at autocorrelator registers (the sum address
and the sum issue logic) and end at a CORDIC register that feeds its
adders, which by the cell names is the input register loaded from the sum
file (8.62 and 8.94 ns). On seed 3 the path lies inside the autocorrelator's
engine control (8.65 ns).

## 3 Latency

The shift takes one cycle per bit. Measured in the unit testbench
(`tests/unit/est/`, cycles after start until done), a phase of the final
RTL takes 79 cycles without a shift, 100 for a sum of 1 (21 bits up), 103
for 2**45 (24 bits down) and 105 for -2**47 (26 bits down, beyond the
sums of the design). Version 1 took one cycle less in each case and 78 for
every sum below 2**22. The upward shift never exceeds the worst case of
the downward one, and the autocorrelator waits on `done` in any case.

## 4 Not checked

Hold is not reported by nextpnr-ecp5 0.11.1. The unit alone ran on seed 1
only, and version 1 inside `est_top` was rerun on seed 1 only. The full
device was not rerun, so the effect on its routing is open.
