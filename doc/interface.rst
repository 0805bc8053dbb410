.. ---------------------------------------------------------------
.. interface.rst  Kington-PEU port, message and register specification
.. ---------------------------------------------------------------

==========================================
Kington-PEU interface specification
==========================================

1 Design
========

Kington-PEU evaluates a column predicate or a SQL LIKE pattern on dictionary-coded
column data and writes one result bit per row into a row-group bitmap. Eight lanes
work side by side. Each lane takes one code per core cycle, looks the code up in
its dictionary of 512 values, compares the value against a stationary pattern of
up to 32 characters, reduces the comparison to one bit, and combines that bit with
a prior bitmap into the row group's bitmap. At 1.06 GHz the block evaluates
8.48 G values/s.

The block has two levels. The top ``peu`` holds ingress steering with one gearbox
per lane, query dispatch, the result merger and the register port. The partition
``peu_lane`` is placed eight times (``u_lane0`` to ``u_lane7``).

This document states what is seen at the ports and registers. Every rule that a
testbench needs is given here once. The Python reference model in ``model/``
implements it.

2 Clocks and resets
===================

The block has two clocks, which are asynchronous to each other.

.. table:: Clocks

   ============  ==========  ==================  =============================================
   Clock         func        shift and capture   Logic
   ============  ==========  ==================  =============================================
   ``clk``       943 ps      10 ns               everything except the register front end
   ``reg_clk``   10 ns       10 ns               register front end
   ============  ==========  ==================  =============================================

``rst_n`` resets the core domain and ``reg_rst_n`` the register front end. Both are
asynchronous, active low, and may be asserted at any time for at least two cycles of
their own clock. Each passes a two-flop synchronizer in its own domain and then acts
synchronously. The synchronized core reset reaches every unit and lane through one
registered stage.

The edges at which a reset is seen at the ports are listed below. Edges are counted
from the change of the reset input, which is made between two edges of the domain's
clock, and an edge is the one at which the port is sampled.

.. table:: Reset edges

   ================================================  ===============  ===============
   Event                                             ``test_mode`` 0  ``test_mode`` 1
   ================================================  ===============  ===============
   ``in_ready`` first sampled low after ``rst_n``    4                2
   falls, the edge at which ingress takes its reset
   ``out_valid`` first sampled low after ``rst_n``   5                3
   falls
   first edge at which the core works after          4                2
   ``rst_n`` rises
   ``reg_ack`` first sampled low after               4                2
   ``reg_rst_n`` falls
   first edge at which the front end works after     3                1
   ``reg_rst_n`` rises
   ================================================  ===============  ===============

A reset of one domain alone returns that domain to its reset state and leaves the
other running. After a core reset the core takes no register request for 63 core
cycles from the first edge at which it works, which covers an acknowledge still in
flight while ``reg_clk`` is no slower than 15 ns. Section 10 gives the outcome of
each reset on traffic in flight.

3 Ports
=======

3.1 Top level
-------------

The top-level ports are listed below. Every output comes from a register.

.. table:: Ports of ``peu``

   ===============  =====  =====  ===========  ==============================================
   Port             Dir    Bits   Clock        Function
   ===============  =====  =====  ===========  ==============================================
   ``clk``          in     1                   core clock
   ``rst_n``        in     1      async        core reset, active low
   ``in_valid``     in     1      ``clk``      ingress beat valid
   ``in_ready``     out    1      ``clk``      ingress can take a beat
   ``in_data``      in     256    ``clk``      beat payload
   ``in_lane``      in     3      ``clk``      target lane
   ``in_type``      in     2      ``clk``      message type (section 4)
   ``in_last``      in     1      ``clk``      last beat of a message
   ``out_valid``    out    1      ``clk``      egress word valid
   ``out_ready``    in     1      ``clk``      egress can take a word
   ``out_data``     out    64     ``clk``      64 rows of a bitmap
   ``out_lane``     out    3      ``clk``      lane of the word
   ``out_group``    out    16     ``clk``      group number of the word
   ``out_last``     out    1      ``clk``      last word of the group
   ``reg_clk``      in     1                   register-port clock
   ``reg_rst_n``    in     1      async        register-port reset, active low
   ``reg_req``      in     1      ``reg_clk``  four-phase request
   ``reg_ack``      out    1      ``reg_clk``  four-phase acknowledge
   ``reg_write``    in     1      ``reg_clk``  1 for a write, 0 for a read
   ``reg_addr``     in     16     ``reg_clk``  byte address, bits 1:0 ignored
   ``reg_wdata``    in     32     ``reg_clk``  write data
   ``reg_rdata``    out    32     ``reg_clk``  read data, valid while ``reg_ack`` is high
   ``test_mode``    in     1      static       0 in functional operation (section 10)
   ``scan_en``      in     1      ``clk``      scan shift enable
   ``scan_in``      in     9      ``clk``      scan chain inputs
   ``scan_out``     out    9      ``clk``      scan chain outputs
   ===============  =====  =====  ===========  ==============================================

Ingress and egress are valid/ready interfaces. A transfer takes place at a rising
edge of ``clk`` at which valid and ready are both high. While valid is high and
ready is low, the sender holds valid and the payload. ``in_ready`` and
``out_valid`` are low while the core is in reset.

The register port follows a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` once the access has been performed (with ``reg_rdata``
valid for a read), the master lowers ``reg_req``, and the block lowers ``reg_ack``.
The master holds its signals stable while ``reg_req`` is high, and raises
``reg_req`` again only after it has seen ``reg_ack`` low and has held ``reg_req``
low for at least one ``reg_clk`` cycle.

3.2 Lane partition
------------------

The lane's ports face the top's central band. Every lane input feeds a register
through little logic, and every lane output comes from a register.

.. table:: Ports of ``peu_lane``

   ======================  =====  =====  ===================================================
   Port                    Dir    Bits   Function
   ======================  =====  =====  ===================================================
   ``clk``                 in     1      core clock
   ``rst_n``               in     1      synchronous reset, active low
   ``word_valid``          in     1      word from the lane's gearbox
   ``word_ready``          out    2      per class: bit 0 stream, bit 1 prior
   ``word_data``           in     64     word payload
   ``word_type``           in     2      message type, as ``in_type``
   ``word_last``           in     1      last word of a message
   ``query_valid``         in     1      descriptor valid
   ``query_ready``         out    1      the lane's pending descriptor slot is empty
   ``query_width``         in     4      code width, 1 to 9
   ``query_slot``          in     5      program slot
   ``query_op``            in     2      combine operation
   ``query_prior_bank``    in     1      prior source is a bank
   ``query_prior_value``   in     1      constant prior bit
   ``query_rows``          in     14     rows per group minus 1
   ``query_groups``        in     16     groups minus 1
   ``query_first``         in     16     group number of the first group
   ``map_valid``           out    1      bitmap word valid
   ``map_ready``           in     1      merger can take a word
   ``map_data``            out    64     64 rows of a bitmap
   ``map_last``            out    1      last word of the group
   ``map_group``           out    16     group number of the word
   ``test_mode``           in     1      as at the top
   ``scan_en``             in     1      scan shift enable
   ``scan_in``             in     4      scan chain inputs
   ``scan_out``            out    4      scan chain outputs
   ======================  =====  =====  ===================================================

Words belong to one of two classes. The stream class holds codes, dictionary pages
and pattern programs, in message order. The prior class holds prior bitmaps. A
word transfers at an edge at which ``word_valid`` and ``word_ready`` of its class
are both high. The gearbox offers a stream word whenever it has one and
``word_ready[0]`` is high, and otherwise a prior word when ``word_ready[1]`` is
high. It may withdraw or replace a word that has not been taken, so a full prior
class never holds back the stream, and the other way round. ``query_*`` and
``map_*`` are ordinary valid/ready interfaces.

4 Ingress messages
==================

A message is a run of beats to one lane and of one type, ended by ``in_last``.
Beats of one lane and one class are taken in order. Messages to different lanes
may interleave beat by beat, and so may a lane's prior messages and its stream
messages. A lane's codes, dictionary pages and programs form its stream and keep
their order.

.. table:: Message types

   ===========  ===================  ====================================================
   ``in_type``  Message              Beats
   ===========  ===================  ====================================================
   0            codes                one row group's codes, bit-packed LSB first
   1            prior bitmap         the prior bitmap of one row group, 256 rows a beat
   2            dictionary page      a header beat, then one entry a beat
   3            pattern program      a header beat, then two program beats
   ===========  ===================  ====================================================

4.1 Codes
---------

A codes message carries the codes of one row group of R rows at width W (from the
lane's descriptor). Code r occupies message bits ``r*W`` to ``r*W+W-1``, where
message bit b is bit ``b mod 256`` of beat ``b div 256``. The message has exactly
ceil(R*W/256) beats. Bits after the last code are ignored. A code of W bits is a
dictionary index, zero-extended to 9 bits.

Every message has exactly the length given for its type in this section. A
message of another length is a protocol error. Its outcome is not specified,
except for a codes message, as follows.

A codes message longer than ceil(R*W/256) beats is taken whole. The lane
evaluates the group from its first ceil(R*W/256) beats, drops the rest, and
evaluates the next group from the next codes message as usual. A codes message
shorter than that stops its lane at the first row whose code is missing. The
lane then sends no egress word of that group or of any later group, stays busy
in STATUS, and counts no further group in GROUPS_DONE. Beats that follow for
the lane fill its queues, and then stop ingress for every lane, as in section 8.
Other lanes work on until then. A core reset recovers the lane. At the lane's
port the same holds in words, with ceil(R*W/64) words in place of the beats.

4.2 Prior bitmap
----------------

A prior message carries the prior bits of one row group. Row r is bit ``r mod 256``
of beat ``r div 256``, so beat k holds bitmap words 4k to 4k+3 in its bits 63:0 to
255:192. The message has exactly ceil(R/256) beats, and bits past row R-1 are
ignored. A lane's prior messages are matched in order to its groups whose
descriptor selects a bank prior. Such a group needs its prior message even when
its operation does not read the prior.

4.3 Dictionary page
-------------------

The header beat gives the first entry index in bits 8:0, and its other bits are
ignored. Each following beat is one entry, written to the next index, wrapping
from 511 to 0. An entry holds value byte b (0 to 30) in bits ``8b+7`` to ``8b`` and
the value's length in bits 252:248 (0 to 31). Bits 255:253 are ignored. A page
may hold any number of entries, none included.

4.4 Pattern program
-------------------

The header beat gives the program slot (0 to 31) in bits 4:0. The two following
beats hold program bits 255:0 and 511:256.

.. table:: Program fields

   ===========  ====================  =================================================
   Bits         Field                 Meaning
   ===========  ====================  =================================================
   255:0        characters            character j in bits ``8j+7`` to ``8j``
   287:256      wildcard mask         bit j set: character j matches any byte
   319:288      segment-end mask      bit j set: character j ends a segment
   320          prefix anchor         the first segment must start at offset 0
   321          suffix anchor         the last segment must end at the value's length
   322          negate                the result bit is inverted
   511:323      reserved              ignored
   ===========  ====================  =================================================

5 Evaluation
============

5.1 Segments
------------

The set bits of the segment-end mask, lowest first, are e0 < e1 < ... . Only the
first four count, and only at positions below ``PATTERN_CHARS`` (32 in this
build). Segment 0 holds characters 0 to e0, and segment k holds characters
e(k-1)+1 to ek. K is the number of segments (0 to 4). Characters after the last
segment end are not used.

5.2 Match rule
--------------

Let the value have bytes v[0..30] and length L. Segment k of n characters, starting
at character s, matches at offset o when every character j of the segment meets
byte ``v[o + j - s]`` with ``o + j - s < L`` and either equality or a wildcard.
Bytes at or past the length never match, wildcards included.

The value matches when all K segments are found in order.

* Segment 0 is taken at its earliest matching offset, which must be 0 with the
  prefix anchor.
* Segment k is taken at its earliest matching offset at or after the end of
  segment k-1.
* With the suffix anchor, the last segment must match at exactly the offset at which
  it ends at L. That offset must still be at or after the end of the previous
  segment (and 0 when K is 1 and the prefix anchor is set).
* With K = 0 every value matches, except that with both anchors set only a value of
  length 0 matches.

The greedy choice is exact for these patterns: taking each segment at its earliest
offset leaves the most room for the rest. The result bit is the match, inverted when
the negate bit is set.

5.3 Examples
------------

The examples below are part of the model's test cases.

.. table:: Match examples

   ===================  ============  ===========  ======
   LIKE pattern         Program       Value        Match
   ===================  ============  ===========  ======
   ``'%'``              K=0           ``''``       1
   ``''``               K=0, P, S     ``''``       1
   ``''``               K=0, P, S     ``'abc'``    0
   ``'abc'``            K=1, P, S     ``'abc'``    1
   ``'abc'``            K=1, P, S     ``'abcd'``   0
   ``'ab%'``            K=1, P        ``'abcd'``   1
   ``'%cd'``            K=1, S        ``'abcd'``   1
   ``'%b_d%'``          K=1           ``'abcd'``   1
   ``'a%c%d'``          K=3, P, S     ``'abcd'``   1
   ``'a%d%d'``          K=3, P, S     ``'abcd'``   0
   ``'%ab%ab'``         K=2, S        ``'abab'``   1
   ===================  ============  ===========  ======

In the table, P is the prefix anchor and S the suffix anchor, and an underscore is a
wildcard character.

5.4 Combine
-----------

The descriptor's operation combines the result bit with the prior bit of the same
row. Operation 0 writes the result bit, 1 writes prior AND result, and 2 writes
prior OR result. Operation 3 depends on the revision (section 12). The prior bit
comes from the group's prior message when the descriptor selects a bank prior, and
is the descriptor's constant otherwise.

6 Queries and registers
=======================

6.1 Descriptors
---------------

A descriptor sets how a lane evaluates a run of row groups. Descriptors are staged
in registers and pushed to a lane through the register port.

.. table:: Descriptor fields

   ===============  =====  ==============================================================
   Field            Bits   Meaning
   ===============  =====  ==============================================================
   width            4      code width W, 1 to 9 (0 is used as 1, 10 to 15 as 9)
   slot             5      program slot
   op               2      combine operation (section 5.4)
   prior bank       1      1: prior from a prior message, 0: constant
   prior value      1      the constant prior bit
   rows             14     R - 1, for R of 1 to 16,384 rows per group
   groups           16     group count minus 1
   first            16     group number of the first group
   ===============  =====  ==============================================================

Each lane holds an active descriptor and a pending one, and dispatch holds one more
that waits for the lane's pending slot. A push is acknowledged on the register port
once the core has performed it. A push to a lane whose three places are full is
refused: it is acknowledged, pushes nothing and sets the lane's refused bit in STATUS
(section 6.2), which stays set until a push to that lane is taken. A push performed at
or before the second ``clk`` edge after the lane's dispatch register empties is
refused as well. STATUS bit 8+n is set while the lane's three places are full, so
software pushes to lane n while that bit reads 0, or reads bit 16+n after the push
and pushes again once bit 8+n has fallen. A refused push leaves the staging registers
as they are. While software waits to push again to a lane, it must go on with its
pushes to other lanes, because the waiting lane's codes can stand at ingress behind a
beat of another lane that waits for its descriptor. The groups of a descriptor are numbered first,
first+1, and so on, modulo 65,536. A lane starts a group only when a descriptor
covers it. Until then it takes no codes of that group. A descriptor ends when the
lane takes its last group's last code.

A query keeps the program that its slot holds when the lane takes the query's first
code, which is the program of the last load to that slot ahead of the query's first
codes message in the lane's stream. A program written to that slot later serves
later queries only.

6.2 Register map
----------------

The register map is listed below. Addresses are byte addresses. Reads of other
addresses return 0, and writes to them are ignored. Every access is acknowledged.

.. table:: Registers

   ==================  ======  ======================================================
   Address             Access  Contents
   ==================  ======  ======================================================
   0x0000              RO      ID: bits 31:8 device code 0x50_4555, bits 7:0
                               revision (section 12)
   0x0004              RO      STATUS: bit n lane n is busy, bit 8+n dispatch holds
                               a descriptor for lane n (its three places are full),
                               bit 16+n the last push to lane n was refused
   0x0010 + 4n         RO      GROUPS_DONE n: groups of lane n whose last word has
                               left on egress, modulo 2^32
   0x0100 + 16n        RW      QUERY_CTRL n: bits 3:0 width, 8:4 slot, 10:9 op,
                               11 prior bank, 12 prior value
   0x0104 + 16n        RW      QUERY_ROWS n: bits 13:0 rows
   0x0108 + 16n        RW      QUERY_GROUPS n: bits 15:0 first, 31:16 groups
   0x010C + 16n        WO      QUERY_PUSH n: a write pushes the staged descriptor of
                               lane n; reads return 0
   ==================  ======  ======================================================

Each bit of the revision in bits 7:0 of ID is a wire from a tie-high or a tie-low
cell, so a later revision is set by a change of metal alone. The device code in
bits 31:8 does not change.

A lane is busy from the push of a descriptor until the last word of that
descriptor's last group has left on egress. STATUS and GROUPS_DONE follow an
egress word within three cycles. Unused bits read as 0. QUERY_CTRL reads back the width as written. All registers
are reset by the core reset. The dictionary, program and bank memories are not
cleared by a reset, and their contents after a reset are not specified, so a
source reloads what it uses.

7 Results
=========

Each egress word carries 64 rows of one lane's row group. Word k of a group holds
rows 64k to 64k+63, row 64k+i in bit i. ``out_last`` marks a group's last word.
The last word of a group whose length is not a multiple of 64 has its unused bits
at 0. A group of R rows gives ceil(R/64) words.

Within a lane, groups leave in group order and words in row order. Words of
different lanes may interleave in any order. When several lanes have words, the
merger serves them in turn, starting above the lane it served last. One lane alone
drains at one word every three cycles, and after back-pressure the up to three words
held ahead of its bank leave on consecutive cycles. Three or more lanes keep egress at
one word per cycle.

8 Ordering where requests meet
==============================

Several requests can meet on one lane resource. The outcome of each case is listed
below.

.. table:: Meeting cases

   =========================================  ===========================================================
   Case                                       Outcome
   =========================================  ===========================================================
   descriptor pushed during a group           The lane holds it as pending and starts it at the first
                                              group boundary after the active descriptor ends, with no
                                              lost cycle where the groups have at least 16 rows. Pushed
                                              after the group's codes have run out, the lane stalls until
                                              it arrives and loses no row.
   dictionary page after codes                The page is written after every earlier code has read the
                                              dictionary, so earlier rows see the old entries.
   codes after a dictionary page              Stream order holds: later codes wait until the page has
                                              been written, and see the new entries.
   program load after codes                   Written after every earlier code has been taken. A query
                                              already started keeps its program.
   program load before a query's first code   The query uses the new program, whether its descriptor
                                              was pushed before or after the load.
   prior message while its bank drains        Written once the bank's previous group has drained.
   prior message and codes of one group       Independent classes. The group starts only when its prior
                                              is in the bank.
   egress back-pressure                       Finished groups wait in their banks. A lane stalls when
                                              both banks are waiting.
   ingress back-pressure                      ``in_ready`` falls when the beat being steered finds its
                                              gearbox queue full, for every lane.
   register push to a full lane               The push is acknowledged and refused. Nothing is pushed,
                                              and STATUS bit 16+n stays set until a push to lane n is
                                              taken (section 6.1).
   =========================================  ===========================================================

A lane's prior message for group g (counting all the lane's groups from reset,
constant-prior groups included) must be
sent after the last codes beat of group g-2 and before the first codes beat of
group g. The bank that group g uses is freed by group g-2, and the group cannot
start without its prior, so any other order can fill the shared ingress queue
with beats that wait for beats behind them, and hang every lane.

9 Rate and stalls
=================

Each lane takes one code per cycle, so eight lanes give 8 values per cycle. The
rate holds when the source keeps this order.

* Each lane's codes beats are sent in proportion to its code width, about one beat
  every 256/W cycles, in bursts of at most two beats.
* The prior message of group g+1 is sent during the second half of group g, with its
  beats spread evenly over that half.
* Groups have at least 16 rows, and are no shorter than the drain of the bank
  that they reuse.
* A query's descriptor is pushed, and its program loaded, before its first group
  is due.

Otherwise the lane stalls and loses no row. A group waits for its descriptor, its
prior and its bank. A query's first code is taken at least 11 cycles after the
previous query's first code, so a query of fewer than 11 rows makes the next one
wait. A dictionary page or program costs the lane the drain of its pipeline front
end plus one cycle per word, and a program written to the slot of the next query
costs about 7 more cycles while that query's program is read again.

A lane takes a code in cycle 0 and holds its result bit in the bitmap word
register from cycle LAT = 9 on, for every code.

10 Resets in flight
===================

The outcome of each reset on requests in flight is listed below. The core performs a
request at the ``clk`` edge at which it takes the request's effect (the push, the
register write or the read data).

.. table:: Reset outcomes

   ==================================================  ====================================================
   Case                                                Outcome
   ==================================================  ====================================================
   ``rst_n`` before the core performed a request       The request waits without ``reg_ack`` and is performed
                                                       after the core leaves reset. A push that the master
                                                       raised at least one ``reg_clk`` period and three ``clk``
                                                       periods before ``rst_n`` fell is acknowledged after the
                                                       reset and pushes nothing. A push raised after ``rst_n``
                                                       fell is performed after the reset. In between, either
                                                       outcome can happen. With ``test_mode`` at 1 the first
                                                       bound is one ``reg_clk`` period and five ``clk`` periods.
   ``rst_n`` after the core performed a request        The request completes with the read data captured when
                                                       it was performed, and ``reg_ack`` may rise while the
                                                       core is in reset. If the reset clears the core's
                                                       acknowledge before the front end has captured it, the
                                                       request waits and is performed again after the reset,
                                                       except that a push then pushes nothing. A write's effect
                                                       is cleared with the rest of the core.
   ``rst_n`` during traffic                            Ingress, egress, queues, lanes and registers return to
                                                       reset. ``in_ready`` and ``out_valid`` are low in reset.
   ``reg_rst_n`` with no request                       ``reg_ack`` is low and the core sees no request.
   ``reg_rst_n`` while the master holds ``reg_req``    After the reset the front end passes the request on.
                                                       If the core has already performed it, the core answers
                                                       with the stored read data and does not perform it again.
   ``reg_rst_n`` after the master lowered ``reg_req``  The request is complete. The next one is served normally.
   ==================================================  ====================================================

The core tracks the port's ``reg_req`` through a synchronizer of its own. It keeps a
performed request's done flag and read data until it sees ``reg_req`` low, so a
request is performed exactly once across a reset of the register front end. The mark
that makes a push raised before a core reset push nothing also follows that
synchronizer, so a reset of the front end near a core reset does not undo it. A
request that the master holds before ``clk`` first runs may have either outcome, so
``reg_req`` must stay low until the core has left its first reset.

11 Test
=======

``test_mode`` is 0 in functional operation. When it is 1, the synchronized resets
follow ``rst_n`` and ``reg_rst_n`` directly, so a tester controls them. ``scan_en``
shifts the scan chains and opens every clock gate. A scan test holds ``test_mode`` at
1, shifts with ``scan_en`` at 1 and captures with ``scan_en`` at 0, with both clocks
at 10 ns. In capture the tester drives ``rst_n`` and ``reg_rst_n`` in step with
``clk`` and ``reg_clk``, changes ``scan_en`` in step with both clocks, and pulses one
clock at a time. Chains 0 to 7 each thread one
lane's four chains and part of the top's ``clk`` flops, and chain 8 holds the
``reg_clk`` flops. The scan chains are inserted by the layout flow.

12 Revisions
============

This repository builds revision 0x03. Revision 0x01 is release 1.2, and revision 0x02
(release 1.3) was made from it by a change of metal alone, differing only in combine
operation 3 and in the revision field of ID. Revision 0x03 keeps the function of
revision 0x02 and differs from it in the items listed below. Messages, latency, rate,
ports and the register addresses are the same in all three.

.. table:: Changes of revision 0x03

   ==========================================  ========================================
   Item                                        Section
   ==========================================  ========================================
   a push to a full lane is refused, where     6.1, 6.2, 8
   it waited for the lane
   a push raised before a core reset pushes    10
   nothing after the reset
   ``in_ready`` is low at the edge at which    2
   ingress takes its reset
   ==========================================  ========================================

The combine operations of the revisions are listed below, with P the prior bit and R
the result bit of a row.

.. table:: Combine operations by revision

   ==========  ================  ======================
   Operation   Revision 0x01     Revisions 0x02, 0x03
   ==========  ================  ======================
   0           R                 R
   1           P AND R           P AND R
   2           P OR R            P OR R
   3           R                 P AND NOT R
   ==========  ================  ======================

From revision 0x02 on, operation 3 combines a NOT LIKE with an earlier predicate's
bitmap in one pass, using the program of the LIKE itself. With a constant prior of 1
it writes NOT R, and with a constant prior of 0 it writes 0.

Software tells the revisions apart by reading ID, whose values are listed below.

.. table:: ID values

   ============  ===============  ============
   Revision      ID               Bits 7:0
   ============  ===============  ============
   0x01          0x5045_5501      0x01
   0x02          0x5045_5502      0x02
   0x03          0x5045_5503      0x03
   ============  ===============  ============

Bits 31:8 are the same in all. Software reads ID once after reset. It uses operation 3
as P AND NOT R only where bits 7:0 are 0x02 or above, and reads STATUS bits 23:16 only
where they are 0x03 or above. On revision 0x01 the bitmap of operation 3 is written by
operation 1 with a program whose negate bit is inverted, which takes a program slot of
its own. On revisions 0x01 and 0x02 a push to a full lane waits without ``reg_ack``
until the lane's dispatch register empties.
