Top-level sign-off
==================

Run ``top1``: the whole sign-off of ``azov_rs`` on the routed top of commit
b45194b, with the partition views of run ``route5``, on eight jobs. The
verdict was ``SIGNOFF FAIL``: 27 checks passed, four failed, and the record
was not written. ``runs/excerpts/azov_rs_signoff.txt`` keeps the check lines, written from
the run's report by ``scripts/report_excerpt.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, all modes and corners
     - +4.8 ps
     - 0
   * - hold slack
     - +2.1 ps
     - 0
   * - clock skew of the top's registers
     - 28 ps
     -
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0
   * - M7 wire
     - 292,971 um
     -
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 90%, 90%
     - 85%, 70%
   * - power on the workload
     - 225.7 mW
     -
   * - static drop
     - 25.8% (VSS, at ``u_ring3``)
     - 2.5%
   * - placed cells of the top
     - 54,130
     -
   * - die area
     - 84,886 um2
     - 84,888 (goal)

Failures and what followed:

* ``structure``: ``reg_addr[1:0]`` is unread. The byte address bits are
  ignored by the interface specification, so they are listed under
  ``[[allow]]`` with that reason.
* ``crossings``: 73 crossings of the register port had no entry. The
  request and acknowledge flops are listed as synchronizers, and address,
  data and read data as qualified by them. A rerun of structure and
  crossings alone on the same layout passed both.
* ``ir``: 22.7% on VDD and 25.8% on VSS, the worst point inside ``u_ring3``.
  The partition alone drops 0.46%, so the top's connection to the
  partitions' grid is at fault; the cause is not yet found and the item is
  pending.
* ``record``: no row for the top, since the run is not clean.

Flat timing of both levels, run afterwards on these layouts (``make
check-flat-timing``), passes in both modes at every corner: functional setup
+3.9 ps and hold +7.3 ps at the fast corner, shift setup +101.4 ps. The
first flat run read -1408 ps of setup in shift mode, from a clock-wide bound
between ``fab_clk`` and ``reg_clk`` that caught the top's scan ports; that
bound now names its registers. Fabric skew reads 30.1 to 32.8 ps over the
stop and 14.6 to 16.1 ps between the partitions (``make check-clock-skew``).

Not run on this layout: a second whole sign-off after the configuration
changes, and ``make signoff`` from a clean checkout.
