Release run ``rel5``
====================

``scripts/clean_signoff.sh`` cloned commit b9ea88d with build/ linked to an
empty folder and ran ``make release`` with ``LAYOUT_THREADS=4`` and
``THREADS=4`` (sign-off at ``-j 8``), with the locked files beside the clone
for the lock check. It started at 10:54 and ended after 7,573 s (2 h 06 min) with
exit 2, the exit of a failing make. Step times are in ``rel5_times.csv`` (``scripts/run_times.py``),
and the check lines of each level in ``excerpts/rel5_rs_ring.txt``,
``excerpts/rel5_azov_rs.txt`` and ``excerpts/rel5_azov_rs_eco.txt``.

Verdicts as ``make release`` printed them:

::

   SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL azov_rs (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL azov_rs_eco (not signed off): 28 passed; failed: electrical, levels, record; not applicable: antenna, rebuilt, faults
   make release: FAIL in release sign-off of rs_ring,release sign-off of azov_rs,release sign-off of azov_rs_eco

.. list-table::
   :header-rows: 1

   * - level
     - what failed
     - wall time of its sign-off
   * - ``rs_ring``
     - goals: ``die_area_um2`` 11,085 (at most 9,600), pending
     - 24 min
   * - ``azov_rs``
     - levels, because the partition's report says FAIL; record
     - 45 min
   * - ``azov_rs_eco``
     - electrical (slew on one base net that the patch gave twelve new loads, below), levels, record
     - 35 min

``lock`` passed at every level. The ECO revision failed electrical on one
net:

.. code-block:: text

   fail slew/func/SS: 12 pins over; worst eco_cell124/B 0.5214 ns (at most 0.32), eco_cell152/B 0.5212 ns (at most 0.32)

The patch gives the base net ``_04241_``, driven by an ``INVx1`` at the west
side channel, twelve new loads in the grant terms of the band, 170 um away.
The ECO's layout stage only sized cells for setup and buffered for hold, and
in ``rel4`` the base's repeaters had stood on that net. The ECO layout now
runs design repair after the patch (commit 4fe14b6). On the same base
(``int3``, whose layouts ``rel5`` repeats) it put 2 buffers in 2 nets and
resized 2 cells, 176 of the 200 instances, the frozen except list unchanged,
and ``signoff run signoff/azov_rs_eco.toml --only
electrical,slack,frozen,equiv,rtl,routing`` passed every one of them, and a
second run passed lvs on its GDS (the first had read a GDS that make had
not rebuilt after the DEF). Its drc check ran out of disk once, and a third
run passed it (``--only drc``). ``make equiv-eco-final`` proved the mended
netlist equal to the patched RTL. The mended ECO has had no release run of
its own.

The record check compares each run with
``runs/signoff.csv``, which still held ``rel4``'s figures, and the top's
cell area, power and setup slack had moved by more than its 2% on purpose:

.. code-block:: text

   fail cell_area_um2: 3376.9, recorded as 6057.3 (within 121)
   fail power_mw: 215.81, recorded as 225.95 (within 4.52)
   fail setup_slack_ns: 0.038241, recorded as 0.011026 (within 0.02)

The sign-off command takes no ``--record`` in a release run, and a partial
run of a top counts the partitions' power only where a whole run has judged
their GDS, so the record was renewed after the run (section Record).
Every other check that passed in ``rel4`` passed again at every level.

The layouts are those of the integration runs at 4 threads: the routed DEF
of each level has the same checksum as that of run ``int3``
(``fb0420a0...`` for the top, ``caafa300...`` for the partition). The
layout of both levels took 5 minutes of the run (``rel4``: 15), the top's
detailed route 44 s in place of 377 s.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rs_ring``
     - ``azov_rs``
     - ``azov_rs_eco``
   * - setup, hold (ps)
     - +5.5, +2.3
     - +38.2, +11.1
     - +11.0, +10.9
   * - static drop, VDD and VSS
     - 0.35%, 0.48%
     - 1.82%, 1.62%
     - 1.82%, 1.62%
   * - power on the workload, typical corner (mW)
     - 39.09
     - 215.81
     - 215.87
   * - placed cells counted by sign-off, cell area (um2)
     - 19,051, 2,751.3
     - 27,869, 3,376.9
     - 28,022, 3,393.7
   * - wire length (um)
     - 323,720
     - 1,094,800
     - 1,097,870

Own checks, traces, equivalence and views
-----------------------------------------

Own checks, on the layouts, netlists and parasitics of this run's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing, worst setup and hold over both modes and corners
     - +38.5 ps, +7.5 ps (``u_ring1/u_data_east.slot[23]``, fast)
     - +11.3 ps, +7.5 ps
   * - fabric skew across the levels, slow, fast, typical
     - 25.2, 33.8, 28.7 ps (limit 100)
     - 64.7, 53.2, 55.4 ps
   * - skew between the partitions' registers
     - 19.9, 18.0, 17.9 ps (limit 40)
     - the same
   * - four-state runs, RTL and synthesized netlists
     - no unknown control output
     - no unknown control output
   * - scan shift
     - 14 chains of the partition, 72 of the stop
     - 72 of the stop
   * - SLVT share of the stop's cells
     - 12.4% (limit 28%)
     - 12.4%

The RTL's workload trace and both routed netlists' traces equalled the
reference (2,959 cycles), both routed netlists were proved equivalent to
their RTL (the ECO's to the patched RTL), the 13 runs of the patched tree
passed, and the views' own check passed for both levels of both revisions.
The partition's utilization stays 38.1% of its core (``make
check-floorplan``, pending).

Before and after
----------------

The counts come from ``make cell-classes``, ``make hold-groups`` and
``make repeater-classes`` on the final databases of ``rel4`` and of run
``int3``, whose layouts ``rel5`` repeats, and the power from
``make power-groups`` on each release's sign-off folders.

Placed cells by class:

.. list-table::
   :header-rows: 1

   * - class
     - ``rs_ring`` ``rel4``
     - ``rs_ring`` ``rel5``
     - ``azov_rs`` ``rel4``
     - ``azov_rs`` ``rel5``
   * - synthesized function
     - 10,600
     - 10,929
     - 10,334
     - 9,571
   * - logic rebuilt by repair
     - 1,174
     - 803
     - 551
     - 114
   * - tie cells
     - 498
     - 498
     - 504
     - 504
   * - port buffers
     - 2,475
     - 2,603
     - 7,053
     - 7,849
   * - repeaters
     - 2,445
     - 2,386
     - 31,231
     - 5,445
   * - hold buffers
     - 2,047
     - 1,759
     - 2,975
     - 4,216
   * - clock tree
     - 73
     - 73
     - 284
     - 170
   * - taps and end caps
     - 2,276
     - 2,276
     - 8,014
     - 8,014
   * - placed cells
     - 21,588
     - 21,327
     - 60,946
     - 35,883
   * - placed cell area (um2)
     - 2,804.2
     - 2,817.6
     - 6,291.0
     - 3,610.5

The stop (four partitions and the top) holds 121,191 placed cells in place
of 147,298 (-17.7%), and 14,881 um2 of placed cells in place of 17,508
(-15.0%).

Repeaters of the top by rule (rebuffer for timing, load_slew for slew and
load, max_length for wire length, and the scan enable tree):

.. list-table::
   :header-rows: 1

   * - net class
     - ``rel4``
     - ``rel5``
   * - ejection heads and counts (partition outputs)
     - 5,967
     - 502
   * - lane-change offers out
     - 4,795
     - 281
   * - lane-change flits in, takes and grants
     - 3,475
     - 423
   * - fill bus (ports and both stages)
     - 6,404
     - 1,843
   * - tile port and credits
     - 2,601
     - 644
   * - ring ports into the partitions
     - 1,526
     - 116
   * - register files
     - 1,481
     - 346
   * - merge logic
     - 1,738
     - 287
   * - other
     - 3,244
     - 1,003
   * - total
     - 31,231
     - 5,445
   * - by rule: timing, slew and load, wire length, scan enable tree
     - 23,711, 5,471, 1,908, 141
     - 4,783, 521, 0, 141

The partition's repeaters are 2,386 (2,131 timing, 94 slew and load, 161 of
the scan enable tree) in place of 2,445, nearly all on the paths from the
ring inputs to the eject decision (924 in place of 1,182).

Hold buffers by group:

.. list-table::
   :header-rows: 1

   * - level and group
     - ``rel4``
     - ``rel5``
   * - ``rs_ring``: register files
     - 568
     - 574
   * - ``rs_ring``: flops, chains from the lane-change flit inputs
     - 625
     - 413
   * - ``rs_ring``: flops, chains from the ring inputs
     - 447
     - 422
   * - ``rs_ring``: flops, other
     - 407
     - 350
   * - ``rs_ring``: total
     - 2,047
     - 1,759
   * - ``azov_rs``: fill-bus input registers
     - 1,504
     - 1,807
   * - ``azov_rs``: queue and merge registers
     - 585
     - 1,637
   * - ``azov_rs``: other flops and outputs
     - 5
     - 8
   * - ``azov_rs``: partition pins (ring inputs)
     - 730
     - 545
   * - ``azov_rs``: register files
     - 151
     - 219
   * - ``azov_rs``: total
     - 2,975
     - 4,216

At the top, the queue and merge registers behind the tile port's inputs took
most of the new hold buffers (925 from tile inputs in 216 chains, against
316 in 120). Their input paths lost their repeaters, and their 0 ps minimum
input delay then needs padding.

Power by group, typical corner, sign-off's workload activity (mW):

.. list-table::
   :header-rows: 1

   * - group
     - ``rs_ring`` ``rel4``
     - ``rs_ring`` ``rel5``
     - ``azov_rs`` own ``rel4``
     - ``azov_rs`` own ``rel5``
   * - clock network
     - 2.125
     - 2.119
     - 2.573
     - 2.230
   * - registers
     - 6.477
     - 6.413
     - 5.193
     - 5.817
   * - combinational logic
     - 7.205
     - 7.214
     - 26.080
     - 15.904
   * - register files (with 2 or 3 mW fixed each)
     - 23.345
     - 23.342
     - 35.495
     - 35.509
   * - internal, switching, leakage of the cells above
     - 16.776, 7.400, 0.976
     - 16.804, 7.315, 0.968
     - 29.319, 18.094, 0.927
     - 22.780, 14.771, 0.909
   * - total of the level
     - 39.153
     - 39.087
     - 225.951 (stop)
     - 215.809 (stop)

The stop draws 215.8 mW in place of 226.0 (-4.5%). The top's repeaters
bought 9.5 mW: run ``int1`` (the new top with ``rel4``'s partition) read
216.40 mW. The partition's hold buffers bought 0.07 mW a copy, 0.26 mW in
the stop. The registers of the top draw 0.62 mW more, because they now
drive their long wires themselves. Leakage stays under 1 mW a level, so no
threshold swap was tried.

Record
------

After the run, the figures that moved were written to ``runs/signoff.csv``
with ``--record``. The sign-off command refuses ``--record`` in a release
run, so the record was written in runs of their own:

* ``azov_rs`` and ``azov_rs_eco``: ``signoff run ... --only
  power,levels --record`` in this run's checkout and build, so that the
  power counts the partitions of this run (215.81 mW for the top, 215.87 mW for the ECO revision);
* the other figures of both tops (cell area, wire length, slack and the
  rest): ``--only bench,size,placement,routing,power,slack,constrained,exceptions
  --record`` on the build of ``int3``, whose DEFs equal this run's;
* ``rs_ring``: the same on the build of ``int2``, whose partition equals
  this run's. Its figures lay within the record's 2% of ``rel4``'s, and
  the partition's record check passed in this run.

The next whole run of each level compares with these figures.

Not checked
-----------

The mended ECO revision has no whole sign-off run (its partial run is
above). The top's views were not compared with the partition's views of
``rel4``. Power and drop rest on the register files' typical-only views and
the fixed 2 and 3 mW of each, so they are estimates.
