Noise cures on the top's bounded paths (``xt2``)
=================================================

The crosstalk bound of ``xt1`` failed at every level of ``rel6``. At the top
the cause was a few hundred long nets over the partitions (the south fill
bus, the tile port inputs, scan inputs into ``u_ring2``), which have run
without repeaters since repair's noise cures were turned off for all nets
(``rp1``). Run ``xt2`` gives those cures back to the nets of the failing
paths alone and judges each try with ``make crosstalk-azov_rs`` over the
top's 1,000 worst setup paths (``CROSSTALK_PATHS=1000``), as ``xt1d`` did.

Cure
----

Global route of the top (``flow/azov_rs/global_route.tcl``) now sources
``flow/azov_rs/noise_cures.tcl`` after its first ``repair_design``. That
script reads a list of path ends, takes the nets of the worst path between
each pair, holds every other net with ``set_dont_touch``, turns the cures on
through the hook ``noise_settings``, runs ``repair_design`` once more and
turns them off again. Setup and hold repair then run on all nets as before.
A pair with no path between them stops the stage.

The list (``flow/azov_rs/noise_ends.tsv``) is written by
``scripts/noise_ends.py`` (``make noise-ends``) from the bound's
``paths.tsv``. It takes every path bounded below 20 ps and keeps the ends of
the list it is given, so the list grows by run. Net names are not used,
because repair renames the nets it buffers. ``make noise-ends-probe`` hands
it a table without the bound column, which it refused:

::

   noise_ends: tests/cases/noise_ends_unbounded.tsv has no bound_ps and endpoint columns
   noise ends probe: the table without bounds was refused, as it must be

A first try on ``rel6``'s global route with the cures on the listed nets and
no timing repair after them put chains of ``BUFx2`` on the scan inputs and
read -476.7 ps of setup (``scan_in[60]``, 22 cells). Setup repair on all nets
took that back to +27.3 ps, so the cures run ahead of it in the stage.

Runs
----

Each run rebuilt the top from ``8_repair`` at 4 threads. Cured nets and
buffers are the stage log's (``RSZ-9972``, ``RSZ-0038``). Setup and hold are
the router's on the finished top. The bound is over the 1,000 worst setup and
hold paths, and "200 worst" is its worst over the first 200 of them, the set
that ``xt1`` bounded.

.. list-table::
   :header-rows: 1

   * - run
     - path ends listed
     - nets cured (over blocks), buffers
     - router setup, hold (ps)
     - setup bound, paths below zero
     - 200 worst
     - hold bound
   * - ``xt1d`` (``rel6``)
     - none
     - none
     - +41.9, +5.1
     - -79.8, 24
     - -26.1, 10
     - +3.2
   * - ``xt2a``
     - 53 (from ``xt1d``)
     - 286 (161), 332 in 216 nets
     - +41.6, +5.6
     - -70.0, 25
     - -67.6, 12
     - +0.4
   * - ``xt2b``
     - 131 (and ``xt2a``'s)
     - 565 (305), 614 in 387 nets
     - +41.4, +5.2
     - -35.1, 12
     - -13.3, 6
     - +0.3
   * - ``xt2c``
     - 162 (and ``xt2b``'s)
     - 664 (361), 735 in 447 nets
     - +42.1, +4.9
     - -99.6, 13
     - -18.7, 5
     - +4.4
   * - ``xt2d``
     - 183 (and ``xt2c``'s)
     - 748 (404), 826 in 494 nets
     - +41.7, +5.6
     - -133.6, 17
     - -133.6, 11
     - +4.8

The flow keeps the list of ``xt2b``. A second build with it repeated
``xt2b``'s bound exactly. Its top has 28,519 placed cells besides fill, taps
and decaps against ``rel6``'s 27,880 (+639), and 49,976 um2 of design area
against 49,919. That is 2% of the 31,000 repeaters that the cures put in
on all nets.

Sign-off's slack and electrical checks of the ``xt2b`` top alone
(``signoff run signoff/azov_rs.toml --only slack,electrical``) pass, with
setup and hold slack of 37.9 and 11.2 ps against 38.2 and 11.1 ps in
``rel6``:

::

   PASS  slack        36 of 36 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 205 s
   figures: period_ns=1 setup_slack_ns=0.037873 hold_slack_ns=0.011168

Of the 24 paths that ``xt1d`` failed, 23 pass in ``xt2b`` or left its
1,000 worst, and of its 131 listed ends only ``scan_in[41]`` into
``u_ring2/scan_in[13]`` still misses (-3.7 to -1.7 ps). For example
``fill_s_data[223]`` went from -26.1 to +68.2 ps and ``tile_rx_data[150]``
into ``u_data_queue.input_data[150]`` from -79.8 to +28.8 ps. The other 11
misses passed in ``xt1d`` or lay beyond its 1,000 worst. The new routes and
buffers took nominal slack from them (``u_ring3/lc_data_in[31]`` from 137.6
to 90.1 ps), and none of them was on the list:

::

   FAIL  setup at the slow corner, coupling x2.0 on 1000 paths: worst -35.1 ps (nominal 143.4 ps) at u_reg_file.read_data[21]$_DFFE_PP_/D, largest change 178.5 ps, 12 paths below zero
   PASS  hold at the fast corner, coupling x0.0 on 1000 paths: worst 0.3 ps (nominal 22.0 ps) at u_request_queue.gen_memory[1].u_sram.u_array/raddr_in[2], largest change 21.8 ps

They are the register file's read from ``word[3]`` (3 paths, to -35.1 ps,
``net3194`` 75.6% coupled), five lane-change data paths from
``lc_data_offer_dir`` into another partition's ``lc_data_in`` (to -13.3 ps),
three fill bus bits outside the list (``fill_s_data[404]`` -24.2 ps) and
``scan_in[41]`` (-1.7 ps).

Growing the list further did not converge. In ``xt2c`` and ``xt2d`` the
new routes and buffers moved the misses onto other long nets, the same way
spacing did in the partition (``xt1a``, ``xt1b``). The register file's read
paths got worse with their own nets cured (``xt2d``: -133.6 ps, ``net3194``
at 84.2% coupling), which suggests that the cures buffer their branches but
leave the long trunk that couples. ``xt2c`` and ``xt2d`` are not kept.

ECO revision
------------

The ECO revision was laid out again on the ``xt2b`` top. Its patch counts
176 changed instances of at most 200, as before, but the removed and moved
cells have new names (``rebuffer18243``, ``remap18513``,
``u_data_steer._122_`` in place of ``rebuffer3831`` and
``u_data_arbiter._112_``), so the sign-off configuration's frozen except list
was written again from ``flow/eco/frozen_except.py``, and ``make count-eco``
passes. The router reads +10.5 ps setup and +7.3 ps hold.

.. list-table::
   :header-rows: 1

   * - level, 200 worst paths
     - setup bound before (``xt1``)
     - setup bound after (``xt2b``)
     - hold bound before, after
   * - ``rs_ring``
     - -27.3 ps, 21 paths
     - not cured (``xt2p``: -37.4 ps, 46 paths)
     - -4.3, not cured (``xt2p``: -4.9 ps)
   * - ``azov_rs``
     - -26.1 ps, 10 paths
     - -13.3 ps, 6 paths
     - +3.2, +0.3 ps
   * - ``azov_rs`` (1,000 paths)
     - -79.8 ps, 24 paths
     - -35.1 ps, 12 paths
     - +3.2, +0.3 ps
   * - ``azov_rs_eco``
     - -112.0 ps, 164 paths
     - -117.9 ps, 144 paths
     - +2.7, +7.9 ps

The ECO revision's misses are its own steering paths into the partitions
(``u_ring0/lc_req_in`` 46 paths, ``u_ring3/lc_data_in`` 38), which the ECO
layout routes after the base and which the base's cures do not reach. Cures
there would add buffers to a patch that has 24 instances left under its
limit of 200.

Partition
---------

The partition's build is still ``rel6``'s. Its flow leaves the cures at the aim's
default, and its logs hold no ``RSZ-9972``, so the router's cure found no
net to act on there.
The setup misses need about 30 ps more on paths of 11 to 16 nets that have
5 to 11 ps of nominal margin, and spacing moved them (``xt1a``, ``xt1b``).
The hold misses are port paths of three nets from ``lc_data_in`` and
``lc_req_in`` into ``slot_out``, repaired to ``port_hold_margin`` (0 ps).

Run ``xt2p`` raised ``port_hold_margin`` to 13 ps, above the largest change
of the hold bound (12.4 ps), and built the partition in a build folder of its
own, at 4 threads. It put 1,048 more cells into the partition (20,106 against
19,058, fill and taps aside) but left the same port paths at 2 to 4 ps of
nominal hold, and the ring inputs lost setup:

::

   FAIL  setup at the slow corner, coupling x2.0 on 200 paths: worst -37.4 ps (nominal 2.3 ps) at data_offer_inverted[284]$_DFF_P_/D, largest change 42.5 ps, 46 paths below zero
   FAIL  hold at the fast corner, coupling x0.0 on 200 paths: worst -4.9 ps (nominal 5.2 ps) at u_data_west.slot_out[300]$_SDFF_PP0_/D, largest change 10.1 ps, 14 paths below zero

Both bounds got worse than ``xt1``'s (-27.3 ps and -4.3 ps), so the setting
was put back and the partition of ``rel6`` stays in the build. Why repair
stopped short of the 13 ps on those ports was not looked into.

What was not checked
--------------------

* Paths beyond the 1,000 worst of the top are not bounded. The 1,000th has
  156 ps of nominal slack, and changes reach 178 ps, so misses can lie beyond.
* The router's detailed route and ECO stages of the ``xt2b`` top ended
  with 0 violations, but sign-off's routing, drc and clocks checks were not
  run on it.
* No GDS, sign-off record or flat timing was made of the new layouts, and
  the ECO revision was bounded over 200 paths only.
* The stop that ``noise_cures.tcl`` makes when a listed pair has no path
  between them was not probed.

Taken out again (``xt3``, ``xt3n``)
------------------------------------

The list of ``xt2b`` was found on ``rel6``'s top. The top of release 1.2 is
rebuilt on the partition views that carry the scan enable's arcs
(``runs/se1.rst``), and from the first repair of the enable tree on it goes
its own way, so the listed ends no longer name its worst paths. On that top
the bound over the 200 worst paths read, with and without the list:

.. list-table::
   :header-rows: 1

   * - top of release 1.2
     - setup bound
     - hold bound
   * - with the ``xt2b`` list (``xt3``)
     - -100.0 ps at ``fill_s_data[438]``, 7 paths below zero
     - -7.4 ps at ``u_fill_north.held[361]``, 27 paths
   * - without it (``xt3n``)
     - -76.2 ps at ``fill_s_data[438]``, 4 paths
     - -5.4 ps at ``u_fill_north.held[332]``, 24 paths

A list of path ends fits only the layout it was found on, and a longer list
did not converge on ``rel6``'s top either (``xt2c``, ``xt2d``), so the cure
was taken out of the flow (commit 7aaacb6) and the
release's top routes without it. The cure stays open.
