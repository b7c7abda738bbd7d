Partition timing after routing
==============================

Runs ``route1`` to ``route5``: ``rs_ring`` from its placed database to the
routed ECO (``make route-rs_ring``), timed by sign-off at the slow, typical
and fast corners. ``route1`` ran while the offer register of ``place2`` was
being committed; the others ran on the RTL of commit aabdddb. Slack is sign-off's
unless marked as the router's.

Every port path pays the 5% clock derates on the whole insertion delay,
because its reference register shares no clock path with it. At the slow
corner that is 25 to 30 ps of every port budget, which the budgets in
``constraints/rs_ring_func.sdc`` leave to the top. The port paths therefore
decided every run below.

Flit inputs, hold against setup (``route1``). A lane-change flit input
reaches its output register through a single mux, so at the fast corner it
needs about 25 ps of hold buffers. With the 6 ps hold margin on top, repair
put three BUFx2 on each, 85 ps at the slow corner, and 80 flit inputs then
missed their 150 ps receive budget:

.. code-block:: text

   fail setup/func/SS: -0.01786 ns (at least 0), lc_data_in[225] to
   u_data_east.slot_out[225]$_SDFF_PP0_/D; 80 of 7491 endpoints miss

Port paths are now repaired for hold to their budgets, and only register
paths keep the 6 ps margin, which the top's flat timing needs inside the
block. The top replaces a port budget by its own path there.

Launch registers (``route3``). The sign-off netlist reader refused the scan
enable tree, whose buffers and nets shared names, and once it read the tree
its root broke the slew limit (336 ps against 320). Scan stitching now names
its nets apart and the tree uses BUFx8. That moved the placement, and the
offer launch registers came out where they read both ring edges, away from
their pins: ``req_offer_inverted[79]`` stood at x = 182 um, its pin at
x = 211 um, and the router read -31.6 ps. The registers behind the offer and
free pins now move beside their port buffers before the clock tree. Their
ring inputs have 357 ps and pay for the longer wire.

Insertion and repair (``route4``). A skew limit of 30 ps in place of 15 kept
the tree 14 ps lower, setup repair was priced at 20% of area for 1% of period
(the core is 41% full), and the routed ECO may use SLVT on the few cells it
changes. The router read +2.2 ps; sign-off passed setup and missed hold at
the fast corner by 0.3 ps on one flit input, where the router had read
+0.5 ps.

Hold margin at the ports (``route5``). The routed ECO keeps 2 ps of hold on
the port paths, and a path that a hold buffer would overshoot takes a slower
twin of one gate (SLVT to LVT, LVT to RVT), kept only where every setup path
through the gate keeps 2 ps. The M5 straps went to a 2.7 um pitch in the same
run, for the static drop. Two flit inputs stayed at 0.7 and 0.9 ps by the
router, because a slower gate cost them more setup than they had.

.. list-table::
   :header-rows: 1

   * - run
     - setup, slow (ps)
     - hold, fast (ps)
     - late ends
     - SLVT share
     - router violations
   * - ``route1``
     - -17.9
     - +0.2
     - 80
     - 22.8%
     - 0
   * - ``route2``
     - -4.3
     - +0.0
     - 1
     - 20.4%
     - 0
   * - ``route3``
     - -31.6 (router)
     - +0.0 (router)
     - 216
     - 23.1%
     - 0
   * - ``route4``
     - +2.1
     - -0.3
     - 1 (hold)
     - 23.3%
     - 0
   * - ``route5``
     - +0.1
     - +1.3
     - 0
     - 19.7%
     - 0

The flit inputs are left with a window of about 2 ps between hold at the
fast corner and setup at the slow one. Their worst setup slack in ``route5``
is 0.1 ps (``lc_data_in[317]`` to ``u_data_west.slot_out[317]``), so any
change of placement can move them either way. The cure is in the budget:
the flit inputs have a minimum input delay of 0, while the top's shortest
path into them passes the crossbar and a partition's width of wire.

Global route reads the clock wires pessimistically (the spread at the
registers was 23 ps there against 13 ps after routing), so its slack
(-31 ps in ``route5``) is only a gate: detailed routing starts from a global
route without overflow and within 50 ps. Detailed routing ends with no router
violation in about four seconds, and the whole back end from the placed
database to the views takes about three minutes on eight threads.
