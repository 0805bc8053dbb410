.. ---------------------------------------------------------------
.. wire_estimate.rst  Overflow after repair and wire estimates
.. ---------------------------------------------------------------

==============================================
Overflow after repair and the wire estimate
==============================================

1 Overflow at the end of repair's incremental route
===================================================

Repair on global routes ends with an incremental global route. On top-column-25 the
router reported the 447 tracks of overflow that this route starts from and gave no
figure at its end, so detailed routing began without one. Given ``-verbose``, the same
command ends with the router's final congestion table, whose Total row is the overflow
left. Both route stages now keep that output, write ``overflow_repaired`` into the
repaired summary and the stage's summary, and stop before detailed routing unless it
is zero. The reading of the router's message is kept with the tools.

The route stages of both levels were run again from the released tree databases
(lane-route-4 and top-column-25) up to the start of detailed routing, four threads,
as run route-overflow-1. The kit's wire values were used, as in release 1.1. Repair
gave the released figures to the last digit, so the overflow below is that of the
released layouts.

.. table:: Overflow of the incremental route after repair (route-overflow-1)

   ======  =================  ===============  ==================  =================
   Level   Overflow at its    Overflow at its  Setup at SS,        Hold at FF,
           start, tracks      end, tracks      repaired, ps        repaired, ps
   ======  =================  ===============  ==================  =================
   lane    0 (not reported)   0                +38.3               +16.0
   top     447                0                +33.2               +22.8
   ======  =================  ===============  ==================  =================

The stop was seen to work on a copy of the top's route script that removed 93% of
the capacity of M2 to M7 before repair. The stage ended with these lines, before
detailed routing::

   4_route.repaired: overflow_repaired 636435
   route: repair's incremental global route left 636435 tracks of overflow

The ECO rounds route globally and in detail inside one router command, so the overflow
of their incremental routes is taken from the router's messages, and zero markers after
each kept round are the bar. The ECO stage writes them to ``4_eco.rounds`` and stops on
a kept round that leaves a marker. The table gives top-column-25's rounds, read from
the released ECO log by the same procedure.

.. table:: ECO rounds of top-column-25

   =====  ======  ======================  ======================  =======
   Round  Fate    Overflow carried into   Gcell edges over after  Markers
                  the round, tracks       its incremental route
   =====  ======  ======================  ======================  =======
   1      kept    not reported            congestion reported,    0
                                          no figure
   2      kept    5                       4                       0
   =====  ======  ======================  ======================  =======

The procedure was seen to fail on a copy of that log with two markers added to round 2
(``round 2 kept with 2 router markers``) and on empty output (``no round's fate``).

2 Estimate against extraction, net by net
=========================================

``make wire-compare`` (run wires-1) reads the final databases of both levels, takes
their detailed wires off, routes their netlists and placements globally, and writes the
global-route estimate with the kit's values. It then estimates once more for each signal
layer, with that layer at 1 kOhm/um and 1 fF/um and all others at 0, which gives the
length that the estimate prices on each layer for every net, and once with the vias
alone. These add up to the kit's estimate within 1% on all but three port nets of the
lane (3.1% at worst). Against each level's flow extraction (``5_finish.spef``), the
resistance and capacitance of each layer were fitted by least squares over the signal
nets of both levels with at least 10 um of estimated wire (5,286 lane nets, 12,980 top
nets). Clock nets are left out, and the clock wire setting stays. A fit of each net's
relative error was tried first and gave negative resistances on four layers, because
short nets carry mostly via and pin resistance.

The table gives the kit's values, the fitted ones with their standard error, and the
ratio of extraction to the estimate over the nets that run at least 70% on the layer
(10th, 50th and 90th percentile).

.. table:: Per-layer values, kit and fitted (wires-1)

   =====  ======  ======  ====  ======  ======  ======  ================  ================  ================  ================
   Layer  R kit   R fit   +-    C kit   C fit   +-      C ext/est, kit    C ext/est, fit    R ext/est, kit    R ext/est, fit
          Ohm/um  Ohm/um        fF/um   fF/um
   =====  ======  ======  ====  ======  ======  ======  ================  ================  ================  ================
   M2     46.23   26.15   0.22  0.1845  0.1884  0.0007  0.78, 0.96, 1.13  0.76, 0.94, 1.12  0.41, 0.57, 0.82  0.64, 0.87, 1.22
   M3     36.33   29.14   0.29  0.1540  0.1576  0.0009  0.84, 1.02, 1.18  0.82, 1.01, 1.16  0.65, 0.87, 1.04  0.77, 1.02, 1.20
   M4     20.31   23.07   0.20  0.1894  0.1827  0.0006  0.75, 0.93, 1.09  0.77, 0.95, 1.12  0.73, 0.95, 1.25  0.72, 0.92, 1.19
   M5     19.30   20.60   0.24  0.1716  0.1581  0.0008  0.76, 0.94, 1.09  0.81, 1.00, 1.17  0.90, 1.05, 1.28  0.87, 1.02, 1.26
   M6     11.86   18.82   0.16  0.1761  0.1726  0.0005  0.75, 0.96, 1.13  0.77, 0.98, 1.16  0.91, 1.15, 1.60  0.73, 0.92, 1.25
   M7     12.53   12.29   0.13  0.1470  0.1543  0.0006  0.95, 1.08, 1.21  0.91, 1.04, 1.17  0.89, 0.98, 1.28  0.91, 0.99, 1.29
   =====  ======  ======  ====  ======  ======  ======  ================  ================  ================  ================

Summed over the fitted nets, the kit's values already read close to extraction, and the
fit takes out what is left. The spread from net to net is hardly changed.

.. table:: Sums over the fitted nets and the ratio of extraction to the estimate (wires-1)

   =====  ======  ======  ========  ========  =========  =========  ================  ================
   Level  Values  Nets    C est,    C ext,    R est,     R ext,     C ext/est         R ext/est
                          pF        pF        MOhm       MOhm       (10th, 50th,      (10th, 50th,
                                                                    90th)             90th)
   =====  ======  ======  ========  ========  =========  =========  ================  ================
   lane   kit     5,286   35.82     34.28     6.150      5.978      0.79, 0.96, 1.10  0.76, 0.97, 1.17
   lane   fitted  5,286   34.93     34.28     5.980      5.978      0.81, 0.98, 1.12  0.77, 0.98, 1.19
   top    kit     12,980  90.62     89.82     13.924     12.930     0.81, 0.99, 1.16  0.60, 0.95, 1.32
   top    fitted  12,980  89.76     89.82     12.918     12.930     0.82, 1.00, 1.17  0.71, 0.98, 1.29
   =====  ======  ======  ========  ========  =========  =========  ================  ================

The estimate prices 20% more wire than detailed routing lays on the lane's fitted nets
(208,400 um against 174,200 um) and 17% more at the top (511,900 um against 438,300 um),
with more of it on M2 and M6 and, at the top, less on M5. The extracted capacitance per
um of laid wire is higher than the kit's, which makes up for the longer estimate in the
sum. The fitted values are written to ``flow/common/wire_rc.tcl`` by the same target,
and ``set_wire_parasitics`` reads them after the kit's values. They enter only the
global-route estimate. Placement's estimate keeps the kit's single signal value.

3 The gap on the worst paths
============================

``make wire-timing`` (run wires-2) times every endpoint of the final layouts, setup at
SS and hold at FF, on fresh global routes with the kit's values and with the fitted
values, and on the flow's extraction. The extraction reproduces the final summaries
(lane +93.0 and +14.0 ps, top +25.8 and +10.8 ps). The tables give the five worst
endpoints by extraction and the mean difference over the worst 100.

.. table:: Worst setup paths at SS, estimate against extraction, ps (wires-2)

   =====  ==================================================  ======  ======  ======  =======  =======
   Level  Endpoint (startpoint)                               Kit     Fitted  Extr.   Kit -    Fitted -
                                                                                      extr.    extr.
   =====  ==================================================  ======  ======  ======  =======  =======
   lane   ``u_query.pending_high[17]`` (``pending_rows[0]``)  +87.1   +86.6   +93.0   -5.9     -6.3
   lane   ``u_query.pending_high[16]`` (``pending_rows[0]``)  +95.9   +95.3   +101.4  -5.5     -6.0
   lane   ``u_diagonal.segment_match[63]``                    +112.4  +125.5  +109.9  +2.5     +15.7
   lane   ``u_compare.suffix_fits``                           +102.7  +103.4  +110.0  -7.4     -6.6
   lane   ``u_compare.equal[42]``                             +93.2   +102.7  +113.4  -20.2    -10.7
   lane   worst 100 endpoints, mean                                                   -25.3    -17.8
   top    ``u_ingress.head_open`` (``in_type[1]``)            -11.1   -28.2   +25.8   -36.9    -54.0
   top    ``u_gearbox3`` stream entry 0, bit 118              +43.3   +38.0   +26.5   +16.7    +11.5
   top    ``u_gearbox7`` prior entry 0, bit 118               +38.4   +33.1   +27.2   +11.2    +5.9
   top    ``u_gearbox7`` stream entry 0, bit 118              +36.5   +31.8   +27.6   +8.9     +4.2
   top    ``u_gearbox3`` stream entry 1, bit 118              +47.2   +41.7   +29.6   +17.6    +12.1
   top    worst 100 endpoints, mean                                                   +3.3     -2.7
   =====  ==================================================  ======  ======  ======  =======  =======

.. table:: Worst hold paths at FF, estimate against extraction, ps (wires-2)

   =====  ==================================================  ======  ======  ======  =======  =======
   Level  Endpoint                                            Kit     Fitted  Extr.   Kit -    Fitted -
                                                                                      extr.    extr.
   =====  ==================================================  ======  ======  ======  =======  =======
   lane   ``u_compare.equal[310]`` scan input                 +21.1   +19.2   +14.0   +7.1     +5.2
   lane   ``u_program_control.pattern_chars[101]``            +17.1   +17.9   +15.2   +2.0     +2.7
   lane   ``u_input`` prior entry 1, bit 28, scan input       +17.3   +17.3   +15.4   +2.0     +1.9
   lane   worst 100 endpoints, mean                                                   +0.9     +0.9
   top    ``u_gearbox1`` stream entry 1, bit 133, scan input  +30.2   +38.4   +10.8   +19.4    +27.5
   top    ``u_gearbox1`` stream entry 0, bit 166, scan input  +24.3   +20.4   +11.7   +12.6    +8.8
   top    ``u_gearbox6.word_data[6]`` scan input              +15.5   +13.4   +12.1   +3.4     +1.3
   top    worst 100 endpoints, mean                                                   +10.7    +10.1
   =====  ==================================================  ======  ======  ======  =======  =======

The worst slack of each level moves as follows: lane setup +27.2 (kit) and +36.2
(fitted) against +93.0 ps, lane hold +15.7 and +15.0 against +14.0 ps, top setup
-11.1 and -28.2 against +25.8 ps, top hold +8.2 and +2.0 against +10.8 ps. The same
script on the route stage's databases (run wires-3) gave the top +13.3 and +20.0
against +8.4 ps of setup and +10.1 and +0.6 against +6.1 ps of hold, and the lane as
on its final layout.

The gap that release 1.1 recorded, +33.2 ps of setup and +22.8 ps of hold at FF on
repair's global routes against +8.4 and +6.1 ps extracted, is mostly not a matter of
the layer values. In a session that repeated top-column-25's route stage from its tree
(run wires-4), the estimate of the same global routes changed when the clock wire value
was set again after repair, with nothing else changed.

.. table:: Top-column-25's route stage, estimates of the same global routes after repair (wires-4)

   ==================================================  ===========  ============
   Estimate                                            Setup at     Hold at FF,
                                                       SS, ps       ps
   ==================================================  ===========  ============
   as the route stage made it, kit's values            +33.2        +22.8
   the same again                                      +33.2        +22.8
   after the clock wire value is set again             +11.1        +12.9
   after that, fitted values                           +14.5        +7.1
   extraction of the routed stage (flow report)        +8.4         +6.1
   ==================================================  ===========  ============

The difference lies in the clock tree: on the worst path the capture clock reached the
gearbox register about 10 ps later in the route stage's estimate, and the tree's trunk
nets read up to 56% more capacitance than extraction (``clkbuf_2_1_0_clk``: 35.2 fF
estimated, 32.1 fF after the value is set again, 22.5 fF extracted). Before repair,
setting the values again changed nothing (-50.0 ps and -41.2 ps either way). The step
of repair that leaves the estimate in this state was not isolated, because estimates
made between the repair steps changed the repair itself.

4 Why the gap does not close
============================

The fitted values match extraction in the sum and in the median, but the worst paths
are set by single nets and by the clock tree, which per-layer figures cannot model:

* Detours and layers. Over the nets of 20 um or more, the global routes run 11 to 13%
  longer than detailed routing at the median and 39 to 44% longer at the 90th
  percentile, and often on other layers. At the top the global routes of the select
  trees' leaf nets are three to four times their routed length. The lane's compare
  paths from the dictionary's value registers, whose wires cross the macros, read 34
  to 45 ps worse on the estimate. Their nets were not traced one by one.
* Coupling. Net to net, extraction reads from 18% under to 17% over the fitted
  estimate (10th and 90th percentile at the top). Coupling to the neighbours of each
  wire, which the flow's extraction holds as a third of the top's capacitance, is one
  cause of that spread that no layer figure can follow.
* Vias and pin access. Resistance on M2 and M6 is fitted with the kit's via values
  kept, and the via share of short nets is not separated from the layer's, which is
  why M2 falls to 26.2 Ohm/um and M6 rises to 18.8 Ohm/um.
* The clock tree. Its trunk nets are left out of the fit, and their estimate is well
  above extraction (section 3), which moves setup and hold by the difference between
  the launch and capture branches.

With the fitted values the mean gap over the worst 100 setup endpoints falls from
-25.3 to -17.8 ps in the lane and from +3.3 to -2.7 ps at the top, and the hold gap
is unchanged (+0.9 and +10.1 ps). The top's worst setup endpoint, ``head_open`` from
``in_type[1]``, reads 17 ps worse with the fitted values. Its wires run mostly on M6 and
M7 (run record "Top outline 2.52 to 1", section 8.2), and M6 takes the higher
resistance.

5 Estimating again after each repair step
==========================================

Section 3 left the state of the estimate after repair unexplained. Estimating every net
again after repair, with the same values set again, moves more than the clock tree: on
the worst path of the same global routes the data cells also slow down (an
``INVxp67`` from 20.4 to 38.3 ps), so repair leaves the nets that it changed on
estimates of its own, and its later steps and the stage's report read them. The route
stages now estimate every net again after ``repair_design``, after setup repair and
before the report (``estimate_again`` in the stage procedures). The runs below repeat
the route stage from the released tree databases with that change, six threads for the
top and four for the lane, and give repair's estimate after the incremental route
against the extraction of the same stage after detailed routing.

.. table:: Route stage, repaired estimate against extraction, ps

   ========  =====  ======  ==============  ===============  ===============  =============  =============
   Run       Level  Values  Estimated       Repaired,        Extracted,       Gap, setup     Gap, hold
                            again           setup / hold     setup / hold
   ========  =====  ======  ==============  ===============  ===============  =============  =============
   released  top    kit     no              +33.2 / +22.8    +8.4 / +6.1      +24.8          +16.7
   wires-6   top    kit     each step       +54.9 / +22.8    +35.4 / +4.7     +19.5          +18.1
   wires-7   top    fitted  each step       +44.1 / +21.9    +31.1 / +11.7    +13.0          +10.2
   lane-5    lane   kit     no              +93.9 / +16.1    +95.6 / +15.4    -1.7           +0.7
   wires-10  lane   fitted  no              +62.0 / +16.0    +80.6 / +8.7     -18.6          +7.3
   wires-8   lane   kit     each step       +107.9 / +16.1   +112.7 / +14.7   -4.8           +1.4
   wires-9   lane   fitted  each step       +62.2 / +16.0    +80.0 / +9.9     -17.8          +6.1
   ========  =====  ======  ==============  ===============  ===============  =============  =============

Lane-5 is the lane's route stage of lane-route-5, with spares and the kit's values, and
run wires-5 is the session of section 3 repeated with every net estimated again (+11.1
and +12.9 ps). At the top, estimating again gives repair a truer aim, and the routed
setup rises from +8.4 to +35.4 ps; the fitted values then narrow the gap to 13 ps of
setup and 10 ps of hold, and keep 7 ps more hold after detailed routing. In the lane
the fitted values, which the top's nets dominate, read the worst paths 18 ps low in
setup and 6 ps high in hold, where the kit's values read within 5 and 2 ps. Each level
therefore takes the values that its own comparison favours: the top the fitted ones and
the lane the kit's (``wire_values`` in each level's settings), with every net estimated
again after each repair step at both levels.

The gap does not close to zero at the top. The causes of section 4 stand, and most of
what is left is hold on the gearboxes' scan inputs and the clock trunks, which the ECO
stage mends on extracted wires.

6 Not done or not checked
=========================

* The tree stage's repair was not given the same treatment, as it was not measured.
* One fit serves both levels, and only the top uses it. Fitted on one level alone, M3
  capacitance differs by 27% (lane 0.167, top 0.131 fF/um), so per-level values would
  fit each better.
* Only the flow's extraction was compared. Sign-off's extraction reads the top's
  capacitance about 8.5% lower (run record "Top setup: the flow's figure and sign-off's").
* Runs wires-3 to wires-10 and route-overflow-1 were scratch sessions outside the
  build folder, not kept. Run wires-1 and wires-2 are ``make wire-compare`` and ``make
  wire-timing`` at four threads, which write ``build/wire_compare``.
