Partition floorplan, second round
=================================

Runs ``fp1`` and ``fp2``: ``make LAYOUT_THREADS=4 place-rs_ring`` and then
``make LAYOUT_THREADS=4 global-route-rs_ring`` at commit 63c1ae1, with
``floorplan_variant`` in ``flow/settings/rs_ring.tcl`` set to ``dense_pins``
and to ``turned``. The signed-off floorplan (``signed_off``, the default) was
run the same way at 4 threads for the first column of the table. It gave a
placed DEF identical to the recorded 8-thread run, so the variant code leaves
it untouched.

The earlier attempts in ``place1_floorplan.rst`` only moved the outline. The
height of 51.84 um comes from two things. The ring pins stand on every second
M4 and M6 track, which gives 814 positions for the 800 pins of an edge at
that height. And the upright register files block M2 to M4 over 28 um of the
height, so at a cut through a file the 800 ring wires have only the M4 tracks
below it and the M6 tracks between the straps. These two runs change the
structure instead.

Ring pins on every M4 track (``fp1``)
-------------------------------------

With the M4 pins on every track, an edge holds 1,047 positions at 41.58 um,
so the area sets the height and the floorplan comes out at 47.8%. Placement
met the bar at -35.4 ps, but the global route failed. The register files are
still 28 um tall, and below them only 11.4 um of rows remain, so a cut
through a file crosses 238 M4 tracks and 555 M6 tracks, fewer than the 800
ring wires alone:

.. code-block:: text

   [WARNING GRT-1285] 2178 nets must cross the edge of the area from (49.0, 0.0) to (158.5, 41.6) um,
   but at these settings the router counts 1420 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The router counted 4,405 gcell edges short of free tracks. Denser pins alone
therefore cannot lower the partition.

.. image:: rs_ring_fp1_placed.png

Register files turned along the far edge (``fp2``)
--------------------------------------------------

The seven files are turned (``R90`` west of the centre, ``MXR90`` east of
it) and lie in one row at the north edge, 28 x 8.36 um each, with 2.1 um
between them. Their pins face south toward the logic. The row's bottom edge
sits on an M4 track, and each file then moves by less than an M5 pitch so
that an M5 track runs over the middle of every pin, the same treatment that
cleaned up the pins of the top's register files. The hold zone of each file
is a 5 um strip under its pins.

The M4 ring pins stay below the files and their halo, on every M4 track from
1.5 to 31.64 um, and the M6 pins take every second free track along the
whole edge. That is 629 and 243 positions, 872 in all, for the 800 pins of an
edge (576 on M4 and 224 on M6). With the files out of the way, a cut through
a file crosses 649 M4 tracks and 555 M6 tracks.

Turned, the files have their M4 rails running beside the M5 straps, and the
power grid builder joined none of them. After the grid is built, each M6
strap now takes a stack of two cuts through a small M5 pad onto every rail of
its net that it crosses, unless an M5 strap of the other net stands within
0.19 um. That made 222 stacks, and the grid check then reported every shape
of VDD and VSS connected. Each file is crossed by one strap of each net
(VDD at y = 36.99 um, VSS at 34.29 um).

.. image:: rs_ring_fp2_placed.png

Results
-------

All slack is at the slow corner, with the router's estimates. The global
route figures are those of the stage ``8_route_global`` after its repair.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off
     - ``fp1`` dense pins
     - ``fp2`` turned files
   * - die
     - 213.84 x 51.84 um, 11,085 um2
     - 213.84 x 41.58 um, 8,891 um2
     - 213.84 x 41.58 um, 8,891 um2
   * - utilization (floorplan check, placed)
     - 38.1%
     - 47.8%
     - 47.2%
   * - ring pin positions per edge
     - 814
     - 1,047
     - 872
   * - M4 and M6 tracks past a register file
     - 433 + 692
     - 238 + 555
     - 649 + 555
   * - placed WNS (TNS)
     - -11.4 ps (-67 ps)
     - -35.4 ps (-127 ps)
     - -7.0 ps (-20 ps)
   * - trial route of the placement
     - -75.7 ps
     - failed
     - -38.3 ps
   * - after the clock tree
     - -23.0 ps
     - not run
     - -11.9 ps
   * - global route WNS (TNS)
     - -31.2 ps (-514 ps)
     - not run
     - -17.8 ps (-736 ps)
   * - hold after global route, slow and fast
     - +11.8 and +0.1 ps
     -
     - +9.3 and +0.0 ps
   * - gcell edges over adjusted capacity
     - 2,575, all with free tracks
     - 4,405 without free tracks
     - 1,255, all with free tracks
   * - SLVT share after global route
     - 19.9%
     -
     - 23.3%

``fp2`` passes. Its global route has no overflow, its placed WNS is -7.0 ps,
and the partition meets both the 47% target and the 9,600 um2 die-area
goal. It was not taken further. Its worst global-route path is again a
flit input (``lc_data_in[294]`` to ``u_data_west.slot_out[294]``), and the
placed one an offer pin (``data_offer_inverted[317]`` to
``lc_data_offer[317]``), the same paths as in the signed-off layout.

What the top would see
----------------------

The top's die stays 237.82 x 356.94 um, and the partition keeps its width,
so the four copies and the band still fit. We pack the band and the four
partitions about the die's centre and give the freed 41 um to the north and
south strips. The positions below follow the top's own snapping of the
partitions onto the 0.192 um common step of M4 and M6.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off
     - ``fp2``
   * - partition outline
     - 213.84 x 51.84 um
     - 213.84 x 41.58 um
   * - ``u_ring0``, ``u_ring1`` (y from, to)
     - 293.184 to 345.024, 234.816 to 286.656
     - 282.816 to 324.396, 234.816 to 276.396
   * - ``u_ring2``, ``u_ring3`` (y from, to)
     - 70.296 to 122.136, 11.928 to 63.768
     - 80.556 to 122.136, 32.556 to 74.136
   * - band
     - 112.68 um
     - 112.68 um
   * - channels between the outer and inner partitions
     - 6.53 um
     - 6.48 and 6.42 um
   * - north and south strips
     - 11.92 um
     - 32.54 and 32.56 um
   * - ring ports on a side edge
     - 3,200, 800 beside each partition on every second track
     - 3,200, beside each partition 576 on every M4 track over 30.1 um and
       224 on M6
   * - M7 tracks over ``u_ring2``
     - 3,341
     - 3,341
   * - lane-change wire, ``u_ring0`` band edge to ``u_ring3`` band edge
     - 229.42 um
     - 208.68 um
   * - ``u_ring0`` clock pin beyond ``u_ring1``'s
     - 58.37 um
     - 48.00 um

M7 runs north to south, so its use over ``u_ring2`` depends on the width
and on the 2,111 signals that cross (1,301 of ``u_ring3`` and the tile's
810), not on the height. It stays as measured on the signed-off top, 51.5%
(run ``be7``) against the 78% limit. The lane-change wire gets 20.7 um
shorter. The strips end up wider than the 12 um channel limit of the top's
settings and of the plan, so that limit and the top's floorplan script
(which stacks from a fixed 12 um strip) have to change with the partition.

Open points
-----------

* Detailed routing of ``fp2`` was not run. The top's register files were
  routed clean once a track met the outer edge of their pins, and in
  ``place1`` turned files without that alignment gave 211 violations at
  their pins. The router's pin-access trial on ``fp2`` reported no
  standard-cell pin without access, but it leaves the files' pins out of that
  count. Moved 24 nm off their tracks, the same files left 1,408 pins without
  one. The route itself, in ``fp2_layout.rst``, found 297 file pins without
  access next to the M5 straps, and once those were cleared, M4 landings
  12 nm apart at every pin, so the turned files can't be routed.
* Static drop was not run. Each file is fed through one M6 strap of each net,
  where the upright files met every M5 strap that crossed them.
* The SLVT share after global route rose from 19.9% to 23.3% of the
  partition's 25%.
* The floorplan check reads only the plain setting lines, so its orientation
  items hold for ``signed_off`` and ``dense_pins``. ``fp2`` was checked
  against a copy of the settings with the variant applied, and every item
  passed. To adopt ``fp2``, its values move into the plain lines, and
  ``floorplan_rs_ring_utilization`` leaves ``signoff/pending``, since the
  item now passes.
* Every partition view changes, so the top has to be rebuilt from its
  floorplan, and both levels signed off again.

The variant switch has since given way to plain setting lines, with the
upright files as the default, and ``fp2`` was not adopted
(``fp2_layout.rst``).
