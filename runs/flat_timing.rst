.. ---------------------------------------------------------------
.. flat_timing.rst  Flat timing of the top with its eight lanes
.. ---------------------------------------------------------------

==============================
Flat timing of the top
==============================

Sign-off times the top with each lane as its Liberty view, so no check there follows
a path through the top and into a lane copy on extracted wires at both ends.
``make flat-timing`` does that. It reads the lane's netlist, which defines
``peu_lane``, and the top's netlist, links ``peu`` with its eight copies, reads the
top's SPEF and then the lane's SPEF once per copy with ``-path u_laneN``, and applies
the project's constraints for each mode with ``clock_tree_built`` set, so clocks are
propagated and port budgets count from the mean clock arrival. Derates are the
constraints' own (5% on cells and nets, 10% on the SRAM macros). Each mode and
corner is one timer session: setup is judged at SS, hold at SS, TT and FF.

A session fails on a missing or empty input, a link error, an error in the log or
a warning that something was not found, any net with loads and without parasitics,
any unconstrained endpoint, negative slack, or a time-out. Its summary lists every
file read, with size and date. The reports stand in ``build/flat_timing/``
(``MODE.CORNER.summary``, ``.timing.rpt``, ``.annotation.rpt``,
``.unconstrained.rpt``, ``.messages``).

1 Run flat-1
============

The inputs were the layout flow's final files. The top's netlist and SPEF were
written by its finish stage after top-finish-4, and that stage's own report on the
lane views gives setup +18.9 ps and hold at FF +4.9 ps. The lane's are those of
lane-route-4.

.. table:: Inputs of flat-1

   ===================  ==========================================  ============
   Input                File                                        Size (bytes)
   ===================  ==========================================  ============
   top netlist          ``build/peu/final/peu.v``                   4,998,848
   top SPEF             ``build/peu/final/5_finish.spef``           70,780,314
   lane netlist         ``build/peu_lane/final/peu_lane.v``         2,598,104
   lane SPEF, 8 reads   ``build/peu_lane/final/5_finish.spef``      36,095,116
   constraints          ``constraints/peu_func.sdc``,
                        ``constraints/peu_shift.sdc``
   Liberty              restricted kit libraries of the corner,
                        the two SRAM views
   ===================  ==========================================  ============

The netlists written without tap and fill cells are read, since those cells have no
timing view. Link gave 216,802 leaf cells. The flow writes one SPEF a level, so the
same file serves all three corners. Every session passed.

::

   link  peu with 8 lane copies, 216802 leaf cells
   check unannotated nets 0, unused outputs 66
   check unconstrained endpoints 0, unused inputs or bounded by set_max_delay 4
   mode   check  corner   wns (ps)     tns (ps) cross (ps) inner (ps)
   func   setup  SS           19.2          0.0       19.2       92.9
   FLAT TIMING PASS func.SS

The figures of flat-1 are listed below in ps. "Crossing" is the worst path through
a lane pin, and "inside" the worst path that starts and ends in one lane copy.

.. table:: Flat-1 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +19.2    0      +19.2     +92.9
   func   hold   SS      +20.4    0      +120.9    +38.0
   func   hold   TT      +9.4     0      +71.7     +25.6
   func   hold   FF      +4.9     0      +43.1     +14.0
   shift  setup  SS      +84.4    0      +4666.8   +9149.9
   shift  hold   SS      +20.4    0      +120.9    +38.0
   shift  hold   TT      +9.4     0      +71.7     +25.6
   shift  hold   FF      +4.9     0      +43.1     +14.0
   =====  =====  ======  =======  =====  ========  ======

The worst setup path of the whole design crosses a lane boundary. It runs from a
lane's input-ready register through its output buffer into the gearbox's word
select, the kind of path that top-finish-1 missed:

::

   Startpoint: u_lane2/u_input.u_prior.ready$_SDFF_PP0_
   Endpoint: u_gearbox2.word_data[60]$_DFF_P_
     501.7 ^ u_lane2/u_input.u_prior.ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     628.7 v u_lane2/u_input.u_prior.ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     759.3 ^ u_lane2/output3868/Y (BUFx2_ASAP7_75t_R)
    1322.2 ^ u_gearbox2.word_data[60]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      19.2   slack (MET)

The next four are of the same kind, from ``u_lane1`` and ``u_lane2`` at +21.9 to
+34.8 ps. The worst hold path is inside the top (``u_ingress.beat_last`` to
``u_ingress.returned_stream[2]``, +4.9 ps at FF). The worst crossing in hold is
``u_lane5/u_combine.map_data[30]`` to ``u_merge_slice5.slice_data[30]`` at +43.1 ps,
and the worst inside a lane is ``u_lane4/u_dict.value[120]`` to
``u_lane4/u_compare.equal[310]`` at +14.0 ps. Shift mode's worst setup is the reset
bound from ``rst_n`` (+84.4 ps against 943 ps); its hold figures are those of the
functional mode, since the same paths bind.

2 Comparison with each level
============================

Flat timing is compared below with each level's own figures, in ps. The flow's
finish reports read the same SPEF files as flat-1, so they compare directly.
Sign-off extracts its own parasitics.

.. table:: Flat-1 against each level

   ==========================  =======  ========  ========  ===================================
   Figure                      Setup,   Hold,     Hold,     Source
                               SS       SS        FF
   ==========================  =======  ========  ========  ===================================
   lane alone, sign-off        +97.2    \-        +13.6     lane-route-4, "Lane sign-off"
   lane alone, flow            +92.9    +38.0     +14.0     lane-route-4, finish report
   flat, inside one lane       +92.9    +38.0     +14.0     flat-1
   top on lane views,          +34.1    \-        +8.9      top-finish-4, "Top from clock tree
   sign-off                                                 to GDS"
   top on lane views, flow     +18.9    +20.4     +4.9      top database read by flat-1,
                                                            finish report
   flat, whole design          +19.2    +20.4     +4.9      flat-1
   ==========================  =======  ========  ========  ===================================

Inside a lane, flat timing gives the lane's own figures to 0.1 ps at every corner,
so no hold is lost by placing the lane in the top. The whole design's figures are
within 0.3 ps of the top's on the lane views, which shows that the views model the
crossings well. Flat-1 falls below top-finish-4's sign-off figures because the top
was rebuilt since then, not because of the flat view: its own finish report on the
views already gives +18.9 and +4.9 ps.

Hold at FF of +4.9 ps is the top's own margin. It is positive, but thinner than the
lane's, and it is not a flat effect.

3 Failure tests
===============

``make test-flat-timing`` runs two bad cases and passes only if both fail as
expected. With the lane's SPEF missing, the session stops before any timing:

::

   read  build/flat_timing/test/missing/inputs/peu_SS.spef     70780314 bytes
   FAIL  error: missing or empty input build/flat_timing/test/missing/inputs/peu_lane_SS.spef
   FLAT TIMING FAIL func.SS

With the core clock redefined at 600 ps in place of 943 ps after the constraints
(``FLAT_PERIOD``), setup fails by the 343 ps that were taken away:

::

   test  clk period cut to 600 ps
   func   setup  SS         -323.8   -1786143.1     -323.8     -250.1
   FAIL  setup at SS: worst slack -323.8 ps
   FLAT TIMING FAIL func.SS

4 Run time
==========

The six sessions took 68 s in all, two at a time with two threads each, about 20 s a
session. The router's timer runs them. The open timer took 213 s for one session of
shift at SS. A first attempt with all three corners in one open-timer session took
about 5 minutes for shift, and its functional session was stopped after 10.

5 Failed, left out and open
===========================

* The open timer can't serve this check in shift mode. It leaves every register
  behind a clock gate whose test enable is held at 1 without a clock, so its shift
  session at SS counted 58,213 unconstrained endpoints, against 15 in the router's
  timer. Its functional session at SS gave the same setup figure as flat-1, +19.2 ps.
* The open timer, with three corners in one session and ``read_spef -corner``, left
  200,667 drivers unannotated. One session per corner avoids it.
* 66 unannotated drivers are listed and not counted, because their nets have no
  load: 18 unused outputs of top cells and the three top data bits of the two
  upper-half dictionary macros in every lane (``rd_out[125:127]``).
* The endpoints that the timer reports as unconstrained are listed and not
  counted: ``reg_addr[1:0]``, inputs without load since the register port is word
  addressed, and in shift mode 13 reset registers that only the ``set_max_delay``
  from ``rst_n`` or ``reg_rst_n`` bounds (2 in functional mode). The top's own
  finish report shows the same endpoints.
* Reading the lane's SPEF with ``-path``, the timer warned that it summed several
  entries for each of 24 lane nets (three nets in each of eight groups, such as
  ``_10380_`` to ``_10382_``). The lane's own reads of the same file give no such
  warning. The cause is not known, and none of these nets is on a reported path.
  The warning does not fail the check.
* Port budgets in the flat view count from the mean arrival over every register,
  lanes included, where the top's own view counts its own registers only.
* The sign-off run's parasitics per corner (``FLAT_FROM=signoff``) were not timed,
  because the top's sign-off copy is older than the database read here. With one
  set of extraction rules on this kit the three corners' files are identical.
* Setup at TT and FF is not judged.

6 Run flat-2
============

Flat-2 repeats flat-1 on the final top, top-finish-8 (the reworked power grid), with
the lane of lane-route-4, by ``make flat-timing`` at commit f4820d4. The inputs are
the same files as in section 1 but the top's netlist (4,973,414 bytes) and SPEF
(70,764,004 bytes). Link gave 216,487 leaf cells. Every session passed, in 75 s.

.. table:: Flat-2 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +4.5     0      +4.5      +92.9
   func   hold   SS      +27.7    0      +120.1    +38.0
   func   hold   TT      +19.7    0      +75.4     +25.6
   func   hold   FF      +9.0     0      +47.3     +14.0
   shift  setup  SS      +30.4    0      +4658.7   +9149.9
   shift  hold   SS      +27.7    0      +120.1    +38.0
   shift  hold   TT      +19.7    0      +75.4     +25.6
   shift  hold   FF      +9.0     0      +47.3     +14.0
   =====  =====  ======  =======  =====  ========  ======

The worst setup path is again a lane's ready register into its gearbox's word
select, now lane 1's stream class:

::

   Startpoint: u_lane1/u_input.u_stream.ready$_SDFF_PP0_
   Endpoint: u_gearbox1.word_data[36]$_DFF_P_
     506.4 ^ u_lane1/u_input.u_stream.ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     744.3 ^ u_lane1/output3867/Y (BUFx2_ASAP7_75t_R)
    1356.1 v u_gearbox1.word_data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       4.5   slack (MET)

The top's own finish report on the lanes' views gives +4.2 ps on the same path, with
the lane's pin at 745.3 ps against 744.3 ps here, so the views model this crossing
to about 1 ps. Sign-off's run 2 on the views read +21.0 ps for the same layout with
its own extraction. The worst hold at FF is inside the top
(``u_merge_slice0.slice_group[0]`` to ``u_gearbox0.word_data[47]``, +9.0 ps), the
worst crossing in hold +47.3 ps, and inside a lane +14.0 ps as before. Against
flat-1 the worst setup fell by 14.7 ps and the worst hold at FF rose by 4.1 ps: the
top was laid out again from its floorplan for the new grid, and repair ended on
different paths. Setup of +4.5 ps is the top's known margin, to be widened in
closure.

7 Run flat-3
============

Flat-3 times top-finish-9, the top rebuilt with repair on global routes aiming at
30 ps of setup (``runs/top_closure.rst``), with the lane of lane-route-4. It ran by
``make flat-timing`` at commit 9ca549f, in a clone with a build folder of its own. The top's netlist is 4,965,223 bytes and its SPEF
70,741,230 bytes; link gave 216,384 leaf cells. Every session passed.

.. table:: Flat-3 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +12.5    0      +12.5     +92.9
   func   hold   SS      +34.6    0      +119.0    +38.0
   func   hold   TT      +21.4    0      +73.1     +25.6
   func   hold   FF      +9.7     0      +45.6     +14.0
   shift  setup  SS      +27.4    0      +4667.0   +9149.9
   shift  hold   SS      +34.6    0      +119.0    +38.0
   shift  hold   TT      +21.4    0      +73.1     +25.6
   shift  hold   FF      +9.7     0      +45.6     +14.0
   =====  =====  ======  =======  =====  ========  ======

::

   Startpoint: u_lane1/u_input.u_prior.ready$_SDFF_PP0_
   Endpoint: u_gearbox1.word_data[44]$_DFF_P_
     506.3 ^ u_lane1/u_input.u_prior.ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     763.5 ^ u_lane1/output3868/Y (BUFx2_ASAP7_75t_R)
    1340.6 ^ u_gearbox1.word_data[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      12.5   slack (MET)

The worst setup path is of the same kind as in flat-2 and 8.0 ps better. The top's own
finish report gives +12.2 ps on it. The worst hold at FF is inside the top
(``u_merge_slice0.slice_data[43]`` to ``u_gearbox0.u_prior.g_entry[0].data[120]``,
+9.7 ps).

8 Run flat-4
============

Flat-4 times top-finish-10, the top with the select trees (``runs/top_closure.rst``,
section 4), with the lane of lane-route-4. It ran by ``make flat-timing FLAT_JOBS=3`` at
commit 4e63ece, in a worktree with a build folder of its own. The top's netlist is
5,083,519 bytes and its SPEF 71,455,638 bytes; link gave 217,623 leaf cells. Every
session passed, in 47 s.

.. table:: Flat-4 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +31.6    0      +31.6     +92.9
   func   hold   SS      +34.0    0      +98.1     +38.0
   func   hold   TT      +19.5    0      +61.5     +25.6
   func   hold   FF      +9.9     0      +39.5     +14.0
   shift  setup  SS      +40.9    0      +4671.1   +9149.9
   shift  hold   SS      +34.0    0      +98.1     +38.0
   shift  hold   TT      +19.5    0      +61.5     +25.6
   shift  hold   FF      +9.9     0      +39.5     +14.0
   =====  =====  ======  =======  =====  ========  ======

The worst setup path runs from lane 1's ``query_ready`` register into
``u_dispatch1.active``, and the gearboxes' word-select paths follow 8 ps behind it;
the worst ten endpoints are listed in ``runs/top_closure.rst``, section 4. The top's
own finish report gives +31.1 ps. The worst hold at FF is inside the top
(``u_merge.out_group[9]`` to ``u_merge.spare_group[1]``, +9.9 ps).

9 Run flat-5
============

Flat-5 times top-column-14, the top of release 1.1 with the west column and the ECO
stage (``runs/top_column.rst``), with the lane of lane-route-4. It ran within ``make
signoff`` at commit 55a4b51, in the main checkout's build. The top's netlist is
5,393,907 bytes and its SPEF at SS 74,692,256 bytes; link gave 220,637 leaf cells.
Every session passed, in 63 s.

.. table:: Flat-5 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +30.9    0      +31.6     +92.9
   func   hold   SS      +31.8    0      +116.3    +38.0
   func   hold   TT      +20.7    0      +73.3     +25.6
   func   hold   FF      +12.3    0      +49.1     +14.0
   shift  setup  SS      +481.7   0      +4669.1   +9149.9
   shift  hold   SS      +31.8    0      +116.3    +38.0
   shift  hold   TT      +20.7    0      +73.3     +25.6
   shift  hold   FF      +12.3    0      +49.1     +14.0
   =====  =====  ======  =======  =====  ========  ======

The aims of release 1.1, at least +30 ps of setup at SS and +8 ps of hold at FF in
functional mode, are met by 0.9 ps and 4.3 ps. The worst ten endpoints of ``clk`` in
functional mode are listed below, from the report's end-point summary, in ps.

.. table:: Flat-5, worst ten setup endpoints of ``clk`` at SS

   ==========================================  ======
   Endpoint (D pin)                            Slack
   ==========================================  ======
   ``u_merge.credit[1]``                       +30.9
   ``u_dispatch2.active``                      +31.6
   ``u_ingress.beat_data[108]``                +31.6
   ``u_ingress.in_ready``                      +33.5
   ``u_dispatch2.outstanding[17]``             +34.5
   ``u_dispatch2.outstanding[15]``             +35.3
   ``u_gearbox7.u_prior.g_entry[0].data[54]``  +37.3
   ``u_dispatch1.outstanding[17]``             +37.5
   ``u_dispatch2.outstanding[16]``             +37.6
   ``u_ingress.beat_data[106]``                +38.3
   ==========================================  ======

.. table:: Flat-5, worst ten hold endpoints of ``clk`` at FF

   ===========================================================  ======
   Endpoint (pin)                                               Slack
   ===========================================================  ======
   ``u_gearbox0.word_data[26]``, SI                             +12.3
   ``u_gearbox0.word_data[16]``, SI                             +13.0
   ``u_gearbox3.u_prior.g_entry[0].data[179]``, SI              +13.2
   ``u_gearbox0.word_data[10]``, SI                             +13.3
   ``u_gearbox3.u_stream.g_entry[1].data[208]``, SI             +13.9
   ``u_lane0/u_compare.equal[310]``, SI                         +14.0
   ``u_lane4/u_compare.equal[310]``, SI                         +14.0
   ``u_lane7/u_compare.equal[310]``, SI                         +14.0
   ``u_lane1/u_compare.equal[310]``, SI                         +14.0
   ``u_lane5/u_compare.equal[310]``, SI                         +14.0
   ===========================================================  ======

The worst setup paths are the ports ``out_ready`` into the merger's credit register,
``in_data[108]`` into its beat register and ``in_lane[0]`` into ``in_ready``, and lane
2's ``query_ready`` into dispatch 2. No gearbox word select is among the ten. The
worst hold paths at FF all end on scan inputs, the shift path from the chain's
previous flop, and none ends on a ``word_data`` D pin; no buffer or delay cell drives
one (``make check-hold-pins`` on the same netlist). Against flat-4 of release 1.0
(+31.6 and +9.9 ps), setup is 0.7 ps lower and hold at FF 2.4 ps higher. The worst
setup in shift mode is still the reset bound of 943 ps from ``rst_n``, now into lane
2's reset stage ``u_reset_lane2`` with an arrival of 425.2 ps (+481.7 ps), where
flat-4 gave +40.9 ps into lane 3's. The cause of the difference was not traced.

10 Run flat-6
=============

Flat-6 times top-column-25, the final top of release 1.1 (``runs/top_column.rst``,
section 8), with the lane of lane-route-4. It ran as ``make flat-timing FLAT_JOBS=1
FLAT_THREADS=2`` at commit 87fa88b, in the main checkout's build, beside top sign-off
run 8. The top's netlist is 5,476,350 bytes and its SPEF at SS 77,252,406 bytes; link
gave 221,430 leaf cells. Every session passed, in 137 s.

.. table:: Flat-6 slack

   =====  =====  ======  =======  =====  ========  ======
   Mode   Check  Corner  Worst    TNS    Crossing  Inside
   =====  =====  ======  =======  =====  ========  ======
   func   setup  SS      +22.3    0      +31.4     +92.9
   func   hold   SS      +38.0    0      +122.2    +38.0
   func   hold   TT      +23.4    0      +75.5     +25.6
   func   hold   FF      +10.8    0      +47.5     +14.0
   shift  setup  SS      +279.5   0      +4652.6   +9149.9
   shift  hold   SS      +38.0    0      +122.2    +38.0
   shift  hold   TT      +23.4    0      +75.5     +25.6
   shift  hold   FF      +10.8    0      +47.5     +14.0
   =====  =====  ======  =======  =====  ========  ======

Against flat-4 of release 1.0 (+31.6 and +9.9 ps), setup at SS is 9.3 ps lower and
hold at FF 0.9 ps higher. The aim of release 1.1, release 1.0's margin, is missed on
setup and met on hold. The worst ten endpoints of ``clk`` in functional mode are listed
below, from the report's end-point summary, in ps.

.. table:: Flat-6, worst ten setup endpoints of ``clk`` at SS

   ============================================  ======
   Endpoint (D pin)                              Slack
   ============================================  ======
   ``u_ingress.head_open``                       +22.3
   ``u_gearbox3.u_stream.g_entry[0].data[118]``  +26.5
   ``u_gearbox7.u_prior.g_entry[0].data[118]``   +27.2
   ``u_gearbox7.u_stream.g_entry[0].data[118]``  +27.6
   ``u_ingress.write_stream[0]``                 +27.7
   ``u_merge.u_out_gate`` (enable)               +28.0
   ``u_ingress.in_ready``                        +28.2
   ``u_ingress.write_stream[6]``                 +28.6
   ``u_ingress.write_prior[1]``                  +28.9
   ``u_gearbox3.u_stream.g_entry[1].data[118]``  +29.6
   ============================================  ======

.. table:: Flat-6, worst ten hold endpoints of ``clk`` at FF

   ===========================================================  ======
   Endpoint (pin)                                               Slack
   ===========================================================  ======
   ``u_gearbox1.u_stream.g_entry[1].data[133]``, SI             +10.8
   ``u_gearbox1.u_stream.g_entry[0].data[166]``, SI             +11.7
   ``u_gearbox6.word_data[6]``, SI                              +12.1
   ``u_gearbox1.u_stream.g_entry[1].data[164]``, SI             +12.2
   ``u_gearbox1.u_stream.g_entry[1].data[137]``, SI             +12.3
   ``u_gearbox1.u_stream.g_entry[1].data[232]``, SI             +12.3
   ``u_gearbox1.u_stream.g_entry[0].data[36]``, SI              +12.5
   ``u_reset_merge.reset_n_out``, SI                            +12.6
   ``u_gearbox1.u_stream.g_entry[0].data[228]``, SI             +12.8
   ``u_gearbox1.u_stream.g_entry[1].data[215]``, SI             +13.2
   ===========================================================  ======

The worst setup paths run from the ingress ports ``in_type`` and ``in_lane`` through
the steering decode into ``head_open`` and ``in_ready`` and the write strobes, and from
beat register 118 across the band into the queues of gearboxes 3 and 7. ``head_open``
takes the same decode as ``in_ready`` and stands beside the head gate, 5.9 ps behind
``in_ready``. Neither cause of top-column-16 is among the ten: the head gate's enable
and the push bus have over 60 ps to spare. The worst hold paths at FF all end on scan
inputs, and none ends on a ``word_data`` D pin; no buffer or delay cell drives one
(``make check-hold-pins`` on the same netlist). The worst setup in shift mode is the
reset bound of 943 ps from ``rst_n``.

11 Run flat-7
=============

Flat-7 times the layouts of flat-6 again, at commit 26709e1, in the functional, shift
and capture modes, as ``make flat-timing FLAT_THREADS=2 FLAT_JOBS=2``. The functional
and shift sessions gave the figures of flat-6. The three capture sessions failed on
hold from ``rst_n`` and ``reg_rst_n`` into their synchronizers' first stages (-24.0 ps
at SS, -17.7 ps at FF), which the released layouts were never repaired for. The
figures and paths are in the run record "Scan capture mode on the layouts of release
1.1" (``runs/capture.rst``, section 5).

12 Run flat-8
=============

Flat-8 times the final layouts of release 1.2 (lane-route-6 and top-spares-9, commit
8a5675b) in the functional, shift and capture modes, as ``make flat-timing
FLAT_THREADS=2 FLAT_JOBS=6``, in 42 s. Every session passes, with no unannotated net
and no unconstrained endpoint. The table gives the worst slack of each mode and
corner, in ps, and the worst slack of the paths that cross a lane's boundary (cross)
and of those inside a lane (inner).

.. table:: Flat-8

   =======  =====  ======  =======  =====  ========  ======
   Mode     Check  Corner  WNS      TNS    Cross     Inner
   =======  =====  ======  =======  =====  ========  ======
   func     setup  SS      +32.6    0      +43.6     +112.7
   func     hold   SS      +24.0    0      +141.4    +43.5
   func     hold   TT      +16.3    0      +85.6     +26.2
   func     hold   FF      +10.8    0      +52.1     +14.7
   shift    setup  SS      +172.8   0      +4680.4   +9169.7
   shift    hold   FF      +10.8    0      +52.1     +14.7
   capture  setup  SS      +618.4   0      +4680.4   +9169.7
   capture  hold   SS      +24.0    0      +141.4    +43.5
   capture  hold   TT      +16.3    0      +85.6     +26.2
   capture  hold   FF      +10.2    0      +52.1     +14.7
   =======  =====  ======  =======  =====  ========  ======

The shift sessions at SS and TT give the functional hold figures, as in flat-6. Against
flat-6 of release 1.1 (+22.3 and +10.8 ps), setup at SS is 10.3 ps higher and hold at
FF the same, so the aim of release 1.2, release 1.1's margin, is met. The worst setup
in shift is the bound of 943 ps from ``rst_n`` into lane 7's reset stage, which now
passes a delay cell, and in capture the register port's request into the core's
synchronizer, under the same bound. The worst ten endpoints of ``clk`` follow, from the
reports' end-point summaries, in ps.

.. table:: Flat-8, worst ten setup endpoints of ``clk`` at SS

   ===========================================  ======  =======  =======
   Endpoint (D pin)                             func    shift    capture
   ===========================================  ======  =======  =======
   ``u_ingress.head_open``                      +32.6   +4469.6  +4469.6
   ``u_ingress.in_ready``                       +40.9   +4477.9  +4477.9
   ``u_dispatch1.outstanding[17]``              +43.6   \-       \-
   ``u_dispatch1.outstanding[16]``              +43.7   \-       \-
   ``u_dispatch5.outstanding[15]``              +47.3   \-       \-
   ``u_dispatch1.outstanding[13]``              +48.4   \-       \-
   ``u_dispatch5.outstanding[16]``              +49.2   \-       \-
   ``u_dispatch1.outstanding[12]``              +50.0   \-       \-
   ``u_dispatch5.active``                       +50.6   \-       \-
   ``u_dispatch5.outstanding[17]``              +50.9   \-       \-
   ===========================================  ======  =======  =======

In shift the worst ten after ``head_open`` and ``in_ready`` are the merger's output
gate enables, ``after_last``, ``credit``, ``pop`` and ``group_done`` registers (+4491
to +4501 ps). In capture the seven reset stages fed from ``rst_n`` lead (+4117.9 to
+4297.0 ps), then ``head_open``, ``in_ready`` and the merger's output gate.

.. table:: Flat-8, worst ten hold endpoints of ``clk`` at FF

   ==================================================  ======  ======  =======
   Endpoint (pin)                                      func    shift   capture
   ==================================================  ======  ======  =======
   ``u_core_reset_sync.capture``, D                    \-      \-      +10.2
   ``u_gearbox0.u_stream.g_entry[1].data[61]``, SI     +10.8   +10.8   +10.8
   ``u_gearbox0.u_stream.g_entry[1].data[20]``, D      +10.9   +10.9   +10.9
   ``u_gearbox1.word_data[61]``, SI                    +11.6   +11.6   +11.6
   ``u_gearbox4.u_stream.g_entry[1].tag[1]``, D        +11.6   +11.6   +11.6
   ``u_gearbox0.u_stream.g_entry[1].data[25]``, D      +11.6   +11.6   +11.6
   ``u_gearbox1.u_stream.g_entry[0].data[5]``, SI      +11.8   +11.8   +11.8
   ``u_gearbox0.word_valid``, SI                       +12.1   +12.1   +12.1
   ``u_gearbox0.u_stream.g_entry[1].data[52]``, SI     +12.4   +12.4   +12.4
   ``u_gearbox1.u_stream.g_entry[1].data[61]``, SI     +12.4   +12.4   +12.4
   ==================================================  ======  ======  =======

The worst setup paths are the ingress decode into ``head_open`` and ``in_ready``, as
in flat-6, and the lanes' ``query_ready`` into the dispatch slices' outstanding
counters of lanes 1 and 5. The capture hold of the reset pins, which flat-7 failed on
the layouts of release 1.1, is met by the delay cells ahead of the pins' loads (run
record "Layouts of release 1.2", section 2.2).

13 Run flat-9: sign-off's extraction
====================================

Sign-off run 9 of the top reads setup +24.7 ps on ``in_lane[1]`` into
``u_ingress.head_open``, and flat-8 reads +32.6 ps on ``in_lane[2]`` into the same
register. Flat-9 times the same layouts, lane-route-6 and top-spares-9 as the release
clone of release 1.2 rebuilt them (``runs/release.rst``, section 5), on sign-off's
netlists and sign-off's extraction of both levels: ``make flat-timing
FLAT_FROM=signoff FLAT_DIR=build/flat_timing_signoff FLAT_JOBS=3`` in that clone,
after the second pair of release runs, in 25 s. Every session passed, with no
unannotated net and no unconstrained endpoint.

.. table:: Flat-9 against flat-8 and sign-off, ps

   =======  =====  ======  ========  ========  ==========================
   Mode     Check  Corner  flat-8    flat-9    Sign-off, lane run 6 and
                                                top run 9
   =======  =====  ======  ========  ========  ==========================
   func     setup  SS      +32.6     +26.4     +24.7 (lane +117.3)
   func     hold   FF      +10.8     +12.7     +12.8
   capture  hold   FF      +10.2     +8.4      +8.0
   inner    setup  SS      +112.7    +117.3    lane +117.3
   inner    hold   FF      +14.7     +14.4     lane +14.4
   =======  =====  ======  ========  ========  ==========================

On sign-off's extraction flat timing falls within 1.7 ps of sign-off at the top, and
its figures inside the lanes are the lane run's own. The path ``in_lane[1]`` into
``head_open`` was then timed alone in a scratch session of the router's timer, set up
as flat-8's session on the flow's files (``report_checks -from`` the port ``-to`` the
register's D pin): +43.4 ps, so the worst path of the flow's extraction is another
lane's. The same path under the three models:

.. table:: ``in_lane[1]`` into ``u_ingress.head_open`` at SS, functional mode, ps

   =============================  ========  ========  ========
   Figure                         flat-8    flat-9    Sign-off
   =============================  ========  ========  ========
   reference register's clock     586.0     601.1     602.6
   data, from the port budget     378.3     392.9     393.0
   capture clock at the register  1459.2    1471.7    1471.6
   library setup                  43.5      43.3      43.3
   slack                          +43.4     +26.4     +24.7
   =============================  ========  ========  ========

The port budget counts from the register whose clock arrives nearest the mean
arrival of the clock's sinks. Flat timing takes the mean over the lanes' registers
too and chooses a register inside a lane (lane 1's ``u_compare.equal[178]`` on the
flow's extraction, lane 0's ``u_program_control.pattern_chars[6]`` on sign-off's),
while sign-off, with the lanes as views, takes gearbox 2's
``u_stream.g_entry[0].data[248]``. That choice is the 1.7 ps between flat-9 and
sign-off. The other 17.0 ps, between flat-8 and flat-9, is the extraction: sign-off's
reads the clock trunk to the reference register 15.1 ps slower, the port's long net
and the buffer it drives 14.6 ps slower (75.0 against 82.6 ps at the port, 76.2
against 85.2 ps in ``wire33389``), and the capture branch 12.5 ps later. These are
the two extractions that ``runs/timing_gap.rst`` compares on release 1.0's layout,
where sign-off's lighter reading put its figure above the flow's. On release 1.2's
worst path the order is reversed: sign-off's reading of the long port net and the
trunk is the heavier one, and sign-off's figure is the lower.

Not checked: the net-by-net split of the two extractions on these nets was not made
again on release 1.2's layouts, and flat-9's ten worst endpoints were read only for the
functional mode at SS, where the ingress decode into ``head_open`` and ``in_ready``
leads (+26.4 and +38.0 ps), then ``out_ready`` into the merger's output gate (+56.8
ps) and ``u_merge.out_lane[0]`` to its port (+57.3 ps).

14 Run flat-10
==============

Flat-10 times the final layouts of revision 0x03 (lane-rev03-3 and top-rev03-9) in the
functional, shift and capture modes, as part of ``make signoff`` at commit
733f4b9, in 45 s. Capture now leaves ``scan_en`` free. Every session passes, with
no unannotated net and no unconstrained endpoint. The table gives the worst slack of
each mode and corner in ps, as for flat-8.

.. table:: Flat-10

   =======  =====  ======  =======  =====  ========  ======
   Mode     Check  Corner  WNS      TNS    Cross     Inner
   =======  =====  ======  =======  =====  ========  ======
   func     setup  SS      +5.9     0      +34.9     +97.6
   func     hold   SS      +31.8    0      +105.3    +38.8
   func     hold   TT      +20.7    0      +66.6     +22.5
   func     hold   FF      +10.1    0      +41.4     +12.8
   shift    setup  SS      +265.3   0      +4688.5   +9154.6
   shift    hold   FF      +10.1    0      +41.4     +12.8
   capture  setup  SS      +747.5   0      +2762.9   \-
   capture  hold   SS      +31.8    0      +105.3    +38.8
   capture  hold   TT      +20.7    0      +66.6     +22.5
   capture  hold   FF      +9.1     0      +41.4     +12.8
   =======  =====  ======  =======  =====  ========  ======

Setup at SS is 26.7 ps below flat-8 of release 1.2. The worst path is again a control
input into ``head_open``, here ``in_lane[0]``, whose chain of long-wire buffers from
the pin holds two HB1xp67 cells, and whose capture register is clocked about 80 ps
before the port budgets' reference register (top-rev03-9's report). The capture
session reports no inner worst path, and its cross figure is ``scan_en``'s setup into
the test enable of lane 3's ``u_compare.u_gate``.

Not checked: flat-10's ten worst endpoints were not listed, and the split between the
two extractions was not made again on these layouts.
