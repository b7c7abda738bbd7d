Release run ``rel2``
====================

``scripts/clean_signoff.sh`` cloned commit 4649e6b with build/ linked to an
empty folder and ran ``make release`` (layout at 8 threads, sign-off at
``-j 8``). It ended after 7,924 s (2 h 12 min). Step times are in
``rel2_times.csv`` (written by ``scripts/run_times.py``; the top's two
sign-off runs print no step line, so their 74 minutes fall under "GDS of
the ECO"), and the check lines of each level in ``excerpts/rel2_*.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - what failed
     - wall time
   * - ``rs_ring``
     - FAIL, 28 passed
     - goals: ``die_area_um2`` 11,085 (at most 9,600), pending
     - 20 min
   * - ``azov_rs``
     - FAIL, 29 passed
     - levels only, because the partition's report says FAIL
     - 37 min
   * - ``azov_rs_eco``
     - FAIL, 30 passed
     - levels only, for the same reason
     - 37 min

Sign-off read setup +0.1 ps and hold +1.3 ps in the partition, +11.0 ps and
+7.6 ps in the top, and +8.4 ps and +7.0 ps in the ECO revision. The record
check passed at every level. The top's drop is 1.86% in both revisions.

The base layout repeats ``rel1`` exactly: every stage database of the top
has the same hash from the floorplan on, and the layout tool reads +17.65 ps
at the end again. An earlier start of this run, at ba7c8fb, was stopped
after the top's layout. There the ECO's new setting had taken the name of
the base's scan enable tree buffer, which changed the base from scan
stitching on (-11.7 ps); 4649e6b gives the setting its own name.

The ECO revision adds 137 instances, removes 5 and moves 2 (144 of at most
200), and the configuration's frozen except list matched the layout.

Own checks, on the layouts, netlists and parasitics of this run's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO revision
   * - flat timing
     - PASS, setup +8.9 ps (``scan_out[63]``), hold +7.4 ps
     - PASS, setup +8.9 ps, hold +4.7 ps
   * - fabric skew
     - PASS, 32.4 ps at slow, 40.3 ps at fast, partitions 18.2 to 19.1 ps
     - PASS, the same
   * - four-state runs
     - PASS, RTL and both netlists
     - PASS, patched RTL and the ECO's netlist
   * - scan shift
     - PASS, 72 chains of the stop and the partition's own
     - PASS, 72 chains
   * - SLVT share
     - PASS, 11.7%
     - PASS, 11.7%

``trace-check``, ``equiv-base-final``, ``equiv-eco-final``, ``trace-eco``
and ``eco-runs`` passed (both routed netlists give the same 2,968-cycle
workload trace, and all thirteen bench runs pass on the patched tree), and
the hand-off views of both revisions were written.

The target ended with ``make release: PASS``, which is wrong. Its recipes
run under ``bash -e``, so the subshell of each release sign-off ended at
the command's failing exit, before it read the verdict and listed the
level as failed. The verdicts above come from the logs. The recipe now
lets the exit pass (``|| true``) before reading the verdict; a copy of the
recipe with a stand-in command that prints ``SIGNOFF FAIL`` and exits 1
listed the level as failed, and without the mend listed nothing. ``make
release`` has not run again since.

CI's test command (``.ci/run`` with an empty HOME) passed on a clean clone
of commit f10ee57 while this run went on: 10 passed, 0 failed, 4,614 s at
``CI_THREADS=4`` and lowered priority, the mutant proofs taking 1,850 s.
