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
       levels: worst lane change +46.3 ps at the slow corner, partitions
       17.6 to 19.1 ps apart (the verification notes, section Own sign-
       off scripts)
   * - DR10
     - M7 over ``u_ring2`` was full. About 2,900 crossing signals and the
       supply needed 93% of its 3,343 tracks.
     - high
     - One lane-change bus each way per partition brings the crossing to
       about 2,110 signals, 69% with the via stacks, and the supply drops
       through M7 in columns kept clear of the buses.
     - global route of the top: M7 over ``u_ring2`` 51.4% (run ``place1``)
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


The reviewers also worked through these and found them sound: the 800 ring
pins per partition edge, the lone-flit latency, the full-load throughput with
pass priority, the slot alignment of the four lanes, the fill bus in the side
channels, the ring, tile, fill and register port budgets, the scan domains and
chain lengths, the size of the ECO and the count of 35 SRAMs. The RTL has
since grown past the flop estimate, which row I2 settles.

Rows I1 to I4 were found by implementation runs, not by a review round, and
the changes they made have had no review round of their own.
