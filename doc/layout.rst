.. ---------------------------------------------------------------
.. layout.rst  Clock trees, routing, fill, GDS and lane views
.. ---------------------------------------------------------------

=======================================
Clock trees, routing and hand-off views
=======================================

1 Stages
========

Both levels go through the same stages after placement, each a script under
``flow/lane/`` or ``flow/top/`` that reads the saved database of the stage before it
and writes its own database, DEF and netlist into a folder of its own under
``build/peu_lane/`` or ``build/peu/``.

=====================  ===========  ==============================================
Stage                  Folder       Work
=====================  ===========  ==============================================
``3_cts``              ``cts``      clock trees, constraints read again, repair
``4_route``            ``route``    global route, repair on global routes,
                                    detailed route, extraction
``5_finish``           ``final``    fill, final DEF and netlist, extraction
GDS                    ``final``    KLayout stream with the cells' layouts
views (lane only)      ``views``    abstract and one timing view per corner
=====================  ===========  ==============================================

Each stage ends with a report of setup at SS and hold at SS, TT and FF, the slew
misses and the clock figures, in its log and in ``NAME.summary``, and the same in
scan shift in ``NAME.shift.summary``. Routed stages time the extracted wires, which
they write to a SPEF file beside the database. ``make layout`` builds both levels,
and the top's stages take the lane's routed abstract and timing views.

All three corners are loaded in every stage after placement, SS for setup, and SS,
TT and FF for hold. The SRAMs have one typical view, read into every corner with the
10% derate that the constraints give them, so every figure on an SRAM path is an
estimate.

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

The top has a tree from ``clk`` on the west edge and one from ``reg_clk``, with the
lane's settings. The lanes' timing views carry their clock tree delay, and the tree
builder starts each lane's ``clk`` pin that much ahead of the band registers, so that
the lanes' registers and the band's are clocked together. The band registers then
see a latency of about 530 ps at SS, most of it the wait for the lanes.

2.3 Figures
-----------

The table gives the clock figures of the last runs on extracted wires: lane-route-4
for the lane and top-finish-10 for the top. Latency is the mean arrival at the
registers, midway between early and late, spread the largest less the smallest, and
the port offset the largest distance of a port register from that mean.

=======================================  ===============  ===============  ===============
Figure                                   Lane ``clk``     Top ``clk``      Top ``reg_clk``
=======================================  ===============  ===============  ===============
registers                                3,562            9,585            86
latency at SS / TT / FF, ps              254 / 185 / 147  533 / 395 / 319  196 / 144 / 115
spread at SS, ps                         15.2             27.4             2.5
port offset at SS, ps (limit 30)         5.9              13.2             1.6
largest clock slew at TT, ps (limit 60)  31.3             33.2             16.1
SRAM pins from the register mean, ps     +0.4 to +8.1     \-               \-
lane ``clk`` pins ahead of the band      \-               210 to 221       \-
=======================================  ===============  ===============  ===============

3 Timing repair
===============

Repair after the tree and on global routes aims at a setup margin of 0 ps in the
lane, and at the top 15 ps after the tree and 30 ps on global routes. The hold margin
is 16 ps in the lane, and at the top 14 ps after the tree and 17 ps on global routes.
The SRAM inputs need 50 ps of hold at every corner. Sign-off read the lane's hold about
4 ps worse than the flow, and flat timing of the top reads a block's inner hold a few
ps worse again, which the lane's margin covers. At the top, extraction and the port
budgets' reference register, chosen again on the routed wires, took 7 to 15 ps of
setup on the lanes' word-select paths from what repair on global routes had left. The
top's hold margin on global routes is 17 ps because extraction took about 6 ps of hold
at FF in the same way on top-trees-1, the first run with the select trees.

Before any repair, the top's place stage drives every logic net of 24 loads or more
through a select tree, one BUFx4f for each group of 16 loads taken west to east, in
place of the chain of small buffers that repair would build. On top-finish-10 it built
42 trees of 87 buffers. The trees' nets are kept from repair, so no buffer is added to
them, but the tree buffers can still be sized, and 48 of the 87 ended as BUFx2.

Repair leaves the nets of ports held by case analysis alone, and ``scan_en`` and
``test_mode`` are held in both modes, so the stages lift those holds around each
repair and around the limit reports. Every switching port of the lane meets a buffer
of its own, placed with the lane.

4 Routing
=========

Signals route on M2 to M6 in the lane and on M2 to M7 at the top, reaching the cells'
M1 pins through vias. Clock nets use M4 and above. M8 and M9 carry the top's supply
alone, and the lanes' M6 supply pins meet the top's M9 straps through via stacks on
M7 and M8. Global routing is judged before detailed routing: overflow, and setup and
hold on the global routes before and after repair.

The two bitmap banks stand four M4 tracks (0.192 um) apart. Abutted, the lower bank's
edge left the upper bank's first read pin no room for its via, and the router left
one spacing marker there (``runs/lane_route.rst``). The north strip is then 14.09 um,
above its 14 um minimum.

The table gives the routed figures of the same two runs.

=====================================  ===============  ===============
Figure                                 Lane             Top
=====================================  ===============  ===============
global route overflow                  0                0
router markers                         0                0
wire length, um                        210,941          558,489
wire on M2 / M3 / M4, um               24,592 / 51,886  97,163 / 99,758
                                       / 35,577         / 143,377
wire on M5 / M6 / M7, um               55,483 / 43,401  67,272 / 96,856
                                       / 0              / 54,060
setup at SS, global routes, repaired   +38.3 ps         -9.6 ps
setup at SS, extracted                 +92.9 ps         +31.1 ps
hold at FF, extracted                  +14.0 ps         +9.9 ps
standard cell and tap area, um2        2,863            6,472
cells and taps over the rows           67.2%            25.8%
=====================================  ===============  ===============

On top-finish-10 the flow's own timer reads the top's setup at +31.1 ps on extracted
wires, and flat timing of the same layout +31.6 ps (flat-4 in
``runs/flat_timing.rst``). The worst path runs from lane 1's ``query_ready`` output
into ``u_dispatch1.active``, and the gearboxes' word-select paths follow 8 to 13 ps
behind it. Timing-driven placement had already put a buffer behind each word select's
driver, so the select trees did not reach them, and they still carry chains of repair
buffers, five in gearbox 1 and four in gearbox 0 (``runs/top_closure.rst``, sections 4
and 6). On global routes, repair took the budget of ``in_valid`` into the ingress
clock gate's enable from -32.5 to -9.6 ps and no further, and it is the only endpoint
below zero there (TNS -9.6 ps). On extracted wires that path is not among the five
worst of the finish report.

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

Both levels have a whole sign-off run on their final layouts, lane-route-4 and
top-finish-9, with the top timed on the lanes' views.

.. table:: Whole sign-off runs on the final layouts

   ======================  ===================================  ========================================
   Figure                  Lane, run 2                          Top, run 4
   ======================  ===================================  ========================================
   verdict                 SIGNOFF PASS, 27 checks              SIGNOFF PASS, 29 checks
   slack                   setup +97.2 ps, hold +13.6 ps        setup +26.7 ps, hold +9.1 ps
   clocks                  port skew 6.5 ps, slew 30.6 ps at    port skew 9.0 ps, slew 32.1 ps at TT
                           TT
   routing                 0 violations                         0 violations, 0 opens, 0 shorts
   static drop             within the lane's 0.75%              VDD 1.64%, VSS 1.91% of 2.25%
   drc                     PASS                                 PASS, on 314 of 1,566 windows
   ======================  ===================================  ========================================

Records: ``runs/signoff_lane.rst`` and ``runs/signoff_top.rst``.

8 What is not done
==================

* No stage after detailed routing repairs timing. None was needed in the runs above,
  and the top's hold at FF falls by about 7 ps from global to detailed routing on
  top-finish-10.
* The top's setup margin is +31.1 ps by the flow and +31.6 ps flat, on lane 1's
  ``query_ready`` path of section 4. The gearboxes' word selects keep their chains of
  repair buffers, which the select trees did not reach. A word select registered or
  replicated in the RTL would remove them, and that change after the freeze is left
  open.
* The top's constraint report lists two resets without an input delay and two
  unused address bits as unconstrained. The top's stages report these and go on;
  the lane's stages fail on any such gap.
