.. ---------------------------------------------------------------
.. top_outline.rst  Lower bands for the top's outline aspect
.. ---------------------------------------------------------------

==============================================
Top outline: top-band-1 to top-band-3
==============================================

1 What was tried
================

The specification asks for a top outline of about 2.5 to 1. With the lanes fixed
at 132.624 x 102.6 um in two rows of four, the die is 578.61 um wide and 213.84 um
plus the band high, so only the band's height moves the aspect. Plan section 7.5
derives the band from its contents: the cells alone need a band of 21 to 25 um,
the east-west routes about 36 um. Three lower bands were laid out from the floorplan
of the top, each with the select trees of ``runs/top_closure.rst`` and the same
settings otherwise, and judged at global route and after extraction. The lanes'
slice strips and the ingress control region shrink with the band, as the table
shows.

.. table:: Floorplans of the three attempts

   ============  ========  ===========  ==============  =====================  =======
   Run           Band, um  Die, um      Slice strips,   Ingress control        Aspect
                                        um deep         region, um
   ============  ========  ===========  ==============  =====================  =======
   top-band-1    24.84     578.61 x     6.48            66.0 x 9.72            2.42
                           238.68
   top-band-2    24.84     578.61 x     6.48            30.0 x 9.72            2.42
                           238.68
   top-band-3    30.24     578.61 x     7.56            30.0 x 12.96           2.37
                           244.08
   top-finish-9  46.44     578.61 x     11.34           30.0 x 21.6            2.22
                           260.28
   ============  ========  ===========  ==============  =====================  =======

2 Results
=========

top-band-1 kept the ingress control region's area by widening it to 66 um. Global
routing ended with congestion (GRT-0116), 6,905 tracks short on 6,174 gcell edges,
all between x = 50 and 100 um and on the horizontal layers (M2 2,207, M4 2,183,
M6 2,373). The region is exclusive, so the register port's logic and the reset
synchronizers, which follow the west pins, were packed against its east edge at
x = 72 um, and every route from the west pins had to pass there.

top-band-2 kept the region at its own width of 30 um. Global routing ended with no
overflow, but the clock tree's insertion to the lanes' pins grew from about 340 ps to
447 ps, and repair on global routes left setup at -267.4 ps, on lane 2's
``query_ready`` into ``u_dispatch2.outstanding[10]``, through a gate that drives
24.6 fF at a 514 ps slew. Detailed routing did not converge: 85,686 violations after
its first iteration and 28,548 after the third (M2 to M6 spacing and shorts). The run
was stopped there, nine minutes into detailed routing, where the top at 46.44 um
routes clean in three.

top-band-3 routed clean: no overflow and no router marker. On extracted wires its
register paths met setup, but the input budget of ``in_data`` missed by 4.5 ps,
and hold at FF was +4.7 ps, against the +8 ps that the top keeps for the lanes'
views. Repair had added 370 um2 of cells over top-finish-9, among them 10,056 hold
buffers against 6,513. On the failing path the port budgets' reference register had its
clock 540.9 ps after the source and the ``in_data`` register about 140 ps earlier, and
six hold buffers stood between the pin and the register.

.. table:: Figures of the attempts; setup at SS, hold at FF, in ps

   ===========  =============  ==============  ===========  ========  =========  =========
   Run          Overflow, GR   Setup, GR       Setup,       Hold,     Router     Cell
                final          repaired        extracted    FF        markers    area, um2
   ===========  =============  ==============  ===========  ========  =========  =========
   top-band-1   6,905          \-              \-           \-        \-         \-
   top-band-2   0              -267.4          \-           \-        28,548     \-
                                                                      (stopped)
   top-band-3   0              +16.7           -4.5         +4.7      0          6,744.4
   top-trees-1  0              -9.6            +29.6        +7.9      0          6,448.0
   ===========  =============  ==============  ===========  ========  =========  =========

top-trees-1 is the same flow at the band of 46.44 um, for comparison. Its worst path
on global routes, the budget of ``in_valid`` into the ingress clock gate, met with room
on extracted wires, as on every top layout before it.

3 Outcome
=========

None of the three attempts gave a layout that meets the top's timing targets, so
the band stays at 46.44 um and the outline at 2.2 to 1 (``README.rst``, open items).
The best figure is top-band-3, 2.37 to 1, routed clean and 4.5 ps short on the
``in_data`` budget. What limits it is the band's east-west capacity, which carries
the 256-bit beat to all eight gearboxes, the merge slices' words to the merger and
the register port from the west edge, and, below about 30 um, the clock tree and
the port budgets that rest on it. A lower band would need the beat distributed in
fewer, registered hops and the port budgets' reference register chosen again with
the tree. Each run's floorplan settings are those of ``flow/top/settings.tcl``
with the values of the first table; none of them was committed.
