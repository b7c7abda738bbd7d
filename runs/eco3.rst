ECO revision's clock leaves and instance count (``eco3``)
=========================================================

In ``rel6`` the ECO revision's fabric skew in flat timing was 64.7 ps at
slow and 53.2 ps at fast, against the base's 25.2 and 33.8 ps, although the
ECO leaves the tree as it is and only hangs 16 new registers on it. Its
worst lane change between partitions fell from +101.2 ps in the base to
+43.4 ps. Run ``eco3`` found the registers behind the skew, moved them to
other leaves, and measured what the refusal term costs the lane-change
path. It also puts one goal on the ECO's instance count.

The run rebuilt the ECO's layout stage on the routed base of this checkout
(``make eco-tree gds-eco`` at 4 threads, base layouts as in ``rel6``) and
judged it with ``signoff run signoff/azov_rs_eco.toml --only
frozen,goals,clocks,slack,electrical`` (out folder ``build/so_eco``) and
with ``make checks-eco`` on that run's netlist and parasitics and the
partition's from a ``--only slack`` run of ``rs_ring``.

Cause
-----

Three new registers, ``u_data_steer.wait_count[4]``,
``u_request_steer.wait_count[4]`` and ``u_data_steer.latched_dir``, were
hung on ``clknet_leaf_3_fab_clk_root_out``. Despite its name this net is
an upper branch of the tree. It drives the leaf buffers of
``clknet_leaf_20`` and ``clknet_leaf_21`` and three clock gates of the
injection queues' register files, so a flop on it skips one buffer stage.
The layout script took every net named as a leaf and judged it by the
place of its driver, and this driver stood nearest the three registers.
On the router's parasitics the three arrived at 217.6 to 219.2 ps at slow,
where the base's earliest fabric register arrives at 258.0 ps:

::

   slow  u_data_steer.wait_count[4]$_SDFFE_PP0P_/CLK     217.6  clknet_leaf_3_fab_clk_root_out
   slow  u_request_steer.wait_count[4]$_SDFFE_PP0P_/CLK  219.1  clknet_leaf_3_fab_clk_root_out
   slow  u_data_steer.latched_dir$_DFFE_PP_/CLK          219.2  clknet_leaf_3_fab_clk_root_out
   slow  u_request_merge.output_complement[37]$_SDFF_PP1_/CLK  258.4  (next earliest)

The other 13 new registers sat on true leaves and arrived within the
base's window (264.6 to 267.9 ps).

Fix
---

The ECO's layout stage now takes as a leaf only a net that clocks flops
and nothing else, and judges each leaf by its flop nearest the new
register. Of the 50 nets of the fabric tree named as leaves, 8 feed buffers
or clock gates and are no longer candidates. The three registers went to
``clknet_leaf_21`` and ``clknet_leaf_23``:

::

   eco: u_data_steer.latched_dir$_DFFE_PP_ on clknet_leaf_23_fab_clk_root_out, chain 64 ...
   eco: u_data_steer.wait_count\[4\]$_SDFFE_PP0P_ on clknet_leaf_21_fab_clk_root_out, chain 64 ...
   eco: u_request_steer.wait_count\[4\]$_SDFFE_PP0P_ on clknet_leaf_23_fab_clk_root_out, chain 64 ...

The later clock took away the time that the early launch had given the
paths from these registers. After the patch the router read -48.6 ps of
setup, and the ten worst paths all start at ``u_data_steer.latched_dir``
(into the data queue's read side and ``u_ring1``). Repair after the patch sized 10 cells and added or widened 23, and the
router read +17.0 ps at the end. The legalizer now moves
``u_data_queue._0901_`` in place of ``rebuffer3831``, and the frozen except
list follows it.

Instance count
--------------

The sign-off configuration bounded ``cells_added`` and ``cells_moved`` at
200 each, so a layout with 200 of each would have passed. A single goal,
``eco_instances``, now bounds ``cells_added + cells_removed + cells_moved +
cells_resized`` at 200. A cell that takes another master, whether a drive
or a threshold swap, is a changed instance of the base layers and counts.
The project's count (``flow/eco/count.py``) filed a cell that was both
resized and moved as moved only. That is why ``rel6`` read 2 resized cells
where the sign-off command read 3, the third being ``rebuffer3831``, which
repair widened from INVx2 to INVx3 and the legalizer moved 54 nm. The count
now lists such a cell under both figures, as the sign-off command does, and
counts it once in its own total. The sign-off sum counts it twice, so it
can only read higher than the project's count.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel6``
     - ``eco3``
   * - fabric skew across the levels, slow, fast, typical (ps)
     - 64.7, 53.2, 55.4
     - 24.5, 33.6, 28.2
   * - skew between the partitions' registers (ps)
     - 19.9, 18.0, 17.9
     - 19.9, 18.0, 17.9
   * - earliest fabric register at slow
     - ``u_data_steer.wait_count[4]`` (new)
     - ``u_data_queue.input_data[91]`` (base)
   * - sign-off setup and hold (ps)
     - +11.0, +10.9
     - +15.2, +11.1
   * - flat timing setup and hold (ps)
     - +11.3, +7.5
     - +15.5, +7.5
   * - worst lane change between partitions, flat, slow (ps)
     - +43.4
     - +47.1
   * - added, removed, moved, resized (project's count)
     - 165, 10, 1, 2
     - 158, 10, 1, 4 (one of them also moved)
   * - instances changed, project's count and sign-off's sum
     - 176 (resized cells not counted), 179
     - 172, 173
   * - SLVT share of the stop
     - 12.4%, 12,949 of 104,228
     - 12.4%, 12,948 of 104,221

The base's own figures are those of ``rel6``: fabric skew 25.2, 33.8 and
28.7 ps, and the worst lane change +101.2 ps. The sign-off run passed
frozen (16 clock-tree and 11 placement changes allowed by the except list),
clocks, slack and electrical. Its goals check read ``eco_instances`` = 173
within 200, but stopped on the two goals of the locked limits whose figures
come from checks that ``--only`` left out (``bench_payload_gbytes_per_s``
and ``die_area_um2``). A second run with ``--only
frozen,goals,bench,placement,slack,record`` (out folder
``build/so_eco_rec``) passed all five and the goals (3 of 3), and failed
record on the new figure alone:

::

   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       8 of 9 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_instances

The worst lane change did not come back with the skew, because it does not
pass the new registers. It is a take path from ``u_ring0``'s free bit
through the refusal to ``u_ring3`` (the plan, section Lane-change timing),
and the refusal costs it 114.6 ps against the plan's reserve of 30 ps. On
the router's parasitics the same path reads +158.3 ps in the base and
+43.7 ps in the ECO revision.

Also run and passed on this layout: ``make count-eco`` with its probes,
``make equiv-eco-final`` (the routed netlist equivalent to the patched
RTL), ``make trace-netlist-eco`` (2,959 cycles equal to the reference),
``make eco-runs`` (13 of 13) and ``make checks-eco`` (flat timing, skew,
scan shift through 72 chains, SLVT share, four-state runs).

Not run or not checked
----------------------

No whole sign-off and no release run was made. Of the sign-off checks
only those named above ran on this layout. Antenna, DRC, LVS, drop and power
were not run, and neither were the hand-off views of the ECO revision.
``signoff lock`` reads N/A in a work tree without the locked copies beside
it. The locked files are unchanged from ``rel6``'s checkout. The base was
not rebuilt, and its figures here are ``rel6``'s. The split of the take
path comes from the router's parasitics, not from sign-off's.

``runs/signoff.csv`` was not renewed, so the record check of the ECO
revision fails until ``signoff run signoff/azov_rs_eco.toml --only
frozen,goals,bench,placement,record --record`` writes ``eco_instances``
(173). The run was queued behind other sign-off runs and did not start.
The ECO revision's other recorded figures stayed within their bars.
