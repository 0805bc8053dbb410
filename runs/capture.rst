.. ---------------------------------------------------------------
.. capture.rst  Scan capture mode on the layouts of release 1.1
.. ---------------------------------------------------------------

===============================================
Scan capture mode on the layouts of release 1.1
===============================================

1 Cause
=======

Full scan captures with ``scan_en`` at 0 and ``test_mode`` at 1. Release 1.1 timed
the functional mode and scan shift only, so the state in which every capture pulse
drives the functional paths had no timing figure. Release 1.2 adds a third mode,
``capture``, at both levels (design plan, section 9.2): both clocks at 10 ns, every
port at half a period each way, and ``rst_n`` and ``reg_rst_n`` clocked inputs of
their own clocks, since with ``test_mode`` at 1 the reset selects pass both pins past
their synchronizers (review finding R29). The asynchronous bound and hold false path
of the two pins now stand in the functional and shift constraints alone, and the
reset's crossing entry stays functional.

Before any layout of release 1.2, the three modes were timed on the released layouts,
lane-route-4 and top-column-25, with the constraints and configurations of commit
41ef9b3:

* ``signoff run signoff/peu_lane.toml --only timing -j 3 --out build/signoff_capture_lane``
  (8 groups, 529 s);
* ``signoff run signoff/peu.toml --only timing -j 3 --out build/signoff_capture_top``
  (8 groups, 1,544 s), on the lane's views of lane-route-4;
* ``signoff run signoff/peu.toml --only crossings -j 3 --out build/signoff_capture_crossings``
  (96 s);
* ``make flat-timing FLAT_THREADS=2 FLAT_JOBS=2`` (flat-7, 98 s);
* the flow's capture report, run by hand on the final stage of each level through
  the make macro ``capture_report`` with ``LAYOUT_THREADS=4``.

2 Sign-off's timing groups
==========================

The lane passed all eight groups in the three modes. The top passed seven and failed
slack, on hold in capture at every corner:

::

   FAIL  slack        51 of 54 items passed, 511 s
         fail hold/capture/SS: -0.027846 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_P_/D; 1 of 20468 endpoints miss, by 0.02785 ns in all
         fail hold/capture/TT: -0.024315 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_P_/D; 1 of 20468 endpoints miss, by 0.02431 ns in all
         fail hold/capture/FF: -0.024336 ns (at least 0), rst_n to u_core_reset_sync.capture$_DFF_P_/D; 2 of 20468 endpoints miss, by 0.02779 ns in all
   PASS  exceptions   3 of 3 items passed, 1543 s
   PASS  constrained  26 of 26 items passed, 1543 s
   PASS  clocks       24 of 24 items passed, 1543 s
   PASS  sdc          33 of 33 items passed, 1544 s

The worst slack of each mode and corner is listed below in ps, setup and hold, from
the runs' report files.

.. table:: Sign-off slack on lane-route-4 and top-column-25

   =====  =======  ======  ========  ======
   Level  Mode     Corner  Setup     Hold
   =====  =======  ======  ========  ======
   lane   func     SS      +97.2     +38.3
   lane   func     TT      +307.6    +25.6
   lane   func     FF      +397.9    +13.6
   lane   shift    SS      +6929.6   +38.3
   lane   shift    TT      +7100.4   +25.6
   lane   shift    FF      +7190.7   +13.6
   lane   capture  SS      +6929.6   +38.3
   lane   capture  TT      +7100.4   +25.6
   lane   capture  FF      +7190.7   +13.6
   top    func     SS      +30.2     +44.0
   top    func     TT      +168.8    +25.3
   top    func     FF      +238.6    +11.3
   top    shift    SS      +275.2    +44.0
   top    shift    TT      +488.9    +25.3
   top    shift    FF      +604.8    +11.3
   top    capture  SS      +761.5    -27.8
   top    capture  TT      +821.9    -24.3
   top    capture  FF      +852.5    -24.3
   =====  =======  ======  ========  ======

The functional and shift figures are those of lane sign-off run 5 and top sign-off
run 8, so moving the reset exceptions out of the common constraints changed nothing
in those modes. The lane's capture differs from its shift in ``scan_en`` alone, and
its worst setup in both is the input budget of ``word_type[0]`` into the enable of a
clock gate of the lane's input queue. The top's worst capture setup is the 943 ps bound between the clocks
(``u_reg_front.front_address[2]`` into ``u_reg_file.address[2]``). Inside ``clk`` the
worst capture setup is ``rst_n`` into the reset stage ``u_reset_lane3`` with
+4236.4 ps against its 5 ns budget. Leaving the reset paths aside, capture hold is
that of the functional mode (+11.3 ps at FF).

The check ``exceptions`` found every exception with its comment and matching paths,
``constrained`` found nothing unconstrained in capture, and ``sdc`` held the capture
port delays of both reset pins to the locked 5 ns. No constraint of the capture mode
had to be corrected.

3 Hold on the reset pins
========================

Two paths miss hold in capture, each from a reset pin through its port buffer into
the first stage of its own synchronizer. At FF, from the top's hold report:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset_sync.capture$_DFF_P_
     0.2766 ^ u_gearbox1.u_prior.g_entry[0].data[141]$_DFF_P_/CLK   (reference pin)
     0.2766 v input external delay
     0.2848 v rst_n (in)
     0.3017 v port_buffer18213/Y (BUFx2_ASAP7_75t_R)
     0.3021 v u_core_reset_sync.capture$_DFF_P_/D
     0.3110 ^ u_core_reset_sync.capture$_DFF_P_/CLK
     0.3264   data required time (8.0 uncertainty, 7.4 library hold)
    -0.0243   slack (VIOLATED)

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_front_reset_sync.capture$_DFF_P_
    -0.0035   slack (VIOLATED)

The input's minimum delay of 0 ps counts from the register whose clock arrives nearest
the mean, and the data reaches the synchronizer 25.5 ps later. The synchronizer stands
in the west column at the end of its clock branch, and its clock arrives 34.4 ps after
the reference, so the hold check, with its 8 ps of uncertainty and 7.4 ps of library
hold, misses by 24.3 ps. The ``reg_rst_n`` path has 12.3 ps of clock lead and misses by
3.5 ps at FF only (+15.8 ps at SS, +3.7 ps at TT). The reset stages and the register
front end, which the pins reach through the reset selects, meet hold.

The flow never repaired these paths. Its stages repair against the functional
constraints, in which both pins carry the hold false path, and the shift constraints
keep it as well. The misses are real on the released layouts: a tester that changes
``rst_n`` at the mean clock edge, as the budget allows, can be captured one cycle
early by the synchronizer's first stage. They are not mended here, and the constraints
are not eased. The layouts of release 1.2 must repair hold in capture too, for example
by a hold repair with the capture constraints in the stages that repair hold today,
which needs about 25 ps of delay ahead of each synchronizer.

4 Crossings
===========

The crossings check of the top passed in every mode that it searched:

::

   PASS  crossings    7 of 7 items passed, 96 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it

In capture the reset pins are clocked inputs of their own domain, so no crossing
starts at them, and the reset's functional entry does not apply. The crossings
between ``clk`` and ``reg_clk`` keep their entries in every mode. Shift was not
searched by the check, as in release 1.1.

5 Flat timing, flat-7
=====================

Flat-7 times the same layouts flat, with the lane's netlist and parasitics in each of
the eight copies, in the three modes. The functional and shift sessions passed with
the figures of flat-6, and the three capture sessions failed on hold. Figures are in
ps.

.. table:: Flat-7 slack

   =======  =====  ======  =======  =====  ========  ======
   Mode     Check  Corner  Worst    TNS    Crossing  Inside
   =======  =====  ======  =======  =====  ========  ======
   func     setup  SS      +22.3    0      +31.4     +92.9
   func     hold   SS      +38.0    0      +122.2    +38.0
   func     hold   TT      +23.4    0      +75.5     +25.6
   func     hold   FF      +10.8    0      +47.5     +14.0
   shift    setup  SS      +279.5   0      +4652.6   +9149.9
   shift    hold   SS      +38.0    0      +122.2    +38.0
   shift    hold   TT      +23.4    0      +75.5     +25.6
   shift    hold   FF      +10.8    0      +47.5     +14.0
   capture  setup  SS      +756.6   0      +4652.6   +9149.9
   capture  hold   SS      -24.0    -24.0  +122.2    +38.0
   capture  hold   TT      -18.9    -18.9  +75.5     +25.6
   capture  hold   FF      -17.7    -21.0  +47.5     +14.0
   =======  =====  ======  =======  =====  ========  ======

The failing endpoints are those of section 3: ``u_core_reset_sync.capture`` at every
corner (-24.0, -18.9 and -17.7 ps) and ``u_front_reset_sync.capture`` at FF (-3.3 ps).
Flat timing picks its reference register among the lanes' registers too, so its
figures differ from sign-off's by a few ps. The next capture hold endpoint at FF is
the functional mode's worst, the scan input of
``u_gearbox1.u_stream.g_entry[1].data[133]`` with +10.8 ps. Flat timing found no
unconstrained endpoint in capture, where the functional and shift sessions excuse
those that only the reset bound reaches.

6 The flow's capture report
===========================

Each stage now writes ``NAME.capture.summary`` beside its shift summary. Run by hand
on the final stage of each level, the report gave the figures below, and its
constraint report was empty at both levels.

.. table:: Capture summaries of the final stages

   ===========================  ========  =======  =======  =======
   Stage                        Setup SS  Hold SS  Hold FF  TNS FF
   ===========================  ========  =======  =======  =======
   lane-route-4, ``5_finish``   +6925.9   +38.0    +14.0    0
   top-column-25, ``5_finish``  +756.6    -27.5    -23.9    -27.2
   ===========================  ========  =======  =======  =======

7 Hand-off views
================

``make handoff test-handoff LAYOUT_THREADS=4 LANE_LAYOUT_RUN=lane-route-4
TOP_LAYOUT_RUN=top-column-25`` ran at commit 26709e1 with these documents still
uncommitted, as the manifest states. It wrote the capture constraints of both levels
beside the functional and shift ones, and the manifest lists 23 files. Each of the six
constraint files read back into a fresh timer session without a message, and the
failure tests failed as they must:

::

   handoff sdc: PASS peu_lane_capture.sdc
   handoff sdc: PASS peu_capture.sdc
   lane views: PASS same as build/peu_lane/views
   cell list: PASS
   hand-off constraint check failed on both broken copies, as expected
   abstract check failed on both broken copies, as expected
   cell-list areas failed on cells without a size, as expected

The top's capture constraints give each reset pin its input delay against a
reference register of its own clock, as the project's file does.

8 Failed, left out and open
===========================

* Hold in capture fails at the top on the released layouts, by 27.8 ps at SS and
  24.3 ps at TT and FF on ``rst_n`` and by 3.5 ps at FF on ``reg_rst_n``. It is left
  to the layouts of release 1.2, whose route stage puts a delay cell ahead of each pin
  that the reset ports drive. On their final layouts capture meets hold with +10.2 ps
  at FF flat (flat-8) and +8.0 ps in top sign-off run 9 (run record "Layouts of release
  1.2", section 2.2).
* The top's sign-off times each lane by its functional timing views in every mode.
  The lane's own run times its inside in capture, and flat-7 times the whole, which
  found nothing inside a lane below +14.0 ps of hold.
* Recovery and removal are not claimed, since no register has an asynchronous set or
  reset, and at-speed capture at 943 ps is not timed.
* On the layouts of release 1.1 no whole sign-off run was made with the capture mode.
  Lane run 6 and top run 9 on the layouts of release 1.2 time it.
* The flow's capture reports were run by hand on the final stages of release 1.1
  alone. Every stage of the layouts of release 1.2 writes its own.
