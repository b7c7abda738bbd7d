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
The ECO changes no port, so both have the same pins. ``make views`` writes
each revision's views from the routed databases into
``build/views/<revision>/<level>/``, one folder for the stop (``azov_rs``)
and one for the partition (``rs_ring``), and checks them. The ECO
revision's come from ``make views REVISION=eco
TOP_DB=build/eco/azov_rs/final.odb``, and ``make release`` writes both. It
takes the same partition, since the ECO leaves the partitions untouched.
The views come from the layouts of run ``sg2``, a clean ``make signoff``,
and the base's view check passed for both levels.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``<level>.gds``
     - the layout with the kit's cells merged in, and for the stop the
       partition's GDS too
   * - LEF
     - ``<level>.lef``
     - abstract with the outline, the signal pins on their edges and layers,
       the supply pins on the top metal, and every routing layer closed over
       the whole die
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode, one file per corner
   * - netlist
     - ``<level>.v``
     - Verilog of the routed level without fill and tap cells, the stop with
       its four ``rs_ring`` instances
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed level's own nets, one file per corner
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode as read on the routed level
   * - pin order
     - ``<level>.pins``
     - every signal pin with its edge, position and layer

The RTL for chip-level simulation is ``rtl/``, frozen at commit aabdddb and
changed since only by the tile merge's two mends for link drops (commits
0901c65 and e5d18e0), and the ECO revision applies the patch in ``eco/`` to
a copy of it.

Each corner's Liberty and SPEF are written in a router session that has only
that corner loaded. With several corners loaded, the fast view takes the slow
clock-to-output and hides hold misses at the chip. The Liberty views are also
written without a driving cell on the inputs, so that no driver delay is
folded into their arcs. The three SPEF files of a level come from one
extraction rule set, the only one that the kit has, so they carry the same
parasitics and the corners differ only in their cell libraries. In the views
of ``rel6``'s layout, the partition's slow and fast files differ only in the
sixth digit of 14 values of one net. The SDC views keep the
``BUFx2_ASAP7_75t_R`` driver and the 4 fF load that the budgets assume. The
stop has two modes, so there is no scan SDC of its own, and the scan ports'
constraints are part of both files. Each SDC stands alone: the port delays
name the register clock pin nearest the mean clock arrival at all three
corners, and nothing is sourced.

The check (``flow/views/check.tcl``) requires every view to be present, the
LEF, pin order, netlist and all three Liberty files to hold the same 8,484
signal pins of the stop (2,905 of the partition) with the same directions,
every pin to stand on its edge, the SPEF and SDC to belong to the level,
each SDC to hold ``scan_en`` at its mode's value, and the mean
clock-to-output to rise from fast to typical to slow. Before each run it is
given a copy with the slow Liberty in place of the fast one and one pin moved
to the opposite edge, and it must fail on both. The base revision's GDS match
the routed levels' own GDS record for record apart from time stamps, and the
partition's views match the ones that the top was built with byte for byte.

Outline and pins
----------------

The stop is 237.816 x 356.94 um and the partition 213.84 x 51.84 um. The stop
routes signals up to M7 and carries its supply mesh on M8 and M9, so its LEF
closes every layer over the whole die and no chip signal can cross it. Every
signal pin is on the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - place along the edge
   * - west
     - ``rw<lane>_in_*``, ``rw<lane>_out_*``
     - 3,200
     - M4, M6
     - beside each lane's partition, y = 294.7 to 343.4 um for lane 0,
       236.3 to 285.1 for lane 1, 71.9 to 120.6 for lane 2 and 13.5 to
       62.3 for lane 3
   * - west
     - ``fab_clk``, ``fill_clk``, ``reg_clk`` and the three resets
     - 6
     - M4, M6
     - y = 176.8 to 180.1 um, at the band
   * - east
     - ``re<lane>_in_*``, ``re<lane>_out_*``
     - 3,200
     - M4, M6
     - at the same heights as the west edge's ring pins
   * - north
     - ``fill_n_data``, ``fill_n_valid``
     - 513
     - M5, M7
     - over the side channels, x = 1.5 to 11.0 um and 226.9 to 236.3 um
   * - north
     - ``reg_*``, ``strap_*``, ``scan_en``, ``scan_in`` and ``scan_out``
       bits 0 to 27 and 56 to 71
     - 186
     - M5
     - x = 13.5 to 213.0 um
   * - south
     - ``tile_tx_*``, ``tile_rx_*``
     - 810
     - M5
     - x = 13.5 to 218.9 um
   * - south
     - ``fill_s_data``, ``fill_s_valid``
     - 513
     - M5, M7
     - at the same places as the north edge's fill pins
   * - south
     - ``scan_in`` and ``scan_out`` bits 28 to 55
     - 56
     - M5
     - each under the pin of ``u_ring2`` or ``u_ring3`` that it reaches

Every ring output faces its partner input on the opposite edge at the same
height and on the same layer (``re0_out_data[0]`` on the east edge and
``rw0_in_data[0]`` on the west edge are both at y = 294.684 um on M4), so the
ring ports of two stops placed side by side meet without routing. Likewise
each ``fill_s`` pin stands under its ``fill_n`` pin, so stops stacked north to
south pass the fill bus straight through.

The pin order file lists one pin a line, edge by edge and then west to east
or south to north. The position is the pin's centre along its edge in um from
the die's south-west corner::

    # edge position_um layer pin
    E 294.684 M4 re0_out_data[0]
    E 294.732 M6 re0_in_data[0]

Port budgets
------------

The stop is built to the budgets below. An input budget is the latest arrival
after the clock edge that the stop accepts, and an output budget is the time
that the logic outside needs before the next edge. Both count from the mean
clock arrival at the stop's own registers, which is the edge at the clock pin
plus the insertion delay given under Clocks. Hold is met with no delay outside
the stop, on the same reference. Every port is assumed to be driven by a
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
   * - ``scan_*`` in functional mode
     - ``fab_clk``, and for bits 56 to 71 also ``fill_clk`` and ``reg_clk``
     - 500 ps
     - the tester's pins held steady
   * - ``strap_*``
     - none
     - static
     - see Straps
   * - every port in shift mode
     - the shift clock
     - 2 ns
     - scan test only

The resets and straps are bounded inside the stop to 1 ns from their pins to
their first registers, but the chip owes them no timing beyond what Resets
and Straps say.

Hold at the inputs costs buffers inside the stop, because every input is
taken to change as early as the mean clock arrival itself. The table counts
the hold buffers that stand behind the stop's own inputs in the release
run ``rel5`` (``make hold-groups``), the partition's counted once for each
of its four copies, and the minimum input delay that the chip would have to
guarantee for most of them to go. A ``BUFx2_ASAP7_75t_R`` holds a bit about
15 ps at the fast corner, so a chain's length gives the delay it stands for.

.. list-table::
   :header-rows: 1

   * - inputs
     - hold buffers (chains)
     - buffers a chain
     - guaranteed minimum that would remove most of them
   * - ``fill_n_*``
     - 1,806 (552)
     - 3.3
     - 50 ps
   * - ``rw<lane>_in_*``, ``re<lane>_in_*``
     - 2,233 (1,753): 545 in the top, 422 in each partition
     - 1.3
     - 20 ps
   * - ``tile_*`` inputs
     - 925 (216)
     - 4.3
     - 65 ps
   * - ``scan_in``
     - 120 (60)
     - 2.0
     - 30 ps

Inside the stop the partition's lane-change, pop and reset inputs are
driven by registers of the top, and the partition takes the minimum delays
that the top guarantees there (5 to 18 ps, derived in its constraints), so
only the ports above keep 0 ps.

Clocks
------

The chip provides three clocks, ``fab_clk``, ``fill_clk`` and ``reg_clk``, at
the periods given in the interface specification, section Clocks and resets.
They need no phase relation to each other, because every crossing inside the
stop is synchronized. In shift mode (``scan_en`` high) every clock runs at
the shift period of 10 ns, and the ring, tile and register ports carry no
traffic.

Each clock has its own tree inside the stop, and ``fab_clk`` also reaches the
four partitions. The chip sees a pin of about 1.1 to 2.3 fF at the slow
corner and a fixed insertion delay to the registers. The mean insertion
delay is what the port budgets count from, and the chip should balance its
own clock to the flops around the stop against it.

.. list-table::
   :header-rows: 1

   * - clock
     - pin (fF, slow)
     - mean insertion, fast / typical / slow (ps)
     - shortest to longest tree path, slow (ps)
     - least period in the model, slow (ps)
   * - ``fab_clk``
     - 2.32
     - 191 / 233 / 308
     - 253 to 328
     - 904
   * - ``fill_clk``
     - 1.07
     - 191 / 231 / 302
     - 281 to 301
     - 687
   * - ``reg_clk``
     - 1.41
     - 191 / 237 / 317
     - 293 to 307
     - 727

The mean insertion is sign-off's mean clock arrival at the top's own
registers (run ``sg2``). The tree paths are the model's shortest and longest
clock paths from the pin at an ideal edge, and the pin and least period are
the model's too, all from the slow views of ``sg2``'s layouts. Like every
figure of the model, the least period leaves out clock uncertainty (see
Timing model).

As an example, take a ring input at the slow corner. Its budget lets it
arrive 500 ps after the registers' mean edge, which is 308 + 500 = 808 ps
after the edge at the ``fab_clk`` pin. The model's worst setup on the ring
inputs is 103 ps before the next edge at the pin (``make check-models``,
run ``tm4``), so the stop's own margin on that port is
1000 - 103 - 808 = 89 ps before the chip's uncertainty and the driver's
delay.

The ECO revision keeps the base's clock trees and hangs its 16 new
registers on existing leaves of ``fab_clk``, each on a leaf that clocks
flops alone, so its fabric clock lands where the base's does. Its figures
from flat timing of both levels, beside the base's:

.. list-table::
   :header-rows: 1

   * - ``fab_clk``
     - base (run ``sg2``)
     - ECO revision (run ``sg2``)
   * - registers of the stop
     - 15,944
     - 15,960
   * - skew over the stop's registers, slow / fast / typical (ps)
     - 33.9 / 43.1 / 38.8
     - 33.9 / 43.1 / 38.8
   * - skew between the partitions' registers, slow / fast / typical (ps)
     - 17.7 / 20.4 / 19.2
     - 17.7 / 20.4 / 19.2

In release 1.1 the ECO revision read 64.7 ps at slow against the base's
25.2 ps, because three new registers hung on upper branches of the tree
(``runs/eco3.rst``). In the ECO revision, sign-off's mean ``fab_clk``
arrival at the top's own registers is 191 / 233 / 308 ps at the fast,
typical and slow corners, within 0.2 ps of the base's (run ``sg2``). The
ECO revision's model was not read for the table above, whose pin and tree
path figures are the base's.

Resets
------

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

Scan
----

The stop has 72 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` high and every clock at 10 ns. The table gives the
base revision. The ECO's new flops join existing chains of the top, which
makes those a few flops longer. ``scan_en`` must be
low in functional mode. Each chain stays in one clock domain, so a chain is
shifted by its own clock. The chains were traced and shifted end to end on
the placed netlists (``make check-scan-shift``).

.. list-table::
   :header-rows: 1

   * - bits
     - chains of
     - clock
     - flops a chain
     - pins
   * - 14l to 14l + 13
     - ``u_ring<l>``, 14 a partition
     - ``fab_clk``
     - 249 or 250
     - north for lanes 0 and 1, south for lanes 2 and 3
   * - 56, 57, 59, 69, 70, 71
     - the top's fill-bus stages
     - ``fill_clk``
     - 171 or 172
     - north
   * - 58, 60, 62 to 68
     - the top
     - ``fab_clk``
     - 219 or 220
     - north
   * - 61
     - the register port
     - ``reg_clk``
     - 40
     - north

The ASAP7 scan flop has only an inverted output, so every flop inverts the
chain's data once. A chain with an odd number of inversions, the inverters on
its wires included, returns its data inverted, and the pattern generator must
take the chain's polarity from the netlist. Clock gates take ``scan_en`` on
their test pin, so the register files' clocks run while shifting.

``scan_en`` reaches the enable pin of every scan flop and clock gate, 17,004
flops in all, through a buffer tree at the top and one in each partition.
In shift mode both levels time it at the shift clock like any other input,
with the tester's delay of up to 2 ns after the edge. The tester may change
``scan_en`` right at a clock edge, because the enable's hold is met with no
delay outside the stop. After a change it must hold ``scan_en`` steady for
the settle time before the next capture or shift edge. Like the port
budgets, both are counted from the mean clock arrival at the stop's
registers.

The settle time is the enable's latest arrival at an enable pin, plus that
pin's setup time and the 27 ps setup uncertainty, less the clock's arrival
at the same pin, both counted from the mean arrival. With the 10 ns shift period and the 2 ns input delay it is
8,000 ps less the setup slack. The figures below are from the routed
layouts of run ``sg2`` at the slow corner, where the enable is slowest.

.. list-table::
   :header-rows: 1

   * - timed
     - worst enable pin
     - setup slack (ps)
     - settle time (ps)
   * - the partition alone, from its own ``scan_en`` pin
     - a register file's clock gate
     - 7,431.6
     - 568
   * - the stop, base revision, both levels flat
     - a register file's clock gate in ``u_ring0``
     - 6,821.3
     - 1,179
   * - the stop, ECO revision, both levels flat
     - a register file's clock gate in ``u_ring0``
     - 6,822.5
     - 1,178

The partition's register file clock gates are the latest pins, because
their setup time (95 ps) is the longest of the enable's loads and the
partitions hang at the end of the top's tree. The enable pins of the
top's ``fill_clk`` and ``reg_clk`` registers settle within 784 and 733 ps.
The tester must allow at least 1.3 ns between a change of ``scan_en`` and
the next edge of any clock, which leaves 121 ps over the latest pin. The
enable's hold is met by 140.8 ps at the fast corner (141.3 ps in the ECO
revision).

Supply
------

Each rail (``VDD`` and ``VSS``) has its own bumps on a 50 um pitch, in columns
on the stop's centre line and every 50 um from it, with the two rails 25 um
apart along a column. A bump pad is about 16 um across and lands on the stop's
M9 straps. Both mesh layers carry straps 1 um wide, each rail's every 4.2 um
with the other rail's halfway between, running north to south on M9 (56 of
``VDD`` and 55 of ``VSS``) and west to east on M8 (85 and 84). The mesh
reaches the partitions' M6 straps through 0.544 um M7 straps in the drop
columns. These figures were read from the routed database of run ``rel7``. In
the stop's coordinates the bump centres are:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - bumps
   * - ``VDD``
     - 18.908 + 50 i, i = 0 to 4
     - 28.470 + 50 j, j = 0 to 6
     - 35
   * - ``VSS``
     - 18.908 + 50 i, i = 0 to 4
     - 53.470 + 50 j, j = 0 to 5
     - 30

The static drop limit of 3% per rail is counted from those bumps, so any drop
ahead of them belongs to the chip. It is shared between the levels, and the
two shares add, because a partition's straps hang off the top's mesh.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - static drop, VDD
     - static drop, VSS
     - run
   * - partition
     - 0.5%
     - 0.35%
     - 0.48%
     - ``rel5``, ``rel6``
   * - top
     - 2.5%
     - 1.82%
     - 1.62%
     - ``rel5``, ``rel6``, both revisions

Both levels are within their shares. In the earlier runs ``be8`` and
``be9``, before the top's supply grid was rebuilt (``runs/azov_rs_supply.rst``),
the top read 3.8% and 6.0%. The stop draws 216 mW in
the sustained workload at the typical corner (226 mW in release 1.0), of
which each partition draws 39 mW.

Timing model
------------

The stop's Liberty model is one cell, ``azov_rs``, with the partitions timed
by their own models inside it. It covers:

* setup and hold of every input against its clock pin
* the clock-to-output of every output, late and early (the early arc is the
  one with an ``sdf_cond``)
* the shortest and longest tree path of each clock, its minimum period and
  its pulse widths
* pin capacitances and the slew and load limits of the ports

It leaves out the following, which sign-off covers on the routed stop:

* paths between registers inside the stop, the partitions' included
* the crossings between ``reg_clk`` and ``fab_clk``
* shift mode, for which the shift SDC, the netlist and the SPEF are delivered
* exceptions with ``-to`` or ``-through``, which the model cannot express, so
  it may be a little tighter than the stop's own timing

Nor does it model crosstalk or power.

Crosstalk is not in any figure of the models or of sign-off. ``make
crosstalk`` bounds it on each routed level's 200 worst paths by timing them
again with their data nets' coupling counted twice for setup at the slow
corner and left out for hold at the fast one (``runs/xt1.rst``). On the
layouts of run ``sg2`` (run ``xt6``; the partition's figures are run
``xt5``'s, on the same partition layout) the setup bound fails at every
level and the hold bound in the partition:

.. list-table::
   :header-rows: 1

   * - level
     - setup bound (ps)
     - hold bound (ps)
     - where
   * - partition
     - -26.5
     - -3.0
     - the ring input cones into the offer register and the queues' room,
       and short ring input paths (35 setup and 6 hold paths below zero)
   * - top, base
     - -114.6
     - +2.9
     - ``scan_in[58]`` into the data merge's scan chain, ``tile_rx_ready``
       into the merges' ``tile_valid``, ``scan_in`` into ``u_ring2``, the
       partitions' ejection valid into the merge register and lane-change
       offers into the next partition (33 setup paths below zero)
   * - top, ECO revision
     - -114.8
     - +2.8
     - the same paths and the steering paths into the partitions'
       ``lc_data_in`` and ``lc_req_in`` (113 setup paths below zero)

A chip that times the stop with a crosstalk-aware tool should expect misses
on those ports, whose failing paths' largest nets couple 58 to 85% of their
capacitance.

Every arc of both levels' models, at every corner, follows one rule. It
carries the stop's own derates of 5% on cells and nets, early and late, and
10% on the register files, and it carries no clock uncertainty. That holds
for the setup and hold arcs, the clock-to-output arcs (the late arc derated
up and the early one down), the pulse widths and the least period. The
shortest and longest tree paths are no timing arc. They tell a tree builder
where the stop's registers sit, so they stay nominal. The chip must
therefore not derate the model's arcs again, and adds its own uncertainty on
its clocks as it does for every other path. A timer that derates every cell
by default needs a derate of 1.0 on the model's cell, which is how the
stop's sign-off takes the partition's model::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells azov_rs_slow/azov_rs]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells azov_rs_slow/azov_rs]

The derates have to be applied where the model is written because a setup
or hold figure is a data delay less a clock delay, and only the stop knows
the two parts. A derate that the chip puts on a setup figure scales the
difference, which understates the margin the stop needs. A chip that leaves
out the exemption derates the clock-to-output arcs twice. That errs on the
safe side for setup and for hold alike, at a cost of 10 to 22 ps on the
partition's outputs at the slow corner (run ``tm1``).

Release 1.1 (``rel6``) wrote its models under two rules. The setup, hold,
pulse-width and period arcs carried the derates, the clock-to-output arcs and
tree paths did not, and the least period alone included the 27 ps setup
uncertainty. The stop's own sign-off derated every cell delay by 5% but no
timing check, so at the top the partitions' clock-to-output arcs were
derated exactly once. On the routed top of ``rel6`` the new partition models
with the exemption give the same slack to within 0.2 ps on every path that
leaves a partition (offers, ejection heads, status and ring outputs, setup
and hold at the slow and fast corners), so the old models neither cost nor
gave the top any slack (run ``tm1``). The chip, which was told to derate only
the clock-to-output arcs, must now derate none.

The setup arcs of the resets and straps stand for their 1 ns bounds inside
the stop, which count no clock latency. They are no timing check of their
own, and the chip should treat the resets as asynchronous and the straps as
static, as the sections above say.

``make check-models`` compares every port group of both levels' slow and
fast models with flat timing of the routed netlists and parasitics in the
same hand-off folder, the stop with its four partitions linked in. Each
group is timed from or to an ideal edge at its clock pin, with the derates
and no uncertainty, and the model is read as a timer reads it, at the 4 fF
load plus the output pin's own capacitance (the level's wire to the pin).
On the base views of ``sg2`` (run ``tm4``) every compared figure agreed
within 1.5 ps at both corners, 113 of 120 within 0.5 ps, apart from the
resets' and straps' bounded setup arcs, which are listed and not compared.
The check must first fail on the partition's model written under the old
rule, which misses by up to 21 ps.

The figures below are read from the model's tables at an ideal clock edge
and input slew and, for outputs, at the 4 fF load with the pin's own
capacitance. Times are in ps from the edge at the clock pin, the worst of
each group, from the base revision's views of run ``sg2`` (``make
check-models``, run ``tm4``).

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow / fast
     - hold, slow / fast
     - latest output, slow
     - earliest output, fast
   * - ``rw<lane>_*``
     - 99 / 40
     - 232 / 160
     - 680
     - 254
   * - ``re<lane>_*``
     - 103 / 42
     - 250 / 162
     - 685
     - 259
   * - ``tile_*``
     - 218 / 101
     - 260 / 161
     - 764
     - 234
   * - ``fill_n_*``, ``fill_s_*``
     - -51 / -66
     - 224 / 158
     - 733
     - 247
   * - ``reg_*``
     - -91 / -81
     - 259 / 172
     - 618
     - 234
   * - ``scan_*``
     - 797 / 408
     - 248 / 151
     - 670
     - 263

The ``scan_*`` setup figures are those of ``scan_en``, which reaches every
scan flop and clock gate. The worst setup of ``scan_in`` is 58 ps at the
slow corner. The hold figures look large because they count from the edge
at the pin, which reaches the registers 190 to 320 ps later. Against the
registers' mean edge, as the budgets count, hold is met with no delay
outside the stop.

Partition views
---------------

The partition's views are the ones the stop was built and signed off with,
for a chip flow that times or checks the stop flat. ``u_ring0`` and
``u_ring1`` are placed as drawn (R0) and ``u_ring2`` and ``u_ring3`` mirrored
about the x axis (MX), so that every band side faces the band. The partition
has its ring pins on the west and east edges (500 on M4 and 300 on M6 each)
and the other 1,305 on the band side, which is its south edge as drawn, on
M5. Its model covers the functional mode, with the same scope as the stop's,
and follows the same rule for derates and uncertainty. A flow that times the
stop with the partition's model must give its cell a derate of 1.0, as the
stop's sign-off does. The stop's own layout reads the partition's nominal
model under the stop's derates, which gives the same delays to within
0.2 ps and kept the layout of ``rel6`` bit for bit (run ``tm1``). Its
``fab_clk`` tree takes 118 to 150 ps at the slow corner (the partition's
slow view of ``sg2``, whose partition layout is ``sg1``'s).

Estimates
---------

The register files are the kit's placeholders, with a typical timing view
only and no layout. So these figures are estimates:

* every corner's Liberty of both levels where a path passes a register
  file, which is timed with its typical view and a 10% derate each way (no
  port arc does, but the least period and the internal paths behind it can)
* the power and the static drop, which take 2 mW for each 64x64 and 3 mW
  for each 128x64 register file
* the GDS, in which the register files are empty cells that the chip's own
  merge must fill

Open items
----------

* The partition's outline and utilization goals (11,085 um2 and 38.1%
  against 9,600 um2 and 47%), which the README lists with their cause.
* Crosstalk. Neither the views nor sign-off count it, and the bound on each
  level's 200 worst paths (see Timing model) fails at both levels and in
  both revisions.
