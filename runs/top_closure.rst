.. ---------------------------------------------------------------
.. top_closure.rst  Setup margin of the top after the grid's rework
.. ---------------------------------------------------------------

===================================
Top setup margin: top-finish-9
===================================

1 What was seen
===============

On top-finish-8, the layout of the reworked grid, every check of the top passed,
but its setup margin was thin: +4.2 ps by the flow's timer on extracted wires, +4.5 ps
by flat timing (flat-2) and +21.0 ps by sign-off on the lanes' views (run 3). Every
one of the worst paths runs from a lane's ready register out through ``word_ready``
into its gearbox's word select and on to the ``word_data`` registers, lane 1's worst
of all.

Repair on global routes had left the top at +19.1 ps, above its aim of 15 ps, and the
same path lost 14.6 ps on the extracted wires. Its data path is the same on both
parasitic models to about a picosecond a cell. What changes is the clock: on extracted
wires both the launch at lane 1's ``clk`` pin and the capture at the gearbox's
registers come earlier, the capture by 10 to 15 ps more than the launch. On
top-finish-9's worst path, from the launch at the lane's pin the data takes 1,058.2 ps
on global routes and 1,055.4 ps extracted, while the slack falls from +24.7 to
+12.2 ps. The word
select fans out to 57 ``word_data`` registers through a chain of five BUFx2 repair
buffers of fanout 10 to 14, about 250 ps of the path.

2 Change
========

Repair on global routes aims at 30 ps of setup in place of 15 ps
(``route_setup_margin`` in ``flow/top/settings.tcl``), which covers the loss seen. The
tree's repair keeps 15 ps and the hold margin stays at 14 ps. Nothing else changed.

3 Result
========

The top was rebuilt from its floorplan by ``make layout`` (the settings file is an
input of every top stage, and the stages before routing came out the same).

.. table:: top-finish-8 against top-finish-9

   ====================================  ===============  ===============
   Figure                                top-finish-8     top-finish-9
   ====================================  ===============  ===============
   setup at SS, global routes, repaired  +19.1 ps         +19.2 ps
   setup at SS, extracted (flow)         +4.2 ps          +12.2 ps
   setup at SS, flat timing              +4.5 (flat-2)    +12.5 (flat-3)
   hold at FF, extracted (flow)          +9.0 ps          +9.7 ps
   hold at FF, flat timing               +9.0             +9.7
   global route overflow, final          0                0
   router markers                        0                0
   standard cell and tap area, um2       6,396.0          6,374.8
   ====================================  ===============  ===============

Repair did not reach 30 ps on global routes: the worst path there is the budget from
``in_valid`` to the ingress clock gate's enable, which sits at +19.2 ps and which
repair can't move, and lane 1's word-select paths stopped at +24.7 ps. They kept
more of it on extracted wires, and the worst top path is now lane 1's
``word_ready[1]`` into ``u_gearbox1.word_data[44]`` at +12.2 ps. The chain of BUFx2
repair buffers on the word select is still there, and a tree of stronger buffers on
that net is the next step for this margin.

Sign-off's whole run 4 on top-finish-9 passed, with setup +26.7 ps on the lanes' views
against run 3's +21.0 ps on top-finish-8, and hold +9.1 ps against +9.5 ps
(``runs/signoff_top.rst``). A clean clone of the commit rebuilt the same layout
(``runs/clean_build.rst``).

4 Select trees: top-finish-10
=============================

Repair drives a wide logic net through a chain of small buffers, each driving the
next and a dozen loads, and on top-finish-9 such a chain of five BUFx2 carried lane 1's
word select to its 57 ``word_data`` registers in about 250 ps. The place stage now
builds a tree for every logic net of 24 loads or more (``flow/top/fanout_trees.tcl``,
called from ``flow/top/place.tcl`` after timing-driven placement): the loads are taken
west to east in groups of 16, each group gets a BUFx4f placed at its centre, and the
tree's nets are kept from later repair, which may still resize its buffers (on
top-finish-10, 48 of the 87 ended as BUFx2 and 3 as HB1). On the first run, top-trees-1, hold at
FF came out at +7.9 ps, 6.1 ps below what repair on global routes had left, so repair
on global routes now aims at 17 ps of hold (``route_hold_margin``). That run is
top-finish-10.

.. table:: top-finish-9 against the runs with select trees

   ====================================  ==============  =============  ==============
   Figure                                top-finish-9    top-trees-1    top-finish-10
   ====================================  ==============  =============  ==============
   select trees                          none            42             42
   hold margin on global routes, ps      14              14             17
   setup at SS, extracted (flow)         +12.2 ps        +29.6 ps       +31.1 ps
   setup at SS, flat timing              +12.5 (flat-3)  +30.0          +31.6 (flat-4)
   hold at FF, extracted (flow)          +9.7 ps         +7.9 ps        +9.9 ps
   hold at FF, flat timing               +9.7            +7.9           +9.9
   global route overflow, final          0               0              0
   router markers                        0               0              0
   standard cell and tap area, um2       6,374.8         6,448.0        6,471.5
   ====================================  ==============  =============  ==============

The worst ten setup endpoints of flat timing on top-finish-10 (flat-4, functional mode,
SS) are these.

::

   u_dispatch1.active$_DFF_P_/D             1416.2 1384.6   31.6 (MET)
   u_dispatch1.outstanding[17]$_DFF_P_/D    1406.6 1369.7   36.9 (MET)
   u_dispatch6.active$_DFF_P_/D             1416.5 1379.3   37.3 (MET)
   u_gearbox0.word_data[41]$_DFF_P_/D       1417.6 1377.7   39.9 (MET)
   u_dispatch5.outstanding[15]$_DFF_P_/D    1393.0 1352.8   40.2 (MET)
   u_dispatch2.active$_DFF_P_/D             1418.8 1378.1   40.7 (MET)
   u_gearbox1.word_data[24]$_DFF_P_/D       1411.6 1367.4   44.2 (MET)
   out_group[3] (output)                     958.7  911.8   47.0 (MET)
   u_dispatch4.outstanding[16]$_DFF_P_/D    1402.6 1353.1   49.5 (MET)
   u_dispatch0.outstanding[17]$_DFF_P_/D    1403.1 1353.3   49.8 (MET)

The lanes' ``query_ready`` into the dispatch counters now lead, and the gearboxes'
word-select paths stand 8 to 13 ps behind them. The 42 trees did not reach the word
selects themselves. Timing-driven placement had already put a buffer behind each
select's driver, so at the tree step the select drove one load, and repair later grew
the chain again behind that buffer: on top-finish-10 gearbox 1's select still runs
through five buffers (HB1, BUFx3, BUFx3, BUFx2, BUFx3), gearbox 0's through four.

5 Trees behind placement's buffers: top-trees-2 and top-finish-11
=================================================================

The tree step was then made to follow a net through the buffers behind it, take them
out and build the tree on the loads at the end.

top-trees-2 found 386 such nets and took out 2,446 buffers. Among them were the
beat's data bits, which leave the ingress registers through an inverter and reach all
eight gearboxes, so their trees ran the band's length from a small gate whose net
was kept from repair. Placement ended at -278.1 ps (``u_ingress.beat_data[118]`` into
gearbox 3, an INVxp67 driving 53.4 fF at a 1,234 ps slew), and the run was stopped.

top-finish-11 kept the tree step to nets whose loads lie within 150 um, one lane's slice:
129 trees, 428 placement buffers taken out. Gearbox 5's word select then reached its
registers in 118 ps, from its OR2 through one BUFx4f. But the select is also on the
shortest path into ``word_data``, from the lane's ``word_ready`` at FF, and hold repair
padded those endpoints. Repair on global routes left ``u_gearbox5.word_data[45]`` at
+5.0 ps with three hold buffers (150 ps) at its D pin, and extraction took it to
-14.3 ps. The run was not kept.

.. table:: The trees behind placement's buffers

   =================================  ==============  ===============
   Figure                             top-trees-2     top-finish-11
   =================================  ==============  ===============
   select trees                       386             129
   placement buffers taken out        2,446           428
   setup at SS, placement             -278.1 ps       -8.7 ps
   setup at SS, global routes,        \-              +5.0 ps
   repaired (word select)
   setup at SS, extracted (flow)      \-              -14.6 ps
   hold at FF, extracted (flow)       \-              +8.8 ps
   standard cell and tap area, um2    \-              6,790.6
   =================================  ==============  ===============

6 Where the margin stands
=========================

top-finish-10 is the final top layout. Its flat setup margin of +31.6 ps meets the aim
of +30 ps, and hold at FF of +9.9 ps meets the 8 ps kept for the lanes' views. The
cause of the old margin, a wide select behind a chain of small buffers, is removed for
the 42 selects that were wide at placement, and stays for the gearboxes' word selects,
which carry both the slowest and, at FF, the fastest path into ``word_data``. The next
step there is in the RTL: a word select registered, or replicated per byte group, so
that the registers' D pins are no longer where setup and hold meet. That is an RTL change
after the freeze and is left open.
