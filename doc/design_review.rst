.. ---------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their cover
.. ---------------------------------------------------------------

=======================
Plan review findings
=======================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review read the plan and the requirements
again and reported cases R14 to R18. Each finding below gives the failing case,
its severity, the fix or the reason for none, and the bench run or check that
covers it. Bench runs are named by their plusargs, as ``test=NAME``, and read the
generated case file of the same name.

2 Findings
==========

The findings of both reviews are listed below.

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
   R19    A codes message of the wrong length had no stated       low       The specification states the outcome (section      ``test=handshake_reset``
          outcome, so sign-off's control mutant 92, which                   4.1): beats past the length are dropped, and a
          differs only on a short message, survived.                        short message stops its lane until a core
                                                                            reset.
   =====  ======================================================  ========  =================================================  =========================

The first review found no fault in the outline, the lane height, the fakeram pin
access, the M7 crossing of the lower row, the IR split, the south edge pin count,
long egress back-pressure, mode changes or the four-state reset check. Those cases
were worked by reading and arithmetic only.
