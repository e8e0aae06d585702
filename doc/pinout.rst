.. ===========================================================================
.. pinout.rst  Pin and bank plan of the beamformer
.. ===========================================================================

=======================================
Janus DVL beamformer: pin and bank plan
=======================================

The beamformer is built for the LFE5U-85F, speed grade 8, in the CABGA554
package. Cards 0 to 3 connect on the left side of the die (banks 7 and 6)
and cards 4 to 7 on the right side (banks 2 and 3), the host port is on the
bottom in bank 4 and the 40 MHz oscillator on the top in bank 0. The
pinout is frozen from its first commit, because the board layout starts
from it. It is held in ``constraints/bf_top.lpf``, and the tables below are
generated from that file by ``flow/pin_table.py tables``.

1 Banks
=======

The use and supply of every bank of the package is listed below. Counts
are of ports, and an LVDS port occupies a pair.

====  ======  =====  =============  ==  ===  =====  =====
Bank  Side    VCCIO  Use            In  Out  Bidir  Unit
====  ======  =====  =============  ==  ===  =====  =====
0     top     3.3    oscillator     1   0    0      pins
1     top     -      unused         0   0    0      -
2     right   2.5    cards 4 and 5  6   3    0      pairs
3     right   2.5    cards 6 and 7  6   2    0      pairs
4     bottom  3.3    host port      2   1    4      pins
6     left    2.5    cards 2 and 3  6   2    0      pairs
7     left    2.5    cards 0 and 1  6   3    0      pairs
8     bottom  3.3    configuration  0   0    0      -
====  ======  =====  =============  ==  ===  =====  =====

The 2.5 V banks carry only LVDS. True LVDS outputs exist only on the A/B
pairs of the left and right banks and need VCCIO at 2.5 V, while inputs
can use the A/B and the C/D pairs. Each side has 20 bonded A/B pairs and
20 bonded C/D pairs. It uses 7 A/B pairs (two card clocks and five outputs)
and 10 C/D pairs (two card clocks and eight data lanes). Bank 1 carries no
signal. Bank 8 holds only the configuration pins.

2 Pins
======

2.1 Pin table
-------------

Every port of ``bf_top`` is listed below with its pin. Only the P pin of an
LVDS pair is a port, and nextpnr places the N pin.

===============  ======  ====  =====  ====  =====  ========  ===========  ======  =========
Port             Dir     Pin   N pin  Bank  VCCIO  Standard  Termination  Pair    Note
===============  ======  ====  =====  ====  =====  ========  ===========  ======  =========
osc_40m          input   A12          0     3.3    LVCMOS33               single  PCLKT0_0
card_clk_p[0]    input   K4    L4     7     2.5    LVDS      100 ohm      A/B     PCLKT7_1
card_clk_p[1]    input   N6    N5     7     2.5    LVDS      100 ohm      C/D     PCLKT7_0
card_clk_p[2]    input   H3    J3     6     2.5    LVDS      100 ohm      A/B     PCLKT6_1
card_clk_p[3]    input   H2    H1     6     2.5    LVDS      100 ohm      C/D     PCLKT6_0
card_clk_p[4]    input   K23   L23    2     2.5    LVDS      100 ohm      A/B     PCLKT2_1
card_clk_p[5]    input   N21   N22    2     2.5    LVDS      100 ohm      C/D     PCLKT2_0
card_clk_p[6]    input   H24   J24    3     2.5    LVDS      100 ohm      A/B     PCLKT3_1
card_clk_p[7]    input   H25   H26    3     2.5    LVDS      100 ohm      C/D     PCLKT3_0
card_data_p[0]   input   M6    M4     7     2.5    LVDS      100 ohm      C/D
card_data_p[1]   input   H4    L5     7     2.5    LVDS      100 ohm      C/D
card_data_p[2]   input   H5    H6     7     2.5    LVDS      100 ohm      C/D
card_data_p[3]   input   E4    F3     7     2.5    LVDS      100 ohm      C/D
card_data_p[4]   input   K3    L3     6     2.5    LVDS      100 ohm      C/D
card_data_p[5]   input   K1    L1     6     2.5    LVDS      100 ohm      C/D
card_data_p[6]   input   N3    M3     6     2.5    LVDS      100 ohm      C/D
card_data_p[7]   input   P6    N4     6     2.5    LVDS      100 ohm      C/D
card_data_p[8]   input   M21   M23    2     2.5    LVDS      100 ohm      C/D
card_data_p[9]   input   H23   L22    2     2.5    LVDS      100 ohm      C/D
card_data_p[10]  input   H22   H21    2     2.5    LVDS      100 ohm      C/D
card_data_p[11]  input   E23   F24    2     2.5    LVDS      100 ohm      C/D
card_data_p[12]  input   K24   L24    3     2.5    LVDS      100 ohm      C/D
card_data_p[13]  input   K26   L26    3     2.5    LVDS      100 ohm      C/D
card_data_p[14]  input   N24   M24    3     2.5    LVDS      100 ohm      C/D
card_data_p[15]  input   P21   N23    3     2.5    LVDS      100 ohm      C/D
card_dl_p[0]     output  K5    J4     7     2.5    LVDS                   A/B
card_dl_p[1]     output  J6    K6     7     2.5    LVDS                   A/B
card_dl_p[2]     output  K2    J1     6     2.5    LVDS                   A/B
card_dl_p[3]     output  L2    M1     6     2.5    LVDS                   A/B
card_dl_p[4]     output  K22   J23    2     2.5    LVDS                   A/B
card_dl_p[5]     output  J21   K21    2     2.5    LVDS                   A/B
card_dl_p[6]     output  K25   J26    3     2.5    LVDS                   A/B
card_dl_p[7]     output  L25   M26    3     2.5    LVDS                   A/B
dl_clk_p[0]      output  F5    F4     7     2.5    LVDS                   A/B
dl_clk_p[1]      output  F22   F23    2     2.5    LVDS                   A/B
qspi_sck         input   AB25         4     3.3    LVCMOS33               single
qspi_cs_n        input   AA25         4     3.3    LVCMOS33               single  pull-up
qspi_io[0]       inout   AE25         4     3.3    LVCMOS33               single  fast slew
qspi_io[1]       inout   AD25         4     3.3    LVCMOS33               single  fast slew
qspi_io[2]       inout   AF25         4     3.3    LVCMOS33               single  fast slew
qspi_io[3]       inout   AE26         4     3.3    LVCMOS33               single  fast slew
irq_n            output  AB24         4     3.3    LVCMOS33               single
===============  ======  ====  =====  ====  =====  ========  ===========  ======  =========

2.2 Assignment rules
--------------------

The pins follow the rules below, and ``flow/pin_table.py check`` fails on
any pin that breaks one of them.

* The forwarded clock of each card enters on a dedicated PCLKT input pair,
  whose true pin reaches the primary clock network on dedicated wires. Its
  insertion delay therefore does not depend on placement and routing.
* The two data lanes of a card are on C/D pairs in the same bank as its
  clock, near it, and never on a PCLKT pair.
* The four downlinks and the forwarded 48 MHz clock of a side are on A/B
  pairs of that side, because only those have a true LVDS output driver.
  Downlink k is on the side of card k, ``dl_clk_p[0]`` is on the left and
  ``dl_clk_p[1]`` on the right.
* Every LVDS input has the on-chip 100 ohm differential termination
  (``DIFFRESISTOR=100``, which nextpnr writes into the PIO configuration).
  The outputs have none, because the card terminates them.
* The host port uses LVCMOS33 in bank 4. CS_N has a pull-up so that the
  front end stays cleared when no host drives it, and the four data lines
  have the fast slew rate for the read budget.
* The oscillator is on PCLKT0_0 (A12), LVCMOS33. This pin has dedicated
  wires both into the reference input of the upper left PLL (EHXPLL_UL)
  and into the primary clock network, which clk_ctl uses. The GPLL input
  of bank 0 (A2) reaches the PLL as well but has no dedicated wire into the
  primary network, so it is not used.

2.3 PLL site
------------

nextpnr places a PLL at the site nearest to the pin that drives its
reference. For A12 that is the upper right PLL, which has no dedicated wire
from A12. ``rtl/top/bf_clocks.sv`` therefore fixes the PLL at EHXPLL_UL.
The routed design is checked for the dedicated path from the pin to the
PLL reference input. ``bf_clocks`` also puts the oscillator and each PLL
output through a DCCA of its own, so that the PLL reference stays on the
pad net and the global of clk_ctl carries clock loads only (*Clocks and
resets* section 1.3).

3 Floorplan
===========

The floorplan keeps each card front beside its banks and gives each beam
unit one multiplier row and the block RAM row next to it, so that no clk_dp
path of a unit spans more than a third of the die height. It is applied
by ``flow/floorplan.py`` through the ``--pre-place`` hook of nextpnr. Only
the block RAMs (DP16KD) and multipliers (MULT18X18D) are held in regions.
The logic follows them during placement, because holding logic cells as
well left carry chains that the packer had renamed without a legal site,
and HeAP did not finish its first iteration with the logic of the beams in
regions.

The full device is placed by the static (electrostatic) placer of nextpnr.
HeAP placed the logic of beams 1 and 3 up to 35 columns from their block
RAMs and multipliers, because the autocorrelators, the queue and the host
registers filled the right half of the centre, and the router's overuse
doubled along those paths. The static placer keeps the logic of every beam
beside its macros. The result queue, the capture buffer and the host
register bank hold their block RAMs in a readout region at the bottom
right, between the centre and the QSPI pins, so that none of them lands on
rows 10, 22 or 34 among the beams. The region shares 7 block RAM sites of
row 46 (x 78 to 91) with beam 3, 24 sites with the right-side cards and 8
sites of rows 70 and 82 (x 78 to 84) with the centre alone, and 9 of its 48
sites lie in no other box. The placed designs of release 1.2 put 6 of its 38 block RAMs on row
46, three or four of them at x 92 or less, beside the 7 of beam 3.

A region alone does not keep its block RAMs in. The static placer's
legaliser places a held cell only inside its box, but the annealing
refinement that follows swaps two cells and checks the region of the cell
it moves and not that of the cell it displaces, and its constraint cost
counts relative placement only (as the nextpnr source reads). Where two
boxes overlap, a card's block RAM that moved onto a shared site could
therefore push a readout block RAM to the card's old site, outside the
readout box. The readout box has 48 block RAM sites, of which only 9 lie
in no other box, against its 38 held block RAMs. In the placed designs of
release 1.2 the cells of other boxes took 10 of the 48 on seeds 1, 2 and
4, which left none spare, and 11 on seed 3, which left one block RAM of
the queue at x 114. On the release 1.3 netlist the same floorplan left two
cells of beam 3 outside its box on seed 2 (``runs/full_device``, round
13).

Every block RAM and multiplier is therefore bound to a site before
placement. ``flow/macro_sites.txt`` gives the site of each of the 108
block RAMs and 82 multipliers, and the floorplan script sets it as the
cell's ``BEL`` attribute, which both placers bind at user strength and
never move. The table is generated by ``flow/macro_sites.py`` from a
placed design and refused when a held cell of that design lies outside its
box. The floorplan script refuses a table that puts a held cell outside
its box, omits a cell of the design or names one that is not in it. The
current table is that of the committed seed of release 1.2, whose held
cells all lay in their boxes and which met clk_dp with the most margin of
the four seeds. On the release 1.4 netlist the four bound seeds reach
129.68 to 146.67 MHz. Binding was the only one of the floorplans tried in
round 13 under which all four seeds were placed and routed, because the
annealing of one unbound seed made no progress for 41 minutes.

The regions are kept, so that the boxes still say where each group
belongs, and ``flow/region_check.py`` checks every placed design against
both the boxes and the sites. ``make seeds`` and ``make full`` fail a seed
with a held cell outside its box or a bound cell off its site. For a run
with ``MACRO_SITES=none``, which leaves the macros to the placer,
``flow/region_repair.py`` runs between placement and routing and moves
each held cell that lies outside its box to a free site of its box, or
swaps it with a cell that may take its place. A netlist whose block RAM or
multiplier names change needs a new table, written from such a run.

The LFE5U-85F has block RAM rows at y = 22, 46, 70 and 82 and multiplier
rows at y = 10, 34 and 58, each with 52 sites. The regions, given as
x1, y1, x2, y2 in nextpnr's grid, and their sites against the blocks
that each holds are listed below. The four regions of one side overlap,
and the 16 block RAMs and 12 multipliers of the four cards of a side take
their sites from a common pool of 48 and 36. Beams 0 and 1 take
multiplier row 10 and block RAM row 22, beams 2 and 3 multiplier row 34
and block RAM row 46, which leaves row 58 to 12 demodulator multipliers
and the 8 of the autocorrelators. The generator's two multipliers lie on
rows 10 and 34 and its two block RAMs on rows 22 and 46, on sites that the
beams leave free.

=======  ================  ===================  ========  =========  ==========  ===========
Region   Box               Blocks held          EBR used  EBR sites  MULT used   MULT sites
=======  ================  ===================  ========  =========  ==========  ===========
card0    1, 26, 30, 58     card 0 link, front   4         12         3           24
card1    1, 10, 30, 46     card 1 link, front   4         24         3           24
card2    1, 36, 30, 68     card 2 link, front   4         12         3           12
card3    1, 46, 30, 82     card 3 link, front   4         36         3           12
card4    96, 26, 125, 58   card 4 link, front   4         12         3           24
card5    96, 10, 125, 46   card 5 link, front   4         24         3           24
card6    96, 36, 125, 68   card 6 link, front   4         12         3           12
card7    96, 46, 125, 82   card 7 link, front   4         36         3           12
beam0    31, 1, 62, 30     beam unit 0          7         15         12          15
beam1    63, 1, 92, 30     beam unit 1          7         12         12          13
beam2    31, 31, 62, 52    beam unit 2          7         15         12          15
beam3    63, 31, 92, 52    beam unit 3          7         12         12          13
centre   39, 1, 86, 94     generator            2         80         2           60
readout  76, 44, 112, 94   queue, capture,      38        48         0           16
                           host registers
=======  ================  ===================  ========  =========  ==========  ===========

The autocorrelators (8 block RAMs and 8 multipliers) are not held in a
region, and none of them is on a clk_dp path. The site table binds them
where the placement it was written from put them, on sites that the beams
and the readout leave free, near their clk_est logic. The
reasons for each region and the runs that showed them are in
``runs/full_device/``.

4 Verification
==============

The pinout is checked at three levels. ``flow/pin_table.py check`` applies
the rules of section 2.2 to the constraint file and the device database of
Project Trellis, and ``flow/pin_table.py doc`` checks that the tables of
this document match the constraint file. Both run in the CI pack target,
together with the port check of ``flow/pack_check.py``. ``make
pinout-check`` places and routes ``bf_io_check``, a top with exactly the
ports of ``bf_top`` and the real I/O cells behind them, and checks in the
routed design and its bitstream configuration that every port sits on its
pin with its I/O standard and termination, and that every card clock and
the oscillator use only dedicated wires. The record of that run is in
``runs/pinout/``.
