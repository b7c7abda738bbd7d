Hold in the partition (``rp2``)
===============================

In release 1.0 (``rel4``) the partition held 2,047 hold buffers: 568 at its
seven register files, whose views ask 50 ps of hold on the write pins at
every corner, and 1,479 at flops, most of them behind the ring and
lane-change inputs, where a slot reaches its register through one mux.
Runs ``rp2a`` to ``rp2c`` worked on both. Each rebuilt the partition from
``rel4``'s checkout at 4 threads; a control rebuild of the ``rel4`` flow at
4 threads repeated ``rel4`` stage for stage.

Register-file clocks (``rp2a``, ``rp2b``)
-----------------------------------------

The top's register files land 17 to 34 ps ahead of its registers in
``rel4``, which saves hold buffers on their write pins. The partition's land
8 to 13 ps after its flops at the slow corner (flops 133 to 142 ps, files
144 to 150 ps). The top's recipe (files left on their gates while the tree
is built, each gate beside its file) is already the partition's: placement
leaves each gate 1 to 3 um from its file's clock pin, and the tree builder
sizes every gate up to ``ICGx8DC`` at both levels. The lateness has two other
causes. The builder hangs each gate where a leaf buffer would stand, so gate
and file take the place of leaf buffer and flop, and the gate's wire to the
far edge is about 34 um. And ``cts.tcl`` makes the 73 tree buffers SLVT after
the build but leaves the gates as they are, which took the files from 3 ps
after the flops (``cts3``) to 8 to 12 ps (``cts5``).

Three changes were tried on the clock tree stage alone (``rp2a``), judged by
the hold buffers that its repair put in:

.. list-table::
   :header-rows: 1

   * - clock tree
     - files against the flops' mean, slow (ps)
     - hold buffers at the files
     - hold buffers in all
   * - ``rel4`` flow
     - +8 to +13
     - 494
     - 1,308
   * - the top's recipe (gate moved to the pin as ``ICGx5`` before the tree)
     - +8 to +10, and the tree 15 ps deeper
     - 478
     - 1,354
   * - gates made SLVT with the tree buffers
     - +1 to +6 (fast: 0 to +5)
     - 466
     - 1,263
   * - gates driven from second-level nets
     - registers spread over 26 ps
     - not counted
     - 1,310 to 1,375

The SLVT gates went on to a routed partition (``rp2b``). The files' hold
buffers fell from 568 to 535 and their write paths kept their setup
(+186.4 to +202.6 ps by the router), but routing gave one leaf of the tree a
detour. The port registers then stood up to +15.5 ps from the mean (``rel4``:
+7.4), and the flops took 1,630 hold buffers in place of 1,479, 2,165 in all.
The change bought nothing on the routed partition, so the flow stays as it
was.

Minimum input delays (``rp2c``)
-------------------------------

Every input of the partition had a minimum delay of 0 ps at its registers'
mean clock arrival. The lane-change flits and selects, the pops and the
fabric reset, though, come from registers of the top, through the top's
crossbar, arbiter, merge or reset tree, and reach the partition well after
that. ``scripts/input_hold_delays.tcl`` (``make input-hold-delays
INPUT_HOLD_SOURCE=<a sign-off folder>``) links ``rel4``'s routed top with the
partition in its four places, each with its own SPEF, and takes the earliest
arrival at each partition input at the fast corner without derates. From it
the script takes away what a rebuilt top may not keep:

* the skew of ``rel4`` between the launching register and the copy's own
  registers, replaced by the whole 40 ps window between partitions;
* every repeater and hold buffer of the top on that path (their cell delays,
  with the wires kept), since the new top keeps far fewer repeaters;
* 5% OCV on the data path, and 5% on the clock paths below the band centre.

.. code-block:: text

   group     pins  earliest   skew      top   data  clock window  min delay  at
                    vs mean   rel4  buffers    OCV    OCV
   flit      1600      73.4   14.0     35.2    2.6    4.4     40        5.2  u_ring2/lc_data_in[279]
   select      24      83.6   23.3     52.5    2.7    4.2     40        7.5  u_ring1/lc_req_take_dir
   pop          8      80.2   21.6     35.7    3.3    4.3     40       18.6  u_ring1/ej_data_pop
   reset        4     144.9   24.4    112.1    2.9    4.2     40       10.2  u_ring1/fab_rst_n
   configuration    64  no clock reaches them

Each group's row is the pin with the least result, which need not be the
earliest arrival (the flits' earliest is 48.0 ps, on a path with fewer top
buffers). The partition's SDC sets 5, 7, 18 and 10 ps, with the derivation
beside each, in both modes, because the top's registers drive these pins
while they shift too and the scan flops keep their data hold checks. The
partition's sign-off configuration takes the same minimums as its port
budgets for these groups. The ring and scan inputs come from the stop's own
ports, whose 0 ps minimum is the specification's, and the configuration
inputs come from straps and ties, so all of these keep 0 ps.

The window of 40 ps holds only while the top keeps the launching registers
within 40 ps of the partitions' registers, which the plan bounds only at
100 ps. In ``rel4`` they stand 14 to 24 ps ahead. The flat timing check of
the release run reads the stop's hold across both levels at every corner
and is the check of these figures.

.. list-table::
   :header-rows: 1

   * - partition
     - ``rel4``
     - ``rp2c``
   * - hold buffers (chains)
     - 2,047 (1,644)
     - 1,759 (1,441)
   * - at the register files
     - 568
     - 574
   * - from the lane-change flit inputs
     - 625 (529)
     - 413 (392)
   * - from the ring inputs (0 ps by the specification)
     - 447 (328)
     - 422 (309)
   * - from the scan inputs (0 ps by the specification)
     - 31 (14)
     - 29 (14)
   * - from the configuration inputs
     - 9 (8)
     - 6 (6)
   * - from the reset, selects and pops
     - 2 (1)
     - 1 (1)
   * - placed cells
     - 21,588
     - 21,327
   * - placed cell area (um2)
     - 2,804.2
     - 2,817.6
   * - setup, router / sign-off (ps)
     - +0.2 / +0.09
     - -3.5 / +5.5
   * - hold, router / sign-off (ps)
     - +0.7 / +1.3
     - +2.3 / +2.3
   * - ``lc_data_in`` to ``u_data_west.slot_out``, setup by sign-off (ps)
     - +0.09
     - +6.5

The lane-change receive path gained 6.4 ps of setup, because its worst path
now carries one hold buffer in place of two. The router's last setup figure
(-3.5 ps on ``lc_req_offer_valid``, after the final extraction) misses where
sign-off's passes; sign-off's slack, clocks and electrical checks passed on
``rp2c`` (``signoff run signoff/rs_ring.toml --only slack,clocks,electrical``).

The partition's fast view now asks more hold at the inputs whose buffers
went: 4.9 ps more at the flits (median, 15 at most), 8.5 at the selects and
14.6 at the reset. Timed against it, ``rel4``'s top still met every derived
group (``make input-hold-view``): flits +54.8 ps, selects +102.8, pops
+102.5, reset +139.7. It missed hold at 19 ring input pins (worst -7.2 ps at
``u_ring1/re_in_data[282]``), whose budget did not change but whose paths in
the rebuilt partition came out shorter. The rebuilt top repairs them.

Not checked here: a whole sign-off of ``rp2c`` and the flat timing with a
rebuilt top, which the release run gives.
