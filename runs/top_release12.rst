.. ---------------------------------------------------------------
.. top_release12.rst  Layouts of release 1.2
.. ---------------------------------------------------------------

==========================
Layouts of release 1.2
==========================

Release 1.2 lays out both levels again with spare cells, the revision ties and the
capture mode, on the route stages that estimate every net again after each repair
step (run record "Wire estimate against extraction", section 5). The lane was laid
out once more and closed at once. The top took seven runs: two faults of the route
stage's design repair, one capture hold miss and one hold buffer on a late path had to
be found first. The lane's run used six threads and every top run eight, and each
figure is the flow's own, setup at SS and hold at FF, in ps.

1 Lane, lane-route-6
====================

The lane of lane-route-5 (run record "Spare cells") was laid out again with its route
stage estimating every net again after each repair step and with the kit's wire
values. Placement and the tree gave lane-route-5's figures to the last digit, and the
route stage took setup from +95.6 to +112.7 ps.

.. table:: Lane, lane-route-5 against lane-route-6

   =====================================  ============  ============
   Figure                                 lane-route-5  lane-route-6
   =====================================  ============  ============
   setup, repaired global routes          +93.9         +107.9
   hold at FF, repaired global routes     +16.1         +16.1
   setup, final                           +95.0         +112.7
   hold at FF, final                      +15.3         +14.7
   overflow after repair, tracks          \-            0
   router markers                         0             0
   cell area, um2                         2,906.8       2,904.8
   =====================================  ============  ============

Every constraint report of the lane's stages is empty in the three modes. Lane
sign-off run 6 passed on it (``runs/signoff_lane.rst``).

2 Top runs
==========

The table gives each top run, what it changed against the one before, and its
figures. Setup and hold on repaired global routes are the route stage's estimate
after repair, the extracted figures those of the route stage after detailed
routing, and the final ones those after the ECO stage.

.. table:: Top runs of release 1.2

   =============  ==========================================  ==============  ==============  ==============
   Run            Change                                      Repaired        Extracted       Final
                                                              setup / hold    setup / hold    setup / hold
   =============  ==========================================  ==============  ==============  ==============
   top-spares-3   all changes of the release, spares before   -830.0 / +22.7  -658.1 / +6.2   stopped
                  the select trees, fitted wire values
   top-spares-4   the kit's wire values                       -830.0 / +22.7  \-              stopped
   top-spares-5   spares placed after repair                  -829.5 / +23.6  \-              stopped
   top-spares-6   control inputs held through design repair   +29.3 / +23.9   -19.8 / -0.7    +40.7 / +10.4
   top-spares-7   delay cell behind the reset ports' buffers  +29.9 / +23.5   -9.9 / 0.0      -5.7 / +10.1
   top-spares-8   delay cells ahead of four reset pin loads   +29.5 / +23.9   -17.3 / +1.2    -2.5 / +10.4
   top-spares-9   credit counter's D logic kept from repair   +30.5 / +13.2   -11.8 / +6.8    +31.3 / +10.8
   =============  ==========================================  ==============  ==============  ==============

2.1 Design repair on global routes
----------------------------------

Top-spares-3 to -5 ended repair on global routes 830 ps short. The route stage's log
shows where: setup repair started at -2,221.2 ps, against -386.4 ps in top-column-25,
on ``in_lane[2]`` into ``u_ingress.head_open``, and top-spares-5 started at
-1,559.7 ps on ``in_valid`` into ``u_ingress.write_stream[5]``::

   0 | 0 | 0 | 0 | 0 | 0 | +0.0% | -1559.665 | -161922.3 | 1135 | u_ingress.write_stream\[5\]$_DFF_P_/D

Design repair had rebuilt the input's net as a chain of some 35 buffers of 20 to 80
ps each. Their places alternate between x = 42.55 um and x = 176.3 um, the two edges
of lane 0's slice region, so the buffers that repair put beside the wire in the band
were legalized out of the region, at its near or its far edge, and the wire between
them grew with each one. The global routes of ``in_valid``, ``in_lane[2]`` and
``in_type[1]`` are 116 to 122 um, as in top-column-25, so the router was not the
cause. The tree stage had left each of these inputs as a short chain along the
column's edge, met at +9.5 ps. Top-spares-4 with the kit's wire values gave the same
figures to the last digit, and top-spares-5, whose spares stand among the legalized
cells after repair, the same fault. The fix holds the nets of the control inputs
(``in_valid``, ``in_lane``, ``in_type``, ``in_last``, ``out_ready``) and their buffers
through design repair on global routes, 52 nets in all, and frees them for timing
repair. Setup repair of top-spares-6 then started at -260.7 ps.

The spare groups of top-spares-3 were placed before the select trees, after a
legalization of their own, which moved the band's cells before repair (run record
"Spare cells", section 3). From top-spares-5 on they are placed among the legalized
cells after repair, and placement reads +27.5 ps against -4.6 ps.

2.2 Reset pins in capture
-------------------------

Flat timing of top-spares-6 failed in capture at FF, by 2.6 ps, from ``rst_n`` through
the core reset select into the reset stage ``u_reset_register``::

   capture hold   FF           -2.6         -2.6       50.3       14.7

The route stage had put a delay cell ahead of each synchronizer's first stage alone.
Top-spares-7 put one delay cell behind each reset port's buffer instead, and
top-spares-8 and -9 one ahead of each of the four pins that the reset ports drive:
the two synchronizers' first stages and the pin inputs of the two reset selects. The
capture hold at FF of top-spares-9 is +10.2 ps flat, on the core's synchronizer.

2.3 Hold padding on the credit counter's adder
----------------------------------------------

Top-spares-7 and -8 ended 5.7 and 2.5 ps short on ``out_ready`` into
``u_merge.credit[0]``, through a hold delay cell that repair had put on the adder's sum
ahead of the credit register's D logic::

   1  0.7  42.9  66.3 1276.4 v _29770_/SN (FAx1_ASAP7_75t_R)
   1  0.6  26.9  87.4 1363.8 v hold23795/Y (HB3xp67_ASAP7_75t_R)
   1  0.8  36.0  28.9 1392.7 ^ _29771_/Y (AOI21xp5_ASAP7_75t_R)

The credit register's D net is kept from repair (top-column-13), and its own loop,
which needs the hold padding, joins out_ready's late path at the adder, one gate
earlier. Top-spares-9 also keeps the nets into the gate that drives each credit D pin,
so hold is padded before the adder. ``make check-hold-pins`` passes on it.

3 Final layouts
===============

The final layouts of release 1.2 are lane-route-6 and top-spares-9. The top's route
stage left no overflow after repair and no router marker. The ECO stage ran two
rounds and kept both, each with no marker; the router reported 5 tracks of overflow
carried into round 2 and 5 gcell edges over after it.

.. table:: Top, top-column-25 against top-spares-9

   =====================================  =============  ============
   Figure                                 top-column-25  top-spares-9
   =====================================  =============  ============
   setup, repaired global routes          +33.2          +30.5
   hold at FF, repaired global routes     +22.8          +13.2
   setup, extracted after routing         +8.4           -11.8
   hold at FF, extracted after routing    +6.1           +6.8
   setup, final                           +25.8          +31.3
   hold at FF, final                      +10.8          +10.8
   hold at FF in capture, final           \-             +8.0
   overflow after repair, tracks          not measured   0
   router markers                         0              0
   cell area, um2                         6,769.9        6,884.2
   =====================================  =============  ============

The route stage's repaired estimate still reads setup 42 ps better than extraction
on the top's late paths, the lane views' ``query_ready`` paths into the dispatch
counters among them, and the ECO stage wins it back. The gap between the estimate and
extraction is thus not closed at the top (run record "Wire estimate against
extraction", section 4).

4 Not done or not checked
=========================

* The control inputs' nets are held by name (``held_control_inputs`` in the top's
  settings). A new control input on the south edge must join that list.
* The faults of sections 2.1 and 2.3 were found on one placement each. Top-spares-6
  to -9 show that the final slack moves by up to 45 ps between runs whose changes lie
  far from the worst paths, so the margin of one run does not foretell the next.
* Top-spares-3 to -5 were stopped before the ECO stage, and top-spares-3 and -4 were
  not taken past detailed routing.
