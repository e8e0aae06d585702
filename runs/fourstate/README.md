# Four-state run of bf_top

`bf_top` was simulated in Icarus from configuration through the power-on
reset, PLL lock and domain release, then for 40 us of operation, with the
primitive models of `tb/models/`. The testbench is
`tests/fourstate/tb_fourstate.sv` and the runner `tests/fourstate/run.py`.

    make fourstate

Icarus Verilog 13.0 (stable), on the RTL of commit 7b86103 with the four-state
bench added. The whole target took 69 s, of which the run of the design took
22 s and each planted fault about 22 s.

## Stimulus

The 40 MHz oscillator runs from time zero. The eight card clocks run at
153.6 MHz with the start offsets of the Verilator harness, and every data
lane stays at 0, so no card ever locks. The QSPI lines are idle (CS_N high,
SCK low, pull-ups on IO0 to IO3) until the reset sequence has ended. The
bench then reads ID, STATUS and TIMEBASE, writes IRQ_ENABLE = 0x3F,
START_INDEX 20 baseband samples ahead and CONTROL.RUN = 1, and reads STATUS
and the result queue window once a microsecond. The first ping's cut-off,
descriptor and start fall inside the run.

The reset sequence counts as ended when the PLL model reports lock and
rst_ctl, rst_dp, rst_est, rst_dl, rst_timebase and rst_queue are all 0. A
run in which that has not happened by 60 us fails.

## Control outputs

Every output of `bf_top` in *Interface* section 3 and the pin and bank plan
counts as a control output, because each one is sampled by another device
as a level or an edge. They are listed below with the rule checked from
42 ns after the reset sequence (two clk_dl cycles for the output registers)
to the end of the run, on every change.

| Output | Read by | Checked |
|---|---|---|
| irq_n | host interrupt input | 0 or 1 |
| card_dl_p[7:0] | card downlink receivers, which search for the sync byte | 0 or 1 |
| dl_clk_p[1:0] | card downlink clock inputs | 0 or 1 |
| output enable of qspi_io | the shared QSPI data lines | 0 or 1, and 0 while CS_N is high |
| qspi_io[3:0] | host | 0 or 1 at the pins (a Z is pulled up, contention shows as X) |

The STATUS word, the ID and TIMEBASE read through the QSPI port must also
carry no X or Z in the status byte or the data.

## Result

    [25.725 us] reset sequence ended
    [68.732 us] TIMEBASE 101, first ping at card sample 84
    [69.517 us] STATUS 0x00000007, irq_n 1
    PASS 35 reads, outputs defined from 25.725 us to 69.517 us
    35 checks, 0 failures

STATUS 0x7 is PLL_LOCKED, COMMIT_BUSY (the cut-off of the first ping is open)
and RUNNING. No output was X or Z after the reset sequence.

## Planted faults

The runner builds two copies of the RTL with the reset of one output-side
flop removed and passes only if both runs fail.

| Fault | File | Failures | First failure |
|---|---|---|---|
| qspi_oe_reset, no CS_N reset of the output enable | rtl/host/qspi_front.sv | 12,918 | `[25.767 us] FAIL qspi_io output enable is x` |
| downlink_shifter_reset, no reset of the downlink shifter | rtl/seq/downlink_tx.sv | 43 | `[25.767 us] FAIL card_dl_p is xxxxxxxx` |

## Reset edge at time zero

rst_ctl is high from time zero, because the power-on counter starts from its
initial value. An event simulator gives a level that is present at time
zero no rising edge, so a flop with an asynchronous reset whose clock does
not run during the reset never leaves X. That is the case for the SCK-side
hand-over registers of `qspi_front` (*Clocks and resets* section 3.3). The
bench therefore forces rst_ctl low for the first picosecond. With
`+no_reset_edge` it does not, and the same run gives the result below.

    vvp -n build/fourstate/design/tb_fourstate.vvp +run_us=40 +no_reset_edge
    [26.552 us] FAIL read of 0x00000000 answers status 0x02
    [26.552 us] FAIL ID reads 0x00000000
    35 checks, 38 failures

Every read was refused with status 0x02, because start_toggle stays X and
clk_ctl never sees a transaction start. The outputs themselves stayed 0 or 1
in that run too. In the device, configuration loads every flop with its
initial value, so these registers start at 0. The hardware does not depend
on the edge, but the design has no reset of these registers that a
simulation without that edge can see.

## Not covered

* Outputs during the reset sequence are not checked. irq_n high during the
  clk_ctl reset (*Interface* section 3) is not a check of this bench.
* No card locks, so the link, demodulator, beam and autocorrelator data
  paths carry no frames. X in those data paths would show at the outputs
  only through STATUS, the queue or the downlinks.
* The run is 40 us after the reset. Soft resets, PLL lock loss and card
  clock loss are not applied.
* The run is of the RTL only. The netlist is not simulated four-state.

## Release RTL

`make fourstate` ran in the `.ci/run` of the release clone on the RTL of
e839a40, whose demodulator, element bus and released-sample registers have
no reset: `PASS 35 reads, outputs defined from 25.725 us to 69.517 us`,
and both planted reset faults caught (qspi_oe_reset, downlink_shifter_reset).

## Release 1.1

`make fourstate` passed on the RTL of dea7ae9 in 23 s (worktree of that
commit), and again inside the clean-clone `.ci/run` of the release.

## Release 1.2

`make fourstate` passed inside the clean-clone `.ci/run` of 8ed0494 (RTL of
ccaff81). Both planted faults failed it as before: the QSPI output-enable
reset with 12,918 failures and the downlink shifter reset with 43, the
first at 25.767 us.

## Release 1.3

`make fourstate` passed at commit 3439fec (RTL of 1d7334a) in 25 s, in a
worktree of that commit: `PASS 35 reads, outputs defined from 25.725 us to
69.517 us`. Both planted faults failed it as before, the QSPI
output-enable reset with 12,918 failures and the downlink shifter reset
with 43, the first at 25.767 us.

## Release 1.4

`make fourstate` passed in the clean-clone `.ci/run` of fa6f784 (RTL of
6d3c4d2): `PASS 35 reads, outputs defined from 25.725 us to 69.517 us`.
Both planted faults failed it, the QSPI output-enable reset with 12,918
failures and the downlink shifter reset, which is now the timebase reset
of the serializer, with 43, the first at 25.767 us. The drop toggles of
`drop_tracker` have no reset and are not a control output, so this run
does not look at them.
