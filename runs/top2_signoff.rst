Top on the new supply grid (runs ``grid1``, ``grid2``, ``top2``)
================================================================

The grid of run ``ir1`` (``azov_rs_supply.rst``) and the register-file
clocking of run ``hold2`` (``hold_and_cells.rst``) were first built
together, with the routed ECO's SLVT margin raised from 10 to 15 ps for the
fill-bus scan outputs that flat timing read at -0.3 ps. All three runs used
``LAYOUT_THREADS=8``.

``grid1`` left 577 violations after the detailed route, against 258 with the
old grid, mostly M7 shorts (85) and V6 cut spacing (69) in the band. The
routed ECO's time-bounded route went from 353 to 550 violations, 521 of them
M7 shorts, and extraction then refused the layout::

    [ERROR RCX-0577] 12 faults of the layout; no parasitics are kept.

The ``ir1`` trial had been judged on the ``be9`` routes and never routed with
its own grid. The V6 arrays of four rows of seven cuts stand on every
crossing of a drop column with an M6 strap, also in the band, where the
signals take their own V6 vias next to them. Two layouts were then run side
by side:

.. list-table::
   :header-rows: 1

   * - run
     - V6 in the band
     - V6 over the partitions
     - result
   * - ``grid2``
     - {0.34 0.08}
     - {0.34 0.08}
     - global route of the placement step failed, congested over
       ``u_ring2`` near (189.2, 70.7) um
   * - ``top2``
     - {0.34 0.08}
     - {0.078 0.078}
     - 376 violations after the detailed route, none after the routed ECO;
       setup +17.7 ps and hold +9.4 ps by the router

``grid2`` was not looked into further. Over the partitions the top has no V6
of its own, and the wide arrays there carry the partitions' current, so
``top2`` keeps them there only.

The whole sign-off run of ``top2`` (commit 99f3c67's layout, ``--record``)
passed 28 checks. Its only failure was the pending row of the drop, which
nothing failed under any more, and the row was taken off::

    PASS  slack        36 of 36 items passed
            drop/VDD: 1.8621 % (at most 2.5), 13 mV at u_request_queue.gen_memory[1].u_sram.u_array (174.488, 176.784)
            drop/VSS: 1.7706 % (at most 2.5), 12.4 mV at output36067 (1.053, 1.08)
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row azov_rs:ir: remove the row
    SIGNOFF FAIL azov_rs (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``be9``
     - ``top2``
   * - setup, slow corner
     - +14.1 ps
     - +11.0 ps
   * - hold, fast corner
     - +7.1 ps
     - +7.6 ps
   * - static drop VDD / VSS
     - 3.75% / 6.00%
     - 1.86% / 1.77%
   * - hold buffers
     - 3,771
     - about 2,568 (run ``hold2``; not recounted on ``top2``)
   * - cell area
     - 6,104.8 um2
     - 6,057.3 um2

The own checks were not run on ``top2`` by hand; the release run runs them.
