.. ---------------------------------------------------------------
.. README.rst  Table of layout runs that decided something
.. ---------------------------------------------------------------

====
Runs
====

Each row is one run of the layout flow that changed the flow or confirmed a change,
in the order they were made. Setup is the worst slack at SS and hold the worst at
FF, in ps, on extracted wires for the routed stages and on placement estimates for
the others. Overflow is that of the final global route, in tracks, and the marker
count that of the router after detailed routing. Area is the standard cell and tap
area in um2. The RTL was still being corrected while these runs were made, so
consecutive runs often start from different netlists, and a timing figure compares
only with the figures of its own run. Each run's record gives the cause and the fix.
A dash marks a figure that the run did not reach or did not record.

.. table:: Layout runs

   ==============  =====  ============  ========  ========  =====  ========  =======  =======
   Run             Level  Stage         Setup     TNS       Hold   Overflow  Markers  Area
   ==============  =====  ============  ========  ========  =====  ========  =======  =======
   lane-cts-1      lane   clock tree    -2.1      \-        -27.7  \-        \-       \-
   lane-cts-2      lane   clock tree    +37.6     0         +10.0  \-        \-       2730.9
   lane-cts-3      lane   clock tree    +39.2     0         +10.0  \-        \-       2740.8
   lane-route-1    lane   route         +48.2     0         +10.7  0         1        2793.8
   lane-route-2    lane   GDS, views    +39.8     0         +10.1  0         0        2706.8
   lane-route-3    lane   GDS, views    +116.7    0         +12.6  0         0        2828.4
   lane-route-4    lane   GDS, views    +92.9     0         +14.0  0         0        2863.4
   top-place-1     top    placement     -351.5    -4178.8   \-     \-        \-       \-
   top-place-2     top    placement     -22.3     -173.1    \-     \-        \-       \-
   top-finish-1    top    GDS           -2.1      -4.9      +7.0   0         0        \-
   top-finish-2    top    GDS           -16.0     -16.0     +11.0  \-        0        \-
   top-finish-3    top    GDS           +38.5     0         +7.1   \-        0        6392.0
   top-finish-4    top    GDS           +22.8     0         +8.7   0         0        6522.0
   top-finish-5    top    GDS           +7.8      0         +9.0   0         4950     6449.2
   top-finish-6    top    GDS           +18.9     0         +4.9   0         0        \-
   top-finish-7    top    GDS           +30.6     0         +5.2   0         224504   \-
   top-finish-8    top    GDS           +4.2      0         +9.0   0         0        6396.0
   top-finish-9    top    GDS           +12.2     0         +9.7   0         0        6374.8
   top-trees-1     top    GDS           +29.6     0         +7.9   0         0        6448.0
   top-band-1      top    global route  \-        \-        \-     6905      \-       \-
   top-band-2      top    route, stop   -267.4    \-        \-     0         28548    \-
   top-band-3      top    route         -4.5      \-        +4.7   0         0        6744.4
   top-finish-10   top    GDS           +31.1     0         +9.9   0         0        6471.5
   top-trees-2     top    placement     -278.1    \-        \-     \-        \-       \-
   top-finish-11   top    GDS           -14.6     \-        +8.8   0         0        6790.6
   top-column-1    top    placement     \-        \-        \-     225       \-       \-
   top-column-2    top    global route  \-        \-        \-     119818    \-       \-
   top-column-3    top    route         -84.0     \-        +9.8   0         0        \-
   top-column-4    top    \-            -321.3    \-        \-     \-        \-       \-
   top-column-5    top    route         -22.2     \-        +2.8   0         0        6509.7
   top-column-6    top    route         -6.4      \-        +4.1   0         0        6641.8
   top-column-7    top    route         -36.4     \-        -9.6   0         0        6603.5
   top-column-8    top    route         -40.9     \-        -14.8  0         0        \-
   top-column-9    top    route         -5.1      \-        +9.3   0         0        \-
   top-column-10   top    route         +19.9     0         +5.0   0         0        6661.1
   top-column-11   top    route         -19.4     \-        +7.5   0         0        6788.8
   top-column-12   top    route         +4.1      0         +7.9   0         0        6714.6
   top-column-13   top    route         +21.2     0         +10.6  0         0        6642.9
   top-column-14   top    GDS           +26.9     0         +12.3  0         0        6683.9
   top-column-15   top    route         -133.7    \-        -1.5   0         \-       6852.1
   top-column-16   top    GDS           +2.0      0         +10.3  \-        0        6698.8
   top-column-17   top    global route  -135.4    \-        \-     \-        \-       \-
   top-column-18   top    route, stop   -163.4    \-        +13.7  \-        \-       \-
   top-column-19   top    ECO           +2.1      0         +10.3  \-        \-       \-
   top-column-20   top    route, stop   -10.4     \-        +9.6   \-        \-       \-
   top-column-16r  top    GDS           +2.0      0         +10.3  0         0        6698.8
   top-column-21   top    GDS           +11.3     0         +10.8  0         0        6981.0
   top-column-22   top    global route  -24.6     \-        \-     \-        \-       \-
   top-column-23   top    GDS           +24.9     0         +11.1  0         0        6881.6
   top-column-24   top    global route  -166.8    \-        \-     \-        \-       \-
   top-column-25   top    GDS           +25.8     0         +10.8  0         0        6769.9
   lane-route-5    lane   GDS, views    +95.0     0         +15.3  0         0        2906.8
   top-spares-1    top    place, stop   \-        \-        \-     \-        \-       \-
   top-spares-2    top    route         +23.7     0         +15.9  0         0        6870.5
   lane-route-6    lane   GDS, views    +112.7    0         +14.7  0         0        2904.8
   top-spares-3    top    route, stop   -658.1    \-        +6.2   0         \-       7012.1
   top-spares-4    top    route, stop   -830.0    \-        \-     0         \-       \-
   top-spares-5    top    route, stop   -829.5    \-        \-     0         \-       \-
   top-spares-6    top    GDS           +40.2     0         +10.5  0         0        6896.7
   top-spares-7    top    GDS           -5.5      \-        +10.1  0         0        6891.6
   top-spares-8    top    GDS           -2.4      \-        +10.4  0         0        6892.7
   top-spares-9    top    GDS           +31.3     0         +10.8  0         0        6884.2
   lane-rev02-1    lane   ECO, GDS,     +112.7    0         +14.7  \-        0        2904.8
                          views
   top-rev02-1     top    ECO, GDS      +31.3     0         +10.8  \-        0        6884.2
   lane-rev03-1    lane   GDS, views    +72.4     0         +14.4  0         0        2906.7
   top-rev03-1     top    GDS           -8.2      \-        +10.2  \-        \-       \-
   top-rev03-2     top    GDS           +34.1     0         +10.5  0         0        6743.5
   top-rev03-3     top    GDS           -18.6     \-        +11.3  \-        \-       6861.3
   top-rev03-4     top    GDS           +7.0      0         +11.5  \-        \-       6844.9
   top-rev03-5     top    GDS           +34.4     0         +10.2  0         0        6708.9
   lane-rev03-2    lane   GDS, views    +98.3     0         +13.5  0         0        2891.1
   top-rev03-6     top    GDS           -283.0    \-        +10.5  0         0        6961.7
   top-rev03-7     top    GDS           +19.3     0         +10.2  0         0        6825.1
   lane-rev03-3    lane   GDS, views    +97.6     0         +12.8  0         0        2893.4
   top-rev03-8     top    GDS           +31.4     0         +10.2  0         0        6823.8
   top-rev03-9     top    GDS           +8.0      0         +10.1  0         0        6815.3
   ==============  =====  ============  ========  ========  =====  ========  =======  =======

The first lane run was stopped at the tree and timed before repair. The placement
rows of the top give the hold at SS only, with ideal clocks, and are left out. The
overflow of top-column-1 is that of placement's global route, and that of top-column-2
the failed global route after repair. The record of top-column-4 keeps only its
``in_data`` slack. top-column-17 gives setup on repaired global routes, and
top-column-19 the router's own estimate after its ECO rounds. top-column-16r is
top-column-16 rebuilt from its scripts, and top-column-22 and -24 give setup on
repaired global routes. From lane-route-6 and top-spares-3 on, the overflow is the one
left at the end of repair's incremental global route. top-spares-4 and -5 give setup
on repaired global routes. The ECO runs lane-rev02-1 and top-rev02-1 route only the nets
that the patch changed, by incremental global and detailed route, and record the
router's markers but no overflow.

Records:

* ``lane_clock_tree.rst``: lane-cts-1 to lane-cts-3, where the SRAMs are clocked.
* ``lane_route.rst``: lane-route-1 and lane-route-2, the stacked banks and the
  routed timing.
* ``lane_signoff.rst``: lane-route-2 to lane-route-4, port buffers, hold margin and
  held nets, with the sign-off figures.
* ``top_placement.rst``: top-place-1 and top-place-2, the scan order and the
  ingress control.
* ``top_finish.rst``: top-finish-1 to top-finish-4.
* ``top_ir.rst``: top-finish-5 to top-finish-8, the top's power grid and its IR
  drop.
* ``top_closure.rst``: top-finish-9 to top-finish-11, the aim of repair on global
  routes, the select trees and the top's setup margin.
* ``top_outline.rst``: top-band-1 to top-band-3, lower bands for the outline aspect.
* ``top_column.rst``: top-column-1 to top-column-25, the outline of release 1.1 with
  the west column, the ECO stage on the routed top, the runs after top sign-off run 6,
  the first approach's outcome, and the second approach (the drop measured first, the
  band middle, the head gate and the ingress pins' buffers) that made release 1.1.
* ``timing_gap.rst``: why sign-off's top setup figure differs from the flow's.
* ``layout_checks.rst``: the stages' own checks, each seen to fail once.
* ``clean_build.rst``: the layouts and ``make signoff`` rebuilt from a clean clone.
* ``release.rst``: releases 1.0 to 1.3, ``make signoff`` and the release bars from a
  clean clone.
* ``spares.rst``: lane-route-5, top-spares-1 and top-spares-2, spare cell groups at
  both levels.
* ``capture.rst``: the scan capture mode timed on the layouts of release 1.1, with
  its hold misses on the reset pins' synchronizers.
* ``wire_estimate.rst``: the overflow after repair, the wire estimate against
  extraction, and repair on estimates made again after each step.
* ``top_release12.rst``: lane-route-6 and top-spares-3 to top-spares-9, the layouts of
  release 1.2.
* ``eco_rev02.rst``: lane-rev02-1 and top-rev02-1, the metal-only ECO of revision
  0x02 on release 1.2's layouts, with its sign-off runs, DRC draws and own checks.
* ``rev03.rst``: lane-rev03-1 to -3 and top-rev03-1 to -9, the layouts of revision
  0x03 from main's sources.

Sign-off runs are recorded in ``signoff_lane.rst`` and ``signoff_top.rst``, flat
timing in ``flat_timing.rst``, and the figures of the last whole run of each level
in ``signoff.csv``.
