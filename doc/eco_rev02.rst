.. ---------------------------------------------------------------
.. eco_rev02.rst  Revision 0x02 metal-only ECO
.. ---------------------------------------------------------------

============================
Revision 0x02 metal-only ECO
============================

1 Change
========

Revision 0x02 gives combine operation 3 a meaning of its own. In revision 0x01
operation 3 writes the result bit, as operation 0 does. In revision 0x02 it writes
prior AND NOT result, so that a NOT LIKE predicate is combined with an earlier bitmap
in one pass, and with a constant prior of 1 it writes NOT result alone. The ID reads
0x5045_5502. Latency, rate, ports, register map and reset behaviour are those of
release 1.2, and the interface specification, section on revisions, gives the table
of both revisions.

The change is made in metal alone on release 1.2's routed databases (lane-route-6 and
top-spares-9, as make rebuilds them). No cell is added, removed, moved or resized at
either level, fill and taps included. Only pins of spare cells, and the input pins of
the loads that the patch takes over, change nets. The RTL, model, case generator and
bench of revision 0x02 are patches in ``eco/rev02/``, which make applies to a copy in
``build/rev02/source/``. The ECO and its make targets run at commit 6792e1a (release
1.3), where ``make signoff`` builds release 1.2 and ``make signoff-rev02`` the ECO.
Main's sources now hold revision 0x02's function and build revision 0x03, so main's
Makefile does not include the ECO's make files.

2 Lane patch
============

2.1 The combine bit in release 1.2
----------------------------------

Release 1.2's lane holds one copy of the combine bit, formed next to the combiner and
driving two buffers (18 and 46 loads) into the D logic of the 64 bitmap word
registers. Synthesis built it inverted, as one AO21 whose terms are these, with
``s0`` and ``s1`` the op bits of the row's bank and ``r`` the result register:

* A1, A2: NOT prior for rows 16 to 63, and NOT (prior OR result) for rows 0 to 15,
  where the 16-way prior select is merged with the op and result terms.
* B: ``(NOT s1 OR s0) AND NOT r``, an OA21 whose output has the AO21's B pin as its
  only load.

For operation 3 (``s0 = s1 = 1``) the B term is NOT r and the A terms are NOT prior
AND NOT r, so the AO21 gives NOT r. Turning the B term into r for operation 3 alone
makes the AO21 give NOT prior OR r, which is NOT (prior AND NOT result), and leaves
operations 0 to 2 as they were. The patch is therefore

    B' = B XOR (s0 AND s1)

and the prior bit, which exists only in its two halves, need not be rebuilt. That
takes three cells and puts one XOR2 on the result path, where the mapping of the
change plan (an XOR on the combine bit with the prior bit rebuilt) took six or seven
cells and three or four gate delays. A random simulation of the netlist's cone
(20,000 draws of the word, bank, prior, row and op state) matched the RTL of both
revisions before the script was written.

2.2 Gate table
--------------

The table gives every edit of the lane, in the order of the stage. The three spares
are those of group 10, whose cells lie 8.1 um or less from the combine cell, within
the 30 um reach. Net names beginning with an underscore are synthesis's.

.. table:: Lane gate table

   =================  =============  ==========  =====================  =========================================
   Cell               Type           Pin         Net before             Net after
   =================  =============  ==========  =====================  =========================================
   spare_cell_10_3    NAND2x1        A           spare_tie_10           ``_05836_`` (op bit 0 of the row's bank)
   spare_cell_10_3    NAND2x1        B           spare_tie_10           ``_05837_`` (op bit 1 of the row's bank)
   spare_cell_10_3    NAND2x1        Y           none                   rev02_op3_n
   spare_cell_10_0    INVx2          A           spare_tie_10           rev02_op3_n
   spare_cell_10_0    INVx2          Y           none                   rev02_op3
   spare_cell_10_9    XOR2x1         A           spare_tie_10           ``_05841_`` (the B term)
   spare_cell_10_9    XOR2x1         B           spare_tie_10           rev02_op3
   spare_cell_10_9    XOR2x1         Y           none                   rev02_combine_term
   remap4682          AO21x1         B           ``_05841_``            rev02_combine_term (load pin moved)
   =================  =============  ==========  =====================  =========================================

The net broken is ``_05841_``, which loses the AO21's B pin and keeps its driver, the
OA21. Group 10 keeps one NAND2, one inverter, a buffer, two NOR2, the AOI22, the
OAI22 and its flip-flop free, and the lane's other 21 groups are untouched.

3 Top patch
===========

The revision field is wired from two tie cells, ``u_reg_file.u_revision.u_tie_high``
and ``u_tie_low``. Each tie load is a gate pin of one ID bit's read logic, assigned to
its bit by the ``core_rdata`` register that its output reaches. No gate serves two
bits, so no spare is needed.

.. table:: Top gate table

   =========  =========  ====  =========================  =========================  ======
   Cell       Type       Pin   Net before                 Net after                  ID bit
   =========  =========  ====  =========================  =========================  ======
   _22569_    AO331x1    A3    revision[0] (tie high)     revision[1] (tie low)      0
   _22578_    AOI22xp5   B2    revision[1] (tie low)      revision[0] (tie high)     1
   =========  =========  ====  =========================  =========================  ======

The net names are those of release 1.2, so after the patch ``revision[0]`` is the
tie-high net of bit 1. Bits 2 to 7 stay on the tie-low net.

4 Stage
=======

``flow/eco/lane.tcl`` and ``flow/eco/top.tcl``, with the procedures shared in
``flow/eco/procs.tcl``, start from each level's release 1.2 final database
(``build/<level>/final/5_finish.odb``) and write ``build/rev02/<level>/final/``. Each
object is found by query. Registers are found by their kept names, and each gate made
by synthesis is traced from them and used only once its cell type and connections are
the expected ones. The lane's stage stops on any other cell. ``make test-eco-rev02``
shows it stopping on a copy of release 1.2's database whose OA21 has become an AO21.

Release 1.2 keeps every spare gate, each group's tie net and both revision ties with a
dont_touch flag, which refuses every connection. Each edit clears the flag on the cell
and on both nets, moves the pin, and sets the flag again. The new nets and used spares
carry the flag after the stage, and ``5_eco.flags`` lists it for every spare gate,
tie net and patched net.

The wires of every changed net are destroyed, and an incremental global route on M2
to M4 and a detailed route connect them again. Every other wire is loaded as it
stands, though the router may move a neighbour to make way. No antenna diode is
added, and no instance moves. The stage then extracts the layout, times the three
modes at SS, TT and FF, and writes the database, DEF, netlists and SPEF. make then
writes the GDS, the lane's abstract and timing views (one corner a session), and a
picture with the patched nets lit.

.. table:: Stage outputs

   ============================  ===============================================
   File                          Contents
   ============================  ===============================================
   ``5_eco.odb``, ``5_eco.def``  the patched database
   ``<level>.def``, ``.v``       DEF, and the netlist without tap and fill
   ``5_eco.spef``                extraction of the patched layout
   ``5_eco.patch``               used spares, moved load pins, rerouted nets
   ``5_eco.flags``               dont_touch of spares, ties and patched nets
   ``5_eco.combine``             lane: slack through the combine cell before
                                 and after
   ``5_eco.patch.png``           picture with the patched nets lit
   ============================  ===============================================

5 Timing
========

The table gives the slack through each pin of the combine cell before the patch (on
release 1.2's extraction) and after it, from the lane stage of run lane-rev02-1. The
worst path through the B pin starts at the result register, whose path gains the
XOR2 (46.4 ps at SS) and 7.6 um of wire.

.. table:: Combine cell slack, ps

   ============  ===========  ==========  ==========  ==========
   Pin           Setup SS     Setup SS    Hold FF     Hold FF
                 before       after       before      after
   ============  ===========  ==========  ==========  ==========
   A1            184.7        184.4       87.5        87.6
   A2            185.7        185.4       100.5       100.6
   B             416.4        368.5       100.9       111.9
   ============  ===========  ==========  ==========  ==========

Each level's worst slacks are unchanged by the patch, in every mode, as the run
record of revision 0x02 gives.

6 Masks
=======

``make check-masks-rev02`` compares each level's GDS with release 1.2's, layer by
layer. No layer below M1 and no cell instance differs at either level.

.. table:: Layers changed

   =====  ============================  ====================
   Level  Layers that differ            Above M4
   =====  ============================  ====================
   lane   M2 to M5, V1 to V4            M5, V4
   top    M2 to M4, V1 to V3            none
   =====  ============================  ====================

At the top the aim of no change above M4 holds, and M5 to M9 with V4 to V8 join the
top's frozen layers in its sign-off configuration. In the lane, release 1.2 routed
the B term ``_05841_`` on M5 for 4.5 um between the OA21 and the AO21. The patch cuts
that net at the AO21, and the net is routed again on M2 to M4, so its M5 span and
its two V4 cuts are removed. Nothing is added above M4. Keeping the span would need
the net's wire cut at the moved pin by hand, since the router, when the wire is kept,
splits the span between the two nets and still changes M5. The lane's frozen layers
are M6 and V5.

M1 is frozen at neither level. Its mask does not change: the report finds no M1
polygon that differs. But the new V1 cuts on the moved and spare pins bring M1
enclosures that lie over the cells' own pin metal (the lane's GDS holds two more M1
shapes, all over existing metal), and sign-off's frozen check, tried with M1 in the
list, reported M1 changed at both levels.

7 Pictures
==========

Each ECO stage draws the layout 40 um about the patch with the patched nets lit in
green and the used spares and moved cells in yellow (``make rev02-pictures`` copies
them here).

.. image:: images/eco_rev02_lane.png
   :width: 500

The lane: group 10's NAND2, inverter and XOR2 and the combine cell, with the seven
patched nets.

.. image:: images/eco_rev02_top.png
   :width: 500

The top: the two ID bits' gates and both revision tie nets after the trade of their
pins.

8 Sign-off
==========

``signoff/peu_lane_rev02.toml`` and ``signoff/peu_rev02.toml`` include each level's
locked limits, read the patched copy for design, bench and synthesis, and the ECO
outputs for the layout. Their ``[frozen]`` section starts at the level's release 1.2
final DEF and keeps ports, clock tree, placement, base layers, pins, pin order and
outline, and the layers above the changed ones (lane V5 and M6; top V4 to V8 and M5
to M9). Goals bound the cells added, removed, moved and resized to 0, and
``nets_rerouted`` is reported.

.. table:: Frozen and goals, release run of each level

   ==============================  =====================  =====================
   Item                            Lane                   Top
   ==============================  =====================  =====================
   frozen items                    9 of 9, 0 changes      17 of 17, 0 changes
                                   each                   each
   cells added, removed, moved,    0, 0, 0, 0             0, 0, 0, 0
   resized
   nets rerouted                   7                      4
   verdict                         SIGNOFF PASS, 30       SIGNOFF PASS, 31
                                   checks                 checks
   ==============================  =====================  =====================

The lane's seven are the tie net of group 10, the two op bit nets and the B term that
gained a spare input or lost a load, and the three new nets. The top's four count
both revision tie nets; the ECO stage routed those two again. The run record of
revision 0x02 (``runs/eco_rev02.rst``) gives the runs, figures and report lines.

Sign-off's DRC checks a sample of windows at each run. Further draws with ``--seed``
were made until the windows that hold every changed shape had been checked at each
level: the lane's patch lies in two windows (x 103.6 to 114.3 um, y 46.0 to 65.9 um)
and the top's in two (x 39.1 to 50.3 um, y 116.5 to 137.3 um), and each was checked
with no marker in a judged rule (``runs/eco_rev02.rst``, section 4).
