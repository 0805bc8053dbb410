.. ---------------------------------------------------------------
.. release.rst  Releases 1.0 to 1.3 from a clean clone
.. ---------------------------------------------------------------

===========================
Release 1.0
===========================

Release 1.0 is commit ad4ab2e, tagged ``v1.0``. Its design files are those of commit
4e63ece, on which the final layouts were first built and signed off (lane-route-4,
top-finish-10, lane run 3, top run 5); the commits after it change documents and
records alone. The release was made in a fresh clone of ad4ab2e with an empty
``build/`` of its own, on 12 cores, with nothing else running on the machine beyond
document edits.

1 make signoff
==============

``make signoff SIGNOFF_CORES=12 LAYOUT_THREADS=8`` ran end to end in 61 minutes:
synthesis and layout of both levels in 9 minutes, the lane's whole sign-off run in
9, the project's own checks in 2, and the top's whole run in 41, whose DRC ended 40.6
minutes in.

The layout came out the same as the one signed off in runs 3 and 5: the final DEF,
netlist and SPEF of both levels are identical bytes, and the feed points written from
the top's DEF are the committed file.

The project's own checks all passed between the two runs: the cell-list check on
both final netlists and DEFs (SLVT lane 1.2%, top 13.0%, nothing withdrawn) and its
nine cases, the floorplan and scan check at both levels with its three failing cases,
the pin order check and its swapped pair, equivalence of the placed lane and of the
synthesized and placed top against the RTL, the scan shift simulation of both levels
and its broken-chain case, the four-state reset check on RTL and netlists and its
failing case, and flat timing in both modes at SS, TT and FF (67 s).

Both whole runs compared their figures with ``runs/signoff.csv`` of the commit, so
the record check holds the figures of the README to this run.

.. code-block:: text

   SIGNOFF PASS peu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Main figures of the release run

   ================================  ======================  ======================
   Figure                            ``peu_lane``            ``peu``
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +97.2 ps                +38.0 ps
   hold slack, worst (FF)            +13.6 ps                +9.8 ps
   static drop, worst rail           0.65%                   1.91% (VSS)
   power, workload at SS             42.3 mW                 343.5 mW
   throughput                        \-                      8.4836 G values/s
   die area, um2                     13,607.2                150,600.6
   coverage, lines / branches        99.54% / 98.96%         99.71% / 99.31%
   mutants, all / control            30 of 30, 20 of 20      29 of 30, 20 of 20
   DRC                               PASS                    PASS, 314 of 1,566
                                                             windows
   record                            16 of 16 figures        18 of 18 figures
   ================================  ======================  ======================

2 Release bars
==============

Then ``signoff run signoff/peu_lane.toml --release -j 12`` and ``signoff run
signoff/peu.toml --release -j 12`` ran in the same clone, on the same build.

Nothing was open: ``signoff/pending`` does not exist at either level, and no
check was left out. The lane's run took 9 minutes and the top's 40, and both gave the
same figures as the runs of section 1, the record check comparing 16 and 18 figures
with ``runs/signoff.csv``. The deck drew the same windows as before (36 of the lane's
154, 314 of the top's 1,566), since no seed was given.

.. code-block:: text

   SIGNOFF PASS peu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 What the release does not cover
=================================

The items of the README's open table stand at the release: the top's outline is
2.22 to 1 against about 2.5 to 1, the gearboxes' word selects still run through
repair buffers, the top's static drop on VSS is 1.91% of 2.0% on estimates of the
lanes' power, DRC is judged on a sample of windows at each run, and the comparison
of the top's timing view with flat timing port by port was made on top-finish-9 in
sessions outside the repository. The hand-off views (``make handoff``) were built on
the same layouts in a worktree of commit 4e63ece, not in the release clone.

4 Release 1.1
=============

Release 1.1 is commit 96f99b1, tagged ``v1.1``. Its layouts are lane-route-4 and
top-column-25 (``runs/top_column.rst``, section 8), whose design files are unchanged
since commit 4e42a16, and the commits from there to 96f99b1 change the pin order file
(regenerated), documents, records and ``runs/signoff.csv`` alone. The release was made
in a fresh clone of 96f99b1 with no ``build/`` and an empty home folder, on 12 cores,
with CI's run of the same commit (3 threads) beside it for part of the time.

4.1 make signoff with the release bars
--------------------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release LAYOUT_THREADS=8`` ran end to
end: synthesis and layout of both levels, the lane's whole run with the release bars,
the project's own checks, and the top's whole run with the release bars. The release
bars were applied within ``make signoff`` rather than in a second pair of runs after
it, so each level has one whole run with ``--release`` on the clone's build.

The layouts came out the same as those signed off in lane run 5 and top run 8: the
final DEF, netlist and SPEF of both levels are identical bytes to the main checkout's,
and the feed points written from the top's DEF are the committed file.

The project's own checks all passed between the two runs: the cell-list check on both
final netlists and DEFs (SLVT lane 1.2%, top 11.9%, nothing withdrawn) and its nine
cases; the floorplan and scan check at both levels, with the lane's three failing
cases, the top's outline case and its band-middle case; the pin order check and its
swapped pair; the hold-pin check and its buffered copy; equivalence of the placed lane
and of the synthesized and placed top against the RTL (each proved equivalent); the
scan shift simulation of both levels (nine top chains of up to 4,762 flops, 38,176
flops in all) and its two broken copies; the four-state reset check on the RTL, with
``in_data`` unknown, and on the final netlists, with its failing case; and flat
timing in both modes at SS, TT and FF (75 s), with the figures of flat-6 (setup
+22.3 ps at SS, hold +10.8 ps at FF).

``make signoff`` took 72 minutes. Both whole runs compared their figures with
``runs/signoff.csv`` of the commit (16 and 18 figures), so the record check holds the
figures of the README to this run. The lock check had nothing to compare in the
clone, which has no locked files beside it; ``signoff lock`` passes in the main
checkout on the same files.

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. table:: Main figures of the release run

   ================================  ======================  ======================
   Figure                            ``peu_lane``            ``peu``
   ================================  ======================  ======================
   setup slack, worst (func, SS)     +97.2 ps                +30.2 ps
   hold slack, worst (FF)            +13.6 ps                +11.3 ps
   static drop, worst rail           0.65% of 0.75%          1.93% of 2.25% (VDD)
   power, workload at SS             42.3 mW                 344.2 mW
   throughput                        \-                      8.4836 G values/s
   die area, um2                     13,607.2                150,400.6
   coverage, mutants                 PASS                    PASS
   DRC                               PASS, 36 of 154         PASS, 310 of 1,550
                                     windows                 windows
   record                            16 of 16 figures        18 of 18 figures
   ================================  ======================  ======================

The runs' logs give the coverage and mutant checks' verdicts; their figures are those
of the second pair of runs below, whose reports hold them.

4.2 Release bars again
----------------------

Then ``signoff run signoff/peu_lane.toml --release -j 12`` and ``signoff run
signoff/peu.toml --release -j 12`` ran again in the same clone, on the same build, one
after the other. The lane's run took 11.5 minutes and the top's 47, DRC last. Nothing
was open: ``tb/pending`` holds only the locked row that names no check, and no check
was left out. Both gave the figures of section 4.1, the record check comparing 16 and
18 figures with ``runs/signoff.csv``, and the deck drew the same windows (36 of the
lane's 154, 310 of the top's 1,550), since no seed was given.

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their reports give coverage of 99.54% of lines and 98.96% of branches in the lane and
99.71% and 99.32% at the top, and mutants caught 30 of 30 and 20 of 20 in the lane and
29 of 30 and 20 of 20 at the top, the survivor being the top's equivalent mutant 25.


4.3 Hand-off and CI
-------------------

``make handoff LANE_LAYOUT_RUN=lane-route-4 TOP_LAYOUT_RUN=top-column-25`` was
rebuilt inside the release clone after the two runs' layouts, and passed its checks
(lane views, both abstracts, the four constraint files and the cell list), with its
manifest in ``build/handoff/MANIFEST.txt``.

CI (``.ci/run``) ran on a fresh clone of 96f99b1 with an empty ``HOME`` and
``CI_THREADS=3``: 14 steps passed, 0 failed.

4.4 What the release does not cover
-----------------------------------

The items of the README's open table stand at the release. The top's setup margin is
+22.3 ps flat against release 1.0's +31.6 ps, the top's static drop is 1.93% on VDD
and 1.91% on VSS of 2.25% on estimates of the lanes' power, DRC is judged on a sample
of windows at each run, and the head gate's change is covered by assertions and the
bench, not by an equivalence proof against release 1.0's module.


5 Release 1.2
=============

Release 1.2 is commit 4784fa9, tagged ``v1.2``. Its layouts are lane-route-6 and
top-spares-9 (run record "Layouts of release 1.2"), whose design files are those of
commit 8a5675b. The commits from there to 4784fa9 change documents, records and
``runs/signoff.csv``, and 4784fa9 itself gives each level's layout stages a thread
count of their own: a layout repeats exactly only at a fixed count, lane-route-6 was
made at six threads and top-spares-9 at eight, and before 4784fa9 one make call ran
both levels at one count. The release was made in a fresh clone of 4784fa9 with no
``build/`` and an empty home folder, on 12 cores, with CI's run of the same commit
(3 threads) beside it for its first part.

5.1 make signoff with the release bars
--------------------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` ran end to end with the
default thread counts (lane 6, top 8) in 25 minutes: libraries, synthesis and layout
of both levels to GDS with the lane's views in 5, the lane's whole run with the
release bars in 3.6, the project's own checks in 1.5, and the top's whole run with the
release bars in 15, DRC last.

The layouts came out as signed off in lane run 6 and top run 9: the lane's flow
figures are lane-route-6's (setup +112.7 ps, hold at FF +14.7 ps) and the top's
top-spares-9's (setup +31.3 ps, hold at FF +10.8 ps, capture hold at FF +8.0 ps), both
runs' record checks found every recorded figure of ``runs/signoff.csv`` again (16 and
18 figures), and the feed points written from the top's DEF are the committed file
(the clone's working tree stayed clean).

The project's own checks all passed between the two runs, each failing case failing
as it must: the cell-list check on both final netlists and DEFs (21,639 lane and
50,747 top cells of the function, SLVT 1.2% and 16.5%, spares apart: 286 and 585,
nothing withdrawn) and its nine cases; the floorplan and scan check at both levels
with its failing cases; the pin order check and its swapped pair; the hold-pin check
and its buffered copy; the top stages' constraint gate on the final report and its
extra endpoint; the revision ties (0x01) and their five broken copies; equivalence of
the placed lane and of the synthesized and placed top against the RTL (each
EQUIVALENT); the scan shift simulation of both levels and its broken copies; the
four-state reset check on the RTL and the final netlists and its failing case; and
flat timing in the three modes at SS, TT and FF (38 s) with the figures of flat-8
(func setup +32.6 ps at SS, hold +10.8 ps at FF, capture hold +10.2 ps at FF).

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. table:: Main figures of the release run

   ================================  ======================  ======================
   Figure                            ``peu_lane``            ``peu``
   ================================  ======================  ======================
   setup slack, worst (SS)           +117.3 ps               +24.7 ps
   hold slack, worst (FF)            +14.4 ps                +8.0 ps (capture)
   static drop, VDD / VSS            0.53% / 0.50% of        1.94% / 1.92% of
                                     0.75%                   2.25%
   power, workload at SS             42.45 mW                345.69 mW
   throughput                        \-                      8.4836 G values/s
   die area, um2                     13,607.2                150,400.6
   cells at synthesis                16,389                  20,368
   coverage, lines / branches        99.54% / 98.96%         99.72% / 99.32%
   mutants, all / control            30 of 30, 20 of 20      29 of 30, 20 of 20
   DRC                               PASS, 36 of 154         PASS, 310 of 1,550
                                     windows                 windows
   record                            16 of 16 figures        18 of 18 figures
   ================================  ======================  ======================

Both reports give ``release: true`` and nothing left out. The lock check had nothing
to compare in the clone, which has no locked files beside it; ``signoff lock`` passes
in the main checkout on the same files (17 locked files, LOCK PASS).

5.2 Release bars again
----------------------

Then ``signoff run signoff/peu_lane.toml --release -j 12`` and ``signoff run
signoff/peu.toml --release -j 12`` ran again in the same clone, on the same build, one
after the other. The lane's run took 3.8 minutes and the top's 16, DRC last. Nothing
was open: ``tb/pending`` holds only the locked row that names no check, and no check
was left out. Both gave the figures of section 5.1 to the last digit, the record
check comparing 16 and 18 figures with ``runs/signoff.csv``, and the deck drew the same
windows (36 of the lane's 154, 310 of the top's 1,550), since no seed was given. The
top's only mutant survivor is the equivalent mutant 25.

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Flat timing on sign-off's extraction of both levels (flat-9, ``make flat-timing
FLAT_FROM=signoff``) then ran in the same clone and gave setup +26.4 ps at SS and
capture hold +8.4 ps at FF (``runs/flat_timing.rst``, section 13).

5.3 Hand-off and CI
-------------------

``make handoff test-handoff LANE_LAYOUT_RUN=lane-route-6 TOP_LAYOUT_RUN=top-spares-9``
was built inside the release clone after the two pairs of runs and passed its checks:
the lane views equal to the build's, both abstracts, the six constraint files of the
three modes, and the cell list, each check failing on its broken copies. Its manifest,
``build/handoff/MANIFEST.txt``, lists 23 files from commit 4784fa9 with a clean tree.

CI (``.ci/run``) ran on a fresh clone of 4784fa9 with an empty ``HOME`` and
``CI_THREADS=3``: 14 steps passed, 0 failed.

5.4 DRC on further draws
------------------------

Sign-off's deck runs on a sample of windows, drawn again with ``--seed``. On the same
build, after the hand-off, ``signoff run signoff/peu.toml --only drc --seed N -j 12``
ran for seeds 2 to 6 and ``signoff run signoff/peu_lane.toml --only drc --seed N -j
12`` for seeds 2 to 11, each with an ``--out`` of its own. Every draw passed, with no
marker in a judged rule; each top draw took 11 to 18 minutes and each lane draw 1.5 to
2.

The draws overlap. Which windows they covered was counted in a scratch script that
reads every window clip the deck was given (``drc/window*.gds``) with KLayout's Python
module and takes the box and shape count of each layer as the window's signature; two
runs of the same draw gave the same 36 signatures in the lane, and no two clips of one
draw shared a signature.

.. table:: Distinct windows checked, release run and further draws

   ============  =========  ==========  ==========  ===========
   Level         Draws      Windows     Distinct    Of the die
                            each        together
   ============  =========  ==========  ==========  ===========
   ``peu``       6          310         842         1,550
   ``peu_lane``  11         36          97          154
   ============  =========  ==========  ==========  ===========

At the top each draw still added 85 or more new windows, so more draws would reach
further. In the lane the last six draws added 10 windows between them, so the draws
appear to come from about 100 of the 154 windows; some 60% of the lane's core is SRAM
macros, which the deck takes as black boxes, and the windows over them alone are
likely the ones never drawn. That was not confirmed, and 57 of the lane's windows and
708 of the top's have not been checked by the deck.

5.5 Releases 1.1 and 1.0 rebuilt
--------------------------------

To show that the earlier releases still build from their commits on this release's
tools, ``make signoff SIGNOFF_CORES=12 LAYOUT_THREADS=8`` ran in a fresh clone of each,
with no ``build/`` and an empty home folder, after the draws of section 5.4.

Release 1.1 (commit 96f99b1) ran end to end in 36 minutes and gave its release
figures again: SIGNOFF PASS at both levels (28 and 29 checks), lane setup +97.2 ps and
hold +13.6 ps, top setup +30.2 ps and hold +11.3 ps, 344.23 mW, and flat timing of its
layouts at +22.3 ps setup and +10.8 ps hold at FF (flat-6).

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 (commit ad4ab2e) ran end to end in 36 minutes and gave its release
figures again: SIGNOFF PASS at both levels (28 and 29 checks under this version of
``signoff``, against 29 and 30 at its release), lane setup +97.2 ps and hold +13.6 ps,
top setup +38.0 ps and hold +9.8 ps, 343.5 mW, and flat timing at +31.6 ps setup and
+9.9 ps hold at FF (flat-4).

.. code-block:: text

   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

5.6 What the release does not cover
-----------------------------------

The items of the README's open table stand at the release. Sign-off's top setup
figure (+24.7 ps) is below flat-8's (+32.6 ps) on the flow's extraction, by the two
extractions' reading of the ingress port nets and the clock trunk (flat-9). DRC is
judged on a sample of windows at each run, and the further draws of section 5.4 leave
part of each die unchecked; the revision ECO of review finding R32 has not been made;
and at-speed capture is not claimed.

The README's cell counts of the top before this record, 50,835 cells of the function
and SLVT 16.6%, were not those of top-spares-9: the cell-list check of the release
gives 50,747 cells and 16.5%, and the README now gives those.

6 Release 1.3
=============

Release 1.3 is commit 6792e1a, tagged ``v1.3``: revision 0x02, the metal-only ECO of
release 1.2 (the revision 0x02 ECO document; ``runs/eco_rev02.rst``). Its layouts are
lane-rev02-1 and top-rev02-1, made by the ECO stages from lane-route-6 and
top-spares-9; the design files of both ECO stages are those of commit 0ab596d, and
3109190 changed only their picture step. Main's RTL, bench, cases, constraints and
layout scripts are release 1.2's, so ``make signoff`` at 6792e1a builds and signs off
release 1.2. The release was made in a fresh clone of 6792e1a beside the locked files,
with no ``build/`` (its ``build`` a link to an empty folder of its own) and an empty
home folder, on 10 sign-off cores, with a DRC draw of section 6.3 (4 threads) beside
it for its first 20 minutes and the main checkout's ECO stages made again once.

6.1 make signoff, then make signoff-rev02, with the release bars
----------------------------------------------------------------

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` ran end to end in 32
minutes (18:29 to 19:01) with the default thread counts (lane 6, top 8). It rebuilt
lane-route-6 and top-spares-9 with their flow figures, every own check passed with
its failing cases, and flat timing gave flat-8's figures (func setup +32.6 ps at SS,
hold +10.8 ps at FF, capture hold +10.2 ps at FF). Both levels gave SIGNOFF PASS with
the release bars, the lock check comparing the 17 locked files:

.. code-block:: text

   SIGNOFF PASS peu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS peu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Then ``make signoff-rev02 SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` ran in 36 minutes
(19:01 to 19:37): the patched copy with its cases and netlists, both ECO stages with
their GDS and the lane's views, the lane's whole run with the release bars (5
minutes), the project's own checks of the revision 0x02 databases, and the top's whole
run with the release bars (21 minutes, DRC last). The ECO outputs were those of
``runs/eco_rev02.rst``, section 1, and every own check passed with its failing cases
(section 5 there).

.. code-block:: text

   SIGNOFF PASS peu_lane_rev02: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS peu_rev02: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: Main figures of revision 0x02's release runs

   ================================  ======================  ======================
   Figure                            ``peu_lane_rev02``      ``peu_rev02``
   ================================  ======================  ======================
   setup slack, worst (SS)           +117.3 ps               +24.7 ps
   hold slack, worst                 +14.4 ps                +8.0 ps (capture)
   static drop, VDD / VSS            0.53% / 0.50% of        1.94% / 1.92% of
                                     0.75%                   2.25%
   power, workload at SS             42.51 mW                346.0 mW
   throughput                        \-                      8.4836 G values/s
   frozen                            9 of 9                  17 of 17
   goals                             5 of 5, nets rerouted   6 of 6, nets rerouted
                                     7                       4
   coverage, lines / branches        99.54% / 98.97%         99.72% / 99.32%
   mutants, all / control            30 of 30, 20 of 20      29 of 30, 20 of 20
   DRC                               PASS, 36 of 154         PASS, 310 of 1,550
                                     windows                 windows
   record                            16 of 16 figures        18 of 18 figures
   ================================  ======================  ======================

Both reports give ``release: true`` and nothing left out, and the top's levels check
read the lane's revision 0x02 report of the same run. ``tb/pending`` holds only the
locked row that names no check.

6.2 Hand-off
------------

``make handoff-rev02 test-handoff-rev02`` then ran in the clone on the same build: the
manifest lists 23 files from commit 6792e1a with a clean tree, and each hand-off check
failed on its broken copies.

6.3 DRC draws and CI
--------------------

The release draw of the top holds both windows of the top's patch; that of the lane
holds neither of the lane's two. Further draws on the main checkout's build of the
same layouts (lane seeds 1 to 4, top seed 2) passed, and seed 4 alone holds both lane
windows (``runs/eco_rev02.rst``, section 4).

CI (``.ci/run``) ran on a fresh clone of 7bbc2db, whose files differ from 6792e1a's
only in records, documents, pictures and the report script, with an empty ``HOME`` and
``CI_THREADS=8``: 19 steps passed, 0 failed, in 16 minutes, the revision 0x02 steps
(patched copy, cases, bench, lane and top function) among them.
Again on a fresh clone of 4906103, after the equivalence proofs of revision 0x02 joined
the own checks: 19 passed, 0 failed, in 14 minutes.
