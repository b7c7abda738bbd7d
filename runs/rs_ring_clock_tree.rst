Partition clock tree
====================

Runs ``cts1`` to ``cts5``: the ``fab_clk`` tree of ``rs_ring`` on the placed
database of ``place2``, with repair at the slow and fast corners after it
(``make cts-rs_ring``, ``flow/common/cts.tcl``). Latencies are the mean of
early and late arrival at the register clock pins, as sign-off takes them.

The tree is rooted at the clock pin in the middle of the band side and
reaches 3,491 flops, 14 clock gates and the 14 clock pins of the seven
register files. Its wires are estimated on M5, where the trunks run.

Register files. With their clock pins taken off the gates while the tree was
built and put back afterwards, the register files landed about 185 ps
behind the flops, which would have cost several hold buffers on every write
pin. The tree builder counts the time behind a clock gate when the pins stay
on, so it starts the gates about 50 ps early and the files land with the
flops. We keep them on.

Insertion delay. Each port budget counts from a reference register near the
mean arrival, and the port path shares no clock path with it, so the 5%
derates act on the whole insertion delay (about 25 ps of every port path at
the slow corner). We therefore keep the tree low. Leaf clusters of 64 sinks
took 19 ps off, and swapping the 84 buffers for their SLVT twins after the
build took another 25 ps; a tree built from SLVT cells came out a level
deeper and slower. A skew limit of 15 ps made the
builder add 18 ps of insertion to balance the tree, and the routed port paths
lost more to the derates than they gained in skew, so the limit is 30 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register latency, slow (ps)
     - register files, slow (ps)
     - port registers around the mean, slow (ps)
   * - ``cts1``
     - register file pins off the tree while it is built
     - 173 to 179
     - 361 to 369
     - -4 to +2
   * - ``cts2``
     - register file pins on their gates
     - 185 to 190
     - 187 to 196
     - -2 to +3
   * - ``cts3``
     - leaf clusters of 64 sinks
     - 166 to 171
     - 169 to 173
     - -3 to +3
   * - ``cts4``
     - tree buffers made SLVT
     - 139 to 145
     - 146 to 154
     - -2 to +4
   * - ``cts5``
     - skew limit 30 ps in place of 15, launch registers moved
     - 133 to 142
     - 144 to 150
     - -4 to +6

After routing the spread widens to 131 to 144 ps at the slow corner, with the
port registers -5 to +7 ps around the mean. Sign-off read a latency of
137 ps at the slow corner, 13 ps of skew, 8 ps between the port registers and
the mean (30 ps allowed) and 33 ps of slew at the clock pins (60 ps allowed).
The routed views give ``max_clock_tree_path`` of 140 ps at the slow corner,
110 ps typical and 95 ps fast for a sharp edge at the pin. The four copies
share this insertion, so the 40 ps between partitions is the top's tree and
its OCV.

Post-route tree repair was tried on the routed database and changed nothing
until SLVT was allowed, and then it gained 3 ps of setup; it is not in the
flow.
