.. ---------------------------------------------------------------
.. plan.rst  Kington-PEU design plan, floorplan and clocking
.. ---------------------------------------------------------------

==============================
Kington-PEU design plan
==============================

1 Design
========

Kington-PEU is the column predicate and LIKE evaluator that sits behind one flash
decompressor of the storage search offload chip. It takes dictionary-coded column
data, evaluates a predicate or a SQL LIKE pattern on every value, and writes one
result bit per row into a row-group bitmap. Eight lanes each take one code per
cycle of the 1.06 GHz core clock, so the block evaluates 8 values per cycle, or
8.48 G values/s. The ports, messages, registers and rules of operation are given in
the interface specification. This document gives the structure, the sizes and
margins, the floorplan, clocking and power, and the timing budgets.

The technology is ASAP7 with the restricted cell list of the cell-list document.
Sign-off is at SS (0.63 V, 100 C) for setup with 5% on-chip variation, and at SS
and FF for hold.

2 Levels and sizes
==================

The design has two levels. The partition is hardened once and placed eight times.
The table gives the planned size of each level and the count of the first
synthesis on the restricted libraries at 943 ps.

.. table:: Levels

   ==========  ============  ===========================  ========  ==========  ==========
   Level       Module        Instances                    Planned   First       Flops
                                                          cells     synthesis
   ==========  ============  ===========================  ========  ==========  ==========
   top         ``peu``       1                            15,000    19,999      9,671
   partition   ``peu_lane``  ``u_lane0`` to ``u_lane7``   24,000    16,087      3,395
   ==========  ============  ===========================  ========  ==========  ==========

``PATTERN_CHARS`` sets the number of pattern characters, and with them the
comparator triangle. It may lie between 24 and 32, and is chosen as the value whose
lane count comes nearest 24,000 cells. At the largest value, 32, the lane has
16,087 cells, so ``PATTERN_CHARS`` is 32 and the planned lane size is corrected to
about 16,000 cells at synthesis. The top is a third over its estimate. Its
gearboxes hold 6,848 of its flops, two stream beats and one prior beat per lane,
which the source order of the interface specification, section 9, needs. ASAP7's
flops have only an inverted output, so every flop output that logic reads adds an
inverter. Both levels stay below the specification's ceilings of 48,000 and 30,000
cells.

3 Clocks, resets and modes
==========================

The core clock ``clk`` has a period of 943 ps in functional mode and 10 ns in scan
shift and scan capture. The register-port clock ``reg_clk`` has a period of 10 ns and is asynchronous
to ``clk``. Both carry 28 ps of setup and 8 ps of hold uncertainty. ``peu_lane`` has
``clk`` alone.

``rst_n`` and ``reg_rst_n`` each pass a two-flop synchronizer in their own domain.
No flop has an asynchronous reset, because ASAP7 has no scan flop with one, so each
reset acts synchronously after its synchronizer. The synchronized core reset is
registered once more beside each unit and lane, so that it is timed like data, and
a lane's ``rst_n`` is a synchronous input. With ``test_mode`` at 1 the synchronized
resets follow the pins directly, so that a tester controls them, and in scan capture
the tester drives both pins in step with their clocks (section 9.2).

The register port crosses between the clocks through a four-phase handshake. The
front end on ``reg_clk`` holds the request and raises a request to the core through
a two-flop synchronizer. The core performs the access and answers through another.
Address, write flag and data are held while the request is open, so they cross as
qualified data. The core also follows the port's request through a synchronizer of
its own, so that a request is performed exactly once across a reset of the front
end (interface specification, section 10).

4 Lane pipeline
===============

A lane takes one code per cycle. Its bit is held in the bitmap word register LAT = 9
cycles after the unpacker takes the code, within the specification's bound of 11.
An assertion in ``peu_lane`` checks LAT on every code in every bench run. The stages
are listed below.

.. table:: Lane pipeline

   =======  ===========  =====================================================================
   Cycle    Stage        Work
   =======  ===========  =====================================================================
   0        unpack       next code of 1 to 9 bits from a 128-bit bit buffer at the bit pointer
   1        address      dictionary address and bank enable into the two macros of one bank
   2        read         macro read, bank mux, 256-bit value register
   3        compare      496 byte comparators of value byte i and character j, i >= j
   4, 5     diagonal     AND along each of 31 diagonals for each of four segments
   6, 7     reduction    greedy search of segments in order, prefix and suffix anchors
   8        combine      AND or OR with the prior bit into the bitmap word register
   =======  ===========  =====================================================================

The comparator array follows the pattern-stationary array of "Design and
Implementation of FPGA-based Systolic Array for LZ Data Compression", Section III.B
(Design-P), with the match flags of the dependence graph in Section II combined
along diagonals, unrolled so that the whole value meets the pattern in one cycle.
The pattern stays in registers for a query. Segment k can only start at a value
offset at or above the index of its first character, so only value byte i and
character j with i >= j can decide a result. The triangle has 31 x 32 / 2 = 496
comparators on 31 diagonals. The diagonal stages give 4 x 31 segment matches, and
the reduction takes each segment at its earliest diagonal at or after the previous
one's by four chained prefix-OR trees of 31 bits.

Each row carries its query's set bit. The fields that stages 4 to 8 use (segment
members, anchors, negate, operation, prior source) are held in two sets, so the last
rows of one query and the first rows of the next are evaluated under their own
programs in the same cycles. The pattern registers load from the program shadow as
a new query's first row enters the compare stage.

5 Memories
==========

All 56 macros are in the lanes, behind wrappers, seven per lane. They are ASAP7
fakeram macros with one typical timing view, so every figure on a macro path is an
estimate and carries a 10% derate. They have one port and no write mask, and their
output is undefined in a cycle after one without chip enable, so every read is
registered.

.. table:: Macros of one lane

   ===================  ======  ===============================================  ==============
   Macro                Count   Use                                              Size (um)
   ===================  ======  ===============================================  ==============
   fakeram_256x128      4       dictionary, bank = code bit 8, half = value      16.72 x 84.0
                                bits 127:0 or 255:128
   fakeram_256x64       2       bitmap banks A and B, 256 words of 64 rows       16.72 x 42.0
   fakeram_256x64       1       32 pattern programs of 8 words                   16.72 x 42.0
   ===================  ======  ===============================================  ==============

6 Top units
===========

Ingress registers each beat at the south edge of the band and steers it to its lane's
gearbox against a credit, so ``in_ready`` comes from a register and does not depend
on ``in_lane``. Each gearbox keeps a stream queue of two beats and a prior queue of
one, and passes 64-bit words to its lane, stream first. Two stream beats cover a
burst of two, which the source order allows while the lane still works on the
previous beat. Query dispatch holds one descriptor per lane and forwards it as soon
as it is pushed. The result merger takes bitmap words from a one-word slice beside
each lane, round robin, and registers them to ``out_*``. The register front end runs
on ``reg_clk``, and the register file, counters and status on ``clk``.

7 Floorplan
===========

7.1 Lane outline
----------------

The lane's height is set by its tallest macro and the strip along its pin edge. A
256x128 macro is 84.0 um tall, and the north strip must be at least 14 um for the
input registers, unpacker, program registers and combiner. The core is 364 rows of
0.27 um (98.28 um), which leaves a strip of 14.28 um. Core margins of 2.16 um keep the
macros' M4 pins on the M4 tracks, so the die is 102.6 um tall.

The width follows from the first synthesis of the lane, which gave 16,087 cells
with 3,395 registers. Counted at their row footprints, with every flop at the size
of the scan flop that replaces it, the cells take 2,317 um2. The seven macros take
7,725 um2. Standard cells fill 46% of the core less the macros when

   W = (2,317 / 0.46 + 7,725) / 98.28 = 129.9 um

of core width, or 131.6 um of die. The die is 132.624 um wide, the next width that
also holds the macro columns of section 2 on the site grid, which gives 45.1% at the
floorplan. The lane came out at two thirds of the planned 24,000 cells, so the first
figure of 150 x 100 um is replaced by 132.6 x 102.6 um.

7.2 Lane macros
---------------

Every macro stands on the south core edge, unrotated, with its pin edge facing the
logic that it serves. The two macros of a value half face each other across a column
that holds that half's bank mux and value register. The comparator array lies between
the two halves, and value bits reach it over the macros on M5 and M6. The program
store and the two bitmap banks face each other across the combiner column at the east
end, and the banks stand one on the other, four M4 tracks (0.192 um) apart. Abutted,
the lower bank's edge left the upper bank's first read pin too little room for its
via. The gap keeps the upper bank's pins on the M4 tracks and leaves a north strip
of 14.09 um.

The table gives the arrangement from west to east, with x at the macro's west edge.

==================  ===========  ==========  ==========================================
Macro or column     Orientation  x (um)      Width (um)
==================  ===========  ==========  ==========================================
``u_dict_b0_lo``    MY           0.864       16.72, pins east
bank column, low    \-           17.584      7.58
``u_dict_b1_lo``    R0           25.164      16.72, pins west
comparator array    \-           41.884      8.34
``u_dict_b0_hi``    MY           50.220      16.72, pins east
bank column, high   \-           66.940      7.60
``u_dict_b1_hi``    R0           74.540      16.72, pins west, back to back with
                                             the program store
``u_program``       MY           91.260      16.72, 42 um tall, pins east
combiner column     \-           107.980     7.04
``u_bank_a``,       R0           115.020     16.72, stacked, 42 um each, pins west
``u_bank_b``
==================  ===========  ==========  ==========================================

Rows stop 1.08 um short of every macro, which is the keep-out for standard cells. The
rows of the three columns are under 14 um wide, so each row piece ends in a tap cell
on both sides, within the kit's tap distance.

7.3 Lane pins and power
-----------------------

All 226 signal pins are on the north edge on M5, spread evenly 11 tracks (0.528 um)
apart between 6.9 um and 125.7 um. The order from west to east matches the gearbox,
dispatch and merger slice of the lane in the top's band, as the table shows. Buses
run from bit 0.

==============  ==========================================================================
Group           Ports, west to east
==============  ==========================================================================
test            ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``, ``clk``
word            ``word_valid``, ``word_ready``, ``word_type``, ``word_last``, ``word_data``
query           ``query_valid``, ``query_ready``, ``query_width``, ``query_slot``,
                ``query_op``, ``query_prior_bank``, ``query_prior_value``,
                ``query_rows``, ``query_groups``, ``query_first``
map             ``map_valid``, ``map_ready``, ``map_last``, ``map_group``, ``map_data``
==============  ==========================================================================

The grid has M1 rails along the rows, repeated on M2 to land the via stacks, M5 straps
0.12 um wide at a 5.4 um pitch between the macros and over them, tied to the macros'
M4 supply bars, and M6 straps 0.288 um wide at a 5.4 um pitch. The M6 straps are the
lane's supply pins. Signals route on M2 to M6.

7.4 Scan
--------

After the floorplan every flop is replaced by the muxed-D scan flop of the same drive
and threshold. The kit's scan flop gives QN inverted from SI, so a chain inverts once
per flop, and the scan shift simulation must count that. After a first placement the
flops are cut into four horizontal bands of equal count. Each chain starts at the
band's west end, runs east along its upper half and comes back west along the lower
half, so both ends lie near the scan ports. The 3,395 flops give chains of 849, 849,
849 and 848. The order is written to ``build/peu_lane/place/scan_chains.txt``.
Spare flip-flops (section 7.6) are inserted after the chains are stitched, are plain
flip-flops without a scan input, and join no chain.

7.5 Top outline
---------------

This section derives release 1.0's outline, 578.61 x 260.28 um (2.22 to 1), which its
tag builds. Release 1.1 adds a west column and lowers the band to meet the aspect;
sections 7.8 and 7.9 give that outline and its layout. The lanes stand in two rows of
four around the band. The lower row is R0 and the upper row MX, so every lane's pin
edge faces the band. Channels between neighbours are
12.0 um, and the lanes sit 6.048 um and 4.32 um inside the die edges, on the tracks of
their M5 pins. With the lanes fixed, the die is 578.61 um wide, and its height is
213.84 um plus the band. The specification's outline of about 2.5 to 1 would need a
die 231.4 um high, a band of 17.6 um. The band's height is derived here from what it
holds.

Cells. The top's standard cells and taps take 6,375 um2 (top-finish-9), of which
the gearboxes, dispatch and merge slices are about 5,000 um2 with their logic. The
band's rows lose 1.08 um to the lanes' halo at either edge and are 566.5 um long.
At 60% utilization, which the lane and the top both routed at, the cells need
6,375 / (0.60 x 566.5) = 18.8 um of rows, a band of 20.9 um. At the 50% of the
top's placement density they need 22.5 um of rows, a band of 24.7 um.

Horizontal tracks. The lanes block M1 to M6, so every east-west route of the top runs
inside the band, on M2, M4 and M6 (27.8, 20.8 and 15.6 tracks per um). The 256-bit
beat reaches all eight gearboxes from the ingress registers, the merge slices' words
converge on the merger above the egress pins, and the register port's 80 wires run
from the west edge. On top-finish-9 the routed wires crossing a vertical cut of the
band number up to 859 (at x = 190 um: 283 on M2, 349 on M4, 259 on M6). M2 carries
the cells' pins and rails, so about a quarter of its tracks and half of those of M4
and M6 serve long routes, 25 tracks per um of rows in all. At that share the routes
need 34 um of rows. The router found room for them in 28 um (top-band-3), so the
routes ask for a band of 30 um or more, against 21 to 25 um for the cells. The
tracks, not the cells, set the band.

Three bands below 46.44 um were laid out and judged at global route and after
extraction (top-band-1 to top-band-3 in the table of runs, and the run record
Top outline). A band of 24.84 um (2.42 to 1), from the cell area, overflowed at
the east edge of the ingress control region, and with that region kept to 30 um it
routed, but the clock tree grew by about 100 ps and dispatch paths missed setup by
267 ps on global routes. A band of 30.24 um (2.37 to 1) routed and met setup on its
register paths, but missed the input budget of ``in_data`` by 4.5 ps and hold at FF
by a margin of 4.7 ps, below the 8 ps kept at the top. The band therefore stays at
46.44 um, the die is 578.61 x 260.28 um, 2.2 to 1, and the aspect remains an open
item of the specification. A lower band needs the beat's distribution and the port
budgets reworked with the clock tree, which is more than the outline goal asks for.
Release 1.1 tried a column of top logic along the west edge with the lower band
(section 7.8); it did not meet its bars, and this outline stands.

Rows exist only in the band. Each lane's gearbox, dispatch and merge slice is held
to a strip 11.34 um deep along the band edge that faces the lane, across the lane's
width, and the middle of the band holds ingress, the register file and the common
merger. The ingress registers other than the beat data are held in a region 30 um wide
at the west end of the band's middle, above ``in_valid``, ``in_ready`` and the tags,
since ``in_valid`` reaches ``in_ready`` and every lane's write enables through logic.

The top's pins are placed as the table shows. Ingress and egress wires cross the lower
row on M7, which the lanes leave free, and M7 tracks under the M9 supply straps are
skipped, since they carry the via stacks onto the lanes' supply pins.

=====================  =======  ======  =========================================
Ports                  Edge     Layer   Span
=====================  =======  ======  =========================================
ingress, ``in_*``      south    M7      over ``u_lane0`` and ``u_lane1``, 11.7 to
                                        277.6 um, in the order ``in_valid``,
                                        ``in_ready``, ``in_lane``, ``in_type``,
                                        ``in_last``, ``in_data``
egress, ``out_*``      south    M7      over ``u_lane2`` and ``u_lane3``, 300.9 to
                                        566.9 um, in the order ``out_valid``,
                                        ``out_ready``, ``out_lane``, ``out_group``,
                                        ``out_last``, ``out_data``
clocks, resets,        west     M4      inside the band, 110.9 to 149.3 um, south to
register port, test                     north ``clk``, ``rst_n``, ``reg_clk``,
                                        ``reg_rst_n``, ``reg_*``, ``test_mode``,
                                        ``scan_en``, ``scan_in``, ``scan_out``
=====================  =======  ======  =========================================

The pin spans are those of the final layouts (top-finish-8 and top-finish-9), where the M7 tracks
under the reworked M9 straps of section 8.2 are skipped.

The top's grid has M1 and M2 rails in the band, M5 straps over them, M8 straps in the
band and over the lane rows, and M9 straps 2.0 um wide over the whole die. M5 meets
M8, and the lanes' M6 pins meet M9, through via stacks on the layers between. Section
8 gives the straps, their pitches and the stacks. Signals route on M2 to M7.

The top's ``clk`` flops are cut into eight horizontal stripes of equal count, the lower
four for the lower lanes. Top chain k (0 to 7) starts at the west end of its stripe
with a top flop, runs east along the stripe's lower half to lane k's scan pins, takes
in a lockup latch clocked by ``clk`` and the lane's four chains in order, goes on to
the stripe's east end and comes back west along its upper half. Both ends of each
chain stand near the scan ports, which keep half a period each way in functional
mode, and the long runs to and from the lanes are paths between registers. Chain 8
holds the ``reg_clk`` flops and does not end on the first stage of a synchronizer.

7.6 Placement
-------------

Placement is timing driven at SS with the functional constraints, followed by repair
of slew, load and fanout and by legal placement. The figures below are from the first
synthesis, with ideal clocks and parasitics estimated from placement, and the macros
by their typical view with its derate, so they are estimates.

The table gives the placed figures of both levels.

=============================  ==============  ==============
Figure                         Lane            Top
=============================  ==============  ==============
cells over core less macros    48.8%           band 18%
setup WNS / TNS, functional    +29.7 / 0 ps    +1.3 / 0 ps
hold WNS, functional           +21.0 ps        +29.2 ps
global route overflow          0               0
die above full route capacity  6.8%            0.4%
=============================  ==============  ==============

The top is timed without a timing view of the lane, so paths into and out of the lanes
are unconstrained and its constraint report is kept but not enforced. The lane's
placement adds about 4 points of utilization over the floorplan, mostly the scan
enable tree and repair buffers. The most crowded spots are at the dictionary macros'
pin edges and in the comparator array.

Wide selects. A logic net with many loads in one slice, such as a gearbox's word
select into its 64 ``word_data`` registers, is driven by a designed tree rather than
left to repair, which strings small buffers one behind the other. After timing-driven
placement every logic net of 24 loads or more gets one BUFx4f for each group of 16
loads, placed at the group's centre, and its nets are kept from later repair, which
may still resize the buffers. A select that placement has already buffered is not reached, and the gearboxes'
word selects are of that kind. Taking placement's buffers out as well made those selects
fast but moved hold padding onto the same ``word_data`` pins and cost more setup than it
gave (top-finish-11 in the run record Top setup margin), so the word select keeps its
repair buffers. Registering the select, or deciding it a cycle early from the lane's
credit state, would part the setup and hold paths; that is an RTL change and is left
open.

Spare cells. From release 1.2 both levels carry groups of spare cells for a fix in
metal alone, each of two inverters, a buffer, two NAND2, two NOR2, an AOI22, an OAI22,
an XOR2, a D flip-flop without set or reset, a tie-low and a tie-high. The place
stage inserts them after the placement with the scan chains, where the function's
legalized cells show the logic regions (at the top after design repair), so that every function cell is within 20 um
of a group, against the limit of 30 um. A group never stands in a channel between
lanes, which has no rows. The groups are fixed, their gates are kept from repair,
every input is tied low, and the flip-flop's clock pin is a sink of the clock tree.
The lane carries 22 groups (286 cells) and the top 45 (585 cells), which add about
1% to each level's cell area. The layout description, section 8, gives the details.

7.7 Checks
----------

``make check-floorplan`` holds each placed DEF to these settings and to the
specification's routing layers: the outline, utilization, macro keep-outs, macros on
the south edge, the north strip, macro orientation and facing pin edges, pin edges,
layers and order, the lane rows and channels, the band slices, the scan chains traced
through the netlist, and the routing layers. It is seen to fail on two altered copies
of the lane, one with a dictionary macro turned by 90 degrees and one with its first
chain cut.

For the top the check also holds the outline to the specification's aspect of 2.45 to
2.55 and to the die-area goal, the band's height against the settings, the lanes' M5
pins to the top's tracks, and a west column where the settings give one (with none,
the lanes must start at the core's west edge). A failing item whose name stands as a
key in ``tb/pending`` is reported as OPEN and does not fail the check; release 1.0's
layout, at 2.22 to 1, carried its aspect there as ``top_aspect``, and release 1.1's
passes with no open item. The check holds the registers named by ``middle_registers``
in their box at the band's middle (section 7.9). It is seen to fail on a copy of the
placed top with the outline of 578.61 x 260.28 um and no open list, and on a copy with
one register of the push bus moved into the west column.

7.8 Release 1.1 attempt
-----------------------

The change plan of release 1.1 (Kington-PEU release 1.1: top outline at 2.5 to 1)
widens the die by a column of top logic along the west edge and lowers the band, so
that the outline meets the aspect. The attempt was laid out and judged at sign-off; it
did not meet its bars, and the second approach (section 7.9) made release 1.1. This
section keeps the first approach's derivation and its outcome. The runs are in the run record "Top
outline 2.52 to 1", and the scripts in the history (commit 6dd1c52 for top-column-14,
76b3a2e for top-column-16).

Outline. With a column C wide and a band B high the die is W = 2 x 6.048 + C + 566.514
= 578.61 + C um wide and H = 2 x 4.32 + 2 x 102.6 + B = 213.84 + B um high, where
566.514 um is the span of four lanes and three channels rounded up to whole sites. C is
a whole number of 0.048 um M5 pitches, which keeps the lanes' M5 pins on the top's
tracks, and B a whole number of 0.27 um rows. With B = 30.24 um (112 rows, the band of
top-band-3, which routed clean), columns of 19.39 to 38.40 um meet an aspect of 2.45 to
2.55 and the die-area goal. The first pair, C = 35.712 um, gave a die of
614.322 x 244.08 um, 2.52 to 1 and 149,944 um2.

Column. The column held the register front end and its synchronizers, the register
file, counters and status, the two reset synchronizers, the reset selects and the
register file's reset stage. The reset pipeline stages of the lanes, ingress and merger
stayed beside their units in the band (Plan review findings, R21). Only registers and
clock gates keep their module names in the netlist, so a gate joined the column when at
least half of the cells it met on nets of at most 12 loads were members, in up to eight
passes: 2,019 cells in all. With the named cells alone the placer walled the other
gates up at the band's west end and global routing overflowed (top-column-1).

Band. The band's height is set by its east-west tracks, not its cells (section 7.5). In
the 30.24 um band the ingress control region had to be 6.48 um high, since at 12.96 um
it and the two slices fenced the whole band height at its west end and repair then
buffered 17,419 nets (top-column-2); the 256 beat registers stood in a strip of six rows
over their pins, since left free they drifted up to 68 um east and ``in_data`` missed
its budget by 84 ps (top-column-3).

Timing. The gearboxes' word selects were held from the placer's buffering until their
select trees were built, and the D nets of the ``word_data`` and credit registers were
kept from repair, so that no hold buffer stood on the pins where a late select arrives
(Plan review findings, R19). Registers and clock cells were held in place during repair
on global routes, which kept the port registers' clock offset, and an ECO stage repaired
the routed top on extracted wires. top-column-14 met the aims of the change plan in
flat timing (flat-5: +30.9 ps of setup at SS, +12.3 ps of hold at FF).

Outcome. Top sign-off run 6 on top-column-14 failed on the static drop (VDD 2.10%,
VSS 2.01% against the top's 2.0%), on 41 west ports that met the column's logic with no
buffer, and on one input's slew 0.5 ps over its limit. The change plan had set the
column so that every lane centre lay within 20.6 um of a bump of either rail, but the
drop followed the distance to the bumps on both sides of a lane: over the eight lanes
it fitted 7.04 mV + 0.442 mV/um x d, with d = 1 / (1/left + 1/right), and at 35.712 um
lanes 3 and 7 (VDD) and 0 and 4 (VSS) had d = 13.2 um. Columns of 37.0 to 38.4 um keep d
at 12.0 um or less, 12.35 mV by the fit, within the 12.6 mV of the top's share. The
runs that mended the three checks, with a column of 37.584 um and a buffer at each west
port, reached at best +2.0 ps of setup after the ECO (top-column-16), against the aim
of +30 ps, and columns of 37.152 and 38.016 um did worse. The replicated word select of
the change plan's section 5 was written and proved equal to the 1.0 gearbox, but not
kept: it added 5,635 cells (28%) to the top's synthesis, a mutant of its offer logic
survived the locked bench, and with the selects held for their trees the worst paths no
longer called for it. No RTL change was made.

7.9 Release 1.1
---------------

The second approach (change plan, section 7) starts from top-column-16 and removes
the two causes its worst paths named. Its runs are in section 8 of the run record "Top
outline 2.52 to 1", and the final layout is top-column-25.

Outline. The column is 37.584 um (783 M5 pitches) and the band 30.24 um: die
616.194 x 244.08 um, 2.525 to 1, 150,400.6 um2, under the die-area goal. The lanes
stand 37.584 um east of their places in release 1.0, the pins of both wide buses keep
their west-to-east order shifted by the column, and the west pins stand on the die's
west edge at the band's height.

Drop. The IR split is set again from the released lane (section 8): 0.75% in the
lane, whose own drop is 0.65%, and 2.25% at the top. Measured first on top-column-16,
the top's drop was 1.93% on VDD and 1.91% on VSS, and the fit of top sign-off run 6
held within 0.42 mV on every lane.

Head gate. The ingress head gate is enabled by ``head_open``, a register copy of
``in_ready`` beside it, in place of ``in_valid`` and ``in_ready`` together. A high
``in_ready`` already promises that the head is empty or leaves at this edge, so
loading the head in a cycle without ``in_valid`` loses nothing; ``head_valid`` still
follows the transfer, and assertions in the RTL hold that ``head_open`` equals
``in_ready``, that it loads only an empty or leaving head, and that no beat field is
used without ``head_valid``. The head's registers now take a clock edge in idle cycles
with ``in_ready`` high.

Band middle. The registers that drive or sample all eight dispatch slices stand in a
box of 24.0 x 4.32 um at the band's middle, (326.88, 122.04) um, where the longest wire
to a slice is about 283 um: the push bus and its clock gate, ``holding_seen``,
``active_seen`` and the merger's ``group_done``, 92 cells found by name and taken out
of the column. The register file's storage, read select and front end stay in the
column, so one cycle carries the selected descriptor to the middle and the next to the
dispatch slice. The column reads ``holding`` through a second register,
``holding_late``, so that a push sees the lane's dispatch register empty two ``clk``
edges after it empties, as the specification states for the refused push; ``active``
gains no stage, so STATUS follows an egress word
within the specification's three cycles. No pipeline register on the push bus was
needed.

Ingress pins. Each ``in_data`` pin has a buffer of its own in the beat strip straight
above it, placed at the floorplan, and the wire from the pin to it is kept from repair.
Left to repair, some first buffers stood at the column's edge, 95 um west of their
pins, and broke the slew limit (top-column-21, and top sign-off runs 6 and 7). A
fanout tree's leaf joins the west column's group when all its loads stand there.

Kept from the first approach: the buffer at each west port that meets logic, 5% of each
slew limit kept in hand in the ECO stage, the word selects held from the placer's
buffering for their trees, the ``word_data`` and credit D nets kept from hold repair
(checked by ``make check-hold-pins``), registers and clock cells held during repair on
global routes, the ECO stage and the beat registers over their pins.

RTL after the freeze. The two RTL changes of ``peu_ingress`` and ``peu_reg_file`` were
made after the freeze with top-column-16's worst paths as their reason. The locked
bench passes unchanged, and the four-state reset check now runs with ``in_data``
unknown throughout.

Outcome. Flat timing of top-column-25 and the sign-off runs are in the run records
(``runs/flat_timing.rst``, ``runs/signoff_top.rst``). The worst setup paths are the
``in_data`` inputs into the beat registers and the beat registers into gearbox 7's
queues, which share the ingress cycle now that the beat registers stand over their
pins (run record "Top outline 2.52 to 1", section 8.4).

7.10 Release 1.2
----------------

Release 1.2 keeps the outline, pins, macros and floorplan of release 1.1 and adds the
spare groups, the revision ties and the capture mode (change plan for release 1.2).
The lane was laid out again first (lane-route-6) and the top on its new views
(top-spares-9). The route stages of both levels now estimate every net again after each
repair step, the top with the per-layer wire values fitted to extraction and the lane
with the kit's, and start detailed routing only if repair's incremental global route
leaves no overflow.

Three changes to the top's layout followed from its runs (run record "Layouts of
release 1.2"). The nets of the control inputs keep the tree stage's buffering through
design repair on global routes, where their buffers had been legalized out of lane 0's
slice region into chains of some 35 buffers. A delay cell stands ahead of each of the
four pins that the reset ports drive, for hold in capture. The nets into the credit
counter's D logic are kept from hold repair like its D nets, so that its hold padding
stands before the adder that ``out_ready``'s late path shares.

Outcome. Flat timing of the final layouts passes in the three modes: setup +32.6 ps at
SS and hold +10.8 ps at FF in functional mode, and hold +10.2 ps at FF in capture
(flat-8 in ``runs/flat_timing.rst``). Release 1.1's margin (+22.3 and +10.8 ps) is met.
Every fix of release 1.1 is kept: the west port buffers, the ``in_data`` strip buffers
and their kept wires, the select trees, the band-middle box, and the ``word_data`` and
credit D nets kept from hold repair.

Release. Release 1.2 was made from a clean clone of commit 4784fa9, which rebuilt both
final layouts as signed off and signed them off with the release bars
(``runs/release.rst``, section 5). Each level's layout stages run at a thread count of their own
(the lane's at six, the top's at eight), since a layout repeats exactly only at a fixed
count. Sign-off reads the top's setup at +24.7 ps, 7.9 ps below flat-8: its extraction
reads the ingress port nets and the clock trunk heavier than the flow's, and flat
timing on sign-off's extraction gives +26.4 ps (flat-9 in ``runs/flat_timing.rst``).

7.11 Revision 0x03
------------------

Revision 0x03 keeps the outline, pins, macros, top grid and flow of release 1.2 and is
laid out again from main's sources, which hold revision 0x02's combine operation and
three repairs of the register file and ingress (the interface specification, sections
2, 6.1, 10 and 12). The register file refuses a push to a full lane and marks a request
that the port showed before a core reset, from ``port_seen`` and a three-stage history
in the column. Ingress clears its credit flags and the head's free state from the
synchronized reset ahead of its registered stage, a wire from the column's reset select
to the ingress control at the band's west end, timed in one cycle like the stage's own
input.

Four changes to the layout followed from its runs (run record "Layouts of revision
0x03"). The port's lane selects its early credit flags for ``in_ready``'s next value,
so the control inputs pass a select alone. Each ``in_data`` pin buffer is fixed at the
floorplan on the first free strip row above its pin, where it had drifted up to 119 um
and broken the slew limit. The lane's macro grid keeps three rows above a macro in
place of four, so that the first rail above the upper bank keeps its stacks to the
straps. ``in_ready``'s buffer chain is held through design repair with the control
inputs'. Capture leaves ``scan_en`` free, with a delay cell ahead of its tree at each
level (section 9.2).

The word registers' D nets are held from before the first placement. The final layouts
are lane-rev03-3 and top-rev03-9.

8 Power
=======

Each lane has M1 rails along its rows, repeated on M2, M5 straps over and between the
macros that tie the macros' M4 supply bars, and M6 straps that are its supply pins.
The top adds its own rails in the band, M5 straps over them, and an M8 and M9 mesh
over the whole die, with via stacks onto the lanes' M6 pins. The top's feed points
are the chip's bumps, taken as one VDD and one VSS bump in every 50 x 50 um cell of
the outline, each feeding a 16 um pad on the M9 straps. That is an integration
assumption stated in the integration notes.

Static IR drop is at most 3% per rail in all. Drops of the two levels add, so the
limit is shared as 0.75% inside a lane and 2.25% in the top's grid, at SS with the
workload's activity and 3.0 mW per 256x128 and 1.8 mW per 256x64 macro. The top's
share is 14.2 mV at 0.63 V and the lane's 4.7 mV. Release 1.0 shared it as 1.0% and
2.0% (12.6 mV at the top); release 1.1 sets it again from the released lane, whose
drop is 0.65% on VSS and 0.58% on VDD (lane sign-off run 3), as the change plan's
section 7.1 gives, and the lane is unchanged.

8.1 Load
--------

Sign-off loads each lane with the 42.3 mW of the lane's own run, 67 mA on each rail,
and the eight lanes are 338 of the top's 344 mW. Its drop analysis takes a lane as
one load joined to the middle of each of the lane's 19 M6 pins of a net. A lane's
whole current therefore enters the top's grid along the lane's vertical centre line,
66.3 um from either edge, and must reach the bumps from there. Inside the lane the
current is spread over its area, so the load that the top's grid is sized for is
harder than the real one.

The drop at a lane is then the sum of three parts: the pins from their middle to the
nearest via stacks, the stacks, and the mesh from the bumps to those stacks. The
first grid, with M8 and M9 straps 1.6 um wide at a 25 um pitch per net and stacks
only where M9 crossed a pin, dropped 54 mV on VDD and 60 mV on VSS (run top-ir-0 in
``runs/top_ir.rst``). Up to 30 mV of that lay in the pins and stacks of lanes whose
centre line was 10 to 12 um from the nearest strap of the net, and up to 48 mV in the
mesh. The grid builder had left no M8 over the lanes, so the current crossed
sideways to the bumps' straps in the lanes' own M6 pins.

8.2 Grid
--------

The kit allows M8 and M9 straps at most 2.0 um wide, and straps of 1 um and more must
stand 1 um apart. Straps under 0.5 um wide may stand 0.04 um apart. Every strap
follows from those rules, the lane pitch and the lanes' pins, as the table shows.

==================  =========================================  ==============================
Layer and place     Straps                                     Share of the layer per net
==================  =========================================  ==============================
M9, whole die       2.0 um, 6.026 um pitch per net, VDD and    33%
                    VSS 3.013 um apart
M8, lane rows       eight straps 0.49 um wide in each 4.73 um  36%
                    gap between the lanes' pin pairs, nets
                    alternating, 0.09 um apart
M8, band            2.0 um, 3.0 um apart, nets alternating     33%
M5, band            0.12 um, 5.4 um pitch per net, unchanged   2%
==================  =========================================  ==============================

Twenty-four M9 pairs fill one lane pitch of 144.624 um, so every lane sees the same
straps. A VDD strap and a VSS strap stand 1.507 um either side of each lane's centre
line, and the stacks of both nets begin 0.51 um from the middle of the pins. The
1.01 um between straps hold the M7 tracks of the ingress and egress wires over the
lower row. After a track's margin on either side of each strap, 1,230 tracks are free
for the 264 ingress pins.

The lanes' M6 pins come in pairs, VSS and VDD 0.096 um apart, a pair every 5.4 um.
M8 over the lanes keeps clear of the pairs, so that every pin meets every M9 strap of
its net through a stack, 399 stacks per lane and net. Eight narrow straps in a gap
carry twice the metal of the one 2.0 um strap that its 1 um spaces would leave room
for. The lane rows' straps go on through the channels and join the next lane's, so
the bumps that fall in a channel feed the lanes beside it. The grid builder stops a
core strap short of a block's own grid, and the floorplan script joins the pieces.

8.3 Via stacks
--------------

The kit's rules allow an M6 or M7 pad at most 0.64 um across its layer's direction,
which the first grid's stacks broke with 1.39 um M7 pads over the lanes and 1.54 um
M6 pads in the band. A stack onto a lane's pin now lands V6 and V7 as single square
cuts 0.128 um apart, each on an M7 pad of its own, 30 of each, with an array of 36 V8
cuts at a 0.114 um pitch above. The kit's V6 bar would leave a pad below M7's least
height, and a 0.112 um pitch broke M7's end-of-line keep-out (run top-finish-7). At
sign-off's 8.2 ohm per V6 and V7 cut and 6.3 ohm per V8 cut, a stack has 0.72 ohm.
The band's stacks from M5 to M8 are arrays of four rows at 0.114 um, which keeps
their M6 pads 0.40 um tall. Single cuts there break the minimum cut rule under the
2.0 um M8 straps (run top-finish-5). M8 meets M9 through arrays at 0.114 um.
Sign-off's deck found nothing on the grid beyond the rules that stock blocks break,
and its router check no marker (run top-ir-2d).

8.4 Drop
--------

A pin carries 3.5 mA of its lane's current. The near stack, 0.51 um of pin at
1.32 ohm/um and 0.72 ohm of cuts, in parallel with the far stack 3.5 um away, gives
about 4 mV. Sign-off, fed over all M9 straps in place of the bumps, measured 5.9 mV
on VDD and 5.3 mV on VSS at every lane (run top-ir-2p). The rest is the mesh, from
bumps that stand up to 25 um beside a lane's centre line.

The table gives the worst drop of each rail on the runs of ``runs/top_ir.rst``. Runs
fed over the M9 straps show the part in the pins and stacks alone.

==============  ===========  ============  ================  ================
Run             Grid         Fed at        VDD               VSS
==============  ===========  ============  ================  ================
top-ir-0p       first        M9 straps     4.67%, 29.4 mV    4.84%, 30.5 mV
top-ir-0        first        bumps         8.58%, 54.0 mV    9.59%, 60.4 mV
top-ir-1        2.0 um M8    bumps         2.06%, 13.0 mV    2.61%, 16.5 mV
top-ir-2        0.49 um M8   bumps         1.64%, 10.3 mV    1.91%, 12.0 mV
top-ir-2p       0.49 um M8   M9 straps     0.93%, 5.9 mV     0.84%, 5.3 mV
==============  ===========  ============  ================  ================

Run top-ir-1 had M8 over the lanes as one 2.0 um strap in each gap, 18.5% of the
layer per net. With the same M9 and stacks, the narrow straps of top-ir-2 took the
worst VSS drop from 16.5 mV to 12.0 mV. The worst lane on each rail stands in the
upper row, at the west end for VDD and the third from west for VSS, where the rail's
nearest bumps lie farthest from the centre line. The band's cells drop at most
2.3 mV on VDD and 3.2 mV on VSS. Under release 1.0's share of 2.0% VSS kept 0.6 mV of
margin; under the share of 2.25% it keeps 2.2 mV, so a lane whose own run gives more
than about 50 mW needs this analysis again.

9 Constraints
=============

9.1 Clocks
----------

The constraints are written in ps and fF, by mode and level, and arranged by clock
and interface. The top has two clocks on its own ports and the lane has ``clk``
alone. The clocks are listed below.

.. table:: Clocks

   ===========  ==========  ==========  ==========  ===============  =======================
   Clock        func        shift       capture     Uncertainty      Relation
   ===========  ==========  ==========  ==========  ===============  =======================
   ``clk``      943 ps      10 ns       10 ns       28 ps setup,     asynchronous to
                                                    8 ps hold        ``reg_clk``
   ``reg_clk``  10 ns       10 ns       10 ns       28 ps setup,     asynchronous to ``clk``
                                                    8 ps hold
   ===========  ==========  ==========  ==========  ===============  =======================

The constraints are read once before the clock tree and again after it, with
``clock_tree_built`` set. Clocks are then propagated, and every port delay counts
from the register whose clock arrives nearest the mean arrival of its clock (a
reference pin). Before the tree the same delays count from the ideal clock edge.
Every file can be read any number of times in one session.

9.2 Modes
---------

The functional and shift modes hold both test pins by case analysis, and capture holds
``test_mode`` alone, as listed below.

.. table:: Modes

   =======  ===========  =============  ===================================================
   Mode     ``scan_en``  ``test_mode``  Timed
   =======  ===========  =============  ===================================================
   func     0            0              functional paths at 943 ps
   shift    1            1              scan chains at 10 ns, resets from the tester
   capture  free         1              functional paths at 10 ns, as a capture pulse drives
                                        them, with both resets and ``scan_en`` clocked from
                                        the tester
   =======  ===========  =============  ===================================================

In the test modes ``test_mode`` is 1 because it is a static pin that is set for every
scan test. Left free in shift, it would reach ``reg_clk`` registers through the reset
bypass as a ``clk`` input, and the crossing bound of section 9.5 would then cover a
5 ns port budget.

Capture times the functional paths in the state in which full scan captures. With
``test_mode`` at 1 the reset selects pass ``rst_n`` past its synchronizer to the D
logic of the 11 reset stages, and ``reg_rst_n`` to the register front end. The tester
drives both pins in step with its clocks, so in capture they are clocked inputs, half
a period each way from the mean arrival of ``clk`` and ``reg_clk`` respectively, with
setup and hold into those registers. Their asynchronous bound and hold false path
stand in the functional and shift constraints alone. No register has an asynchronous
set or reset, so no recovery or removal check applies in any mode. The clocks stay
asynchronous to each other in capture, and a capture procedure pulses one clock
domain at a time. Capture is timed at the tester's 10 ns, and at-speed capture at
the functional period of 943 ps is not claimed.

``scan_en`` falls after the last shift pulse and rises after the capture pulse, so
capture leaves it free, with the test inputs' budget of half a period each way from
the mean arrival. It reaches the scan flops and clock gates of both domains, so at the
top it has a budget against each clock. In capture the crossing bounds start at the
registers, so that ``scan_en``'s budget against each clock is also timed for setup
into the other clock's flops on their common 10 ns edges, and its hold there is cut
with the crossings'. The flow repairs hold against the functional constraints alone,
where ``scan_en`` is a constant, so a delay cell stands between its port buffer and
its tree at each level.

9.3 Environment
---------------

Every input is driven by a BUFx2_ASAP7_75t_R. Every top port carries 5 fF. Every
lane port carries 8 fF, which is about 40 um of wire to a band register (6.9 fF)
and its pin. Cells and nets carry derates of 5% early and late. The SRAM macros
have a typical timing view alone, so their cell delays carry 10% early and late,
and every figure on a macro path is an estimate.

9.4 Port budgets
----------------

9.4.1 Top
~~~~~~~~~

Top port delays are those of the specification, counted from the mean clock
arrival. They are listed below in ps, as the maximum delay. Every minimum delay is 0.
The resets have no port budget in the functional and shift modes, where section 9.5
bounds them instead.

.. table:: Top port budgets

   ==================  ================================================  ===========  =========  =========  =========
   Interface           Ports                                             Clock        func       shift      capture
   ==================  ================================================  ===========  =========  =========  =========
   ingress in          ``in_valid in_data in_lane in_type in_last``,     ``clk``      380        5000       5000
                       ``out_ready``
   egress out          ``in_ready out_valid out_data out_lane``,         ``clk``      470        5000       5000
                       ``out_group out_last``
   register port in    ``reg_req reg_write reg_addr reg_wdata``          ``reg_clk``  4500       5000       5000
   register port out   ``reg_ack reg_rdata``                             ``reg_clk``  4500       5000       5000
   scan, chains 0-7    ``scan_in[7:0] scan_out[7:0]``                    ``clk``      471.5      5000       5000
   scan, chain 8       ``scan_in[8] scan_out[8]``                        ``reg_clk``  5000       5000       5000
   scan enable         ``scan_en``                                       ``clk``      not timed  not timed  5000
   scan enable         ``scan_en``                                       ``reg_clk``  not timed  not timed  5000
   test mode           ``test_mode``                                     ``clk``      not timed  not timed  not timed
   core reset          ``rst_n``                                         ``clk``      \-         \-         5000
   register reset      ``reg_rst_n``                                     ``reg_clk``  \-         \-         5000
   ==================  ================================================  ===========  =========  =========  =========

The specification gives no functional budget for the scan ports. They carry no data
while ``scan_en`` is 0, and keep the shift budget of half a period each way so that
every path through them stays bounded. The sign-off configuration of the top holds
the constraints to this budget as well.

9.4.2 Lane
~~~~~~~~~~

Every lane port meets a register in the top's central band, so one budget serves
every port. It is a share of the period, a quarter for inputs and a fifth for
outputs, with a minimum of 0 ps on inputs and -60 ps on outputs, in every mode. Section
10 derives it. The lane's ``rst_n`` comes from a reset stage in the band and is timed
like every other input in every mode, so the lane's capture constraints differ from its
shift constraints in ``scan_en`` alone. The lane's sign-off configuration holds its
constraints to these shares.

9.5 Exceptions
--------------

The exceptions are listed below with their reasons. Each stands in the constraints
with its reason in a comment right above it.

.. table:: Timing exceptions

   ===============================================  =======  ================================================
   Exception                                        Mode     Reason
   ===============================================  =======  ================================================
   case analysis ``scan_en`` 0, ``test_mode`` 0     func     Every scan mux and clock-gate test enable is on
                                                             its functional input.
   case analysis ``scan_en`` 1, ``test_mode`` 1     shift    Every scan mux takes its scan input, every clock
                                                             gate is open, and the tester drives both resets.
   case analysis ``test_mode`` 1                    capture  The reset selects pass both reset pins past their
                                                             synchronizers, as in every scan test.
   ``set_max_delay 943 -ignore_clock_latency``      func,    Asynchronous resets into two-flop synchronizers
   from ``rst_n`` and ``reg_rst_n``                 shift    keep a bound of one core period.
   ``set_false_path -hold`` from ``rst_n`` and      func,    A synchronizer's first stage may go metastable,
   ``reg_rst_n``                                    shift    so hold has no meaning there.
   ``set_max_delay 943 -ignore_clock_latency``      every    Every path between the clocks ends in a
   between ``clk`` and ``reg_clk``, both ways                synchronizer or in data held while a request is
                                                             open, and keeps a bound of one core period. In
                                                             capture it starts at the registers, which leaves
                                                             ``scan_en`` to its budgets against each clock.
   ``set_false_path -hold`` between ``clk`` and     every    The clocks are asynchronous.
   ``reg_clk``, both ways
   ===============================================  =======  ================================================

No path inside one clock has a multicycle or false path, and no clock group is
declared, because a group would remove the bound on the crossings. The lane has
case analysis alone. The bound of 943 ps is the specification's longest maximum
delay.

9.6 Timing views of the lane
----------------------------

The lane's timing views must be written from its constraints without the
``set_driving_cell`` lines, because the view writer adds the port driver's delay to
every arc. The constraints keep the drivers that sign-off asks for, so the flow
must make a copy without them at run time.

Each corner's view is written in a session of its own, with that corner's libraries
alone loaded: with several corners loaded, the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the top.

10 Lane port budgets
====================

10.1 Basis
----------

Every path between the top and a lane runs from register to register. The top
drives each lane input from a register in its central band and captures each lane
output in a band register. Each lane's gearbox and merger slice sit in the band
beside its pin span, so until the top is placed each such register is taken to
stand about 40 um from the lane pin that it serves, most of the band's height of
about 47 um.

The lane's registers are clocked one insertion delay after its ``clk`` pin. The
top's clock tree must start each lane's ``clk`` pin that much ahead of the band
registers, so that both meet at about the same time. The budgets allow the two to
differ by 47 ps either way, which is 5% of the functional period, the spread that
sign-off allows port registers about their mean arrival on this kit. The lane's insertion
delay is read from its routed timing views, and the top's tree is balanced to it.

Budgets count from the mean clock arrival at the lane's registers, as sign-off
counts them.

10.2 Figures
------------

The figures below come from the kit's Liberty at SS for setup and at FF for hold,
with the 5% derate. The band registers are scan flops after the scan swap.

.. table:: Figures behind the lane budgets

   ==================================================  =========  ==============================
   Item                                                Value      Source
   ==================================================  =========  ==============================
   band register, clock to output, 8 fF, SS, late      131 ps     SDFHx1, 125 ps plus 5%
   band register, clock to output, 8 fF, FF, early     54 ps      SDFHx1, 57 ps less 5%
   40 um of signal wire                                1.29 kOhm  the kit's 32.3 Ohm/um
                                                       6.9 fF     the kit's 0.173 fF/um
   wire delay, 40 um to a 0.6 fF pin, late             6 ps       Elmore, 5.3 ps plus 5%
   enable mux ahead of a band register, SS, late       52 ps      AO22x1, 50 ps plus 5%
   band register setup, 40 ps data slew, SS            48 ps      SDFHx2
   band register hold, largest over flops and corners  12 ps      DFFHQNx2 at SS
   clock offset between band and lane registers        47 ps      5% of 943 ps
   ==================================================  =========  ==============================

10.3 Budgets
------------

Each budget is the sum of the figures on its side of the pin. The sums are
rounded up to a share of the period, which the constraints state for every mode.
The results are listed below.

.. table:: Lane port budgets

   ============  =====================  ========  ===========  =========  ==========
   Budget        Sum                    Total     Share        func       shift
   ============  =====================  ========  ===========  =========  ==========
   input, max    131 + 6 + 47           184 ps    25%          236 ps     2500 ps
   output, max   6 + 52 + 48 + 47       153 ps    20%          189 ps     2000 ps
   input, min    54 + 0 - 47            7 ps      none         0 ps       0 ps
   output, min   -(12 + 47 - 0)         -59 ps    none         -60 ps     -60 ps
   ============  =====================  ========  ===========  =========  ==========

Hold does not scale with the period, so the minimum delays are fixed times. The
input maximum leaves 52 ps above its sum, enough for a route twice as long. The
lane keeps 679 ps from an input pin to its first register and 726 ps from its last
register to an output pin, after 28 ps of uncertainty. Both are far more than a
port register with a few gates ahead of it needs, so the shares can grow if the
top's placed wires turn out longer.

Every input is driven as by a BUFx2_ASAP7_75t_R, whose drive is close to a scan
flop's output, and every port carries 8 fF, the 40 um of wire and a register pin.

10.4 Review after the top's placement
-------------------------------------

Once the top is placed, the distances from the band registers to each lane's pins,
and the lane's insertion delay, replace the first figures of section 2. A budget
changes only if its new sum no longer fits its share. The lane's sign-off
configuration holds the constraints to the shares, so a change in one must be made
in the other.

11 RTL freeze
=============

The RTL is frozen at commit 4d0e9ef, the last commit that changed ``rtl/``. The final
layouts of both levels (lane-route-4 and top-finish-9) are built from it, and both
levels give SIGNOFF PASS on them: the lane in its run 2, the top in its run 4
(``runs/signoff_lane.rst``, ``runs/signoff_top.rst``). Coverage of every bench run
together is 99.7% of lines and 99.3% of branches at the top and 99.5% and 99.0% in the
lane, without exclusions, and CI runs that check at both levels.

From the freeze on, a change to the RTL needs a reason from a report, a review
finding or a failing test, named in its commit and in the design review document,
and takes both levels through layout and the whole sign-off again.

The outlines at the freeze, for the limits:

================  ==========================  ===============
Level             Outline                     Area
================  ==========================  ===============
``peu``           578.610 x 260.280 um        150,601 um2
``peu_lane``      132.624 x 102.600 um        13,607 um2
================  ==========================  ===============

The release 1.1 attempt (section 7.8) changed no RTL.

Release 1.2 changes the RTL after the freeze for its change plan (Kington-PEU release
1.2: ECO readiness and the scan capture mode, section 3), because synthesis folded the
ID register's constant into the read logic and a later revision would then have needed
every mask. Bits 7:0 of ID, the revision, now come from ``peu_revision``, whose RTL
gives the revision parameter (0x01) and whose netlist holds one tie-high and one
tie-low cell of the restricted RVT library. Each revision bit is a wire from one of
the two ties to a gate input of its own in the register file's read logic. Synthesis
keeps both ties and the register file's revision wire, and placement keeps the ties
and their nets from repair, beside the read logic in the west column. The ID still
reads 0x5045_5501, the locked bench passes unchanged, and equivalence proves the
synthesized and placed netlists against the new RTL. ``make check-revision`` holds the
ties, their wires and their places in the layout, and ``make test-revision`` sees it
fail on five bad copies.

A later change of the revision is an ECO in the specification's sense (review finding
R32). The locked bench and three of its cases (``core_reset``, ``registers``,
``stall``) read the ID as 0x5045_5501, so the patch in ``eco/`` that make applies to a
copy changes the revision parameter, the reference model's ID, the bench's ID value and
those three cases together. The ECO has its own sign-off configuration with the same
limits, a [frozen] table and its own targets. Its layout moves each changed bit's wire
to the other tie and adds no cell.

What the freeze leaves open in the RTL's checks: two lines and two branches that no
run reaches (the default arm of the combiner's bank-state case and the clamp of a
query width of 0), and the mutant survivors of the test plan.
