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
