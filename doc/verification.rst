Azov-RS verification
====================

The stop is checked by one self-checking testbench, ``azov_rs_tb``
(``tb/``), written from the interface specification and not from the RTL.
It drives every port of ``dut``, an unmodified ``azov_rs``, and compares
every output in every cycle with a cycle-level reference model
(``model/rs_model_pkg.sv``) that runs beside it. The same bench is the
sign-off bench: its twelve runs are the ``plusargs`` of ``design.json``, and
the workload run gives the throughput figure, the activity for power and the
port trace that later RTL must match.

Testbench
---------

Each fabric cycle the bench samples all pins, hands them to the model and
drives the next inputs. The model runs two cycles behind the pins, because
a slot that enters in cycle t leaves in cycle t + 2. By then it has seen
what the stop did with cycle t. A scoreboard keeps every flit that entered
the stop (from a ring input or the tile) and removes it when it leaves on a
ring output or the tile port. A flit that leaves twice, or that was never
taken in, is an error, and so is one still in the stop after the run
drains. Flits held when a fabric reset acts are lost by the specification,
so the scoreboard drops them there.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/azov_rs_tb.sv``
     - clocks, resets, ``dut``, traffic, the tile agent, assertions and the
       twelve runs
   * - ``tb/rs_tb_pkg.sv``
     - random source, flit builder, scoreboard and trace digest
   * - ``tb/rs_reg_agent.sv``
     - register requester and handshake checker on ``reg_clk``
   * - ``tb/rs_fill_agent.sv``
     - fill-bus driver and checker on ``fill_clk``
   * - ``model/rs_model_pkg.sv``
     - reference model, SEC-DED coder and header re-decode
   * - ``model/rs_model_stop.sv``
     - the model as a behavioural stop with the ports of ``azov_rs``

The fabric clock takes its period from ``+period_ns``. ``fill_clk`` runs
0.5% slower and starts a quarter period late, so its edges drift across the
fabric edges. ``reg_clk`` runs at ten fabric periods with a phase that
depends on the run and seed, except in the workload run (see Port trace).
The three clocks start once the run's settings are read. Before commit
e6b5739 they read the periods and the phase before the main block had set
them, so every run had the same phase, with ``reg_clk`` rising on a falling
``fab_clk`` edge. The bench draws from its own xorshift source
seeded by ``+seed``, so a run repeats exactly in any simulator. It never
looks inside ``dut``, writes no file and stops with a watchdog after
40,000 fabric cycles, or 600,000 with ``+saturate``. The last line is
``BENCH PASS`` or ``BENCH FAIL`` followed by ``$error``.

What the model checks
---------------------

The model follows the specification where it fixes a cycle: passing and
lane changes in two cycles, the lap phase and reservations of every eject
port, the lane-change round robin, the re-decode, SEC-DED correction, the
merge round robin and the seven-cycle lone-flit latency. Every ring slot is
compared bit for bit in every cycle, empty slots included, and so are both
tile outputs, which must be all zero when their valid is low.

Where the specification leaves a latency open, the model takes the design's
choice from the pins and checks it against the rules instead. Each such
choice is bounded.

.. list-table::
   :header-rows: 1

   * - open point
     - how it is judged
   * - end of the fabric reset, two to four cycles after the pin rises
     - the first passing flit that comes out tells the cycle, and with it
       the lap phase; the bench puts passing flits in all of those cycles
   * - start of the fabric reset, up to four cycles after the pin falls
     - outputs may be either normal or empty there, and must be empty after
   * - ``tile_tx_ready`` after a reset
     - low until the reset ends, high at the latest five cycles after the
       pin rises
   * - queue room near a full queue, which depends on when a pop counts
     - pop lags of zero to four cycles are tried, and the slot on the ring
       output decides when they disagree
   * - when the injection head is ready, and the occupancy window
     - an injected flit must be the head, six cycles after it arrived at the
       earliest, in a free slot of its direction, and in the lane that the
       lowest occupancy gives for one window lag kept for the whole run; a
       head may not wait six cycles beside a free slot
   * - credit latency to the tile
     - the merge may wait only while it cannot be sure of a credit
   * - flits that the merge took just before ``tile_rx_ready`` falls
     - up to two of a channel may be held back and sent once the link is
       back, ahead of the round robin and missing from the queue counts
       meanwhile; a flit one or two cycles after a cycle with
       ``tile_rx_ready`` low is an error
   * - credits back to the tile
     - never more than the free injection entries, none while either
       link-ready is low, and each freed entry paid within six cycles
   * - register reads across the clock crossing
     - each field must match the model at some cycle of the access, and
       counts may lag by up to four cycles; ``INJ_COUNT`` holds the
       injections up to the cycle before the model's decision, since the
       stop pops a cycle after it (model of commit 3d4cfd2)
   * - ``reg_ack`` after either reset
     - judged from four ``reg_clk`` cycles after the pin

A register write takes effect in the model in the fabric cycle where the
requester sees ``reg_ack``. A write acknowledged inside a fabric reset was
performed before it and is undone by it.

Three readings of the specification are built in. A due reservation ejects
only if the queue has room for its held entry (Ejection). ``fill_s_data``
equals ``fill_n_data`` two cycles earlier in every cycle, valid or not and
in reset too (Fill bus). ``reg_rdata`` may change while ``reg_ack`` is low
only to zero or to the value that the next acknowledge presents (Register
port).

Assertions
----------

Two concurrent assertions check that a lone flit on the ring pins in
cycle t is on the tile pins in cycle t + 7 with its identity, one for each
channel. Two more check the credit bounds every cycle: the tile's buffer
never passes ``strap_tile_depth``, no flit reaches the tile without a
credit, and the tile never holds more than 128 injection credits. The same
bounds are also checked in plain code, so a simulator without concurrent
assertions still fails on them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - run
     - straps (stop, N, depth)
     - what it checks
     - review cases
   * - ``+test=workload``
     - 5, 16, 32
     - every ring input slot holds a valid flit every cycle in both
       channels, the tile sends and takes a flit a cycle each way, and the
       fill bus is busy. Prints ``FIGURE payload_gbytes_per_s``,
       ``FIGURE ring_output_payload_gbytes_per_s`` and
       ``FIGURE tile_payload_gbytes_per_s`` over 2,000 cycles after 400
       cycles of warm-up (see Throughput figure), ``FIGURE cycles``, and
       with ``+trace`` a digest of all outputs each cycle
     -
   * - ``+test=random +seed=1``
     - 3, 7, 8
     - random mixed traffic on a ring closed by the bench (outputs for this
       stop come back after a lap), odd headers, invalid slots with stray
       bits, SEC-DED errors, varying tile rates and register reads
     -
   * - ``+test=random +seed=2``
     - 1, 2, 1
     - the same on the shortest ring and a tile depth of one
     -
   * - ``+test=lanes``
     - 9, 10, 16
     - four lane changes in one channel in one cycle (two each way), every
       path by source, target, direction and channel, round robin on one
       target, both directions of lane 2 ejecting while another lane
       targets it, ``eject`` and ``lc_req`` both set, lane changes whose
       ``lc_target`` is not their ``dest_lane`` on every path, bound for the
       next stop and beyond it, two full lanes whose flits prefer each
       other's lane
     - DR1, DR4, R2-3
   * - ``+test=ecc +saturate``
     - 0, 127, 64
     - a single error at each of the 72 positions of each word, double
       errors in each word, a double beside a single, errors on passing
       flits, and the ``SEC_COUNT`` and ``DED_COUNT`` registers read and
       cleared. ``+saturate`` then drives all eight counters past 65,535,
       reads 0xFFFF from each and clears them
     -
   * - ``+test=full``
     - 4, 9, 255
     - all queues full with the tile's credits used up, lane 0's queue at
       63 with one flit in flight while other flits and a lane change meet
       it, and ``credit_error`` on each channel alone
     - DR1, R2-2
   * - ``+test=latency``
     - 6, 12, 16
     - the lone-flit latency of seven cycles on every lane, direction and
       channel, four simultaneous arrivals in round-robin order, and one hot
       and one light stream where the light flit waits at most three
       cycles more
     - DR3, DR5
   * - ``+test=inject``
     - 2, 6, 32
     - injection beside a lane saturated with through traffic and three
       half-loaded lanes, an injection and an opposite-direction lane change
       aimed at one lane, and own-lane choice under mixed occupancy
     - DR2, R2-4
   * - ``+test=starve``
     - 1, 4, 8
     - both directions of lane 0 bring a flit for this stop every cycle on
       a ring closed after 2N - 2 cycles, the tile drains one a cycle, and
       every flit must eject within three laps
     - R2-2
   * - ``+test=resets``
     - 37, 80, 16
     - each reset alone in traffic with ring, tile, register and fill
       accesses in the first cycles after it, each at its minimum length
       alone, and all three together at their minimum lengths; flits driven
       during the reset must never appear
     - DR6, DR7, DR8
   * - ``+test=regport``
     - 100, 101, 200
     - every address, ignored address bits, read-only and unused writes,
       and a fabric reset of minimum length in each ``reg_clk`` cycle of a
       write and of a read
     - DR8
   * - ``+test=links``
     - 7, 8, 24
     - the tile drops its ready with the injection queue at 100 of 128, a
       fabric reset while the tile's receive buffer is full, and ready
       drops in traffic
     - DR7, R2-1

The directed run ``+test=tile_drop`` (``make bench-tile-drop``, in the
test command) is not among the runs above, whose list is fixed in the
design description. It streams a data and a request flit a cycle to the
tile and drops ``tile_rx_ready`` in the middle of the stream, in the tile's
own reset, which empties its buffer: for 30 cycles with ``+drop=long``
(straps 1, 2, 64) and for 2 cycles with ``+drop=short`` (6, 11, 8), after
which the tile grants its 8 entries and frees none until the stream is
over. From the drop on, the tile's credit pulses come ``+gap=N`` cycles
apart, and ``make bench-tile-drop`` runs both drops with gaps of 1 and 2.
Its tile takes the flit of the cycle in which ``tile_rx_ready`` falls and
loses any later one while it is low, and the run fails on a lost flit, a
flit on a credit granted before the drop, a buffer above
``strap_tile_depth``, a flit of the stream that did not reach the tile
exactly once, or a credit count in ``LINK_STATUS`` other than
``strap_tile_depth`` in either channel once the stop is idle and the tile
has granted every free entry. The gap-1 cases fail on the RTL of release
1.2 (2 flits of each channel lost in the long drop, 9 flits in the depth-8
buffer in the short one, run ``td1``), and the gap-2 cases on the RTL
before commit e5d18e0 (63 of 64 credits at idle after the long drop, and
the reference model's fault of a merge idle with a flit and a credit after
the short one, run ``td2``); all four pass on the present RTL. Each case
checks one drop position a channel, and the fall-cycle rule is seen by one
flit a channel.

``make -C formal merge_credit`` proves for one merge with the stop's
credit count, with free reset, ``tile_rx_ready``, credit pulses and queue
valid bits and any constant depth, that each pick or re-pick is shown two
cycles later while ``tile_rx_ready`` stays high, and that no flit is shown
otherwise: each credit carries one flit at every spacing of the tile's
credits and every drop length. It proves no progress, so a merge that
never re-picks a waiting flit passes it. Its probes, the merge before
commit e5d18e0 and sign-off's surviving mutant 110, must fail (run
``td2``).

Sign-off's mutant draw leaves two mutants of the merge's re-pick of the
younger waiting flit, 101 and 110, since no run of its list drops the link
with flits held. ``make bench-tile-drop-mutants`` (in the test command)
applies each to both channels and fails unless each fails one of the
tile-drop cases: 101 fails the gap-1 cases and 110 all four (run
``td2``). Its probe, a merge with only a comment changed, must pass them
all.

Results
-------

All twelve runs pass on the RTL with the tile merge's mend for link drops
(commit 0901c65) in sign-off's bench check. Before that mend they passed on
the RTL of release 1.2 (``aabdddb``) and on the first RTL that passes the
bench (``75d43c6``, see Port trace), with the bench of commit e6b5739, in
the project's simulator (``make trace-history``), and again with the bench
and model of commit 3d4cfd2 (``tests/trace/bench_trace.sh runs`` on both
RTLs). With the reference model of commit 0901c65, ``+test=links`` fails on
``aabdddb``: four flits leave one or two cycles after a cycle with
``tile_rx_ready`` low (run ``td1``). Before
e6b5739 they passed on ``aabdddb`` with the clocks at one phase. In the
simulator that sign-off uses they took about 20 s together on a loaded
machine, and 159 s with the saturation of the ecc run (see Mutants), which
sign-off notes as over its 40 s aim. The workload's payload throughput is
256.0 GB/s against the goal of 256, with 233.9 GB/s on the ring outputs
and 32.0 GB/s to the tile (run ``tp1``). Up to release 1.1 the bench
reported the sum of the ring outputs and the tile port as the target's
figure, 265.9 GB/s (266.4 before e6b5739). In the starvation run no flit
went round more than once before it ejected.
The runs also pass in the four-state simulator (see ``tools/``).

The release run ``rel3`` (``runs/rel3.rst``) failed the partition's
gate-level runs: from random initial values, ``+test=resets`` read
``INJ_COUNT`` one above the model's bounds, and the RTL did the same under
those options and from zero with ``+seed=15``. The model had taken the
injections of the read's own cycle, while the stop's count drops a cycle
after the injection decision (its pop count follows the model's by one
cycle more than its accept count, in 3,140 of 3,145 cycles). Commit 3d4cfd2
takes the cycle before. On the RTL, in the simulator that sign-off uses, all
48 gate-level option sets, the twelve runs, and ``+test=resets`` with
``+seed=1`` to ``24`` pass with it.

Weaknesses found there and left as they are:

* Random initial values change a run's stimulus. In the first fabric cycles,
  before the reset has taken hold, the stop's outputs hold those values, and
  the bench's tile side reacts to them and draws from its random source. A
  gate-level run from a random start is therefore another stimulus than the
  same run from zero, not the same stimulus on another start.
* Register counts read under traffic are bounded loosely: a field passes if
  it fits the model at any cycle of the access, widened by six cycles. A
  copy of the register file that reads the request count one high whenever
  it is not zero failed ``links`` and ``full`` (exact reads when the queue
  is full), but passed ``resets`` and ``regport``.

Before the RTL existed the bench ran against ``model/rs_model_stop.sv``. A
copy of the model with 30 deliberate faults showed the checks fail: 27
faults were caught by at least one run. Two of the three that passed are
allowed by the specification (a reset that ends two cycles after the pin,
and ``tile_tx_ready`` one cycle later, still within five cycles). The third
raises ``reg_ack`` inside the two or three ``reg_clk`` cycles that the
fabric reset takes to reach the register domain, which no port can tell.

Not checked: ``scan_out`` and shift mode (``scan_out`` is tied low in the
RTL but carries the chains in the netlist), and the exact cycle at which a
register access is performed in the fabric domain.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload's window is cycles 470 to 2470 of the run in the project's
simulator. Every data flit that a ring input brings in that window is
noted by its tag, and it counts once, when it first leaves on a ring output
or to the tile. The figure is
the payload of those flits over the window, printed to three decimals so
that one slot in 16,000 shows (the interface specification, section
Throughput, gives the definition). The ring-output and tile figures count
valid data flits on those pins in the same window.

``+fault=lost_slot`` drives lane 1's westbound data input empty in the
window's cycle 1,000, and ``+fault=stalled_slot`` repeats the slot of the
cycle before there, as a stalled upstream register would. Both runs pass
the bench, because the stop handles what it is given correctly, but the
figure falls to 255.984 GB/s in each. ``make throughput-probe`` runs the
workload clean and with each fault, and fails unless the clean figure is
at least 256 and both faulted ones are below it. It also holds its own
check to a wrong bound and to a log with no figure, and fails unless the
check fails on both.

``make throughput-analysis`` runs the workload with a probe
(``tests/throughput/``) bound into the top, outside the bench. It follows
each data slot that ejection frees, the injection head's waits and the
tile's offers over the same window, and fails unless its ring-output count
equals the bench's. Its results are in run ``tp1``.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic (limits 85% and 70%), and a mutant is caught when a run fails.
A stop number of 64 or more, which the first version of the runs lacked,
killed one. The counts below come from ``signoff run CONFIG --only
bench,coverage,mutants`` before and after the runs were extended for the
survivors.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - ``azov_rs``, before
     - 27 of 30
     - 18 of 20
   * - ``azov_rs``, after
     - 28 of 30
     - 19 of 20
   * - ``rs_ring``, before
     - 29 of 30
     - 20 of 20
   * - ``rs_ring``, after
     - 29 of 30
     - 20 of 20

The draw follows the RTL. On the RTL of commit e5d18e0 the top's draw
catches 28 of 30 over all modules and 17 of 20 in control logic, one more
being equivalent by sign-off's own judgement (run ``rec9``). Its
survivors are 12 (a 128x64 register file's ``ren_in`` held high) and 17
(a 64x64 register file's write clock gate enable held high), the changes
that ``read_pin`` and ``write_gate`` prove below; 107, the credit compare
that ``credit_full`` proves; and 101 and 110 in the tile merge's re-pick of
the younger waiting flit, which the tile-drop runs catch (section Runs).

Two survivors are now caught. Mutant 28 of the top set ``lc_req`` on a lane
change bound for the next stop whenever its ``dest_lane`` differs from its
``lc_target``. Well-formed headers always have the two equal, so the lanes
run now sends such odd headers on every path, and the target lane must pass
them on with ``eject`` set and ``lc_req`` clear. Mutant 98 let a
``DED_COUNT`` wrap to zero after 65,535. With ``+saturate`` the ecc run
sends double-error flits on all four lanes until every ``DED_COUNT`` has
passed 65,535 and must read 0xFFFF, does the same with single errors for
``SEC_COUNT``, and then clears all eight. The tile takes one data flit a
cycle, so this adds about 527,000 cycles: 170 s in the simulator that
sign-off uses and 24 s in the four-state simulator. It is skipped once the
run has failed, so a mutant caught earlier in the run does not pay for it.

The three survivors left at the top change nothing at any port, and we prove
that in ``formal/``. Each proof builds a miter of the original module and a
copy with the mutation, both starting from zeros, and makes every register
of both copies an output, so that induction compares the whole state. The
mutated copy is written by ``formal/mutate.py`` from the RTL and
``formal/mutants.json``, and the script fails if the changed text is not
found exactly once. ``make -C formal`` runs every proof and its probe, a
mutant at the same place that the ports do show and whose proof must end in
a counterexample. The results go to ``build/formal``. A proof uses z3
where it finishes within 15 minutes, which holds for ``credit_full``,
``eject_load`` and ``push_data``. ``read_pin`` and ``write_gate`` keep
yices, because z3 had not finished them after 15 and 30 minutes.
``make -C formal SOLVER=yices`` runs every proof with another solver, and
each verdict line gives the engine and the wall time.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
     - proof (target), time
   * - 103
     - the full compare used while the merge takes a credit,
       ``tx_credits == tile_depth + 1``, stuck at 0
     - the count never passes the depth, so the compare can only be true
       at a depth of 255, where the sum wraps to 0, and the merge takes no
       credit from a count of 0
     - ``rs_tile_credit`` with the top's two merges driving ``tx_used``,
       the depth held constant (``credit_full``), 1 s
   * - 11
     - ``ren_in`` of a 128x64 register file held high
     - the read clock is still gated by the read enable
     - ``rs_sram_128x64`` with its array, ``scan_en`` at 0 (``read_pin``),
       12 min
   * - 17
     - the enable of a 64x64 register file's write clock gate held high
     - ``wen_in`` still carries the write enable
     - ``rs_sram_64x64`` with its array, ``scan_en`` at 0
       (``write_gate``), 4 min
   * - 7 (partition)
     - the request eject register ``req_eject_flit`` loads in every cycle,
       not only when a slot ejects
     - the flit differs only while ``req_eject_valid`` is low, and the queue
       writes only while ``push`` (``req_eject_valid``) is high
     - ``rs_ring`` cut at the inputs of the eject register
       (``eject_load``), 4 s
   * - 7 (partition)
     - the request queue's write data free while ``push`` is low
     - the write clock gate and ``wen_in`` of both register files take
       ``push``
     - ``rs_eject_queue`` at a width of 80 with both register files,
       ``scan_en`` at 0 (``push_data``), 12 min

The register-file proofs hold ``scan_en`` at 0, as sign-off does for the
mutant check. With ``scan_en`` high the read clock runs freely and mutant 11
would read in every cycle. The credit proof needs one more assertion, that the
original's count never passes the depth, because induction would otherwise
start from counts that no reset reaches.

The partition's survivor 7 is proved with two smaller proofs, because a
proof of the whole partition is too big. The mutant loads the request eject
register ``req_eject_flit`` in every cycle instead of only when a slot
ejects, so its value differs from the original only while
``req_eject_valid`` is low. The register feeds nothing but the write data of
the request ejection queue, whose register files write only while ``push``
is high. The first proof (``eject_load``) takes the ring and its mutant,
makes the inputs of the eject register (the local reset, the two
``slot_ejects`` bits and the two slots) inputs that both copies share, and
shows that the copies always agree on ``req_eject_valid``, and on
``req_eject_flit`` whenever ``req_eject_valid`` is high. The second proof
(``push_data``) compares ``rs_eject_queue`` at the request width of 80 bits,
with both register files and ``scan_en`` at 0, against a copy that writes a
free value while ``push`` is low, and outputs and state agree in every
cycle. Joining the two into a statement about the whole partition is an
argument on paper, not a machine proof. The eject register's inputs come
from logic that the mutation reaches only through the queue's outputs, and
``push_data`` shows those to be equal. The mutant text of ``eject_load``
was written from the description of survivor 7 and not compared with the
text that sign-off's mutant tool drew. An earlier attempt failed in
induction because the miter's clock could stay low for the whole depth, so
both harnesses toggle the clock on every step, as the other proofs do.

ECO revision
------------

The ECO revision is checked by the same bench on a patched copy of the tree
(``make eco-runs``, see ``eco/``). The model's patch adds the starved-head
rule of the interface specification, and the bench's patch adds the run
``+test=eco`` (stop 12, N = 20, depth 16). In each channel and direction it
lets a head wait while lane changes take its own lane, and checks the cycle
and lane in which the head goes in. The cases are a lane free once every 17
cycles (R2-5), a lane free every third cycle, a restart after an injection
into another lane at 16 and at 8 waits, and a refusal cycle that also meets
a lane change from the opposite direction. On the ECO revision every head
goes in exactly in the cycle and lane where the rule puts it.

The same run on the base (``make eco-on-base``) fails, as it should. In the
R2-5 case the head waits 218 cycles there and goes in only when the lane
changes stop. The twelve base runs also pass on the ECO revision. With the
bench of commit e6b5739 (``make eco-runs`` on commit 335462d) a head
reaches 16 in six of them: in 8 cycles of the workload, 191 and 234 of the
random runs, 774 of ``full``, one of ``inject`` and 408 of ``links``. A
refusal fires in 7 cycles of each random run and one each of ``full``,
``inject`` and ``links``, and held back a lane change only in ``inject``.
No refusal fires in the workload, and its trace on the ECO revision equals
the reference (see Port trace). All thirteen runs pass. With the bench
before e6b5739, whose clocks all had one phase, the counts were lower and
the workload had no head at 16.

Sign-off takes at most twelve runs, so the ECO revision's description
(``designs/azov_rs_eco.json``) leaves out ``+test=latency``, whose ejection
and merge paths the ECO does not touch, and ``make eco-runs`` runs all
thirteen.

Port trace
----------

With ``+trace`` the workload run prints ``TRACE <cycle> <digest>`` for
every fabric cycle from the end of the first reset. The digest is an FNV-1a
hash of every output sampled at the fabric edge, the register and fill
outputs included. The RTL ties ``scan_out`` low; the routed netlists carry
the chains there, and their trace script holds the pins low as the RTL
does, so the scan outputs count as zero in every trace alike.

The reference
~~~~~~~~~~~~~

The reference, ``tests/cases/workload.trace``, comes from the first RTL
that passes the bench. ``make trace-history`` (it needs the repository's
history) runs the twelve runs of ``design.json`` on the RTL of every commit
with the full RTL, from c026be3 on, with the bench of e6b5739, and records
each workload trace. For f1038e6, the RTL when the bench was first
committed, and for 75d43c6 and aabdddb (the RTL of release 1.2) it also
runs the bench of that first commit, b489e16. Its summary is
``runs/trace_history.txt``:

.. list-table::
   :header-rows: 1

   * - RTL commits
     - bench of e6b5739
     - bench of b489e16
     - workload trace
   * - c026be3, 5822b37, 73ee53f, b5b644e, 1295dc1
     - 0 of 12 pass: tile flits in the fabric reset
     - not run
     - none
   * - 697c1d0
     - 0 of 12 pass: ``tile_tx_ready`` a cycle later than the latest that
       the specification allows
     - not run
     - none
   * - 75d43c6, ddb0240, 930690c, f1038e6, aabdddb
     - 12 of 12 pass
     - 0 of 12 pass for 75d43c6, f1038e6 and aabdddb
     - all five equal, 2,959 cycles

Every run with the bench of b489e16 fails on its model, which wanted
``tile_tx_ready`` low in the first cycle after the fabric reset; the model
took the specification's reading in commit 5d3b156. No RTL passes that
bench, so the first RTL that passes the bench is 75d43c6, the fix of
``tile_tx_ready`` after the fabric reset.

``make trace-record`` takes the RTL of 75d43c6 and the bench and model of
e6b5739 from git by commit (``tests/trace/bench_trace.sh``), never from the
working tree, and writes the reference with a header naming both. The
reference is never recorded from a later RTL; if the bench's workload
changes, it is recorded again from 75d43c6 with the new bench's commit.

The reference before commit 335462d came from the RTL of aabdddb in another
simulator. There the register agent's request, which the bench drives by a
nonblocking assignment on a ``reg_clk`` edge, reached the RTL's request
register on that same edge, so each register access ended a ``reg_clk``
period (ten fabric cycles) early. The project's simulator takes it on the
next edge, as the language's event order says, and so do the netlists. That,
and not the clock trees, was why the routed netlists' traces differed from
the RTL's in the cycles of the register accesses (run ``eco1`` in
``runs/azov_rs_eco.rst``): the netlist runs have no delays.

Comparisons
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - target
     - bench
   * - the RTL of the working tree
     - ``make trace-check``
     - the working tree's
   * - the patched RTL of the ECO revision, with the refusal probe
       counting heads at 16 waits and refusals
     - ``make eco-trace``
     - the patched tree's
   * - the base's routed top and partition netlists
     - ``make trace-netlist-base``
     - the working tree's
   * - the ECO revision's routed top and the base's partition netlists
     - ``make trace-netlist-eco``
     - the patched tree's

Each takes the ``TRACE`` lines of its run and fails on any difference from
the reference's, or when the run fails. The netlists run with the kit's
cell models without delays, from a zero start like the RTL's.
``make signoff`` runs the first and third, ``make release`` all four.
``make trace-probe`` shows the check failing on a copy of the reference
with its last digest altered, and the netlist comparison was seen to fail
against the former reference (2,949 cycles) on the base's routed netlist.

On commit 335462d, with the routed netlists of the layouts that ``rel2``
built, all four equal the reference over 2,959 cycles. In the patched RTL a
head waits 16 cycles in 8 cycles of the workload and no refusal fires.

The register crossing
~~~~~~~~~~~~~~~~~~~~~

The workload run puts ``reg_clk``'s rising edges half a fabric period after
``fab_clk``'s (phase 0), on which every synchronizer captures. The netlist
runs carry no delays, so in simulation the two clocks arrive at the
synchronizers together. In silicon they would not: at the slow corner,
``fab_clk`` reaches the request synchronizer 255 to 297 ps after the pin
and ``reg_clk`` reaches the register port's flops at 317 ps (sign-off
timing of the layouts that ``rel2`` built, the fast corner lower), so half
a period keeps every capture more than 400 ps from the other clock's edge.
Its register accesses are therefore taken in the same cycle at every level.

The other runs keep a random phase. The table gives where ``reg_clk`` rises
after the last ``fab_clk`` rising edge, in fabric periods, from each run's
``clocks:`` line.

.. list-table::
   :header-rows: 1

   * - run
     - reg_clk edge after fab_clk
   * - ``workload``
     - 0.500
   * - ``random +seed=1``
     - 0.614
   * - ``random +seed=2``, ``latency``, ``inject``, ``starve``
     - 0.348
   * - ``lanes``
     - 0.903
   * - ``ecc``
     - 0.192
   * - ``full``
     - 0.036
   * - ``resets``
     - 0.325
   * - ``regport``, ``links``
     - 0.770

No simulation here moves a capture by a cycle, since none has delays. In
``full`` (36 ps after a fabric edge), ``lanes`` (97 ps before one) and
``ecc`` (192 ps after one) a difference in clock arrival of that size would
move the crossing by a cycle either way. What the runs check holds for
either cycle: each field of a register read must match the model at some
cycle of the access, counts may lag by up to four cycles, a write takes
effect in the model in the fabric cycle where the requester sees
``reg_ack``, and ``reg_ack`` after a reset is judged from four ``reg_clk``
cycles after the pin. Only the workload is compared cycle for cycle.

Own sign-off scripts
--------------------

The sign-off command judges each level on its own, so it never sees the
stop as one design. The scripts below cover what it leaves out, which is
timing and clock skew across the levels, a four-state simulation, scan
shift through every chain, and the SLVT share of the stop. ``make signoff`` builds both
levels to GDS, signs off the partition and then the top, and runs all of
these afterwards. It fails if a sign-off run or any script fails, and it
runs every step even after a failure, so one run shows everything.

Each script reads what sign-off leaves for each level in
``build/signoff/LEVEL``: the final netlist and DEF in ``layout/`` and the
extracted parasitics of each corner in ``parasitics/`` (``SS.spef``,
``FF.spef``, ``TT.spef``). With ``CHECK_SOURCE=placed`` the same make
targets read the placed levels instead, without parasitics, which is only
good for trying a script before the layouts are routed. The results go to
``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the stop with every partition copy linked in, in
       both modes at the slow, fast and typical corners
     - no negative slack
   * - ``check-clock-skew``
     - ``scripts/clock_skew.py``
     - spread of the ``fab_clk`` arrival over the registers of the stop, and
       over those of the four partitions, at every corner
     - 100 ps and 40 ps
   * - ``check-four-state``
     - ``scripts/four_state_sim.py``, ``.sv``
     - unknown values on the control outputs after reset, on the RTL and on
       the synthesized netlists
     - none
   * - ``check-scan-shift``
     - ``scripts/scan_shift_sim.py``, ``.sv``
     - every chain of each level's layout netlist, traced and shifted
     - the traced length, at most 250 flops, every scan flop in one chain
   * - ``check-slvt-share``
     - ``scripts/slvt_share.py``
     - SLVT cells among the logic cells of the stop
     - 28%
   * - ``crosstalk``
     - ``scripts/crosstalk.tcl``, ``crosstalk_spef.py``
     - each routed level's 200 worst setup and hold paths, timed again with
       their data nets' coupling counted twice at the slow corner and left
       out at the fast one (``runs/xt1.rst``)
     - no negative slack (open)
   * - ``check-models``
     - ``scripts/model_check.tcl``
     - each port group of both levels' slow and fast models against flat
       timing of the routed netlists in the same hand-off folder
     - 2 ps

``make checks`` runs the first five targets alone, on whatever sign-off
left last. The last two read the routed databases and the hand-off views
themselves, and neither ``make signoff`` nor ``make release`` runs them.
Each has a probe of its own (``make crosstalk-probe`` raises one net's
coupling, and ``check-models`` first reads a model written under release
1.1's rule), and both were run on the layouts of ``sg2`` (runs ``xt6``
and ``tm4``; the partition's crosstalk bound is run ``xt5``'s, on the same
partition layout).

Every target also runs its script once on a bad input, which must fail,
and the target fails if the bad input goes unseen. A script that cannot run
(a missing file, a line it cannot read, a crash or a time-out) fails. A
miss can be made open by a row in ``signoff/pending`` whose key has no
colon, as for the floorplan check. The keys are listed below. A row under
which nothing fails is stale, and then fails the script, so rows are
removed once the miss is mended.

.. list-table::
   :header-rows: 1

   * - script
     - pending keys
   * - flat timing
     - ``flat_timing_CHECK`` or ``flat_timing_CHECK_MODE``, where CHECK is
       ``setup``, ``hold``, ``between_setup`` or ``between_hold``
   * - clock skew
     - ``clock_skew_ITEM`` or ``clock_skew_ITEM_CORNER``, where ITEM is
       ``fabric``, ``partitions`` or ``copies``
   * - four-state simulation
     - ``four_state_rtl``, ``four_state_netlist``
   * - scan shift
     - ``scan_shift_LEVEL`` or ``scan_shift_LEVEL_structure``,
       ``scan_shift_LEVEL_shift``
   * - SLVT share
     - ``slvt_share``

Flat timing
~~~~~~~~~~~

The router's timer reads both layout netlists, links the top with its
hierarchy kept, and reads the top's parasitics and then the partition's
once under each of ``u_ring0`` to ``u_ring3``. The top's SDC of each mode is
read with the clock tree taken as built. Its port budgets count from the
register nearest the clock's mean arrival, which the helper of the SDC
would pick among all registers of the session, the partitions' included,
whose own trees move that mean about 10 ps later. The check therefore reads
the register that the top's sign-off run took for each clock from that
run's effective SDC and reads a copy of the constraints that names it. The
sign-off run takes that register for each corner apart, so the check times
each mode and corner in a session of its own, with the register of that
corner's effective SDC (``timing/MODE/SS/effective.sdc`` and the ``FF``
and ``TT`` ones), and lists the registers in ``port_references.tsv``.
Before commit 58651bf it took the slow corner's register at every corner,
and on the layouts of ``rec9`` the fast corner's hold then read -1.4 ps at
a ring input of ``u_ring0``, where the fast corner's own register gives
+3.4 ps.
On the ``rel1`` layouts the register took the worst
setup in functional mode at slow from -0.8 ps (a fill-bus scan input) to
+8.9 ps, against +11.0 ps in the top's sign-off. An effective SDC without
reference pins stops the check with an error, which we tried on a copy with
them removed. For
every mode and corner we report the worst setup and hold slack of the whole
design. In functional mode we also report the worst paths that start in one
partition and end in another, which are the lane changes and the merge's
pops. The worst paths of each mode and corner are kept in
``build/checks/flat_timing/MODE_CORNER_CHECK.rpt``, and all figures in
``summary.tsv``.

The probe derates the cells of ``u_ring0`` by 1.5 at the slow corner, in the
same session. Its paths must then fail and read worse than before. Had the
partitions been linked as empty boxes, the derate would change nothing.

Clock skew
~~~~~~~~~~

Flat timing also writes the ``fab_clk`` arrival at the clock pin of every
register of the stop, early and late, at each corner. The register files
are left out, because they are clock sinks but not registers of the tree.
We take each register's arrival midway between early and late, which
removes the 5% derates. The check then asks that the spread over all
registers stays within 100 ps, and the spread over the registers of the
four partitions within 40 ps, the figure that the lane-change budget holds
for skew between partitions. It also asks that the four copies have the
same number of registers. The probe moves the arrivals of ``u_ring3`` 100 ps
later, and the partitions' item must then fail.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The bench starts the stop from an unknown state with all three resets low,
releases them apart from each other at about 80 ns, and raises the tile's
link-ready. It then runs 300 fabric cycles of random valid slots on every
ring input, flits from the tile against the stop's credits, credits back to
the stop for every flit it sends, a few register reads and writes and fill
bus traffic. The fabric reset is then asserted alone for 40 cycles in
mid-traffic and released, and the stop runs 120 cycles more. From 50 ns on,
when every reset has reached its domain, each of these 23 outputs must be 0
or 1 in the middle of every fabric cycle:

* the valid bit of every ring output header (``rw<l>_out_data[288]``,
  ``rw<l>_out_req[64]``, ``re<l>_out_data[288]``, ``re<l>_out_req[64]``)
* ``tile_tx_data_valid``, ``tile_tx_req_valid`` and ``tile_tx_ready``
* ``tile_rx_data_credit`` and ``tile_rx_req_credit``
* ``reg_ack`` and ``fill_s_valid``

The same bench runs on the RTL and on the synthesized netlists of the top
and the partition, with the kit's cell models read where the kit keeps
them. The models are RVT only, so the LVT and SLVT cells of a copy of each
netlist are renamed to their RVT twins, which have the same function.
Specify blocks are off, because their zero-limit timing checks would fire
on every edge of a zero-delay run. A run must also move traffic of every
kind, so that a bench that stalls cannot pass. The count of empty ring
slots with unknown bits is printed but not judged. The probe forces
``tile_rx_data_credit`` unknown for three cycles after the first reset on
the RTL, which must be caught.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The script first traces every chain in the layout netlist, from
``scan_in[i]`` through buffers and inverters to the scan input of each flop
and on from its QN output, until it reaches ``scan_out[i]``. In the top a
chain that enters a partition copy continues with that copy's chain.
``scan_in[14l]`` to ``scan_in[14l+13]`` must pass through the chains 0 to 13
of ``u_ring<l>``, no chain may hold more than 250 flops, and every scan flop
must be in exactly one chain. The ASAP7 scan flop has only an inverting
output, so a chain inverts once per flop, and once more per inverter on its
wires.

The simulation then shifts a random word into all chains at once, with
``scan_en`` high and every clock on the same shift clock, from an unknown
start. After k shifts, chain i of traced length L must show unknown values
while k is below L and from then on word k - L, inverted if the chain
inverts an odd number of times. So the length is measured by the
simulation itself, by the first shift with a known output, and must equal
the traced one. The partition runs alone, and the top runs with the
partition's netlist in each copy, which covers all 72 chains of the stop.
The probe ties the scan input of the middle flop of the partition's chain
0 to 0, and that chain must fail.

SLVT share
~~~~~~~~~~

The script counts the components of each level's final DEF by threshold
flavour, leaving out taps, fillers, decaps, register files and the
partition copies. The stop's share counts the partition once for each copy
in the top. The probe takes every third cell that is not SLVT as SLVT,
which puts any layout over 28%.

Clock-path slew
~~~~~~~~~~~~~~~

No SDC in ``constraints/`` sets a transition limit on clock paths, so no
script measures it. The sign-off command holds the clock-pin slew to its
own limit.

Last results
~~~~~~~~~~~~

The last run was the sign-off run ``sg2`` (commit f00c962, ``make signoff``
from a clean checkout), on the netlists, DEFs and parasitics that its
sign-off runs wrote. Every own check passed on both revisions, and each
probe was seen to fail. Flat timing's worst slacks in ps are below, where
"between partitions" is the worst over the four copies as endpoints; each
corner's port budgets count from that corner's register in sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slow
     - fast
     - typical
   * - func
     - setup
     - 42.0
     - 220.8
     - 163.0
   * - func
     - hold
     - 10.8
     - 3.4
     - 8.3
   * - func
     - setup between partitions
     - 73.6
     - 458.1
     - 325.0
   * - func
     - hold between partitions
     - 133.4
     - 68.2
     - 91.6
   * - shift
     - setup
     - 92.9
     - 515.8
     - 364.0
   * - shift
     - hold
     - 10.8
     - 3.4
     - 8.3
   * - shift
     - ``scan_en`` setup into ``fab_clk``
     - 6,821.3
     - 7,334.7
     - 7,165.0
   * - shift
     - ``scan_en`` hold
     - 241.3
     - 140.8
     - 180.9

The worst setup in functional mode is ``u_ring2/u_data_queue.room``, the
worst hold the scan input of ``u_reg_port.reg_rdata[19]`` at slow and
``u_ring0/u_data_west.slot[251]`` at fast (a ring input), and the worst path
between partitions ends at ``u_ring0/u_req_west.slot_out[16]``. The ECO
revision reads +15.0 ps setup at slow at ``u_ring2/u_data_queue.room``, and
+3.5 ps hold at fast at ``u_ring0/u_data_west.slot[251]``. The probe's
slowed partition read -288.9 ps at slow, and the probe that holds
``scan_en`` at 1 left the enable rows without a path.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - fabric skew
     - 33.9 ps at slow, 43.1 ps at fast, 38.8 ps at typical over 15,944
       registers, and 17.7 to 20.4 ps between the partitions; the ECO
       revision the same over 15,960
   * - four-state
     - no unknown control output in 510 cycles, on the RTL and on both
       synthesized netlists, and on the patched RTL and the ECO's netlist
   * - scan shift
     - the stop's 72 chains, 40 to 250 flops a chain, every one shifting
       intact after its traced length, in both revisions
   * - SLVT share
     - 13,366 of 103,656 cells of the stop (12.9%), and 13,379 of 103,804
       in the ECO revision
