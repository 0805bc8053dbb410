.. ---------------------------------------------------------------
.. layout_checks.rst  Layout stage checks seen to fail
.. ---------------------------------------------------------------

===============================
Layout checks seen to fail
===============================

The stages after placement hold their own results to four checks. Each was run once
on an input that must fail, from the databases of lane-route-4 where it needs one.

The fill check of the finish stage, on the routed lane before fill, stopped the
session:

::

   fill: 12332 gaps in 1312 rows
   Error: fill: 12332 gaps are left in the rows

The GDS merge, given the kit's RVT and LVT cell libraries but not the SLVT one,
refused the lane and exited with status 1:

::

   gds_merge: 43 cells have no layout in any library: AND2x2_ASAP7_75t_SL, AND3x1_ASAP7_75t_SL,
              AND4x1_ASAP7_75t_SL, AO21x2_ASAP7_75t_SL, ...

The router's marker count fails its stage when the router wrote no report, which the
stage deletes before each route, so that a report left from an earlier run is never
read. Pointed at a missing report, it stopped the session:

::

   Error: route: the router wrote no report /tmp/none.drc.rpt

The guard on the views' constraints, run as the make rule runs it on a copy of the
lane's constraints that still had its ``set_driving_cell`` line, returned status 1.

The floorplan check of the top holds the outline to an aspect of 2.45 to 2.55 and to
the die-area goal. ``make check-floorplan-top`` runs it on the placed top and then on a
copy of that DEF whose die is given the outline of release 1.0 (578.61 x 260.28 um),
with no open list, and the target fails unless the copy fails on the aspect. On
top-column-14 of the release 1.1 attempt the placed top passed at 2.517 to 1 and the
copy failed on two items, the aspect and the band,
since three of the band's edge cells then stand east of the narrower die:

::

   FAIL  top aspect             2.223 to 1 (578.610 x 260.280 um), 2.45 to 2.55
   FAIL  band                   30.240 um high, settings 30.240; 4508 um2 of cells (0.278 of it);
         outside the band and column: ['PHY_EDGE_ROW_384_Right_5480', ...]
   check_floorplan: FAIL, 2 failed

The top's ECO stage takes its repair rounds from the file that ``ECO_REPAIR`` names.
Run on the routed top of top-column-14 without it, the stage stopped before reading
the database and returned status 1:

::

   Error: eco.tcl, 12 eco: no repair rounds given (ECO_REPAIR)

Release 1.1 adds two cases. The floorplan check holds the registers named by
``middle_registers`` in their box at the band's middle, and ``make check-floorplan-top``
also runs it on a copy of the placed DEF with ``u_reg_file.push_rows[0]`` moved to
x = 10 um, in the west column; the target fails unless the copy fails on that item.
On top-column-21 the placed top passed with all 92 cells in the box, and the copy
failed:

::

   FAIL  band middle            92 registers and gates in the box of 24.00 x 4.32 um at (326.880, 122.040);
         patterns matching nothing: none; outside the box: ['u_reg_file.push_rows\\[0\\]$_DFF_P_']

The hold-pin check (``make check-hold-pins``) fails when a buffer or delay cell drives
the D pin of a ``word_data`` or credit register, which the flow keeps from hold
repair. ``make test-hold-pins`` runs it on a copy of the final netlist with a BUFx2
put ahead of ``u_gearbox1.word_data[45]``, and fails unless the copy fails. On
top-column-21 the check passed on the final netlist (512 ``word_data`` and 2 credit
registers, none driven by a buffer) and failed on the copy:

::

   FAIL  u_gearbox*.word_data*    512 registers; D driven by a buffer or delay cell: 1
         (u_gearbox1.word_data[45]$_DFF_P_ by hold_pins_test_buffer (BUFx2_ASAP7_75t_R))
   check_hold_pins: FAIL, 1 failed

Release 1.2 gates the top's stages on their constraint report, as the lane's stages
are gated. Each top stage passes the report's lines that ``known_setup_lines`` in the
top's settings lists with a reason (the two reset pins without an input delay,
``reg_addr[1:0]`` unread, the two synchronizers' first stages) and stops on any other
line, on a line it cannot read and on a heading whose count differs from the lines
below it. ``make test-setup-gate`` runs the gate on the final report of top-column-25,
which passes with its six known lines, and on a copy with one more unconstrained
endpoint, the D pin of ``u_reg_file.push_rows[0]``, on which the gate must stop. The
gate reads only the report, so the target runs it in a plain Tcl shell. The copy
stopped the session with status 1:

::

   constraints: NEW    unconstrained endpoint: u_reg_file.push_rows[0]$_DFF_P_/D
   constraints: lines beyond the known ones 1, see build/peu/final/setup_gate/extra_endpoint.check_setup.rpt
