.. ---------------------------------------------------------------
.. signoff_lane.rst  Whole sign-off run of the lane partition
.. ---------------------------------------------------------------

===================================
Sign-off of peu_lane, runs 2 and 3
===================================

The second whole sign-off run of the lane, ``signoff run signoff/peu_lane.toml -j 4
--record``, on the layout that ``make layout`` built from the RTL and flow of commit 7a5c7ba,
with that commit's bench, gave SIGNOFF PASS. It took 21 minutes on 4 cores. Its figures were recorded
in ``runs/signoff.csv``.

The first whole run, on the layout before the assertions were armed, failed three
checks. Gate simulation stopped on a register-file assertion that fired from a
random start state before any reset, the structure check found the lane's
``test_mode`` input unread, and the record check had no row to compare with. The
assertion is now armed only after a reset has acted, the input is listed with its
reason, and the figures are recorded.

The verdict lines of run 2 are these.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 24 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  crossings    2 of 2 items passed, 185 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 520 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  corners      11 of 11 items passed, 523 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  rtl          6 of 6 items passed, 666 s
   PASS  macros       11 of 11 items passed, 721 s
   PASS  exceptions   3 of 3 items passed, 964 s
   PASS  constrained  19 of 19 items passed, 964 s
   PASS  clocks       10 of 10 items passed, 964 s
   PASS  sdc          20 of 20 items passed, 965 s
   PASS  bench        15 of 15 items passed, 1006 s
   PASS  power        3 of 3 items passed, 1024 s
   PASS  coverage     3 of 3 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  gatesim      24 of 24 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=16389 die_area_um2=13607 core_area_um2=12864 cell_area_um2=2783.2 wire_length_um=2.1094e+05 power_mw=42.297 period_ns=0.943 setup_slack_ns=0.097163 hold_slack_ns=0.013588 timed_endpoints=15990 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS peu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 3
=====

Run 3 is the whole run of the lane for the final sign-off, on the same layout
lane-route-4 (commit 4e63ece; the lane's DEF, netlist and GDS are those of run 2). Its
bench has the case of a wrong-length codes message (``test=handshake_reset``), which
catches control mutant 92, and its limits carry the outline goal of at most 13,608 um2.
It ran with ``--record`` at ``-j 10``, in a worktree with a build folder of its own, and
gave SIGNOFF PASS with 28 checks: goals passed (die 13,607.2 um2), mutants 30 of 30 and
20 of 20, coverage 99.54% of lines and 98.96% of branches, 15 bench runs, setup
+97.2 ps and hold +13.6 ps, 42.3 mW, static drop 0.65% (4.07 mV on VSS). An earlier
whole run of the same commit an hour before gave the same verdict and figures; it was
repeated because the top's run rebuilds the lane's report first.

The verdict lines of run 3 are these.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  macros       11 of 11 items passed, 54 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 104 s
   PASS  corners      11 of 11 items passed, 106 s
   PASS  slack        36 of 36 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    2 of 2 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  exceptions   3 of 3 items passed, 253 s
   PASS  clocks       10 of 10 items passed, 253 s
   PASS  constrained  19 of 19 items passed, 253 s
   PASS  sdc          20 of 20 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  bench        15 of 15 items passed, 476 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  power        3 of 3 items passed, 556 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  ir           2 of 2 items passed, 592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_values_per_kcycle=8000 bench_cycles=35556 synth_cells=16389 die_area_um2=13607 core_area_um2=12864 cell_area_um2=2783.2 wire_length_um=2.1094e+05 power_mw=42.297 period_ns=0.943 setup_slack_ns=0.097163 hold_slack_ns=0.013588 timed_endpoints=15990 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS peu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 5
=====

Run 5, ``signoff run signoff/peu_lane.toml -j 6`` at commit 0664d33, judged the lane
of lane-route-4, unchanged, against the lane's IR share of release 1.1 (0.75% of the
3% per rail) and with the RTL of release 1.1, whose changes stand in the top's
``peu_ingress`` and ``peu_reg_file`` alone. The lane's bench is the top's, so its bench,
mutant and coverage runs went through the new RTL. The lane's synthesized netlist came
out the same as before, so its layout was not rebuilt.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 659 s
   PASS  mutants      2 of 2 items passed, 750 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS peu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 3's: setup +97.2 ps, hold +13.6 ps, drop 0.58% on VDD (3.63 mV)
and 0.65% on VSS (4.07 mV) against 0.75%, 42.3 mW, 30 of 30 and 20 of 20 mutants
caught, 99.54% of lines covered, and DRC on 36 of the die's 154 windows. The record
check compared 16 figures with ``runs/signoff.csv``.

Run 6
=====

Run 6, ``signoff run signoff/peu_lane.toml -j 6 --record`` at commit 466c6f6, judged the
lane of lane-route-6, the layout of release 1.2 with its 22 spare groups, in the
functional, shift and capture modes. It gave SIGNOFF PASS with 28 checks passed and
wrote its 14 figures to ``runs/signoff.csv``, so the record check had nothing to
compare.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 257 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 811 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with run 5 on lane-route-4.

.. table:: Lane sign-off, run 6 against run 5

   ================================  ======================  ======================
   Figure                            Run 6 (release 1.2)     Run 5 (release 1.1)
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +117.3 ps               +97.2 ps
   hold slack, worst                 +14.4 ps                +13.6 ps
   static drop, VDD / VSS            0.53% / 0.50% of 0.75%  0.58% / 0.65% of 0.75%
   power, workload at SS             42.5 mW                 42.3 mW
   cell area                         2,824.7 um2             2,783.2 um2
   coverage, lines / branches        99.54% / 98.96%         99.54% / 98.96%
   mutants, all / control            30 of 30, 20 of 20      30 of 30, 20 of 20
   DRC                               PASS, 36 of 154         PASS, 36 of 154
                                     windows                 windows
   ================================  ======================  ======================

The worst setup path is ``u_query.pending_rows[1]`` into ``pending_high[17]``. The
structure and equivalence checks passed with the spares in the netlist, and the
capture mode's slack items passed at every corner. The drop is estimated on the
SRAMs' stated power.

Run 7
=====

Run 7, ``signoff run signoff/peu_lane.toml -j 10 --record`` from ``make signoff`` at
commit 733f4b9, judged lane-rev03-3, the lane of revision 0x03 (run record
"Layouts of revision 0x03"). Its lines from the report:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 58 s
   PASS  ir           2 of 2 items passed, 320 s
   PASS  drc          3 of 3 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 348 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares it with run 6 on lane-route-6.

.. table:: Lane sign-off, run 7 against run 6

   ================================  ======================  ======================
   Figure                            Run 7 (revision 0x03)   Run 6 (release 1.2)
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +102.9 ps               +117.3 ps
   hold slack, worst                 +12.3 ps                +14.4 ps
   static drop, VDD / VSS            0.68% / 0.69% of 0.75%  0.53% / 0.50% of 0.75%
   power, workload at SS             42.5 mW                 42.5 mW
   cell area                         2,813.2 um2             2,824.7 um2
   coverage, lines / branches        99.54% / 98.97%         99.54% / 98.96%
   mutants, all / control            30 of 30, 20 of 20      30 of 30, 20 of 20
   ================================  ======================  ======================

The worst setup path is ``u_query.pending_rows[0]`` into ``pending_low[15]``. Capture
now times ``scan_en``, whose slack items passed at every corner. The drop is estimated
on the SRAMs' stated power, and its worst points, VDD at ``clkbuf_leaf_23_clk`` and
VSS at ``clkbuf_leaf_25_clk``, stand on the rows just above the dictionary macros. The
first sign-off of this lane's layouts, on lane-rev03-1, failed the drop on VSS with
0.99%, and the grid was mended for it (run record "Layouts of revision 0x03", section
2.3).
