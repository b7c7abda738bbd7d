Azov-RS design review
=====================

Before design work started, the plan went through one round of review by
reviewers who had taken no part in it and were given only the requirements
and the plan. They worked concrete cases through it cycle by cycle, checked
area and pin counts against the floorplan, recomputed the timing, clock and
power budgets, and reported only faults that they could show with a failing
case. Rows DR1 to DR13 are that round. The plan and the interface
specification were then fixed as each row says.

A second round went the same way through the cycle rules of the interface
specification and the planned ECO. Rows R2-1 to R2-4 are settled in the
interface specification, and R2-5 is settled by the ECO's rule in the plan,
section Functional ECO.

Severity is high where flits are lost, duplicated or stuck, or where a
sign-off limit is missed, medium where a stated bound or budget does not
hold, and low where logic is wasted. Tests are runs of the testbench
(``+test=NAME``), and the other runs are make targets or run records. All
the bench runs named below pass on the RTL (the verification notes, section
Results).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - DR1
     - Free slots were judged from the headers alone. On lane 2 both
       directions carry a flit for this stop, the westbound one ejects and
       the eastbound flit A has to pass. The arbiter saw lane 2 as free and
       granted flit C from lane 1 into it, so A or C was lost. A full queue
       did the same, and a header with both ``eject`` and ``lc_req`` set
       produced two copies. Deciding it after the input register cost about
       100 ps.
     - high
     - Eject, room and free are decided ahead of the input register and
       stored as ``ejects``, ``free`` and ``offers``, so the arbiter reads
       only flops. The re-decode never sets ``lc_req`` together with
       ``eject``, and ``eject`` wins on receipt.
     - ``+test=lanes`` (both directions eject on a lane that another lane
       targets, both header bits set) and ``+test=full`` (queue at 63
       with one flit in flight); the scoreboard checks that every flit
       leaves once
   * - DR2
     - The injection head was bound to one lane. Lane 1 had the lowest
       eastbound occupancy, but every eastbound slot on it was a passing
       flit, while the other lanes freed slots by ejecting. The head never
       left, the 128 entries filled and the tile link stopped.
     - high
     - The head goes into any available slot of its direction, its own lane
       first, with the own lane taken from registered occupancy counts.
     - ``+test=inject``: one lane saturated by through traffic, the others half
       loaded, injection goes on
   * - DR3
     - The merge served the fullest queue first. Lane 0's queue sat at 40
       with one flit in and one out every cycle, and a single flit in lane
       2's queue waited without bound.
     - medium
     - Round robin over the non-empty queues.
     - ``+test=latency``: one hot and one light ejection stream, the light flit
       waits at most three cycles more
   * - DR4
     - Paths beyond two per direction could never be used. A lane whose
       slot carries its own offer cannot receive in that direction, so only
       two lane changes fit per direction, and three or four paths per
       direction were dead logic.
     - low
     - One offer out and one lane change in per lane and channel, in either
       direction. ``LC_PATHS`` counts paths per channel, and all four can be
       used (two each way).
     - ``+test=lanes``: four lane changes in one channel in one cycle, and
       every path by source, target, direction and channel
   * - DR5
     - The latency bound failed for flits that arrive together. Four lanes
       eject into empty queues in one cycle, the merge sends one a cycle,
       and the last flit reaches the tile ten cycles after it arrived.
     - medium
     - The bound is stated for a lone flit (seven cycles against a limit of
       eight), and flits that meet at the merge leave in round-robin order.
     - ``+test=latency``: lone-flit latency of seven cycles on every lane,
       direction and channel, and the order of four simultaneous
       arrivals
   * - DR6
     - The header re-decode used configuration registers that the fabric
       reset clears. Stop 37 was reset alone, and for about 90 cycles,
       until its stop number was written again, it re-decoded passing flits
       as stop 0 and sent them astray.
     - high
     - Stop number and ring length come from static straps.
     - ``+test=resets``: fabric reset alone in traffic, the first flits after
       it re-decoded from the straps
   * - DR7
     - Tile credits could not be set up again after a fabric reset. The
       reset dropped 88 queued flits. Granting 128 credits afterwards
       overran a tile that still held 40, and granting none deadlocked the
       link.
     - high
     - A link-ready signal each way. A sender holds no credits while the
       other side is not ready and starts from zero when it becomes ready.
       How credits are then returned is R2-1.
     - ``+test=resets`` and ``+test=links``: fabric reset in traffic in both
       link directions, tile ready drops
   * - DR8
     - ``reg_ack`` could rise during a fabric reset, and ``reg_rdata`` could
       change while ``reg_ack`` was high. With the acknowledge 1 ns ahead of
       ``fab_rst_n``, its synchronizer raised ``reg_ack`` inside the reset,
       and with a short reset the access ran twice.
     - high
     - ``fab_rst_n`` is synchronized into ``reg_clk`` and holds ``reg_ack``
       low, read data is captured in a ``reg_clk`` register, the fabric
       reset has a minimum length, and a pending access runs once after the
       reset.
     - ``+test=regport``: fabric reset of minimum length in each ``reg_clk``
       cycle of a write and of a read; ``+test=resets``: an access in
       the first cycles after each reset
   * - DR9
     - The lane-change budget had no clock skew and no clock-path OCV. With
       partitions allowed 100 ps apart, ``u_ring0`` launching 100 ps late
       left -17 ps, and clock OCV took it to -43 ps.
     - high
     - Budget lines of 40 ps for skew between the partitions' registers and
       26 ps for clock-path OCV, with the 40 ps checked by flat timing.
     - ``make check-flat-timing`` and ``make check-clock-skew`` on the routed
       levels: worst lane change +115.6 ps at the slow corner, partitions
       15.6 to 17.2 ps apart (run ``rel7``; the verification notes, section
       Own sign-off scripts)
   * - DR10
     - M7 over ``u_ring2`` was full. About 2,900 crossing signals and the
       supply needed 93% of its 3,343 tracks.
     - high
     - One lane-change bus each way per partition brings the crossing to
       about 2,110 signals, 72% with the seven drop columns, and the supply
       drops through M7 in columns kept clear of the buses.
     - global route of the top: M7 over ``u_ring2`` 51.4% (run ``place1``),
       53.3% with seven columns (run ``top2``)
   * - DR11
     - The top's cell count left out the port buffers. The 6,400 ring port
       buffers and a crossbar of 12,800 cells at four paths put the top
       above 21,800 cells against its 17,000.
     - medium
     - Port buffers are counted in the top, and the crossbar shrinks to
       about 3,200 cells with each path bound to its target lane.
     - cell count by unit at first synthesis (run ``synth1``): the top holds
       19,247 cells with its port buffers, the crossbars 3,261
   * - DR12
     - The IR split gave the top too little. Kit power scaled to about
       2.1 W/mm2 gives 1.7% to 3.5% drop in the top's mesh against its
       share of 2%.
     - medium
     - 2.5% for the top and 0.5% for a partition, each rail on its own
       50 um bump grid, and feed points the size of a bump pad.
     - sign-off ``ir`` at both levels (the top has pad-sized feed points on its
       bumps); the result stands in the README
   * - DR13
     - The take fan-out did not fit the 150 ps receive segment. The 320 mux
       selects across 214 um took 157 to 165 ps at the slow corner.
     - medium
     - Take and grant are budgeted apart from the flit, with 310 ps to
       receive.
     - the partition's sign-off timing with the split budgets (``make signoff-
       rs_ring``)
   * - R2-1
     - Full credit depth granted at link-up overflows a receiver that still
       holds flits. The tile is reset alone while the injection queue holds
       100 flits, the stop grants 128 credits at link-up, and the tile's
       128 flits overflow the queue.
     - high
     - A sender starts from zero credits at link-up, and a receiver returns
       one credit pulse for each free entry, then one for each entry freed.
     - ``+test=links``: tile ready drop with the injection queue at 100 of 128,
       and a fabric reset while the tile's receive buffer is full
   * - R2-2
     - Round-robin ejection fails with an even lap. A round robin that
       alternates the directions every cycle is in the same state every 2N
       cycles, and a lap of N stops takes 2N cycles. A flit that lost to the
       other direction therefore comes back when the other direction is
       favoured again, and in steady traffic it loses on every lap. A flit
       that finds the queue full can meet the same fate.
     - high
     - Lap-phase priority that flips every lap, and one reservation per
       eject port for a loser that found no room. Lane-change offers take
       turns by the same priority.
     - ``+test=starve``: both directions of lane 0 bring a flit for this stop
       every cycle on a closed ring, every flit ejects within three
       laps; ``+test=full`` for the reservation with a full queue
   * - R2-3
     - Two full lanes whose flits prefer each other's lane never progress
       if ejection depends on the lane. No slot is ever free, so no lane
       change is granted, and a flit that may only eject on its preferred
       lane circulates for ever.
     - high
     - ``eject`` is decoded from ``dest_stop`` alone on every lane, and
       ``dest_lane`` is only a preference.
     - ``+test=lanes``: two full lanes whose flits prefer each other's lane
       make progress
   * - R2-4
     - An injection and a lane change in the opposite direction need the
       same partition input bus. The head is injected eastbound into lane 2
       while a westbound lane change from lane 0 is granted into lane 2, and
       one of the two flits is lost.
     - high
     - A lane that takes a lane change in either direction accepts no
       injection on that channel in that cycle.
     - ``+test=inject``: an injection and an opposite-direction lane change
       aimed at one lane in one cycle
   * - R2-5
     - The ECO's one-cycle refusal can miss every free slot. If the refusal
       falls at a fixed phase and the head's lane is free only at other
       phases, lane changes keep taking the free slots and the head still
       starves.
     - medium
     - The ECO refuses lane changes into the head's latched lane, in both
       directions, in the first cycle in which that lane's slot in the head's
       direction is free. Built as a patch to a copy of the frozen RTL
       (the plan, section Functional ECO).
     - ``+test=eco`` on the ECO revision (``make eco-runs``): the own lane
       is free once every 17 cycles and a lane change takes it every time,
       in each channel and direction, and the head goes in 19 cycles after
       it could first have gone. The same run on the base (``make
       eco-on-base``) leaves the head waiting 218 cycles, until the lane
       changes stop. The run also covers the restart and a refusal that
       meets an opposite-direction lane change
   * - I1
     - The lane-change launch missed its 110 ps segment. After placement
       every offer path took about 134 ps: the flop, an inverter after its
       only output, the 2:1 offer mux and the port buffer.
     - high
     - An offer register beside the input register, loaded at the same edge
       with the offering direction's re-decoded flit and held inverted, so
       each flop drives its pin directly (the plan, section Pipeline).
     - run ``place2``: worst offer path 113.6 ps placed; the partition's
       sign-off timing
   * - I2
     - The partition held 3,086 flops in the first RTL and 3,491 with the
       offer register, more than 12 scan chains of 250 can take.
     - medium
     - 14 chains per partition and 16 in the top, 72 scan bits (the
       interface specification, section Scan).
     - ``make check-floorplan`` and ``make check-scan-shift``: 14 chains of
       249 to 250 flops, every chain shifts intact
   * - I3
     - The partition cannot reach 47% utilization. At 39 um tall the 800
       ring wires past the 28 um register files did not route.
     - medium
     - None found: the partition stays 50.8 um tall at 37% and the miss is
       listed as pending (run ``place1``).
     - ``make check-floorplan`` (open)
   * - I4
     - The ECO cannot help a head whose lane frees only by ejection. A
       flit that ejects counts as a valid slot, so with every eastbound
       slot holding a flit all four lanes read 16 and lane 0 is the own
       lane. Lane 3 frees a slot every four cycles by ejection and a lane
       change from lane 2 takes each one. The head latches lane 0, which
       never frees, and waits 258 cycles in both revisions, until the lane
       changes stop.
     - medium
     - None yet. Latching the lane whose slot freed last would close this
       case, but that changes the ECO's rule.
     - a bench experiment on the ECO revision (open)
   * - I5
     - The partition's minimum input delays at the lane-change, pop and
       reset inputs (5 to 18 ps) hold only while the top's launching
       registers stand within 40 ps of the partitions' registers at the
       fast corner. The plan bounds the top against the partitions only at
       100 ps, so a top whose tree put those registers 60 ps early would
       miss hold inside the partition, where neither level's own timing
       sees it.
     - medium
     - The derivation takes the whole 40 ps window and no credit for the
       top's repeaters and hold buffers (run ``rp2``).
     - flat timing of both levels at every corner in each release run


The reviewers also worked through these and found them sound: the 800 ring
pins per partition edge, the lone-flit latency, the full-load throughput with
pass priority, the slot alignment of the four lanes, the fill bus in the side
channels, the ring, tile, fill and register port budgets, the scan domains and
chain lengths, the size of the ECO and the count of 35 SRAMs. The RTL has
since grown past the flop estimate, which row I2 settles.

Rows I1 to I5 were found by implementation runs, not by a review round, and
the changes they made have had no review round of their own.

Partition floorplan, second round
---------------------------------

Before the layout run of the turned floorplan (run ``fp2`` in
``runs/rs_ring_floorplan2.rst`` on the ``ringfp`` branch), a reviewer who had
no part in it recomputed its figures from the placed DEF of ``fp2``, the
partition's settings with the variant ``turned`` applied, the top's
floorplan scripts and the routed top. Rows of severity none confirm a figure
of the run record. Static drop was estimated the way sign-off measures it,
with each net fed over its own M6 straps, the instance powers of the
signed-off partition's sign-off run and the kit's resistances. On the
signed-off partition this estimate gives 0.35% on VDD and 0.46% on VSS, the
figures that sign-off reported.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - finding
     - severity
     - resolution or figure
     - covering run
   * - F1
     - Each side edge holds 576 ring pins on M4, one on every M4 track
       (0.048 um) from y = 1.500 to 31.644 um, and 224 on M6, on every
       second free track (0.128 um) from 1.548 to 39.884 um. The edge
       offers 872 positions for its 800 pins. The band side holds 1,305
       pins on M5, at the same x as in the signed-off layout, and the far
       side none. Every pin is centred on a track of its own layer.
     - none
     - As the run record states. The top's 0.192 um step keeps the ring
       pins on its own M4 and M6 tracks in both orientations.
     - ``fp2``
   * - F2
     - A vertical cut through any turned file crosses 649 M4 tracks below
       the files' halo (y = 31.652 um) and 20 inside it, and 555 M6 tracks
       clear of the 13 straps. That is 1,204 tracks for the 800 ring wires
       and the logic's own wires, and the M4 ring pins alone take 576 of
       the 649 M4 tracks. Counted the same way, ``fp1`` has 238 M4 tracks
       and the signed-off floorplan 418, not 433.
     - none
     - The record's 649 + 555 and 238 + 555 stand. Its signed-off figure
       should read 418 + 692 (1,110), which leaves the comparison as it
       is.
     - ``fp2``, ``fp1`` and the signed-off placement
   * - F3
     - The partition keeps its width of 213.84 um, so ``u_ring2`` still has
       3,341 M7 tracks (the plan's 3,343 rounds the width to 214 um). The
       crossing is 2,087 signals, the 1,305 band pins of ``u_ring3`` less
       the 28 scan bits that leave south, plus the tile's 810. The top now
       has seven supply columns of 3 um (about 47 tracks each) where the
       plan counts four, so by the plan's rule M7 is
       (2,087 + 329) / 3,341 = 72.3% used.
     - low
     - Under the 78% hold, with about 190 tracks left for detours. M7 runs
       north to south, so the shorter partition changes neither count, and
       the 51.5% measured in run ``be7`` carries over. The plan's 69%
       (four columns, 2,111 signals) and its interface table, which lists
       25 scan pins where the partition has 29, are out of date whether
       or not ``fp2`` is taken.
     - global route of the top with the new partition views
   * - F4
     - Packed about the die's centre, the partitions land where the record
       puts them (``u_ring0`` from 282.816 to 324.396 um, ``u_ring3`` from
       32.556 to 74.136 um). The band edges of ``u_ring0`` and ``u_ring3``
       are 208.68 um apart against 229.42 um today, and the clock pin of
       ``u_ring0`` is 48.00 um beyond that of ``u_ring1`` against
       58.37 um. Both channels between outer and inner partitions come out
       at 6.42 um, not 6.48 and 6.42 um.
     - none
     - Figures confirmed, but they rest on the strips of row F6.
     - the top's stacking and snapping redone by hand
   * - F5
     - Cells, taps and register files cover 2,410.8 + 20.4 + 1,638.6 =
       4,069.8 um2 of the 212.76 x 40.50 um core (8,616.8 um2), which is
       47.2%, or 47.0% without the taps. The die is 213.84 x 41.58 um,
       8,891.5 um2.
     - none
     - Meets 47 +- 3% and the 9,600 um2 goal. The floorplan check passes
       on ``fp2`` with the variant applied, and the utilization and die
       area rows of ``signoff/pending`` would then have to go.
     - ``fp2``
   * - F6
     - With the band kept at 112.68 um, the north and south strips grow to
       32.54 and 32.56 um. The plan names these strips apart from the
       channels, but it sizes them at 12 um, and both the top's floorplan
       script (``strip`` against ``max_channel``) and the floorplan check
       (items ``channel north strip`` and ``channel south strip``) hold
       them to the requirements' 12 um channel limit. The packed top
       fails both.
     - high
     - None that keeps the gain. The lane-change wire is the die height
       less both strips and two partition heights, so with 12 um strips it
       is 356.94 - 24 - 2 x 41.58 = 249.8 um however the rest is split
       (249.58 um after the top's snapping, with a band of 153.58 um).
       That is 20.2 um longer than today, and the clock root at the band's
       centre moves from 56.34 to 76.79 um from the pins of ``u_ring1``
       and ``u_ring2``. Flat timing of the lane change (+46.3 ps today) and
       the 40 ps between partitions must be redone on that outline before
       ``fp2`` is taken.
     - layout run of the turned floorplan, with the top rebuilt at 12 um
       strips
   * - F7
     - The router's pin access finds a point for every file pin, as the
       record says, but every point is a via up to M5 at the pin's centre
       (y = 32.664 um, 12 nm off the M4 track at the file's edge). The
       partition's M5 straps (0.12 um wide, one every 1.35 um) run from
       the band side across the whole pin row. On 136 of the 1,442 signal
       pins a strap covers the via's M5, and on 166 more it stands within
       the 72 nm that M5 must keep from a wide shape, 302 pins in all or
       42 to 46 a file. Upright, the files are reached on M4 from the side
       and never met this.
     - high
     - Cut the M5 straps where they cross the pin row, from the halo
       (y = 31.65 um) to about 32.8 um, so that the access wires can jog
       onto the pins' tracks inside the halo. Then repeat the pin access
       and route the file row in detail before the whole layout run.
     - layout run of the turned floorplan
   * - F8
     - Each file is crossed by one M6 strap of each net, VSS at 34.29 um
       (1.64 um above its lower edge) and VDD at 36.99 um. The 222 via
       stacks reach 14 to 16 of the 18 VDD rails and 16 to 17 of the 19
       VSS rails of a file, and no VSS rail is joined to an M5 strap of
       its own net. The static drop estimate on the placed DEF of ``fp2``
       gives 0.34% on VDD and 1.04% (7.3 mV) on VSS, against the
       partition's 0.5%. The worst VSS nodes are the seven files (6.8 to 7.3 mV),
       while the rest of the partition stays under 2.3 mV.
     - high
     - More M6 over the file row, such as one more strap of each net near
       y = 39.7 um or straps at half the pitch over the row, with the
       estimate repeated on the new grid before the layout run. Each added
       strap costs about four of the 72 spare M6 pin positions.
     - static drop estimate on ``fp2``, sign-off ``ir`` of the layout run
   * - F9
     - Each file has a hold zone of 25.46 x 5 um (127 um2) under its pins.
       After the global route of ``fp2`` the zones hold 24 to 112 hold
       buffers each and are 8 to 12% filled, against a limit of 50%.
     - none
     - Room is ample.
     - ``fp2``
   * - F10
     - The 29 scan pins of the partition stand where they stood, so the
       top's scan ports stay in line with them. Packed, the wire from the
       south edge to the scan pins of ``u_ring3`` grows from 63.77 to
       74.14 um, and from the north edge to those of ``u_ring0`` from
       63.76 to 74.12 um. With 12 um strips they shrink to 53.78 and
       53.58 um.
     - none
     - These ports have 2 ns in shift mode, so either outline is fine.
     - ``fp2``
   * - F11
     - Beside each partition, 576 ring ports now stand on every M4 track
       over 30.1 um, each with its port buffer in the 12 um side channel
       on the same line. The top was built with ring ports on every second
       track (500 on M4 and 300 on M6 beside each partition), so its side
       channels have never been routed at this density.
     - medium
     - Not shown yet. The top's layout run must place and connect the
       ring port buffers in the side channels before ``fp2`` is adopted.
     - layout run of the top with the new partition views
   * - F12
     - The report folder of ``fp2`` holds detailed-route, ECO and final DRC
       reports that are byte for byte those of the signed-off layout, so
       its empty ``final_drc.rpt`` says nothing about ``fp2``.
     - low
     - Drop them from that folder, and read the figures of ``fp2`` from
       its own stage logs.
     - ``fp2``

Rows F6 to F8 stand against taking ``fp2`` as it is. F7 and F8 can be
mended inside the partition's grid. F6 cannot, because the lane-change wire
gets shorter only with strips wider than the requirements allow.

The layout run of the turned floorplan (run ``fp2r``) mended F7 by breaking
the M5 straps at the files' pin rows, which took the pins without an access
point from 297 to 0. It then stopped at 6,823 routing violations in the pin
rows, because the turned files' M4 pins stand 96 nm apart and each pin's
84 nm landing comes within 12 nm of the next. No setting of the flow gets
round that, so the partition keeps its upright files, F6 and F8 were not
taken further, and the utilization and outline misses stay pending.

Hand-off reading of release 1.1
-------------------------------

Release 1.1 (run ``rel6``) was read as chip integration would read it: the
README, the plan, the interface and integration notes, the constraints, the
sign-off configurations, the flow scripts, the run records and the record
of figures. Rows H1 to H10 are what that reading found, each with the run
that now shows it. They are implementation findings, like rows I1 to I5,
and have had no review round of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - H1
     - The workload's payload figure added the eight ring data outputs and
       the tile data output. It read 265.9 GB/s while the ring outputs were
       91.4% full, so a slot refilled by injection counted on top of the
       flit that ejection took from it, and the figure would have stayed
       above 256 with a ring input slot lost.
     - high
     - The figure counts each data flit taken on a ring input once, when it
       first leaves the stop (the interface specification, section
       Throughput). The ring-output and tile payloads are figures of their
       own.
     - ``make throughput-probe``: 256.000 on the workload, 255.984 with one
       slot lost or stalled (run ``tp1``)
   * - H2
     - The plan said that every slot freed by ejection is refilled. Of
       2,170 data slots freed in the workload's window, lane changes took
       172 and injection 788, and 1,210 left the stop empty, 1,036 of them
       while the channel's one injection head faced the other direction.
     - medium
     - None in this release. The RTL follows the interface specification,
       which gives each channel one head that goes in once a cycle and
       only in its own direction. A head per direction would refill more
       slots and change the injections and so the port trace. The plan now
       says what is refilled.
     - ``make throughput-analysis`` (run ``tp1``), open
   * - H3
     - The timing models derated their setup and hold arcs but not their
       clock-to-output arcs, and the least period alone held the 27 ps
       uncertainty, while the integration notes asked the chip to derate
       the clock-to-output arcs itself. A chip that derated the cell as a
       whole would have derated the checks twice.
     - medium
     - One rule at both levels: every timing arc carries the 5% derates
       (10% on the register files) and none carries clock uncertainty. The
       chip gives the cell a derate of 1.0 and adds its own uncertainty.
       The old models gave or cost the top nothing, within 0.2 ps.
     - ``make check-models``: every port group within 2 ps of flat timing
       at slow and fast in both revisions, and models of the old rule fail
       it by up to 32 ps (run ``tm1``)
   * - H4
     - Both levels held ``scan_en`` by case analysis in both modes, so the
       enable tree and the enable pins of 17,004 scan flops and of the
       register files' clock gates were timed in no mode, and the
       partition's views had no arc at ``scan_en``.
     - medium
     - Shift mode leaves the enable free at both levels with the tester's
       2 ns input delay, and the views carry its arcs. It met at the first
       try, so no layout step changed. The tester allows 1.3 ns between an
       enable change and the next clock edge (the integration notes,
       section Scan).
     - sign-off of every level and revision in shift mode, flat timing rows
       of the enable, the view check (run ``se1``)
   * - H5
     - Sign-off times without crosstalk, and the top's long buses have run
       side by side on M7 over the partitions since their repeaters went
       (run ``rp1``). With the data nets' coupling counted twice, the top's
       1,000 worst setup paths fell to -79.8 ps (tile port inputs and the
       south fill bus), and the ECO revision's lane-change steering paths
       to -112 ps.
     - high
     - Partly cured. Repair's noise cures act on the nets of the 131 path
       ends that the bound failed (614 buffers), which took the top's
       bound to -35.1 ps. Longer lists moved the misses to other nets. The
       ECO revision's own steering paths are not cured.
     - ``make crosstalk-azov_rs`` and ``make crosstalk-eco`` (runs
       ``xt1``, ``xt2``), open
   * - H6
     - In the partition the ring input cones lose up to 38.5 ps of setup
       with their coupling doubled, against 5 to 11 ps of margin, and the
       short ring and lane-change input paths lose up to 12.4 ps of hold
       with it left out.
     - medium
     - None found. Twice the spacing on 78 and then 175 nets cut their
       coupling share from about 65% to 40 to 51% but moved the misses to
       other nets of the same cones, and a larger hold margin at the ports
       left them where they were.
     - ``make crosstalk-rs_ring`` (runs ``xt1``, ``xt2p``), open
   * - H7
     - Three of the ECO's new registers hung on a net that the tree
       builder names as a leaf but that drives two leaf buffers and three
       clock gates. They skipped a buffer stage, arrived 40 ps ahead of
       every other register and set the ECO revision's fabric skew at
       64.7 ps at slow, against the base's 25.2 ps.
     - low
     - The ECO's layout stage takes as a leaf only a net that clocks flops
       alone, and judges it by its nearest flop.
     - ``make checks-eco`` (the skew check names its earliest and latest
       register), run ``eco3``
   * - H8
     - The ECO's refusal term costs the lane-change take path 114.6 ps,
       where the plan reserved 30 ps: three refusal gates ahead of the
       arbiter (91.0 ps) and more load on the partition's free-bit output
       (23.7 ps). The path had 158.3 ps of slack in the base.
     - medium
     - None needed in this revision, which meets, but with little to
       spare: on the top of release 1.2 the worst lane change reads
       +14.7 ps in the ECO revision against +115.6 ps in the base. The
       plan's lane-change table now gives the measured split.
     - flat timing of both revisions (runs ``eco3``, ``rel7``), open
   * - H9
     - The ECO revision's configuration bounded ``cells_added`` and
       ``cells_moved`` apart at 200 each, so 400 changed instances would
       have passed, and resized cells counted nowhere.
     - medium
     - One goal bounds the sum of added, removed, moved and resized cells
       at 200. A cell that takes another master counts once in the
       project's count, and the sign-off's sum counts a cell both moved and
       resized twice, so it reads one higher.
     - ``make count-eco`` and the ECO revision's ``goals`` (run ``eco3``)
   * - H10
     - The integration notes gave M9 straps of 1.8 um every 12.5 um where
       the routed top has 1 um every 4.2 um, and still listed the ECO views
       and a 6% drop as open. The run table put the top's slack on rows of
       both levels, gave its area column two meanings and used ``int1``
       and ``int2`` for two runs each. The plan mixed 2,111 and 2,087
       crossing signals, and row DR9 cited +46.3 ps from an earlier layout.
     - low
     - Each corrected from the routed databases and the run records, and
       the run table has one row per level.
     - the integration notes, the plan and ``runs/runs.csv``
