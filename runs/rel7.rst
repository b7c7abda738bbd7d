Release run ``rel7``
====================

``scripts/clean_signoff.sh`` cloned commit 0f3834c with build/ linked to an
empty folder and ran ``make release`` with ``LAYOUT_THREADS=4`` and
``THREADS=4`` (sign-off at ``-j 8``), with the locked files beside the clone
for the lock check. It started at 22:27 and ended after 6,411 s
(1 h 47 min) with exit 2, the exit of a failing make. Step times are in
``rel7_times.csv`` (``scripts/run_times.py``, which now counts the
steps after midnight from the run's start), and the check lines of each
level in ``excerpts/rel7_rs_ring.txt``, ``excerpts/rel7_azov_rs.txt`` and
``excerpts/rel7_azov_rs_eco.txt``.

This is release 1.2. Commit 0f3834c holds the bench's new payload figure
(``tp1``), the timing models under one rule (``tm1``), the scan enable
timed in shift mode with the top rebuilt on the new partition views
(``se1``), the ECO revision's registers on true leaves and its count rule
(``eco3``), the crosstalk bound (``xt1``), and the record renewed before the
run. The commits after it change only documents and run records.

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
     - 991 s (mutants)
   * - ``azov_rs``
     - levels, because the partition's report says FAIL
     - 2,175 s (sdc)
   * - ``azov_rs_eco``
     - levels, for the same reason
     - 2,020 s (sdc)

``lock`` passed at every level, and ``record`` passed at every level
against the record renewed before the run (runs ``rec7``). So every check
that passed in ``rel6`` passed again, at both levels of both revisions.

Layouts
-------

The routed DEF of each level has the checksum of the build that the record
runs read (``caafa300...`` for the partition, as in ``rel6``,
``19519889...`` for the top and ``f76d6d12...`` for the ECO revision), so
the figures of runs ``rec7``, ``xt4`` and ``tm2`` on that build are this
release's too. The partition's layout is ``rel6``'s. The top was rebuilt on
the partition views that carry the scan enable's arcs, and differs from
``rel6``'s from the first repair of the enable tree on (``runs/se1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel6``
     - ``rel7``
   * - sign-off setup and hold, partition (ps)
     - +5.5, +2.3
     - +5.5, +2.3
   * - sign-off setup and hold, top (ps)
     - +38.2, +11.1
     - +44.1, +5.3
   * - sign-off setup and hold, ECO revision (ps)
     - +11.0, +10.9
     - +19.3, +5.3
   * - flat timing, base and ECO revision, setup / hold (ps)
     - +38.5 / +7.5, +11.3 / +7.5
     - +44.1 / +3.3, +14.7 / +5.0
   * - fabric skew over the stop at slow, base and ECO revision (ps)
     - 25.2, 64.7
     - 40.0, 38.1
   * - placed cells of the top, of the stop
     - 35,883, 121,191
     - 34,913, 120,221
   * - ECO instances (project's count, sign-off's sum)
     - 176, 179
     - 163, 165
   * - power of the stop, base (mW, typical corner, workload)
     - 215.81
     - 215.63
   * - static drop of the top, VDD and VSS
     - 1.82%, 1.62%
     - 1.82%, 1.62%
   * - the bench's payload figure (GB/s)
     - 265.9 (ring outputs and tile added)
     - 256.0 (each ring flit once); ring outputs 233.9, tile 32.0

Own checks, traces and views
----------------------------

Every own check passed on both revisions, and each probe was seen to fail
(``doc/verification.rst``, section Last results). Flat timing read
+44.1 ps setup and +3.3 ps hold in the base, the worst lane change between
partitions +115.6 ps, and +14.7 ps setup (a lane change into ``u_ring0``)
and +5.0 ps hold in the ECO revision. The scan enable met setup into
``fab_clk`` with 6,974 ps at slow, a settle time of 1,026 ps, and hold with
145.8 ps at fast. Fabric skew was 40.0 ps at slow over the stop (38.1 ps
in the ECO revision), 16.0 to 17.2 ps between partitions; the SLVT share
12.5%; every one of the 72 chains shifted intact.

::

   PASS  the workload trace of build/azov_rs/final.v equals the reference, 2959 cycles
   PASS  the workload trace of build/eco/azov_rs/final.v equals the reference, 2959 cycles
   PASS  instances added, removed, moved or resized: 163 of at most 200

The RTL's and the patched RTL's workload traces equal the reference, both
routed netlists were proved equal to their RTL, the thirteen runs of the
patched tree passed, and the views' own check passed for both levels of
both revisions.

Record
------

The sign-off command refuses ``--record`` in a release run, so the record
was renewed before it, on a build of commit 6f8ea0b whose layouts have the
checksums above (runs ``rec7`` in ``runs.csv``): the bench figures at every
level, the partition's timed endpoints and exceptions, and the tops'
area, wire length, slack, endpoints and exceptions, and the ECO revision's
new ``eco_instances``. Those runs had no partition report beside them, so
their power of the tops counted the top's own cells alone (59.3 mW). The
record kept the whole stop's figures of release 1.1 (215.81 and 215.87 mW),
and this run read 215.63 mW for the base, within the record's 2%.

What was not run
----------------

The crosstalk bound, the model check and the throughput analysis are not
part of ``make release``. They ran on the build of the record runs, whose
layouts are these (``xt4``, ``tm2``, ``tp1``). The model check ran on the
base revision's views only.
