Timing models under one rule (``tm1``)
======================================

The Liberty models of release 1.1 (``rel6``) applied the derates under two
rules. We wrote the partition's slow model of ``rel6``'s routed database
twice more in the router, once with every derate set to 1.0 and once with
no clock uncertainty, and compared the tables with the released one at an
ideal edge and slew:

.. list-table::
   :header-rows: 1

   * - arcs of the partition's slow model
     - without the derates (ps)
     - without the uncertainty (ps)
   * - setup
     - -8.2 to -27.2
     - 0
   * - hold
     - -7.8 to -16.6
     - 0
   * - pulse width
     - -9.6 to -12.6
     - 0
   * - least period
     - -47.5
     - -27.0
   * - clock-to-output, late and early
     - 0
     - 0
   * - clock tree paths
     - 0
     - 0

So the checks carried the derates and the clock-to-output arcs did not,
and the least period alone carried the 27 ps setup uncertainty. The stop's
model was written the same way.

What the top made of it
-----------------------

``signoff help timing`` says that the top's sign-off reads the committed
SDC, and the router's help for ``set_timing_derate`` says that a derate
without a kind scales cell and wire delays, and that only ``-cell_check``
scales the timing checks of cells. The common constraints derate every
cell delay by 5%, so at the top the partitions' clock-to-output arcs were
derated once by the top and their checks once inside the model. ``make partition-launch-slack`` times
``rel6``'s routed top on the paths through each group of partition
outputs, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - paths leaving the partitions through
     - ``rel6`` models and constraints
     - new models, top exempts them
     - new models, no exemption
   * - offers (``lc_*_offer*``, ``lc_*_free*``)
     - +98.8 / +72.4
     - +98.6 / +72.3
     - +87.0 / +66.5
   * - ejection heads, valids, counts (``ej_*``)
     - +112.7 / +43.2
     - +112.5 / +43.2
     - +98.8 / +36.8
   * - status (``st_*``)
     - +122.9 / +77.7
     - +122.7 / +77.7
     - +109.8 / +70.9
   * - ring outputs
     - +97.7 / +48.9
     - +97.6 / +48.9
     - +75.9 / +42.5
   * - whole top
     - +38.3 / +10.9
     - +38.3 / +10.9
     - +38.3 / +10.9

The old models cost the top nothing and gave it nothing, to within 0.2 ps.
A chip that followed the integration notes and derated only the
clock-to-output arcs got what the top got. The last column shows what a
chip loses if it derates the new models again.

Fix
---

Each view session now sets the clock uncertainty to 0, writes the model
nominal and scales the clock-to-output tables by the derates (late arcs by
1.05, early ones by 0.95, ``flow/views/model_derates.tcl``), so every timing
arc carries the derates and none the uncertainty. The stop's sessions time
the partitions by their nominal models so that the stop's arcs are scaled
once. The common constraints give the delivered partition models a cell
derate of 1.0, and the top's sign-off configuration names the reason under
``depth_derates``. Without that entry the sign-off command's SDC check
failed, ``rs_ring -early, rs_ring -late: under 5%`` (run ``so_sdc1``).

Two parts of the first attempt were taken back:

* Derated clock tree paths (112 to 153 ps in place of 118 to 146 at the slow
  corner) widened the spread that the top's tree builder balances against.
  The rebuilt top (``tm1a``) read a partition window of 47.2 ps against its
  40 ps limit in ``reports/cts_balance.rpt``, and its hold buffers fell from
  4,216 to 2,723. The tree paths are no timing arc and stay nominal.
* With the top's layout reading the delivered models, repair went down other
  paths on sub-picosecond differences. With the tables rounded to two
  decimals (``tm1b``) the router ended at +23.1 / +0.9 ps and the ECO changed
  333 instances, over its limit of 200. With four decimals, which make the
  scaling exact (``tm1c``), the router ended at +33.7 / +5.0 ps. The layout
  now reads the nominal models under the top's own derates, which time every
  partition arc as the delivered ones do, and the top's routed DEF is
  ``rel6``'s again (``fb0420a0...``, and ``caafa300...`` for the partition,
  which never moved). The ECO again changes 176 instances, and its frozen
  except list needs the same 27 names as in ``rel6``.

Models against flat timing
--------------------------

``make check-models`` compares each port group of both levels' slow and
fast models with flat timing of the routed netlists and parasitics of the
same hand-off folder. It first runs on the partition's nominal slow model,
which fails as it must:

::

   probe: model_check rs_ring slow: FAIL, 12 of 26 figures, 0 bounded setup figures not compared
   model_check rs_ring slow: PASS, 26 figures, 0 bounded setup figures not compared
   model_check rs_ring fast: PASS, 26 figures, 0 bounded setup figures not compared
   model_check azov_rs slow: PASS, 34 figures, 4 bounded setup figures not compared
   model_check azov_rs fast: PASS, 34 figures, 4 bounded setup figures not compared

The ECO revision's views give the same lines. Of the 120 figures of each
revision, 114 (base) and 113 (ECO) agree within 0.5 ps. The ranges below are
the base's, model less flat in ps, the old rule's from the nominal models
that the view sessions write on the way.

.. list-table::
   :header-rows: 1

   * - figures
     - new models
     - models under the old rule
   * - inputs, setup and hold, both levels and corners
     - within 0.1, but the partition's ``cfg_*`` setup at +1.9 (slow) and
       +0.7 (fast)
     - the same
   * - partition outputs, late / early, slow
     - 0.0 to +0.2 / -0.1
     - -10.8 to -21.0 / +9.1 to +11.8
   * - partition outputs, late / early, fast
     - within 0.1
     - -6.8 to -14.2 / +5.8 to +7.3
   * - stop outputs, late / early, slow
     - 0.0 to +0.8 / -0.2 to +0.3
     - -26.8 to -32.2 / +16.8 to +26.5
   * - stop outputs, late / early, fast
     - +0.1 to +0.6 / -0.1 to +0.2
     - -14.1 to -19.8 / +10.5 to +15.5

The stop's reset and strap setup arcs (-175 to +591 ps) stand for bounds
without clock latency and are listed, not compared. A first reading of the
output tables at 4 fF alone missed by up to 14 ps on the partition's ring
outputs. The models index their tables by the whole net, and a timer adds
the output pin's own capacitance (the level's wire to the pin, 4.42 fF on
``rw_out_data[214]``) to the load, so the check and the views' own check now
read them that way.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rel6``
     - ``tm1``
   * - least period, slow: partition; stop ``fab_clk``, ``fill_clk``, ``reg_clk``
     - 911.7; 901.2, 542.2, 600.5
     - 884.7; 874.2, 515.2, 573.5
   * - clock-to-output of the partition's ``rw_out_data[214]``, late, slow
     - 419.8
     - 440.8
   * - clock-to-output of the stop, late, slow (range of the scaling)
     - nominal
     - +17.1 to +31.6
   * - top's and partition's routed DEF
     - ``fb0420a0...``, ``caafa300...``
     - the same
   * - ECO instances changed
     - 176
     - 176
   * - flat timing of the stop, base and ECO, setup / hold
     - +38.5 / +7.5, +11.3 / +7.5 (sign-off parasitics)
     - +35.8 / +8.1, +7.3 / +8.1 (router parasitics)

The stop's ``rel6`` model was written again for this table from ``rel6``'s
view scripts and constraints on the same routed top. Its least periods are
not the 989, 727 and 786 ps that the integration notes give in their
section Clocks, which come from an earlier layout.

Sign-off and checks
-------------------

The top's sign-off run ``so_slack_top`` (``--only slack,electrical,sdc``)
on the layout of ``rel6`` with the new partition models:

::

   PASS  slack        36 of 36 items passed, 219 s
   PASS  electrical   13 of 13 items passed, 219 s
   PASS  sdc          22 of 22 items passed, 955 s

Its worst setup at the slow corner is +38.241 ps and its worst hold at the
fast corner +11.149 ps, the figures of ``runs/signoff.csv`` to the last
digit, so the record was not renewed. The SDC check passes with the
partitions' derate of 1.0 now that the configuration gives its reason. Both routed netlists were proved
equal to their RTL again, and the ECO revision's routed netlists gave the
reference workload trace (2,959 cycles). Both revisions' views pass their
own check, and flat timing of both passes every mode and corner, with its
probe failing as it must.

Unchecked
---------

Flat timing ran with the router's parasitics from the hand-off folders and
the port references of the delivered SDC, because this build holds no
sign-off folder of either level. No sign-off check was run beyond those
named here. The base's layout and netlists equal ``rel6``'s, so their
traces, equivalence and the other sign-off checks of ``rel6`` stand. The
ECO revision's DEF checksum was not recorded in ``rel6``, so its equality
with ``rel6``'s is not shown, and its sign-off slack was not run here. The
router put it at +10.7 / +7.1 ps and flat timing at +7.3 / +8.1 ps.
