Azov-RS interface
=================

Azov-RS is one stop of a mesh of rings. Four parallel bidirectional rings
(lanes 0 to 3) pass through it from west to east. Every lane carries a
320-bit data channel and an 80-bit request channel in each direction, so the
stop handles 16 slot streams (4 lanes, 2 directions, 2 channels). This
document gives everything that can be seen at the ports and registers, cycle
by cycle, in enough detail to verify the stop from it. The plan
(doc/plan.rst) gives the structure behind it.

Eastbound (E) traffic enters on the west edge (``rw<lane>_in_*``) and leaves
on the east edge (``re<lane>_out_*``). Westbound (W) traffic enters on the
east edge (``re<lane>_in_*``) and leaves on the west edge
(``rw<lane>_out_*``).

Revisions
---------

The stop is delivered in two revisions, the base and the ECO revision, with
the same ports and registers. The ECO revision adds one rule for an
injection head that has waited 16 cycles (`Starved injection head`_). Every
other rule in this document holds for both revisions. The two revisions
therefore show the same ports in every cycle until some head has waited 16
cycles, and a run in which no head waits that long is the same on both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - drives
   * - ``fab_clk``
     - 1.0 ns (10 ns in shift mode)
     - rings, crossbar, queues, tile port, register file
   * - ``fill_clk``
     - 1.0 ns (10 ns in shift mode)
     - the two fill-bus stages, unrelated to ``fab_clk``
   * - ``reg_clk``
     - 10 ns
     - the register port, asynchronous to ``fab_clk``

All ports other than clocks, resets and straps are sampled or launched on the
rising edge of the clock of their group (ring, tile: ``fab_clk``; fill:
``fill_clk``; register: ``reg_clk``).

The resets ``fab_rst_n``, ``fill_rst_n`` and ``reg_rst_n`` are active low and
asynchronous at the pins. Each passes a two-flop synchronizer in its own
domain, and ``fab_rst_n`` also passes one in the ``reg_clk`` domain. A reset
is seen inside its domain two to three clock cycles after the pin falls, and
released two to three cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``fab_rst_n``
     - 40 ns
     - three ``reg_clk`` cycles for the ``reg_clk`` synchronizer to see it,
       plus margin, so that ``reg_ack`` is forced low and the register
       handshake restarts
   * - ``fill_rst_n``
     - 4 ns
     - three ``fill_clk`` cycles for its synchronizer, plus one
   * - ``reg_rst_n``
     - 40 ns
     - three ``reg_clk`` cycles for its synchronizer, plus margin

The resets are independent. Any of them may be asserted at any time, alone or
together with others, and the straps are held steady throughout.

The partitions register the synchronized fabric reset once more, so the
fabric logic is in reset from at most four fabric cycles after ``fab_rst_n``
falls until two to four cycles after it rises. A port is judged only outside
that window of uncertainty. While ``fab_rst_n`` is in effect:

* every ring output sends empty slots (all 320 or 80 bits zero);
* ring inputs and tile inputs are ignored;
* ``tile_tx_ready`` is low, ``tile_tx_data_valid`` and ``tile_tx_req_valid``
  are low, and no credit is returned on ``tile_rx_*_credit``;
* ``reg_ack`` is held low by the ``reg_clk`` copy of the reset;
* every queue, credit count, occupancy count, reservation and register-file
  register returns to its reset value. Flits held in the stop are lost.

After the fabric reset the stop starts with no tile credits and grants its
own receive credits again (see `Tile port`_).

While ``fill_rst_n`` is in effect, ``fill_s_valid`` is low and
``fill_n_valid`` is ignored. Data bits are not reset.

While ``reg_rst_n`` is in effect, ``reg_ack`` is low, ``reg_rdata`` is zero
and ``reg_req`` is ignored. A register access that was accepted in the fabric
domain before ``reg_rst_n`` fell completes there, and its acknowledge is lost.
A ``reg_req`` that is still high when ``reg_rst_n`` ends is a new request, so
that access can be performed twice.

Straps
------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``strap_stop_id``
     - 7
     - this stop's number on its ring, 0 to ``strap_ring_stops`` - 1
   * - ``strap_ring_stops``
     - 7
     - N, the number of stops on the ring, 2 to 127
   * - ``strap_tile_depth``
     - 8
     - the tile's receive depth in flits for each channel, 1 to 255

Straps are static. They are not reset and are valid in the first cycle after
any reset. The next stop eastbound is ``(strap_stop_id + 1) mod N`` and
westbound ``(strap_stop_id + N - 1) mod N``.

Slots and headers
-----------------

A data slot is 320 bits: ``[255:0]`` payload, ``[287:256]`` check bits and
``[319:288]`` a 32-bit header. A request slot is 80 bits: ``[63:0]`` request
and ``[79:64]`` a 16-bit header. Both headers share the low 16 bits:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the slot holds a flit
   * - 1
     - ``eject``
     - the flit is for the stop that receives this slot
   * - 2
     - ``lc_req``
     - the flit asks the receiving stop to move it to lane ``lc_target``
   * - 4:3
     - ``lc_target``
     - target lane of the lane change
   * - 11:5
     - ``dest_stop``
     - destination stop
   * - 13:12
     - ``dest_lane``
     - preferred lane
   * - 14
     - ``dir``
     - 0 eastbound, 1 westbound
   * - 15
     - ``spare``
     - carried unchanged
   * - 31:16 (data only)
     - ``tag``
     - carried unchanged

An empty slot has every bit zero. A slot with ``valid`` 0 is empty whatever
its other bits hold, and the stop never sends such a slot with other bits set.

Headers arrive pre-decoded for the receiving stop. ``eject`` and ``lc_req``
are the only decoded fields. The stop acts on a received header as follows:

* ``eject`` 1: the flit is for this stop, whatever its lane. ``lc_req`` is
  ignored.
* ``eject`` 0 and ``lc_req`` 1 with ``lc_target`` different from the lane it
  arrived on: the flit asks for a lane change.
* anything else: the flit passes.

Re-decode
~~~~~~~~~

The stop re-decodes every header that it sends on a ring for the next stop
in the flit's direction, on the lane that it leaves on (L):

* ``eject`` = (``dest_stop`` equals the next stop's number)
* ``lc_req`` = not ``eject`` and (``dest_lane`` differs from L)
* ``lc_target`` = ``dest_lane``
* ``dir`` = the direction it travels
* ``valid`` = 1; every other field unchanged.

So ``eject`` is decoded from ``dest_stop`` alone on every lane, and
``dest_lane`` is only a preference that never delays ejection. The same rule
is applied to injected flits and to lane changes, on the lane they enter.

Payload protection
~~~~~~~~~~~~~~~~~~

The data payload is four (72,64) SEC-DED words. Word k (0 to 3) holds payload
bits ``[64k+63:64k]`` and check bits ``[8k+7:8k]`` of the check field.
The code is an extended Hamming code: data bit j (0 to 63) sits at the j-th
position, counting from 3, of positions 1 to 71 that are not a power of two
(bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and so
on). Check bit i (0 to 6) is the XOR of the data bits whose position has bit i
set. Check bit 7 is the XOR of all 64 data bits and check bits 0 to 6.

On ejection the stop recomputes the syndrome s (7 bits, recomputed check
bits 0 to 6 XOR received) and the overall parity p (XOR of all 72 received
bits):

.. list-table::
   :header-rows: 1

   * - s
     - p
     - outcome
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - check bit 7 flipped: corrected, single error
   * - 1 to 71
     - 1
     - the bit at position s flipped (a data or check bit): corrected, single
       error
   * - any other
     - any
     - double error: the word is queued as received, double error

Correction writes the corrected 72-bit word into the queue, so the tile
receives a clean codeword after a single error. A flit counts once as a
single-error flit if any of its words had a single error and none a double
error, and once as a double-error flit if any word had a double error.
Request flits carry no check bits.

Ring ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rw<l>_in_data``, ``rw<l>_in_req``
     - in
     - 320, 80
     - eastbound slots of lane l from the west neighbour
   * - ``rw<l>_out_data``, ``rw<l>_out_req``
     - out
     - 320, 80
     - westbound slots of lane l to the west neighbour
   * - ``re<l>_in_data``, ``re<l>_in_req``
     - in
     - 320, 80
     - westbound slots of lane l from the east neighbour
   * - ``re<l>_out_data``, ``re<l>_out_req``
     - out
     - 320, 80
     - eastbound slots of lane l to the east neighbour

The ring has no flow control. A slot on an input in cycle t leaves on the
output of the same direction in cycle t + 2 if it passes, so a lap of N stops
takes 2N cycles. A lane change leaves the target lane's output in cycle t + 2
too, so the four lanes stay slot-aligned.

Each cycle, for each lane, direction and channel, the outgoing slot is chosen
in this priority:

1. the incoming flit passes (valid, not ejected, not granted a lane change);
2. a lane change or an injected flit arrives from the crossbar;
3. the slot is empty.

Ejection
~~~~~~~~

Each lane ejects at most one flit per channel per cycle into its own 64-entry
queue. A flit that is not ejected circulates and comes back one lap later.

The decision uses a lap phase counter shared by the stop: ``phase`` counts
0 to 2N - 1 and wraps, and ``lap`` toggles when it wraps. Both are zero in
the first cycle after the fabric reset (the cycle whose input slots are the
first to be accepted). The priority direction of a cycle is E when
``phase[0]`` XOR ``lap`` is 0 and W otherwise. A flit that loses to the other
direction comes back after exactly 2N cycles, with the priority flipped.

For each lane and channel, a candidate is an incoming valid flit with
``eject`` set. The queue has room when its count, plus the flits decided for
ejection and not yet written, plus one for a held reservation, is below 64.
Each eject port keeps one reservation: a direction and a due cycle.

* When a reservation is due in this cycle, its direction ejects if it has a
  candidate and the count plus the flits in flight is below 64 (the held entry
  is its own). The reservation ends either way, and the other direction's
  candidate loses. A reservation taken while the queue was full can so find
  no room when due, and its flit then loses like any other.
* Otherwise, with one candidate it ejects if the queue has room. With two,
  the priority direction ejects if the queue has room.
* A candidate that does not eject (it lost to the other direction, to a due
  reservation, or found no room) takes the reservation if none is held after
  this cycle. With two such losers, the priority direction takes it. The
  reservation is due 2N cycles later, when that slot is back, and it holds one
  queue entry from now until then.

A flit that loses to the other direction with room in the queue ejects on
its next lap. A flit that finds no room either takes the reservation, and
then ejects within one lap once the tile has made room, or circulates until a
lap on which it takes it.

Lane changes and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is free for a lane change or an injection when the incoming slot is
empty or its flit ejects.

In each channel every lane makes at most one lane-change offer per cycle. A
direction offers when its flit is valid, does not have ``eject`` set, has
``lc_req`` set and has ``lc_target`` different from the lane. If both
directions would offer, the priority direction (as for ejection) offers and
the other flit passes.

The offer is granted when the target lane's slot in the offer's direction is
free and the arbiter picks it. Each target lane takes at most one incoming
flit per channel per cycle, in either direction, whether a lane change or an
injection. For each target lane the arbiter serves the offers aimed at a free
slot of it in round-robin order of source lane: it scans the source lanes
starting at a pointer, grants the first, and moves the pointer to the lane
after the granted one. The four pointers of a channel are 0 after reset. A
granted offer leaves its own lane's outgoing slot empty in that cycle (the
freed slot is not offered again), and an offer that is not granted passes on
its own lane.

In the ECO revision a lane may also refuse its lane changes for one cycle,
and then grants none (`Starved injection head`_).

Each channel has one injection queue. Its head flit carries ``dir`` from the
tile. Its own lane is the lane with the lowest occupancy in direction
``dir`` for that channel (the lowest lane number on a tie), where the
occupancy is the registered count of valid input slots of the 16 cycles
t − 17 to t − 2, for a head that takes the slot of input cycle t (on the
ring output in t + 2). The head is injected into the first available lane in
the order: own lane, then the others in increasing lane number. A lane is available when its
slot in direction ``dir`` is free and it takes no lane change in either
direction in that channel in that cycle. The injected flit is re-decoded for
the lane it enters. With no available lane the head waits. In the ECO
revision a head that has waited 16 cycles keeps the own lane that it had
then (`Starved injection head`_).

Starved injection head
~~~~~~~~~~~~~~~~~~~~~~

This rule belongs to the ECO revision only. It stops lane changes from
taking every free slot of a head's own lane for ever.

Each channel counts the cycles in which its head waits, that is, in which it
could be injected and is not. A head can be injected from cycle a + 4, where
a is the cycle in which its flit was on the tile pins, and not before the
cycle after the one in which the head ahead of it was injected. The count
holds at 16 and returns to 0 in the cycle in which the head is injected,
into any lane, and at a fabric reset.

In the cycle in which the head waits for the 16th time, its own lane is
latched, and it stays the head's own lane until the head is injected. While
the count is 16, the first cycle in which the latched lane's slot in the
head's direction is free is a refusal cycle. In that cycle the latched lane
takes no lane change in that channel in either direction, the offers aimed
at it pass on their own lanes, and the head is injected into it. The lane's
round-robin pointer does not move. Lane changes into other lanes, and into
the latched lane in all other cycles, are granted as in the base revision.

For example, an eastbound data flit is on the tile pins in cycle 100 while
the injection queue is empty. It could be injected from cycle 104, but lane
changes take every free eastbound slot, so it waits in cycles 104 to 119, and
lane 2, its own lane in cycle 119, is latched. Its count is 16 from cycle 120. Lane 2's eastbound
slot is next free in cycle 122, where an eastbound flit on lane 3 asks for
it. The lane change is refused and the flit passes on lane 3, a westbound
offer into lane 2 would be refused too, and the head leaves on
``re2_out_data`` in cycle 124.

Flits on one lane and direction keep their order. Flits that change lanes,
eject from different lanes or are injected into different lanes have no
order relative to each other.

Tile port
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``tile_tx_data``
     - out
     - 320
     - ejected data flit to the tile, header as it arrived at this stop
   * - ``tile_tx_data_valid``
     - out
     - 1
     - ``tile_tx_data`` holds a flit
   * - ``tile_tx_req``
     - out
     - 80
     - ejected request flit
   * - ``tile_tx_req_valid``
     - out
     - 1
     - ``tile_tx_req`` holds a flit
   * - ``tile_tx_data_credit``, ``tile_tx_req_credit``
     - in
     - 1 each
     - the tile returns one credit for that channel
   * - ``tile_tx_ready``
     - out
     - 1
     - the stop's receive side is ready (link-ready of the stop)
   * - ``tile_rx_data``, ``tile_rx_req``
     - in
     - 320, 80
     - flits from the tile to inject
   * - ``tile_rx_data_valid``, ``tile_rx_req_valid``
     - in
     - 1 each
     - the flit is valid
   * - ``tile_rx_data_credit``, ``tile_rx_req_credit``
     - out
     - 1 each
     - the stop returns one credit for that channel
   * - ``tile_rx_ready``
     - in
     - 1
     - the tile's receive side is ready (link-ready of the tile)

Both links are credit based, one flit per channel per cycle each way. A
sender may send a flit only while it holds a credit of that channel, and
spends one per flit. A receiver returns one credit per cycle at most on each
channel, as a one-cycle pulse.

A sender holds no credits from the cycle after the other side's link-ready
falls until it rises, and starts from zero when it rises. A receiver never
grants credits for entries that are in use: at link-up it returns one credit
for each free entry, a pulse a cycle, and afterwards one for each entry
freed. So a link can come up again after either side alone is reset, and no
flit held by the side that was not reset is lost.

Stop to tile: the stop's credit count for each channel starts at zero and
never exceeds ``strap_tile_depth``; a credit that would pass it is dropped and
sets ``LINK_STATUS.credit_error``. The stop sends while ``tile_rx_ready`` is
high and it holds a credit, and keeps any flit that it could not send. It
drops its credits in the cycle after ``tile_rx_ready`` falls. The tile takes
a flit that the stop sends in the cycle in which ``tile_rx_ready`` falls. A
credit that the stop returns in that cycle is void, and the stop grants that
entry again once the link is back. After that cycle the stop sends no flit
until the link is back and it holds a credit of the new link. Up to two flits
of each channel that the merge took before the fall and could not send leave
first then, each on a credit of the new link and each lane's in order;
meanwhile they are in no queue count.

Tile to stop: the injection queues hold 128 flits each. ``tile_tx_ready``
rises when the fabric reset ends (within five fabric cycles after
``fab_rst_n`` rises) and stays high until the next fabric reset. While
``tile_rx_ready`` and ``tile_tx_ready`` are both high, the stop returns
credits for free entries not yet granted. While ``tile_rx_ready`` is low the
tile holds no credits, the stop returns none, and a valid flit from the tile
is a protocol error that the stop ignores.

The merge sends at most one data flit and one request flit to the tile per
cycle. For each channel it takes the head of one of the four ejection queues
in round-robin order of lane over the non-empty queues: it scans from a
pointer, takes the first non-empty queue, and moves the pointer to the lane
after it. The pointer is 0 after reset. A flit sent in a cycle comes from
the queue chosen two cycles earlier. The merge can take from the same queue
in consecutive cycles, and a credit that the tile returns in cycle c can be
spent by a pick in cycle c + 1.

Latency: a data or request flit that ejects into an empty queue, and meets no
other flit in its queue or at the merge while the stop holds a tile credit,
leaves on ``tile_tx_*`` seven cycles after it arrived on the ring input (a
flit on the ring pins in cycle t is on the tile pins in cycle t + 7). The
limit is eight. Flits that meet at the merge leave one a cycle in round-robin
order. A flit from the tile is on a ring output six cycles after it arrives
at the earliest.

Throughput
----------

At full load every ring data input carries a valid flit in every cycle, and
the tile sends a data flit whenever it holds a credit and takes one every
cycle. Each of the eight data slot streams (four lanes, two directions) then
brings one slot a cycle into the stop, and the stop must move every one of
them: pass it, eject it or move it to another lane. That is the
requirement's 256 GB/s, 8 x 32 B at 1 GHz.

The stop's payload throughput is therefore counted on the ring inputs. A
data flit taken on a ring input counts its 32 payload bytes once, when it
first leaves the stop on a ring output or on ``tile_tx_data``. A flit still
in the stop at the end of the run does not count, and neither does a second
copy of a flit already counted. The figure is the bytes of the flits taken
in a window, divided by the window's length. At full load it is exactly 256
GB/s, and a single ring input slot that is lost or stalled in the window
brings it below that.

Injected flits do not count in it. An injection or a lane change refills a
slot that ejection freed, so it is the same slot of the same stream a second
time. Counting the ring outputs and the tile port together would count that
slot twice whenever it is refilled, would pass 256 GB/s with slots missing,
and would not show a lost slot.

Two more figures are reported beside it, and neither has a limit:

.. list-table::
   :header-rows: 1

   * - figure
     - counts
     - workload (run ``tp1``)
   * - payload throughput
     - data flits taken on the eight ring inputs and moved once
     - 256.0 GB/s (16,000 flits in 2,000 cycles)
   * - ring-output payload
     - valid data flits on the eight ring outputs
     - 233.9 GB/s (14,618 flits)
   * - tile payload
     - data flits on ``tile_tx_data``
     - 32.0 GB/s (2,000 flits)

A slot freed by ejection leaves full only when a lane change or the
injection head takes it. A channel has one injection head, which is
injected at most once a cycle and only in its own direction, while ejection
frees about 1.09 slots a cycle at full load. So the ring outputs are not
full. In the workload they carried 14,618 of 16,000 slots, a ring-output
utilization of 91.4% (run ``tp1``).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address, bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

The port uses a four-phase handshake on ``reg_clk``. The requester holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` steady and raises ``reg_req``.
The stop performs the access once in the fabric domain and raises
``reg_ack``, with ``reg_rdata`` already valid for a read. The requester then
drops ``reg_req``, and the stop drops ``reg_ack``. A new request may start
once ``reg_ack`` is low. ``reg_rdata`` changes only while ``reg_ack`` is low;
after a write it reads zero.

A fabric reset forces ``reg_ack`` low. An access still pending when the
fabric reset ends (``reg_req`` high, ``reg_ack`` not yet seen high) is
performed once after it, on the reset register file. So a write that reached
the register file before the fabric reset is lost with the reset and then
takes effect once, afterwards.

Register map
~~~~~~~~~~~~

Reads of unused addresses return zero and writes to them are ignored. Reads
have no side effects.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4152_5301
   * - 0x04
     - ``STRAPS``
     - RO
     - [6:0] stop id, [14:8] ring stops, [23:16] tile depth
   * - 0x08
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - 0x0C
     - ``LINK_STATUS``
     - RO, bit 31 W1C
     - [0] ``tile_rx_ready``, [1] ``tile_tx_ready``, [15:8] data credits
       held, [23:16] request credits held, [31] ``credit_error``
   * - 0x10 + 4l
     - ``SEC_COUNT<l>``
     - RO, W clears
     - single-error data flits ejected on lane l, 16 bits, saturating
   * - 0x20 + 4l
     - ``DED_COUNT<l>``
     - RO, W clears
     - double-error data flits ejected on lane l, 16 bits, saturating
   * - 0x30
     - ``INJ_COUNT``
     - RO
     - [7:0] data injection queue count, [23:16] request injection queue
       count
   * - 0x34 + 4l
     - ``EJ_COUNT<l>``
     - RO
     - [6:0] data ejection queue count of lane l, [22:16] request count

A write to a counter clears it in the cycle of the write; an error in the
same cycle is lost. ``credit_error`` is cleared by writing 1 to bit 31.

The queue counts and credit counts move every cycle under traffic, and a read
samples them at a fabric cycle that the crossing does not fix. They are exact
only while the stop is idle. A queue count includes a flit from the cycle
after it is written into its queue (three cycles after its eject decision)
until the cycle after the merge takes it, so a flit taken in cycle x still
counts in the room of the eject decision of cycle x.

Fill bus
--------

``fill_n_data[511:0]`` and ``fill_n_valid`` enter on the north edge and leave
two ``fill_clk`` cycles later on ``fill_s_data`` and ``fill_s_valid`` on the
south edge, unchanged. The stop does not look at the data.

Scan
----

``scan_en`` selects shift mode in which every clock runs at 10 ns.
``scan_in`` and ``scan_out`` are 72 bits wide. Bits 14l to 14l + 13 belong to
the chains of lane l's ring partition and bits 56 to 71 to the top's own. Each
``scan_in[i]`` feeds one chain that ends at ``scan_out[i]``. Chains never mix
clock domains and hold at most 250 flops. Until the chains are stitched,
``scan_out`` is tied low. In shift mode the ring, tile and register ports
carry no traffic.
