# Host port: command decode off the QSPI pins

## 1 Cause

On the routed device the worst path from a QSPI data pad into the SCK
domain ran 5.270 ns (seed 2 of 892b350) and 5.112 ns (committed seed of
the release run) through five LUTs of the command decode in `qspi_front`.
The byte was compared with 0xEB and 0x02 on edge 2 straight from the pins,
and the result drove the phase, the read flag, the step counter and the
unknown command toggle. That left the QSPI budget holding only for a
primary network delay above 0.44 ns (*Budgets* section 5).

## 2 Fix

The phase and the read flag now take the command from the shifter on
edge 3. The unknown command count stays on edge 2, so that a transaction
cut after edge 2 is still counted, and is split into three toggles by the
first nibble (0xE, 0x0, any other). The low nibble drives only the clock
enable of the first two toggles. The first nibble flags are registered on
edge 1 with one LUT each.

## 3 Runs

Both versions were synthesized alone and placed and routed out of
context, with the clocks of `flow/ooc/host_top.lpf` (qspi_sck 66.7 MHz,
clk_ctl 53.3 MHz):

    make -f flow/flow.mk ooc UNIT=host_top FREQ=100

The run of 07b5d50 used the same command on a copy of that commit's host
sources, given by `FLOW_FILES`.

The LUT levels were counted in each Yosys netlist with

    python3 flow/input_depth.py build/ooc/host_top/synth/host_top/host_top.json \
      --top host_top --inputs qspi_io_in --clock qspi_sck --limit 1

The results are compared below. `timing.txt`, `versions.txt` and
`stat.txt` are those of the new RTL.

| RTL              | Deepest | Inputs at 0 | at 1 | at 2 | at 4 | LUT4  | TRELLIS_FF | qspi_sck   | clk_ctl   |
|------------------|---------|-------------|------|------|------|-------|------------|------------|-----------|
| 07b5d50, edge 2  | 4       | 12          | 0    | 1    | 2    | 1,942 | 1,780      | 236.35 MHz | 93.40 MHz |
| decode on edge 3 | 1       | 12          | 4    | 0    | 0    | 1,947 | 1,791      | 225.58 MHz | 98.16 MHz |

"Inputs at n" counts the SCK flip-flop inputs (data, clock enable) that
depend on a data pin through n LUT levels.

The four inputs at one level are the clock enables of unknown command
toggles 0 and 1 and the data inputs of the two first nibble flags.
The 11 new flip-flops are the three flags, two more toggles and their
synchronizers and last-value registers in clk_ctl.

```
input_depth: FAIL, 4 LUT levels from qspi_io_in to qspi_sck flip-flops, limit 1   (07b5d50)
input_depth: PASS, 1 LUT levels from qspi_io_in to qspi_sck flip-flops, limit 1   (new)
```

## 4 Not checked

An out-of-context run has no pads, so it gives no pad to flip-flop delay.
The routed figure of the new structure, and with it the lower limit on
the primary network delay, comes from the next full-device run. Paths
between the two clocks are not timed by nextpnr.
