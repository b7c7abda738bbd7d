Hold buffers and placed cells
=============================

Runs ``hold1`` and ``hold2`` count what layout adds to the synthesized
netlists of both levels. ``hold1`` reads the final databases of ``route5``
(``rs_ring``) and ``be9`` (``azov_rs``). ``hold2`` is the top rebuilt from its
clock tree with the register files' clock pins left on their gates
(``make LAYOUT_THREADS=4 route-azov_rs final-azov_rs``), on the same placed
database and partition views. All layout runs here used 4 threads. The
``be9`` flow rerun at 4 threads gave the same hold buffers, slacks and cell
counts as the recorded run, and ``hold2`` run twice gave the same DEF.

Counting
--------

``make hold-groups`` and ``make cell-classes`` run ``scripts/hold_groups.tcl``
and ``scripts/cell_classes.tcl`` in the router on each level's
``final.odb``. Repair names every buffer of its hold repair ``hold<N>``, and no
other step uses that name. The repair logs add up to the count in the
database: at the ``be9`` top, 2,352 at the repair stage, 1,439 at global route
and 14 in the ECO, less the 34 of a setup round that was taken back
(``RSZ-9930``), make 3,771.

A chain is a hold buffer that no hold buffer drives, with every hold buffer
behind it. Its group is the kind of endpoint nearest behind its last buffers,
searched through logic and other buffers: a register file (by file), a
partition pin (by partition and port group), a flop (by unit) or an output
port (by port group). A chain that reaches two groups at the same depth counts
for the one with more pins (4 chains at the top, 246 in the partition, where
many hold buffers drive logic shared by several registers). The
column "from ports" counts the chains whose nearest startpoint is an input
port.

Cells are classed by the step that made them. Synthesized cells keep their
names from ``synth.v``, repair names its buffers after the repair
(``rebuffer``, ``load_slew``, ``max_length``, ``wire``), the tree builder its
buffers ``clkbuf_*``, and the flow's scripts their clock trunk, balance
stages, port, scan and scan enable buffers. Repair's rebuilt logic
(``remap``) and the tie cells that repair gives every constant load are
listed apart. A cell of no known class fails the count.

Each script runs first with a probe and must fail there: a hold buffer that
drives nothing, and a cell named ``probe_cell``. Both did
(``FAIL  no endpoint within 12 stages of hold999999``,
``FAIL  no class for probe_cell``).

Hold buffers before (``hold1``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - endpoint group
     - buffers
     - chains
     - from ports
   * - ``rs_ring``
     - flops of the slot pipes (``u_data_*``, ``u_req_*``)
     - 1,053
     - 854
     - 741
   * - ``rs_ring``
     - flops at the partition's top level (offer registers and others)
     - 276
     - 240
     - 127
   * - ``rs_ring``
     - other flops (queues, selects, occupancy)
     - 150
     - 123
     - 12
   * - ``rs_ring``
     - register files (7)
     - 568
     - 427
     - 0
   * - ``rs_ring``
     - total
     - 2,047
     - 1,644
     - 880
   * - ``azov_rs``
     - register files (7)
     - 1,554
     - 388
     - 0
   * - ``azov_rs``
     - fill-bus input registers (``u_fill_north``)
     - 1,442
     - 509
     - 507
   * - ``azov_rs``
     - other flops
     - 629
     - 392
     - 108
   * - ``azov_rs``
     - output ports (ring 99, tile 47)
     - 146
     - 143
     - 0
   * - ``azov_rs``
     - partition pins
     - 0
     - 0
     - 0
   * - ``azov_rs``
     - total
     - 3,771
     - 1,432
     - 615

In the partition most hold buffers stand behind the ring and flit inputs,
where a slot reaches its register through one mux. That is the port hold of
``route1`` and ``route5`` and is left as it is.

At the top, the register files took 41% of the hold buffers, four to five on
every write data and address pin. Their clock pins came off the tree while
it was built and went back on their gates afterwards. The builder then took
each gate for a leaf, so each file landed one gate delay after the
registers:

.. code-block:: text

   corner slow: 1972 top fab_clk registers from 246.7 to 278.7 ps (mean 264.1)
     register files: 14 clock pins from 314.9 to 344.1 ps (mean 329.8)
   corner fast: 1972 top fab_clk registers from 155.4 to 178.2 ps (mean 165.9)
     register files: 14 clock pins from 184.1 to 209.7 ps (mean 195.0)

The files' views ask 50 ps of hold at every corner, so at the fast corner the
data on a write pin had to arrive up to 100 ps after the launching register's
clock.

The fill-bus input registers took another 38%. Their inputs come straight
from the ``fill_n_*`` ports with a minimum input delay of 0 ps at the mean
clock arrival, which asks about three buffers on each of the 513 bits. That
comes from the constraints, not from the tree, and is left open here.

Register file clocks (``hold2``)
--------------------------------

Two ways of putting the files on the tree's arrival were tried on the placed
database, each judged after the repair stage (arrivals at the slow corner
from the stage's balance report):

.. list-table::
   :header-rows: 1

   * - clock tree of the register files
     - hold buffers after repair
     - files, slow (ps)
     - registers, slow (ps)
   * - pins off during the build, back on the gates (``be9``)
     - 2,318
     - 332 to 374
     - 275 to 300 (window 34)
   * - pins off, each gate then moved up its branch to the net that lands
       its file nearest the registers' mean
     - 1,658
     - 250 to 322
     - 275 to 329 (window 55)
   * - pins left on their gates while the tree is built
     - 1,401
     - 252 to 256
     - 274 to 301 (window 37)

Moving a gate up its branch hung it on an upper net through a long wire.
Six gates ended on one net two levels below the root, which slowed every
register behind that net by up to 30 ps. With the pins left on their gates,
the builder counts the gate's delay as the partition's builder does, sizes
each gate (ICGx1 or ICGx2) and puts a BUFx16f behind it, and the registers'
tree is not disturbed. The flow now does that (``flow/azov_rs/cts.tcl``).
The files now land just ahead of the earliest registers, 12 to 20 ps at the
slow corner and 2 to 8 ps at the fast one. That leaves less of their 50 ps
hold to buffers, and costs setup only on the write paths, which have it to
spare. Read data leaves a file 218 ps after its clock, so the earlier clock
gives no hold risk there.

Routed, from ``reports/final/balance.rpt``:

.. code-block:: text

   corner slow: 1972 top fab_clk registers from 251.6 to 279.4 ps (mean 266.1)
     register files: 14 clock pins from 231.9 to 239.8 ps (mean 236.1)
   corner fast: 1972 top fab_clk registers from 151.1 to 176.6 ps (mean 166.6)
     register files: 14 clock pins from 143.2 to 149.5 ps (mean 146.1)

.. list-table::
   :header-rows: 1

   * - top
     - ``hold1`` (``be9``)
     - ``hold2``
   * - hold buffers
     - 3,771 (318.9 um2)
     - 2,568 (221.2 um2)
   * - at the register files
     - 1,554
     - 211
   * - at the fill-bus input registers
     - 1,442
     - 1,582
   * - at other flops
     - 629
     - 660
   * - at output ports
     - 146
     - 72
   * - at partition pins (ring inputs)
     - 0
     - 43
   * - files' clock against the registers' mean, slow (ps)
     - +51 to +80
     - -34 to -26
   * - files' clock against the registers' mean, fast (ps)
     - +18 to +44
     - -23 to -17
   * - setup, router's extraction (ps)
     - +11.2
     - +10.1
   * - hold, router's extraction (ps)
     - +8.8
     - +8.4
   * - setup, sign-off, slow (ps)
     - +14.1
     - +12.9
   * - hold, sign-off, fast (ps)
     - +7.1
     - +7.4
   * - flat timing, functional setup and hold (ps)
     - +3.4, +7.8
     - -0.3, +7.4
   * - fabric skew, all levels and partitions, slow (ps)
     - 32.5 and 16.8
     - 25.5 and 18.1
   * - placed cells of the top
     - 61,709
     - 60,870

The files' pins now take 211 hold buffers, all on write data. The rest of the
top moved a little with the rebuilt tree. The fill registers came 7 ps later
at the fast corner, because their balance to the fabric registers' mean now
ends 5 ps past it in place of 9 ps short, and took 140 more at their inputs.
The merge registers, 4 ps later, took 191 more. The ring inputs of the four partitions now take 43, which they had not
needed before.

Sign-off timing is ``signoff run signoff/azov_rs.toml --only
slack,clocks,electrical`` (``build/so_hold_1`` and ``build/so_hold_2``), and
the flat timing and skew are ``make check-flat-timing check-clock-skew`` on
those runs with the partition's ``route5`` sign-off layout.

Both sign-off runs end PARTIAL with slack, clocks and electrical passed.
The top's clock skew fell from 32 to 28 ps and its clock-pin slew from 35 to
27 ps:

.. code-block:: text

   so_hold_1: figures: period_ns=1 setup_slack_ns=0.014114 hold_slack_ns=0.007118
   so_hold_2: figures: period_ns=1 setup_slack_ns=0.012855 hold_slack_ns=0.00744

The fabric skew check passes at every corner (25.5, 34.7 and 27.2 ps across
the levels, 18.1, 15.8 and 15.6 ps between the partitions, and its probe
fails as it must). Flat timing does not pass. Four func-mode scan outputs of
the merge registers, timed against ``fill_clk``, lost 9 to 14 ps, and one of
them now misses:

.. code-block:: text

   FAIL  setup func slow: -0.3 ps at scan_out[62]
   u_data_merge.output_complement[123] launched at 294.0 ps (268.0 in hold1),
   fill_clk reference u_fill_south.held[261] at 251.6 ps (239.7)

The rebuilt tree put that register on a late leaf. Sign-off of the top
alone reads the same path at +38.3 ps, with ``u_fill_south.held[286]`` at
290.1 ps as its reference. The two have read these ports about 38 ps apart
in both runs (``scan_out[64]`` in ``hold1``: +44.6 ps by sign-off, +6.0 ps
flat), so the miss comes from the flat check's choice of reference on
``fill_clk`` as much as from the tree. The router times the top alone as
well, and its ECO, which gives SLVT twins to the cells of paths within
10 ps (``eco_setup_margin``), never saw these paths. A trial of the ECO with
a margin of 15 ps swapped 213 cells and took the top to +14.6 ps by the
router. The flat check on the router's own parasitics then read +12.9 ps
against +8.0 ps for ``hold2``, but that trial has no sign-off run, and the
margin is a setting of the flow that this change leaves as it is.

Placed cells
------------

From the final databases of ``route5`` (``rs_ring``) and ``hold2``
(``azov_rs``), by ``make cell-classes``:

.. list-table::
   :header-rows: 1

   * - class
     - ``rs_ring``
     - ``azov_rs``
     - stop (4 partitions and the top)
   * - synthesized function
     - 10,600
     - 10,324
     - 52,724
   * - logic rebuilt by repair
     - 1,174
     - 561
     - 5,257
   * - tie cells
     - 498
     - 504
     - 2,496
   * - port buffers
     - 2,475
     - 7,052
     - 16,952
   * - repeaters
     - 2,445
     - 31,604
     - 41,384
   * - hold buffers
     - 2,047
     - 2,568
     - 10,756
   * - clock tree
     - 73
     - 243
     - 535
   * - taps
     - 304
     - 1,912
     - 3,128
   * - end caps
     - 1,972
     - 6,102
     - 13,990
   * - placed cells
     - 21,588
     - 60,870
     - 147,222
   * - placed cell area (um2)
     - 2,804
     - 6,279
     - 17,496
   * - fillers (not counted above)
     - 200,077
     - 989,841
     - 1,790,149
   * - register files and partitions
     - 7
     - 11
     - 35 register files

The stop holds 147,222 placed cells, 52% above the requirement's estimate
of 97,000. Without taps and end caps it holds 130,104, and the 131,378 given
so far was counted that way on the ``top1`` layout. The synthesized logic
(52,724 cells) is a little over half the estimate, and layout adds the
rest. The top's 31,604 repeaters are its largest class. Design repair put
27,181 of them in after global placement and about 5,400 more at global
route for slew, and they are worth a look of their own.

Open: the flat timing miss above. Not checked here: whether the fill-bus
input hold buffers can go with a minimum input delay on ``fill_n_*`` that the
memory controller's side can promise, the same change to the partition's
register files (568 hold buffers, whose files land at 144 to 150 ps against
flops at 133 to 142 ps in ``cts5``), and a whole sign-off of the ``hold2``
top (drc, lvs, ir and the rest were not run on it, and its GDS was not
rebuilt).
