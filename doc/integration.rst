.. ---------------------------------------------------------------
.. integration.rst  Notes for chip integration of Kington-PEU
.. ---------------------------------------------------------------

=============================
Kington-PEU integration notes
=============================

1 Design
========

Kington-PEU evaluates a column predicate or a SQL LIKE pattern on dictionary-coded
column data and writes one result bit per row into a row-group bitmap. The chip
carries four Kington-PEU blocks, each behind one flash decompressor, and each
sends its results to the result writer.

The block is handed over as the hardened top ``peu``. It holds eight copies of the
hardened partition ``peu_lane`` (``u_lane0`` to ``u_lane7``) with their 56 SRAM
macros, already placed and routed inside it, so the chip places ``peu`` alone. The
final layouts of release 1.1 are lane-route-4 for the lane and top-column-25 for the
top, and each figure below names the run that made it. Top sign-off run 8 judges
top-column-25, and its figures stand in the top's sign-off run record. Where these
notes set sign-off's figures beside the flow's, they give the flow's alone for the
top.

Release 1.1 brings the top to the specification's outline of about 2.5 to 1 with a
column of top logic along the west edge and a lower band between the lane rows (the
design plan, section 7.9). The lane is unchanged. For the chip, the outline, the
lanes' places, the pin coordinates, the supply straps and the timing views change
(sections 2, 3, 7 and 8), while the pin order, the pin layers and the port budgets
stay as in release 1.0. Two RTL changes of the top were made after the freeze, and
neither changes a port's timing:

* The ingress head's registers load in every cycle in which ``in_ready`` is high,
  whether or not ``in_valid`` is high, and no beat field is used without a transfer,
  so ``in_data`` may be unknown while ``in_valid`` is low.
* A register push to a full lane saw the lane's dispatch register through two
  registers, one edge later than in release 1.0. From revision 0x03 on such a push is
  refused (the interface specification, section 6.1).

This repository now builds revision 0x03, whose final layouts are lane-rev03-3 and
top-rev03-9 on the outline, pins and grid of release 1.1. For the chip, revision 0x03
changes the refused push and STATUS bits 23:16, the outcome of a push across a core
reset, ``in_ready`` at the edge at which ingress takes its reset, and the capture
timing of ``scan_en`` (sections 5, 6 and 9). The figures of the other sections name
the layouts that they were measured on.

2 Outline and orientation
=========================

2.1 Outlines
------------

The outlines of both levels are listed below, from the final DEF files and the
hand-off abstracts of top-column-25 and lane-route-4.

=========================  ==============================  ==============================
Figure                     ``peu``                         ``peu_lane``
=========================  ==============================  ==============================
outline, um                616.194 x 244.080               132.624 x 102.600
area, um2                  150,400.6                       13,607
aspect                     2.525 to 1                      1.29 to 1
origin                     lower left corner at (0, 0)     lower left corner at (0, 0)
class in the abstract      BLOCK                           BLOCK
signal pins                457, south edge on M7 and       226, north edge on M5
                           west edge on M4
supply pins                M9 straps                       M6 straps
layers used and blocked    M1 to M9                        M1 to M6
signal routing             M2 to M7                        M2 to M6
=========================  ==============================  ==============================

The top is placed as drawn (R0), with its south edge facing the decompressor and
the result writer. Its abstract blocks every layer from M1 to M9 over the whole
outline, so the chip routes nothing across the block. M8 and M9 carry the block's
supply alone.

2.2 Lanes
---------

The lanes are hardened partitions with an outline of their own. They stand in two
rows of four, 12.0 um apart. Between the core's west edge at x = 6.048 um and the
lanes, a column of top logic 37.584 um wide holds the register front end, the
register file and the reset synchronizers. The lower row is placed R0 with its pins
on its north edge, and the upper row MX (FS in DEF) with its pins on its south edge,
so every lane faces the band of top logic between the rows. The band runs from
y = 106.92 um to y = 137.16 um and is 30.24 um high. Standard cell rows exist only in
the band and the column.

The placements are listed below, from the final DEF of top-column-25. Every lane
stands 37.584 um further east than in release 1.0.

==============  =======  ===========  ============================
Instance        Row      Orientation  Lower left corner (um)
==============  =======  ===========  ============================
``u_lane0``     lower    R0           (43.632, 4.320)
``u_lane1``     lower    R0           (188.256, 4.320)
``u_lane2``     lower    R0           (332.880, 4.320)
``u_lane3``     lower    R0           (477.504, 4.320)
``u_lane4``     upper    MX           (43.632, 137.160)
``u_lane5``     upper    MX           (188.256, 137.160)
``u_lane6``     upper    MX           (332.880, 137.160)
``u_lane7``     upper    MX           (477.504, 137.160)
==============  =======  ===========  ============================

The lanes leave M7 free. The top's ingress wires cross ``u_lane0`` and ``u_lane1`` on
M7 from the south edge to the band, and its egress wires cross ``u_lane2`` and
``u_lane3``.

The lane's layout is part of the top's GDS. The kit has no layout of the SRAM
macros (``fakeram_256x128`` and ``fakeram_256x64``), so they stay empty cells in both
levels' GDS, and the chip's stream-out must supply them.

3 Pins and pin order
====================

The wide buses stand on the south edge on M7, ingress in the west part and egress
in the east part, in the pin order of the decompressor and the result writer.
Clocks, resets, the register port and the test ports stand on the west edge on M4,
at the height of the band. South-edge pins are 0.032 x 0.128 um with their centres at
y = 0.064 um, and west-edge pins 0.096 x 0.024 um with their centres at x = 0.048 um.

The pin order is the generated file ``flow/top/pin_order.csv``. ``make pin-order``
writes it from the port list of ``peu`` in the RTL, the pin lists of the top's layout
settings and the top's floorplan, and the placement script reads the order from
the same source. The file gives each ingress and egress pin west to east with its
layer and x coordinate, and the west-edge pins south to north. ``make
check-pin-order`` holds the final DEF to the file, and passes on top-column-25 with
all 457 pins in place. ``make test-pin-order`` runs the same check on a copy of the
DEF with two neighbouring pins exchanged, which must fail.

The order is listed below by bus, from the order file of top-column-25. Coordinates
are pin centres in um. Every bus runs from bit 0, west to east on the south edge and
south to north on the west edge.

=======  ===============  =====  =====  =====  =======  =======
Group    Bus              Width  Edge   Layer  First    Last
=======  ===============  =====  =====  =====  =======  =======
ingress  ``in_valid``     1      south  M7     49.296   49.296
ingress  ``in_ready``     1      south  M7     49.616   49.616
ingress  ``in_lane``      3      south  M7     49.872   52.624
ingress  ``in_type``      2      south  M7     52.944   55.376
ingress  ``in_last``      1      south  M7     55.696   55.696
ingress  ``in_data``      256    south  M7     55.952   315.216
egress   ``out_valid``    1      south  M7     338.512  338.512
egress   ``out_ready``    1      south  M7     341.520  341.520
egress   ``out_lane``     3      south  M7     344.592  350.736
egress   ``out_group``    16     south  M7     353.808  401.808
egress   ``out_last``     1      south  M7     404.880  404.880
egress   ``out_data``     64     south  M7     407.888  604.496
west     ``clk``          1      west   M4     110.940  110.940
west     ``rst_n``        1      west   M4     111.132  111.132
west     ``reg_clk``      1      west   M4     111.372  111.372
west     ``reg_rst_n``    1      west   M4     111.564  111.564
west     ``reg_req``      1      west   M4     111.756  111.756
west     ``reg_ack``      1      west   M4     111.996  111.996
west     ``reg_write``    1      west   M4     112.188  112.188
west     ``reg_addr``     16     west   M4     112.428  115.548
west     ``reg_wdata``    32     west   M4     115.740  122.220
west     ``reg_rdata``    32     west   M4     122.460  128.940
west     ``test_mode``    1      west   M4     129.132  129.132
west     ``scan_en``      1      west   M4     129.372  129.372
west     ``scan_in``      9      west   M4     129.564  131.244
west     ``scan_out``     9      west   M4     131.436  133.116
=======  ===============  =====  =====  =====  =======  =======

South-edge coordinates are x and west-edge coordinates are y. ``reg_addr[1:0]`` have
no load, because the register port is word addressed (the interface specification,
section 3.1). The order and the layers are those of release 1.0, but every coordinate
has moved, so a chip floorplan made for release 1.0 must take the new ones.

4 Clocks
========

4.1 Clocks and periods
----------------------

The block has two clocks, both on its west edge, which are asynchronous to each
other. Their periods and uncertainty are listed below, with the pin capacitance of
the hand-off timing view of top-column-25 at SS.

===========  ==========  ==========  ==========  ===================  ===============  ===========
Clock        func        shift       capture     Uncertainty          Relation         Pin, SS
===========  ==========  ==========  ==========  ===================  ===============  ===========
``clk``      943 ps      10 ns       10 ns       28 ps setup,         asynchronous to  8.02 fF
                                                 8 ps hold            ``reg_clk``
``reg_clk``  10 ns       10 ns       10 ns       28 ps setup,         asynchronous to  8.88 fF
                                                 8 ps hold            ``clk``
===========  ==========  ==========  ==========  ===================  ===============  ===========

``reg_clk`` clocks the register front end alone and ``clk`` everything else,
``peu_lane`` included. Each clock has its own tree inside the block. Clock gates are
integrated clock gate cells whose test enable is ``scan_en``.

4.2 Insertion delay
-------------------

The insertion delay from each clock pin to the mean arrival at its registers, midway
between early and late, is listed below in ps. The flow's figures come from the
finish stages' clock reports of top-column-25 and lane-route-4, and sign-off's from
lane sign-off run 3. Sign-off's figures of the top are those of top sign-off run 8
(section 1).

====================================  =========  ======  ======  ======  ======================
Clock and registers                   Registers  SS      TT      FF      Run
====================================  =========  ======  ======  ======  ======================
``clk``, top                          9,594      466.3   350.4   285.4   top-column-25, flow
``reg_clk``, top                      86         118.3   82.0    62.4    top-column-25, flow
``clk``, lane, from the lane's pin    3,562      253.9   184.9   146.9   lane-route-4, flow
``clk``, lane, from the lane's pin               253.4   184.9   147.3   lane sign-off run 3
====================================  =========  ======  ======  ======  ======================

Inside the top, the lanes' ``clk`` pins are reached 263.4 to 268.4 ps after the top's
``clk`` pin at SS, which is 197.9 to 202.9 ps ahead of the top's register mean
(top-column-25, flow).

The spread of each tree, the distance of its farthest port register from the mean
and its largest clock slew are listed below in ps.

==========================================  ======  ======  ======  =====================
Figure                                      SS      TT      FF      Run
==========================================  ======  ======  ======  =====================
``clk``, top, spread                        41.8    30.2    27.4    top-column-25, flow
``clk``, top, farthest port register        12.2    10.8    11.3    top-column-25, flow
``clk``, top, largest clock slew            46.8    35.3    32.2    top-column-25, flow
``reg_clk``, top, spread                    4.1     3.9     3.9     top-column-25, flow
``reg_clk``, top, farthest port register    2.2     2.1     2.2     top-column-25, flow
``reg_clk``, top, largest clock slew        29.3    25.5    24.4    top-column-25, flow
``clk``, lane, spread                       15.2    12.5    11.6    lane-route-4, flow
``clk``, lane, farthest port register       5.9     4.7     4.2     lane-route-4, flow
``clk``, lane, largest clock slew           40.3    31.3    27.5    lane-route-4, flow
==========================================  ======  ======  ======  =====================

Lane sign-off run 3 gives a port skew of 6.5 ps at SS against its limit of 47 ps, and
a largest clock slew of 30.6 ps at TT against its limit of 60 ps.

4.3 What the chip provides
--------------------------

The port budgets of section 6 count from the mean clock arrival at the block's port
registers. The chip must therefore clock the decompressor's and the result writer's
registers that face the block together with those port registers, about one
insertion delay of ``clk`` (section 4.2) after the edge at the block's ``clk`` pin.
The register port's master is clocked the same way against ``reg_clk``.

The timing views count from the clock pins, so their arcs hold the insertion delay.
In the view of top-column-25 at SS, ``clk`` to ``in_ready`` takes 704 ps early and
734 ps late at the smallest load, and ``in_data[0]`` has a setup time of -183.4 ps and
a hold time of +282.5 ps for a rising input at the smallest slews. Section 7.1 lists
how these arcs moved from the views of release 1.0.

5 Resets
========

``rst_n`` resets the core domain and ``reg_rst_n`` the register front end. Both are
asynchronous and active low, and may be asserted at any time for at least two cycles
of their own clock. Each passes a two-flop synchronizer in its own domain and then
acts synchronously. The interface specification, section 2, gives the edge at which
each port is first sampled low after a reset input falls and the first edge at which
each domain works after it rises. ``in_ready`` is low at the edge at which ingress
takes its reset, so no beat is taken into logic that is being reset.

What each reset does alone is listed below, from the interface specification,
sections 2 and 10.

=============  ======================================================================
Reset          Outcome when asserted alone
=============  ======================================================================
``rst_n``      Ingress, gearboxes, dispatch, lanes, merger and registers return to
               reset, and ``in_ready`` and ``out_valid`` are low. The register front
               end keeps running. Requests in flight have the outcomes of the
               interface specification, section 10. The core takes no register
               request for 63 core cycles from the first edge at which it works. The
               dictionary, program and bank memories are not cleared, so the source
               reloads what it uses.
``reg_rst_n``  ``reg_ack`` is low and the core sees no request. The core and its
               traffic keep running. A request that the master holds across the reset
               is passed on after it and performed once. If the core has already
               performed it, the core answers with the stored read data. A request
               that the master had lowered before the reset is complete.
=============  ======================================================================

``test_mode`` is static and tied to 0 in functional operation. At 1 the synchronized
resets follow ``rst_n`` and ``reg_rst_n`` directly, so that a tester controls them. In
scan capture the tester must drive each reset pin in step with its own clock, within
the budget of section 6.

In the functional and shift modes each reset input is bounded by a maximum delay of
943 ps from its pin, with the clock latency ignored, and has no hold check. Timed flat
at SS in flat-6 (top-column-25 with lane-route-4), every maximum-delay bound of
functional mode holds with at least +756.6 ps, the reset bounds among them. In shift
mode, where ``test_mode`` passes ``rst_n`` on to every reset stage, it holds with
+279.5 ps, to the reset stages ``u_reset_lane3`` and ``u_reset_lane7`` (flat-6, and
the flow's shift report of top-column-25). The timing views cannot express this bound
(section 7.3), so the chip takes it from these figures.

In scan capture both reset pins are clocked inputs with setup and hold, timed against
their own clocks with the budget of section 6. A delay cell stands ahead of each pin
that they drive, because the flow repairs hold against the functional constraints
alone, where both pins have no hold check. On the final layouts of release 1.2 hold in
capture is +10.2 ps at FF flat, on the core's synchronizer (flat-8). On the layouts of
release 1.1 it missed there by 24.3 ps, and a tester that uses those layouts must
change each reset pin at least 30 ps after the mean clock edge of its domain.

6 Port budgets
==============

The port budgets are the specification's. Each counts from the mean clock arrival at
the block's port registers. For an input it is the time that the chip takes before
the pin, and for an output the time that the chip needs after the pin. The maximum
delays are listed below in ps, and every minimum delay is 0 ps.

==================  ================================================  ===========  =========  =========  =========
Interface           Ports                                             Clock        func       shift      capture
==================  ================================================  ===========  =========  =========  =========
ingress in          ``in_valid in_data in_lane in_type in_last``,     ``clk``      380        5000       5000
                    ``out_ready``
egress out          ``in_ready out_valid out_data out_lane``,         ``clk``      470        5000       5000
                    ``out_group out_last``
register port in    ``reg_req reg_write reg_addr reg_wdata``          ``reg_clk``  4500       5000       5000
register port out   ``reg_ack reg_rdata``                             ``reg_clk``  4500       5000       5000
scan, chains 0-7    ``scan_in[7:0] scan_out[7:0]``                    ``clk``      471.5      5000       5000
scan, chain 8       ``scan_in[8] scan_out[8]``                        ``reg_clk``  5000       5000       5000
scan enable         ``scan_en``                                       ``clk``      not timed  not timed  5000
scan enable         ``scan_en``                                       ``reg_clk``  not timed  not timed  5000
test mode           ``test_mode``                                     ``clk``      not timed  not timed  not timed
core reset          ``rst_n``                                         ``clk``      \-         \-         5000
register reset      ``reg_rst_n``                                     ``reg_clk``  \-         \-         5000
==================  ================================================  ===========  =========  =========  =========

A port marked not timed is held constant by case analysis in that mode, so no path
from it is timed there. ``test_mode`` is held in every mode, and ``scan_en`` in the
functional and shift modes (section 9). The resets are asynchronous in the functional
and shift modes and have no budget there (section 5).

The scan ports carry no data in functional mode and keep half a period each way. The
constraints drive every input as by a BUFx2_ASAP7_75t_R and load every port with
5 fF. A chip that drives or loads a port otherwise times that port with the views.
Cells and wires carry derates of 5% early and late, and the SRAM macros 10%, since
they have a typical timing view alone. Paths between ``clk`` and ``reg_clk`` are
bounded at 943 ps each way with the clock latency ignored, and have no hold check.
No path inside one clock has a multicycle or false path. The design plan, section 9,
gives the constraints and their reasons.

In capture ``scan_en`` reaches the scan flops and clock gates of both clock domains,
so it has a budget against each clock, and the tester must change it in step with both
clocks. In capture the crossing bound starts at the registers and leaves ``scan_en``
out, so its budget against each clock is also timed for setup into the flops of the
other clock, on their common 10 ns edges. Its hold into those flops is not checked, as for the
crossings, because a capture procedure pulses one clock at a time (the interface
specification, section 11).

The flow's timing of top-column-25 meets every budget that it timed in the functional
and shift modes, for setup at SS and hold at SS and FF, and in capture every such
budget but the resets' hold (section 5). Its constraints held ``scan_en`` in every
mode, so its capture budget is timed only from the layouts of section 9 on. The worst
setup path at SS of top-column-25 is itself a budget path, from ``in_type[1]`` into
``head_open``, the register copy of ``in_ready`` that enables the ingress head, with
+25.8 ps.

7 Timing views and flat timing
==============================

7.1 How the views are made
--------------------------

The top's timing views ``peu_SS.lib``, ``peu_TT.lib`` and ``peu_FF.lib`` are what the
chip times this block with. ``make handoff`` writes them from the final database and
the parasitics that its finish stage extracted, one corner in a session of its own.
Each session reads the restricted libraries and SRAM views of its corner and the
lane's view of the same corner, made the same way from the lane's layout. The
functional constraints are applied without the ports' driving cell, so that the
chip's own drivers are not counted twice.

The arcs at the ports carry no on-chip variation derate, and the chip applies its
own. Paths inside the top enter the view only as the minimum period of ``clk``, which
is 916.5 ps at SS in the view of top-column-25, or +26.5 ps at 943 ps. The worst hold
of the top lies inside it and is not in the view. The lane's views in the hand-off are
the files that the top was laid out on, which ``make handoff`` checks.

The figures of the SS view that this document quotes are compared below with those of
the hand-off of release 1.0 (top-finish-10), in ps and fF. Every arc holds the
insertion delay of its clock, which at SS is 66.7 ps shorter on ``clk`` and 77.6 ps
shorter on ``reg_clk`` than on top-finish-10. The arcs of ``in_ready`` still grew by
52 to 58 ps, those of ``out_valid`` fell by 14 to 19 ps and those of ``reg_ack`` by
351 to 356 ps. A chip that timed the block with the views of release 1.0 must time it
again with the new ones.

============================================  ==============  ==============
Figure of ``peu_SS.lib``                      top-finish-10   top-column-25
============================================  ==============  ==============
minimum period of ``clk``                     911.9           916.5
pin capacitance of ``clk``                    9.53            8.02
pin capacitance of ``reg_clk``                7.67            8.88
``clk`` to ``in_ready``, early and late       645.5, 681.9    703.8, 734.2
``clk`` to ``out_valid``, early and late      625.5, 659.1    606.4, 645.5
``reg_clk`` to ``reg_ack``, early and late    538.5, 558.2    187.6, 202.0
``in_data[0]`` setup, rising                  -156.2          -183.4
``in_data[0]`` hold, rising                   +266.7          +282.5
============================================  ==============  ==============

Output delays are for a rising output at the smallest clock slew and load, and the
input constraints for a rising input at the smallest slews.

7.2 Agreement inside the block
------------------------------

The timings of the final layouts are compared below, at SS for setup and FF for
hold, in ps. Flat timing reads both levels' netlists and parasitics with the eight lane
copies in place.

============================================  ========  =======  ==========================
Timing                                        Setup,    Hold,    Run
                                              SS        FF
============================================  ========  =======  ==========================
top on the lanes' views, the flow's timer     +25.8     +10.8    top-column-25, finish
                                                                 report
top's hand-off view, minimum period of        +26.5     \-       ``make handoff`` on
``clk``                                                          top-column-25
flat, whole design                            +22.3     +10.8    flat-6
lane alone, the flow's timer                  +92.9     +14.0    lane-route-4, finish
                                                                 report
flat, inside one lane copy                    +92.9     +14.0    flat-6
lane alone, sign-off                          +97.2     +13.6    lane sign-off run 3
============================================  ========  =======  ==========================

The worst setup path of the whole design is the budget path of section 6, from
``in_type[1]`` into ``head_open``. The flow's timer and flat timing take the same
cells and wires on it, and the 3.5 ps by which flat timing reads it lower lie in the
clock arrival of the register that each session takes as the port registers' mean.
The paths from beat register 118 across the band into the queues of gearboxes 3 and 7
follow 4.2 to 5.3 ps behind it, with the same figures in both. The worst path across a
lane boundary runs from lane 1's ``word_ready[0]`` register into gearbox 1's
``word_data`` registers (+31.4 ps in flat-6), and inside a lane flat timing gives the
lane's own figures. The worst hold at FF lies inside the top, on the scan input of
``u_gearbox1.u_stream.g_entry[1].data[133]``.

7.3 Agreement at the ports
--------------------------

The top's view of top-finish-9 was timed in a wrapper with the hand-off functional
constraints and the 5% derate, and compared port by port with flat timing of the same
layout (flat-3). These were scratch sessions, not a committed check, and the
comparison has not been made again on the views of top-finish-10 or top-column-25.
The figures below are therefore those of top-finish-9.

* Input setup at SS agrees within 3.3 ps, with the view at most 0.4 ps optimistic.
* Outputs are 12 to 43 ps pessimistic in the view, because it cannot credit the clock
  reconvergence between the launching register and the reference register.
* Input hold is 1.4 to 3.7 ps optimistic in the view at SS and FF, against a worst
  input hold of +37.3 ps at FF in flat timing.
* The reset inputs' bound of section 5 cannot be expressed in the view, whose bound
  is 145 to 413 ps looser than in flat timing.

The view leaves out the exceptions that name a ``-to`` or ``-through`` point, which
at the top are the bounds on the clock crossings and their false hold paths, so it
may be too tight there.

7.4 Which figure to expect
--------------------------

The hand-off carries the flow's extraction and the views made from it. A chip that
times top-column-25 from the hand-off therefore sees +26.5 ps inside the view and
+22.3 ps flat (flat-6), and those are the figures to budget with.

Sign-off extracts the top again with its own extractor. On release 1.0's layout,
top-finish-10, that extraction read the wires about 8.5% lighter (93.27 pF against
the flow's 101.99 pF in all), and sign-off gave +38.0 ps (top sign-off run 5) where
the flow and flat timing gave +31.1 and +31.6 ps (flat-4). The difference was traced
on top-finish-9, where the whole 14.5 ps lay in the top's extraction (92.55 pF against
101.19 pF), while the timers, libraries, lane views and derates caused none of it.
Which extraction is nearer silicon is not known (the run record "Top setup: the flow's
figure and sign-off's", sections 3 to 5 and 7). On top-column-25 the comparison rests
on top sign-off run 8.

8 Supply and IR drop
====================

8.1 Supply pins
---------------

The supply pins of both levels are listed below, from the hand-off abstracts of
top-column-25 and lane-route-4.

=============  =====  ======  =====================  =====================  ==========
Level          Net    Straps  Layer and direction    Width, length (um)     Pitch (um)
=============  =====  ======  =====================  =====================  ==========
``peu``        VDD    100     M9, south to north     2.0, 235.458           6.026
``peu``        VSS    99      M9, south to north     2.0, 235.458           6.026
``peu_lane``   VDD    19      M6, west to east       0.288, 130.896         5.4
``peu_lane``   VSS    19      M6, west to east       0.288, 130.896         5.4
=============  =====  ======  =====================  =====================  ==========

The top's straps run from y = 4.311 um to y = 239.769 um, with each VSS strap
3.013 um east of a VDD strap. The first VDD strap stands at x = 12.022 um and the
last at x = 608.596 um. The chip connects only to the top's M9 straps. The top's grid
reaches every lane's M6 pins through via stacks on M7 and M8, under every M9 strap of
their net.

8.2 Bump assumption
-------------------

The top's static IR drop holds only under an assumption about the chip's bumps. The
outline is divided into 50 x 50 um cells from its lower left corner at (0, 0), and
one VDD and one VSS bump stand in every cell whose centre lies on the die. On the
outline of 616.194 x 244.080 um these are 12 columns by 5 rows of cells, with centres
from x = 25 um to x = 575 um and from y = 25 um to y = 225 um, so 60 bumps of each
rail. The VDD bump stands 12.5 um west of its cell's centre and the VSS bump 12.5 um
east of it. Each bump feeds a 16 um pad on the nearest M9 strap of its net, which
sign-off takes as 9 points 2 um apart along the strap, 540 points per rail. The feed
points are the generated file ``signoff/peu_bumps.toml``, written from the top's
routed DEF by ``scripts/bump_sources.py``, and the committed file is the one that the
script writes from the DEF of top-column-25. A chip with another bump plan must
confirm the drop with its own feed points.

8.3 Power and the split of the IR limit
---------------------------------------

Static drop is at most 3% per rail in all. The drops of the two levels add, so the
limit is shared as 0.75% inside a lane and 2.25% in the top's grid (the design plan,
section 8). Release 1.0 shared it as 1.0% and 2.0%, and the lane's measured 0.65% set
the new share. The worst drop of each level is listed below, from the whole sign-off
runs.

============  =====  =========================  ======  ==================  =====================
Level         Rail   Worst drop                 Share   Fed at              Run
============  =====  =========================  ======  ==================  =====================
``peu_lane``  VDD    0.58%, 3.63 mV             0.75%   its 19 M6 pins      lane sign-off run 3
``peu_lane``  VSS    0.65%, 4.07 mV             0.75%   its 19 M6 pins      lane sign-off run 3
``peu``       VDD    1.93%, 12.2 mV at          2.25%   540 bump points     top sign-off run 8
                     ``u_lane7``
``peu``       VSS    1.91%, 12.0 mV at          2.25%   540 bump points     top sign-off run 8
                     ``u_lane0``
============  =====  =========================  ======  ==================  =====================

Lane sign-off run 5 gives the lane's figures of run 3 again. The sums of the two
levels' worst figures are 2.51% on VDD and 2.56% on VSS, within 3%. The top's analysis
loads each lane as one load of 42.3 mW, the lane's own figure in lane sign-off run 3,
which enters the top's grid along the lane's vertical centre line. The block draws
about 344 mW in the workload at SS (top sign-off run 8), of which 338.4 mW are in the
lanes. These figures use the workload's activity and the specification's estimates
of 3.0 mW per 256x128 and 1.8 mW per 256x64 macro, so they are estimates. VDD keeps
2.0 mV of the top's share of 14.2 mV, so a lane that draws more than about 49 mW
(42.3 mW scaled by 14.2 / 12.2) needs the top's analysis again.

9 Scan
======

The block has full scan with muxed-D scan flops. The top has nine chains, and each of
chains 0 to 7 threads one lane's four chains. The chains are listed below, from the
chain file that the placement of top-column-25 wrote and from the scan shift
simulation of the final netlists of top-column-25 and lane-route-4 in the release's
``make signoff`` (the test plan, section 7.1).

==================  ===========  ======  =================================================  =======
Chain               Clock        Length  Contents                                           Inverts
==================  ===========  ======  =================================================  =======
top 0 to 3, 5 to 7  ``clk``      4,762   1,200 top flops, one lockup latch, and lane k's    even
                                         four chains (3,562 flops)
top 4               ``clk``      4,756   1,194 top flops, one lockup latch, and lane 4's    even
                                         four chains
top 8               ``reg_clk``  86      ``reg_clk`` flops                                  even
lane 0 to 2         ``clk``      891     lane flops                                         odd
lane 3              ``clk``      889     lane flops                                         odd
==================  ===========  ======  =================================================  =======

Top chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and lane chain k from the
lane's ``scan_in[k]`` to its ``scan_out[k]``. Length is the number of flops, which is
the number of shift cycles from a chain's input to its output. A lockup latch
(DLLx1_ASAP7_75t_R, clocked by ``clk``) stands ahead of each lane's chains, eight in
all. The kit's scan flop gives its output inverted from its scan input, and the last
column gives whether a chain inverts, as the simulation saw it. No chain crosses a
clock domain or ends on a synchronizer's first stage. All 38,176 flops of the block,
lanes included, are on chains.

The test pins set the mode as listed below.

=======  ===========  =============  ==============================================
Mode     ``scan_en``  ``test_mode``  Timed
=======  ===========  =============  ==============================================
func     0            0              functional paths, ``clk`` at 943 ps
shift    1            1              scan chains at 100 MHz on both clocks, resets
                                     from the tester
capture  free         1              functional paths and ``scan_en`` at 100 MHz on
                                     both clocks, resets clocked from the tester
=======  ===========  =============  ==============================================

In the functional and shift modes the constraints hold both test pins at the values
listed. In capture ``scan_en`` is 0 at the capture pulse, and the constraints leave
it free, so that its fall after the last shift pulse and its rise after the capture
pulse are timed with the budgets of section 6.

``scan_en`` selects the scan input of every flop and opens every clock gate. Shift
holds +279.5 ps of setup at SS and +10.8 ps of hold at FF, both in the flow's shift
report of top-column-25 and in flat-6, and the worst setup is the reset bound of
section 5.

A capture procedure pulses one clock domain at a time. The clocks are asynchronous to
each other in capture as in functional operation, and only the bound of section 6
covers the paths between them, apart from those from ``scan_en`` (section 6), so a
pulse of ``clk`` and one of ``reg_clk`` must not fall in the same capture cycle.
Capture is timed at the tester's 10 ns alone, and at-speed capture at the functional
period of 943 ps is not claimed. On the final layouts of release 1.2 capture holds
+618.4 ps of setup at SS and +10.2 ps of hold at FF (flat-8), with ``scan_en`` held at
0, so that no path from it was timed. On the layouts of release 1.1 hold missed on the
two reset pins of section 5 (run record "Scan capture mode on the layouts of release
1.1").

``scan_en`` has no minimum delay, and the flow repairs hold against the functional
constraints alone, where it is a constant. A delay cell (HB1xp67_ASAP7_75t_R)
therefore stands between its port buffer and its tree at each level, put in by the
route stage. The worst ``scan_en`` paths in capture are listed below in ps by the
clock of the flops that they reach, on the flow's extraction. The rows without the
delay cell are lane-rev03-1 and top-rev03-2, timed with the capture constraints that
leave ``scan_en`` free. The rows with it are the final layouts, lane-rev03-3 and
top-rev03-9.

==========  ===========  ==============  =========  ========  ========
Level       Flops        Layout          Setup, SS  Hold, SS  Hold, FF
==========  ===========  ==============  =========  ========  ========
``peu``     ``clk``      top-rev03-2     +3690.5    +68.4     +18.9
``peu``     ``clk``      top-rev03-9     +3536.4    +65.2     +16.7
``peu``     ``reg_clk``  top-rev03-2     +3990.9    +34.0     +6.8
``peu``     ``reg_clk``  top-rev03-9     +4053.6    +115.2    +48.1
lane        ``clk``      lane-rev03-1    +6289.5    +47.9     +13.6
lane        ``clk``      lane-rev03-3    +6331.8    +158.8    +68.5
==========  ===========  ==============  =========  ========  ========

Without the delay cell the worst hold at FF was into ``u_reg_front.reg_rdata[26]``,
which the port buffer drives directly. On top-rev03-9 the worst are
``u_reg_file.g_stage[7].groups_register[27]`` on ``clk`` and
``u_reg_front.reg_rdata[26]`` on ``reg_clk``, and in lane-rev03-3
``u_compare.equal[441]``. The worst setup into the ``reg_clk`` flops is the budget
against ``clk``.

10 Source order and rate
========================

Each lane takes one code per cycle, so eight lanes give 8 values per cycle, which is
8.48 G values/s at 943 ps. The rate holds only while the source keeps the order of
the interface specification, section 9. The decompressor's owners are asked to
confirm that their output keeps it.

* Each lane's codes beats come in proportion to its code width, about one beat every
  256/W cycles, in bursts of at most two beats.
* The prior message of group g+1 comes during the second half of group g, with its
  beats spread evenly over that half.
* Groups have at least 16 rows and are no shorter than the drain of the bank that
  they reuse.
* A query's descriptor is pushed, and its program loaded, before its first group is
  due.

Under that order the testbench's sustained workload (eight lanes, four groups of
7,950 rows each) gives 8,000 values per kilocycle on the RTL of release 1.1 in top
sign-off run 8, which is 8.4836 G values/s against the specification's 8.48. A source
that breaks the order stalls the lanes without losing a row.

The prior rule of the interface specification, section 8, is a protocol rule, not a
rate condition. A lane's prior message for group g must come after the last codes
beat of group g-2 and before the first codes beat of group g. A source that breaks it
can fill the shared ingress queue and hang ingress for every lane.

On egress, one lane alone drains one word every three cycles, and after back-pressure
the up to three words held ahead of its bank leave on consecutive cycles. Three or
more lanes keep egress at one word per cycle (the interface specification, section 7).

11 Hand-off views
=================

``make handoff`` builds the hand-off of both levels from the final layouts into
``build/handoff/``, with a folder for each level, and starts no layout run. The caller
names the layout runs, for example ``make handoff LANE_LAYOUT_RUN=lane-route-4
TOP_LAYOUT_RUN=top-column-25``, and the names go into the manifest and the cell-list
report. Nothing that it builds is committed.

The files of each level are listed below, where NAME is ``peu`` or ``peu_lane``.

=================================  =================================================================
File                               Contents
=================================  =================================================================
``NAME/NAME.gds``                  layout, with the lane's layout inside the top's and the SRAM
                                   macros as empty cells
``NAME/NAME.lef``                  abstract with the outline, signal pins, supply pins and
                                   obstructions on every layer that the level uses
``NAME/NAME_SS.lib``, ``_TT``,     timing views of the functional mode at SS, TT and FF
``_FF``
``NAME/NAME.v``                    final netlist without supply connections
``NAME/NAME.pg.v``                 final netlist with supply connections
``NAME/NAME.spef``                 parasitics of the layout flow's extraction, which the views and
                                   flat timing read, one file for all corners, since the kit has
                                   one set of extraction rules
``NAME/NAME_func.sdc``,            constraints of each mode, written by the timer
``NAME/NAME_shift.sdc``,
``NAME/NAME_capture.sdc``
``cell_list.txt``                  cell-list report of both levels
``MANIFEST.txt``                   every file with its level, size, SHA-256 checksum, layout run and
                                   commit
=================================  =================================================================

The hand-off constraints stand alone. The timer writes them from the project's
constraints with every object resolved, and they name no file outside themselves and
no machine path. The chip reads these files rather than the repository's constraint
files, which call on the sign-off installation. ``make handoff`` reads each file back
into a fresh timer session and fails on any error or unmatched object. It also holds
each abstract to its netlist's ports, supply pins and layers, checks that the lane's
views are the files that the top was laid out on, and fails on a withdrawn cell.
``make test-handoff`` runs these checks on broken copies, which must fail.

On lane-route-4 and top-column-25 ``make handoff`` passes every one of these checks,
and with the capture constraints of both levels its manifest lists 23 files (run
record "Scan capture mode on the layouts of release 1.1", section 7). The cell-list report finds no withdrawn cell at
either level. SLVT cells are 1.2% of the lane's standard cells and 11.9% of the top's,
against the limit of 28% (the cell-list document, section 4).

12 Spare cells
==============

Both levels carry groups of spare cells for a fix made in metal alone: 22 groups in
each lane and 45 at the top. Each group holds two INVx2, one BUFx2, two NAND2x1, two
NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, one DFFHQNx1 flip-flop without set or
reset, one tie-low and one tie-high, all RVT. Every function cell stands within 30 um
(Manhattan, between cell origins) of every cell of some group, so a fix adds at most
about 30 um of wire. In the lane the groups stand in the north strip and the channels
between the macros, and at the top in the band and the west column. No group stands
in a channel between lanes. The layout description, section 8, gives the placement
and the figures.

Spare gates and ties are named ``spare_cell_G_*``, the flip-flops ``spare_flop_G``,
and the tie nets ``spare_tie_G``, where G is the group. Their places are fixed and
listed, with each spare's cell and clock net, in ``build/<level>/place/spares.txt``.
Every gate input is on the group's tie-low, every output is free, and the tie-high's
output is the group's logic 1. The flip-flop's clock pin is a sink of the level's
clock tree (``clk`` for every group of release 1.2 but one in the west column, which
takes ``reg_clk``) and its D is on the tie-low. The
spares join no scan chain, so a fix that uses a spare flip-flop leaves it off the
chains, and the cell counts of the cell-list report give the spares apart from the
function.

A metal-only fix takes the cells of the nearest group. It disconnects the chosen
inputs from the group's tie-low and connects them to the nets of the fix, connects
the chosen outputs to the loads, and, where a logic 1 is needed, uses the tie-high.
A flip-flop needs only its D and Q connected, because its clock is already on the
tree. The fix then reroutes the changed nets incrementally, and the other masks stay
as they are. A register with a reset is built from the flip-flop and a gate on its D,
as the design's own registers take their resets.

The revision field of the ID register (bits 7:0, 0x01) is wired from two tie cells,
``u_reg_file.u_revision.u_tie_high`` and ``u_tie_low``, which stand at the west
column's east edge beside the register file's read logic. Each revision bit is a
wire from one of the two ties to a gate input of its own, so a later revision moves
wires in metal alone. Such a change is an ECO of its own, because the testbench reads
the ID (the design plan, section 11).

12.1 Revision 0x02
------------------

Revision 0x02 is made from release 1.2's layouts in metal alone (the revision 0x02
ECO description). Software tells the revisions apart by bits 7:0 of the ID register:
0x5045_5501 is revision 0x01 and 0x5045_5502 is revision 0x02. The two differ only in
combine operation 3, as the interface specification's revision table gives, so a
driver that issues operation 3 reads the ID first. Outline, pins, pin order, clock
tree, supply pins, port budgets and the lane's abstract are those of release 1.2.

The table gives the spares that revision 0x02 uses and those left for later fixes.

.. table:: Spares of revision 0x02

   =====  ==============================================  =================================
   Level  Used                                            Left
   =====  ==============================================  =================================
   lane   group 10: ``spare_cell_10_3`` (NAND2x1),        217 gates in 22 groups (group 10
          ``spare_cell_10_0`` (INVx2),                    keeps one NAND2x1, one INVx2, the
          ``spare_cell_10_9`` (XOR2x1)                    BUFx2, both NOR2x1, the AOI22x1,
                                                          the OAI22x1 and its flip-flop),
                                                          and all 22 flip-flops
   top    none (two tie load pins moved)                  every spare of the 45 groups
   =====  ==============================================  =================================

A later fix in group 10 of the lane counts on its tie-low net reaching the group's
free cells alone, since ``spare_tie_10`` no longer reaches the three used cells.

13 Open items
=============

What is open at the block is listed below, with the run behind each figure.

======================  =========================================================================
Item                    State
======================  =========================================================================
setup margin            +5.9 ps flat at SS on the layouts of revision 0x03 (flat-10), +9.0 ps in
                        top sign-off run 10, against release 1.2's +32.6 ps (flat-8). The final
                        slack moved by tens of ps between top runs whose changes lay far from the
                        worst path (run record "Layouts of revision 0x03").
gearbox word selects    The word selects are held from the placer's buffering for their select
                        trees, with no RTL change (the design plan, section 7.9). Lane 1's
                        ``word_ready[0]`` into gearbox 1's ``word_data`` is 9.1 ps behind the worst
                        setup path in flat-6, and no buffer or delay cell drives a ``word_data``
                        or credit D pin (``make check-hold-pins`` on top-column-25). A
                        registered or replicated word select is an RTL change after the freeze
                        and is not made.
top IR margin           VDD 1.93% and VSS 1.91% against the top's 2.25% (top sign-off run 8),
                        on estimates of the lanes' power.
DRC                     The sign-off deck runs on a sample of windows, not the full die. The
                        sample of top-column-25 is that of top sign-off run 8, and no full-die
                        deck run has been made.
extraction              The flow's and sign-off's extractions of top-finish-10 differ by 8.5% in
                        total capacitance, and setup by 6.9 ps on the worst path. The cause was
                        traced on top-finish-9 only, and which extraction is nearer silicon is
                        not known. On top-column-25 the comparison rests on top sign-off run 8.
views at the ports      The port-by-port comparison of section 7.3 was made on top-finish-9 in
                        scratch sessions, not in a committed check, and was not repeated on
                        top-finish-10 or top-column-25.
mutants and coverage    Top mutant 25 survives and is equivalent, also in top sign-off run 8 on
                        the RTL of release 1.1. The lane's former survivor is caught since the
                        testbench sends codes messages of the wrong length. Two lines and two
                        branches are unreached (the test plan, section 8), the same two places
                        in run 8.
ingress equivalence     The head gate's change of release 1.1 is covered by assertions in the
                        RTL and by the locked testbench, and no equivalence proof against
                        release 1.0's ingress module was made (Plan review findings, R25).
capture hold            Met on the layouts of revision 0x03 (+9.1 ps at FF flat, flat-10; +3.5 ps
                        in top sign-off run 10, on ``rst_n`` into the core's synchronizer) by
                        delay cells ahead of the reset pins' loads and ahead of ``scan_en``'s
                        tree; on the layouts of release 1.1 it misses by 24.3 ps (section 5).
======================  =========================================================================
