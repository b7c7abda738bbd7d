Release run ``rel4``
====================

``scripts/clean_signoff.sh`` cloned commit 3d4cfd2 with build/ linked to an
empty folder and ran ``make release`` (layout at 8 threads, sign-off at
``-j 8``), with the locked limits beside the clone for the lock check. It
started at 01:33 and ended after 8,632 s (2 h 24 min) with exit 2, the exit
of a failing make. Step times are in ``rel4_times.csv`` (written by
``scripts/run_times.py``; the top's two sign-off runs print no step line,
so they fall under "GDS of the ECO", 98 minutes), and the check lines of
each level in ``excerpts/rel4_rs_ring.txt``, ``excerpts/rel4_azov_rs.txt``
and ``excerpts/rel4_azov_rs_eco.txt``.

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
     - wall time of its sign-off
   * - ``rs_ring``
     - goals: ``die_area_um2`` 11,085 (at most 9,600), pending
     - 23 min
   * - ``azov_rs``
     - levels only, because the partition's report says FAIL
     - 47 min
   * - ``azov_rs_eco``
     - levels only, for the same reason
     - 44 min

``lock`` passed at every level. Sign-off read setup +0.1 ps and hold
+1.3 ps in the partition, +11.0 ps and +7.6 ps in the top, and +8.4 ps and
+7.0 ps in the ECO revision. The top's drop is 1.85% on VDD and 1.77% on
VSS in both revisions, the partition's 0.35% and 0.46%. The gate-level runs
passed at every level (24 of 24 in the partition). The record check
passed at every level; the bench figures moved from the record's 3,014
cycles and 266.4 GB/s to 3,004 and 265.9 (bench of commit e6b5739 on).
After the run, ``signoff run signoff/<level>.toml --only bench,power
--record`` on this run's build renewed those figures and the power in
``runs/signoff.csv`` at each level (about 8 minutes a level): 3,004 cycles,
265.9 GB/s, and 39.15, 225.95 and 226.00 mW for the partition, the top and
the ECO revision. The other figures stay as recorded, since the layouts
repeat those runs.

The layouts repeat ``rel2`` and ``rel3``: the same slacks, drop and
instance counts. The ECO revision adds 137 instances, removes 5 and moves 2
(144 of at most 200), and the configuration's frozen except list matched
the layout.

Own checks, on the layouts, netlists and parasitics of this run's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing
     - PASS, setup +8.9 ps (``scan_out[63]``), hold +7.4 ps (shift, fast)
     - PASS, setup +8.9 ps, hold +4.7 ps
   * - fabric skew
     - PASS, 32.4 ps at slow, 40.3 ps at fast, partitions 18.2 to 19.1 ps
     - PASS, the same
   * - four-state runs
     - PASS, RTL and both netlists
     - PASS, patched RTL and the ECO's netlist
   * - scan shift
     - PASS, 72 chains of the stop and the partition's own 14
     - PASS, 72 chains
   * - SLVT share
     - PASS, 11.7% (15,287 of 130,180 cells)
     - PASS, 11.7% (15,301 of 130,312)

Workload traces against ``tests/cases/workload.trace`` (RTL of 75d43c6):
the RTL and the patched RTL of the ECO revision with no refusal firing
equal it, and so do the routed netlists of the base
(``build/azov_rs/final.v`` with the partition's) and of the ECO revision,
2,959 cycles each from a zero start. The equivalence checker proved both
routed netlists equal to their RTL (``scan_en`` held at 0). All thirteen
runs of the patched tree passed. The hand-off views of both revisions were
written, and their check passed for both levels of each.

CI's test command (``.ci/run`` with an empty HOME and ``CI_THREADS=4``,
at lowered priority) passed on a clean clone of 3d4cfd2 while this run
went on: 10 passed, 0 failed, 5,076 s in its steps.
