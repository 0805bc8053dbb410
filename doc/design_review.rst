.. ---------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their cover
.. ---------------------------------------------------------------

=======================
Plan review findings
=======================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the requirements
and the plan. A second review read the plan and the requirements again and reported
cases R14 to R18. A third review read the change plan of release 1.1 (Kington-PEU
release 1.1: top outline at 2.5 to 1) and reported cases R19 to R23, and its second
approach came with R25 to R28. A fourth review read the change plan of release 1.2
and reported R29 to R33, and a fifth the change plan of release 1.3 with R34 to R37.
Each finding
below gives the failing case, its severity, the fix or the reason for none, and the
bench run or check that covers it. Bench runs are named by their plusargs, as
``test=NAME``, and read the generated case file of the same name.

2 Findings
==========

The findings of the first two reviews are listed below. R24 came from sign-off's
mutant run of release 1.0, not from a plan review, and is numbered after the
release 1.1 findings.

.. table:: Review findings

   =====  ======================================================  ========  =================================================  =========================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  =========================
   R1     Prior words and codes in one ordered word stream lose   high      Prior words are a class of their own at the        ``test=workload``
          about 235 cycles a 16,384-row group of 9-bit codes.               gearbox and at the lane port, so they fill a
                                                                            bank during the current group.
   R2     One registered ``in_ready`` for eight lanes lets one    high      The specification states the source order under    ``test=workload``,
          lane's long message or a 1-bit lane in round robin                which the rate holds (section 9), and the          ``test=stall``
          with 9-bit lanes hold back the block.                             integration notes ask the source to keep it.
   R3     A program loaded just before the query that names it    high      Program loads and shadow fills never overlap,      ``test=loads``
          was read into the shadow before its beats arrived.                and a load to the shadow's slot also writes the
                                                                            shadow.
   R4     Program and descriptor fields are read in stages 0 to   high      Each row carries its set bit. Late fields are      ``test=likes``
          8, so one swap cycle mixes two groups' queries.                   held in two sets, and the pattern registers load
                                                                            as the new query's first row reaches compare.
   R5     A descriptor written near a group's end missed the      medium    The lane holds an active and a pending             ``test=descriptors``
          boundary and misframed the next group.                            descriptor and starts a group only when one
                                                                            covers it.
   R6     A dictionary page after a group's codes overwrote       medium    Loads travel in the stream class and apply         ``test=loads``
          entries that buffered codes still had to read.                    after every earlier code has read the
                                                                            dictionary.
   R7     The full 31 x 32 array holds 496 comparators that can   medium    The array builds only the triangle of value        model unit tests,
          never decide a result.                                            byte i and character j with i >= j.                ``test=patterns``
   R8     LIKE '' matched every value.                            medium    No segments with both anchors matches only a       model unit tests,
                                                                            value of length 0.                                 ``test=likes``
   R9     A short group after a long one waits for the drain of   medium    The specification states the minimum group         ``test=short``
          the bank it reuses.                                               length for the rate and the stalls below it.
   R10    A core reset near the register acknowledge could raise  medium    Each request is performed exactly once, with       ``test=handshake_reset``
          ``reg_ack`` with reset data or perform a write twice.             the outcome per reset phase in section 10 of
                                                                            the specification.
   R11    8.5 G values/s needs more than eight lanes give at      medium    None. The goal is the block's maximum, 8 values    ``test=workload``
          943 ps.                                                           per cycle (8.48 G values/s), so the sustained
                                                                            window allows no bubble.
   R12    The ceiling of 48,000 and 30,000 cells is twice the     medium    None. The planned sizes are held by the project's  synthesis cell counts
          planned sizes.                                                    own count at each synthesis.                       in the plan
   R13    A 1-row group leaves a one-cycle window for a           medium    Covered by the pending descriptor of R5.           ``test=descriptors``
          descriptor write.
   R14    Codes sent after a dictionary page overtook it in a     high      Codes, pages and programs of a lane share one      ``test=loads``
          separate codes queue and read old entries.                        ordered stream class, so later codes wait for
                                                                            the page.
   R15    One ``word_ready`` for all word types let a prior word  high      ``word_ready`` has one bit per class and the       ``test=stall``
          block the codes of short groups for good.                         gearbox offers only a word whose class is ready.
   R16    A codes-first order with a bank prior fills the         high      The prior rule of section 8 is a protocol rule:    bench source order in
          shared ingress queue and hangs every lane.                        group g's prior follows the codes of group g-2     every run
                                                                            and precedes the codes of group g.
   R17    A reset of the register front end during a request      medium    The core tracks the port's ``reg_req`` itself      ``test=reg_reset``,
          could push the same descriptor twice.                             and keeps the done flag and read data until it     ``test=handshake_reset``
                                                                            sees that request low.
   R18    A program write does not reach a query whose pattern    medium    A query keeps the program its slot holds when      ``test=loads``
          is already active.                                                its first code is taken. The shadow is copied
                                                                            with that row, after earlier program writes.
   R24    A codes message of the wrong length had no stated       low       The specification states the outcome (section      ``test=handshake_reset``
          outcome, so sign-off's control mutant 92, which                   4.1): beats past the length are dropped, and a
          differs only on a short message, survived.                        short message stops its lane until a core
                                                                            reset.
   =====  ======================================================  ========  =================================================  =========================

The first review found no fault in the outline, the lane height, the fakeram pin
access, the M7 crossing of the lower row, the IR split, the south edge pin count,
long egress back-pressure, mode changes or the four-state reset check. Those cases
were worked by reading and arithmetic only.

3 Release 1.1 review
====================

The change plan of release 1.1 was reviewed once by one reviewer who had only the
requirements, the change plan and the documents and records of release 1.0. Its
findings are listed below, and the sections named under Fix are those of the change
plan.

.. table:: Release 1.1 review findings

   =====  ======================================================  ========  =================================================  ==================================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  ==================================
   R19    Making the word select local does not restore hold at   high      The claim is withdrawn. Hold is taken at its       Hold at FF of at least +8 ps in
          FF in the lower band, because the select still ends on            cause, the lane's ready launch against the         the top layout at the new outline,
          the ``word_data`` D pins of the fastest path. On                  gearbox capture, by balancing the top's tree from  no buffer on a gearbox
          top-finish-11 a 118 ps select drew three hold buffers             the lane's clock insertion or by one hold buffer   ``word_data`` D pin, and the worst
          (150 ps) onto ``u_gearbox5.word_data[45]/D``, and                 on the ready net ahead of its fanout (section 4).  ten flat setup and hold paths
          setup fell from +5.0 to -14.3 ps.                                                                                    (``runs/flat_timing.rst``,
                                                                                                                               flat-5)

   R20    Candidate words prepared a cycle ahead still choose     medium    The variant is dropped. Only the replicated        An RTL change is made only where
          three ways over two ready bits, so the D of every                 three-way choice stays, with the registers of      the layout's worst paths call for
          candidate register depends on this cycle's ready. The             1.0, so the lane sees the same words in the same   it. Its equivalence against the
          variant either adds loads to the band-long beat nets              cycles (section 5).                                1.0 module and the top's locked
          or delays a word by a cycle after an empty queue.                                                                    bench, run unchanged, cover it
                                                                                                                               (``runs/top_column.rst``)
   R21    With the reset pipeline stages moved into the column,   medium    Only the two synchronizers, the reset selects and  The lanes' ``rst_n`` budgets in
          the stage for lane 3 would sit about 447 um from the              the reset register move into the column. Every     the top's sign-off, and flat
          lane's ``rst_n`` pin. That wire takes about 358 ps                pipeline stage stays beside the unit it feeds      timing in both modes
          against the lane's input budget of 236 ps, so the                 (section 3).                                       (``runs/flat_timing.rst``)
          lane's constraints would have to change.
   R22    The outline ranges missed the area limit or the grids.  medium    Band and column are given as pairs on the row and  The floorplan check of outline,
          A 33.0 um band with a column of 31.6 to 35 um exceeds             track grids (30.24 um with 19.39 to 38.40 um, or   aspect, die-area goal, column and
          150,601 um2, 33.0 um is not a whole number of rows,               32.94 um with 26.00 to 31.65 um). The column is a  band, and the lanes' pins on the
          and a column of 26.2, 31.6 or 34.3 um puts every                  multiple of 0.048 um (section 2).                  top's tracks
          lane's M5 pins off the top's tracks.                                                                                 (``make check-floorplan-top``)
   R23    Shifting the lanes east by the column moves them        medium    The column is set against the bump pitch. At       The top's static IR drop in
          against the 50 um bump grid. With a 26.2 um column the            35.712 um every lane centre is within 20.6 um of   sign-off on the new straps, at
          worst lane centre is 24.7 um from a VDD bump, which               a bump of either rail (die 614.32 x 244.08 um,     most 2.0% per rail
          projects the VDD drop to the whole 2.0% top share.                2.52 to 1, 149,944 um2), and the feed points are   (``runs/signoff_top.rst``)
                                                                            regenerated (section 2).
   =====  ======================================================  ========  =================================================  ==================================

The reviewer found no fault in the channel limit (it does not bind the column), the
107 west pins in the column, the south pin spans shifted by the column, the
register-port crossing and chain 8 in the column, each reset alone, scan shift at
10 ns, the skew group for the ``in_data`` budget, or the word order with replicated
gates. Those cases were worked by reading and arithmetic only.

How the fixes were carried out, and what came of them (design plan, section 7.8, and
the run record "Top outline 2.52 to 1"). Release 1.1 was not made, so none of these
fixes is in the layout that main builds, which is that of release 1.0.

* R19: the D nets of the 512 ``word_data`` registers and of the merger's credit
  registers were kept from repair, and the word selects were held from the placer's
  buffering for their trees; the top's tree was not rebalanced, and no buffer was put
  on the lanes' ready nets. On top-column-14 flat-5 gave +12.3 ps of hold at FF with no
  buffer or delay cell on any ``word_data`` D pin (read from the final netlist by the
  check of commit 76b3a2e), and its worst ten paths are listed.
* R20: no RTL change was kept. The replicated select was written and proved equal to
  the 1.0 gearbox, but the layout's worst paths no longer called for it.
* R21: the reset pipeline stages stayed beside their units; flat-5 met the reset bound
  in both modes (+481.7 ps in shift mode).
* R22: the pairs were taken on the grids, and the floorplan check holds the aspect, the
  die-area goal, the column, the band and the lanes' pins on the top's tracks. It is
  seen to fail on the 1.0 outline (``runs/layout_checks.rst``).
* R23: the fix did not hold. At the 35.712 um column, top sign-off run 6 read 2.10% on
  VDD and 2.01% on VSS, because the drop follows the distance to the bumps on both sides
  of a lane, not to the nearest one. The layouts with a column chosen by that measure
  lost the setup margin (``runs/top_column.rst``, section 6).

4 Release 1.1, second approach
==============================

The second approach of release 1.1 (change plan, section 7) came with four findings,
R25 to R28, each with its failing case and fix as the change plan's review gives them.
They are listed below with the run or check that covers each.

.. table:: Release 1.1 findings of the second approach

   =====  ======================================================  ========  =================================================  ==================================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  ==================================
   R25    Splitting the head gate by its register groups moves    high      The head gate is enabled by ``head_open``, a       The worst paths of top-column-25
          the delay instead of removing it. On top-column-16                register copy of ``in_ready`` beside it, which     (``head_open`` to the gate's
          (``in_valid`` into the enable of ``u_head_gate``, +2.0            keeps the ``in_ready`` budget; a high              enable with over 300 ps to spare;
          ps) the gate already stands above ``in_valid``, and               ``in_ready`` means the head is empty or leaves at  ``runs/top_column.rst``, section
          its lead of about 120 ps is the clock's cost of                   this edge, so a load without ``in_valid`` loses    8); the locked bench in both
          reaching the far beat registers; a gate for                       nothing. In place of an equivalence proof, RTL     simulators and in sign-off; the
          ``in_data[255:224]`` 210 to 240 um further east gains             assertions that ``head_open`` equals               four-state reset check, now with
          at most about 80 ps of insertion and loses 105 to 190             ``in_ready``, that it loads only an empty or       ``in_data`` unknown; workload
          ps on ``take``.                                                   leaving head, and that no beat field is used       power in top sign-off run 8.
                                                                            without ``head_valid`` (change plan, section
                                                                            7.3).

   R26    The drop has no fallback. The fit of top sign-off run   medium    The drop is measured first on top-column-16's      Sign-off's power checks on
          6 gives 12.35 mV at lanes 0 and 4 (VSS, d = 12.0 um)              routed database, and the IR split is set again     top-column-16 (VDD 1.93%, VSS
          against the top's 12.6 mV, a margin smaller than the              from the released lane's 0.65%: 0.75% in the       1.91%; ``runs/top_column.rst``,
          fit's scatter, and the grid is at the kit's limits.               lane, 2.25% at the top, 3% per rail in all         section 8.1), and the whole runs
                                                                            (change plan, section 7.1).                        of the final layouts at both
                                                                                                                               levels against the new shares
                                                                                                                               (lane sign-off run 5, top sign-off
                                                                                                                               run 8).

   R27    The status samplers were left out of the move.          medium    The push bus and its gate, ``holding_seen``,       The floorplan check's band-middle
          ``holding_seen`` and ``active_seen`` sample all eight             ``active_seen`` and the merger's ``group_done``    item and its failing case
          dispatch slices, so in the column they take dispatch              stand in a box at the band's middle, found by      (``runs/layout_checks.rst``); the
          7's ``query_valid`` and ``active`` over 440 to 572 um;            name; the column reads holding through             worst paths of top-column-25 (push
          moved to the middle as they are, ``holding_seen``                 ``holding_late``, a second register; ``active``    bus to the dispatch registers and
          feeds ``push_wait`` and ``perform`` in the column,                gains no stage (change plan, section 7.2). The     the column to the push bus, each
          which enable the push gate at the middle: about 580 um            specification states that a waiting push is        with over 60 ps to spare); the
          and the lane select in one cycle.                                 performed one ``clk`` edge later.                  locked bench, whose STATUS cases
                                                                                                                               pass unchanged; each dispatch's
                                                                                                                               assertion that a push finds its
                                                                                                                               register empty.

   R28    The release bar dropped R19's covering check: a layout  low       The bar keeps the check that no hold buffer or     ``make check-hold-pins`` and its
          with hold at FF of +5 ps and a hold buffer on a                   delay cell drives a ``word_data`` or credit D      failing case ``test-hold-pins``
          ``word_data`` D pin would have been released.                     pin; +8 ps of hold stays an aim beside release     among the own checks of ``make
                                                                            1.0's +9.9 ps (change plan, section 7.4).          signoff``
                                                                                                                               (``runs/layout_checks.rst``).
   =====  ======================================================  ========  =================================================  ==================================

How the fixes were carried out (design plan, section 7.9, and the run record "Top
outline 2.52 to 1", section 8):

* R25: ``head_open`` enables the head gate; ``in_valid`` now reaches only
  ``head_valid``, ``in_ready``, ``head_open`` and the steering decode. The locked bench
  passes unchanged in both simulators, the four-state reset check passes with
  ``in_data`` unknown, and the new assertions hold in every bench run. No equivalence
  proof against the 1.0 module was made; the assertions stand in for it.
* R26: the drop on top-column-16 was 1.932% on VDD and 1.910% on VSS, within the
  top's 2.25%, and the fit of run 6 held within 0.42 mV on every lane; the measured
  worst lane is lane 7 on VDD.
* R27: 92 registers and gates stand at the band's middle. The push bus no longer
  leads the worst paths, and no pipeline register on it was needed.
* R28: the check returned with the column flow and passes on the final layout; it is
  seen to fail on a copy with a buffer ahead of one ``word_data`` register.

5 Release 1.2
=============

The change plan of release 1.2 (Kington-PEU release 1.2: ECO readiness and the scan
capture mode) was reviewed once by one reviewer who had the requirements, the plans
and the released design's documents, records and scripts. Its findings continue from
R28, and the sections named under Fix are those of the change plan.

.. table:: Release 1.2 review findings

   =====  ======================================================  ========  =================================================  ==================================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  ==================================
   R29    A capture mode as first planned fails sign-off. The     high      In capture both reset pins are clocked inputs,     Sign-off's timing groups and the
          shared constraints treat ``rst_n`` and ``reg_rst_n``              half a period each way from the mean arrival of    top's crossings check in the three
          as asynchronous (a bound of 943 ps and no hold check),            their own clock, with setup and hold into the      modes on the layouts of release
          and their crossing entry is functional only. With                 reset stages, the synchronizers and the register   1.1, and flat timing in the three
          ``scan_en`` at 0 and ``test_mode`` at 1 the reset                 front end. The bound and the hold false path       modes (flat-7; run record "Scan
          selects pass ``rst_n`` to the D pins of the 11 reset              stand in the functional and shift constraints      capture mode on the layouts of
          stages and ``reg_rst_n`` to the register front end, so            alone, and the reset's crossing entry stays        release 1.1"); the whole sign-off
          the crossings check fails in capture. Recovery and                functional. No recovery or removal check is        runs of release 1.2.
          removal checks would time nothing, since no register              claimed (change plan, section 4).
          has an asynchronous set or reset.
   R30    A spare flip-flop whose clock pin is tied leaves a      medium    The spare flip-flop's clock pin is connected to    lane-route-5: constraint reports
          register pin without a clock. The lane's place and                the clock of the registers around it before the    of every lane stage empty in both
          tree stages stop on any line of their constraint                  tree is built, so the tree builder takes it as a   modes; ``make check-spares``
          report, so the lane flow and CI would stop at the                 sink. Its D is tied low, and it has a name prefix  (flops on the tree) and its
          first spare.                                                      of its own (``spare_flop_``).                      failing case with a tied clock
   R31    A rule that detailed routing starts only at zero        medium    Zero overflow binds the route stage, at the end    The route stage's
          overflow cannot hold for the top's ECO rounds, which              of repair's incremental global route; the stage    ``overflow_repaired`` line and its
          route globally and in detail within one router                    stops before detailed routing otherwise. The ECO   stop on a copy with capacity
          command. On top-column-25 their incremental routes                rounds record the overflow that the router         removed; ``4_eco.rounds`` of the
          carried 4 to 5 tracks of overflow, and the rounds                 reports, and zero router markers after each kept   ECO stage (run route-overflow-1 and
          still took setup from +8.4 to +25.8 ps.                           round stay their bar (change plan, section 5).     the ECO rounds in
                                                                                                                               ``runs/wire_estimate.rst``).
   R32    A revision set in metal alone fails the locked bench.   low       A later revision is an ECO in the                  The later ECO's own sign-off run,
          The bench and three of its cases (``core_reset``,                 specification's sense: the revision parameter,     which this release does not make.
          ``registers``, ``stall``) read the ID as 0x5045_5501,             the model's and the bench's ID and the three       In this release the bench reads
          so moving one revision bit's wire to the other tie                cases change as a patch in ``eco/`` that make      0x5045_5501 from the ties, and
          fails the bench on the RTL and the gate-level runs on             applies to a copy, under the ECO's own sign-off    ``make check-revision`` with its
          the netlist.                                                      configuration (section 3).                         failing cases ``test-revision``
                                                                                                                               holds each bit on its tie.
   R33    The only flip-flop with set and reset in the            low       The spare flip-flop is DFFHQNx1, without set or    ``make check-spares`` (group
          restricted list would have both held asserted by                  reset, as the design's registers take their        contents) and its failing case of
          the group's one tie-low, and a group had no logic 1.              resets through D. Every group also holds a         a group short of a cell
          A fix that drives its reset would add the design's                tie-high, left free.
          only asynchronous reset, on a register on no chain.
   =====  ======================================================  ========  =================================================  ==================================

How the fixes were carried out:

* R32: the revision is wired from two ties (design plan, section 11), and a later
  revision is left to its own ECO. On the RTL of commit 40e462d, sign-off's function
  groups (lock, design, bench, coverage, mutants) passed: the locked bench in 16 of 16
  runs with the ID read as 0x5045_5501, coverage of 99.7% of lines and 99.3% of
  branches, and 29 of 30 mutants and 20 of 20 in control logic caught, the survivor
  being the listed mutant 25. Equivalence proved the synthesized netlist against the
  RTL and the placed netlist against the synthesized one, and ``make check-revision``
  passes on the placed top and fails on each of its five bad copies. The four-state
  reset check passes on the RTL and on both netlists, and scan shift on the placed
  netlist. No ECO of the revision has been made, so its sign-off run is still to come.

* R29: sign-off's timing groups passed at the lane in all three modes, and at the top
  every group but slack passed, crossings included. In capture, hold from ``rst_n``
  into the first stage of its synchronizer misses by 27.8 ps at SS and 24.3 ps at FF,
  and from ``reg_rst_n`` by 3.5 ps at FF, because the flow repaired hold against the
  functional constraints alone, where both pins have no hold check. The layouts of
  release 1.2 put a delay cell ahead of each of the four pins that the reset ports
  drive, and flat timing of the final layouts passes in capture with +10.2 ps of hold
  at FF (flat-8); top sign-off run 9 and lane sign-off run 6 time the three modes.

* R30: the spare flip-flop's clock pin is on the clock net of its nearest registers
  before the tree is built. Every constraint report of lane-route-6's stages is empty
  in the three modes, and ``make check-spares`` holds each spare flip-flop on a buffer
  of the tree, failing on a copy with a tied clock.

* R31: both route stages write ``overflow_repaired`` and stopped on a copy with its
  capacity removed. On the final layouts the incremental route after repair left no
  overflow at either level, and the top's two ECO rounds left no router marker, the
  router reporting 5 tracks of overflow carried into round 2 (run record "Layouts of
  release 1.2", section 3).

* R33: every group holds a DFFHQNx1 and a tie-high; ``make check-spares`` checks the
  contents of every group on both final layouts and fails on a group short of a cell.

6 Release 1.3
=============

The change plan of release 1.3 (Kington-PEU release 1.3: revision 0x02 by a metal-only
ECO) was reviewed by one reviewer with the requirements, the plans and the released
design's documents, netlists and scripts. Its cases were worked by reading, on the
netlists and by a simulation of the combine cone. The findings continue from R33, and
the sections named under Fix are those of the change plan.

.. table:: Release 1.3 review findings

   =====  ======================================================  ========  =================================================  ==================================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  ==================================
   R34    The revision 0x02 bench would read release 1.2's        high      The patched bench takes its case folder from a     The patched bench passing on the
          locked cases. Sign-off runs every bench run from the              plusarg that defaults to ``tests/cases``; the      patched RTL and failing on release
          project's root, and the bench opens                               revision 0x02 design descriptions pass             1.2's (``make test-bench-rev02``);
          ``tests/cases/NAME.vec``. The ID reads differ, and                ``build/rev02/source/tests/cases``, where every    ``make check-cases-rev02`` and its
          operation 3 runs with a constant prior of 1 in                    case file is generated by the patched model; a     failing case; revision 0x02
          ``patterns`` and in four other runs, so 88 expected               check of the two folders shows that only           sign-off runs 1 and 2 of both
          words mismatch. Sign-off from the copy's root would               operation 3 groups' expected words and the ID      levels, lock check included
          leave the lock check with nothing to compare.                     reads differ; sign-off runs from main's root       (``runs/eco_rev02.rst``).
                                                                            (section 4).
   R35    New directed cases cannot be new bench runs. Both       medium    The directed operation 3 cases join existing       The design and bench checks of
          design descriptions list twelve runs, sign-off's                  runs' case files through the case generator:       revision 0x02 sign-off runs 1 and
          most, so a thirteenth fails the design check in both              prior and result pairs and the bank switch in      2 of both levels, twelve bench
          configurations.                                                   ``likes``, the first group after a core reset in   runs each; coverage and mutants of
                                                                            ``core_reset``, a mid-traffic query in             those runs; the hand mutants of
                                                                            ``workload`` (section 4).                          operation 3 in ``make
                                                                                                                               test-bench-rev02``.
   R36    Every planned edit meets a dont_touch flag on the       medium    The ECO script clears the flag on the cell and     The ECO stage logs of lane-rev02-1
          spare gates, the tie nets and the revision ties, so               both nets of each edit, makes the edit and sets    and top-rev02-1; ``make
          the lane's first step and the top's first stop.                   the flag again; the spare map check reports the    check-spares-rev02``, which
                                                                            flag (section 5).                                  reports the flag, and its failing
                                                                                                                               case with a spare's flag cleared.
   R37    The drawn patch needs a prior-bit net that does not     low       The rule reads that only spare pins and the input  The gate tables of the revision
          exist, and the connection rule rejects every valid                pins of the loads that the patch takes over        0x02 ECO description; ``make
          patch, since any patch moves pins of cells that are               change nets, and the spare map lists those load    check-spares-rev02``; the combine
          not spares.                                                       pins (sections 1, 5 and 8).                        cell's slack before and after
                                                                                                                               (lane-rev02-1).
   =====  ======================================================  ========  =================================================  ==================================

How the fixes were carried out:

* R36: the procedure that moves a pin clears the flag on the cell and on the nets that
  the pin leaves and joins, and sets it again after the edit. After the lane's stage
  every spare gate and tie net still carries the flag, and so do the three new nets.
  The nets of synthesis that gained a spare input carried none before and carry none
  after.

* R37: the patch drawn from the netlist needs no prior-bit net. The combine bit is one
  AO21 whose B term is NOT result for operation 3, and turning that term into result
  for operation 3 alone gives the new operation (B XOR op3). It takes three spares of
  group 10 (NAND2, inverter, XOR2) and one gate delay, where the plan estimated six or
  seven cells and three or four gate delays. One load pin of a function cell moves
  (``remap4682/B``) in the lane and two at the top (the two ID bits' gate pins), and
  ``5_eco.patch`` lists them. The slack through the B pin fell from 416.4 to 368.5 ps
  at SS, and the lane's worst slack is unchanged (the revision 0x02 ECO description,
  section 5).


7 Revision 0x03
===============

The change of revision 0x03 (the refused push, the push across a core reset,
``in_ready`` at the edge at which ingress takes its reset, and ``scan_en`` timed in
capture) was reviewed by one reviewer with the requirements, the plans, the change's
description, the specification and the RTL, before the layout was signed off. Its
cases were worked by reading and arithmetic, by simulation of the RTL with the
reviewer's own bench cases, and with the open timer on a two-flop netlist. The
findings continue from R37.

.. table:: Revision 0x03 review findings

   =====  ======================================================  ========  =================================================  ==================================
   No.    Failing case                                            Severity  Fix                                                Covered by
   =====  ======================================================  ========  =================================================  ==================================
   R38    The mark of a request raised before a core reset        high      The mark follows ``port_seen``, the synchronized   ``core_reset_push_reg_reset`` in
          followed the front end's held request, which a reset              registered ``reg_req``, which no reset clears      ``handshake_reset``, failing on
          of the front end clears while the master holds                    (interface specification, section 10).             the register file before the fix;
          ``reg_req``. A push held across ``rst_n`` and then a                                                                 both whole sign-off runs.
          ``reg_rst_n`` pulse (after the core reset, with it, or
          before it) was passed on unmarked and pushed the reset
          staging registers.
   R39    With ``scan_en`` free in capture, its paths into the    high      In capture the crossing bounds start at the        Sign-off's timing of both levels
          top's other clock's flops fall under the 943 ps                   registers, so ``scan_en``'s budget against each    in the three modes, whole runs on
          crossing bound, which the 5,000 ps input delay breaks             clock is timed for setup into the other clock's    lane-rev03-3 and top-rev03-9; flat
          by about 4.1 ns.                                                  flops, and hold there stays cut with the           timing in capture.
                                                                            crossings' (capture constraints).
   R40    Refusal frees the register port, but software that      medium    The specification asks software to go on with      ``push_to_full_lane`` in
          polls one lane before it pushes another still hangs               other lanes' pushes while it waits to push again   ``handshake_reset``: lane 7's
          the block when that lane's codes wait behind another              to a lane (section 6.1).                           descriptor goes ahead of lane 3's
          lane's beat.                                                                                                         refused push.
   R41    The bench's run ``handshake_reset`` expected the old    medium    The phase 1 expectation is taken from section 10,  ``handshake_reset`` on the RTL and
          outcome of a push across a core reset and failed on               with either outcome inside its window.             the netlists in both whole sign-
          the repaired RTL.                                                                                                    off runs.
   R42    The flow repairs hold in functional mode alone, where   low       A delay cell between ``scan_en``'s port buffer     ``scan_en`` hold at FF on the
          ``scan_en`` is held at 0, so capture hold from                    and its tree at each level, put in by the route    final layouts: +30.3 and +27.7 ps
          ``scan_en`` was repaired nowhere.                                 stage.                                             at the top, +68.5 ps in the lane
                                                                                                                               (run record "Layouts of revision
                                                                                                                               0x03", section 2.5).
   R43    The bound for a push raised before ``rst_n`` fell had   low       One ``reg_clk`` period and three ``clk`` periods   ``core_reset_in_phase`` in
          no margin for the front end's clock-to-output delay               (five with ``test_mode`` at 1), section 10.        ``handshake_reset``, whose phase 1
          and the synchronizer's setup.                                                                                        walk checks each push against that
                                                                                                                               bound.
   R44    An acknowledge in flight when ``rst_n`` falls reaches   low       Section 10's rows are split by whether the core    ``core_reset_in_phase``, phase 1,
          ``reg_ack`` during the reset, and the write is lost,              performed the request.                             whose pushes raised 24 to 34 ns
          where section 10 said it waits and is performed after                                                                before the fall are acknowledged
          the reset.                                                                                                           during the reset.
   R45    The mark's registers have no reset, so a push held      low       Section 10 states that such a request may have     Reading only; no run covers it.
          before ``clk`` first runs may push nothing.                       either outcome and that ``reg_req`` stays low
                                                                            until the core has left its first reset.
   =====  ======================================================  ========  =================================================  ==================================

The reviewer found no fault in the reset edges of section 2 for both ``test_mode``
values, a core reset alone with a push raised 12.9 ns before it, the refused pushes
that the bench makes again in ``registers`` and ``short``, the refusal window (a push
at the first or second edge after the dispatch register empties refused, at the third
taken), STATUS against the read, several refused pushes to different lanes, the mark
with reads and non-push writes, with a two-cycle reset and with ``test_mode`` at 1,
and the new ``in_ready`` path from the west column in the three modes. The edges were
worked by simulation, the rest by reading and arithmetic.
