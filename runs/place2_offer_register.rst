Offer register for the lane-change launch
=========================================

Run ``place2``: ``rs_ring`` synthesized and placed at commit aabdddb with the
flow settings of ``place1``, beside a rerun of the previous RTL.

Cause. Every ``lc_*_offer`` path missed its 110 ps launch budget by about
24 ps after placement: the input-register flop (52 ps), an inverter after its
only output QN (19 ps), the 2:1 offer mux (37 ps) and the port buffer (26 ps).

First try. Holding the slot inverted in the input register removed the
inverter, but the flop's QN then drove the offer, pass and eject muxes and
the scan input (6.7 fF). The flop slowed to 71.5 ps and the mux to 45.5 ps,
which gave 147.6 ps, worse than before. That change was dropped.

Fix. The offering direction's flit, re-decoded for its target lane, is
chosen ahead of the clock edge and held inverted in a 400-bit offer register
of its own, so each flop drives its pin directly. The ring input budget has
room for the extra mux: the offer register's inputs meet with 17 ps to spare
after placement.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst offer path
     - 134.4 ps (slack -24.4)
     - 113.6 ps (slack -3.6)
   * - late offer pins
     - 398 of 400
     - 9 of 400
   * - partition TNS
     - -6,290 ps
     - -12 ps
   * - flops
     - 3,193
     - 3,491
   * - SLVT share
     - 17.8%
     - 11.2%

Port behaviour is unchanged: a side-by-side simulation of the two partitions
compared every output in every cycle over 8 seeds of 60,000 cycles, and a
proof of every port, and of each offer bus from the first clock edge on,
passed. The remaining nine late pins are placement (the flop stands away
from its pin); they are left to the clock tree and repair stages. A trial
global route now shows ``rw_out_data[212]`` at -48 ps (an output flop, an
inverter and a long wire), which the back end has to repair. The partition's
14 scan chains now hold 249 to 250 flops each.
