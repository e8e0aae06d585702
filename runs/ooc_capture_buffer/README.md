# Out-of-context timing of capture_buffer

`capture_buffer` was synthesized and placed and routed alone on seed 1 with

    make -f flow/flow.mk ooc UNIT=capture_buffer FREQ=107 \
      FLOW_FILES=flow/ooc/capture_buffer.f FLOW_OUT=build/capture_ooc

The clocks come from `flow/ooc/capture_buffer.lpf`, a third above nominal:
clk_est at 106.7 MHz and the read side, clk_ctl, at 53.3 MHz. Both pass
with a wide margin (`timing.txt`).

| Clock | Constraint | Achieved | Slack |
|---|---|---|---|
| clk_est | 106.7 MHz | 219.06 MHz | +4.807 ns |
| clk_ctl | 53.3 MHz | 225.89 MHz | +14.334 ns |

The critical clk_est path (4.57 ns, 3.45 ns of it routing) runs from the
capture state through the write enable of beam 0 to the index count
enable of beam 3.

Yosys maps the four 512 x 32 beam memories to one DP16KD each, as planned
in *Budgets* section 1, and `stat.txt` counts 263 LUT4, 28 CCU2C and 199
flip-flops (319 LUT4 with two per CCU2C). Of the flip-flops, 64 hold the
arming and report tags of the two `cdc_word` crossings.

Not checked: hold, which nextpnr 0.11.1 does not report, the paths into
and out of the unit, and the two crossings, whose data bits the
full-device run must bound (*Clocks and resets* section 2.2, rows 24 and
25). Only seed 1 was run.
