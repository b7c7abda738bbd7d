Azov-RS plan
============

Azov-RS is one stop of a mesh of rings, built in ASAP7 for a 1.0 GHz fabric
clock. Four bidirectional rings (lanes 0 to 3) run through it from west to
east, and each carries a 320-bit data channel and an 80-bit request channel in
both directions. In every fabric cycle the stop passes, ejects, lane-changes
or injects one slot on each of its 16 slot streams, and it exchanges flits
with its tile over credit-based links. The interface specification gives the
ports, headers and every rule that can be seen at them. Here we describe the
structure that implements those rules and the budgets it is built to.

Levels
------

The ring partition ``rs_ring`` is hardened once and placed four times in the
top level ``azov_rs``, as ``u_ring0`` to ``u_ring3`` from north to south.
Copy ``u_ring<l>`` carries both directions and both channels of lane l. It
learns its lane number and the straps through its ``cfg_`` ports, so the four
copies are the same block.

The two south copies (``u_ring2`` and ``u_ring3``) are mirrored about the x
axis, so that every partition has its band side toward the top's band. The
mirror keeps the x order of the pins. Bit i of every band-side bus therefore
stands at the same x in all four copies, and the top's crossbar is laid out
in bit columns under them.

The top holds what the lanes share: the lane-change arbiter and crossbar, the
injection queues and steering, the tile merge and credits, the register port
and register file, and two stages of a memory controller's fill bus.

Clocks, modes and resets
------------------------

The stop has three clocks. ``fab_clk`` runs the rings, queues, crossbar, tile
port and register file, ``fill_clk`` runs only the fill-bus stages, and
``reg_clk`` runs the register port. They are unrelated to each other, and
their periods are given in the interface specification, section Clocks and
resets. The partitions see ``fab_clk`` alone.

Two modes are timed at every level. In ``func`` mode ``scan_en`` is low. In
``shift`` mode ``scan_en`` is high and every clock runs at the shift period.
Each level has one SDC for each mode.

The resets ``fab_rst_n``, ``fill_rst_n`` and ``reg_rst_n`` each pass a
two-flop synchronizer in their own domain, and ``fab_rst_n`` also passes one
in the ``reg_clk`` domain, where it holds ``reg_ack`` low. Every other flop
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Data registers (slots, heads, fill data) are not reset,
only the valid bits and control state beside them. The partition registers
the synchronized fabric reset once more where it enters, and the top does the
same for its own flops, so that both levels leave reset in the same cycle and
the reset net gets a full cycle to cross the band. What each reset does at
the ports, and how long it must be held, is in the interface specification,
section Clocks and resets.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - module
     - function
   * - ring slot pipe
     - ``rs_ring``
     - ``rs_slot_pipe``
     - one per direction and channel, with the input register (slot, decided
       bits and the header re-decoded for the next stop), the output mux
       (pass, lane change or injection in, empty) and the output register
   * - eject select
     - ``rs_ring``
     - ``rs_eject_select``, ``rs_lap_phase``
     - picks, ahead of the input register, at most one ejecting flit per
       channel from the two directions by lap-phase priority, keeps the
       port's one reservation, and picks the lane's one lane-change offer
   * - SEC-DED corrector
     - ``rs_ring``
     - ``rs_secded_decode``
     - four (72,64) decoders on the ejected data payload, with error pulses
       to the register file
   * - ejection queues
     - ``rs_ring``
     - ``rs_eject_queue``
     - 64 entries per channel, data in five 64x64 SRAMs (320 bits) and
       requests in two (80 of 128 bits used), with registered counts and room
       flags
   * - lane occupancy
     - ``rs_ring``
     - ``rs_lane_occupancy``
     - per direction and channel, the registered count of recent valid input
       slots that the steering reads
   * - lane-change arbiter
     - top
     - ``rs_lc_arbiter``
     - one per channel, grants at most one lane change into each target lane
       by round robin of source lanes, and at most ``LC_PATHS`` per cycle
   * - crossbar
     - top
     - ``rs_crossbar``
     - one per channel, a target mux per lane over the other three lanes'
       offers and the injection head
   * - injection queues and steering
     - top
     - ``rs_inject_queue``, ``rs_inject_steer``
     - 128 entries per channel, data in five 128x64 SRAMs and requests in
       two, and the choice of lane for the head
   * - tile merge and credits
     - top
     - ``rs_tile_merge``, ``rs_tile_credit``
     - one data and one request flit per cycle to the tile by round robin
       over the four ejection queues, credits and link-ready both ways
   * - register port and file
     - top
     - ``rs_reg_port``, ``rs_reg_file``
     - four-phase handshake on ``reg_clk`` into the register file on
       ``fab_clk``
   * - fill-bus stages
     - top
     - ``rs_fill_stage``
     - two pipeline stages of the 513-bit fill bus on ``fill_clk``

Every SRAM sits behind a wrapper (``rs_sram_64x64``, ``rs_sram_128x64``) over
the kit's ``fakeregfile_64x64`` and ``fakeregfile_128x64``, with a clock gate
on each of its two clock pins. The kit's model of these register files has
the wrong ports, so we use our own. Clock gates and synchronizers have
wrappers too (``rs_clock_gate``, ``rs_sync``, ``rs_reset_sync``).

Pipeline
--------

A slot is decided before it is registered. In the time that the ring input
budget leaves, the eject select reads the incoming headers and the queue's
room flags and works out which flit ejects, whether each slot is free, and
which direction makes the lane's lane-change offer. The input register stores
these as the bits ``ejects``, ``free`` and ``offers`` beside the slot, with
the header already re-decoded for the next stop. The rules it follows (lap
phase, priority direction, reservation, room) are in the interface
specification, section Ejection.

From the input register a passing flit goes through one level of and-or into
the output register. A lane change takes the same two register stages by a
longer way. It leaves an offer register of one partition, crosses the top's
arbiter and crossbar, and lands in the output register of another partition
in the same cycle. That path cannot take a pipeline stage, because all four
lanes must stay slot-aligned. The offer register sits beside the input
register and is loaded at the same edge with the offering direction's flit,
already re-decoded as if it were on its target lane. It holds the flit
inverted, because the scan flop has only an inverted output, so each flop
drives its pin with no gate between. The arbiter reads only flops (the
decided bits and ``lc_target``), and the crossbar path carries no decode
logic. The offer register costs about 300 flops a partition and took the
launch segment from 134 ps to 114 ps after placement (run ``place2``).

The arbiter of a channel sees one offer per lane. An offer is granted when
the target lane's slot in the offer's direction is free and the round robin
for that target lane picks it. A lane whose own slot is taken by its offer
cannot receive in that direction, so at most two lane changes fit in one
direction and at most four in a channel. ``LC_PATHS`` is the number of
lane-change paths per channel. With four, each path is bound to its target
lane. With two or three, the served offers are first placed on shared paths
and only that many target lanes are served in a cycle.

The injection head of a channel goes to its own lane (the least occupied in
its direction) if that lane is available, and otherwise to the lowest-numbered
available lane. The steering registers the least occupied lane of each
direction from the previous cycle's counts, so its choice is ready at the
start of the cycle. Each partition has one lane-change input bus per
channel, shared by both directions, which is why a lane that takes a lane
change in either direction takes no injection in that cycle. The full rule is
in the interface specification, section Lane changes and injection.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A lone flit that ejects into an empty queue, and meets no other flit at the
merge while the stop holds a tile credit, takes seven cycles from ring pin to
tile pin. The specification's limit is eight.

.. list-table::
   :header-rows: 1

   * - cycle
     - where the flit is
   * - t
     - on the ring input pins, eject decided ahead of the input register
   * - t + 1
     - input register
   * - t + 2
     - eject register, SEC-DED correction and SRAM write
   * - t + 3
     - in the SRAM, read started from the registered count
   * - t + 4
     - SRAM read data
   * - t + 5
     - head register, on the ``ej_`` pins and picked by the merge
   * - t + 6
     - merge register
   * - t + 7
     - tile output register, on the ``tile_tx_*`` pins

Flits that reach the merge together leave one a cycle in round-robin order,
so the bound holds only for a lone flit.

At full load every ring input carries a valid data flit in every cycle, and
the stop passes, ejects or lane-changes each of them, so each of the eight
data slot streams (four lanes, two directions) moves 32 payload bytes a
cycle. At 1 GHz that is 8 x 32 B x 1 GHz = 256 GB/s. The testbench's
sustained workload measures it as the figure ``payload_gbytes_per_s``,
counted once per flit taken on a ring input, and the same run gives the
activity for power analysis. The interface specification (section
Throughput) defines the figure.

A slot freed by ejection is not always refilled. Only a lane change aimed at
it or the channel's one injection head can take it, and the head is injected
at most once a cycle and only in its own direction. In the workload (run
``tp1``) ejection freed 2,170 data slots in 2,000 cycles. Lane changes took
172 of them, leaving as many slots empty on their own lanes, injection took
788 and 1,210 left empty, so the ring outputs carried 91.4% of their slots
(233.9 GB/s) and the tile port took 32.0 GB/s.

.. list-table::
   :header-rows: 1

   * - data slots in 2,000 cycles (``tp1``)
     - count
   * - freed by ejection
     - 2,170
   * - refilled by a lane change
     - 172
   * - refilled by injection
     - 788
   * - left empty, with the head facing the other way
     - 1,036
   * - left empty, with the head injected into another lane
     - 174
   * - vacated by a lane change, so empty
     - 172
   * - empty on the ring outputs
     - 1,382 of 16,000

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - main contents
     - estimate (cells)
     - synthesized (``synth1``)
     - placed
     - SRAMs
   * - ``rs_ring``
     - slot, eject and head registers, port buffers, four SEC-DED
       decoders, output and eject muxes, queue control
     - 20,000
     - 14,079
     - 21,327 (``rel5``)
     - 7 (64x64)
   * - ``azov_rs``
     - port buffers, fill-bus and queue registers, crossbar at
       ``LC_PATHS`` = 4, arbiter, steering, merge, register file
     - 17,000
     - 19,247
     - 35,883 (``rel5``)
     - 7 (128x64)
   * - stop
     - four partitions and the top
     - 97,000
     - 75,563
     - 121,191
     - 35

``LC_PATHS`` may be 2, 3 or 4. The first synthesis counts cells at 4, and we
set the parameter to bring the stop nearest 97,000 cells. If no setting comes
near, the estimate is corrected instead.

The first synthesis (run ``synth1``) gave 14,079 cells per partition and
19,247 in the top, with the port buffers that layout adds (about 2,900 and
8,480), so the stop held about 75,600 cells. Two and three paths gave about
76,100 and 77,900, because fewer paths add a path allocation ahead of the
crossbar. No setting comes near 97,000, so ``LC_PATHS`` stays at 4, the
fastest. The partition's cells took about 1,690 um2, half of the estimate
below, which is why its utilization ends below target (section Floorplan).

As placed in release 1.1 (run ``rel5``), the stop holds 121,191 cells, 25%
above the estimate, and that is its corrected size. Of these, 59,109 carry
the function (synthesized, rebuilt by repair or tied), and layout adds the
other 62,082 as repeaters, port and hold buffers, the clock tree, taps and
end caps. The table counts every placed standard cell of the final
databases, fillers left out, with the partition counted once for each copy.
The classes are those of ``make cell-classes``, which names each cell after
the step that made it:

.. list-table::
   :header-rows: 1

   * - class
     - ``rs_ring``
     - ``azov_rs``
     - stop
   * - synthesized function
     - 10,929
     - 9,571
     - 53,287
   * - logic rebuilt by repair
     - 803
     - 114
     - 3,326
   * - tie cells
     - 498
     - 504
     - 2,496
   * - port buffers
     - 2,603
     - 7,849
     - 18,261
   * - repeaters
     - 2,386
     - 5,445
     - 14,989
   * - hold buffers
     - 1,759
     - 4,216
     - 11,252
   * - clock tree
     - 73
     - 170
     - 462
   * - taps and end caps
     - 2,276
     - 8,014
     - 17,118
   * - placed cells
     - 21,327
     - 35,883
     - 121,191
   * - fillers
     - 199,502
     - 1,077,073
     - 1,875,081

Without taps and end caps the stop holds 104,073 cells. Release 1.0 placed
147,298 (run ``rel4``), of which 31,231 were repeaters at the top. Most of those came from
repair's cures for nets over the partitions, which no limit asks for, and
the flow now leaves them out (run record ``rp1``). The hold buffers of both
levels sit mostly behind input ports whose minimum delay is 0 ps (the ring
inputs of the partition, the fill bus and tile port of the top). The
integration notes give what a guaranteed minimum would save there.

SLVT cells may make up at most 28% of the cells of the stop, which is its
leakage budget. The partitions start without them.

Partition interface
-------------------

Ring ports leave on the west and east edges. Everything else leaves on the
band side, which is the south edge of ``u_ring0`` and ``u_ring1`` and, after
the mirror, the north edge of ``u_ring2`` and ``u_ring3``. The counts below
are those of the RTL.

.. list-table::
   :header-rows: 1

   * - prefix
     - edge
     - signals
     - pins
   * - ``rw_``
     - west
     - ``rw_in_data``, ``rw_in_req`` (eastbound in), ``rw_out_data``,
       ``rw_out_req`` (westbound out)
     - 800
   * - ``re_``
     - east
     - ``re_in_*`` (westbound in), ``re_out_*`` (eastbound out)
     - 800
   * - ``lc_``
     - band
     - per channel the offered flit with its valid, direction and target,
       the two free bits, the grant, and the lane-change flit in with take
       and take direction (data 649, request 169)
     - 818
   * - ``ej_``
     - band
     - data and request heads with valid and pop, queue counts, the four
       lane occupancy counts
     - 438
   * - ``cfg_``
     - band
     - ``cfg_lane``, ``cfg_stop_id``, ``cfg_ring_stops``
     - 16
   * - ``st_``
     - band
     - ``st_sec_error``, ``st_ded_error``
     - 2
   * - ``scan_``
     - band
     - ``scan_en``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - 29
   * - clock and reset
     - band, at the centre
     - ``fab_clk``, ``fab_rst_n``
     - 2

That is 2,905 pins, of which 1,305 are on the band side.

Top ports
---------

Every top port other than the clocks passes a buffer in the top before it
meets a partition or any logic, so each ring port has its buffer in the side
channel beside its partition. The budgets are the specification's limits.
Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - budget in func mode
   * - west
     - ``rw<lane>_in_*``, ``rw<lane>_out_*`` beside each lane's partition
     - 3,200
     - 500 ps in and out on ``fab_clk``
   * - west, at the band
     - ``fab_clk``, ``fill_clk``, ``reg_clk`` and the three resets
     - 6
     - clocks, asynchronous resets
   * - east
     - ``re<lane>_in_*``, ``re<lane>_out_*`` beside each lane's partition
     - 3,200
     - 500 ps on ``fab_clk``
   * - south
     - ``tile_tx_*``, ``tile_rx_*``
     - 810
     - 350 ps on ``fab_clk``
   * - south
     - ``fill_s_data``, ``fill_s_valid``
     - 513
     - 450 ps on ``fill_clk``
   * - north
     - ``fill_n_data``, ``fill_n_valid``
     - 513
     - 450 ps on ``fill_clk``
   * - north
     - ``reg_*``
     - 75
     - 4 ns on ``reg_clk``
   * - north
     - ``strap_*``
     - 22
     - none, static inputs
   * - north
     - ``scan_en``, and ``scan_in`` and ``scan_out`` bits 0 to 27 and 56
       to 71 (``u_ring0``, ``u_ring1`` and the top's own chains)
     - 89
     - shift mode only (2 ns at the shift period)
   * - south
     - ``scan_in`` and ``scan_out`` bits 28 to 55 (``u_ring2`` and
       ``u_ring3``)
     - 56
     - shift mode only (2 ns at the shift period)

The top has 8,484 pins. The clocks and resets enter on the west edge at the
height of the band, where no ring ports stand, close to the root of the
``fab_clk`` tree.

Floorplan
---------

The outline is about 2:3, wide to tall, to match the tile pitch. From north
to south it stacks a 12 um strip for the register and strap ports and the
north half's scan ports, ``u_ring0``, a channel, ``u_ring1``, the top's band,
``u_ring2``, a channel, ``u_ring3``, and a 12 um strip for the tile port and
the scan ports of ``u_ring2`` and ``u_ring3``. Each scan port stands next to
the partition pin it reaches, because the south partitions' chains would
otherwise cross the whole die (run ``be3``). Side channels of 12 um on
the west and east hold the ring port buffers and carry the fill bus. No
channel is wider than 12 um.

The main sizes come from a first area estimate, and we redo them from the
first synthesis and placement:

* A partition holds 20,000 cells at about 0.17 um2 each (a D flop is 0.29
  um2 and a small buffer 0.07 um2 in the 0.27 um rows), about 3,400 um2, and
  seven 64x64 register files of 8.36 x 28 um, 1,640 um2. That is about
  5,000 um2, or 10,700 um2 at 47% utilization.
* The ring pins set the height at about 50 um (see below), so the width is
  10,700 / 50 = 214 um.
* The die is the partition width plus two side channels, 214 + 2 x 12 =
  238 um wide, and at 2:3 it is 238 x 1.5 = 357 um tall.
* Down the die, the strips take 2 x 12 um and the partitions 4 x 50 um. With
  the two channels between outer and inner partitions at about 6.5 um each,
  the band is 357 - 24 - 200 - 13 = 120 um.

The band (214 x 120 um, 25,700 um2) holds the top's logic apart from the port
buffers, about 8,600 cells or 1,500 um2, and seven 128x64 register files of
8.36 x 33.6 um, 2,000 um2. Cells and register files fill only about 13% of it.
Its height is what the outline leaves, and wiring rather than cells fills it,
because the band-side buses of the four partitions and the tile port's signals
meet there and the crossbar's 400 bit columns need the horizontal tracks.

Partitions route on M1 to M6, with their supply straps on M5 and M6. The top
routes signals up to M7, and its supply mesh is on M8 and M9.

Ring pins
~~~~~~~~~

Each partition edge has 800 ring pins, on the horizontal layers M4 and M6,
so the average pitch is 50 um / 800 = 62.5 nm. We put them on every second
track, which is 96 nm on M4 and 128 nm on M6. Keeping 1.5 um clear at each
corner leaves 47 um, which gives 489 positions on M4 and 367 on M6. The M6
supply straps (one every 5.4 um) block about 11% of the M6 positions, which
leaves 327. The M4 pins need not avoid the M6 straps. The 816 positions hold
the 800 pins with only 2% to spare, so the partition must not lose height
when the outline is redone, and pins on every M4 track are the fallback.

Each ring bit's input and output pins face the column of that bit, and the
input and output registers stand near the band side in those columns. The
ring wires then run straight across on M4 and M6 from the edge to their
registers. At the top, each lane's 800 ports stand on the die edge beside
its partition, so the port, its buffer in the side channel and the partition
pin are on one horizontal line.

M7 over the inner partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outer partitions' band-side signals reach the band on M7 across the inner
partitions, and the tile port's signals cross ``u_ring3`` and ``u_ring2``.
``u_ring2`` is the worst case. It is crossed by the 1,277 band-side signals
of ``u_ring3`` that reach the band (its 1,305 band-side pins less the 28
scan bits that leave south) and by the tile's 810, 2,087 in all. A
partition 213.84 um wide has 213.84 / 0.064 = 3,341 M7 tracks. The top's
supply drops to the partition straps through seven columns 3 um wide, on
the partition's centre line and at 25, 50 and 75 um either side of it,
which take about 330 tracks. M7 over ``u_ring2`` is then (2,087 + 329) / 3,341 = 72% used by this
count, and the routed top measures 53.3% (run ``top2``, where a signal that
passes a gcell counts once). We hold
it under 78%, which leaves about 300 tracks for detours. Over ``u_ring1``
the load is smaller (``u_ring0``'s signals and the north strip's ports), and
over ``u_ring3`` only the tile's signals cross.

The fill bus stays off those tracks. Half of it runs down each side channel
on the vertical layers M5 and M7 (250 and 187 tracks in 12 um), about 257
signals on 437 tracks, and its two stages stand at the west and east ends of
the band.

Placement inside the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a partition the seven SRAMs stand in a row along the far edge, away from
the band side. Their pins are all on one side edge on M4, so each SRAM keeps
a gap beside its pins for access and hold buffers. The queue logic stands
between the SRAM row and the slot registers.

In the top, the arbiter stands at the centre of the band, the crossbar in bit
columns across it, the seven SRAMs beside the injection steering, and the
fill stages at the band's west and east ends.

Clocking
--------

The ``fab_clk`` tree is rooted at the centre of the band and reaches each
partition's clock pin at the centre of its band side. Every copy has the
same insertion delay from that pin to its registers, so the balance between
partitions is made in the top's tree, where the pins of ``u_ring0`` and
``u_ring3`` are about 56 um farther from the root than those of ``u_ring1``
and ``u_ring2``. The SRAM clock pins hang on the register tree rather than a
tree of their own, so they land with the flops that feed them.

The tree is balanced so that every ``fab_clk`` register of the stop lands
within 100 ps of every other, across the levels, and the registers of the
four partitions within 40 ps of each other at the slow corner. The tighter
figure comes from the lane-change budget below. ``fill_clk`` and ``reg_clk``
have trees of their own.

Lane-change timing
------------------

The lane-change path starts at one partition's input register, crosses the
top's arbiter and crossbar, and ends at another partition's output register in
the same cycle. The worst case runs from ``u_ring0`` to ``u_ring3``, across
two partitions and the band. The flit and the control (the decided bits out,
take and grant back) are budgeted apart, because the take and the grant fan
out to every bit of the receiving partition's output muxes. All figures are at
the slow corner with OCV included.

.. list-table::
   :header-rows: 1

   * - segment
     - flit (ps)
     - take and grant (ps)
   * - launch, from input register clock to partition output pin
     - 110
     - 110
   * - top, with arbiter, select fan-out, target mux and wire across two
       partitions
     - 580
     - 420
   * - receive, from partition input pin to output register
     - 150
     - 310
   * - setup uncertainty
     - 27
     - 27
   * - clock skew between the partitions' registers
     - 40
     - 40
   * - clock-path OCV
     - 26
     - 26
   * - reserve for the ECO's refusal term
     - 30
     - 30
   * - margin
     - 37
     - 37
   * - total
     - 1000
     - 1000

The clock-path OCV line is 5% of the clock path that launch and capture do
not share, about 260 ps on each side from the branch at the band centre to
the registers (5% of 520 ps is 26 ps).

The partition SDC turns the launch and receive lines into port delays of
1000 - 27 - P, where P is the partition's own segment. The offers and free
bits get an output delay of 863 ps, the lane-change flit in an input delay
of 823 ps, and take, take direction and grant an input delay of 663 ps. The
top keeps the skew, clock OCV, ECO reserve and margin. A flat timing run over
both levels checks the whole path and the 40 ps between partitions. The
launch segment needs the offer register close to its pins.

On the routed stop the worst lane change between partitions is a take
path in the ECO revision. It runs from the free bit of ``u_ring0``'s
westbound data slot (``u_data_west.slot_free``) through the refusal, the
arbiter and the injection steering to an output register of ``u_ring3``
(``u_data_east.slot_out[76]``). Flat timing at the slow corner splits it as
below (run ``eco3``, router's parasitics), beside the same path in the base.

.. list-table::
   :header-rows: 1

   * - segment of the take path
     - budget (ps)
     - base (ps)
     - ECO revision (ps)
   * - launch
     - 110
     - 85.6
     - 109.3
   * - top
     - 420
     - 415.2
     - 506.2
   * - receive, with the register's setup time
     - 310
     - 279.2
     - 279.1
   * - setup uncertainty
     - 27
     - 27.0
     - 27.0
   * - clock skew and clock-path OCV, less the common path's credit
     - 66
     - 34.7
     - 34.7
   * - reserve for the ECO's refusal term
     - 30
     - none
     - none
   * - margin (slack)
     - 37
     - 158.3
     - 43.7

The refusal costs this path 114.6 ps, nearly four times its reserve. Of
that, 23.7 ps is in the partition, because the free bit's output buffer now
drives the refusal's gates as well as the arbiter, and 91.0 ps is in the
top, where three refusal gates stand in front of the arbiter in place of
one arbiter gate. The path still meets because the base left it 158 ps,
and skew with clock-path OCV takes only 35 of the 66 ps given to them. The
flit's worst path does not pass the refusal and reads +100.4 ps in
the base and +91.6 ps in the ECO revision. Over all lane changes, flat
timing on sign-off's parasitics reads +101.2 ps in the base (``rel6``) and
+47.1 ps in the ECO revision (``eco3``). On the top of release 1.2 the two
read +115.6 ps and +14.7 ps (``rel7``), so a later change on the take path
of the ECO revision can count on about 15 ps, not on the 67 ps of reserve
and margin in the budget.

Power
-----

Each rail has its own bumps in columns on the die's centre line, 25 um apart
along a column, which feed the top's mesh on M9 and M8. Both mesh layers
carry 1 um straps of each rail every 4.2 um, because the grid builder drops
the second rail's straps without a message when wider straps come closer
than 2 um to the first rail's. The mesh drops to the partitions' M6 straps
through M7 in the seven drop columns, and the top's band has two more
columns, at 100 um either side of the centre, that stop at its edges.
Sign-off hands each partition's current to its M6 straps on the partition's
centre line, so the centre column puts its ground strap on that line between
two power straps 0.7 um away, and each crossing of a drop column with a
partition strap has 28 V6 cuts (four rows of seven). In the band the
crossings keep six cuts, since wider arrays there crowd the signals' own V6
vias (run ``grid1``). The partition straps stand symmetric about the
partition's centre line, so the mirrored copies meet the same mesh. Sign-off
is given feed points on the M9 straps under each bump pad, because M9 is thin
and a point feed would overstate the drop. The routed top drops 1.86% on
VDD, at a register file, and 1.77% on VSS (run ``top2``).

The static drop limit is 3% per rail, shared as 0.5% inside a partition and
2.5% in the top. The two add, because a partition's straps hang off the
top's mesh. A partition's straps carry only that partition's current to the
nearest drop column, at most about 32 um away, so 0.5% is enough. The top's
mesh carries the current of the whole stop (about 2.1 W/mm2 scaled from kit
data) from bumps 50 um apart, so it gets the larger share.

The register files' views are placeholders with a typical corner only, so
power and IR drop take 2 mW per 64x64 and 3 mW per 128x64, which is 14 mW in
each partition and 21 mW in the top. Figures that rest on these values, or on
the register files' typical-only timing view, are estimates.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. A chain holds at most 250 flops and never
mixes clock domains, and every chain has its own ``scan_in`` and
``scan_out`` bit at the top. Clock gates take ``scan_en`` on their test pin.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - flops
     - chains
     - flops per chain (first placement)
   * - ``rs_ring``
     - ``fab_clk``
     - 3,491
     - 14
     - 249 to 250
   * - ``azov_rs``
     - ``fab_clk``
     - about 1,970
     - 9
     - up to 220
   * - ``azov_rs``
     - ``fill_clk``
     - 1,026
     - 6
     - 171
   * - ``azov_rs``
     - ``reg_clk``
     - 40
     - 1
     - 40

The partition holds more flops than the first estimate of 2,500, mainly the
offer register, the registered room and reservation state, the syndrome
register beside the eject register and the queues' prefetch registers. Its
14 chains are full to within 9 flops, so the partition takes no further flop
without another chain. Twelve chains would take at most
3,000, so the partition has 14 chains and the top 16 of its own, which make
the 72 scan bits of the interface specification, section Scan. The
partition's figures come from run ``place2`` and the top's from ``place1``.

RTL freeze
----------

The RTL is frozen at commit aabdddb. Its bench runs all pass, coverage and
mutants meet their bars, and it gives the sustained workload's port trace of
the reference, which was recorded from the first RTL that passed the bench
(75d43c6). From here an RTL change needs a reason from a report, a review or a
failing test, and the functional ECO below is applied as a patch to a copy.
Two changes have followed, each for a failing test in the tile merge: it
sends no flit after ``tile_rx_ready`` falls (commit 0901c65, run ``td1``),
and a flit held across the fall takes one credit of the next link however
the tile spaces its credits (commit e5d18e0, run ``td2``).

The freeze also fixes the outline. The partition stays 213.84 x 51.84 um, the
height that its ring pins and the ring wires past the register files need,
and the top 237.82 x 356.94 um, the partition's width plus two side channels
and 1.5 times as tall, which is 84,887 um2. That is set by the tile pitch and the
partition height rather than by the 47% utilization, which the partition
misses at 37% (section Floorplan). The top's sign-off configuration holds the
die area to it as a goal.

Functional ECO
--------------

After netlist freeze one functional ECO is made in the top. It protects an
injection head that lane changes keep starving. The base revision omits it,
and both revisions are delivered with the same ports. The interface
specification gives the rule as seen at the ports (section Starved injection
head), and here we describe how it is built and checked.

The ECO adds a 5-bit wait counter for each injection head and a refusal term
in every lane-change grant, all in the top. The rule is:

* The counter counts the cycles in which the head is valid and is not
  injected. When the head has waited 16 cycles the counter holds at 16 and
  latches the head's own lane of that 16th cycle, which stays the head's own
  lane until it is injected.
* While the counter is at 16, lane changes into the latched lane, in both
  directions of that channel, are refused only in the first cycle in which
  the latched lane's slot in the head's direction is free. In that cycle the
  lane takes no lane change, so the head is injected there.
* The counter restarts from zero when the head is injected, into any lane.

Refusing only at the first free slot closes the case where a one-cycle
refusal at a fixed phase misses every free slot. Refusing both directions
closes the case where the injection and an opposite-direction lane change
would need the same partition input bus.

As an example, take the data channel with an eastbound head and lane 2 as
its own lane. The eastbound slots of every lane arrive full, and whenever
lane 2's slot is freed a lane change from lane 3 takes it, so the head
waits. After 16 cycles the counter holds at 16 and lane 2 is latched. Two
cycles later lane 2's eastbound slot arrives empty again. In that cycle the
arbiter refuses every offer into lane 2 (the eastbound one from lane 3 and
any westbound one), the head is injected into lane 2 eastbound, and the
counter returns to zero. The refused flits pass on their own lanes and offer
again in later cycles.

Design
~~~~~~

The counter, the latched lane and the latched direction sit in
``rs_inject_steer`` of each channel. Bit 4 of the counter says that the head
has waited. The own lane passes through a small module on each direction's
least occupied lane register (``rs_lane_hold``), which gives the latched
lane instead while bit 4 is set. The latch loads the own lane in every
cycle, which is the least occupied lane until bit 4 rises and the latched
lane after, so it holds the own lane of the 16th waiting cycle without an
enable. The head cannot change while it waits, so its direction is latched
with the lane (``latched_dir``), and the refusal reads registers and the
free slots only.

The steering names the held lane to a second small module in the top
(``rs_lc_refuse``). It refuses that lane while its slot in the latched
direction is free, and then shows the arbiter no free slot in that lane, in
either direction. ``rs_lc_arbiter`` itself is unchanged. A refused target
has no request, so its pointer stays and its lane counts as available for
the head. The partitions, the crossbar and the queues are not touched.

Both small modules are kept as modules in synthesis. Their outputs then stay
nets of the new netlist, and the layout ECO can move the gate inputs that
read the own lane and the free slots onto them, where a netlist optimised
across these borders left deep cones to be copied whole.

The base revision and the ECO revision differ at the ports only while a head
has waited 16 cycles. In that time the own lane is the latched one rather
than the least occupied one, and one cycle's lane changes into it are
refused. In the workload a head reaches 16 in 8 cycles but no refusal
fires, and its port trace is the same on both revisions. The base runs in
which a head reaches 16 are listed in the verification notes, section ECO
revision.

Building the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL stays frozen, and the ECO lives in ``eco/`` as patches to it:
``rtl.patch`` (steering, arbiter and top), ``model.patch`` (the rule in the
reference model) and ``tb.patch`` (the run ``+test=eco``, whose tasks are in
``eco/tb/azov_rs_eco_runs.svh``). ``make eco-tree`` copies every tracked file
but ``eco/`` into ``build/eco/tree`` and applies the patches with no fuzz, so
a patch that no longer fits stops the build. The sign-off description of
the ECO revision is ``designs/azov_rs_eco.json``, which names the files of
that copy.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco-tree``
     - the patched copy in ``build/eco/tree``
   * - ``eco-runs``
     - every run of ``design.json`` and ``+test=eco`` on the copy, with a
       probe that counts the cycles with a head at 16 and with a refusal
   * - ``eco-on-base``
     - ``+test=eco`` on the base with only the bench patched, which must
       fail
   * - ``eco-trace``
     - the workload's port trace of the copy against the reference
   * - ``eco-synth``
     - synthesis of the patched top in ``build/eco/synth`` and its
       registers and cells against the base
   * - ``eco``
     - ``eco-runs``, ``eco-on-base`` and ``eco-trace``

Size and timing
~~~~~~~~~~~~~~~

Synthesis of the patched top adds 16 registers, ``wait_count[4:0]``,
``latched_lane[1:0]`` and ``latched_dir`` in ``u_data_steer`` and in
``u_request_steer``, and removes none. The top grows from 10,777 to 10,895
cells, which is 118 cells against the 90 planned. The refusal modules and
the steering take the growth, and the other units change by a few cells
because synthesis optimises across their borders.

.. list-table::
   :header-rows: 1

   * - unit
     - base
     - ECO
     - change
   * - ``u_data_steer``
     - 115
     - 155
     - +40
   * - ``u_request_steer``
     - 117
     - 158
     - +41
   * - ``u_data_refuse``, ``u_request_refuse``
     - 0
     - 42
     - +42
   * - ``u_data_arbiter``, ``u_request_arbiter``
     - 219
     - 214
     - -5
   * - other units
     - 10,326
     - 10,326
     - 0
   * - top
     - 10,777
     - 10,895
     - +118

A fresh synthesis also resizes or changes the threshold flavour of
thousands of cells in units that the ECO does not touch, and renames some,
so the layout stage must not take that netlist over. It keeps the routed
gates and adds only what the new function needs (``runs/azov_rs_eco.rst``):
127 cells with the 16 registers, 5 removed, and 72 gate inputs moved onto
the new nets of the two small modules. On the routed top of release 1.1
the patch adds 138 cells and removes 10, two buffers feed the new flops'
scan enables, and repair after the patch adds, widens or swaps a few
cells. The layout then adds 158 instances, removes 10, moves 1 and resizes
4, one of which is also the moved one, so 172 of the 200 allowed instances
change (run ``eco3``). The partitions are not touched.

Every added, removed, moved or resized instance counts against the 200. A
resized cell counts because it takes another master in the base layers,
even where it keeps its place, and a cell that is both moved and resized
counts once. The sign-off configuration bounds the sum of the sign-off
command's four figures, which counts such a cell twice (173 in ``eco3``), so
it can only read higher than the stage's own count. On the top of release
1.2 the layout adds 142 instances, removes 10, moves 2 and resizes 11, two
of which are the moved ones: 163 by the stage's count and 165 by the
sign-off sum (``rel7``).

The new flops join existing ``fab_clk`` leaves and scan chain 64. A leaf
here is a net that clocks flops alone, and each new flop takes the leaf
whose nearest flop is closest to it. Some nets that the tree builder names
as leaves are upper branches, which feed leaf buffers and the register
files' clock gates, and a flop on one of them runs a buffer stage early. In
``rel6`` three new flops hung there arrived about 40 ps ahead of every
other register and set the ECO revision's fabric skew at 64.7 ps at slow,
against the base's 25.2 ps. On true leaves the skew is 24.5 ps at slow and
33.6 ps at fast (``eco3``), the base's within a picosecond, and on the
top of release 1.2 38.1 ps at slow against the base's 40.0 ps (``rel7``).

The refusal adds two gates to the free slots' path into the arbiter (a
select of the latched direction's free bit with an AND, and the mask of the
lane's free bits), and none to the offers' path. After the patch the routed
top misses setup by 40.6 ps on the request lane-change path, and sizing at
a 10 ps margin, with no new buffer, brings it to +9.3 ps in the layout tool
(run ``eco2``). On the routed top of release 1.1, sign-off reads +15.2 ps
setup and +11.1 ps hold in the ECO revision (``eco3``), against +38.2 ps
and +11.1 ps for the base (``rel6``). Flat timing reads +47.1 ps on the
worst lane change between partitions, against +101.2 ps for the base. The
refusal takes 114.6 ps of its take path, where 30 ps was reserved (section
Lane-change timing). On the top of release 1.2 sign-off reads +19.3 ps
setup and +5.3 ps hold in the ECO revision against +44.1 ps and +5.3 ps
in the base (``rel7``).

Limits
~~~~~~

The ECO helps only a head whose latched lane frees. The occupancy counts
every valid input slot, flits that eject included, so a lane whose free
slots all come from ejections reads as full. When every lane of the head's
direction reads 16, lane 0 is the own lane and is latched even if only
another lane ever frees. In a bench experiment with lane 3 freed by
ejection every four cycles and each slot taken by a lane change from
lane 2, the head waited 258 cycles in both revisions, until the lane changes
stopped. The design review lists this as row I4.
