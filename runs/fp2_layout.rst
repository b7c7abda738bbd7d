Partition floorplan fp2 through routing
=======================================

Run ``fp2r`` takes the turned register files of ``rs_ring_floorplan2.rst``
(run ``fp2``) from the floorplan to the routed ECO with
``make LAYOUT_THREADS=8 gds-rs_ring views-rs_ring``. The turned files and the
ring pins on every M4 track were the plain setting lines of commit d89e8ba,
and the second attempt added the break in the M5 straps that commit d99c571
holds in ``flow/rs_ring/pdn.tcl``. The whole partition takes under three
minutes at 8 threads. Neither attempt reached a GDS, so the partition's
sign-off, its views and the top's route were not run, and the branch keeps
the upright register files.

Pins without access
-------------------

The first attempt stopped at the start of detailed routing, with 297 pins of
the register files that the router could not reach. The M5 straps cross the
row of pins every 1.35 um, and a via onto a pin needs an M5 track clear of
them. Of the 1,442 file pins, 127 lie under a strap and about 170 more within
75 nm of a strap's edge, which accounts for the 297. The trial in the earlier
round reported only the pins of standard cells without access, so it showed
none of this.

The grid is now built with an M5 blockage from half a halo below to half a
halo above each file's row of pins, which is taken away again once the straps
stand. The straps below the break still feed every row of cells, since the
halo holds none, and those above it still meet the M6 straps over the files.
After that no M5 supply shape came within 300 nm of a pin, and every pin had
an access point.

M4 landings at the pins
-----------------------

The second attempt routed, but the detailed route ended with 2,710
violations after its rounds, and the router's final check counted 6,823.
Apart from 111 at the supply stacks over the files, all of them sit in the
row of file pins (y 32.652 to 32.676 um), 6,711 on M4:

.. code-block:: text

   violation type: RightWayOnGridOnly
           srcs: net:net1953
           bbox = (5.0770, 32.6520) - (5.1610, 32.6760) on Layer M4
   violation type: Metal Spacing
           srcs: net:u_data_queue.g_bank\[0\].u_sram._001_ net:net1953
           bbox = (5.0650, 32.6520) - (5.0770, 32.6760) on Layer M4

This is a property of the turned file, not of the route. The file's pins are
24 nm squares on M4, 96 nm apart. Turned, they stand in a row along a
horizontal edge, while M4 runs horizontally, on its tracks only. The kit's
minimum M4 area (0.002 um2) makes every landing on a pin at least 84 nm long,
so two neighbouring landings have 12 nm between them, against a spacing of
24 nm and 40 nm end to end. Each landing must overlap its own pin, so no
choice of via or track avoids it. Upright, the same pins are 96 nm apart
across the M4 direction, and their landings lie on separate tracks, which is
why the upright files in the partition and in the top route clean.

The other 111 violations (cut shorts and cut spacing on V4 and V5, and
non-rectangular M5) are at the via stacks that join the M6 straps to the
files' rails. Where a rail lies under an M5 strap of its own net, the stack
lands on the grid's own vias. It would need the same clearance test against
straps of its own net that it already makes against the other net.

Results
-------

Slack is at the slow corner and hold at the fast one, both from the
router's extraction. The upright column is the rebuild of the default
floorplan at 8 threads in the same worktree, whose placed and final DEF,
netlist, abstract and slow view are identical to the signed-off partition's.

.. list-table::
   :header-rows: 1

   * - figure
     - upright files (default)
     - ``fp2r`` turned files
   * - die
     - 213.84 x 51.84 um, 11,085 um2
     - 213.84 x 41.58 um, 8,891 um2
   * - placed WNS
     - -11.4 ps
     - -1.6 ps
   * - after the clock tree
     - -23.0 ps
     - -10.2 ps
   * - global route WNS (TNS)
     - -31.2 ps (-514 ps)
     - -12.4 ps (-298 ps)
   * - gcell edges over adjusted capacity
     - 2,575, all with free tracks
     - 4,323, all with free tracks
   * - detailed route, violations after its first and last round
     - 1,866 and 0
     - 4,103 and 2,710
   * - after the routed ECO, WNS and fast hold
     - +0.2 ps and +0.7 ps
     - -9.4 ps and +0.8 ps
   * - routing violations at the final check
     - 0
     - 6,823
   * - SLVT share of cells
     - 19.7%
     - 18.7%

At 8 threads and with the break in the straps, the global route differs
from run ``fp2`` at 4 threads, which left 1,255 edges over capacity and
-17.8 ps. The turned layout's timing was never the problem. Its routed ECO repaired
nothing, because the router stops repairing once a route has failed to close
twice, and it still ended 9.4 ps short, within reach of the usual ECO rounds.

The top
-------

The top's floorplan now keeps the band at 112.62 um and stacks the
partitions and band about the die's centre, so the strips take whatever a
shorter partition frees. With the signed-off partition the floorplan database
is byte for byte the one on the main branch. With a stand-in view (the
signed-off abstract with its height set to 41.58 um) the partitions land
where ``rs_ring_floorplan2.rst`` put them:

.. list-table::
   :header-rows: 1

   * - figure
     - 51.84 um partition
     - 41.58 um stand-in
   * - ``u_ring0``, ``u_ring1`` (bottom edge)
     - 293.184, 234.816 um
     - 282.816, 234.816 um
   * - ``u_ring2``, ``u_ring3`` (bottom edge)
     - 70.296, 11.928 um
     - 80.556, 32.556 um
   * - north and south strips
     - 11.92 and 11.93 um
     - 32.54 and 32.56 um

The top's power grid and bump scripts read the partitions from the database
and hard-code no position, and the bump points in the sign-off configuration
depend only on the die and its M9 straps. The top's floorplan check, though,
holds the north and south strips to the 12 um channel limit, so a strip of
32.5 um would fail it, and the plan still gives 12 um strips.

Open points
-----------

* No floorplan with the register files turned can be routed with this
  register-file abstract. The partition stays 51.84 um tall, and the pending
  rows for its utilization (38.1%) and die area (11,085 um2) stay.
* A smaller outline needs a register file whose pins suit a horizontal edge
  (at least 124 nm apart on M4, or on a vertical layer), or upright files
  with more tracks past them than run ``fp1`` had.
* The via stacks onto turned files need the clearance test against their own
  net before any further turned trial.
* The partition's sign-off, its views, its static drop, and the top's route
  and timing on a 41.58 um partition were not run.
