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
