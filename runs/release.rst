.. ---------------------------------------------------------------
.. release.rst  Release 1.0 from a clean clone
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
