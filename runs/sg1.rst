Sign-off run ``sg1``
====================

``scripts/clean_signoff.sh`` cloned commit 0918f37 with build/ linked to an
empty folder and ran ``make signoff`` with ``LAYOUT_THREADS=4`` and
``THREADS=4`` (sign-off at ``-j 8``), with the locked files beside the clone
for the lock check. It started at 10:57 and ended after 7,483 s
(2 h 5 min) with exit 0. Step times are in ``sg1_times.csv``
(``scripts/run_times.py``), and the check lines of each level in
``excerpts/sg1_rs_ring.txt``, ``excerpts/sg1_azov_rs.txt`` and
``excerpts/sg1_azov_rs_eco.txt`` (``scripts/report_excerpt.py``).

This is the first ``make signoff`` that builds and judges the ECO revision
as well. Commit 0918f37 holds the tile merge's mend for link drops with the
locked reference model and the directed tile-drop run (``td1``), the
register files' check margin in the constraints, the ECO stage's two
repairs for the new top (``eco4``), and the record renewed on a build of
the same layouts (``rec8``).

Verdicts as ``make signoff`` printed them (the last line is wrong, see
below):

::

   SIGNOFF OPEN rs_ring (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN azov_rs (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN azov_rs_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   make signoff: OPEN, not signed off; open: rs_ring (SIGNOFF OPEN),azov_rs (SIGNOFF OPEN),azov_rs_eco (SIGNOFF OPEN)
   make signoff: PASS, both revisions at every level and every own check

``lock`` and ``record`` passed at every level. The partition's one open
check is its pending outline goal (``die_area_um2`` 11,085 against 9,600),
and each top's ``levels`` check is open because the partition's report
says OPEN; every other check of the sign-off command passed at both levels
in both revisions.

Layouts
-------

The routed DEFs of this run have the checksums of the build that the
record runs, the crosstalk bound (``xt5``) and the model check (``tm3``)
read (MD5 ``0c61e51c...`` for the partition, ``c6126027...`` for the top and
``7bb9c2e1...`` for the ECO revision), so those runs' figures are this
run's too.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel7``
     - ``sg1``
   * - sign-off setup and hold, partition (ps)
     - +5.5, +2.3
     - +4.7, +2.3
   * - sign-off setup and hold, top (ps)
     - +44.1, +5.3
     - +48.9, +2.3
   * - sign-off setup and hold, ECO revision (ps)
     - +19.3, +5.3
     - +17.6, +9.3
   * - flat timing, base and ECO revision, setup / hold (ps)
     - +44.1 / +3.3, +14.7 / +5.0
     - +46.5 / +2.3, +16.4 / +7.7
   * - fabric skew over the stop at slow, base and ECO revision (ps)
     - 40.0, 38.1
     - 28.9, 29.2
   * - scan enable settle time at slow, base (ps)
     - 1,026
     - 1,291
   * - placed cells of the top, of the stop
     - 34,913, 120,221
     - 35,013, 119,801
   * - ECO instances (project's count, sign-off's sum)
     - 163, 165
     - 169, 170
   * - power of the stop, base (mW, typical corner, workload)
     - 215.63
     - 215.47
   * - static drop of the top, VDD and VSS
     - 1.82%, 1.62%
     - 1.82%, 1.62%
   * - the bench's payload figure (GB/s)
     - 256.0; ring outputs 233.9, tile 32.0
     - the same

The register files' setup and hold checks now take 10% (``-cell_check``
1.10 both ways in every level's effective constraints, as the sign-off
reports' ``effective.sdc`` shows), and both levels were laid out with it:
the partition's hold stays +2.3 ps and the top's worst hold is the scan
input of ``u_reg_port.reg_rdata[20]`` at +2.3 ps (slow corner). No
register file pin appears in the hold paths that the sign-off reports list
for any mode and corner, at either level or in the ECO revision.

The new top's scan enable reaches ``u_ring2``'s register file clock gates
later than release 1.2's did, and settles in 1,291 ps at slow; the
integration notes (section Scan) now ask the tester for 1.3 ns.

Own checks, traces and views
----------------------------

Every own check passed on both revisions, and each probe was seen to fail
(``doc/verification.rst``, section Last results, whose figures are this
run's). Flat timing read +46.5 ps setup and +2.3 ps hold in the base, the
worst path between partitions +69.8 ps (the merge's pop into
``u_ring0``'s queue count), and +16.4 ps setup (a lane change into
``u_ring0``) and +7.7 ps hold in the ECO revision. Fabric skew was 28.9 ps
at slow over the stop (29.2 ps in the ECO revision), 17.5 to 19.8 ps
between partitions; the SLVT share 13.0%; every one of the 72 chains
shifted intact.

::

   PASS  the RTL's workload trace equals the reference, 2959 cycles
   PASS  the workload trace of build/azov_rs/final.v equals the reference, 2959 cycles
   PASS  the workload trace of build/eco/azov_rs/final.v equals the reference, 2959 cycles
   PASS  instances added, removed, moved or resized: 169 of at most 200

The patched RTL's workload trace equals the reference too, both routed
netlists were proved equal to their RTL, the runs of the patched tree
passed, and the views' own check passed for both levels of both revisions.

The last two lines of the run contradict each other: the recipe's OPEN
branch ended only its own shell line, and make went on to print the PASS
line. The verdict is OPEN. Commit ef3f8ac makes the last line one shell
block that prints either; its final block, run on this run's list of open
levels, printed the OPEN line alone. That is the only change to a build or
check file after commit 0918f37.

A ``make -n signoff`` in this run's clone afterwards ran the partition's
sign-off line again, because a recipe line that calls make is run even
under ``-n``; it wrote the same verdict and figures into the clone's
partition sign-off folder and overwrote the clone's own-check log with the
dry run's output. The figures above were read before that.

What was not run
----------------

The crosstalk bound, the model check and the throughput analysis are not
part of ``make signoff``. The first two ran on the build of the record runs,
whose layouts are these (``xt5``, ``tm3``); the throughput analysis (``tp1``)
reads the RTL's workload, which the mend leaves as it was. The directed
tile-drop run is in the test command, not in ``make signoff``, and was not
run on the ECO revision's patched RTL.
