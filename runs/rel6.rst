Release run ``rel6``
====================

``scripts/clean_signoff.sh`` cloned commit 564156f with build/ linked to an
empty folder and ran ``make release`` with ``LAYOUT_THREADS=4`` and
``THREADS=4`` (sign-off at ``-j 8``), with the locked files beside the clone
for the lock check. It started at 14:39 and ended after 6,909 s (1 h 55 min)
with exit 2, the exit of a failing make. Step times are in
``rel6_times.csv`` (``scripts/run_times.py``), and the check lines of each
level in ``excerpts/rel6_rs_ring.txt``, ``excerpts/rel6_azov_rs.txt`` and
``excerpts/rel6_azov_rs_eco.txt``.

This is the first clean release run of the ECO revision with design repair
after the patch (commit 4fe14b6), and the first that compares with the
record renewed after ``rel5``. Commit 564156f differs from ``rel5``'s
b9ea88d in that flow script and in documents, run records and
``runs/signoff.csv``.

Verdicts as ``make release`` printed them:

::

   SIGNOFF FAIL rs_ring (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL azov_rs (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL azov_rs_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults
   make release: FAIL in release sign-off of rs_ring,release sign-off of azov_rs,release sign-off of azov_rs_eco

.. list-table::
   :header-rows: 1

   * - level
     - what failed
     - longest check of its sign-off
   * - ``rs_ring``
     - goals: ``die_area_um2`` 11,085 (at most 9,600), pending
     - 967 s (ir)
   * - ``azov_rs``
     - levels, because the partition's report says FAIL
     - 2,025 s (routing)
   * - ``azov_rs_eco``
     - levels, for the same reason
     - 2,588 s

Against ``rel5``: the ECO revision's electrical check passes (13 of 13
items; in ``rel5`` 12 pins of one net were over the slew limit), and the
record check passes at all three levels (17 of 17 items at each top; in
``rel5`` both tops failed it on figures that had moved on purpose). Every
other check gave the same verdict as in ``rel5``. ``lock`` passed at every
level.

The layouts of the base repeat ``rel5``'s: the routed DEF of each level has
the same checksum (``caafa300...`` for the partition, ``fb0420a0...`` for
the top), and every sign-off figure of both levels equals ``rel5``'s. The
ECO revision's layout differs from ``rel5``'s by the repair after the
patch, which put 2 buffers in 2 nets and resized 2 cells, as in the partial
check after ``rel5``:

::

   eco: repair added 27 cells or wider ones, and resized 4
   cells_added 165
   cells_removed 10
   cells_moved 1
   cells_resized 2
   cells_changed 176
   PASS  instances added, removed or moved: 176 of at most 200
   PASS  frozen except list of signoff/azov_rs_eco.toml: the 27 names the layout needs

The patch step added 138 cells and removed 10 (``patch: ... 138 cells
added, 10 removed``), the layout's repairs added 27 and resized 4, and the
comparison of the routed DEF with the base's counts 165 added, 10 removed,
1 moved and 2 resized (the sign-off command's own count: 165, 10, 1 and
3). The sign-off command's frozen check allowed 16 clock-tree
and 11 placement changes from the except list and passed.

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
     - 28,024, 3,393.9
   * - wire length (um)
     - 323,720
     - 1,094,800
     - 1,097,874

The ECO revision's figures moved from ``rel5``'s by the two buffers: 2 more
placed cells, 0.15 um2 of cell area, setup 11.010 to 11.008 ps and hold
10.892 to 10.894 ps.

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
     - 12.4%, 12,932 of 104,073 (limit 28%)
     - 12.4%, 12,949 of 104,228

Each own check's probe failed as it should (the slowed partition read
-275.4 ps; a forced unknown gave 3 unknown control outputs; the cut chain
was seen). The RTL's and the patched RTL's workload traces and both routed
netlists' traces equalled the reference (2,959 cycles), both routed
netlists were proved equivalent to their RTL (the ECO's to the patched RTL,
with ``scan_en`` at 0), the 13 runs of the patched tree passed, and the
views' own check passed for both levels of both revisions, the ECO
revision's views now from the mended layout.

Record
------

The record check passed at every level against ``runs/signoff.csv`` as
renewed after ``rel5``. The base's figures equal those of this run. The ECO
revision's were renewed from this run's build, so that its record is the
mended layout's: ``signoff run signoff/azov_rs_eco.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
in this run's checkout, after the run (the sign-off command refuses
``--record`` in a release run). It passed its 8 checks (``SIGNOFF
PARTIAL``, 15 figures written) and moved three figures: cell area 3,393.71
to 3,393.86 um2, setup slack 11.010 to 11.008 ps, hold slack 10.892 to
10.894 ps.

Not checked
-----------

The top's views were not compared with the partition's views of an earlier
release. Power and drop rest on the register files' typical-only views and
the fixed 2 and 3 mW of each, so they are estimates. The layout picture was
not drawn again, since the base's layouts equal ``rel5``'s.
