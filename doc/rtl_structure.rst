.. ===========================================================================
.. rtl_structure.rst  Module boundaries and internal interfaces
.. ===========================================================================

==================================================
Janus DVL beamformer: RTL structure and interfaces
==================================================

1 Hierarchy
===========

The top level ``bf_top`` (``rtl/top/bf_top.sv``) holds the pins, the PLL,
the reset generation and the instances below. Constants are in
``rtl/bf_pkg.sv``. Every module is in SystemVerilog that Verilator, Yosys
``read_slang`` and Icarus ``-g2012`` accept: no interfaces, no classes, no
``unique``/``priority`` case qualifiers on synthesizable code, packed arrays
only, ``always_ff``/``always_comb`` allowed.

The modules are listed below with their clocks.

==================  =====================  ===================================
Module              Clock                  Function
==================  =====================  ===================================
bf_clocks           osc, PLL               EHXPLLL at EHXPLL_UL, a DCCA for
                                           each clock it drives
bf_resets           all                    per-domain reset generation
link_rx             card clock, clk_dp     capture, training, delineation,
                                           alignment, release (one per card)
drop_tracker        clk_dp                 per-ping card dropout and trailer
demod               clk_dp, clk_ctl        mixer, FIR, calibration (per card)
dp_ping             clk_dp                 report of each ping to clk_ctl
element_bus         clk_dp                 merge of 8 demodulator streams
beam_unit           clk_dp                 history, interpolation, sum
coef_gen            clk_dp, clk_ctl        delay and weight generator
async_fifo          clk_dp, clk_est        beam stream FIFO per beam, in
                                           bf_top
acorr               clk_est                lag-pair autocorrelator per beam
result_writer       clk_est                record order and ping admission
result_queue        clk_est, clk_ctl       16,384-word dual-clock queue
capture_buffer      clk_est, clk_ctl       beam capture, 4 x 512 words
qspi_front          qspi_sck, CS_N         QSPI shifter and protocol
host_port           clk_ctl                transaction engine, prefetch
reg_bank            clk_ctl                registers, COMMIT, tables, IRQ
sequencer           clk_dl                 timebase, pings, descriptors
downlink_tx         clk_dl                 40-bit frames into ODDRX1F
==================  =====================  ===================================

Library modules in ``rtl/common`` are ``sync_bit`` (two-flop level
synchronizer), ``reset_sync`` (asynchronous assert, synchronous release),
``cdc_word`` (request and acknowledge toggle handshake for a quasi-static
word), ``async_fifo`` (Gray-coded pointers, both sides reset together) and
``gray_count_sync`` (a counter carried across as Gray code).

2 Internal streams
==================

2.1 Released frames (link_rx to demod)
--------------------------------------

One strobe per card sample, in clk_dp, when ``n_local`` reaches
``n + LINK_LAG``. The receivers sit at both edges of the die and the drop
tracker in the centre, so ``bf_top`` registers ``rel_valid`` and
``rel_good`` on the way into the tracker and the ``zero`` flags on the way
out. The demodulators therefore see the strobe, and the ``zero`` flag that
belongs to it, two clk_dp cycles after ``link_rx`` issues it.

=================  =====  ==================================================
Signal             Width  Meaning
=================  =====  ==================================================
rel_valid          1      one-cycle strobe
rel_n              32     card sample index
rel_good           1      frame present and its check good, card locked
rel_samples        224    16 x 14 bits, channel ch in bits 14*ch+13:14*ch
=================  =====  ==================================================

``rel_n`` and ``rel_samples`` are held until the next ``rel_valid``, and
the demodulator reads them for 16 cycles after its delayed strobe without
a copy.
``drop_tracker`` turns ``rel_good`` of all cards into ``zero`` flags. The
demodulator takes the samples of a card as zero when its ``zero`` flag is
set for that strobe.

2.2 Element bus (element_bus to beam_unit)
------------------------------------------

One word per clk_dp cycle at most, registered at every stage.

=============  =====  ========================================================
Signal         Width  Meaning
=============  =====  ========================================================
bus_valid      1      word present
bus_element    7      element number e
bus_m          8      baseband index m[7:0]
bus_i, bus_q   16     calibrated sample
=============  =====  ========================================================

2.3 Descriptor (sequencer to clk_dp and on)
-------------------------------------------

The descriptor is a 227-bit word that the sequencer builds from the
cut-off answer and sends from clk_dl to clk_dp with ``cdc_word`` as soon as
the answer arrives. Its fields are listed below.

=========  =====  ============================================================
Bits       Width  Contents
=========  =====  ============================================================
223:0      224    the seven header words of specification section 8.3, word
                  k in bits ``32k+31:32k``
224        1      bank index of the calibration and weight tables that are
                  active from ``ms`` on (specification section 6.3)
226:225    2      answer tag, returned to clk_ctl with the report of the ping
=========  =====  ============================================================

In clk_dp the receive window start ``mw`` and length ``N`` are derived from
the header words. The users take the bits below.

=============  ================================================================
Module         Bits used
=============  ================================================================
demod          ``ms`` from bits 93:64, and the bank index, loaded at ``ms``
coef_gen       SOUND_SPEED from bits 191:176 and the bank index at the
               descriptor, and bit 0, the low bit of the ping number, which
               selects the coefficient bank that it fills
dp_ping        ``ms`` and the tag, returned with ``apply_done`` through a
               2-bit ``cdc_word``
beam_unit      bits 223:0, as a word train (section 2.4), which go into the
               beam stream as the header
drop_tracker   bits 224:0
=============  ================================================================

2.4 Header and trailer word trains (word_feed to beam_unit)
-----------------------------------------------------------

The descriptor header (bits 223:0) and the trailer of ``drop_tracker``
reach the four beam units as trains of seven 32-bit words, one train bus
each, so that no register set of 224 bits is loaded by all four units. A
``word_feed`` sends word 0 first, one word per cycle, starting two cycles
after its load strobe. The descriptor feed reads the ``cdc_word`` output,
which holds until the next descriptor. Its word 6 is read eight cycles
after the strobe, so the next strobe must come at least nine cycles later.
The crossing alone allows one seven clk_dp cycles later (two clk_dl cycles
for the acknowledge and two clk_dp cycles for the request), but the
sequencer sends one descriptor per cut-off answer, at least one ping
period apart. The output register of ``cdc_word`` takes a new word in
the cycle of its strobe and has no reset, so a clk_dl reset during the
train does not clear the words still to be sent. The descriptor feed sets
MIN_LOAD_GAP to 9, and every simulation stops with an error on a strobe
fewer than nine cycles after the last. Its count restarts at a reset of
the feed, because a reset of either side of the crossing clears both
sides and no word is loaded during it. The trailer feed keeps its own copy,
because the trailer words of ``drop_tracker`` change at the next release.
A load during a train starts the train again at word 0.

The train bus carries the fields below.

===========  =====  ==========================================================
Signal       Width  Contents
===========  =====  ==========================================================
word_valid   1      word present
word_index   3      word number k, 0 to 6
word         32     bits ``32k+31:32k`` of the header or trailer
===========  =====  ==========================================================

Each beam unit registers both buses in a copy of its own and writes the
words into LUT RAM: the header into one of two slots of 8 words, the
trailer into a RAM of 8 words. The unit follows the rules below.

* A train is taken only if words 0 to 6 arrive in seven consecutive
  cycles with their indices in order. A gap, a repeated index or any other
  word out of order ends the train in progress and discards it, and a new
  word 0 starts a new train. A train is therefore being written for at
  most seven cycles.
* A header train that is taken makes its descriptor pending from the cycle
  after word 6, and a word 0 withdraws a pending descriptor that has not
  been taken, which the new train then replaces. Words that arrive without
  their word 0, for example after a reset of the unit during a train, are
  not taken.
* The header slot that a train writes is never the slot of the running
  ping, whose words leave in ST_HEADER.
* A trailer train is taken when its word 0 matches the ping number of the
  running ping and no trailer has been taken for it. The trailer is
  present from the cycle after word 6. A trailer abort (specification
  section 9) is not started while a matched train is being written.

With the load strobe in cycle t, word k is on the train bus in cycle
t+2+k and in the unit's copy in cycle t+3+k. The descriptor is pending and
the trailer present from cycle t+10. An idle unit takes the pending
descriptor in the cycle in which it leaves ST_IDLE for ST_LOAD, three load
cycles and the wait for the window start before ST_HEADER. The take
copies the fields of the pending descriptor into the fields of the running
ping, and trailers are matched against the running ping number, so a
descriptor that becomes pending while a ping waits or runs changes neither
its window nor its trailer match. A take of the
pending descriptor and a word 0 in the same cycle give the take priority, and the new train writes
the slot that the take leaves. The window fields of the unit (ping number,
start, lengths) are captured from the header words and become valid with
the pending descriptor. The feeds are reset by rst_dp, and a descriptor
strobe comes only after the copies of rst_dp of the tracker and the units
have released, because the crossing's own clk_dp side is reset by a copy
of the same depth.

The train adds latency to the descriptor and the trailer inside the beam
unit (section 3). Only stream timing changes, the words of the beam stream
do not.

2.5 Beam stream (beam_unit to acorr, clk_dp to clk_est)
-------------------------------------------------------

Each beam has its own ``async_fifo`` of 36-bit words, 512 deep.

=========  ===================================================================
[35:34]    Payload [33:0]
=========  ===================================================================
0 sample   [33] clamp flag, [32] 0, [31:16] I, [15:0] Q
1 header   [31:0] header word, 7 words in order before the first sample
2 trailer  [31:0] trailer word, 7 words in order after the last sample
3          unused
=========  ===================================================================

The trailer words come from ``drop_tracker``, or from the beam unit itself
as the aborted trailer of a ping whose trailer never came. When the clk_dp
side is reset during a window the clk_est side sees its FIFO reset and
closes the ping with an aborted trailer. Both rules are in specification
section 9.

2.6 Records (acorr to result_writer)
------------------------------------

Each autocorrelator hands over whole 7-word records with a valid and ready
handshake, header and trailer included, in clk_est.

2.7 Result queue read side (clk_ctl)
------------------------------------

The queue is read by peeking. The committed read pointer moves only by the
count of words that the host received.

=================  =====  ====================================================
Signal             Width  Meaning
=================  =====  ====================================================
level              15     committed words available
peek_restart       1      load the peek pointer from the committed pointer
peek_valid         1      a word is available at the peek pointer
peek_data          32     that word
peek_next          1      advance the peek pointer
commit_valid       1      advance the committed pointer by commit_count
commit_count       15     words that fully left the pins
=================  =====  ====================================================

Words become available to the read side in whole records, when
``result_writer`` marks the last word of a record (*Clocks and resets*
section 2.5). The queue reads its RAM at the next peek pointer in every
cycle. After ``peek_next`` (taken only while ``peek_valid``) or
``peek_restart``, the next word shows in the following cycle. A restart in the same cycle as a
commit loads the new committed pointer. A ``commit_count`` larger than
``level`` is clamped to ``level``, and a commit past the peek pointer moves
the peek pointer with it. While ``queue_in_reset`` is high every request is
ignored and ``level`` and ``peek_valid`` read 0.

2.8 Register bus (host_port to reg_bank, clk_ctl)
-------------------------------------------------

One access at a time. ``bus_req`` is held until ``bus_ack``, which lasts
one cycle. ``host_port`` requests the first word of a read at once and the
later words of a burst ahead of the pins, into the prefetch FIFO, whose
words carry ``{bus_status, bus_counted, bus_rdata}`` (41 bits).

=================  =====  ====================================================
Signal             Width  Meaning
=================  =====  ====================================================
bus_req            1      access requested
bus_write          1      write
bus_addr           32     byte address
bus_wdata          32     write data
bus_ahead          1      a later word of a read burst, fetched before the
                          host has it. An error of this read is answered
                          but not logged
bus_error          8      0 for an access. Any other value makes the request
                          log-only: ``reg_bank`` touches nothing and logs
                          the value as the status of ``bus_addr``
bus_ack            1      access done
bus_rdata          32     read data, 0 after an error
bus_status         8      0 ok, 1 unmapped or misaligned, 2 refused (reset),
                          4 busy
bus_counted        1      with ``bus_ack``, the word was taken from the
                          queue's peek pointer and counts once its last
                          nibble has been sampled
=================  =====  ====================================================

``host_port`` logs the error of a word fetched ahead only when the count
of delivered words shows that the host has received that word, by a
log-only request with the status that the fetch returned. It logs an
unknown command the same way with status 0x01 and address 0. An error of a
word that was prefetched but never sent is therefore not counted.

2.9 Beam capture (est_top to reg_bank)
--------------------------------------

``capture_buffer`` sits in ``est_top`` and takes every word that an
autocorrelator pops from its beam stream (``stream_rd_en``,
``stream_rd_data``) and the synchronized in-reset flags of the streams.
Each beam has its own 512 x 32 RAM, written in clk_est and read in
clk_ctl. The clk_ctl side of the unit faces ``reg_bank`` as listed below.

=================  =====  ====================================================
Signal             Width  Meaning
=================  =====  ====================================================
capture_arm        1      one-cycle strobe, CONTROL written with bit 1 set
capture_done       1      STATUS bit 6, level
capture_ping       32     CAPTURE_PING, loaded with ``capture_done``
capture_commit     32     CAPTURE_COMMIT, loaded with ``capture_done``
capture_address    11     word address in the window, ``bus_addr[12:2]``
capture_data       32     the word at the address of the previous cycle
=================  =====  ====================================================

``reg_bank`` serves a capture read like a table read, in two cycles. An
arming carries a 16-bit tag to clk_est through ``cdc_word``, and clk_est
reports the tag of each capture that it completes through another
``cdc_word``. Only a report that carries the latest tag sets
``capture_done``.

Each beam counts, modulo 4, the pings whose first header word it has
popped (a header word after any other kind of word). A header word that
opens a ping for beam b starts the capture when no other beam's count is
one ahead of beam b's, that is when no beam has begun this ping, whatever
ping the other beams are still finishing. The beams that open the ping in
that cycle store it at once, and every other beam stores from its own
next opening header. The counts restart together at a clk_est reset and
at any stream reset, because the four streams are reset together. A
stream reset during a capture returns it to the armed state. After a
clk_est reset, which the clk_ctl side sees through a flop of clk_est and
``sync_bit``, an arming that has not been reported is sent again.

The ping number and commit count are taken from header words 0 and 1 of
beam 0 when beam 0 opens the captured ping, and the word count is the
write count of beam 0. They travel in the report word, 74 bits with the
tag, and clk_ctl loads ``capture_ping`` and ``capture_commit`` in the cycle
that sets ``capture_done``. ``reg_bank`` refuses reads of CAPTURE_PING and
CAPTURE_COMMIT while clk_est is in reset.

3 Rules for the clk_dp datapath
===============================

Every MULT18X18D on clk_dp is an instance of ``beam_mult``, which uses the
block's own input and output registers, so that no fabric route reaches
the multiplier array. Its product leaves two cycles after the operands are
presented. Datapath registers that are read only under a valid flag have
no reset, so that they pack into the multiplier and block RAM registers and
the reset copies of ``bf_resets`` drive fewer loads. Valid flags, counters
and state keep their asynchronous reset. Where several instances of one
unit register the same shared input, each copy is kept (``keep`` on its
process) so that Yosys does not merge them into one register that the
placer would have to put between the units.

A block RAM on clk_dp is read in every cycle rather than under a read
enable, because Yosys implements an enabled read with a hold multiplexer
behind the RAM. Its data go into a register with no logic in front: the
output register of the DP16KD in ``beam_ram``, the multiplier input
registers in ``demod``, or a fabric register in ``link_rx``.

The changes that brought the demodulator and the beam unit to these rules
kept every latency but those of the beam header and trailer inside the
beam unit. They are listed below.

===========  ==========================================  ======================  ========
Module       Change                                      Registers moved         Latency
===========  ==========================================  ======================  ========
demod        FIR I and Q products in ``beam_mult``       tap, history word and   0 cycles
                                                         product into the DSP
demod        calibration product in ``beam_mult``        operands and product    0 cycles
                                                         into the DSP
demod        history in two RAMs (``no_rw_check``), one  none                    0 cycles
             per half word, read in every cycle
beam_unit    header and trailer word selected by the     none                    0 cycles
             word count instead of shifted
beam_unit    header and trailer as 32-bit word trains    header and trailer      9 cycles
             into LUT RAM (section 2.4)                  words into LUT RAM      (descriptor),
                                                                                 8 cycles
                                                                                 (trailer)
beam_unit    shared inputs (element bus, timebase, word  none, kept from         0 cycles
             trains) in registers of its own             merging
link_rx      alignment RAM read in every cycle           none                    0 cycles
===========  ==========================================  ======================  ========

The history of ``demod`` is written and read in the same cycles, but never
at the same word: a job for output m reads pairs 2m-9 to 2m and the samples
that arrive during the job write pairs 2m+1 and 2m+2 (modulo 16). A
simulation assertion in ``demod`` checks this in every cycle after reset.
