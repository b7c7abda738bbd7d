Azov-RS integration notes
=========================

Azov-RS is delivered as one hard block, the stop, with its four ring
partitions already placed inside it. The chip places one copy at every stop
of its mesh and joins the ring ports of neighbouring stops directly, edge to
edge, with the tile below the stop and the fill bus passing through it from
north to south. Ports, headers and cycle behaviour are in the interface
specification. The floorplan, pin edges and budgets behind these notes are in
the plan.

Deliverables
------------

Two revisions are delivered, the base and the one with the functional ECO.
The ECO changes no port, so both have the same pins. Each revision comes as
the set of views below, built by make from a clean checkout of
the repository. None of the layout views has been built yet.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - state
   * - GDS
     - the stop with the partitions merged in
     - planned
   * - LEF
     - abstract of the top with its outline, pins on their edges and layers,
       and obstructions
     - planned
   * - Liberty
     - timing model of the top, one file per corner (slow and fast)
     - planned
   * - netlist
     - Verilog of the routed top and partition
     - planned
   * - SPEF
     - parasitics of the routed top and partition, one file per corner
     - planned
   * - SDC
     - constraints of the top, one file per mode (``func``, ``shift``)
     - written for the RTL, the final copy is planned
   * - pin order
     - every top pin with its edge, layer and position
     - planned
   * - RTL
     - SystemVerilog of the stop, for chip-level simulation
     - in progress

The Liberty views are written without a driving cell on the clock port, so
no driver delay is folded into their arcs. The chip times the stop with its
own drivers. The register files inside the stop have a typical timing view
only, so every corner of the stop's Liberty carries their typical timing, and
figures that rest on it are estimates.

Clocks and resets
-----------------

The chip provides three clocks, ``fab_clk``, ``fill_clk`` and ``reg_clk``, at
the periods given in the interface specification, section Clocks and resets.
They need no phase relation to each other, because every crossing inside the
stop is synchronized. In shift mode (``scan_en`` high) every clock runs at
the shift period, and the ring, tile and register ports carry no traffic.

The three resets are active low and may be asserted and released
asynchronously, alone or together, at any time. Each must be held low for at
least the minimum time that the interface specification gives, so that every
synchronizer, pipeline and handshake behind it is cleared.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``fab_rst_n``
     - 40 ns
     - rings, queues, tile link, register file, and ``reg_ack``
   * - ``fill_rst_n``
     - 4 ns
     - the fill-bus valid bits
   * - ``reg_rst_n``
     - 40 ns
     - the register port

Note that a fabric reset loses the flits held in the stop. The ring
neighbours and the tile see only empty slots and a dropped link-ready while
it lasts.

Straps
------

``strap_stop_id``, ``strap_ring_stops`` and ``strap_tile_depth`` must be
static. Tie them, or drive them from configuration that is stable before the
first reset ends and never changes afterwards, because the stop re-decodes
every header from them in the first cycle after any reset and does not reset
them. ``strap_tile_depth`` must be the tile's receive depth per channel.

Tile link bring-up
------------------

The tile port is two credit-based links, one each way, with a link-ready
signal from each side (``tile_tx_ready`` from the stop, ``tile_rx_ready``
from the tile). Bring-up goes as follows:

1. The stop raises ``tile_tx_ready`` a few cycles after the fabric reset
   ends, and the tile raises ``tile_rx_ready`` when its receive side is
   ready.
2. Each sender starts with no credits. Once both sides are ready, each
   receiver returns one credit pulse a cycle for every free entry it has,
   and afterwards one for each entry it frees.
3. A sender sends a flit only while it holds a credit of that channel.

Either side may drop its link-ready at any time, for example in its own
reset. The other side then drops its credits and waits, and the link comes up
again as above without losing the flits held on the side that was not reset.
The tile must never return more credits than ``strap_tile_depth``, since the
stop drops the excess and flags it in ``LINK_STATUS``. A flit that the tile
sends while ``tile_rx_ready`` is low is ignored.

Port budgets
------------

The stop is built to the budgets below. An input budget is the latest arrival
after the clock edge that the stop accepts, and an output budget is the time
that the logic outside needs before the next edge. Hold is met with no delay
outside the stop. Every port is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and to drive a load of 4 fF, and every port has a
buffer of its own inside the stop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in and out
     - assumes
   * - ``rw<lane>_*``, ``re<lane>_*``
     - ``fab_clk``
     - 500 ps
     - the neighbouring stop a tile away
   * - ``tile_*``
     - ``fab_clk``
     - 350 ps
     - the tile's logic beside the south edge
   * - ``fill_*``
     - ``fill_clk``
     - 450 ps
     - the next fill-bus stage outside the stop, north and south
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - a requester on ``reg_clk``
   * - ``strap_*``
     - none
     - static
     - see Straps
   * - every port in shift mode
     - the shift clock
     - 2 ns
     - scan test only

Supply
------

Each rail (``VDD`` and ``VSS``) has its own bumps on a 50 um pitch, which
reach the stop's mesh on M9. The stop's static drop limit of 3% per rail is
counted from those bumps, so any drop ahead of them belongs to the chip. The
stop uses every layer up to M9 (signals up to M7, the supply mesh on M8 and
M9), so no chip signals are routed over it.

Not built yet
-------------

At present the repository holds the RTL, the constraints of both levels and
the first layout scripts of the partition. These items are planned:

* every layout view in the deliverables table, for both revisions
* the functional ECO, which follows netlist freeze
* the scan chains, until which ``scan_out`` is tied low
* power and static IR figures, which will rest on estimated register-file
  power and are marked as estimates
