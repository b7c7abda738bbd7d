Crosstalk bound (``xt1``)
=========================

Sign-off times the stop without crosstalk, and release 1.1 took out the
repeaters that repair had put on every net into or over the partitions
(``rp1``). The top's long buses now run 200 to 290 um on M7 over the
partitions, and the partition's ring wires run at high track use past the
register files. Run ``xt1`` bounds what coupling can do to the paths with
the least margin, on the layouts of ``rel6`` (partition DEF ``caafa300...``,
top ``fb0420a0...``, and the ECO revision's top of the same run).

How the bound is taken
----------------------

``make crosstalk-LEVEL`` (``flow/crosstalk.mk``, ``scripts/crosstalk.tcl``)
reads the routed DEF in OpenROAD and extracts it with the kit's rules,
keeping every coupling of 0.01 fF or more apart. The 200 worst setup paths
at the slow corner and the 200 worst hold paths at the fast corner of the
functional mode are found on the nominal reading, one for each endpoint. The
data nets of those paths (launching clock aside) are then read again from a
copy of the SPEF with their couplings doubled for setup and removed for
hold, and each path is timed again through the same pins. A path whose
bounded slack is below zero fails the level. Each net's coupling share is
its coupling over its wire capacitance, pins left out.

The nominal reading matches sign-off's. The partition's worst setup is
+5.41 ps against sign-off's +5.49 ps, and its hold +2.3 ps in both. We found
two things on the way. The timer's own coupling factor took no effect above 1
(a net with 4.7 fF of coupling kept 6.35 fF at a factor of 2), so the script
scales the couplings in the file. And the router's own timer read the
partition's worst setup at -3.5 ps, so the bound runs in OpenROAD
(the tools notes, section Steps).

The probe (``make crosstalk-probe``) raises the coupling of the largest
coupled net on the partition's 200th setup path fifty times and must see
that net's path fail. The net (``net2546``, 3.5 of its 8.8 fF coupled)
passes the real bound at +4.1 ps.

::

   crosstalk probe: coupling of net2546 times 50, reports in build/crosstalk/probe
   FAIL  setup at the slow corner, coupling x2.0 on 200 paths: worst -633.1 ps (nominal -306.6 ps) at u_data_west.slot_out[290]$_SDFF_PP0_/D, largest change 326.5 ps, 23 paths below zero
   crosstalk probe: the raised net net2546 failed the bound, as it must

Results
-------

::

   rs_ring  FAIL  setup at the slow corner, coupling x2.0 on 200 paths: worst -27.3 ps (nominal 11.2 ps) at data_offer_inverted[284]$_DFF_P_/D, largest change 38.5 ps, 21 paths below zero
   rs_ring  FAIL  hold at the fast corner, coupling x0.0 on 200 paths: worst -4.3 ps (nominal 8.0 ps) at u_req_west.slot[66]$_DFF_P_/D, largest change 12.4 ps, 6 paths below zero
   azov_rs  FAIL  setup at the slow corner, coupling x2.0 on 200 paths: worst -26.1 ps (nominal 114.2 ps) at fill_s_data[223], largest change 140.3 ps, 10 paths below zero
   azov_rs  PASS  hold at the fast corner, coupling x0.0 on 200 paths: worst 3.2 ps (nominal 18.0 ps) at u_request_queue.input_data[75]$_DFF_P_/D, largest change 14.8 ps
   eco      FAIL  setup at the slow corner, coupling x2.0 on 200 paths: worst -112.0 ps (nominal 56.6 ps) at u_ring0/lc_data_in[213], largest change 168.5 ps, 164 paths below zero
   eco      PASS  hold at the fast corner, coupling x0.0 on 200 paths: worst 2.7 ps (nominal 17.5 ps) at u_request_queue.input_data[75]$_DFF_P_/D, largest change 14.8 ps

.. list-table::
   :header-rows: 1

   * - level
     - nets on the setup paths
     - coupling over their wire capacitance
     - median share of the nets of 5 fF or more
   * - ``rs_ring``
     - 731
     - 38.0%
     - 39.8% (65 nets)
   * - ``azov_rs``
     - 505
     - 50.7%
     - 55.4% (66 nets)
   * - ``azov_rs_eco``
     - 588
     - 56.6%
     - 55.0% (214 nets)

In the partition the setup misses are the ring inputs (``rw_in_*``,
``re_in_*``) through the selects into ``data_offer_inverted`` and the queues'
``claimed`` and ``room`` registers, 11 to 16 nets a path, and the lane-change
inputs into ``slot_out``. Their largest nets carry 60 to 80% coupling
(``net5877`` 9.1 of its 13.8 fF). The hold misses are the ring and
lane-change inputs into ``slot`` and ``slot_out``, port paths of two to four
nets with up to 13 fF of coupling, which the partition's repair pads only to
the small minimum input delays of those ports (0 ps at the ring inputs).

At the top, the south fill bus (``u_fill_south.held`` to ``fill_s_data``)
runs its bits side by side on M7 over the partitions. Its last net is 18 fF
with 70 to 82% coupling, and doubling that costs 124 to 140 ps. The scan
inputs into ``u_ring2`` lose 76 to 115 ps the same way. In the ECO revision
131 of the 200 worst paths end at the partitions' ``lc_data_in``, with 31
to 77 ps of nominal slack (in the base only one, at 100 ps). Their 24 to
29 fF bus nets with 71 to 82% coupling cost up to 169 ps.

The base top's 200 worst setup paths reach only 117 ps of nominal slack, so
a second run took its 1,000 worst (``xt1d``). It found the tile port's data
inputs worse than the fill bus: 210 ps of change on ``tile_rx_data[150]``,
whose net couples 78.7% of its wire.

::

   azov_rs  FAIL  setup at the slow corner, coupling x2.0 on 1000 paths: worst -79.8 ps (nominal 130.3 ps) at u_data_queue.input_data[150]$_DFF_P_/D, largest change 210.6 ps, 24 paths below zero
   azov_rs  PASS  hold at the fast corner, coupling x0.0 on 1000 paths: worst 3.2 ps (nominal 18.0 ps) at u_request_queue.input_data[75]$_DFF_P_/D, largest change 14.8 ps

Of its 24 misses, 14 are fill bus bits, 5 tile port inputs, 4 scan inputs
and one a partition's ejection count into the register file.

Cures tried
-----------

Global route gave the listed nets a rule with twice the usual spacing
(``create_ndr -spacing *2`` and ``assign_ndr``), from a list written out of
the bound's tables. Each try was built at 4 threads and judged by the bound.
Neither the lists nor the rule are kept in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - cure
     - setup bound, paths below zero
     - hold bound, paths below zero
   * - ``xt1`` (``rel6``)
     - none
     - partition -27.3 ps, 21; top -26.1 ps, 10; ECO -112.0 ps, 164
     - partition -4.3 ps, 6; tops +3.2 and +2.7 ps
   * - ``xt1a``
     - partition: 78 nets of the paths within 2 ps of zero, 0.5 fF of
       coupling or more
     - partition -28.5 ps, 69
     - partition -4.2 ps, 20
   * - ``xt1b``
     - partition: 175 nets, ``xt1a``'s and those of its own failing paths
     - partition -30.3 ps, 48
     - partition -4.5 ps, 4
   * - ``xt1c``
     - top: 1,815 nets behind the whole south fill bus and the 190 ends
       of both tops' paths within 10 ps
     - not reached
     - not reached

Spacing did what it should on the nets it was given. In ``xt1a`` the share
of ``net5877`` fell from 65.7% to 51.1%, of ``net1484`` from 62.1% to 43.8%
and of ``_1856_`` from 66.2% to 40.1%. But the paths are long, every net of
them couples, and the new routes moved the misses to other nets of the same
cones, so the worst setup bound did not improve. The hold misses stay where
they are, because a path with its coupling left out is as fast as its
ground capacitance lets it be, and spacing leaves that alone.

In ``xt1c`` global route met its M7 limits over the partitions (55.3% over
``u_ring2``), and detailed route left 122 violations, but the routed ECO of
the top diverged (42,122 violations, then 135,424) and was stopped. No
cure was kept. The partition and the top were built again without them and
their DEFs equal ``rel6``'s (``caafa300...``, ``fb0420a0...``), so the
sign-off figures of ``rel6`` still stand and no sign-off check was rerun.

What stays
----------

* The bound fails at the partition (setup and hold) and at both tops
  (setup). A cure for the partition's setup needs most nets of the ring
  input cones spaced or moved up, or about 30 ps more setup margin on those
  paths. Its hold misses need hold margin on the port paths of the ring and
  lane-change inputs against a reading without coupling, or shielding,
  which the router does not offer.
* At the top, the fill bus and the lane-change data buses are the cause.
  Repair's noise cures on those nets alone, or spacing of the buses with a
  routed ECO that can close it, were not tried to the end.
* Paths outside the 200 worst of each level are not bounded, but for the
  base top's 1,000 (``xt1d``). With changes of up to 210 ps at the top, a
  path with that much nominal slack can still miss.
* Not run: the flat stop, the shift mode, the typical corner, and the
  coupling between the top's wires and the partitions' own, which neither
  level's extraction sees. The launching and capturing clock nets keep their
  nominal coupling.
