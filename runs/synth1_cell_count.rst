First synthesis and the lane-change path count
==============================================

Run ``synth1``: both levels synthesized at the slow corner with
``LC_PATHS`` = 4, RTL at commit f1038e6 (``make synth cells``). The partition
counts once and is placed four times. Port buffers are the ones the layout
adds at every switching port.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - port buffers
     - total
     - SLVT share
   * - ``rs_ring``
     - 11,175
     - 3,193
     - 2,904
     - 14,079
     - 22.5%
   * - ``azov_rs`` (own cells)
     - 10,766
     - 3,040
     - 8,481
     - 19,247
     - 0.6%

The stop comes to 4 x 14,079 + 19,247 = 75,563 cells and 35 SRAMs, against
the planned 97,000. The largest units are the data ejection queue (2,200
cells), each data slot pipe (1,650), the four SEC-DED decoders (1,255
together), the top's data crossbar (2,597) and data merge (1,660).

The same RTL at the other accepted path counts gave about 76,100 cells at
``LC_PATHS`` = 2 and 77,900 at 3, because fewer paths add a path allocation
in front of the crossbar rather than removing it. At 2 the top also missed
the clock by about 227 ps on the grant and take path. No setting comes near
97,000, so we keep 4 paths, which is also the fastest, and correct the planned
size to about 76,000 cells. Nothing was padded or cut to reach a size. The
count is redone after the clock tree and routing, which add buffers.

Worst paths in the estimate (``rs_ring``): the offer flops to
``lc_data_offer`` at -17 ps (an inverter after the flop and a 2:1 mux), and
the ring header bits to the ejection queue's room flags at -4 ps. The top met
its share of the lane-change cycle with 5 ps to spare.
