Top supply mesh and static drop
===============================

The top's supply runs from the bumps on M9 through an M8 and M9 mesh, down
M7 drop columns to the top's M6 and M5 straps and to the partitions' M6
straps. Runs ``ir1`` and ``ir2`` take it from the ``be9`` mesh, which read
6.0% on VSS and 3.8% on VDD, towards the 2.5% that the top may drop. Every
layout here was built with ``LAYOUT_THREADS=4`` (the ``be`` runs used 8), from
``make route-azov_rs final-azov_rs``, and judged by ``signoff run
signoff/azov_rs.toml --only ir`` and ``--only slack``.

Where the drop sat in ``be9``
-----------------------------

Sign-off joins a partition's supply pin to each of its eight M6 straps of
that rail at the partition's vertical centre line (x = 118.92 um), so all of
a partition's 55.7 mA per rail (39 mW at 0.7 V) enters the top there. The
partitions' M6 straps are 0.288 um wide. In ``be9`` the centre column had
its power strap 0.762 um west of that line and its ground strap 0.738 um
east of it, and the other columns were 25 um away, so nearly all of the
current ran along a short piece of partition strap to the nearest column.
From ``ir/VSS.current.csv`` and ``ir/VDD.current.csv`` of the ``be9`` run:

.. list-table::
   :header-rows: 1

   * - rail, partition
     - drop (mV)
     - largest M6 piece to M7
     - V6 cuts there
     - largest M7 segment
     - nearest bump of the rail
   * - VSS, ``u_ring3``
     - 42.0
     - 9.07 mA at y = 51.35, 0.738 um
     - 6 (8.33 mA)
     - 10.6 mA, y = 51.35 to 52.61
     - 15.6 um (pad at y = 53.47)
   * - VSS, ``u_ring0``
     - 36.6
     - 8.96 mA at y = 316.40
     - 6 (8.35 mA)
     - 8.6 mA
     - 15.6 um
   * - VSS, ``u_ring1``
     - 31.6
     - 9.09 mA at y = 252.64
     - 6 (8.53 mA)
     - 5.6 mA
     - 7.3 um
   * - VDD, ``u_ring2``
     - 26.3
     - 9.44 mA at y = 85.42, 0.762 um
     - 6 (9.08 mA)
     - 7.0 mA
     - 17.7 um (pad at y = 78.47)

A piece of 0.738 um is 2.6 squares of M6, about 1 ohm at 0.38 ohm a
square, so the worst strap lost some 9 mV before it reached M7. The V6 array
on each crossing had three rows of two cuts (cut pitch {0.34 0.08}), 1.4 ohm
at 8.2 ohm a cut. M7 straps are 0.544 um, the widest that M7's width table
allows, and they met an M8 strap of their rail every 12.5 um, so the current
of three or four partition straps ran up to 6 um of M7 (0.93 ohm for the
1.26 um segment above). The arrays above were not at fault: 161 V7 cuts on
each M7 and M8 crossing and 256 V8 cuts on each M8 and M9 crossing. A bump
pad fed one or two M9 straps of its rail (1.8 um straps every 12.5 um).

The top's own cells read 23 mV on VSS at the band's west end (the
``fab_clk`` root buffer and the west fill stage, x below 31 um) and 22.5 mV on
VDD at the register file ``u_data_queue.gen_memory[4]``. The band has no M7
west of the column at x = 43.9 um or east of the one at 193.9 um, and the
grid builder's own M7 straps in the side channels stop at the band. The cells
at the west end and the register file next to them hang on M6 straps that
carry the file's 4.3 mA some 10 um across to that column, so the whole
region sits at the file's 20 mV.

Ground straps at 6.25 um
~~~~~~~~~~~~~~~~~~~~~~~~

The mesh of ``be8`` was first tried with 1.8 um straps on M8 and M9 every
6.25 um per rail, and came out with no ground straps on either layer and no
message in ``2_pdn.log``. The grid builder lays the power straps of a layer
first and then cuts the ground straps against them. With its debug output
on, the second M8 stripe read ``Initial shape count: 48`` and ``Final shape
count: 0``. Trials on the floorplan showed where it cuts:

.. list-table::
   :header-rows: 1

   * - strap width (um)
     - pitch per rail (um)
     - gap to the other rail (um)
     - ground straps
   * - 1.8
     - 6.25, 7.0, 7.2, 7.4, 7.6
     - 1.33 to 2.0
     - none
   * - 1.8
     - 7.8, 8.0
     - 2.1, 2.2
     - all
   * - 1.2
     - 6.25
     - 1.93
     - none
   * - 1.2, 1.05
     - 6.5, 6.25
     - 2.05, 2.08
     - all
   * - 1.0
     - 4.0
     - 1.0
     - none
   * - 1.0
     - 4.2, 5.0, 6.25
     - 1.1 to 2.1
     - all

So a strap wider than 1 um needs more than 2 um to the other rail, and one of
1 um needs just over 1 um. The deck asks 1 um at both widths (M8.S.8), so
the builder keeps twice that above 1 um. A mesh of 1 um straps every 4.2 um
per rail puts 24% of each layer under each rail, against 14% for 1.8 um
every 12.5 um.

Trials on the ``be9`` layout
----------------------------

Each trial tore up the supply nets of the routed ``be9`` database, rebuilt
them with the candidate grid (signal wiring left out, so the builder sees
the floorplan), and ran the drop as sign-off does, with its powers, layer
resistances and bump pads. With the ``be9`` grid it gave 42.02 mV on VSS,
as sign-off had.

.. list-table::
   :header-rows: 1

   * - trial
     - VSS partitions (mV)
     - VSS top cells (mV)
     - VDD partitions (mV)
     - VDD top cells (mV)
   * - ``be9`` grid
     - 42.0
     - 23.1
     - 26.3
     - 22.5
   * - V6 with four rows of seven cuts
     - 36.4
     - 22.3
     - 20.7
     - 21.5
   * - and M8, M9 of 1 um every 6.25 um
     - 22.0
     - 21.1
     - 20.9
     - 20.9
   * - and M8, M9 of 1 um every 4.2 um
     - 18.9
     - 19.8
     - 15.1
     - 18.5
   * - and the centre column's ground strap on the feed line
     - 10.1
     - 19.8
     - 9.3
     - 18.4
   * - and band columns at 100 um either side
     - 10.1
     - 11.3
     - 9.3
     - 12.3

The ground strap on the feed line takes the piece of partition strap out of
the ground path. The power rail gets a strap 0.7 um to each side of it, so
each carries half the current over 0.7 um of M6. The band columns were the
one change that reached the top's own cells.

The mesh (``ir1``)
------------------

Run ``ir1`` (commit 0eeacfb) is the last trial built into the flow, in
``flow/azov_rs/pdn.tcl``:

* The centre column stands on the partitions' centre line, taken from the
  partition instances, with its ground strap right on it and a power strap
  0.7 um to each side. At 0.072 um between the straps the grid builder
  dropped the middle one, and at 0.156 um it keeps all three.
* The M6 and M7 connection, in the core grid and the partition grid, has a
  cut pitch of 0.078 um both ways, which gives four rows of seven V6 cuts on
  each crossing. Each cut keeps 46 nm to the next (V6.S.1-2-3 asks 45) and
  11 nm of M6 at the strap's edges.
* M8 and M9 have 1 um straps every 4.2 um per rail. No M6 strap is more than
  2.1 um from an M8 strap of its rail, and a bump pad covers three or four M9
  straps of its rail (700 feed points on VDD and 540 on VSS, against 175 and
  300).
* A column pair at 100 um either side of the centre line runs over the band
  alone. M7 blockages over the rest of the die hold the grid builder off the
  partitions and strips while it runs, and are removed after it.

The bumps stay where ``be8`` put them. Their phase along the columns was
checked first: with the rails 25 um apart in a column, the worst distance
from a partition centre to a bump of either rail is 17.8 um at best, which
the present rows already give.

The ``be`` flow at four threads routed with no violation left at detailed
route. With the ``ir1`` grid the placement came out differently, and
detailed route stopped after four rounds with 376 violations in the west side
channel at the south end of ``u_ring2`` (x 9 to 11.5 um, y 70 to 80 um), the
place where columns at 100 um had congested the trial route before::

    Violations left: 68 Lef58EolKeepOut on M5, 44 Lef58EolKeepOut on M3, 33 Short on M5, ...
      17 at ( 10.56 72.18 ) - ( 11.36 73.27 ): more nets than tracks

The routed ECO's rounds then closed them (``Number of violations = 0``), and
the top ended at +11.8 ps setup and +5.5 ps hold by the router's extraction.
M7 over ``u_ring2`` is 51.4% used (supply straps 4.3%, from 4.0%).

Register files (``ir2``)
------------------------

In ``ir1`` the register files were the worst of the top's own cells on VDD:
a file draws 4.3 mA, and the two outer ones stand 8.3 um from a drop column,
the two beside them 5.5 um. ``ir2`` adds a band column over every register
file that is more than 4 um from a drop column (at -83.34, -55.54, +55.57 and
+83.31 um from the centre line). On the trial layout the worst file went from
12.3 to 7.8 mV.

The ``ir2`` layout read 1.65% on VSS and 1.33% on VDD, but sign-off timing
missed by 1.1 ps on a func-mode scan port path::

    fail setup/func/SS: -0.001098 ns (at least 0), scan_in[67] to u_data_merge.output_complement[169]$_SDFF_PP1_/SI

The router had read +3.5 ps on that layout. The miss comes with the new
placement rather than with the grid itself, but it is a miss, so the flow
keeps the ``ir1`` grid.

Results
-------

``ir1`` meets the limit on both rails with the partitions at their own
run's 39 mW, and its timing and routing pass::

    drop/VDD 1.7499 % (at most 2.5), 12.2 mV at u_data_queue.gen_memory[4].u_sram.u_array (202.232, 176.784)
    drop/VSS 1.6766 % (at most 2.5), 11.7 mV at output35845 (0.999, 1.08)
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD drop
     - VSS drop
     - partitions (VDD, VSS)
     - setup (ps)
     - hold (ps)
     - router violations
   * - ``be9``
     - ``be8`` mesh
     - 3.75%, ``u_ring2``
     - 6.00%, ``u_ring3``
     - 26.3, 42.0 mV
     - +14.1
     - +7.1
     - 0
   * - ``ir1``
     - this mesh
     - 1.75%, a register file
     - 1.68%, south-west corner
     - 9.3, 10.1 mV
     - +7.4
     - +5.3
     - 0
   * - ``ir2``
     - and columns over four register files
     - 1.33%, ``u_ring2``
     - 1.65%, south-west corner
     - 9.3, 10.1 mV
     - -1.1
     - +6.0
     - 0

The worst VSS points are now the port buffers in the corners of the strips
(11 to 12 mV), which have no M7 nearer than the column at 43.9 um and no
ground bump nearer than 41 um. Columns in the strips would have to keep
clear of the edge pins, which the pin placement does not yet allow for.

The sign-off check still fails its ``pending/*`` item, because the
``azov_rs:ir`` row in ``signoff/pending`` has nothing left to cover.

Not checked
-----------

* DRC and LVS of the new mesh. The V6 arrays keep the deck's cut spacing and
  enclosure by construction, and M8 and M9 keep 1.1 um between rails where
  M8.S.8 and M9.S.8 ask 1 um, but no deck ran on the GDS.
* Electrical, clocks and the whole sign-off run of ``ir1``.
* A sign-off drop run needs the partition's own run under ``build/signoff``.
  Without it the first ``ir1`` run gave the partitions no power at all and
  still passed (1.75% and 1.57%), so that run is not counted here.
