.. ---------------------------------------------------------------
.. rev03.rst  Layouts of revision 0x03
.. ---------------------------------------------------------------

=========================
Layouts of revision 0x03
=========================

1 Change
========

Revision 0x03 lays out both levels again from main's sources, which hold revision
0x02's combine operation and three repairs: a push to a full lane is refused, a push
raised before a core reset pushes nothing after it, and ``in_ready`` is low at the edge
at which ingress takes its reset. The capture constraints of both levels leave
``scan_en`` free. The outline, pins, macros, grid of the top and the flow of release
1.2 are kept. Every run below went from synthesis to GDS at the pinned thread counts
(six for the lane, eight for the top), each stage redone where its inputs changed.
Figures are the flow's final reports: setup at SS and hold at FF in ps, and cell area
in um2.

.. table:: Layout runs of revision 0x03

   ==============  ======================================  ==============  ======  =======
   Run             Change                                  Setup / hold    Slew    Area
                                                                           misses
   ==============  ======================================  ==============  ======  =======
   lane-rev03-1    the revision 0x03 sources               +72.4 / +14.4   0       2906.7
   top-rev03-1     the revision 0x03 sources               -8.2 / +10.2    1       \-
   top-rev03-2     the reset ahead of ingress on the       +34.1 / +10.5   0       6743.5
                   credit and head-empty terms
   top-rev03-3     the register file's mark on             -18.6 / +11.3   0       6861.3
                   ``port_seen``
   top-rev03-4     the port's lane selects its credit      +7.0 / +11.5    3       6844.9
                   flags
   top-rev03-5     ingress pin buffers fixed above their   +34.4 / +10.2   0       6708.9
                   pins
   lane-rev03-2    the macro grid's top halo at 0.81 um    +98.3 / +13.5   0       2891.1
   top-rev03-6     on lane-rev03-2's views                 -283.0 / +10.5  0       6961.7
   top-rev03-7     ``in_ready``'s chain held through       +19.3 / +10.2   0       6825.1
                   design repair
   lane-rev03-3    ``scan_en`` delay cell, capture         +97.6 / +12.8   0       2893.4
                   constraints with ``scan_en`` free
   top-rev03-8     the same at the top                     +31.4 / +10.2   0       6823.8
   top-rev03-9     word registers' D nets held before      +8.0 / +10.1    0       6815.3
                   the first placement
   ==============  ======================================  ==============  ======  =======

Every run left no overflow after repair's incremental global route and no router
marker, except that top-rev03-1, -3 and -4 were not read for them. lane-rev03-3 and
top-rev03-9 are the final layouts.

2 Causes and fixes
==================

2.1 The ingress control path
----------------------------

The worst path of every top run since release 1.0 runs from an ingress control input
(``in_lane``, ``in_type``) into ``in_ready`` and ``head_open``. The first layout read
-8.2 ps there::

   in_type[1] (in)                       981.8
   ... six delay cells of the input's hold padding
   _31796_/Y (AND4x1_ASAP7_75t_SL)      1304.7
   _31797_/Y (AND3x1_ASAP7_75t_SL)      1327.8
   _31798_/Y (AND3x1_ASAP7_75t_SL)      1352.6
   _31807_/Y (AOI21x1_ASAP7_75t_SL)     1363.9
   u_ingress.head_open$_DFF_P_/D        1364.1   slack -8.2

The reset ahead of ingress had been ANDed with the whole next value, behind the
steering decode. It now clears the credit flags and the head's free state, which
arrive early (top-rev03-2, +34.1 ps). After the register file's change, top-rev03-3
read -18.6 ps on ``in_lane[2]`` into ``head_open``, six gates after the lane decode.
The port's lane now selects its two early credit flags, so ``in_lane`` and ``in_type``
pass a select alone (top-rev03-4, +12.2 ps on that path).

2.2 Ingress pin buffers
-----------------------

top-rev03-4 broke the 320 ps slew limit on three ``in_data`` pin wires, the worst
367.5 ps at ``ingress_buffer210/A`` (``in_data[58]``). The pin nets are kept from
repair, and the buffers, placed at the floorplan straight above their pins, had
drifted in the strip during placement: 173 of 256 stood more than 5 um from their pin,
the farthest 119 um. Each buffer is now fixed at the floorplan on the first strip row
that is free at its pin's x (top-rev03-5: no slew miss, +34.4 ps).

2.3 Lane drop
-------------

Lane sign-off on lane-rev03-1 failed the drop, 27 checks passing::

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.9919 % (at most 0.75), 6.25 mV at pipe_last_group[7]$_DFF_P_ (130.977, 87.48)

The VSS rail at y = 87.48 um, the first above ``u_bank_b``, had no M2 to M5 stack from
x = 109.2 um east: the core grid's stacks there reached into the macro grid's 1.08 um
halo and were dropped, so the rail's last 22.6 um was fed from one end. Release 1.2's
placement left that stretch nearly empty. The macro grid's top halo is now 0.81 um,
and no rail of either net then has an end farther than 4.8 um from a stack
(lane-rev03-2). Lane sign-off on lane-rev03-2 passed every check but the record of
figures, which the release run renews.

2.4 in_ready's wire
-------------------

On lane-rev03-2's views the top's design repair on global routes sent ``in_ready``'s
wire round lane 0 through the column in a chain of 14 buffers, -383.6 ps after design
repair. Timing repair reached +4.8 ps and then took its work back, since the full
timing at its end was worse, and the stage ended at -283.0 ps (top-rev03-6). The chain
from the port back to its register is now held through design repair as the control
inputs' chains are, 53 nets in all, and timing repair is free to change it
(top-rev03-7, +19.3 ps).

2.5 scan_en in capture
----------------------

With ``scan_en`` free in capture, its hold at FF read +6.8 ps at the top on
top-rev03-2, into ``u_reg_front.reg_rdata[26]``, which its port buffer drives
directly, and +13.6 ps in lane-rev03-1. The flow repairs hold in functional mode alone,
where ``scan_en`` is a constant, so the route stage of each level puts a delay cell
between its port buffer and its tree. On the final layouts its worst hold at FF is
+16.7 ps into ``clk`` flops and +48.1 ps into ``reg_clk`` flops at the top, and
+68.5 ps in the lane (the integration notes, section 9).

2.6 Word registers' D nets
--------------------------

``make signoff`` on top-rev03-8 stopped at the hold-pin check::

   FAIL  u_gearbox*.word_data*    512 registers; D driven by a buffer or delay cell: 11
         (u_gearbox0.word_data[0]$_DFF_P_ by rebuffer6041 (HB1xp67_ASAP7_75t_R), ...)

The first timing-driven placement had buffered 11 of gearbox 0's ``word_data`` D nets
with delay cells before the placement stage held those nets. They are now held before
the first placement, and the check passes on top-rev03-9. That run's setup is +8.0 ps,
23.4 ps below top-rev03-8, on ``in_lane[0]`` into ``head_open``: the control input's
long-wire chain from its pin holds two HB1xp67 cells, and ``head_open`` is clocked
about 80 ps before the port budgets' reference register.

3 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` at commit 733f4b9 rebuilt the
layouts (lane-rev03-3 and top-rev03-9, unchanged), ran lane sign-off run 7, the
project's own checks with flat-10, and top sign-off run 10, in 29 minutes. Both levels
give SIGNOFF PASS (``runs/signoff_lane.rst``, ``runs/signoff_top.rst``).

CI, ``.ci/run`` on a fresh clone of 8ff55e7 with an empty home folder and
``CI_THREADS=8``, passed 15 steps of 15 in 8 minutes 46 seconds.

4 Cases and lane testbench
==========================

At commit 237bca2 the cases in ``tests/cases`` and the lane testbench are revision
0x03's locked ones, and the bench reads ``tests/cases`` again. The RTL, constraints
and layouts are those of section 3, so no layout or sign-off run was made. The runs
below were made at 237bca2 on the RTL.

.. table:: Bench runs on tests/cases

   ==================================  ==========================================
   Run                                 Result
   ==================================  ==========================================
   ``make test-cases``                 11 of 11 case files equal to the
                                       generator's output; fails on its three
                                       copies (ID read, missing file, short file)
   ``python3 tests/test_model.py``     41 tests pass in 16 s, among them the case
                                       files against the model and the generator
   ``make sim-verilator-all``          12 passed, 0 failed
   ``make sim-all`` (four-state)       12 passed, 0 failed, in 19 s
   lane testbench, Verilator           examples, random, switch, rate, gaps and
                                       reset pass (rate: 3968 cycles)
   ==================================  ==========================================

A run of the bench without ``+cases`` reads ``tests/cases`` (``registers`` passes with
``build/cases`` removed, and fails with ``+cases=build/cases`` on the missing file).
The workload run gives 8000.000 values per 1000 cycles in both simulators, as at
733f4b9. The lane testbench was built by hand with the simulator's command, since no
make target runs it.

CI, ``.ci/run`` on a fresh clone of 4005b05 (the README after 237bca2) with an empty
home folder and ``CI_THREADS=8``, passed 15 steps of 15 in 8 minutes 1 second. Its
function runs read ``tests/cases``: lane bench 15 of 15 items, coverage 99.54% of lines
and 98.97% of branches, mutants 100%; top bench 16 of 16 items, coverage 99.72% and
99.33%, mutants 96.7% (29 of 30, mutant 25 equivalent as before) and control mutants
100%, the figures of sign-off runs 7 and 10.

5 Not done or not checked
=========================

* top-rev03-1 to -8 show the final setup moving by tens of ps between runs whose
  changes lie far from the worst path (top-rev03-3 against -2, top-rev03-6 against -5).
  The fixes above remove the causes found, not the variance.
* top-rev03-1, -3 and -4 were stopped at their reports, and their overflow and router
  markers were not read.
* No make target or CI step runs the lane testbench; its six runs of section 4 were
  built and run by hand.
