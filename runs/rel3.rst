Release run ``rel3`` (stopped)
==============================

``scripts/clean_signoff.sh`` cloned commit 7381210 with build/ linked to an
empty folder and ran ``make release`` (layout at 8 threads, sign-off at
``-j 8``) on a new machine. It was stopped 1 h 34 min in, during the ECO
revision's sign-off, because the partition's verdict had already failed on
the bench's model (below). Step times up to the stop are in
``rel3_times.csv`` (written by ``scripts/run_times.py``), and the check
lines of the two levels that finished in ``excerpts/rel3_rs_ring.txt`` and
``excerpts/rel3_azov_rs.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict with the release bars
     - what failed
   * - ``rs_ring``
     - FAIL, 26 passed
     - gatesim (``+test=resets`` from the third random start, on the
       synthesized and the final netlist); goals: ``die_area_um2`` 11,085
       (at most 9,600), pending
   * - ``azov_rs``
     - FAIL, 28 passed
     - levels only, because the partition's report says FAIL
   * - ``azov_rs_eco``
     - not judged
     - the run was stopped during its sign-off

``lock`` was N/A at both levels: the machine had no copy of the locked
limits beside the clone when the run started. The top's figures equal
``rel2``'s (setup +11.0 ps, hold +7.6 ps, 10,766 synthesized cells), and the
ECO revision again changed 144 instances of at most 200.

The gate-level failure
----------------------

``MISMATCH azov_rs: register 0x30 read 00030005 between cycles 2601 and
2641: field [0 +: 8] expected 0 to 3``. The RTL fails the same way under
the same options (random initial values, seeds 3, 7, 8, 11 and 12, or all
ones), and from zero with the bench's ``+seed=15``; seeds 1 and 2, and the
bench's own run, pass. Random initial values change the run's stimulus,
because the bench's tile side reacts to the stop's outputs in the first
fabric cycles before the reset takes hold, and draws from its random
source accordingly. In ``rel2``, with the bench from before commit e6b5739 (every
run at one register clock phase), the same gate-level runs passed.

Per cycle, the RTL's count of accepted flits follows the model's by two
cycles and its count of pops follows the model's injection decisions by
three (3,140 of 3,145 cycles of the run with ``+seed=15``; the rest lie in
resets). So ``INJ_COUNT`` holds the injections up to the cycle before the
model's, and the model's bounds, which took them in the same cycle, were
one short whenever a flit was injected in the cycle before a read. The
interface specification fixes no cycle for this count while traffic moves,
so the stop's pipeline stands and the model's bounds were wrong. Commit
3d4cfd2 takes the injections of
the cycle before. On the RTL in the simulator that sign-off uses, all 48
gate-level option sets (all ones and three random starts for each of the
twelve runs), the twelve bench runs, and ``+test=resets`` with
``+seed=1`` to ``24`` then pass, and the workload trace still equals the
reference. A register file that reads the request count one high fails
``links`` and ``full`` (``resets`` passes it: see doc/verification.rst,
section Results).

The release was run again at 3d4cfd2 as ``rel4``.
