.. ---------------------------------------------------------------
.. test_plan.rst  Reference model, vector cases and their cover
.. ---------------------------------------------------------------

===============================
Reference model and test cases
===============================

1 Model and cases
=================

The reference model in ``model/peu_model.py`` is a transaction-level model of
``peu``. It decodes every ingress message of every lane, keeps each lane's
dictionary, program slots, descriptors and group sequence, evaluates each value by
the LIKE rules of the interface specification, section 5, and gives the expected
egress words of each lane in order. It also answers register reads. STATUS and
GROUPS_DONE are given for a quiet block, so a case reads them only after its
traffic has drained.

The model also checks the source against the protocol while it runs. A message of
the wrong length, a prior message out of the order of the interface
specification, section 8, a value read from a dictionary entry or program slot that
was never loaded since the last core reset, or an ingress wait on a push that can
only complete after later ingress beats stops the generator with an error. A
memory keeps its content through a core reset, but the model treats it as unknown,
so every case reloads what it uses after a reset.

``tests/gen_cases.py`` drives the model and writes one vector file per case into
``tests/cases/``. Seeds are fixed, so the files are reproducible, and the first
line of each file says that it is generated. The commands are listed below.

.. table:: Commands

   ==========================================  =================================================
   Command                                     Action
   ==========================================  =================================================
   ``python3 tests/gen_cases.py``              writes every case file and prints its size
   ``python3 model/peu_model.py FILE...``      checks files against the model, line by line
   ``python3 tests/test_model.py``             model unit tests, and the case files against the
                                               model and the generator
   ==========================================  =================================================

2 Reading of the vector format
==============================

The cases rely on the following reading of the vector format, which the bench
implements.

* The lines of a file are in the order in which the two threads are meant to act.
  The model reads them in that order.
* T and S counts run from the start of the file. No case uses T or S after an X
  line, so a count restarted at a reset would give the same result.
* X is a barrier for both threads. Each thread completes its lines before the X and
  starts the lines after it once the reset has ended. Every case waits with T for
  the register thread before an X.
* An X of domain ``reg`` leaves egress alone. No case has an egress word due across
  such a reset, so the case passes whether or not the checker starts a new epoch
  there.
* STATUS and GROUPS_DONE are read only at quiet points. The ingress thread idles
  with G and then sends one marker beat (a one-entry dictionary page), and the
  register thread waits for that beat with S before it reads.

3 Cases
=======

The cases are listed below, with the run length that the bench prints as
``FIGURE cycles`` in Verilator.

.. table:: Cases

   ===============  ======  =========  ===========================================================
   Case             Lines   Cycles     Content
   ===============  ======  =========  ===========================================================
   ``workload``     14,244  35,600     eight lanes, four groups of 7,950 rows, rate order
   ``likes``        958     6,300      widths 1 to 9, LIKE rules, operations, prior sources
   ``patterns``     5,608   24,400     44 programs per lane, every comparator deciding both ways
   ``loads``        344     3,400      pages and programs against codes in stream order
   ``descriptors``  594     9,600      descriptor timing, full queue, wrapping group numbers
   ``short``        3,772   22,800     tail group after long groups, 1- and 8-row groups
   ``stall``        769     5,500      send orders that break the rate order
   ``counters``     4,971   9,900      over 256 groups per lane, GROUPS_DONE past 255
   ``core_reset``   1,254   7,200      core reset in mid-traffic, then reload and new traffic
   ``reg_reset``    143     2,200      register-port reset between accesses, codes waiting
   ``registers``    373     9,500      register map, address decode, quiet-point reads
   ===============  ======  =========  ===========================================================

The workload sends the codes of each lane in pairs of beats, half a beat time
ahead of need, and the prior of group g+1 in the second half of group g. Its F
lines give the rows per group and the window, groups 1 and 2 of every lane. The
bench measures each lane from the egress of the last word of group 0 to that of
group 2, and adds the lanes' rates. Without a bubble the figure
``values_per_kcycle`` is 8,000, and the limit of 8.48 G values/s at 943 ps needs
at least 7,997. The case keeps the source order under which the rate holds, so
the bench fails a lane that takes more cycles than values in its window. One
lost cycle in one lane lowers the figure to 7,999.5. Groups of 7,950 rows end
their last codes beat in padding words at every code width, and their last
bitmap word in unused bits.

Each lane holds its own comparator array and its own count of end marks, so
``patterns`` gives every lane a suite of its own, 44 queries pushed to the
lane's one slot, each with its program loaded just ahead of its codes.
``tests/pattern_cover.py`` chooses the programs and values in two steps.

* The count of end marks below each character is formed by a prefix tree of
  joins over aligned blocks of 2, 4, 8 and 16 characters. The cover models each
  term of each join held at 0 or at 1, and picks the end marks of each program
  from about 550 candidates so that the lane's programs change the derived
  segments under as many of these faults as the candidates reach (about 3,510 of
  3,730 in each lane). Of the programs, 31 have their last segment end at
  characters 0 to 30, 12 more may end anywhere, and one has no segments. For
  each count of segments, the program with the earliest last end takes the
  suffix anchor, so that the anchor meets the most diagonals.
* It evaluates each program along the diagonals as the array and the segment
  search do, and lists the faults that would change one value's result: the
  equality of a character and a byte held at 0 or at 1, a segment held found or
  not found on a diagonal, and an anchor not applied on a diagonal. Only a last
  segment that ends at character j reaches value byte 30 on diagonal 30-j, which
  is why the last segments take every end. Each program gets a match and a near
  miss, and further values are chosen from constructed matches, near misses and
  misplaced segments until the faults that the lane's programs reach are
  decided, all 992 of the comparators included. A lane takes 290 to 360 values,
  and at most 9 of its 1,359 to 1,371 reachable faults stay open.

The cover of each lane is stated in the case file. A changed split into
segments shows only in values that the split decides, so the figure for the
join faults is an upper bound of what the values catch.

``counters`` pushes two descriptors to every lane, of 150 to 178 and 120 to 141
groups of 1 to 3 rows, so each lane holds more than 256 undelivered groups and
its GROUPS_DONE passes 255. STATUS and GROUPS_DONE are read at a quiet point
after each descriptor.

The run ``test=handshake_reset`` is driven by the bench without a case file. It
resets the core in each phase of a register access and in mid-traffic, and the
register port in mid-traffic. A push raised at least one ``reg_clk`` period and
three ``clk`` periods before ``rst_n`` falls must push nothing, one raised after the
fall must be performed with the reset staging values, and in between the outcome
that STATUS shows must be the one that the next probe query finds. A probe query
after each reset shows any descriptor that software did not push after it as a
word that no group expects. ``core_reset_full_push`` resets the core for 2 to 7
cycles while a fourth push to a full lane is open, and
``core_reset_push_reg_reset`` pulses ``reg_rst_n`` before, during and after a core
reset while the master holds a push. ``core_reset_in_ingress`` resets the core eight
times while ingress takes a beat nearly every cycle.

The run then checks every edge of the reset table of the interface specification,
section 2, with ``test_mode`` at 0 and at 1: ``in_ready`` and ``out_valid`` first
sampled low, the core's first working edge, ``reg_ack`` first sampled low and the
front end's first working edge (4, 5, 4, 4 and 3, and 2, 3, 2, 2 and 1 with
``test_mode`` at 1). A port assertion in every run fails when ``in_ready`` is
sampled high at or after the edge at which ingress takes its reset. A word held at
egress shows ``out_valid`` falling, and a read held through ``reg_rst_n`` shows
``reg_ack``.

``push_to_full_lane`` fills lane 3's three places, then sends lane 7's codes for
three groups ahead of lane 7's descriptor, so that ``in_ready`` stays low with lane
3's codes behind them. The fourth push to lane 3 must be acknowledged and refused
(STATUS 0x00080808), lane 7's descriptor is pushed next, and lane 3's push is made
again once STATUS bit 11 falls, after which bit 19 must clear. Every group of both
lanes is checked. For the case files the bench's register master makes a refused push
again once bit 8+n reads 0, and their order never holds another lane's descriptor
behind it.

On release 1.2's register file and ingress each of these checks fails: the
assertion at 45 of 48 core resets, the edges with ``in_ready`` low at 5 and 3, the
pushes across a reset with a lane left busy and a word of group 0, and the push to
the full lane with no acknowledge in 400 ``reg_clk`` cycles and the watchdog. The
run takes 47,995 cycles.

The same run ends with codes messages of the wrong length on lane 0, whose
outcome the interface specification gives in section 4.1. The bench predicts
these groups itself, because the model rejects such a message. A query of
three 150-row groups of 3-bit codes gets one extra beat in its first message,
two extra beats 400 cycles late in its second, after that group has ended, and
none in its third, and all three groups must come out as usual. A query of two
300-row groups of 1-bit codes then gets a first message of one beat instead of
two, followed by the second group's codes. Neither group has expected words,
so any word of them fails the run. While lane 0 is stopped, a group on lane 1
must complete, and 2,000 cycles later lane 0 must still be busy in STATUS, its
GROUPS_DONE unchanged and ``in_ready`` high. After a core reset a fresh query on
lane 0 must be evaluated and counted.

4 Findings and cover
====================

Each finding of the plan reviews is covered as listed below.

.. table:: Cover of the review findings

   =====  ========================  ==========================================================
   No.    Case                      What the case does
   =====  ========================  ==========================================================
   R1     ``workload``              9-bit lanes with bank priors, the next group's prior sent
                                    during the current group, rate measured over two groups,
                                    and a lost cycle in any lane fails the run
   R2     ``workload``, ``stall``   1-bit and 9-bit lanes in the rate order; a 1-bit lane in
                                    round robin with 9-bit lanes, and one whole 36-beat message
                                    ahead of the other lanes, with no lost or reordered row
   R3     ``loads``                 a descriptor pushed to an idle lane before a program load
                                    to its slot (lane 3); a program load followed by the push
                                    (lane 4); loads to the slots of the pending query and of
                                    the query in dispatch as the active query ends, so one
                                    meets the shadow and one the shadow fill (lane 5)
          ``patterns``              in every lane, 44 programs loaded to the slot of a query
                                    that is already pending
   R4     ``likes``, ``patterns``   three queries per lane back to back, each with its own
                                    width, program, operation and prior source; 44 queries
                                    per lane, each with its own segments, anchors and negate
   R5     ``descriptors``           codes before any descriptor (lane 0); pushes around the
                                    ends of groups of four widths (lanes 1 to 4); a full queue
                                    and a push that waits (lane 6)
   R6     ``loads``                 a page rewriting entries 0 and 1 right after a 1-bit group
                                    that reads them, with the next group after it (lane 0)
   R7     model tests, ``likes``,   a segment at offset 30, each diagonal for several segment
          ``patterns``              starts, 31 wildcards, 32 literals; every comparator of the
                                    triangle deciding a result both ways in every lane
   R8     model tests, ``likes``    LIKE '' against lengths 0 and 3, '%' against length 0
   R9     ``short``                 1,000-row tails after 16,384-row groups in all lanes, then
                                    groups that wait for the drain of bank A, groups of 1 and
                                    8 rows and queries of 3, 5 and 11 rows
   R10    ``test=handshake_reset``  driven by the bench in each handshake phase;
                                    ``core_reset`` adds traffic and accesses after the reset;
                                    the edges at which each reset acts, with ``test_mode`` at
                                    0 and at 1
   R11    ``workload``              the figure against the limit, exactly 8,000 without a
                                    bubble
   R12    none                      synthesis cell counts, not a bench case
   R13    ``descriptors``           1-row groups with the next descriptors already queued
                                    (lane 5)
   R14    ``loads``                 codes after a page ending at entry 511 with the descriptor
                                    already queued (lane 1) and pushed after the load (lane 2)
   R15    ``stall``                 16-row groups of 9-bit codes, prior 0, codes 0, prior 1,
                                    codes 1 and prior 2 sent before the descriptor (lane 3)
   R16    excluded                  a codes-first order breaks the prior rule of the
                                    interface specification, section 8, and the model
                                    rejects it
   R17    ``reg_reset``,            the outcome is one push; the bench drives the handshake
          ``test=handshake_reset``  phases
   R18    ``loads``                 a program write between groups 1 and 2 of a running query
                                    on slot 5, which keeps the old program, and the next query
                                    on that slot, which takes the new one (lane 6); the idle
                                    lane with the descriptor before the program (lane 3)
   R24    ``test=handshake_reset``  codes messages with extra beats, in time and late, and one
                                    beat short, then a core reset (lanes 0 and 1)
   =====  ========================  ==========================================================

5 Buffer depths the cases assume
================================

Two cases hold only if the design buffers as much as the specification's source
order implies.

* The workload sends pairs of codes beats while the lane still works on the
  previous beat, so the gearbox and the lane together hold three codes beats per
  lane. With two, a simulation of the send order alone falls short of 8,000
  values per kilocycle.
* In ``stall``, the register thread pushes the lane 3 descriptor after prior 2 has
  been accepted. The gearbox and the lane must hold two prior beats of a lane that
  has no descriptor yet, while the third waits in the ingress register.

6 Model tests
=============

The unit tests check every example of the interface specification, section 5.3,
the rules for no segments, bytes past the length, the suffix anchor, wildcards,
negate, the four-segment limit, reserved bits and a narrower ``PATTERN_CHARS``. A
brute-force check compares the model with an independent regular-expression
matcher on 20,000 random LIKE patterns and 20,000 random programs. The same check
finds disagreements with a matcher that takes a suffix-anchored segment at its
earliest offset, which shows that it can fail. The block tests cover message
decoding, combine operations, stream order of loads and codes, the program kept
at a query's first code, register reads and protocol errors. The case files are
checked against the model and against a fresh run of the generator, and the check
is shown to fail on a file with one changed expectation.

The cover of ``patterns`` is tested as well. Its diagonal evaluation agrees
with the model on 5,000 random programs, and the faults it lists for a value
agree on 50 random programs with a brute-force search that applies each fault
in turn. A cover that ignores the prefix anchor fails that comparison, and the
value choice for four LIKE patterns decides every fault that the patterns can
reach. The count of end marks agrees with a plain count, and the
join faults listed for four end masks agree with a recount of the whole tree for
each fault. A list that takes every changed count as a changed split fails that
comparison.

7 Scan shift and reset checks
=============================

Two short simulations of the project's own cover what the sign-off command does
not: a flush of every scan chain, and known control outputs after reset. Both run
in the four-state simulator with at most two threads. The targets are listed
below, with the run times seen on the current netlists.

.. table:: Scan and reset targets

   ======================  =====================================================  =======
   Target                  Runs                                                   Time
   ======================  =====================================================  =======
   ``scan-sim-lane``       flush of the lane's final netlist                      3 s
   ``scan-sim-top``        flush of the top's final netlist with eight lanes      9 s
   ``scan-sim-test``       trace and flush of two broken lane copies, must fail   9 s
   ``reset-sim-rtl``       reset from X, RTL of ``peu``                           1 s
   ``reset-sim-gates``     reset from X, final netlists of ``peu`` and the lanes  3 s
   ``reset-sim-test``      RTL copy without ``head_valid``'s reset, must fail     1 s
   ======================  =====================================================  =======

``scan-sim`` runs both levels and ``reset-sim`` both reset runs. The reset runs hold
every input but the resets at 0, except ``in_data``, which stays unknown throughout,
as a source may leave it while ``in_valid`` is low. Since release 1.1 the ingress head
loads at every edge where ``in_ready`` is high, so the run also shows that an unknown
beat held in an idle head reaches no control output. That no beat field is used
without ``head_valid`` is asserted in the RTL and checked in every bench run.

7.1 Scan shift
--------------

``scripts/scan_trace.py`` follows each ``scan_out`` bit back through buffers,
inverters, assigns, scan flops, lockup latches and, at the top, the lane
instances, whose chains count with the length and parity of the lane's own trace.
A chain fails if it meets any other cell, an undriven net, a loop or a
``scan_in`` bit other than its own, if a scan flop lies on no chain, or if the
order differs from the chain file that the flow's stitching wrote. The lengths
and parities go into a table that the bench includes.

The bench holds ``scan_en`` and ``test_mode`` at 1 and every other input at 0,
and shifts a pseudo-random bit stream of its own into each chain at once, for the
longest chain plus 64 cycles. From each chain's length on, every ``scan_out`` bit
must equal the bit sent that many cycles earlier, inverted if the chain inverts an
odd number of times. An unknown bit is a difference, so every output must be
known once its chain has flushed. A run passes only on exit 0 with ``SCAN PASS``
as its last line; the run is stopped after 20 minutes.

The netlists run from X with run-time copies of the kit's cell models, made under
the build folder for all three thresholds, and with the macros' simulation models.
Clock gates pass the clock because their test enable is ``scan_en``, which the
flush therefore tests as well. The copies give flop and latch outputs 10 ps of
delay, so that a leaf clock that passes more zero-delay buffers than the scan
input cannot make a flop take its neighbour's new value. The lane also passes
without that delay.

.. table:: Chains seen

   =====  ========  ======  =========  ======================================  =======
   Level  Chains    Length  Top flops  Content                                 Inverts
   =====  ========  ======  =========  ======================================  =======
   lane   0 to 2    891                scan flops                              odd
   lane   3         889                scan flops                              odd
   top    0 to 3,   4,761   1,199      lockup latch ahead of one lane's four   odd
          5 to 7                       chains, 3,562 lane flops
   top    4         4,754   1,192      as the other lane chains                even
   top    8         86      86         ``reg_clk`` flops                       even
   =====  ========  ======  =========  ======================================  =======

The lane's 3,562 flops and the top's 38,167, lanes included, are all on chains,
and every bit compared after the flush agrees. ``scan-sim-test`` breaks two
copies of the lane. In the first, the scan input of flop 400 of chain 2 is left
open: the trace stops at that pin and the flush sees ``scan_out[2]`` unknown. In
the second, the first flops of chains 0 and 1 take each other's scan input, which
keeps every length and parity: the trace finds chain 0 starting at ``scan_in[1]``,
and the flush, run with the good lane's table, sees wrong bits on both chains. The
target fails unless the trace and the flush both fail on each copy.

7.2 Reset from X
----------------

The bench runs ``clk`` at 943 ps and ``reg_clk`` at 10 ns, holds ``rst_n`` low for
12 core cycles and ``reg_rst_n`` for 4 register cycles from time 0, with
``test_mode``, ``scan_en`` and every other input at 0, and runs 400 core cycles
after the core reset ends. From the fourth edge of each clock after its reset
falls, the edge from which the interface specification, section 2, has the ports
quiet, ``in_ready`` and ``out_valid`` are checked after every ``clk`` edge and
``reg_ack`` after every ``reg_clk`` edge, through the reset and after it.
``out_last`` is checked whenever ``out_valid`` is 1, and ``scan_out`` in the RTL,
where it is tied to 0; in the netlist it is the last flop of a chain and is defined
in shift only. Any unknown sample fails the run.

``out_data``, ``out_lane``, ``out_group``, ``out_last`` and ``reg_rdata`` are
registers without reset and are qualified by ``out_valid`` and ``reg_ack``. They
may stay unknown until their first valid word, and the run says whether they were
known at its end. In both runs they stayed unknown, and no control output was
unknown from the fourth edge on.

``reset-sim-test`` copies ``rtl/peu_ingress.sv`` under the build folder without
the reset of the head's valid register, ``head_valid``, and runs the RTL check on it.
``in_ready`` is then unknown after the reset ends, and the target fails unless the
check does. A copy without the reset of ``in_ready``'s own register is not a failing
case of this check. The synchronized reset ahead of ingress's stage clears
``in_ready``'s next value, and while the stage's output is still unknown at power-on
the simulator takes the branch that loads that cleared value, so ``in_ready`` reads 0
through the reset. The check cannot see that fault, which the netlist would show as a
register holding its power-up value.

8 Mutants, coverage and their gaps
==================================

Sign-off's mutant and coverage checks run on every bench run together, at both
levels, in the whole sign-off runs and in CI's function steps. In the top's runs 3
and 4 the benches caught 29 of 30 mutants and 20 of 20 in control logic. In the
lane's run 2 they caught 30 of 30 and 19 of 20. Since the codes messages of the
wrong length joined ``test=handshake_reset``, the lane's function checks (lock,
design, bench, coverage and mutants) catch 30 of 30 and 20 of 20, with every
bench run passing. One survivor stands at the top, with no better test for the
reason below, and the lane's former survivor is caught as described after it.

* Top, mutant 25: ``u_lane2.u_unpack.code_set`` inverted (``rtl/peu_unpack.sv``,
  the register ``code_set <= query_set``). This bit is the only source of the row's
  set index, which follows the row down the pipeline (``row_set`` in
  ``rtl/peu_lane.sv``) and picks both the pattern-register set that the query's first
  row loads and the set that every later stage of its rows reads. Inverted at its
  source, it swaps the two sets for every query, loading and reading alike. The two
  sets are the same registers with the same clock-gate logic and no reset, so no
  output differs under any input: the mutant is equivalent. Sign-off's proof of
  equivalence did not end at the top's size, so it counts as a survivor. The
  assertion on the set index in ``rtl/peu_lane.sv`` compares it against
  ``query_set`` and would fire, but the mutants are drawn from the RTL without its
  assertions.
* Lane, control mutant 92: ``!message_done`` stuck at 1 in
  ``head_codes && !drop_old && !message_done`` (``pull_word`` in
  ``rtl/peu_unpack.sv``). ``message_done`` is 1 once the codes message's last word is
  taken. With it stuck, the unpacker takes a further word for the same group
  whenever the group still needs one, which happens only when the message is
  shorter than ceil(R*W/64) words. The mutant survived the lane's run 2 while the
  interface specification left the outcome of such a message open. Its section
  4.1 now states that a short message stops the lane in that group until a core
  reset, and ``test=handshake_reset`` sends one, followed by the next group's
  codes. The mutant completes the short group with the next group's words and
  sends words of both, which the bench reports as extra words of groups 0x6100
  and 0x6101, so that run catches it. The mutants report lists it as follows.

  .. code-block:: text

     92,control,caught,test=handshake_reset,"rtl/peu_unpack.sv:124: '!message_done' stuck at 1 in 'head_codes && !drop_old && !message_done', in the logic of u_unpack.pull_word"

Coverage of lines and branches is 99.7% and 99.3% at the top and 99.5% and 99.0% in
the lane, with no exclusion. Two lines and two branches are not reached:

* the ``default`` arm of the bank-state case in ``rtl/peu_combine.sv``, for a state
  code that no input sequence reaches;
* the arm of the lane's own query-width clamp in ``rtl/peu_query.sv`` that maps a
  width of 0 to 1. The ``descriptors`` run writes widths 0 and 15 (lane 7), but the
  top's dispatch (``rtl/peu_dispatch.sv``) clamps the width before the lane's port,
  so within ``peu`` the lane sees widths 1 to 9 alone. Both levels' coverage comes
  from the top's bench, so the lane's clamp is reached by no run. It stays as the
  lane's guard on its own port.

In top sign-off run 10 and lane sign-off run 7 on revision 0x03 the benches catch 29 of
30 and 20 of 20 at the top, with mutant 25 the only survivor, and 30 of 30 and 20 of 20
in the lane. Sign-off's draw held one mutant of the new register-file logic
(``reset_seen`` stuck at 1), which ``test=handshake_reset`` catches, and none of the
refused bit, the push's full test or the reset ahead of ingress. Twelve single-line
hand mutants of that logic were run on the bench in scratch copies, among them the
terms of the mark of a request raised before a core reset, its history and
``reset_seen`` stuck at 0 or 1, the mark taking ``request_seen`` in place of
``port_seen``, the refused bit's lost reset, ``push_full`` stuck at 0, and each
``reset_ahead_n`` term of ingress dropped. All twelve are caught, the two on the
credit flags only by ``core_reset_in_ingress``. One survives: the refused
bit written on a marked push. After a core reset ``holding_late`` is 0, so the write
stores the same 0, and no test can see it. The hand mutants are not a committed
check.
