Scan enable timing (``se1``)
============================

Up to release 1.1 both levels held ``scan_en`` by case analysis in both
modes, at 0 in functional mode and at 1 in shift mode. The enable inputs of
the 17,004 scan flops and of the register files' clock gates, and the
enable tree that feeds them across the stop, were therefore timed in no
mode, and the input delays given to ``scan_en`` constrained nothing. The
partition's Liberty views were written from the functional constraints, so
they carried no arc at ``scan_en`` either, and the top could not have timed
the enable into the partitions even with the constant lifted.

Fix
---

The shift constraints of both levels no longer hold ``scan_en``. It keeps
the tester's input delay of the other shift inputs (2 ns, 0 ns least), and
at the top it is timed from all three clocks, as the top's own chains are,
since it reaches registers of each. Functional mode still holds it at 0, so
synthesis and the layout read the same constraints as in ``rel6``.

Each level's timing views are now written from a views SDC that sources the
functional one and frees ``scan_en``. The partition's views gain setup and
hold arcs at ``scan_en`` (349 ps of setup at the slow corner, for the
register files' clock gates). They also name 8 fewer lane-change offer pins
as switching with another one, which held only with the enable at 0. The
view check now requires those arcs at every corner and a shift SDC that
leaves ``scan_en`` free, and its probe fails on both.

Flat timing has rows for the enable in shift mode, setup for each capture
clock and hold, and a probe that holds ``scan_en`` at 1 and must find no
path.

With ``scan_en`` free in shift mode, the reset pins reach the first stages
of their synchronizers through the scan flops' D inputs there too, and the
first sign-off run of the top failed ``crossings`` on them:

.. code-block:: text

   fail unlisted/shift: 4 crossings with no [[crossing]] entry: fab_rst_n (asynchronous) to
   u_fab_reset_reg_sync.stage1 (reg_clk), fab_rst_n (asynchronous) to u_fab_reset_sync.stage1 (fab_clk),
   fill_rst_n (asynchronous) to u_fill_reset_sync.stage1 (fill_clk) and 1 more.

The top's configuration now lists them for shift mode, with the same
two-flop synchronizers as in functional mode.

Repair
------

Nothing in the enable's timing failed at either level, so no layout step
changed. The partition's enable tree is repaired for slew at placement with
its constant lifted, by the same step as the top's (323 nets and buffers in
the tree), and its worst slew stays off the partition's list of worst pins.
The top's worst slew at the slow corner is on the tree (0.293 ns at
``scan_enable_tree_0_76/A``, limit 0.32 ns) in both modes.

The partition's layout is bit for bit that of ``rel6``. The top was rebuilt
on the new partition views and came out different: the first repair of the
enable tree with the constant lifted put 13 buffers in 7 nets in place of 12,
and every later stage diverged from there. The ECO patch was placed and
routed again on the new top, and its frozen except list was printed anew.

Results
-------

Sign-off with ``--only sdc,constrained,exceptions,slack,electrical,clocks,crossings``
(the ECO revision's run also with placement and routing, and ``--record``):

.. code-block:: text

   rs_ring:     7 passed; setup_slack_ns=0.005491 hold_slack_ns=0.002296 timed_endpoints=21815 exceptions=1
   azov_rs:     6 passed, failed: crossings (above); setup_slack_ns=0.044107 hold_slack_ns=0.005276
                timed_endpoints=34620 exceptions=17 excepted_endpoints=4744
   azov_rs:     again with the entry, and placement and routing: 7 passed, crossings 10 of 10;
                cell_area_um2=3294.7 wire_length_um=1.0923e+06
   azov_rs_eco: 9 passed, with the shift-mode reset entry; setup_slack_ns=0.03538 hold_slack_ns=0.00527
                cell_area_um2=3310.4 timed_endpoints=34700 exceptions=17 excepted_endpoints=4776

The ECO revision's own checks (``make checks-eco``) passed: flat timing
with settle rows equal to the base's within 0.2 ps, clock skew, scan shift,
SLVT share and the four-state runs. The workload traces of the RTL and of
both routed netlists equal the reference (2,959 cycles), and both routed
tops were proved equal to their RTL.

Flat timing of the base revision (``make check-flat-timing``):

.. code-block:: text

   PASS  scan_enable_setup_fab_clk shift slow: 6974.4 ps at u_ring2/u_req_queue.g_bank[1].u_sram.u_write_gate.u_icg/SE
   PASS  scan_enable_setup_fill_clk shift slow: 7181.8 ps at u_fill_south.held[98]$_DFF_P_/SE
   PASS  scan_enable_setup_reg_clk shift slow: 7272.7 ps at u_reg_reset_sync.stage1$_DFF_P_/SE
   PASS  scan_enable_setup_bounded shift slow: 1771.4 ps at u_ring2/u_req_queue.g_bank[1].u_sram.u_write_gate.u_icg/SE
   PASS  scan_enable_hold shift fast: 145.8 ps at u_request_queue.input_data[71]$_DFF_P_/SE
   PASS  probe: scan_en held at 1 leaves the scan enable rows without a path
   flat_timing: azov_rs PASS, 0 failed

The settle time is 8,000 ps less the setup slack into the same clock
(10 ns period, 2 ns input delay), 1,026 ps for the stop and 536 ps for the
partition alone. The rows under the register port's bound are timed against
its 5 ns bound and give no settle time.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel6``
     - ``se1``
   * - enable timed in shift mode
     - no
     - yes, settle time 1,026 ps (slow), hold +145.8 ps (fast)
   * - timed endpoints, partition and top
     - 18,310 and 31,558
     - 21,815 and 34,620
   * - exceptions of the top, endpoints under them
     - 18, 756
     - 17, 4,744
   * - partition setup and hold (ps)
     - +5.5, +2.3
     - +5.5, +2.3
   * - top setup and hold, sign-off (ps)
     - +38.2, +11.1
     - +44.1, +5.3
   * - flat setup and hold, base (ps)
     - +38.5, +7.5
     - +44.1, +3.3
   * - flat setup and hold, ECO revision (ps)
     - +11.3, +7.5
     - +28.8, +5.0
   * - placed cells of the top, cell area by sign-off (um2)
     - 35,883, 3,376.9
     - 34,913, 3,294.7
   * - hold buffers and repeaters of the top
     - 4,216 and 5,445
     - 3,176 and 5,509
   * - ECO instances added, removed or moved
     - 176
     - 154
   * - ECO setup and hold, sign-off (ps)
     - +11.0, +10.9
     - +35.4, +5.3

The endpoints under exceptions rose because the enable's paths launched
from ``reg_clk`` into ``fab_clk`` registers fall under the register port's
bound. The top's smaller cell count is a side effect of the rebuild and was
not sought.

Not run here: drc, lvs, antenna, grid, ir, power, bench, gatesim, equiv and
the rest of sign-off, the workload traces of the routed netlists, their
equivalence with the RTL, and the early constraint checks of
``scripts/ci.sh``. The record of ``runs/signoff.csv`` was renewed only for the
checks listed above and for placement and routing, at each level. Power
was not run again, so the recorded power of both tops is still that of
``rel5`` and ``rel6``, and the record check itself was not run.
