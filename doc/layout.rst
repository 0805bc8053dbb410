.. ---------------------------------------------------------------
.. layout.rst  Clock trees, routing, fill, GDS and lane views
.. ---------------------------------------------------------------

=======================================
Clock trees, routing and hand-off views
=======================================

1 Stages
========

Both levels go through the same stages after placement, and the top adds an ECO stage
after routing. Each stage is a script under ``flow/lane/`` or ``flow/top/`` that reads
the saved database of the stage before it and writes its own database, DEF and
netlist into a folder of its own under ``build/peu_lane/`` or ``build/peu/``.

=====================  ===========  ==============================================
Stage                  Folder       Work
=====================  ===========  ==============================================
``3_cts``              ``cts``      clock trees, constraints read again, repair
``4_route``            ``route``    port buffers (top), global route, repair on
                                    global routes, detailed route, extraction
``4_eco`` (top only)   ``eco``      repair on extracted wires in rounds, each
                                    routed and extracted again
``5_finish``           ``final``    fill, final DEF and netlist, extraction
GDS                    ``final``    KLayout stream with the cells' layouts
views (lane only)      ``views``    abstract and one timing view per corner
=====================  ===========  ==============================================

Each stage ends with a report of setup at SS and hold at SS, TT and FF, the slew
misses and the clock figures, in its log and in ``NAME.summary``, and the same in
scan shift and scan capture in ``NAME.shift.summary`` and ``NAME.capture.summary``. Routed stages time the extracted wires, which
they write to a SPEF file beside the database. ``make layout`` builds both levels,
and the top's stages take the lane's routed abstract and timing views.

All three corners are loaded in every stage after placement, SS for setup, and SS,
TT and FF for hold. The SRAMs have one typical view, read into every corner with the
10% derate that the constraints give them, so every figure on an SRAM path is an
estimate.

The top's floorplan and placement (the design plan, sections 7.5 and 7.9) hold groups
of its cells to regions, which the later stages keep. Only registers and clock gates
keep their module names in the netlist, so each region takes its cells by name, and
the west column also takes the gates whose short nets mostly meet its members. The
table gives the cells in each region of top-column-25, as its floorplan log counts
them.

=====================  ============================================  ===========
Region                 Cells                                         Count
=====================  ============================================  ===========
west column            register front end, register file, reset      1,755 (967
                       synchronizers, reset selects and reset        by name)
                       register, with the gates joined to them
band middle            push bus and its clock gate,                  92
                       ``holding_seen``, ``active_seen``, the
                       merger's ``group_done``
lane slice             the lane's gearbox, dispatch and merge        1,023 each
                       slice
beat strip             beat registers, one buffer for each           256 and 256
                       ``in_data`` pin
ingress control        ingress registers other than the beat         67
=====================  ============================================  ===========

2 Clock trees
=============

2.1 Lane
--------

The lane has one tree, from ``clk``, built of LVT buffers from BUFx4 to BUFx16f with a
BUFx16f at the root. The skew bound is 20 ps and the slew aim at register pins 45 ps.
The SRAM clock pins are sinks of that same tree. Without a skew bound the tree
builder clocked them about 40 ps after the registers, and hanging them on register
leaves after the tree gave slow edges (``runs/lane_clock_tree.rst``). Clock wires are
estimated as M5, on which the trees are routed, in place of the kit's thin-layer
figure.

After the tree the constraints are read again with the tree marked as built, so the
port budgets count from the mean arrival at the registers, and setup and hold are
repaired at all three corners.

2.2 Top
-------

The top has a tree from ``clk`` and one from ``reg_clk``, both from pins on the west
edge at the band's height, with the lane's settings. The ``reg_clk`` tree stays in the
west column, which holds the register front end. The lanes' timing views carry their
clock tree delay, and the tree builder starts each lane's ``clk`` pin that much ahead
of the top's registers, so that the lanes' registers and the band's are clocked
together. The top's registers then see a latency of about 466 ps at SS, most of it
the wait for the lanes.

Repair on global routes holds every register, clock gate and clock buffer where the
tree left it (section 3), so the tree keeps its shape while repair's buffers are
placed around it. Left free, the port registers' offset from the mean grew from 20 to
49 ps during that repair (top-column-6 in ``runs/top_column.rst``, section 2).

2.3 Figures
-----------

The table gives the clock figures of the last runs on extracted wires: lane-route-4
for the lane and top-column-25 for the top. Latency is the mean arrival at the
registers, midway between early and late, spread the largest less the smallest, and
the port offset the largest distance of a port register from that mean. The lanes'
``clk`` pins are given by how far ahead of the top's register mean they are clocked.

=======================================  ===============  ===============  ===============
Figure                                   Lane ``clk``     Top ``clk``      Top ``reg_clk``
=======================================  ===============  ===============  ===============
registers                                3,562            9,594            86
latency at SS / TT / FF, ps              254 / 185 / 147  466 / 350 / 285  118 / 82 / 62
spread at SS, ps                         15.2             41.8             4.1
port offset at SS, ps (limit 47)         5.9              12.2             2.2
largest clock slew at TT, ps (limit 60)  31.3             35.3             25.5
SRAM pins from the register mean, ps     +0.4 to +8.1     \-               \-
lane ``clk`` pins ahead at SS, ps        \-               198 to 203       \-
=======================================  ===============  ===============  ===============

3 Timing repair
===============

Repair after the tree and on global routes aims at a setup margin of 0 ps in the
lane, and at the top 15 ps after the tree and 30 ps on global routes. The hold margin
is 16 ps in the lane, and at the top 14 ps after the tree and 25 ps on global routes.
The SRAM inputs need 50 ps of hold at every corner. Sign-off read the lane's hold about
4 ps worse than the flow, and flat timing of the top reads a block's inner hold a few
ps worse again, which the lane's margin covers.

At the top, extraction takes much of what these margins keep. On top-column-25
repair on global routes left +33.2 ps of setup at SS and +22.8 ps of hold at FF, and
the route stage's extracted wires gave +8.4 and +6.1 ps. The setup loss lay on lane 1's
``word_ready`` into gearbox 1's ``word_data`` registers, and the hold loss on scan
paths inside gearbox 1. The hold margin on global routes is 25 ps because hold at FF
lost up to 13 ps in the same way on top-column-6, on scan paths between registers in
the column. The ECO stage repairs what extraction takes.

Before any repair, the top's place stage drives every logic net of 24 loads or more
through a select tree, one BUFx4f for each group of 16 loads taken west to east, in
place of the chain of small buffers that repair would build. The gearboxes' word
selects, found from the ``word_data`` D pins back through four gates, are held from
timing-driven placement's buffering until their trees are built, since otherwise
placement buffers them first and the trees do not reach them. On top-column-25 the
stage held 94 word selects and built 129 trees of 454 leaf buffers. The trees' nets
are kept from repair, so no buffer is added to them, but the tree buffers can still
be sized, and 324 of the 454 ended as BUFx2. A leaf whose loads all stand in the west
column joins the column's region, so that legalization keeps it beside them.

The D nets of the gearboxes' ``word_data`` registers and of the merger's credit
registers, 514 registers on top-column-25, are kept from repair. A late select and
early queue data meet on those pins, so hold is padded on the queues' own data nets,
and no hold buffer or delay cell stands on a pin that a select reaches. ``make
check-hold-pins`` checks this on the final netlist.

The two ties of the revision field are found by their module path after global
placement and placed at the centroid of their loads, within the west column. They
join the column's group, and they and their nets are kept from repair, so that each
revision bit stays a wire from its tie to a gate input of its own. ``make
check-revision`` checks the ties, their wires and their places.

During repair on global routes every register, clock gate and clock buffer of the top
is held in place (10,491 cells on top-column-25), and legalization makes room for
repair's buffers around them. On top-column-25 the port registers' largest offset from
the mean read 39.7 ps on global routes both before and after that repair, and 12.2 ps
on extracted wires.

Every switching port of the lane meets a buffer of its own, placed with the lane. At
the top, the south ports cross a lane row to the band, where repair buffers every one
of them, and each ``in_data`` pin has a buffer of its own in the beat strip straight
above it, placed at the floorplan, with the wire from the pin kept from repair. After
the tree, placement's wire estimate put nine of those wires over the 320 ps slew limit
(up to 402.8 ps), and on routed wires none is over. The west pins stand beside the
column's logic, so the route stage first puts a buffer beside each west port other
than the clocks that still meets logic, in the column's region. On top-column-25 that
was 38 ports.

Repair leaves the nets of ports held by case analysis alone, and ``scan_en`` and
``test_mode`` are held in every mode, so the stages lift those holds around each
repair and around the limit reports.

The top's ECO stage repairs the routed database on extracted wires in up to three
rounds, each routed and extracted again. It aims at 30 ps of setup and 10 ps of hold,
and keeps 5% of each slew limit in hand, because sign-off's extraction read one
``in_data`` input 0.5 ps over its limit where the flow's read it within (top sign-off
run 6). A round that loses is taken back. On top-column-25 two rounds ran and both
were kept. The third was not made, since the second ended short of the setup aim with
nothing left that a further round could gain. The table gives the worst setup and hold
slack by the router's own estimate in the ECO log.

==============================  ==========  ==========
Point                           Setup, ps   Hold, ps
==============================  ==========  ==========
routed, before the rounds       +8.3        +6.1
after round 1, kept             +24.4       +10.8
after round 2, kept             +25.9       +10.8
==============================  ==========  ==========

On the stage's extracted wires the flow's report went from +8.4 to +25.9 ps of setup at
SS and from +6.1 to +10.8 ps of hold at FF. The global routes that the rounds reroute
incrementally carried 4 to 5 tracks of overflow, which the router warned of, and
detailed routing after each round left no marker.

4 Routing
=========

Signals route on M2 to M6 in the lane and on M2 to M7 at the top, reaching the cells'
M1 pins through vias. Clock nets use M4 and above. M8 and M9 carry the top's supply
alone, and the lanes' M6 supply pins meet the top's M9 straps through via stacks on
M7 and M8. Global routing is judged before detailed routing: overflow, and setup and
hold on the global routes before and after repair.

Repair on global routes ends with an incremental global route, and detailed routing
starts only if that route leaves no overflow. The route stage writes the overflow at
its end as ``overflow_repaired`` into the repaired summary and the stage's summary,
and stops otherwise. The top's ECO rounds route globally and in detail within one
router command. For them the overflow that the router reports is recorded in
``4_eco.rounds``, and the stage stops if a kept round leaves a router marker.

The global-route estimate of the top takes its resistance and capacitance per signal
layer from ``flow/common/wire_rc.tcl``, read after the kit's values. The file is written
by ``make wire-compare``, which fits each layer's values to the flow's extraction of the
released layouts, net by net (run wires-1 in ``runs/wire_estimate.rst``). The lane keeps
the kit's values, which read its worst paths closer to extraction than the fitted ones
(``wire_values`` in each level's settings). The table gives the values.

=====  ==================  ==================  ==================  ==================
Layer  Kit R, Ohm/um       Fitted R, Ohm/um    Kit C, fF/um        Fitted C, fF/um
=====  ==================  ==================  ==================  ==================
M2     46.23               26.15               0.1845              0.1884
M3     36.33               29.14               0.1540              0.1576
M4     20.31               23.07               0.1894              0.1827
M5     19.30               20.60               0.1716              0.1581
M6     11.86               18.82               0.1761              0.1726
M7     12.53               12.29               0.1470              0.1543
=====  ==================  ==================  ==================  ==================

Repair left the nets that it changed on estimates of its own, which read the top's
worst paths about 22 ps better than a fresh estimate of the same routes. The route
stages therefore estimate every net again after design repair, after setup repair and
before their report (``estimate_again``). With the fitted values the top's estimate
after repair stays optimistic, by 13 ps of setup and 10 ps of hold on the released
tree and by 42 ps of setup on top-spares-9, because global routes detour and change
layers and the clock tree's estimate differs from its extraction, and the ECO stage
wins that back. Vias, the clock wire value and placement's estimate keep the kit's
figures.

The top's route stage holds the nets of the control inputs (``in_valid``, ``in_lane``,
``in_type``, ``in_last``, ``out_ready``) and their buffers through design repair, and
frees them for timing repair. Rebuilt by design repair, the buffers of two of them
were legalized out of lane 0's slice region to its far edge, and the inputs became
chains of some 35 buffers (run record "Layouts of release 1.2", section 2.1).

The two bitmap banks stand four M4 tracks (0.192 um) apart. Abutted, the lower bank's
edge left the upper bank's first read pin no room for its via, and the router left
one spacing marker there (``runs/lane_route.rst``). The north strip is then 14.09 um,
above its 14 um minimum.

The table gives the routed figures of the final layouts of release 1.2, lane-route-6
and top-spares-9.

=====================================  ===============  ===============
Figure                                 Lane             Top
=====================================  ===============  ===============
overflow after repair, tracks          0                0
router markers                         0                0
setup at SS, global routes, repaired   +107.9 ps        +30.5 ps
setup at SS, extracted, before ECO     \-               -11.8 ps
setup at SS, extracted                 +112.7 ps        +31.3 ps
hold at FF, extracted, before ECO      \-               +6.8 ps
hold at FF, extracted                  +14.7 ps         +10.8 ps
hold at FF in capture, extracted       +14.7 ps         +8.0 ps
standard cell and tap area, um2        2,905            6,884
=====================================  ===============  ===============

The top's ECO stage ran two rounds and kept both, with no router marker. Flat timing
of the same layouts reads the top's setup at +32.6 ps and hold at FF at +10.8 ps
(flat-8 in ``runs/flat_timing.rst``). The worst setup paths run from ``in_type`` and
``in_lane`` through the steering decode into ``head_open`` and ``in_ready``, and from
the lanes' ``query_ready`` into the outstanding counters of dispatch slices 1 and 5.
The worst hold paths at FF end on scan inputs and D pins of gearbox queue registers.
No buffer or delay cell drives a ``word_data`` or credit D pin, and the nets into the
credit counter's D logic are kept from hold repair as well, so that its hold padding
stands before the adder that ``out_ready``'s late path shares.

In capture the two reset pins are clocked inputs. The route stage puts a delay cell
(``HB4xp67``) ahead of each of the four pins that they drive, the synchronizers' first
stages and the pin inputs of the reset selects, because repair times the functional
mode alone, where these pins have no hold check.

5 Fill and GDS
==============

Every gap in the rows is filled with the kit's decap and filler cells, of the same
threshold as the cell beside it, and the stage fails on any gap left. The taps stay.
The router's check then runs again on the filled database.

The GDS is streamed by ``scripts/gds_merge.py`` in KLayout from the final DEF, with
the platform's LEF/DEF layer map taken from its KLayout technology file, and every
cell is taken from the kit's GDS libraries of the three thresholds. The kit has no
layout of the SRAM macros, so they stay empty cells, which sign-off takes as their LEF
pins. At the top the lane's own GDS is one of the libraries. The merge fails on any
other cell without a layout.

6 Lane views
============

The top reads the lane as an abstract LEF and a Liberty view for each of SS, TT and
FF, all written from the lane's final database. The abstract blocks every layer that
the lane uses over its whole area, which leaves M7 free over the lanes. Each Liberty
view is written in a session of its own, with that corner's libraries alone and the
lane's extracted wires, from a copy of the functional constraints without the ports'
driving cell, which the writer would count into every arc.

The views keep the lane's 5% derates. The top's constraints derate the lane's delay
arcs again, so its clock-to-output times are some 5% pessimistic at the top, while
its setup and hold checks at the inputs are derated once.

7 Sign-off checks run
=====================

Both levels have a whole sign-off run on their final layouts, lane-route-4 (lane
sign-off run 5) and top-column-25 (top sign-off run 8), with the top timed on the
lanes' views.

.. table:: Whole sign-off runs on the final layouts

   ======================  ===================================  ========================================
   Figure                  Lane, run 5                          Top, run 8
   ======================  ===================================  ========================================
   verdict                 SIGNOFF PASS, 29 checks              SIGNOFF PASS, 29 checks
   slack                   setup +97.2 ps, hold +13.6 ps        setup +30.2 ps, hold +11.3 ps
   clocks                  port skew 6.5 ps, slew 30.6 ps at    port skew 11.8 ps, slew 34.1 ps at TT
                           TT
   routing                 0 violations                         0 violations, 0 opens, 0 shorts
   static drop             VDD 0.58%, VSS 0.65% of 0.75%        VDD 1.93%, VSS 1.91% of 2.25%
   drc                     PASS, on 36 of 154 windows           PASS, on 310 of 1,550 windows
   ======================  ===================================  ========================================

Sign-off times the top on the lanes' views and reads its setup at SS 7.9 ps better
than flat timing of the same layout (flat-6, +22.3 ps), and its hold at FF 0.5 ps
better (+10.8 ps). Records: ``runs/signoff_lane.rst`` and ``runs/signoff_top.rst``.

8 Spare cells
=============

Both levels carry groups of spare cells for a later fix in metal alone. Each group
holds the cells in the table, all from the restricted RVT library, 13 cells and
1.39 um2 in all. The group's contents, cell names and reach are set in the Spares
section of each level's settings.

==================  =====  ============================  =======================================
Function            Count  Cell                          Connection
==================  =====  ============================  =======================================
inverter            2      INVx2_ASAP7_75t_R             input on the tie-low, output free
buffer              1      BUFx2_ASAP7_75t_R             input on the tie-low, output free
NAND2               2      NAND2x1_ASAP7_75t_R           inputs on the tie-low, output free
NOR2                2      NOR2x1_ASAP7_75t_R            inputs on the tie-low, output free
AOI22               1      AOI22x1_ASAP7_75t_R           inputs on the tie-low, output free
OAI22               1      OAI22x1_ASAP7_75t_R           inputs on the tie-low, output free
XOR2                1      XOR2x1_ASAP7_75t_R            inputs on the tie-low, output free
D flip-flop         1      DFFHQNx1_ASAP7_75t_R          clock on the tree, D on the tie-low
tie-low             1      TIELOx1_ASAP7_75t_R           drives the group's inputs
tie-high            1      TIEHIx1_ASAP7_75t_R           output free
==================  =====  ============================  =======================================

Gates and ties are named ``spare_cell_G_*`` and the flip-flop ``spare_flop_G``, where
G is the group's number, so every check counts them apart from the function. The tie
nets are named ``spare_tie_G``.

8.1 Placement
-------------

The place stage inserts the groups with one script at both levels
(``flow/common/spares.tcl``), after the scan chains are stitched and placed again with
them. The lane inserts them before design repair, after a legalization of the
placement. The top inserts them at the end of placement, among the legalized cells
after design repair, because the extra legalization before its select trees moved the
band's cells and cost the ingress paths (run record "Layouts of release 1.2", section
2.1). At either level the groups must stand by the cells where legalization leaves
them. The function's placed cells (every cell but macros, partitions, taps
and fill) are then sorted into bins of 2.16 um, and a group place is chosen for the
westernmost bin that no group reaches yet: the bin within 20 um of it that reaches
the most bins not yet reached. Groups therefore stand only where the function's cells
stand, and a lane channel at the top, which has no rows, never holds one. A group
inside a placement region joins the region's members, so that legalization keeps it
there. The 20 um reach leaves room under the 30 um limit for the bins (at most 4.3 um)
and for legalization of the group.

Each group is laid in two short rows at its place, legalized, and then fixed. The
gates and ties are kept from repair and removal, and so are the tie nets. The spare
flip-flop is held by its fixed place alone, because a kept flip-flop stops the clock
tree builder. Its clock pin is connected before the tree is built to the clock that
the nearest eight registers take, traced back from their clock pins through clock
gates and buffers to the port, so the tree builder takes it as a sink. The stage
writes the spare map ``build/<level>/place/spares.txt`` with every spare's cell, place
and clock net, and fails if a function cell is more than 30 um from every group.

The table gives the groups of each level in the final layouts.

=========================  ===============  ===============
Figure                     Lane             Top
=========================  ===============  ===============
groups                     22               45
spare cells                286              585
spare flip-flops           22 (``clk``)     45 (44 ``clk``, 1 ``reg_clk``)
spare cell area, um2       30.5             62.5
farthest function cell     23.0 um          23.1 um
run                        lane-route-6     top-spares-9
=========================  ===============  ===============

The lane's groups stand in the north strip and in the channels between the
dictionary, program and bank macros. The top's stand in the band, the beat strip, the
band's middle and the west column. One group in the column takes ``reg_clk``, the
clock that most of its nearest eight registers take, and the others take ``clk``.

8.2 Checks
----------

``make check-spares`` holds the final DEF and netlist of each level to its settings
and spare map: every group holds the table's cells, every spare is FIXED at its place
in the map, every spare input but the flip-flop's clock is on its own group's tie-low,
no spare output drives a load (a tie-low only its own group), every spare flip-flop's
clock net is driven by a buffer of the clock tree whose tree clocks function
registers, every function cell is within 30 um of every cell of one group, and at the
top no spare stands in a channel between two lanes or over a lane. ``make
test-spares`` makes six bad copies of the lane's final database, each of which must
fail on its own item, and one netlist with a spare of a withdrawn cell, which the
cell-list check must fail.

The tree builder gave some spare flip-flops a leaf of their own. On lane-route-6, 19
of the 22 share a leaf net with function registers, and the other three are on leaves
that clock spare flip-flops alone. At the top all 45 share a leaf with function
registers.

9 What is not done
==================

* The top's setup margin is +25.8 ps by the flow and +22.3 ps flat, short of the ECO
  stage's aim of 30 ps and of release 1.0's +31.6 ps flat. It is lost in the ingress
  cycle, which the steering decode and the beat registers' paths to the far gearboxes
  share (section 4).
* Repair on global routes does not foresee what extraction takes, 25 ps of setup and
  17 ps of hold at FF on top-column-25, and only the ECO stage wins it back. Over the
  routed runs of the second approach the ECO stage ended between +11.3 and +25.8 ps
  of setup (``runs/top_column.rst``, section 8.3). Most of it is the estimate's
  reading of the clock tree after repair: the same global routes read +11.1 ps of
  setup and +12.9 ps of hold once the clock wire value is set again, against +8.4 and
  +6.1 ps extracted (``runs/wire_estimate.rst``, section 3). The repair steps are
  unchanged, and no layout has been routed with the fitted wire values.
* The gearboxes' word selects are driven by their select trees and are not among the
  worst paths of the final layout, but before the ECO stage lane 1's led at +8.4 ps.
  Registering the select, which would part its setup and hold paths, is an RTL change
  that the design plan leaves open (section 7.6).
* The top's functional constraint report lists two resets without an input delay, and
  two unused address bits and the first stages of the two reset synchronizers as
  unconstrained endpoints. Each top stage passes these lines, which the top's settings
  list with their reasons, and stops on any other line, while the lane's stages stop
  on any line at all (``runs/layout_checks.rst``).
* The flow repairs hold against the functional constraints alone, in which the reset
  pins have no hold check. In scan capture they are clocked, and on top-column-25 their
  synchronizers' first stages miss hold by up to 27.8 ps (``runs/capture.rst``).
