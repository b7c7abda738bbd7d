Sign-off run ``sg2``
====================

``scripts/clean_signoff.sh`` cloned commit f00c962 with build/ linked to an
empty folder and ran ``make signoff`` with the Makefile's default thread
settings (8 layout threads, 4 for the other steps, sign-off at ``-j 8``),
with the locked files beside the clone for the lock check. It started at
17:23 and ended after 8,770 s (2 h 26 min) with exit 0. Step times are in
``sg2_times.csv`` (``scripts/run_times.py``), and the check lines of each
level in ``excerpts/sg2_rs_ring.txt``, ``excerpts/sg2_azov_rs.txt`` and
``excerpts/sg2_azov_rs_eco.txt`` (``scripts/report_excerpt.py``).

Commit f00c962 holds the tile merge's second mend for link drops (commit
e5d18e0, run ``td2``), the ECO patch script's search over ambiguous leaves
and the ECO revision's frozen except list for the new top (``eco5``), flat
timing's per-corner port budgets (commit 58651bf), and the record renewed
on a build of the same layouts (``rec9``).

Verdicts as ``make signoff`` printed them:

::

   SIGNOFF OPEN rs_ring (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN azov_rs (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN azov_rs_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN)

``lock`` and ``record`` passed at every level. The partition's one open
check is its pending outline goal (``die_area_um2`` 11,085 against 9,600),
and each top's ``levels`` check is open because the partition's report
says OPEN; every other check of the sign-off command passed at both levels
in both revisions.

Layouts
-------

The partition was laid out as in ``sg1``, bit for bit (routed DEF MD5
``0c61e51c...``). The top and the ECO revision are new: their routed DEFs
(``e234ff8e...`` and ``8dbce2e7...``) equal those of the build that the
record runs (``rec9``), the crosstalk bound (``xt6``) and the model check
(``tm4``) read, which was laid out at 4 layout threads, so those runs'
figures are this run's too, and the base's slow view is the same file.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sg1``
     - ``sg2``
   * - sign-off setup and hold, partition (ps)
     - +4.7, +2.3
     - +4.7, +2.3
   * - sign-off setup and hold, top (ps)
     - +48.9, +2.3
     - +42.9, +3.9
   * - sign-off setup and hold, ECO revision (ps)
     - +17.6, +9.3
     - +16.0, +5.2
   * - flat timing, base and ECO revision, setup / hold (ps)
     - +46.5 / +2.3, +16.4 / +7.7
     - +42.0 / +3.4, +15.0 / +3.5
   * - fabric skew over the stop at slow, base and ECO revision (ps)
     - 28.9, 29.2
     - 33.9, 33.9
   * - scan enable settle time at slow, base (ps)
     - 1,291
     - 1,179
   * - placed cells of the top, of the stop
     - 35,013, 119,801
     - 35,986, 120,774
   * - ECO instances (project's count, sign-off's sum)
     - 169, 170
     - 184, 187
   * - power of the stop, base (mW, typical corner, workload)
     - 215.47
     - 215.77
   * - static drop of the top, VDD and VSS
     - 1.82%, 1.62%
     - 1.82%, 1.65%
   * - the bench's payload figure (GB/s)
     - 256.0; ring outputs 233.9, tile 32.0
     - the same

The flat timing figures of ``sg1`` counted every corner's port budgets
from the slow corner's register; those of ``sg2`` count each corner's from
its own, as sign-off does (commit 58651bf). The top's worst hold in
sign-off is +3.9 ps at the fast corner, the ring input ``rw3_in_req[65]`` into ``u_ring3``.

Own checks, traces and views
----------------------------

Every own check passed on both revisions, and each probe was seen to fail
(``doc/verification.rst``, section Last results, whose figures are this
run's). The workload traces:

::

   PASS  the RTL's workload trace equals the reference, 2959 cycles
   PASS  the workload trace of build/azov_rs/final.v equals the reference, 2959 cycles
   PASS  the workload trace of build/eco/azov_rs/final.v equals the reference, 2959 cycles
   PASS  instances added, removed, moved or resized: 184 of at most 200

The patched RTL's workload trace equals the reference too, both routed
netlists were proved equal to their RTL, the runs of the patched tree
passed, and the views' own check passed for both levels of both revisions.

What was not run
----------------

The crosstalk bound, the model check and the throughput analysis are not
part of ``make signoff``. The first two ran on the build of the record runs,
whose layouts are these (``xt6``, ``tm4``; the partition's crosstalk bound
is ``xt5``'s, on the same partition layout); the throughput analysis
(``tp1``) reads the RTL's workload, which the mend leaves as it was. The
directed tile-drop runs, their mutant runs and the merge's property proof
are in the test command, not in ``make signoff``, and were not run on the
ECO revision's patched RTL.
