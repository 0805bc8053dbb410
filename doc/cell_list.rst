.. ---------------------------------------------------------------
.. cell_list.rst  Restricted cell libraries and the cell-list check
.. ---------------------------------------------------------------

==============================
Cell list and threshold mix
==============================

1 Restricted libraries
======================

Yield data for this node withdraws every cell weaker than xp5 drive, every
five-input gate, the 3-3-3 AOI and OAI cells, and every SLVT flip-flop and clock
gate. The design is built only from restricted copies of the ASAP7 libraries,
which ``make libs`` writes from the installed kit into ``build/libs/`` with
``scripts/restrict_libs.py``. The copies only remove cells: every cell that
stays keeps the kit's timing, power and layout views unchanged, and the SRAM
macros (``fakeram_256x128`` and ``fakeram_256x64``) are used as the kit has them.

The script reads the kit's NLDM Liberty files of the AO, INVBUF, OA, SEQ and
SIMPLE groups for RVT, LVT and SLVT at the SS, TT and FF corners, 45 files in
all, and the RVT, LVT and SLVT cell LEFs. It stops if a file is missing, if a
cell name carries no drive strength, if a cell differs between the corners of
its threshold, or if a Liberty cell has no LEF macro. It writes the files below.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``*.lib``              one restricted Liberty file for each kit file that keeps a
                       cell, library name suffixed ``_restricted``
``libs.mk``            make variables with the restricted Liberty files of each
                       corner, the macro views and the LEF files
``withdrawn.txt``      the report: each rule, the cells it removes and the counts
``cells.json``         every kit cell with its threshold, kind, inputs, drive and
                       the rules that withdraw it, for the cell-list check
``dont_use.txt``       the withdrawn cell names, one a line
=====================  ==========================================================

The cell LEFs are not copied. Synthesis, timing repair and the clock tree
builder choose cells from Liberty alone, so a cell that is missing there is
never chosen, and placement and routing only place what the netlist names.
``dont_use.txt`` gives the layout flow a second guard for its dont-use setting.
The physical cells of the LEFs (tap, filler and decap cells) have no Liberty
view and fall under no rule.

The kit holds a second SIMPLE RVT FF file, dated 250407. The restricted set uses
the 211120 file, which matches the other thresholds and the views that sign-off
reads.

2 Withdrawal rules
==================

Each rule is decided on the cells that the kit holds. A cell falls under a rule
in every corner of its threshold or in none. The table gives each rule and the
cells it removes from the installed kit, counted as cell names (each name stands
in the SS, TT and FF files of its threshold).

================  ==============================================  ====  ====  ====
Rule              Cells withdrawn                                 RVT   LVT   SLVT
================  ==============================================  ====  ====  ====
drive             drive strength below 0.5                        35    35    35
five_inputs       combinational cells with exactly five inputs    19    19    19
aoi333            AOI333, OAI333, AO333 and OA333                 6     6     6
slvt_sequential   flip-flops, latches and clock gates in SLVT     0     0     33
================  ==============================================  ====  ====  ====

A cell can fall under several rules (``NAND5xp2`` is weak and has five inputs),
so 51 RVT, 51 LVT and 84 SLVT names of 202 each are withdrawn, and 420 of 606
stay. The rules are exact as follows.

drive
   The drive strength is the number after the last lower-case ``x`` of the cell
   name (without its ``_ASAP7_75t_`` suffix), with ``p`` as the decimal point, so
   ``xp33`` is 0.33, ``x1p5`` is 1.5 and ``CKINVDCx5p33`` is 5.33. A trailing
   ``f`` or ``DC`` names a variant and is ignored. A cell below 0.5 is withdrawn,
   so ``xp5`` and ``xp67`` cells stay.

five_inputs
   A combinational cell (no ``ff``, ``latch`` or ``statetable`` group and no
   ``clock_gating_integrated_cell`` attribute) with exactly five pins of direction
   ``input``. This takes the five-input AND, OR, NAND and NOR cells and the
   AO221, AOI221, OA221, OAI221, AO32, AOI32, OAI32, AOI311, OAI311 and
   A2O1A1O1I cells.

aoi333
   The 3-3-3 AND-OR and OR-AND cells. The non-inverting AO333 and OA333 are
   withdrawn with AOI333 and OAI333 because the kit builds them as the same
   3-3-3 stage followed by an inverter.

slvt_sequential
   Every cell of the SLVT libraries with an ``ff``, ``latch`` or ``statetable``
   group or the ``clock_gating_integrated_cell`` attribute. This is the whole
   SEQ SLVT group, so no SEQ SLVT file is written.

Synthesis also leaves out ``DFFHQx4``, ``DFFLQx4`` and ``DFFASRHQNx1``, which
have no scan flip-flop of the same function, and the scan flip-flops, which the
flow swaps in after the floorplan. These stay in the restricted libraries.

3 Cell-list check
=================

``scripts/check_cells.py`` checks every netlist and placed database that it is
given against ``build/libs/cells.json``. ``make check-cells`` runs it on the
synthesized netlists of ``peu_lane`` and ``peu``, and the layout flow adds its
DEF files to ``CELL_CHECK_LANE`` and ``CELL_CHECK_TOP``. The report goes to
``build/libs/cell_check.txt``.

A Verilog netlist is read from its top module down through every module that it
defines, and a DEF through its COMPONENTS section. Every instance is sorted into
one of the classes below.

================  ===========================================================
Class             Instances
================  ===========================================================
standard cell     a Liberty cell of the kit in RVT, LVT or SLVT
physical cell     a tap, filler or decap cell of the cell LEFs
macro             ``fakeram_256x128`` or ``fakeram_256x64``
partition         a hardened block named by ``--block`` (``peu_lane`` at the top)
================  ===========================================================

The threshold mix is counted over standard cells. Physical cells, macros and
partitions are counted apart, and the cells of a partition belong to its own
level. The check fails on any of the following:

* a withdrawn standard cell, listed with its instance path and rule;
* SLVT above 28% of the standard cells of a netlist or database, the
  specification's limit for each level;
* an instance in none of the classes, such as a cell of the SRAM threshold or a
  multi-bit flip-flop;
* a file that is missing or unreadable, a statement it cannot parse, a DEF whose
  component count differs from its header, or a level with no standard cell;
* with LEF files given, an instance of a cell that none of them sizes.

Given the cell and macro LEF files (``--lef``), the report adds the area of each
threshold and class from the LEF footprints. ``--run`` names the layout run of
each level in the report.

``make test-cell-check`` runs the check on the cases in ``tests/cases/cell_list``.
Cases named ``good_*`` must pass and ``bad_*`` must fail, as must a missing file.
The bad cases hold withdrawn cells one level down, an SLVT flip-flop, SLVT at 30%,
unknown cells, behavioural text, and a DEF with a component missing.

4 Hand-off report
=================

``make handoff`` runs the check on the final netlist and the placed DEF of both
levels, with the cell, macro and lane LEF files for the areas, and writes the
report to ``build/handoff/cell_list.txt``, where it joins the hand-off manifest.
The caller names the layout runs in ``LANE_LAYOUT_RUN`` and ``TOP_LAYOUT_RUN``,
and the report reads "not given" for a run that was not named. ``make
test-handoff`` shows that the area columns fail on cells that no LEF sizes.

The table gives the report on the final layouts lane-route-4 and top-finish-10,
made by ``make handoff`` in a worktree of commit 4e63ece, whose layout files are those
of the release. Each level's netlist and DEF give the same standard cells, and
the DEF adds the physical cells. Shares are of the level's standard cells, and
areas are LEF footprints in um2. The top's figures count its own cells, and the
cells of the eight lane copies belong to the lane's level.

=========================  ========================  ========================
Figure                     ``peu_lane``              ``peu``
=========================  ========================  ========================
layout run                 lane-route-4              top-finish-10
standard cells             21,572                    44,991
RVT cells                  20,365 (94.4%)            34,228 (76.1%)
LVT cells                  954 (4.4%)                4,911 (10.9%)
SLVT cells                 253 (1.2%)                5,852 (13.0%)
SLVT limit                 28%                       28%
standard cell area         2,783.21                  6,408.68
RVT area                   2,614.75 (93.9%)          5,348.53 (83.5%)
LVT area                   149.07 (5.4%)             538.96 (8.4%)
SLVT area                  19.39 (0.7%)              521.19 (8.1%)
registers                  3,562                     9,679
clock gates                32                        78
SRAM macros                7, 7,724.64               none
lane partitions            none                      8, 108,857.78
physical cells (DEF)       23,233, 1,479.64          91,609, 18,676.56
withdrawn cells            0                         0
unclassified instances     0                         0
verdict                    PASS                      PASS
=========================  ========================  ========================
