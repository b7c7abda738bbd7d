First placement of both levels
==============================

Run ``place1``: ``make place-rs_ring place-azov_rs`` at 8 threads, partition
at commit 0a2af26 and top at 810c77f, through scan stitching and detailed
placement, with a global route for the congestion and M7 figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rs_ring``
     - ``azov_rs``
   * - outline
     - 213.84 x 51.84 um
     - 237.82 x 356.94 um, band 112.6 um
   * - setup WNS at SS, placed / global route
     - -24 / -30 ps
     - -10 / -2 ps
   * - SLVT share
     - 17.8%
     - 1.5%
   * - scan chains
     - 14 of 228 to 229 flops
     - 16: fabric 9 of up to 220, fill 6 of 171, register 1 of 40
   * - M7 use over ``u_ring2``
     - (routes to M6)
     - 51.4% (limit 78%)
   * - utilization
     - 37.0% (target 47%)
     - (band)

Partition height. At 47% the partition would be about 39 um tall. The global
route then failed, with 2,136 ring nets against 1,422 tracks past the 28 um
register files. At 44 um it routed congested, at -125 ps. A partition 167 um
wide would reach 47%, but the 2:3 outline would leave the top a band of about
44 um, roughly 87% full. The ring pins and the ring wires past the register
files set the height at 50.8 um, and the cells took about half the area of
the first estimate, so the partition stays at 37%. The miss is listed as
``floorplan_rs_ring_utilization`` in the pending list.

Register files. Turning them by 90 degrees gave 211 routing violations at
their pins, so they stand upright in a row along the far edge with their pins
toward channels of logic.

Lane-change launch. Every ``lc_*_offer`` path takes about 134 ps against its
110 ps launch budget, even with SLVT cells: flop 52 ps, inverter 19 ps, offer
mux 37 ps and port buffer 26 ps. The scan flop has only an inverted output,
so the RTL is changed to hold the complement of the slot in the input
registers and feed the mux without the inverter.

SLVT. With SLVT allowed, timing repair pushed its share to 31 to 40%, so
repair runs without it and only cells on paths within 20 ps of failing are
then swapped to SLVT.

Not run at this stage: clock tree, detailed routing and sign-off timing. The
slack above rests on ideal clocks and estimated wires, and the register files
have only a typical timing view.
