.. ---------------------------------------------------------------
.. eco_rev02.rst  Revision 0x02 ECO runs and their sign-off
.. ---------------------------------------------------------------

=====================================
Revision 0x02: ECO runs and sign-off
=====================================

Revision 0x02 is the metal-only ECO of release 1.2 described in the revision 0x02 ECO
document (``doc/eco_rev02.rst``). This record gives its two layout runs, the sign-off
runs of both revision 0x02 configurations, the further DRC draws that reached the
changed nets, and the project's own checks. Slack is in ps, setup at SS and hold at
FF unless a corner is named.

1 Runs
======

.. table:: Revision 0x02 runs

   ==================  =====  ===============================  ===========================================
   Run                 Level  Made                             Result
   ==================  =====  ===============================  ===========================================
   lane-rev02-1        lane   ECO stage, commit 0ab596d,       3 spares of group 10, 1 load pin moved,
                              6 threads                        7 nets routed again, 0 router markers
   top-rev02-1         top    ECO stage, commit 0ab596d,       2 load pins moved between the revision
                              8 threads, on lane-rev02-1's     ties, 2 nets routed again, 0 router
                              views                            markers
   rev02 lane run 1    lane   ``signoff run                    SIGNOFF PASS, 29 checks; its figures
                              signoff/peu_lane_rev02.toml      written to ``runs/signoff.csv``
                              --record``, commit d31abc1
   rev02 top run 1     top    ``signoff run                    SIGNOFF PASS, 30 checks; its figures
                              signoff/peu_rev02.toml           written to ``runs/signoff.csv``
                              --record``, commit d31abc1
   rev02 lane run 2    lane   release 1.3, ``make              SIGNOFF PASS, 30 checks, record 16 of 16
                              signoff-rev02                    (section 3)
                              SIGNOFF_FLAGS=--release``,
                              commit 6792e1a
   rev02 top run 2     top    as above                         SIGNOFF PASS, 31 checks, record 18 of 18
                                                               (section 3)
   ==================  =====  ===============================  ===========================================

The ECO stages were made again from committed files at d31abc1, in this record's main
build and in the release clone of 6792e1a (``runs/release.rst``, section 6), each
time with the figures of the first. The main build and the release clone gave both
levels' DEF, netlists and SPEF as identical bytes, and GDS files equal record for
record apart from their date stamps. Commit 3109190 changed only the picture step of the stages, which lights the
top's revision nets since; the databases are those of 0ab596d.

2 ECO stages
============

2.1 Stage log
-------------

The lane's stage finds each gate of the combine bit's cone by query and checks it
before use, then takes three spares off their tie. Excerpt of
``build/rev02/peu_lane/final/eco.log``:

.. code-block:: text

   eco: found  combine bit, inverted          AO21x1_ASAP7_75t_L         remap4682
   eco: found  result term                    OA21x2_ASAP7_75t_R         _18673_
   eco: found  result register                SDFHx1_ASAP7_75t_R         u_reduce.result$_DFF_P_/QN
   eco: found  op bit 0 of the row's bank     OAI22xp5_ASAP7_75t_R       _18668_
   eco: found  op bit 1 of the row's bank     OAI22xp5_ASAP7_75t_R       _18669_
   eco: spare group 10, farthest cell 8.1 um from the combine cell
   eco: pin    spare_cell_10_3/A                        spare_tie_10             -> _05836_
   eco: pin    spare_cell_10_3/B                        spare_tie_10             -> _05837_
   eco: pin    spare_cell_10_3/Y                        none                     -> rev02_op3_n
   eco: pin    spare_cell_10_0/A                        spare_tie_10             -> rev02_op3_n
   eco: pin    spare_cell_10_0/Y                        none                     -> rev02_op3
   eco: pin    spare_cell_10_9/A                        spare_tie_10             -> _05841_
   eco: pin    spare_cell_10_9/B                        spare_tie_10             -> rev02_op3
   eco: pin    spare_cell_10_9/Y                        none                     -> rev02_combine_term
   eco: pin    remap4682/B                              _05841_                  -> rev02_combine_term
   eco: rerouted spare_tie_10 (18 pins)
   eco: rerouted _05836_ (4 pins)
   eco: rerouted _05837_ (3 pins)
   eco: rerouted rev02_op3_n (2 pins)
   eco: rerouted rev02_op3 (2 pins)
   eco: rerouted _05841_ (2 pins)
   eco: rerouted rev02_combine_term (2 pins)
   route: 0 markers

The top's stage finds both revision ties and the gate pin of each ID bit that each
tie reaches, and trades the pins of bits 0 and 1. Excerpt of
``build/rev02/peu/final/eco.log``:

.. code-block:: text

   eco: found  revision tie high              TIEHIx1_ASAP7_75t_R        u_reg_file.u_revision.u_tie_high
   eco: found  revision tie low               TIELOx1_ASAP7_75t_R        u_reg_file.u_revision.u_tie_low
   eco: found  ID bit 0  high       _22569_/A3
   eco: found  ID bit 1  low        _22578_/B2
   eco: pin    _22569_/A3                               u_reg_file.revision\[0\] -> u_reg_file.revision\[1\]
   eco: pin    _22578_/B2                               u_reg_file.revision\[1\] -> u_reg_file.revision\[0\]
   eco: rerouted u_reg_file.revision\[0\] (2 pins)
   eco: rerouted u_reg_file.revision\[1\] (8 pins)
   route: 0 markers

2.2 Before and after
--------------------

The table sets each stage's own figures (extracted wires, the stage's summaries in
the three modes) beside those of release 1.2's final stage on the same build.

.. table:: Release 1.2 against revision 0x02, flow figures

   ==================================  ============  ============  ============  ============
   Figure                              lane-route-6  lane-rev02-1  top-spares-9  top-rev02-1
   ==================================  ============  ============  ============  ============
   setup, func, SS                     +112.7        +112.7        +31.3         +31.3
   hold, func, SS / TT / FF            +43.5 /       +43.5 /       +24.0 /       +24.0 /
                                       +26.2 /       +26.2 /       +16.3 /       +16.3 /
                                       +14.7         +14.7         +10.8         +10.8
   setup, shift, SS                    +6,977.5      +6,977.5      +172.8        +172.8
   setup, capture, SS                  +6,977.5      +6,977.5      +618.4        +618.4
   hold, capture, FF                   +14.7         +14.7         +8.0          +8.0
   slew misses                         0             0             0             0
   cell area, um2                      2,904.8       2,904.8       6,884.2       6,884.2
   router markers                      0             0             0             0
   combine cell B pin, setup SS        +416.4        +368.5        \-            \-
   combine cell B pin, hold FF         +100.9        +111.9        \-            \-
   ==================================  ============  ============  ============  ============

The cell area counts the spares, which the patch uses in place. The combine cell's
pins are those of ``5_eco.combine``; the ECO document, section 5, gives all three.

3 Sign-off
==========

Revision 0x02 run 1 of each level was made with ``--record`` at d31abc1 on the layouts
of section 1 and wrote the figures that ``runs/signoff.csv`` holds for
``peu_lane_rev02`` and ``peu_rev02``. Runs 2 are those of release 1.3: in a fresh clone
of 6792e1a beside the locked files, after ``make signoff`` of release 1.2, ``make
signoff-rev02 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` ran the lane's whole run, the
project's own checks of section 5 and the top's whole run in 36 minutes (``runs/release.rst``,
section 6). Report lines of runs 2:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 70 s
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 7, with no bound
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS peu_lane_rev02: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       17 of 17 items passed, 205 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 4, with no bound
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peu_rev02: 31 passed; not applicable: antenna, rebuilt, faults

Run 1 of each level had 29 and 30 checks passed: without ``--release`` the record
check only writes the figures. The frozen check held, at the lane, ports, clock tree,
placement, base layers, pins, pin order, outline and layers V5 and M6 to release
1.2's final DEF (9 items, 0 changes each); at the top the same seven and layers V4,
M5 to V8 and M9 (17 items). The goals gave 0 cells added, removed, moved and resized
at both levels, die area within the specification's, and throughput 8.4836 G values/s
at the top.

.. table:: Sign-off figures, release 1.2 and revision 0x02 (release run of each)

   ================================  ==============  ==============  ==============  ==============
   Figure                            ``peu_lane``    ``peu_lane``    ``peu``         ``peu``
                                     1.2             0x02            1.2             0x02
   ================================  ==============  ==============  ==============  ==============
   setup slack, worst (SS)           +117.3          +117.3          +24.7           +24.7
   hold slack, worst                 +14.4           +14.4           +8.0            +8.0
   static drop, VDD / VSS, %         0.53 / 0.50     0.53 / 0.50     1.94 / 1.92     1.94 / 1.92
   power, workload at SS, mW         42.45           42.51           345.69          346.0
   cells at synthesis                16,389          16,334          20,368          20,537
   bench cycles, all runs            35,556          35,665          35,556          35,665
   coverage, lines / branches, %     99.54 / 98.96   99.54 / 98.97   99.72 / 99.32   99.72 / 99.32
   mutants, all / control            30/30, 20/20    30/30, 20/20    29/30, 20/20    29/30, 20/20
   frozen items                      \-              9 of 9          \-              17 of 17
   cells added, removed, moved,      \-              0, 0, 0, 0      \-              0, 0, 0, 0
   resized
   nets rerouted                     \-              7               \-              4
   ================================  ==============  ==============  ==============  ==============

The release 1.2 columns are ``make signoff SIGNOFF_FLAGS=--release`` in the same clone
just before. Synthesis counts of revision 0x02 are those of the patched RTL, which
sign-off synthesizes for its own checks; the layouts carry release 1.2's netlists with
the patch. The bench runs of revision 0x02 read the patched copy's cases, whose
directed operation 3 blocks add 109 cycles. Power moves with the workload's
cases. Sign-off's coverage leaves the same two lines and two branches unreached as in
release 1.2 (the bank-state case's default arm in ``peu_combine`` and the width clamp
in ``peu_query``), so the new combine logic is reached. Its draw of mutants held no
mutant of the new logic in either configuration; the bench's three hand mutants of
operation 3 in ``make test-bench-rev02`` (section 5) stand for that, and each is
caught. The top's one survivor is mutant 25, the equivalent one of release 1.2.

The setup path, ``in_lane[1]`` into ``u_ingress.head_open``, and the hold path are
those of release 1.2. Flat timing of the revision 0x02 layouts (section 5) reads the
functional setup at SS 0.6 ps below flat-8's (+32.0 against +32.6 ps) on the same
path, ``in_lane[2]`` into ``u_ingress.head_open``: every cell and wire delay of the
path is the same, and the input's budget starts 0.6 ps later because the register at
the mean clock arrival, which the constraints take as the ports' reference, is
another one after the lane's extraction of the patch.

4 DRC on further draws
======================

Sign-off's deck checks a sample of windows (36 of the lane's 154, 310 of the top's
1,550). Further draws ran on this record's main build of the same layouts, ``signoff
run signoff/peu_lane_rev02.toml --only drc --seed N -j 4`` for seeds 1 to 4 and
``signoff run signoff/peu_rev02.toml --only drc --seed 2 -j 4``, each with an
``--out`` of its own; every draw passed, with no marker in a judged rule (lane 193 to
227 s each, top 1,916 s).

``scripts/drc_windows.py`` then read the window clips that each draw was given and
the GDS of both releases. It counts a new shape of the patch as held where a clip of
its layer holds it, and a removed shape as held where it lies inside a clip's extent.
It runs no rule, and it fails when a changed shape is in no clip: on the lane's release
draw alone, and on seed 3 alone, neither of which holds the patch.

.. code-block:: text

   $ python3 scripts/drc_windows.py --before build/peu_lane/final/peu_lane.gds \
         --after build/rev02/peu_lane/final/peu_lane.gds --top peu_lane \
         <release draw> build/signoff_drc_rev02_lane_s{1,2,3,4}/drc
   changed shapes: 41 new on V1, M2, V2, M3, V3, M4, 6 lost; extent (106.051,53.323;109.901,60.385) um
   <release draw>: 36 clips; holding changed shapes: none
   build/signoff_drc_rev02_lane_s1/drc: 36 clips; holding changed shapes: window10.gds (103.584,55.344;114.282,65.892)
   build/signoff_drc_rev02_lane_s2/drc: 36 clips; holding changed shapes: window3.gds (103.59,46.032;114.282,56.817)
   build/signoff_drc_rev02_lane_s3/drc: 36 clips; holding changed shapes: none
   build/signoff_drc_rev02_lane_s4/drc: 36 clips; holding changed shapes: window4.gds (103.59,46.032;114.282,56.817); window11.gds (103.584,55.344;114.282,65.892)
   distinct windows among the draws: 86
   every changed shape is held by a clip of these draws

   $ python3 scripts/drc_windows.py --before build/peu/final/peu.gds \
         --after build/rev02/peu/final/peu.gds --top peu --exclude peu_lane \
         <release draw> build/signoff_drc_rev02_top_s2/drc
   changed shapes: 31 new on V1, M2, V2, M3, V3, M4, 6 lost; extent (41.791,124.807;48.587,134.586) um
   <release draw>: 310 clips; holding changed shapes: window22.gds (39.15,116.544;50.31,127.53); window103.gds (39.141,126.292;50.292,137.312)
   build/signoff_drc_rev02_top_s2/drc: 310 clips; holding changed shapes: window22.gds (39.15,116.544;50.31,127.53); window102.gds (39.141,126.292;50.292,137.312)
   distinct windows among the draws: 447
   every changed shape is held by a clip of these draws

In the lane the patch spans two windows, at x 103.6 to 114.3 um and y 46.0 to 65.9 um;
seed 4 drew both, and seeds 1 and 2 one each. At the top it spans two windows, at x
39.1 to 50.3 um and y 116.5 to 137.3 um, and both the release draw and seed 2 drew
both. So every window that holds a changed net was checked by the deck at each level,
with no marker in a judged rule. The lane's changed shapes inside the top's eight lane
instances are the lane's, checked at the lane. The rest of each die stays judged on
samples, as in release 1.2.

5 Own checks
============

The project's own checks of ``make signoff-rev02`` passed in the release clone, each
with its failing cases failing as they must:

* the patched copy (a patch that does not apply stops it) and the two case folders:
  only ID reads and operation 3 words differ (414 operation 3 words in six of the
  eleven case files, eight ID reads in three), and outside the directed blocks of
  ``likes``, ``core_reset`` and ``workload`` every line is the locked one; the four
  failing copies fail;
* the spare map of both levels: at the lane three spares of group 10 used, one load
  pin moved (``remap4682/B``), 283 spares tied and unloaded, 261 free in 22 groups,
  every spare gate and tie net flagged dont_touch and 4 of the 7 patch nets (the three
  nets of synthesis that gained a spare input carried no flag before); at the top two
  load pins moved and no spare used; four failing cases;
* the revision ties at 0x02 (bit 0 on the low tie, bit 1 on the high tie, bits 2 to 7
  low), failing on release 1.2's RTL;
* the mask report at both levels (ECO document, section 6): no layer below M1 and no
  instance changed; lane M2 to M5 and V1 to V4 differ, top M2 to M4 and V1 to V3;
* the cell list: 21,639 lane and 50,747 top cells of the function, SLVT 1.2% and
  16.5%, nothing withdrawn, spares apart, as in release 1.2;
* the ECO stopping on a copy whose result term has become an AO21;
* scan shift through every chain of both levels (4 and 9 chains) and the four-state
  reset on the RTL and both netlists;
* flat timing in the three modes at SS, TT and FF: func setup +32.0 ps at SS, hold
  +10.8 ps at FF, capture hold +10.2 ps at FF (flat-8 of release 1.2: +32.6, +10.8,
  +10.2);
* the patched bench, 12 of 12 runs on both simulators, failing 8 runs on release
  1.2's RTL and 6, 5 and 6 runs on the three hand mutants of operation 3 (the result
  alone, prior AND result, NOT prior AND result).

After the release, ``make equiv-rev02 test-equiv-rev02`` joined the own checks of
``make signoff-rev02`` (commit 1211539) and ran on main's build, whose ECO netlists
equal the release clone's byte for byte: the lane's final ECO netlist is EQUIVALENT to
the patched RTL (mode replace, scan held off), and the top's RTL is EQUIVALENT to the
copy's synthesized top and that to the ECO's final top register by register, each job
in under 10 s. On release 1.2's final netlists the lane's proof ends NOT-EQUIVALENT at
the SRAMs' write data and the top's at ``core_rdata`` bits 0 and 1, as they must.

``make handoff-rev02 test-handoff-rev02`` then built revision 0x02's views in the
clone: 23 files in the manifest, commit 6792e1a, clean tree, each hand-off check
failing on its broken copies.

6 What is not covered
=====================

* The lane's ECO changes M5 and V4: the 4.5 um M5 span of the net that the patch cut
  is removed (ECO document, section 6), so the lane's frozen layers are V5 and M6
  only. M1 is frozen at neither level, since sign-off counts the VIA12 cuts of the
  moved and spare pins on M1, although the M1 mask does not change.
* DRC away from the patch stays judged on samples (86 of the lane's 154 windows and
  447 of the top's 1,550 among these draws).
