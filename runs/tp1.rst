The payload figure (``tp1``)
============================

The plan held that every slot freed by ejection is refilled at full load, so
that each of the eight ring outputs sends 32 bytes a cycle, and the
workload's ``FIGURE payload_gbytes_per_s`` was taken as the measure of it.
The bench added up the valid data flits on the eight ring outputs and on
``tile_tx_data`` over its 2,000-cycle window, and reported 265.9 GB/s in
``rel6``. Counted apart, that was 14,618 flits on the rings (233.9 GB/s)
and 2,000 to the tile (32.0 GB/s). The figure went past 256 although the
ring outputs were not full, and a lost ring slot would have left it above
the goal.

The requirement counts slots of each direction: each moves one a cycle,
passed, ejected, lane-changed in or injected. We now count a data flit
once, by the ring input that brought it in the window, when it first
leaves the stop on a ring output or to the tile. A refilled slot is the
same slot again and adds nothing, and a copy of a flit already counted adds
nothing. The interface specification (section Throughput) gives the
definition. The bench prints the ring-output and tile payloads as figures of
their own, and ``make throughput-probe`` shows the target's figure falling
below 256 with one ring slot lost or stalled.

Figures
-------

All from the workload run of the frozen RTL in the project's simulator,
window cycles 470 to 2470. Verilator gave the same window and figures for
the clean and the lost-slot runs.

.. list-table::
   :header-rows: 1

   * - figure
     - counted as in ``rel6``
     - counted as now (``tp1``)
   * - ``payload_gbytes_per_s`` (the goal's, min 256)
     - 265.9 (ring outputs and tile added)
     - 256.000 (16,000 flits moved)
   * - ``ring_output_payload_gbytes_per_s``
     - not printed
     - 233.888 (14,618 flits)
   * - ``tile_payload_gbytes_per_s``
     - not printed
     - 32.000 (2,000 flits)
   * - the same with ``+fault=lost_slot``
     - 265.872, printed as 265.9
     - 255.984, 233.872, 32.000
   * - the same with ``+fault=stalled_slot``
     - 265.888, printed as 265.9 (the repeated flit counted again)
     - 255.984, 233.888, 32.000

::

   FIGURE payload_gbytes_per_s 256.000
   FIGURE ring_output_payload_gbytes_per_s 233.888
   FIGURE tile_payload_gbytes_per_s 32.000
   window: cycles 470 to 2470, 16000 data flits moved from the ring inputs, 14618 on the ring outputs, 2000 to the tile

The port trace is unchanged. ``make trace-check``, ``make
trace-netlist-base`` and ``make trace-netlist-eco`` passed, 2,959 cycles
each, and the ECO's thirteen runs, its run on the base and its workload
trace passed with the bench patch regenerated at the new line numbers.
The sign-off's bench check of the top (``--only bench --record``) passed
its twelve runs in Verilator with these figures:

::

   PASS  bench        17 of 17 items passed, 368 s
   figures: bench_payload_gbytes_per_s=256 bench_ring_output_payload_gbytes_per_s=233.89 bench_tile_payload_gbytes_per_s=32 bench_cycles=3004

The record of the top's bench figures was renewed from that run, because
the payload figure moved on purpose.

Why freed slots leave empty
---------------------------

``make throughput-analysis`` binds a counting probe into the top and runs
the workload. Over the same window its ring-output count equals the
bench's (14,618). Per lane and direction:

.. list-table::
   :header-rows: 1

   * - lane
     - freed by ejection
     - refilled by lane change
     - refilled by injection
     - left empty (head facing the other way)
     - empty outputs
   * - 0 E
     - 280
     - 16
     - 114
     - 150 (150)
     - 172
   * - 0 W
     - 258
     - 27
     - 121
     - 110 (110)
     - 127
   * - 1 E
     - 263
     - 28
     - 97
     - 138 (125)
     - 157
   * - 1 W
     - 278
     - 15
     - 116
     - 147 (123)
     - 168
   * - 2 E
     - 255
     - 25
     - 80
     - 150 (121)
     - 179
   * - 2 W
     - 285
     - 24
     - 100
     - 161 (129)
     - 181
   * - 3 E
     - 294
     - 21
     - 90
     - 183 (153)
     - 203
   * - 3 W
     - 257
     - 16
     - 70
     - 171 (125)
     - 195
   * - all
     - 2,170
     - 172
     - 788
     - 1,210 (1,036)
     - 1,382

Ejection frees 1.09 data slots a cycle, but the channel has one injection
head, which goes in at most once a cycle and only in its own direction.
Of the 1,210 freed slots that left empty, 1,036 did so while the head
faced the other way, and the other 174 while the head went into another
lane in the same cycle. Lane changes took 172 freed slots and left 172
slots of their own lanes empty, so they move holes without filling any.
No input slot was empty.

::

   PROBE head: shown in 2000 cycles, injected in 788 (235 into its own lane), waited in 1212
   PROBE head waits: no free slot in its direction 1147, every free slot taken by a lane change 65, beside an available lane 0
   PROBE wait of each head before injection (cycles: heads): 0: 312; 1: 176; 2: 124; 3: 74; 4-7: 89; 8-15: 13; 16-31: 0; 32+: 0; mean 1.54 over 788 heads
   PROBE tile: offered 788, accepted 788, credits returned 789 in 2000 cycles, injection queue mean 126.8, full in 434 cycles

The head was injected in 788 of 2,000 cycles. In 1,147 of its 1,212
waiting cycles no slot in its direction was free on any lane, and in the
other 65 lane changes took every one. Its own lane was lane 0 in every
cycle, because every lane's occupancy is 16 at full load and the tie goes
to the lowest lane, and 235 heads went into it. The injection queue stayed
full (126.8 entries on average), so the stop returned credits at the
injection rate and accepted every one of the tile's 788 flits, 0.39 a cycle
against a tile that would send one every cycle.

The RTL follows the interface specification here. The head never waited
beside an available lane, its own lane follows the occupancy rule, and the
model checked every slot. The shortfall comes from the specification's
single head per channel. A change that refills a freed slot in either
direction, such as a head per direction, would change the injections and so
the port trace, and needs a new reference. It stays open.

Not checked
-----------

The analysis covers the data channel only, in the one workload (seed 1).
The request channel and other loads were not analysed. The window of the
analysis is given to the probe as cycles 470 to 2470, and
``make throughput-analysis`` fails if the bench's window differs.
