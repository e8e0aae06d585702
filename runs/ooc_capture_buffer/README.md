# Out-of-context timing of capture_buffer

`capture_buffer` was synthesized and placed and routed alone on seed 1 with

    make -f flow/flow.mk ooc UNIT=capture_buffer FREQ=107 \
      FLOW_FILES=flow/ooc/capture_buffer.f FLOW_OUT=build/capture_ooc

The clocks come from `flow/ooc/capture_buffer.lpf`, a third above nominal:
clk_est at 106.7 MHz and the read side, clk_ctl, at 53.3 MHz. Both pass
(`timing.txt`).

| Clock | Constraint | Achieved | Slack |
|---|---|---|---|
| clk_est | 106.7 MHz | 168.04 MHz | +3.421 ns |
| clk_ctl | 53.3 MHz | 199.60 MHz | +13.751 ns |

The critical clk_est path (5.95 ns, 4.48 ns of it routing, seven LUT
levels) ends at the clock enable of the commit count register, which is
loaded from the second header word of beam 0.

Yosys maps the four 512 x 32 beam memories to one DP16KD each, as planned
in *Budgets* section 1, and `stat.txt` counts 314 LUT4, 28 CCU2C and 434
flip-flops. The unit grew when the capture report began to carry the ping
number, commit count and word count of the captured ping (74 bits with the
tag, held in the crossing and again in CAPTURE_PING and CAPTURE_COMMIT) and
the start rule began to count pings per beam. The earlier run, on the unit
without them, is compared below.

| Unit version | LUT4 | CCU2C | Flip-flops | clk_est achieved |
|---|---|---|---|---|
| start rule on beams inside a ping, tag-only report | 263 | 28 | 199 | 219.06 MHz |
| ping counts, report with the ping identity | 314 | 28 | 434 | 168.04 MHz |

nextpnr found no hold violation in either clock, with no clock insertion
delay or skew (`timing.txt`). Not checked: the paths into and out of the
unit, and the two crossings, whose data bits the
full-device run must bound (*Clocks and resets* section 2.2, rows 24 and
25). Only seed 1 was run.
