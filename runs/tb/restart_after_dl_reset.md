# Early RUN restart after a clk_dl reset

The case `tests/cases/restart_after_dl_reset.yaml` resets clk_dl in the
receive window of ping 2, after a commit of a new sound speed, and then
clears RUN and sets it again with START_INDEX 1545. That lies 121 samples
after the start of ping 2, less than the 176 that TX_LENGTH + BLANKING + N
+ 64 require, so the START_INDEX is late. The sequencer keeps the spacing
from the last ping that began through the reset, so no ping follows and
CONFIG_ERROR is set.

The case was also run on a copy of the RTL in which a clk_dl reset clears
that spacing (`clear_left`), the fault `spacing_reset` of the sequencer
unit test. There the restart is accepted, the next ping becomes ping 0 and
its generator run fills coefficient bank 0 while ping 2, also on bank 0,
still reads it.

    python3 tests/tb/run_case.py tests/cases/restart_after_dl_reset.yaml --seed 2

| RTL                          | Case                        | Result                                                     |
|------------------------------|-----------------------------|------------------------------------------------------------|
| as committed                 | restart_after_dl_reset      | 33 passed, 0 failed, 2,615.6 us simulated in 62.0 s        |
| clear_left reset by clk_dl   | restart_after_dl_reset      | 6 passed, 1 failed, STATUS 0x00ff0005 (CONFIG_ERROR clear) |
| clear_left reset by clk_dl   | the same without the STATUS read | 6 passed, 1 failed, ping 2 cell record 20 differs     |

Lines from the runs on the committed RTL and on the faulty copy:

    [ 2537.999 us] read of 0x00000004 gave 0x00ff000d as expected
    [ 2614.824 us] ping 2 matched, 714 words so far

    [ 2537.999 us] FAIL stim.txt line 34: read of 0x00000004 gave 0x00ff0005, expected 0x0000000c under mask 0x00000f0c
    [ 2586.839 us] FAIL word 623 (cell record 89, word 0): expected 0x1005fd13, got 0x1005fcc7

Cell record 20 of ping 2 is cell 5 of beam 0, whose last outputs (mw + 46
and mw + 47) are due at card samples 6116 and 6120. The faulty copy takes
its cut-off at 6116 and starts to rewrite bank 0, beam 0 first, about a
microsecond later. The run stops at the first difference, so the later
cells were not compared.

All runs used seed 2. With the default seed 1 every case, this one and
the five CI cases alike, stops at 0.537 us on the assertion `pulse_busy
differs from the pulse count` in `rtl/link/link_lane.sv`, which fires in
the first clk_dp cycles while the random initial state has not yet been
reset. That failure is not caused by this case and is open. The five CI
cases pass on seed 2 (short_pings, card_crc_dropout, commit_mid_ping,
reset_dp and capture).
