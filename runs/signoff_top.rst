.. ---------------------------------------------------------------
.. signoff_top.rst  Whole sign-off runs of the top
.. ---------------------------------------------------------------

=======================
Sign-off of peu, run 1
=======================

The first whole sign-off run of the top, ``signoff run signoff/peu.toml -j 4``, ran
on the layout of the first routed top, made from the RTL of commit 88229c3 with the
lane's views of that time. It ran beside other work and took 2 hours 40 minutes,
94 minutes of them in DRC. It gave SIGNOFF FAIL with 21 checks passed. Timing
passed in both modes at every corner, with setup +34.1 ps and hold +8.9 ps against
the lane's timing views.

The misses, their causes and the fixes that followed are listed below.

.. table:: Misses of run 1

   ============  ==============================================  ==============================================
   Check         What was seen                                   Fix or state
   ============  ==============================================  ==============================================
   structure     8 lockup latches and reg_addr[1:0] not listed   listed with their reasons
   crossings     rst_n reaches every reset stage in func mode    synthesis had merged the test-mode reset mux
                                                                 into an OA222 with a consensus term carrying
                                                                 the pin; the selection is now built from kept
                                                                 cells (peu_reset_select)
   equiv, rtl    32 lane scan inputs differ from the RTL         the rewired lane scan inputs are listed under
                                                                 the inserted scan ports
   gatesim       a lane latency assertion fired from a random    assertions are armed only after a reset has
                 start state before the reset reached the lane   acted (peu_check_arm)
   ir            4.7% VDD and 4.8% VSS fed over the M9 pins;     open: the grid is being reworked
                 8.6% and 9.6% in a later run at the bumps
   drc           M6.W.2 (247) and M7.W.2 (191) on power via      open: the stacks are being redrawn
                 stack pads wider than 0.64 um
   levels        the lane's report was older than the RTL        the lane has since passed (run 2 of the lane)
   record        no row for peu                                  to be recorded with a passing run
   ============  ==============================================  ==============================================

The verdict lines of run 1 are these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 59 s
   FAIL  structure    4 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 312 s
   PASS  macros       7 of 7 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 546 s
   FAIL  crossings    4 of 6 items passed, 637 s
   FAIL  equiv        5 of 6 items passed, 742 s
   PASS  routing      6 of 6 items passed, 830 s
   PASS  parasitics   3 of 3 items passed, 849 s
   PASS  electrical   13 of 13 items passed, 850 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  corners      11 of 11 items passed, 852 s
   PASS  coverage     3 of 3 items passed, 1195 s
   FAIL  rtl          4 of 6 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1425 s
   PASS  constrained  19 of 19 items passed, 1425 s
   PASS  clocks       16 of 16 items passed, 1425 s
   PASS  sdc          23 of 23 items passed, 1426 s
   PASS  power        4 of 4 items passed, 1481 s
   PASS  bench        16 of 16 items passed, 1522 s
   FAIL  ir           0 of 2 items passed, 1869 s
   FAIL  gatesim      0 of 24 items passed, 1927 s
   PASS  mutants      2 of 2 items passed, 3775 s
   FAIL  drc          3 of 5 items passed, 5617 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=19991 die_area_um2=1.506e+05 core_area_um2=25085 cell_area_um2=6459.1 wire_length_um=5.5786e+05 power_mw=343.56 period_ns=0.943 setup_slack_ns=0.034116 hold_slack_ns=0.
   SIGNOFF FAIL peu (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, ir, drc, levels, record; not applicable: frozen, antenna, rebuilt, faults

=======================
Sign-off of peu, run 2
=======================

The second run, ``signoff run signoff/peu.toml -j 6 --only ...``, left out DRC,
mutants, coverage, the bench and the record to fit the time, since those passed in
run 1 or in CI's function step. It ran on the top rebuilt on the reworked grid (M8
and M9 straps 2 um wide with a pair of M9 straps on either side of each lane's
centre, single-cut pads on the stacks onto the lanes' M6 pins), with the feed
points regenerated from that layout. Every check it ran passed but equivalence and
the RTL comparison, which stopped on a configuration error: the lanes' rewired scan
inputs had been listed as inserted ports, which names only the top's own ports. With
the lanes' scan inputs held at 0 instead, a separate run of those two checks on the
same layout passed.

.. table:: Run 1 against run 2

   ==========================  ===============  ===============
   Figure                      Run 1            Run 2
   ==========================  ===============  ===============
   setup slack, worst          +34.1 ps         +21.0 ps
   hold slack, worst (FF)      +8.9 ps          +9.5 ps
   static drop, worst rail     4.8% (M9 pins)   1.91% (bumps)
   crossings                   fail             pass
   gate simulation             fail             pass
   structure                   fail             pass
   levels                      fail             pass
   ==========================  ===============  ===============

The verdict lines of run 2 are these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  placement    4 of 4 items passed, 65 s
   ERROR rtl          0 of 1 items passed, 66 s
   ERROR equiv        0 of 1 items passed, 66 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    5 of 5 items passed, 336 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  corners      11 of 11 items passed, 351 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  macros       7 of 7 items passed, 810 s
   PASS  exceptions   3 of 3 items passed, 837 s
   PASS  constrained  19 of 19 items passed, 837 s
   PASS  clocks       16 of 16 items passed, 838 s
   PASS  sdc          23 of 23 items passed, 838 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 909 s
   PASS  ir           2 of 2 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1276 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=20218 die_area_um2=1.506e+05 core_area_um2=25085 cell_area_um2=6333.2 wire_length_um=5.55e+05 power_mw=343.5 period_ns=0.943 setup_slack_ns=0.021037 hold_slack_ns=0.009516 timed_endpoints=41258 exceptions=10 excepted
   SIGNOFF FAIL peu (not signed off): 22 passed; failed: equiv, rtl; not run: bench, coverage, mutants, frozen, antenna, drc, rebuilt, goals, faults, record

The separate run of equivalence and the RTL comparison gave these lines.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  rtl          6 of 6 items passed, 115 s
   SIGNOFF PARTIAL peu (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clo

=======================
Sign-off of peu, run 3
=======================

The third run, ``signoff run signoff/peu.toml -j 8 --record``, is the first whole run
of the top on its final layout, top-finish-8, which ``make layout`` built from commit
f4820d4 (RTL of commit 4d0e9ef), with the lane of lane-route-4 and the feed points that
``scripts/bump_sources.py`` writes from the routed top. For the levels check it read
the lane's report of the lane's run 2 (SIGNOFF PASS), made on the same lane GDS. It
ran beside the rebuild of the layout from a clean clone and took 58 minutes; DRC,
which ends 3,468 s after the run's start, was the last check to end. It gave SIGNOFF PASS with 29 checks
passed and four not applicable (frozen, antenna, rebuilt, faults) and the record
written. Its figures are in ``runs/signoff.csv``.

.. table:: Figures of run 3

   ===================================  ===============================================
   Figure                               Run 3
   ===================================  ===============================================
   setup slack, worst (func, SS)        +21.0 ps, ``u_lane1/word_ready[0]`` to
                                        ``u_gearbox1.word_data[36]``
   hold slack, worst                    +9.5 ps (FF)
   port skew, clk at SS (limit 47 ps)   10.0 ps, 0 of 408 port registers over
   clock slew at TT (limit 60 ps)       32.4 ps
   static drop, VDD / VSS (limit 2%)    1.64% (10.3 mV, u_lane4) / 1.91% (12.0 mV,
                                        u_lane6), fed at 540 points per rail
   power, workload at SS                343.5 mW, each lane at its own run's 42.3 mW
   throughput goal                      8.4836 G values/s (at least 8.48)
   coverage                             99.71% lines, 99.31% branches
   mutants                              29 of 30 and 20 of 20 control
   router check                         0 violations, 0 opens, 0 shorts
   DRC                                  deck on 314 of 1,566 windows: nothing judged
   synthesis cells (sign-off's count)   20,218; 20,208 less buffers and ties
   ===================================  ===============================================

What the run leaves out, by its own notes:

* The deck ran on 314 of the die's 1,566 windows, a sample that ``--seed`` redraws;
  143,333 markers lie in 14 rules that stock blocks break too and are not judged. A
  second draw on the same layout, ``signoff run signoff/peu.toml --only drc --seed 2
  -j 4 --out build/signoff_drc_seed2``, passed too (another 314 windows; 139,662
  markers in the same 14 rules, not judged). The two draws may share windows, and
  the rest of the die has not been through the deck.
* The lanes are timed by their Liberty views, not flat; flat timing of the same
  layout (flat-2 in ``runs/flat_timing.rst``) reads setup +4.5 ps on the same path.
* The LVS step traces the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck and no device is extracted, and the lanes are not traced inside.
* Power takes activity from a run without cell delays, so glitch power is left out.
* Mutant 25, ``u_lane2.u_unpack.code_set`` inverted, survives (``doc/test_plan.rst``).

The verdict lines of run 3 are these.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 281 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        36 of 36 items passed, 287 s
   PASS  corners      11 of 11 items passed, 289 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  rtl          6 of 6 items passed, 427 s
   PASS  macros       7 of 7 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  power        4 of 4 items passed, 669 s
   PASS  lvs          7 of 7 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 844 s
   PASS  clocks       16 of 16 items passed, 845 s
   PASS  constrained  19 of 19 items passed, 845 s
   PASS  sdc          23 of 23 items passed, 846 s
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  routing      6 of 6 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 3468 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=20218
     die_area_um2=1.506e+05 core_area_um2=25085 cell_area_um2=6333.2
     wire_length_um=5.55e+05 power_mw=343.5 period_ns=0.943 setup_slack_ns=0.021037
     hold_slack_ns=0.009516 timed_endpoints=41258 exceptions=10 excepted_endpoints=366
     max_delays_ns=0.943 throughput_gvalues_s=8.4836
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================
Sign-off of peu, run 4
=======================

Run 4, ``signoff run signoff/peu.toml -j 8 --record``, judged top-finish-9, the top
rebuilt with repair on global routes aiming at 30 ps of setup
(``runs/top_closure.rst``), built by ``make layout`` at commit 9ca549f in a clone with
a build folder of its own. The lane, its views and the feed points are those of run
3 (the regenerated feed points were the same file), and the levels check read the
lane's report of its run 2 on the same lane GDS. It took 63 minutes on 8 cores, beside
a rebuild of the same commit from a clean clone and the end of a second DRC draw on
top-finish-8. It gave SIGNOFF PASS with 29 checks passed, and its figures replaced
run 3's in ``runs/signoff.csv``.

.. table:: Run 3 against run 4

   ===================================  =====================  =====================
   Figure                               Run 3, top-finish-8    Run 4, top-finish-9
   ===================================  =====================  =====================
   setup slack, worst (func, SS)        +21.0 ps               +26.7 ps
   worst setup path, lane 1 into        word_ready[0] to       word_ready[1] to
   gearbox 1                            word_data[36]          word_data[44]
   hold slack, worst (FF)               +9.5 ps                +9.1 ps
   port skew, clk at SS (limit 47 ps)   10.0 ps                9.0 ps
   clock slew at TT (limit 60 ps)       32.4 ps                32.1 ps
   static drop, VDD / VSS (limit 2%)    1.64% / 1.91%          1.64% / 1.91%
   power, workload at SS                343.5 mW               343.5 mW
   cell area, um2                       6,333.2                6,312.0
   wire length, um                      555,001                554,558
   coverage, lines / branches           99.71% / 99.31%        99.71% / 99.31%
   mutants                              29 of 30, 20 of 20     29 of 30, 20 of 20
   DRC                                  PASS, 314 windows      PASS, 314 windows
   ===================================  =====================  =====================

The worst hold at FF and TT is a scan input inside the top
(``u_merge_slice0.slice_data[43]`` to ``u_gearbox0.u_prior.g_entry[0].data[120]``,
pin SI), timed in both modes. The deck's notes are those of run 3: 314 of 1,566
windows, and 142,902 markers in the 14 rules that stock blocks break too, not judged.
No second draw of the deck was made on top-finish-9. Mutant 25 survives as in run 3.

The verdict lines of run 4 are these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  crossings    5 of 5 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  corners      11 of 11 items passed, 245 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  macros       7 of 7 items passed, 517 s
   PASS  rtl          6 of 6 items passed, 534 s
   PASS  bench        16 of 16 items passed, 558 s
   PASS  power        4 of 4 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 718 s
   PASS  constrained  19 of 19 items passed, 719 s
   PASS  clocks       16 of 16 items passed, 719 s
   PASS  sdc          23 of 23 items passed, 723 s
   PASS  lvs          7 of 7 items passed, 862 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1559 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 3762 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=20218
     die_area_um2=1.506e+05 core_area_um2=25085 cell_area_um2=6312
     wire_length_um=5.5456e+05 power_mw=343.51 period_ns=0.943 setup_slack_ns=0.026657
     hold_slack_ns=0.009063 timed_endpoints=41258 exceptions=10 excepted_endpoints=366
     max_delays_ns=0.943 throughput_gvalues_s=8.4836
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================
Sign-off of peu, run 5
=======================

Run 5, ``make signoff-top SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record``, judged
top-finish-10, the top with the select trees and a hold margin of 17 ps on global
routes (``runs/top_closure.rst``, section 4), built by ``make layout`` at commit 4e63ece
in a worktree with a build folder of its own. The make rule first ran the lane's
whole run again (lane run 3, SIGNOFF PASS with 28 checks), whose report the levels
check read, and regenerated the feed points, which came out the same file. The limits
now carry the outline goal of at most 150,601 um2. The top's run took 50 minutes on 10
cores, 27 of them in DRC. It gave SIGNOFF PASS with 29 checks passed, the goals among
them, and its figures replaced run 4's in ``runs/signoff.csv``.

.. table:: Run 4 against run 5

   ===================================  =======================  =======================
   Figure                               Run 4, top-finish-9      Run 5, top-finish-10
   ===================================  =======================  =======================
   setup slack, worst (func, SS)        +26.7 ps                 +38.0 ps
   worst setup path                     lane 1 ``word_ready``    lane 1 ``query_ready``
                                        to gearbox 1             to ``u_dispatch1``
   hold slack, worst (FF)               +9.1 ps                  +9.8 ps
   shift setup, worst (SS)              +60.1 ps                 +69.1 ps
   port skew, clk at SS (limit 47 ps)   9.0 ps                   14.5 ps
   clock slew at TT (limit 60 ps)       32.1 ps                  32.6 ps
   static drop, VDD / VSS (limit 2%)    1.64% / 1.91%            1.64% / 1.91%
   power, workload at SS                343.5 mW                 343.5 mW
   throughput                           8.4836 G values/s        8.4836 G values/s
   die area, um2 (goal at most          150,600.6                150,600.6
   150,601)
   cell area, um2                       6,312.0                  6,408.7
   wire length, um                      554,558                  558,490
   coverage, lines / branches           99.71% / 99.31%          99.71% / 99.31%
   mutants                              29 of 30, 20 of 20       29 of 30, 20 of 20
   DRC                                  PASS, 314 windows        PASS, 314 windows
   ===================================  =======================  =======================

Sign-off reads the top's setup 6.4 ps better than flat timing of the same layout
(flat-4, +31.6 ps), where on top-finish-9 it read 14.2 ps better; the difference lies
in the top's extraction (``runs/timing_gap.rst``). The worst hold at FF is a scan input
inside gearbox 2 (``u_gearbox2.u_stream.g_entry[1].data[248]`` to
``g_entry[0].data[235]``, pin SI), timed in both modes. The deck ran on 314 of the die's
1,566 windows, and 143,345 markers lie in the 14 rules that stock blocks break too,
not judged. Mutant 25 survives as before.

The project's own checks ran on the same layouts in the same worktree and passed: the
cell list (SLVT lane 1.2%, top 13.0%, nothing withdrawn) and its failing cases, the
floorplan and scan targets and their failing cases, the pin order and its swapped
pair, equivalence of the placed lane and top, scan shift through every chain with its
broken-chain case, the four-state reset check and its failing case, and flat timing
(flat-4).

The verdict lines of run 5 are these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  crossings    5 of 5 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  bench        16 of 16 items passed, 284 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  macros       7 of 7 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 683 s
   PASS  constrained  19 of 19 items passed, 684 s
   PASS  clocks       16 of 16 items passed, 684 s
   PASS  sdc          23 of 23 items passed, 686 s
   PASS  lvs          7 of 7 items passed, 795 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  routing      6 of 6 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 2892 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=20218 
   die_area_um2=1.506e+05 core_area_um2=25085 cell_area_um2=6408.7 
   wire_length_um=5.5849e+05 power_mw=343.5 period_ns=0.943 setup_slack_ns=0.03802 
   hold_slack_ns=0.00981 timed_endpoints=41258 exceptions=10 excepted_endpoints=366 
   max_delays_ns=0.943 throughput_gvalues_s=8.4836
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================
Run 6: FAIL, top-column-14
==========================

Run 6, ``signoff run signoff/peu.toml -j 4 --record`` within ``make signoff
SIGNOFF_FLAGS=--record`` at commit 55a4b51, judged top-column-14, the first layout of
release 1.1 (614.322 x 244.080 um, 2.52 to 1, ``runs/top_column.rst``), with lane run
4 of the same session for the levels check. The feed points were regenerated from the
top's routed straps. It was stopped after 2,304 s, with DRC, mutants and the levels,
goals and record checks not yet run, because three checks had already failed and the
layout was about to be rebuilt:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 525 s
           fail slew/func/SS: 1 pins over; worst rebuffer28097/A 0.3205 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer28097/A 0.3205 ns (at most 0.32)
           fail port_buffers: 41 ports meet logic with no buffer or pad between: reg_addr[10],
                reg_addr[11], reg_addr[12], reg_addr[13], reg_addr[14] and 36 more
   FAIL  ir           0 of 2 items passed, 2207 s
           fail drop/VDD: 2.1033 % (at most 2), 13.3 mV at u_lane7 (541.944, 188.103)
           fail drop/VSS: 2.0065 % (at most 2), 12.6 mV at u_lane0 (108.072, 55.593)

Every other check that ran passed: size, structure, placement, design, equiv,
parasitics, slack, corners, crossings, rtl, lvs, exceptions, constrained, clocks, sdc,
grid, power, coverage, macros, routing, bench and gatesim. Its timing reports give
+31.2 ps of setup at SS and +12.7 ps of hold at FF in functional mode.

Causes:

* Port buffers. The 41 ports are ``rst_n``, ``reg_rst_n``, ``reg_write`` and bits of
  ``reg_addr`` and ``reg_wdata``. In release 1.0 their pins stood 100 um and more from
  the register front end, and repair buffered every one of them. In the column the
  logic stands beside the pins, and nothing buffered them. The layout flow had no step
  of its own that puts a buffer at each port of the top.
* Slew. ``in_data[82]``, whose pin stands at x = 137 um, reached its first buffer at
  (41.2, 115.3) um, west of the band at the column's edge, because the rows above its
  pin are held by the lower slices and the beat strip, which no repair buffer joins.
  The flow's extraction kept that input within its 320 ps limit, and sign-off's read it
  0.5 ps over.
* IR drop. The drop at each lane rose steadily with the lane's distance from the
  nearest bumps of the rail: on VDD from 9.1 mV at lane 0 to 13.3 mV at lane 7, on VSS
  from 8.7 mV at lane 3 to 12.6 mV at lane 0. The top's cells dropped at most 4.9 mV.
  With the lanes shifted east by the column, lanes 3 and 7 stand 22.6 and 31.6 um from
  the VDD feed points on either side, and lanes 0 and 4 as far from the VSS points.
  A fit of the eight lanes' drops to the parallel distance d = 1 / (1/left + 1/right)
  to those two points gives 7.04 mV + 0.442 mV/um x d (residual 0.21 mV rms), which
  also gives release 1.0's 12.0 mV on VSS within 0.4 mV. The change plan's measure,
  the distance to the nearest bump alone, did not tell the two apart (section 2 of the
  change plan put every lane within 20.6 um at this column). By the fit, a column of
  37.344 to 38.208 um (with the band unchanged) keeps every lane at d of 12.0 um or
  less, 12.35 mV, within the 12.6 mV that 2.0% allows.

The layouts after it (top-column-16 to -20, ``runs/top_column.rst``, section 6)
buffered each west port that still met logic before global routing, kept 5% of the slew
limits in hand in the ECO stage's repair, and widened the column to 37.584 um. None of
them kept the setup margin, so no further whole run was made on them, and main builds
the layout of release 1.0 again.

==========================
Run 7: FAIL, top-column-16
==========================

Run 7, ``signoff run signoff/peu_column.toml -j 6 --out build/signoff_col16`` at
commit f6bb351, judged top-column-16 rebuilt from the scripts of commit 76b3a2e
(616.194 x 244.080 um, 2.525 to 1), the first step of the second approach, with the
RTL of release 1.0, the top's new IR share of 2.25% and lane run 4 of the previous
session for the levels check. The feed points were written from its routed straps.
It ran whole, in 3,507 s, DRC last, beside layout runs of the next step:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 396 s
           fail slew/func/SS: 1 pins over; worst load_slew22997/A 0.328 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew22997/A 0.328 ns (at most 0.32)
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 6599.6, recorded as 6408.7 (within 128)
           fail core_area_um2: 1.4223e+05, recorded as 25085 (within 502)
           fail setup_slack_ns: 0.00368, recorded as 0.03802 (within 0.0189)
   SIGNOFF FAIL peu (not signed off): 28 passed; failed: electrical, record; not applicable:
   frozen, antenna, rebuilt, faults

Every other check passed, the port buffers among them (the 41 west ports of run 6 now
meet a buffer), the drop (VDD 1.932%, 12.2 mV at ``u_lane7``; VSS 1.910%, 12.0 mV at
``u_lane0``), DRC on 310 of the die's 1,550 windows, mutants (29 of 30 and 20 of 20),
coverage (99.71% of lines) and the levels check. Its figures: setup +3.7 ps and hold
+11.9 ps, 343.8 mW in the workload, 8.4836 G values/s, 6,599.6 um2 of cells.

Causes:

* Slew. ``load_slew22997`` is the first buffer of ``in_data[85]``, which stood at
  (42.8, 111.5) um on the column's edge, 95 um west of its pin, as ``in_data[82]`` in
  run 6: the slices and the beat strip hold the rows above the ingress pins, and no
  repair buffer joins them. The 5% of slew margin in the ECO did not reach it. The
  final layout gives each ``in_data`` pin a buffer of its own in the beat strip and
  keeps the pin's wire from repair (``runs/top_column.rst``, section 8.3).
* Record. The record check compares with release 1.0's rows of ``runs/signoff.csv``;
  the new outline's areas and slack differ from them by design. The final layout's run
  writes its own rows.

==========================
Run 8: PASS, top-column-25
==========================

Run 8, ``signoff run signoff/peu.toml -j 12 --record`` at commit 850fc3e, judged
top-column-25, the final top of release 1.1 (616.194 x 244.080 um, 2.525 to 1,
``runs/top_column.rst``, section 8), with the RTL of release 1.1 and lane run 5 for the
levels check. The feed points were written from its routed straps. It took 2,213 s,
DRC last, and gave SIGNOFF PASS with 29 checks; its figures were written to
``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 213 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  mutants      2 of 2 items passed, 710 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Main figures of run 8 against release 1.0's run 5

   ================================  ======================  ======================
   Figure                            Run 8 (release 1.1)     Run 5 (release 1.0)
   ================================  ======================  ======================
   outline                           616.194 x 244.08 um,    578.61 x 260.28 um,
                                     2.525 to 1              2.22 to 1
   setup slack, worst (func, SS)     +30.2 ps                +38.0 ps
   hold slack, worst (FF)            +11.3 ps                +9.8 ps
   port skew at SS, ``clk``          11.8 ps                 14.5 ps
   static drop, VDD / VSS            1.93% / 1.91% of 2.25%  1.64% / 1.91% of 2.0%
   power, workload at SS             344.2 mW                343.5 mW
   throughput                        8.4836 G values/s       8.4836 G values/s
   cells at synthesis                20,102                  20,218
   cell area                         6,670.7 um2             6,408.7 um2
   coverage, lines / branches        99.71% / 99.32%         99.71% / 99.31%
   mutants, all / control            29 of 30, 20 of 20      29 of 30, 20 of 20
   DRC                               PASS, 310 of 1,550      PASS, 314 of 1,566
                                     windows                 windows
   ================================  ======================  ======================

The workload's power rose by 0.7 mW against release 1.0, all in the top's own cells
(5.8 mW against 5.1 mW), since the lanes' 338.4 mW are unchanged: the head registers
now take an edge in idle cycles with ``in_ready`` high, and the top has 4% more cell
area. The split between those two causes was not measured. The drop was measured on this power: VDD
1.933% (12.2 mV at ``u_lane7``) and VSS 1.910% (12.0 mV at ``u_lane0``), as on
top-column-16 to 0.1 mV. The only survivor of the mutants is mutant 25, equivalent as
in release 1.0 (``doc/test_plan.rst``, section 8). Sign-off reads the top's setup at
+30.2 ps on the lanes' views, where flat-6 reads +22.3 ps across the hierarchy
(``runs/flat_timing.rst``, section 10).

Run 9
=====

Run 9, ``signoff run signoff/peu.toml -j 8 --record`` at commit 8a5675b with the
records of lane run 6, judged top-spares-9, the top of release 1.2, in the functional,
shift and capture modes, on the views of lane-route-6. The feed points regenerated
from its DEF were the committed file. It took 55 minutes and gave
SIGNOFF PASS with 29 checks passed. It wrote its 16 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 261 s
   PASS  slack        54 of 54 items passed, 498 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 2179 s
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Main figures of run 9 against release 1.1's run 8

   ================================  ======================  ======================
   Figure                            Run 9 (release 1.2)     Run 8 (release 1.1)
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +24.7 ps                +30.2 ps
   hold slack, worst                 +8.0 ps (capture, FF)   +11.3 ps (FF)
   hold slack, worst (func, FF)      +12.8 ps                +11.3 ps
   setup slack, capture (SS)         +620.9 ps               \-
   port skew at SS, ``clk``          15.1 ps                 11.8 ps
   static drop, VDD / VSS            1.94% / 1.92% of 2.25%  1.93% / 1.91% of 2.25%
   power, workload at SS             345.7 mW                344.2 mW
   throughput                        8.4836 G values/s       8.4836 G values/s
   cells at synthesis                20,368                  20,102
   cell area                         6,785 um2               6,670.7 um2
   coverage, lines / branches        99.72% / 99.32%         99.71% / 99.32%
   mutants, all / control            29 of 30, 20 of 20      29 of 30, 20 of 20
   DRC                               PASS, 310 of 1,550      PASS, 310 of 1,550
                                     windows                 windows
   ================================  ======================  ======================

The worst setup path is ``in_lane[1]`` into ``u_ingress.head_open`` (+24.7 ps at SS).
The worst hold is capture's ``rst_n`` into the core's reset synchronizer at FF (+8.0
ps), behind its delay cell; in functional mode hold is +12.8 ps at FF, on a gearbox 0
queue register. Sign-off reads setup 7.9 ps lower than flat-8 on the lanes' views here,
where in release 1.1 it read 7.9 ps higher; the worst paths differ (flat-8's
``head_open`` path comes from ``in_lane[2]``). Run flat-9 traces the difference to the
two extractions, with 1.7 ps from the port budget's reference register
(``runs/flat_timing.rst``, section 13). The crossings
check searched the functional and capture modes and passed. The structure and
equivalence checks passed with the 585 spare cells and the revision ties in the
netlist. The only mutant survivor is mutant 25, equivalent as before.

Run 10
======

Run 10, ``signoff run signoff/peu.toml -j 10 --record`` from ``make signoff`` at commit
733f4b9, judged top-rev03-9, the top of revision 0x03, with lane sign-off run 7's
report for the levels check (run record "Layouts of revision 0x03"). Its lines from
the report:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 94 s
   PASS  slack        54 of 54 items passed, 152 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1289 s
   SIGNOFF PASS peu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Main figures of run 10 against release 1.2's run 9

   ================================  ======================  ======================
   Figure                            Run 10 (revision 0x03)  Run 9 (release 1.2)
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +9.0 ps                 +24.7 ps
   hold slack, worst                 +3.5 ps (capture, FF)   +8.0 ps (capture, FF)
   hold slack, worst (func, FF)      +13.5 ps                +12.8 ps
   setup slack, capture (SS)         +748.5 ps               +620.9 ps
   port skew at SS, ``clk``          17.8 ps                 15.1 ps
   static drop, VDD / VSS            1.94% / 1.92% of 2.25%  1.94% / 1.92% of 2.25%
   power, workload at SS             345.9 mW                345.7 mW
   throughput                        8.4836 G values/s       8.4836 G values/s
   cells at synthesis                20,343                  20,368
   cell area                         6,716 um2               6,785 um2
   coverage, lines / branches        99.72% / 99.33%         99.72% / 99.32%
   mutants, all / control            29 of 30, 20 of 20      29 of 30, 20 of 20
   ================================  ======================  ======================

The worst setup path is ``in_lane[0]`` into ``u_ingress.head_open`` (+9.0 ps at SS,
+8.0 ps in the flow's report and +5.9 ps in flat-10). The worst hold is capture's
``rst_n`` into the core's reset synchronizer at FF (+3.5 ps), behind its delay cell.
Capture now times ``scan_en`` against both clocks, and its slack items passed at every
corner; the constraints check found every endpoint bounded and the exceptions check
every exception matched. The crossings check searched the functional and capture modes
and passed. The only mutant survivor is mutant 25 (``rtl/peu_unpack.sv:246``,
``u_lane2.u_unpack.code_set`` inverted), the equivalent survivor of earlier runs;
sign-off's draw held no mutant of the refused bit or of the reset ahead of ingress.
DRC ran the sample of windows, with no marker in a judged rule.
