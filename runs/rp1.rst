Repeaters of the top (``rp1``)
==============================

Release 1.0 (``rel4``) placed 60,946 cells in the top, and 31,231 of them
were repeaters. That is one for every 35 um of the top's 1.09 million um of
wire, about four times what the long buses need for their delay. Runs
``rp1a`` to ``rp1e`` found the cause and took the top to 35,324 cells. Each
run started from ``rel4``'s scan-swapped database (same netlist, floorplan,
grid and partition views), ran the top's stages at 4 threads and was judged
at placement and global route before any went on to routing.

Counting
--------

``make repeater-classes-<level>`` (``scripts/repeater_classes.tcl``) reads any
stage's database (``REPEATER_STAGE``, ``final`` by default). Repair names each
buffer after the rule that put it in (``rebuffer`` for timing,
``load_slew`` for slew and load, ``max_length`` for wire length), and the
script follows each repeater's net through repeaters and port buffers to
its real driver and loads. The net class is the partition pin group or the
port group at either end, else the unit of the driving logic. The probe adds
a repeater with an undriven input and must fail, which it did
(``FAIL  no driven input for rebuffer999999``).

Cause
-----

Repair has cures for nets that switching neighbours may disturb. Among them
it buffers every net that runs into or over a hardened block for sharper
edges (``RSZ-9972``), and at the top that is nearly every net, because the
lane-change buses, the ejection heads, the tile port and the fill bus all
cross the partitions. The timing-driven global placement repaired with the
cures on and kept its buffers. In ``rel4`` they took the placed cell area
from 1,927 to 4,689 um2 (``GPL-1013``: +143%), and at global route the cures
found 4,251 such nets again and added 6,782 buffers in 4,846 of them:

.. code-block:: text

   [INFO RSZ-9972] Found 4251 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6782 buffers in 4846 nets.

No limit of the stop asks for these cures. The sign-off command times the
extracted layout without crosstalk, and its electrical check holds slews,
loads and fanout to Liberty's and the SDC's limits, which normal repair keeps.
The flow now turns the cures off at the top (``noise_cures 0`` in
``flow/settings/azov_rs.tcl``, through the hook ``noise_settings``). The
partition keeps them, since none of its 2,445 repeaters came from them.

The second cause was the estimate. The kit gives one signal wire figure,
32 ohm and 0.173 fF per um, for every layer. ``scripts/long_net_layers.tcl``
on ``rel4``'s global route shows where the 5,194 nets with 60 um of guides or
more run:

.. code-block:: text

   horizontal M2        25818 um  32.0%
   horizontal M4        28001 um  34.7%
   horizontal M6        26987 um  33.4%
   horizontal weighted resistance 0.0258, capacitance 0.183 per um
   vertical   M3        41323 um  13.7%
   vertical   M5        29194 um   9.7%
   vertical   M7       232010 um  76.7%
   vertical   weighted resistance 0.0164, capacitance 0.150 per um

The stop is tall, so most long wire is vertical and lies on M7, whose
resistance is 12.5 ohm/um. The estimate therefore took the long vertical
buses at about twice their resistance, and repair buffered them for a delay
they do not have. The top now estimates signal wires with these weighted
values (``signal_wire_rc``); global route and its repair read each layer's
own values as before.

Runs
----

Placement is the end of ``6_place_detail``, and global route the end of
``9_global_route`` after its repair. Slacks are the router's, at the slow
corner on estimated wires (placement) or global routes.

.. list-table::
   :header-rows: 1

   * - run
     - change against ``rel4``
     - repeaters at placement
     - setup at global route (ps)
     - repeaters at global route
     - outcome
   * - ``rel4``
     - none
     - 24,867
     - -18.3 (TNS -53), 10,971 tracks of overflow left
     - 31,062
     - routed, released
   * - ``rp1a``
     - placement keeps no repair (``-keep_resize_below_overflow 0``)
     - 21,192
     - none
     - stopped
     - repair after placement put 15,932 buffers in 7,110 nets, and
       global route then failed on congestion (``GRT-0232``, 147% near
       the west end of ``u_ring0``)
   * - ``rp1b``
     - signal wire values of the long nets' layers
     - 18,785
     - -52.2 (TNS -489)
     - 29,026
     - the cures added 11,066 buffers at global route (8,081 nets over
       blocks)
   * - ``rp1d``
     - cures off
     - 7,675
     - +6.3
     - 7,697
     - routed: +52.9 ps setup and +3.4 ps hold by the router, 37,246
       placed cells
   * - ``rp1c``
     - cures off and the long nets' wire values
     - 5,713
     - -8.7 (TNS -11)
     - 6,097
     - routed: +28.3 ps setup and +8.0 ps hold by the router, 35,507
       placed cells; sign-off's electrical check failed on the scan
       enable tree (below)
   * - ``rp1e``
     - as ``rp1c``, with the scan enable tree repaired for slew
     - 5,722
     - +8.6
     - 6,101
     - routed: +43.8 ps setup and +7.4 ps hold by the router, 35,324
       placed cells; sign-off slack, electrical and clocks pass

Turning placement's repair off (``rp1a``) bought nothing: the same buffers
came one step later, and the wires without them crowded the west channel
until global route failed. That setting was dropped. The wire values alone
(``rp1b``) bought little while the cures stayed on. The cures alone
(``rp1d``) made most of the gain, and the wire values took 1,600 more
repeaters and 125 um2 off the routed top (``rp1c`` against ``rp1d``), so
the flow keeps both.

Scan enable tree
----------------

``rp1c`` failed sign-off's electrical check on two branches of the scan
enable tree:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst scan_enable_tree_1_134/A 0.4631 ns (at most 0.32)

The tree is built at scan stitching and kept dont-touch. Its second level
has one BUFx8 driving six first-level buffers spread from y = 68 to 346 um,
and nothing repaired that net. Scan enable is held by case analysis in both
modes' constraints, so the router times it as a constant with no slew, and
only the cures had buffered it in ``rel4``, as a wire over the partitions.
``6_place_detail`` now lifts the constant for one more ``repair_design``
with a 20% slew margin, adds the new buffers to the dont-touch tree and sets
the constant again. In ``rp1e`` that put 10 buffers in 6 nets. Sign-off's
worst slew at the slow corner is then a fill-bus register's input at
0.272 ns, and the tree's worst pin reads 0.251 ns at the typical corner
(limit 0.32 ns).

Result
------

``rp1e`` ran on to the routed top, and the integration build (``int1``,
the same top with the partition of ``rel4``) repeated it exactly.
Sign-off of the ``rp1e`` top alone (``signoff run signoff/azov_rs.toml --only
slack,electrical,clocks``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  clocks       22 of 22 items passed, 958 s
   figures: period_ns=1 setup_slack_ns=0.038302 hold_slack_ns=0.005931

Placed cells of the routed top by ``make cell-classes`` (``rel4`` and
``int1``):

.. list-table::
   :header-rows: 1

   * - class
     - ``rel4``
     - ``int1``
   * - synthesized function
     - 10,334
     - 9,665
   * - logic rebuilt by repair
     - 551
     - 0
   * - tie cells
     - 504
     - 504
   * - port buffers
     - 7,053
     - 7,860
   * - repeaters
     - 31,231
     - 6,101
   * - hold buffers
     - 2,975
     - 2,955
   * - clock tree
     - 284
     - 225
   * - taps and end caps
     - 8,014
     - 8,014
   * - placed cells
     - 60,946
     - 35,324
   * - placed cell area (um2)
     - 6,291
     - 3,569

Repeaters by net class (``make repeater-classes-azov_rs``):

.. list-table::
   :header-rows: 1

   * - net class
     - ``rel4``
     - ``int1``
   * - ejection heads and counts (partition outputs)
     - 5,967
     - 718
   * - lane-change offers out
     - 4,795
     - 495
   * - lane-change flits in, takes and grants
     - 3,475
     - 366
   * - fill bus (ports and both stages)
     - 6,404
     - 2,122
   * - tile port and credits
     - 2,601
     - 731
   * - ring ports into the partitions
     - 1,526
     - 36
   * - register files
     - 1,481
     - 319
   * - merge logic
     - 1,738
     - 320
   * - other
     - 3,244
     - 994
   * - total (timing, slew and load, wire length, scan enable tree)
     - 31,231 (23,711, 5,471, 1,908, 141)
     - 6,101 (5,205, 755, 0, 141)

The port buffers rose by 807, because placement's repair no longer puts a
buffer at those inputs first, so the flow's port buffering adds its own.
Hold buffers moved between groups (``make hold-groups-azov_rs``). The
partitions' ring inputs took 509 in place of 730. The register files took
313 in place of 151, because the tree now lands their clock pins with the
registers' mean (301 to 318 ps against 291 to 313 ps at the slow corner),
where in ``rel4`` they came 34 ps ahead. The fill-bus input registers took
1,457 in place of 1,504.

Not checked here: drop, DRC, LVS and the rest of sign-off on this top, the
flat timing with both levels, and power. Those come with the release run.
