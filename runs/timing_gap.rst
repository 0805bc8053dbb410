.. ---------------------------------------------------------------
.. timing_gap.rst  Top setup figures of the flow and of sign-off
.. ---------------------------------------------------------------

===========================================
Top setup: the flow's figure and sign-off's
===========================================

1 What was compared
===================

On top-finish-9 (commit 9ca549f) the worst setup path of the top runs from lane 1's
``word_ready[1]`` through gearbox 1's word select into ``u_gearbox1.word_data[44]``.
Three timings of the same layout at SS in functional mode disagree on it. The flow's
finish report on the lanes' timing views gives +12.2 ps, flat timing (flat-3 in
``runs/flat_timing.rst``) +12.5 ps, and sign-off's whole run 4 on the lanes' views
+26.7 ps (``runs/signoff_top.rst``). The path, its cells and its constraints are the
same in all three.

The lines below are from the finish report and from sign-off's setup report of run 4.

::

   finish report                                   sign-off, run 4
     285.5 ^ u_lane1/clk (peu_lane)                  0.2897 ^ u_lane1/clk (peu_lane)
     764.5 ^ u_lane1/word_ready[1] (peu_lane)        0.7680 ^ u_lane1/word_ready[1] (peu_lane)
    1340.9   data arrival time                       1.3326   data arrival time
    1394.7 ^ u_gearbox1.word_data[44]$_DFF_P_/CLK    1.4010 ^ u_gearbox1.word_data[44]$_DFF_P_/CLK
      21.3   clock reconvergence pessimism           0.0215   clock reconvergence pessimism
      12.2   slack (MET)                             0.0267   slack (MET)

The same endpoint was then timed with one ingredient changed at a time: the top's
parasitics, the timer, the corners loaded in one session, the libraries, the lanes'
timing view and the derates. Each session ran on two cores.

2 Path figures under each model
===============================

The table gives the path's figures in ps under each model. The launch is the clock
arrival at lane 1's ``clk`` pin (flat, at the lane's first clock buffer behind it,
``u_lane1/clkbuf_0_clk/A``), and the capture is the early clock arrival at the gearbox
register after the capturing edge. The setup uncertainty is 28 ps in every model. Rows
a and c are the reports of the flow and of sign-off; every other row was timed here.

.. table:: Worst top path under each model, SS, functional mode

   ===  ==============================================  ======  ======  =======  =======  =====  =====  ======
   Row  Model                                           Timer   Launch  Data     Capture  CRPR   Setup  Slack
   ===  ==============================================  ======  ======  =======  =======  =====  =====  ======
   a    finish report: lane views, the flow's SPEF,     router  285.5   1340.9   451.7    21.3   34.9   +12.2
        three corners in one session
   b    flat, the flow's SPEF at both levels (flat-3)   router  285.7   1340.6   451.7    21.3   34.9   +12.5
   c    sign-off run 4: lane views, sign-off's SPEF     open    289.7   1332.6   458.0    21.5   35.3   +26.7
   d    lane views, sign-off's SPEF                     router  289.6   1332.5   457.9    21.5   35.2   +26.7
   e    lane views, the flow's SPEF                     open    285.6   1341.0   451.8    21.3   34.9   +12.2
   f    lane views, sign-off's extractor without        router  282.1   1319.7   445.7    21.1   35.7   +26.5
        cut resistance
   g    lane views made from sign-off's lane SPEF,      router  289.6   1331.3   457.9    21.5   35.2   +27.8
        sign-off's top SPEF
   h    flat, sign-off's SPEF at both levels            router  289.9   1331.0   457.9    21.5   35.2   +28.2
   i    lane views, the flow's SPEF, derates off        router  271.9   1277.1   475.4    4.5    34.9   +83.0
   j    lane views, sign-off's SPEF, derates off        router  275.8   1269.0   482.0    4.5    35.2   +97.3
   ===  ==============================================  ======  ======  =======  =======  =====  =====  ======

Row a was reproduced to 0.01 ps by a session that reads the finish stage's database,
its SPEF and all three corners as the finish stage does, and by one with SS alone. Row
c was reproduced to 0.01 ps by the open timer reading sign-off's database, its SPEF and
its libraries as its session script does. Flat, the open timer gave +12.5 ps on the
flow's SPEF (row b) and +28.5 ps on sign-off's (row h), within 0.4 ps of the router's
timer.

3 Where the 14 ps come from
===========================

Sign-off's +26.7 ps and the flow's +12.2 ps differ by 14.51 ps in the router's timer.
The table takes the flow's model to sign-off's one ingredient at a time, in that timer.

.. table:: The 14.51 ps by cause

   ============================================================  ==========  ========
   Ingredient changed                                            Slack, ps   Change
   ============================================================  ==========  ========
   the flow's model, three corners in one session                +12.15
   SS alone in the session, as sign-off loads it                 +12.15      0.00
   the kit's libraries with sign-off's edit of the clock gates   +12.15      0.00
   the top's SPEF from sign-off's extractor, no cut resistance   +26.45      +14.30
   with the cut resistance that sign-off sets                    +26.66      +0.21
   ============================================================  ==========  ========

Everything else is the same in both. Both read the same lane view,
``build/peu_lane/views/peu_lane_SS.lib``, which was written in a session with one
corner from constraints without a driving cell. A view made again from the lane's
final database is identical but for its date, and with it the open timer gives
sign-off's figures to 0.01 ps. Both take their derates (5% on cells and wires) and the
28 ps of uncertainty from ``constraints/peu_common.sdc`` and propagate the clock from
the built tree. On the lanes' views the two timers agree within 0.03 ps on the same
inputs (rows d and e against a and c). With the derates off, the change of parasitics
alone moves the slack by 14.30 ps (rows i and j), so the derates scale the difference
by 0.21 ps and cause none of it.

The whole difference is therefore the top's extraction. The table splits the 14.51 ps
along the path, from row a's model in the router's timer to row d.

.. table:: The 14.51 ps along the path

   ====================================================  =========  ============  ============
   Part of the path                                      Flow, ps   Sign-off, ps  Slack change
   ====================================================  =========  ============  ============
   launch clock at ``u_lane1/clk``                       285.46     289.61        -4.15
   lane view, ``clk`` to ``word_ready[1]``               479.04     478.27        +0.77
   top data path, ``word_ready[1]`` to the register      576.40     564.61        +11.79
   capture clock at the gearbox register                 451.65     457.94        +6.29
   clock reconvergence pessimism                         21.29      21.45         +0.16
   setup time                                            34.89      35.24         -0.35
   total                                                                          +14.51
   ====================================================  =========  ============  ============

Most of the gain is on the word select's chain of five BUFx2 repair buffers, whose
nets read 9 to 13% less capacitance in sign-off's extraction (``net25835``, the output
of ``load_slew26523``, 4.74 fF against 4.15 fF). Both clock branches arrive later in
sign-off's extraction, because the tree's trunk nets read more capacitance there
(``clknet_2_0_0_clk`` 17.08 fF against 18.43 fF), and the capture branch has ten buffers
below the common point against the launch branch's three, so the capture gains 2.1 ps
more than the launch loses. The lane view's arc is 0.8 ps faster on the lighter load
of ``word_ready[1]``.

4 The two extractions
=====================

The flow extracts the top in the router with the kit's extraction rules; sign-off
extracts the same routed layout with the open extractor and the same rules file, after
setting a resistance on each cut layer. Summed over the 44,843 nets that both SPEF
files hold, the two read as below.

.. table:: Top parasitics of top-finish-9, both extractions

   ==============================  =============  =============  =======
   Figure                          Flow           Sign-off       Ratio
   ==============================  =============  =============  =======
   total capacitance               101.19 pF      92.55 pF       0.915
   grounded capacitance            67.86 pF       44.86 pF       0.661
   coupling capacitance            33.34 pF       47.69 pF       1.431
   resistance, summed              18.86 MOhm     19.13 MOhm     1.014
   total capacitance, median of    \-             \-             0.918
   the 12,825 nets over 2 fF
   ==============================  =============  =============  =======

The router's extractor carries a via resistance of its own: setting the cut
resistance on the database left its SPEF byte for byte the same, and its summed
resistance is within 1.4% of sign-off's, against 12.05 MOhm from sign-off's extractor
without the cut values. The difference that matters is the capacitance, 9.3% more in
the flow's file than in sign-off's, and most of it grounded where sign-off's is
coupling. The timer grounds coupling capacitance, so only the total counts here.

Over the top's 20,630 setup endpoints on the lanes' views, sign-off's SPEF gives a
median of 2.7 ps more slack than the flow's (10% of endpoints gain less than 0.5 ps, 10%
more than 12.3 ps, and the range runs from -28.2 to +33.1 ps). Long, heavily loaded
wires gain most: the four word-select endpoints of gearbox 1 that lead the list gain
13.4 to 16.1 ps, and the 20 endpoints under 60 ps a median of 9.0 ps.

The lanes are extracted the same way. Sign-off times the top on lane views that the
flow made from its own lane extraction. A view made from sign-off's lane SPEF adds
1.2 ps (row g), and flat timing on sign-off's extraction of both levels gives +28.2 ps
(row h), 15.7 ps above flat-3.

5 Which figure to expect
========================

The hand-off carries the flow's extraction of both levels and the lane views made
from it. A chip integrator who times the block from those files will see +12.2 ps on
the lanes' views and +12.5 ps flat on this path, and those are the figures to expect
and to budget with. Sign-off's +26.7 ps, and the +28.2 ps of flat timing on sign-off's
extraction, belong to the open extractor's reading of the same wires, 8.5% lighter. An
integrator who extracts the block again with that extractor will see them instead. The
14 ps are a spread between two extractions of one layout, not margin that either
timing model hides, and the flow's figure is the lower of the two.

6 How it was timed
==================

``scripts/timing_gap.tcl`` times one endpoint at one corner on the lanes' views or flat,
with the SPEF files it is given, and writes the path's figures and the full report.
It runs in the router's timer and in the open timer alike, from the repository's root,
and stops with an error if a figure is missing from the path report, as it did when
given a lane that the path does not cross. The variables are those of flat timing (``LIBS_SS``,
``MACRO_LIBS``) and its own: ``GAP_MODEL``, ``GAP_CORNER``, ``GAP_ENDPOINT``,
``GAP_LANE``, ``GAP_REPORT``, ``GAP_TOP_NETLIST``, ``GAP_TOP_SPEF``, ``GAP_LANE_VIEW``
(empty for flat, with ``GAP_LANE_NETLIST`` and ``GAP_LANE_SPEF``) and ``GAP_NO_DERATE``.

The inputs were copies of ``build/peu/final`` (``peu.v``, 4,965,223 bytes, and
``5_finish.spef``, 70,741,230 bytes), ``build/peu_lane/final`` and
``build/peu_lane/views``, and sign-off's files of the top's run 4 and the lane's run 2
(``build/signoff/peu/parasitics/SS.spef``, 78,313,882 bytes, and
``build/signoff/peu_lane/parasitics/SS.spef``, 41,600,257 bytes, with both levels'
``layout/final.v``). Rows a and c, the session with three corners, the one with
sign-off's libraries, the boundary figures of section 7 and the slack of every
endpoint in section 4 came from scratch sessions that read the layout databases as the
flow and sign-off do, and are not kept. The view of row g was written by
``flow/common/views.tcl`` with sign-off's lane SPEF in place of the flow's, and the
SPEF of row f by the open extractor on sign-off's database without the cut values,
both in a scratch folder.
``make flat-timing FLAT_JOBS=2 FLAT_THREADS=1`` rebuilt flat-3 in ``build/flat_timing``
with the figures of its record. The same target with ``FLAT_FROM=signoff``, for the
functional mode at SS and with ``FLAT_DIR`` in a scratch folder, passed its checks on
sign-off's files of both levels (no net without parasitics, no unconstrained endpoint)
and gave +28.2 ps, the figure of row h, with +97.1 ps inside the lanes against the
lane's own +97.2 ps at sign-off.

7 Not settled or not checked
============================

* Section 5 holds for release 1.0's worst path only. On the layouts of release 1.2 the
  order is reversed on the top's worst path, ``in_lane[1]`` into
  ``u_ingress.head_open``: sign-off's extraction reads the port's long net and the
  clock trunk heavier, and its figure is 17.0 ps below that of flat timing on the
  flow's extraction (run flat-9, ``runs/flat_timing.rst``, section 13). Which way the
  two extractions differ thus depends on the net, and sign-off's figure is not always
  the higher.
* Which extraction is nearer the silicon is not known. Both read the kit's one rules
  file, no reference extraction exists on this kit, and the cause of the different
  split between grounded and coupling capacitance inside the router's extractor was
  not traced.
* Sign-off read the lane view from the folder of the clone that ran run 4, which no
  longer exists. The view in ``build`` reproduces run 4's figures to 0.01 ps and a view
  made again is identical, but the run's own copy was not compared byte for byte.
* The boundary was not part of the gap. The ingress budget is met with +54.8 ps or
  more in every model. The egress margin depends on the timer: the port budget
  counts from a reference register near the mean clock arrival, which the two timers
  choose differently, and the router's timer takes that register's early arrival with
  reconvergence credit where the open timer takes its late one. Egress reads +72.2 ps
  flat on the flow's SPEF, +84.3 ps in the router's timer with one corner, +91.1 ps
  with three, and +111.0 ps in the open timer on the same SPEF (+114.2 ps in run 4).
* Only setup at SS in functional mode was compared, on this endpoint in depth and on
  all endpoints by slack. Hold, shift mode and the other corners were not.
