.. ---------------------------------------------------------------
.. spares.rst  Spare cell groups at both levels
.. ---------------------------------------------------------------

==========================
Spare cells at both levels
==========================

lane-route-5 is the lane of release 1.1 laid out again from placement with spare cell
groups, on the unchanged synthesized netlist. top-spares-1 and top-spares-2 are the
top's placement on the lane's new views, with the top's groups. The groups, their
reach and the checks are described in the layout description, section 8.

1 First top placement
=====================

The first version of the insertion chose group places over the cells as global
placement left them, and legalized afterwards. At the lane this gave 25 groups and
every cell within 22.2 um. At the top (top-spares-1) the stage stopped:

::

   max displacement          118.8 u
   spares: 60 groups, 720 spare gates and 60 spare flops; farthest cell 121.6 um from a group (rebuffer921)
   Error: place.tcl, 47 spares: rebuffer921 is 121.6 um from every group, over 30.0 um

Global placement leaves some top cells over the lanes and in the channels, where there
are no rows, and legalization moves them up to 120 um (release 1.1's placement showed
the same 118.7 um). Groups chosen by those cells ended elsewhere. The insertion now
legalizes first and chooses the places over the legalized cells, so the groups follow
the cells to the rows. The lane was laid out again with that version as lane-route-5.

2 Lane
======

Every lane stage passed its own constraint check in both modes (all ten reports
empty), the place stage's spares reached every cell within 23.1 um, and detailed
routing left no marker. The table compares lane-route-5 with lane-route-4.

.. table:: Lane before and after the spares

   ================================  ============  ============
   Figure                            lane-route-4  lane-route-5
   ================================  ============  ============
   spare groups / cells              0 / 0         22 / 286
   function cells (no taps, fill)    21,572        21,634
   setup at SS, placement            +49.9         +49.9
   setup at SS, final                +92.9         +95.0
   hold at FF, final                 +14.0         +15.3
   global route overflow             0             0
   router markers                    0             0
   cell area, um2                    2,863.4       2,906.8
   row use                           0.672         0.682
   farthest cell from a group, um    \-            23.0
   ================================  ============  ============

The cell area grew by 43.4 um2, of which the spares are 30.5 um2 and the rest is
repair. The final figures are those of the stage's own report on extracted wires
(``build/peu_lane/final/5_finish.summary``). The tree builder put 19 of the 22 spare
flip-flops on leaves with function registers and three on leaves of their own.
``make check-spares-lane`` passes on the final DEF and netlist, and ``make
test-spares`` sees each of its six bad copies fail on its own item:

::

   test-spares: short fails on group contents: group 0: short of {'INVx2_ASAP7_75t_R': 1}, extra nothing
   test-spares: moved fails on places: spare_cell_0_0 stands at (19.818, 19.980), the map says (19.602, 19.980)
   test-spares: untied fails on tied inputs: spare_cell_0_0/A is on no net, not on its group's tie-low spare_tie_0
   test-spares: loaded fails on free outputs: spare_cell_0_0/Y drives _06421_, which reaches pipe_bank[2]$_DFF_P_/D
   test-spares: untimed fails on flops on the tree: spare_flop_0/CLK is on spare_tie_0, driven by spare_cell_0_tie_low (TIELOx1_ASAP7_75t_R), not by a clock buffer
   test-spares: far fails on reach: pipe_bank[2]$_DFF_P_ at (132.000, 0.000) is 43.5 um from the farthest cell of its nearest group
   test-spares: a spare of a withdrawn cell fails the cell-list check

Equivalence of the placed netlist against the RTL (``make equiv-lane
EQUIV_NETLIST=place``) passes with the spares in it. Sign-off's early run on the placed
lane gives SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed. Its note that the limits' capture clock entry matches no mode is
expected until the capture mode is defined. On the finished lane sign-off's
structure, equiv and rtl groups passed (``--only structure,equiv,rtl``, SIGNOFF
PARTIAL, 19 items), the spare flip-flops among the netlist's registers. The floorplan and scan check and the scan trace count the 286 spares apart,
on no chain.

3 Top placement and clock tree
==============================

top-spares-2 placed 41 groups (533 cells), every cell within 23.2 um at placement and
24.1 um after the tree, 18 groups inside the slices and the west column and the rest
in the band's free middle, none in a channel. All 41 spare flip-flops are on ``clk``
and share a leaf of the tree with function registers. The table compares it with
release 1.1's top-column-25.

.. table:: Top placement and tree before and after the spares

   ================================  =============  ============
   Figure                            top-column-25  top-spares-2
   ================================  =============  ============
   setup at SS, placement            +30.5          -28.1
   TNS, placement                    0              -130.0
   hold at SS, placement             +13.7          +12.5
   placement global route overflow   0              0
   die above route capacity          1.7%           1.6%
   setup at SS, tree                 +17.7          +16.2
   hold at FF, tree                  +14.0          +14.0
   slew misses, tree                 9              10
   cell area after the tree, um2     5,484.9        5,591.5
   ================================  =============  ============

Placement's timing, with ideal clocks and before any timing repair, is worse than
release 1.1's on two paths that were not among its worst:

::

   Startpoint: out_ready (input port clocked by clk)
   Endpoint: u_merge.credit[1]$_DFF_P_
      -28.1   slack (VIOLATED)
   Startpoint: u_ingress.beat_data[7]$_DFF_P_
   Endpoint: u_gearbox7.u_prior.g_entry[0].data[7]$_DFF_P_
      -17.0   slack (VIOLATED)

The top's constraint reports of the place, tree and route stages hold the same lines as
release 1.1's (the two resets' input delay, ``reg_addr[1:0]`` and the synchronizers'
first stages) and no other. The tree stage's repair took setup back to +16.2 ps, 1.5 ps short of release 1.1's
tree stage. The cause of the placement loss was not isolated. The insertion now
legalizes the whole placement once before the select trees and the slew repair are
built, where release 1.1 built both on global placement, and the groups take about
57 um2 of the band's rows. A placement of the top with the legalization but no
groups would separate the two, and was not run.

4 Top route
===========

The route stage ran on top-spares-2's tree (``make route-top``). The groups kept
their places, every spare input stayed on its tie-low, and every cell was within
24.5 um of a group on the routed database (the spare check, run by hand on
``build/peu/route/4_route.def``). The table compares the stage with top-column-25's.

.. table:: Top route stage before and after the spares

   =====================================  =============  ============
   Figure                                 top-column-25  top-spares-2
   =====================================  =============  ============
   setup at SS, global routes             -50.0          -69.7
   setup at SS, repaired global routes    +33.2          +22.2
   hold at FF, repaired global routes     +22.8          +23.8
   setup at SS, extracted                 +8.4           +23.7
   hold at FF, extracted                  +6.1           +15.9
   hold at FF, shift, extracted           +6.1           +15.9
   global route overflow                  0              0
   router markers                         0              0
   cell area, um2                         6,756.0        6,870.5
   =====================================  =============  ============

The worst setup path on extracted wires is lane 1's ``word_data`` path into gearbox
1 (+23.7 ps), as on top-column-25. The gap between repaired global routes and
extraction, which top-column-25 lost 24.8 ps of setup to, was 1.5 ps the other way
here, so the route stage's setup figure does not predict the ECO stage's.

5 Not done
==========

The top's ECO and finish stages, its GDS, the spare check on the top's final
database, sign-off of the top and flat timing were not run with the spares in these
runs. They were run on the layouts of release 1.2 (run record "Layouts of release
1.2"). The lane's scan shift simulation was not
run on lane-route-5. The placement loss of section 3 is not explained.
