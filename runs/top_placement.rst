.. ---------------------------------------------------------------
.. top_placement.rst  Scan order and ingress control at the top
.. ---------------------------------------------------------------

===================================================
Top placement on the lane's views: scan and ingress
===================================================

top-place-1 was the first placement of the top with the routed lane's abstract and
timing views, so that paths into and out of the lanes were timed. It missed setup by
351 ps on 29 endpoints, with ideal clocks. Two causes stood behind all but a few.

::

   Endpoint                                          Required  Actual   Slack
   u_merge_slice3.slice_data[16]$_DFF_P_/SI          857.77   1209.30  -351.53
   u_ingress.in_ready$_DFF_P_/D                      889.52   1070.09  -180.57
   scan_out[7] (output)                              443.50    609.29  -165.79
   u_ingress.write_stream[4]$_DFF_P_/D               872.13   1037.30  -165.17
   u_dispatch7.query_first[14]$_DFF_P_/SI            857.69   1021.91  -164.22
   in_ready (output)                                 445.00    513.35   -68.35

Scan chain ends far from the scan ports
=======================================

The scan ports are on the west edge, and in functional mode they keep half a period
each way. Chain k began with the top flops nearest lane k, taken from the east, so
chain 3's first flop stood some 450 um from ``scan_in[3]``, and chain 7's last
element, lane 7's own chain, ended as far from ``scan_out[7]``.

The top's ``clk`` flops are now cut into eight horizontal stripes of equal count.
Chain k starts at the west end of its stripe, runs east along the stripe's lower half
to lane k's scan pins, takes in the lockup latch and the lane's four chains, goes on
to the stripe's east end and comes back west along the upper half. Every chain begins
and ends within a few um of the west edge, and the long runs to and from the lanes
are paths between registers, with a whole period.

Ingress control far from its pins
=================================

``in_valid``, ``in_ready`` and the beat's tags are the westmost ingress pins, at x of
10 to 16 um on the south edge. ``in_valid`` reaches ``in_ready`` and every lane's write
enables through logic, and placement stood those registers at x of about 230 um,
pulled east by the gearboxes that they serve. The ingress registers other than the
beat data are now held in a region 30 by 21.6 um at the west end of the band's middle,
above their pins. The beat data registers stay free, above their own pins.

.. table:: Top placement, before and after

   ================================  ============  ============
   Figure                            top-place-1   top-place-2
   ================================  ============  ============
   setup WNS at SS, ideal clocks     -351.5 ps     -22.3 ps
   setup TNS                         -4178.8 ps    -173.1 ps
   failing endpoints                 29            9
   worst scan port path              -351.5 ps     met
   worst ingress control path        -180.6 ps     met
   floorplan check                   PASS          PASS
   ================================  ============  ============

The nine endpoints left in top-place-2 were ingress beat data and gearbox data
registers within 22 ps, which the clock tree stage's repair closed. The lane's
insertion delay is not yet balanced at placement, since the top's clocks are ideal
there.
