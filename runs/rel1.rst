Release run ``rel1``
====================

``scripts/clean_signoff.sh`` cloned commit 99f3c67 with build/ linked to an
empty folder and ran ``make release`` (layout at 8 threads, sign-off at
``-j 8``). The ECO revision's instance count failed (278 of at most 200),
which stopped the target after the partition's release run. The target was
mended at e12a8c0 to go on past that failure, and the same build continued
by hand with the target's remaining steps (the two tops' release runs side by
side, the own checks of both revisions, traces, equivalence and views). Step
times are in ``rel1_times.csv`` and ``rel1b_times.csv`` (written by
``scripts/run_times.py``), the check lines in ``excerpts/rel1_*.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - what failed
   * - ``rs_ring``
     - FAIL, 28 passed
     - goals: ``die_area_um2`` 11,085 (at most 9,600), pending
   * - ``azov_rs``
     - FAIL, 29 passed
     - levels only, because the partition's report says FAIL
   * - ``azov_rs_eco``
     - FAIL, 23 passed
     - setup -92.5 ps (``u_ring0/lc_data_offer_dir`` to
       ``u_ring3/lc_data_take``, 12 endpoints), slew 0.3201 ns at two
       ``latched_lane`` SE pins, ``cells_added`` 249 of 200, frozen
       placement (15 moved rebuffers) and nine stale except names, ir,
       coverage, record (no row), levels

Own checks of the base: flat timing FAIL (setup func slow -0.8 ps at
``u_data_merge.output_complement[64]`` SI, a scan path); fabric skew PASS
(32.4 ps, partitions 18.2 ps at slow); four-state PASS; scan shift PASS
through all 72 chains; SLVT share PASS (11.7%). Own checks of the ECO
revision: flat timing FAIL (-90.6 ps into ``u_ring3``), skew, scan shift and
SLVT share PASS. Traces and equivalence (``trace-check``,
``equiv-base-final``, ``equiv-eco-final``, ``trace-eco``) exited 0. The
views of both revisions were built (exit 0). Not run: ``make formal`` (run in
CI), the ECO's own bench runs (``make eco``).

The ECO patch that met 200 instances on ``be9`` needs 278 on the final base,
and its refusal term adds about 90 ps to the lane-change path from
``u_ring0`` to ``u_ring3`` on this layout. Both are open.
