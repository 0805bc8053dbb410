.. ---------------------------------------------------------------
.. top_column.rst  Top outline of release 1.1 with a west column
.. ---------------------------------------------------------------

==========================================
Top outline 2.52 to 1: top-column-1 to -25
==========================================

1 What changed
==============

Release 1.1 widens the die by a column of top logic along the west edge and lowers the
band between the lane rows, so that the outline meets the specification's aspect of
about 2.5 to 1. The band is 30.24 um (112 rows) and the column 35.712 um (744 M5
pitches), which gives a die of 614.322 x 244.08 um, 2.517 to 1 and 149,944 um2. The
lanes, their views and their pins are those of release 1.0, shifted east by the
column. The column holds the register front end, the register file, the two reset
synchronizers, the reset selects and the register file's reset stage. The runs below
start from the netlist of release 1.0 and were judged at placement and global route
first, and routed when global routing was clean.

2 Runs and causes
=================

top-column-1 grouped only the cells that keep a column module's name. The register
file's gates have lost theirs, and the placer keeps every cell outside a group out of
the column, so about 1,500 gates that feed column registers piled up at the first free
rows east of the fenced band end. Placement's global route left 225 tracks of overflow,
all on one gcell column at x = 70.7 um, where the ingress control region ends.

top-column-2 joins a gate to the column when at least half of the cells it meets on
nets of at most 12 loads are column members, in up to eight passes (976 gates, 2,019
cells in all). Placement's global route then ended with no overflow, at -50.3 ps of
setup on the register file's read paths with ideal clocks. But repair on global routes buffered 17,419 nets with 19,431 buffers (release
1.0: 9,748 nets) and marked 7,876 nets as too close to their slew limit for what
routing may add. The incremental route failed with 119,818 tracks of overflow
(GRT-0232), 11,000 of the new buffers between x = 50 and 150 um. At the band's west
end the lower slice, the ingress control region (12.96 um high) and the upper slice
fenced the whole band height, so the free logic there had no room. A trial in which
the word selects were held from placement's buffering, made on this floorplan, was
stopped for the same congestion.

top-column-3 keeps the ingress control region 6.48 um high, which opens the middle of
the band's west end. Repair inserted 11,033 buffers, global routing was clean and the
router left no marker, but ``in_data`` missed its budget by 84.0 ps. The free beat
registers had drifted east towards the gearboxes, up to 68 um from their pins, and
the wire from the pin carried 24 repeaters. top-column-4 put the ingress control in
the column instead, and ``in_data`` missed by 321.3 ps.

top-column-5 places the 256 beat registers in a strip of six rows on the lower slices,
over the span of their own pins. That took the ``in_data`` paths out of the worst list.
The worst paths were then the register file's scan inputs and the gearboxes' word
selects, and the port registers' clocks stood 42.0 ps from the mean, against the
sign-off limit of 47 ps.

top-column-6 keeps the D nets of the ``word_data`` registers from repair, so that hold
is padded on the queues' data nets and not on the pins where the late select arrives
(R19). Setup rose to -6.4 ps. The port offset grew from 20 to 49 ps during repair on
global routes, where the legalizer moved registers and clock cells to make room for
repair's buffers. An ECO trial on this routed database took setup to +0.2 ps and hold
at FF from +4.0 to +10.2 ps.

top-column-7 and top-column-8 evened out the clock tree with the router's
``repair_clock_tree`` after repair on global routes, and top-column-7 also on the
routed tree. The port offset fell to 15.0 ps, but setup fell to -36.4 and -40.9 ps and
hold at FF to -9.6 and -14.8 ps. top-column-11 ran it between setup and hold repair
(-19.4 ps, hold +7.5 ps). None was kept.

top-column-9 raises the hold margin of repair on global routes from 17 to 25 ps, after
top-column-6 lost up to 13 ps of hold from global routes to extracted wires on scan
paths between column registers. Hold at FF came out at +9.3 ps, and the gearboxes'
word selects of lanes 1 and 5 led setup at -5.1 ps.

top-column-10 holds the gearboxes' word selects from placement's buffering. The nets
are found from the ``word_data`` D pins backwards, four gates deep, and kept from
repair until their trees are built, one BUFx4f for each 16 loads. This is the change
that the run record "Top setup margin" left open for the RTL. Setup rose to +19.9 ps,
with the dispatch counters of lane 2 worst. top-column-12 added the dispatch change of
the change plan (counts formed ahead of ``query_ready``), but its routed clock tree
spread to 94.6 ps and the port offset to 57.0 ps, so it was not kept, and the RTL of
release 1.0 stands unchanged.

top-column-13 holds every register, clock gate and clock buffer in place while repair
on global routes inserts its buffers. The port offset stayed at 24.0 ps through that
repair and came out at 18.3 ps on extracted wires, with setup +21.2 ps and hold at FF
+10.6 ps. The worst path, ``out_ready`` into ``u_merge.credit[1]``, carried a hold
buffer on the credit register's D pin. top-column-14 keeps that D net from repair too,
and is the final layout. top-column-15 asked repair on global routes for 40 ps of setup
in place of 30 ps and ended at -133.7 ps, so that margin stays.

3 The ECO stage
===============

The ECO stage repairs the routed top on extracted wires in rounds, each routed and
extracted again, and takes back a round that loses. On top-column-14 it aims at 30 ps
of setup and 10 ps of hold. Rounds 1 and 3 were kept and round 2 was undone, since it
lost hold and total slack for what it won. By the router's own estimate the rounds
took the routed top from +27.95 ps of setup and +10.47 ps of hold to +27.82 ps and
+12.29 ps, and on the stage's extracted wires the flow's report went from +28.0 to
+26.9 ps of setup and from +10.5 to +12.3 ps of hold at FF. The global routes that
the rounds reroute incrementally carried 14 to 69 tracks of overflow from the routed
database, which the router warned of; detailed routing after each round left no
marker.

4 Figures
=========

The table gives the figures of the runs that reached extraction, from the flow's
reports (setup at SS, hold at FF, in ps), and the clock report's largest offset of a
port register from the mean clock arrival at SS.

.. table:: Figures of the routed runs

   =============  =========  =========  ======  ============  =========  ==========
   Run            Setup, GR  Setup,     Hold,   Port offset,  Router     Cell area,
                  repaired   extracted  FF      ps            markers    um2
   =============  =========  =========  ======  ============  =========  ==========
   top-column-3   \-         -84.0      +9.8    \-            0          \-
   top-column-5   +1.7       -22.2      +2.8    42.0          0          6,509.7
   top-column-6   +2.0       -6.4       +4.1    39.8          0          6,641.8
   top-column-7   -60.0      -36.4      -9.6    15.0          0          6,603.5
   top-column-8   -60.0      -40.9      -14.8   22.9          0          \-
   top-column-9   \-         -5.1       +9.3    43.7          0          \-
   top-column-10  +32.3      +19.9      +5.0    33.9          0          6,661.1
   top-column-11  +3.9       -19.4      +7.5    27.5          0          6,788.8
   top-column-12  +12.9      +4.1       +7.9    57.0          0          6,714.6
   top-column-13  +30.3      +21.2      +10.6   18.3          0          6,642.9
   top-column-14  +30.3      +26.9      +12.3   17.7          0          6,683.9
   top-column-15  -109.2     -133.7     -1.5    27.9          \-         6,852.1
   =============  =========  =========  ======  ============  =========  ==========

top-column-14's figures are those after the ECO stage. Flat timing of it (flat-5)
gives setup +30.9 ps at SS and hold +12.3 ps at FF in functional mode.

5 What was not done
===================

The gearbox's word select replicated once for each byte group, as the change plan
allows, was written and proved equal to the 1.0 gearbox, but it added 5,635 cells
(28%) to the top's synthesis, and a mutant of the copy's offer logic survived the
locked bench. Once the word selects were held for their trees the layout's worst paths
no longer called for it, so it was not kept.

6 After sign-off: top-column-16 to -20
======================================

Top sign-off run 6 on top-column-14 failed on three checks (``runs/signoff_top.rst``):
41 west ports met logic with no buffer, one ``in_data`` input was 0.5 ps over its slew
limit, and the static drop was 2.10% on VDD and 2.01% on VSS against the top's 2.0%.
The drop at each lane followed its distance from the feed points of the rail, and a
fit over the eight lanes put every lane within the 2.0% only with a column of about
37.0 to 38.4 um, or 20.6 to 23.4 um, or 26.2 to 28.8 um, or 31.4 to 34.6 um (run 6's
record). The runs below took the column to 37.584 um (783 M5 pitches, the core then
ends on a whole site east of lane 3), put a buffer beside each west port that met
logic before global routing, and kept 5% of each slew limit in hand in the ECO's
repair.

.. table:: Runs after sign-off run 6 (setup at SS and hold at FF in ps)

   =============  ==========  =========  =========  ======  =========  =========
   Run            Column, um  Setup, GR  Setup,     Hold,   Setup,     Hold, FF,
                              repaired   extracted  FF      after ECO  after ECO
   =============  ==========  =========  =========  ======  =========  =========
   top-column-16  37.584      -15.8      -27.0      +3.7    +2.0       +10.3
   top-column-17  37.152      -135.4     \-         \-      \-         \-
   top-column-18  38.016      -190.4     -163.4     +13.7   \-         \-
   top-column-19  37.584      as -16     as -16     as -16  +2.1       +10.3
   top-column-20  37.584      +10.2      -10.4      +9.6    \-         \-
   =============  ==========  =========  =========  ======  =========  =========

top-column-16 reached GDS with flow figures of +2.0 ps of setup and +10.3 ps of hold
at FF, a port offset of 15.3 ps and 6,698.8 um2 of cells. Its worst paths were
``in_valid`` into the ingress clock gate's enable (+2.0 ps), whose clock pin is reached
about 120 ps before the port registers' mean, and the register file's ``push_rows``
into dispatch 7, 540 um east. top-column-17 and -18 ran the same flow with columns of
37.152 and 38.016 um and were stopped at global route and at extraction. top-column-19
ran the ECO stage on top-column-16's routed database with eight rounds in place of
three; rounds 4 and 5 were undone, the fifth for too little gain, and it ended at the
same +2.1 ps by the router's estimate. top-column-20 ran top-column-14's route stage,
without the port buffers, on top-column-16's tree, and reached -10.4 ps on extracted
wires before its ECO.

The layout of top-column-14 was one good draw among these: the same flow, moved by a
column 1.9 um wider or by 50 buffers at the west edge, lost 30 to 190 ps of setup
before its ECO, and no run after sign-off came near the aim of +30 ps. The limits are
the ingress clock gate's enable, reached through the band's west end, and the register
file's paths into the far dispatch slices, which the column puts up to 540 um from
their registers.

The picture shows top-column-16 (616.194 x 244.08 um): the column at the west edge, the
30.24 um band between the lane rows, and the ingress and egress wires over the lower
row. It is generated by ``flow/common/readme_picture.tcl`` from that run's final DEF, at
the resolution of the README's picture.

.. image:: ../doc/images/peu_layout_attempt_1_1.png
   :width: 600

7 Decision
==========

Release 1.1 is not made. No routed top at 2.45 to 2.55 met the static drop, the port
buffers and the aims of +30 ps of setup and +8 ps of hold together in this attempt:
top-column-14 met the aims (flat-5: +30.9 and +12.3 ps) but failed sign-off on the
drop, the port buffers and one slew, and the runs that mended those lost the setup
margin. Main therefore builds the signed-off layout of
release 1.0 again (top-finish-10, 2.22 to 1), the aspect stays an open item in
``tb/pending``, and the scripts of the attempt stay in the history: commit 76b3a2e
holds those of top-column-16, and commit 6dd1c52 those of top-column-14.

8 Second approach: top-column-16 again, top-column-21 to -25
============================================================

The second approach is section 7 of the change plan. It starts from top-column-16
and removes the two causes that its worst paths named.

8.1 Top-column-16 rebuilt and its drop
--------------------------------------

Commit f6bb351 carries top-column-16's scripts (commit 76b3a2e) as a flow beside
release 1.0's (``make TOP_FLOW=top_column``, since replaced by the top's only flow).
Rebuilt at eight threads from the netlist of release 1.0, it gave the figures of its
first build to the last digit: die 616.194 x 244.080 um (2.525 to 1, 150,400.6 um2),
flow setup +2.0 ps at SS, hold +10.3 ps at FF, port offset 15.3 ps, 6,698.8 um2 of
cells.

Before any other work, ``signoff run signoff/peu_column.toml --only power,ir -j 8
--out build/signoff_col16_ir`` judged its routed database with feed points written
from its straps: 343.8 mW in the workload at SS, static drop VDD 1.932% (12.2 mV at
``u_lane7``) and VSS 1.910% (12.0 mV at ``u_lane0``), both within the top's new
share of 2.25%. The drop of each lane against the fit of top sign-off run 6
(7.04 mV + 0.442 mV/um x d, d the parallel distance to the rail's nearest feed
points on both sides of the lane's centre line):

.. table:: Drop of each lane on top-column-16, measured and by the fit of run 6 (mV)

   ======  ========  =======  ========  ========  =======  ========
   Lane    VDD d,    VDD      VDD       VSS d,    VSS      VSS
           um        fit      measured  um        fit      measured
   ======  ========  =======  ========  ========  =======  ========
   0, 4    4.14      8.87     9.12      12.00     12.35    12.03
                              9.19                         11.93
   1, 5    8.50      10.79    11.03     10.87     11.85    11.58
                              11.15                        11.48
   2, 6    8.24      10.68    10.86     8.24      10.68    10.47
                              10.98                        10.37
   3, 7    10.88     11.85    12.04     4.10      8.85     8.66
                              12.17                        8.57
   ======  ========  =======  ========  ========  =======  ========

The fit holds within 0.42 mV on every lane. It reads VSS 0.3 to 0.4 mV high and VDD
0.2 to 0.3 mV low, so of the two reviews' readings of the worst lane, the measured
worst is lane 7 on VDD (d = 10.9 um), not lanes 0 and 4 on VSS. The top's cells
dropped at most 4.2 mV on VDD and 4.65 mV on VSS. The drop does not stop the
approach at this outline.

The whole top run on top-column-16 as it stood is top sign-off run 7
(``runs/signoff_top.rst``): it failed on one ``in_data`` slew and on the record of
release 1.0's figures, and passed the port buffers, the drop, DRC and the rest.

8.2 The two paths of top-column-16
----------------------------------

Read from top-column-16's final timing report at SS and its DEF:

* ``in_valid`` into ``u_ingress.u_head_gate.u_cell/ENA``, +2.0 ps. The pin stands at
  x = 49.3 um on the south edge and the gate at (69.2, 122.9) um. The port's net runs
  116 um on M7 across the lower lane row; then six repeaters (BUFx6f and BUFx12f,
  SLVT) and the decode, a NAND2 and an inverter, with 109 um more wire, mostly on M6,
  reach the enable 162 ps after the port. The gate's clock pin is reached at 319.3 ps,
  against 536.2 ps at the register that the port budget counts from, and the gate's
  setup is 85.3 ps.
* ``u_reg_file.push_rows[5]`` into ``u_dispatch7.query_rows[5]``, +11.1 ps. The push
  register stands in the column at (41.2, 120.7) um, the dispatch register at
  (535.6, 135.5) um, 494 um east. The path is 15 buffers and one inverter, with no
  logic, over 725 um of wire: 122 um on M2, 54 on M3, 167 on M4, 81 on M5, 212 on M6
  and 90 on M7. The launch clock reaches the push register at 545.7 ps through the
  push gate, the capture clock the dispatch register at 458.1 ps.

8.3 Runs
--------

The RTL changes of plan section 7.9 (the head gate enabled by ``head_open``, and
``holding_late``) come with the layout changes below. The figures are the flow's:
setup at SS and hold at FF in ps, on global routes after repair, on extracted wires
before the ECO stage, and after it; all routed runs ended global routing with no
overflow and detailed routing with no marker.

.. table:: Runs of the second approach

   =============  =========  =========  ======  =========  =========  ======  ==========
   Run            Setup, GR  Setup,     Hold,   Setup,     Hold, FF,  Slew    Cell area,
                  repaired   extracted  FF      after ECO  after ECO  misses  um2
   =============  =========  =========  ======  =========  =========  ======  ==========
   top-column-21  +22.9      +11.4      +10.0   +11.3      +10.8      5       6,981.0
   top-column-22  -24.6      \-         \-      \-         \-         \-      \-
   top-column-23  +10.5      -39.4      +3.4    +24.9      +11.1      0       6,881.6
   top-column-24  -166.8     \-         \-      \-         \-         \-      \-
   top-column-25  +33.2      +8.4       +6.1    +25.8      +10.8      0       6,769.9
   =============  =========  =========  ======  =========  =========  ======  ==========

top-column-21 (four threads) adds the RTL changes and places the push bus, its clock
gate, ``holding_seen``, ``active_seen`` and the merger's ``group_done`` (92 registers
and gates) in a box of 24.0 x 4.32 um at the band's middle, (326.880, 122.040) um.
Both causes left the worst list: the head gate's enable, now driven by ``head_open``
beside it, has 334 ps to spare, and the push bus reaches the dispatch registers with
149 ps. The worst paths were then ``in_data`` into the beat registers, and five
pins broke the slew limit: three ``in_data`` inputs whose first repair buffers stood
at the column's edge, 95 um west of their pins, because the slices and the beat strip
hold the rows above the pins (as ``in_data[82]`` in top sign-off run 6), and the root
of a fanout tree of the register file's staging data, whose leaf buffers the
legalizer had moved 17 to 43 um east of the column that holds their loads.
Sign-off's ``--only slack,electrical,clocks`` read the slews at up to 356 ps against
320 ps and passed the slack.

top-column-22 and -24 kept design and setup repair from the HB delay cells, which
repair had used for 2,600 slew and setup buffers in top-column-21, among them one of
88 ps at the foot of ``in_data[80]``. Both were stopped at global route: top-column-22
at -24.6 ps on ``in_lane[0]`` into ``head_open``, top-column-24 at -166.8 ps on
``in_data`` into the beat registers. The change is not kept.

top-column-23 gives each ``in_data`` pin a buffer of its own in the beat strip above
the pin, placed at the floorplan and held in the strip's group, and lets a fanout
tree's leaf join the west column's group when all its loads stand there. From here
every run is at eight threads, as ``make`` runs it. The slew misses were gone in the
flow, but repair buffered ``in_data[75]`` again at the column's edge ahead of its
strip buffer, and sign-off read that input 11.6 ps over the limit.

top-column-25 keeps the wire from each ``in_data`` pin to its strip buffer from
repair. It is the final layout: flow setup +25.8 ps at SS, hold +10.8 ps at FF, port
offset 12.2 ps, 6,769.9 um2 of cells, and sign-off's ``--only slack,electrical,
clocks`` passed on it.

8.4 Where the margin went
-------------------------

With the two causes gone, the worst setup paths of top-column-25 are the
``in_data`` inputs into the beat registers (+25 ps), the beat registers into the
queue entries of gearbox 7 (+29 ps), the lanes' ready into the gearboxes'
``word_data`` registers (+32 ps) and ``in_type`` into ``head_open``. Release 1.0's
layout, timed by the same script, has +62.1 ps on the first family and +122.4 ps on
the second. The column puts the 256 beat registers in a strip over their own pins
(top-column-5), since free they drifted towards the gearboxes and missed the
``in_data`` budget by 84 ps (top-column-3); held there, their outputs cross the band to
gearbox 7, over 500 um east, and the two paths share what is left of the ingress
cycle. That is the loss against release 1.0's +31.6 ps.
