.. ---------------------------------------------------------------
.. clean_build.rst  Rebuild of every result from a clean clone
.. ---------------------------------------------------------------

==============================
Rebuild from a clean clone
==============================

The layouts of both levels were rebuilt from a fresh clone of commit f4820d4, with an
empty ``build/`` of its own, to show that the committed files make every result and
that the results repeat at the pinned thread count (8 for layout).

1 Layout
========

``make layout`` ran synthesis of both levels, the lane's floorplan, placement, clock
tree, routing, fill, GDS and views, then the same stages of the top, in about
17 minutes on 8 threads, beside the top's sign-off run 3 on 8 cores.

.. table:: Clean rebuild against the layouts signed off

   ========================================  ==================================================
   File                                      Clean rebuild against the build signed off
   ========================================  ==================================================
   lane and top netlists after synthesis     identical bytes
   ``build/peu_lane/final/peu_lane.def``     identical bytes
   ``build/peu/final/peu.def``               identical bytes
   lane abstract and three timing views      identical bytes
   both levels' final netlists and SPEF      identical bytes
   ``peu_lane.gds``, ``peu.gds``             same geometry by KLayout's layout comparison;
                                             the files differ in the stream's time stamps
   ========================================  ==================================================

2 Own checks
============

On the clean rebuild these passed: the cell-list check on both final netlists and
DEFs, the floorplan check at both levels with its two failing cases, the cell-list
check's nine cases, equivalence of the placed lane and of the synthesized and placed
top against the RTL, the scan shift simulation of both levels and of its failing
cases, the four-state reset check on the RTL and the top's final netlist with its
failing case, and flat timing in both modes (the figures of flat-2). They took about
a minute and a half together.

3 ``make signoff``
==================

``make signoff SIGNOFF_CORES=8`` then ran in the same clone of f4820d4, its layout
already built, and took 77 minutes. It ran the whole sign-off of the lane, the own
checks of section 2 again, the feed points from the routed top, and the whole
sign-off of the top.

* ``peu_lane``: SIGNOFF PASS, 28 checks, the record among them: its figures equal
  the lane's row in ``runs/signoff.csv``.
* own checks: all passed, as in section 2.
* ``peu``: SIGNOFF FAIL with 29 checks passed and the record failed, with
  ``error run: runs/signoff.csv has no row for peu: run once with --record, and commit
  it``. At f4820d4 the file had no row for the top; run 3 wrote it, and it was
  committed after that commit. Every figure of this run equals run 3's
  (``runs/signoff_top.rst``), and the make target stopped with status 1, as it must
  on anything but SIGNOFF PASS.

So ``make signoff`` rebuilt and judged both levels from a clean clone, and its one
miss was the missing record of the commit it ran on. Section 5 gives the run on a
later commit.

4 Rebuild of commit 9ca549f
===========================

After the top's repair aim changed (top-finish-9, ``runs/top_closure.rst``), a second
fresh clone of commit 9ca549f, with an empty build folder, ran ``make layout`` in
13.6 minutes on 8 threads, beside the top's sign-off run 4. The final DEF of both
levels, the top's final netlist and SPEF and the lane's views came out byte for byte
equal to those of the build that run 4 judged, and both GDS files of the same
geometry. The own checks of section 2 all passed on it again; the cell-list check
gives SLVT 1.2% in the lane and 12.3% at the top, with no withdrawn cell, and flat
timing the figures of flat-3.

5 ``make signoff`` at commit a0d5473
====================================

The clone of section 4 was then brought to commit a0d5473, which changed only
documents and the records (``runs/signoff.csv`` with run 4's figures), so its
``make layout`` step found every stage up to date. ``make signoff SIGNOFF_CORES=8``
took 81 minutes and ended with status 0:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS peu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Between the two sign-off runs every own check passed again (cell list, floorplan
and its failing cases, equivalence, scan shift and its failing cases, reset and its
failing case, flat timing). The top's figures equal run 4's, and its record check
compared them with the committed rows. With section 4 this is the whole of
``make signoff`` from an empty build folder: 13.6 minutes of layout and 81 minutes
of checks and sign-off.

6 ``make signoff`` at commit 6c2741c
====================================

After the release 1.1 attempt (``runs/top_column.rst``) main was brought back to the
layout of release 1.0. A fresh clone of commit 6c2741c, with an empty build folder of
its own, ran ``make signoff SIGNOFF_CORES=8`` in 67 minutes and ended with status 0,
with CI's run of the same commit beside it for its first 16 minutes. The rebuilt top
gave the flow figures of top-finish-10 (setup +31.1 ps, hold at FF +9.9 ps,
6,471.5 um2), and flat timing those of flat-4 (+31.6 and +9.9 ps, 58 s). Between the
two runs every own check passed, the floorplan check of the top reporting its aspect
as open from ``tb/pending`` (``check_floorplan: OPEN, 0 failed, open: top_aspect``),
with its failing cases.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS peu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS peu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both record checks compared the figures with the committed rows of lane run 3 and top
run 5, and found them equal. The lock check had nothing to compare in a clone outside
the project's working folder; ``signoff lock`` passes in the working copy.
