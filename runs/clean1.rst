Clean sign-off run ``clean1``
=============================

``make signoff`` ran once from a clean clone of commit 7001b8e, with build/
linked to an empty folder, the layout at 8 threads (``LAYOUT_THREADS``) and
each sign-off run at ``-j 8``. It was started by hand with the same steps
that ``scripts/clean_signoff.sh`` now takes. The machine was shared with
other layout and simulation runs, so the sign-off times are longer than on
an idle machine. The wall time of every step is in ``clean1_times.csv``
(written by ``scripts/run_times.py`` from the time-stamped log).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis, layout to GDS and the views of ``rs_ring``
     - 2 min 48 s (clock tree 33 s, global route 36 s, GDS 22 s)
   * - synthesis and layout of ``azov_rs`` to GDS
     - 5 min 48 s (global route 53 s, detailed route 46 s, GDS 2 min 8 s)
   * - sign-off of ``rs_ring``
     - 29 min 50 s (bench 25 min into the run, drc 26 min)
   * - sign-off of ``azov_rs``
     - 39 min 37 s (ir 23 min, mutants 35 min, routing 39 min)
   * - own checks (flat timing, skew, four-state, scan shift, SLVT share)
     - 61 s
   * - whole run
     - 79 min 5 s

Both layouts came out as in the recorded runs ``route5`` and ``be9``: the
record check (figures within 2% of ``runs/signoff.csv``) passed at both
levels, with setup +0.1 ps and hold +1.3 ps in the partition and setup
+14.1 ps and hold +7.1 ps at the top.

Verdicts
--------

::

    SIGNOFF FAIL rs_ring (not signed off): 27 passed; failed: lock; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL azov_rs (not signed off): 27 passed; failed: lock, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults
    make signoff: FAIL in sign-off of rs_ring,sign-off of azov_rs

The lock check failed at both levels because the clone stood beside a copy of
the locked limits from before the outline goals were added, so the project's
current limits differed from it (``2 of 2 locked files are missing or
changed``). The top's levels check failed only because the partition's
report said FAIL. After that copy was brought up to date, ``signoff lock`` in
the same clone passed. Apart from that, the partition fails only its outline
goal (``die_area_um2: 11085 (at most 9600)``) and the top only its static
drop, both listed as pending:

::

    OPEN  goals        0 of 1 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7544 % (at most 2.5), 26.3 mV at u_ring2 (118.92, 96.216)
            fail drop/VSS: 6.0031 % (at most 2.5), 42 mV at u_ring3 (118.92, 37.848)

Own checks
----------

::

    flat_timing: azov_rs PASS, 0 failed
    PASS  fabric slow: 32.5 ps over 15936 registers (at most 100)
    PASS  partitions slow: 16.8 ps over 13964 registers (at most 40)
    clock_skew: PASS, 0 failed
    four_state_sim: rtl PASS
    four_state_sim: netlist PASS
    scan_shift_sim: rs_ring PASS, 0 failed
    PASS  azov_rs shift: 72 of 72 chains give back 290 words, each after its own length
    scan_shift_sim: azov_rs PASS, 0 failed
    PASS  SLVT share: 15321 of 130943 cells of the stop (4 partitions and the top), 11.7% (at most 28%)

What followed: the locked limits' copy beside the clone is refreshed before
every clean run, and the run after this one is the release run.
