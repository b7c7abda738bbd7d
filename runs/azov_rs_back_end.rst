Top clock tree, routing and supply mesh
=======================================

Runs ``be1`` to ``be8`` take ``azov_rs`` from its placed database to GDS and
sign-off (``make route-azov_rs gds-azov_rs signoff-azov_rs``, scripts in
``flow/azov_rs``). Slacks are at the slow corner, from the router's
extraction unless the table says sign-off. The partition views are those of
the routed partition from ``be2`` on.

Placed partition views (``be1``)
--------------------------------

The first tree was built on the views of the placed partition. Their clock
pin carries the whole unbuffered clock net of the partition, 1.5 pF, so
each branch driver made an edge of about 1 ns at the pin and the partition
pins came 380 ps behind the top's registers. Sixteen balance stages did not
close that, and hold repair stopped at its buffer limit twice (9,400 and
13,600 buffers), which left the global route with 8,574 tracks of
overflow. None of it would have carried over to a real view, so the tree was
developed on views written from the partition's own clock tree, and the flow
takes whatever views ``build/rs_ring/views`` holds.

Register file pins (``be2``)
----------------------------

The first detailed route left 1,095 violations, all at the M4 pins of three
of the seven register files. The pins are 24 nm wide at the very edge and
24 nm short of the array's M4 supply rails. Where an M5 track crosses a pin
away from its outer edge, the via's M4 end lands against those rails, which
the router cannot mend. Centring a track on every pin made it worse (2,700
violations at all seven files). Moving each file by less than an M5 pitch so
that a track meets the outer edge of its pins left no violation.

South scan ports (``be3``, ``be4``)
-----------------------------------

With the routed partition views, the extracted top missed by 143 ps. The
worst paths were the func-mode scan ports of the south partitions, whose
pins lie 293 um from the north strip (``scan_out[54]`` at -143 ps, the
``u_ring3`` scan inputs at -27 ps), and the lane-change inputs of
``u_ring3`` behind them. The scan bits 28 to 55 now leave on the south edge,
each under the partition pin it reaches, 64 um from ``u_ring3``. The routed
top then ended at +14 ps with no router violation.

First sign-off (``be5``)
------------------------

Sign-off read the design, but its netlist reader refused the clock trunk,
whose buffers and nets had the same names, so rtl, structure, crossings,
equivalence, gate simulation, power and drop could not run::

    ERROR: Cannot add cell `\fab_clk_root' because a signal with the same name was already created

Electrical found the leaf inputs of the scan enable tree at 0.37 ns of slew
against 0.32, and four register port inputs without a buffer, which
placement repair had taken off. The trunk nets now end in ``_out``, the
port buffers are put back and kept, and the ECO opens only the scan enable
nets to ``repair_design`` (their upper nets read 834 ps on extracted wires
once the tree had a fanout of 16). The GDS had been merged with a partition
GDS that was rebuilt a few minutes later, so drc and lvs found ``rs_ring``
drawn unlike its library. The shift-mode misses of this run came from the
constraints and were mended there.

Supply mesh (``be6`` to ``be8``)
--------------------------------

The second sign-off passed timing, electrical, drc and lvs, and failed the
static drop at 22.7% on VDD and 25.8% on VSS against 2.5%::

    fail drop/VDD: 22.696 % (at most 2.5), 159 mV at u_ring3 (118.92, 37.848)

Sign-off feeds each partition's current (39 mW) in at the middle of the
nearest M6 strap, on the centre line, 25 um from the nearest drop column.
The four partitions were the four worst points at 151 to 159 mV. The top's
own cells dropped 24 mV at the median and 43 mV at worst (a register file).
Rerunning the drop with the resistance of some layers divided by four
showed where it came from:

.. list-table::
   :header-rows: 1

   * - layers at a quarter of their resistance
     - mean drop (mV)
     - worst drop (mV)
   * - none
     - 23.6
     - 159
   * - M8 and M9
     - 11.5
     - 133
   * - M6 and M7
     - 18.9
     - 61
   * - M4 and M5
     - 22.5
     - 159

The mesh now has seven M7 drop columns 25 um apart, one of them on the
centre line, and M8 and M9 straps of 1.8 um (just under the width that asks
two cuts at every via) at 12.5 um per rail in place of 1.6 um at 25 um.
Each bump feeds the M9 straps of its rail under its 16 um pad. The extra
columns put M7 over ``u_ring2`` at 51.5% (limit 78%).

The denser columns took pin slots and M7 tracks, and the routed top missed
by 21 ps on two func-mode scan paths (``scan_in[58]`` into the band and
``scan_out[40]``). The ECO now gives the cells of every path within 10 ps
their SLVT twins, which share the footprint, so nothing moves or reroutes.
It swapped 24 cells and the top ended at +11 ps.

The whole run of that layout (``be7``) passed 28 checks and read 6.1% on VDD
and 7.1% on VSS, still at the partitions' centres (42 and 50 mV). The top's
own cells dropped 8 mV at the median and 23 mV at worst, at the west edge of
the band by the clock port and at the register files. Trials on its drop
script showed what was left:

.. list-table::
   :header-rows: 1

   * - trial on the ``be7`` layout
     - worst drop VDD (mV)
     - worst drop VSS (mV)
   * - as signed off
     - 42.5
     - 50.0
   * - M6 and M7 at a quarter of their resistance
     - 25.3
     -
   * - M8, M9 and their vias at a quarter
     - 25.7
     -
   * - bumps of both rails in columns on the centre line
     - 26.3
     - 42.0
   * - the same, M7 to M9 and their vias at half
     - 23.3
     - 33.1

The bumps now stand in columns on the centre line and every 50 um from it,
the two rails 25 um apart along a column (``be8``). Two further meshes failed
before sign-off: M8 and M9 at 6.25 um per rail lost their ground straps in
the power grid builder, and columns at 100 um as well left the placement's
trial route congested at the west end of ``u_ring2``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - router violations
     - drop
   * - ``be3``
     - routed partition views
     - -143
     - +8
     - 0
     -
   * - ``be4``
     - south scan ports
     - +14
     - +9
     - 0
     -
   * - ``be5``
     - first sign-off
     - +34
     - +7
     - 0
     - (not run)
   * - ``be6``
     - names, port buffers, scan enable repair
     - +5 (sign-off)
     - +2 (sign-off)
     - 0
     - 22.7% VDD, 25.8% VSS
   * - ``be7``
     - mesh, SLVT on the last paths
     - +14 (sign-off)
     - +7 (sign-off)
     - 0
     - 6.1% VDD, 7.1% VSS
   * - ``be8``
     - bumps on the centre line
     - +14 (sign-off)
     - +7 (sign-off)
     - 0
     - 3.8% VDD, 6.0% VSS

The ``be8`` sign-off ends OPEN with 28 checks passed and the drop open::

    fail drop/VDD: 3.7544 % (at most 2.5), 26.3 mV at u_ring2 (118.92, 96.216)
    fail drop/VSS: 6.0031 % (at most 2.5), 42 mV at u_ring3 (118.92, 37.848)

The four partition centres are still the worst points (25 to 26 mV on VDD,
31 to 42 mV on VSS). The top's own cells read 4 to 6 mV at the median and
23 mV at worst (3.3%, a register file on VDD and the band's west edge on
VSS). Both trials above point the same way: the drop left sits in M7 to M9
and in the single point at which the partitions' current enters, so the next
mesh would double the M7 straps of each column and find out why the builder
drops the ground straps at 6.25 um. The miss stays on the pending list.

Clock tree
----------

The ``fab_clk`` root stands at the band centre, just east of the middle
register file, and each partition branch ends 2 um from its clock pin. The
partitions' registers are counted at their pin arrival plus the insertion
delay of the partition's Liberty view, at the pin's slew. In ``be7`` the
partitions needed no balance stage, and the branch drivers were sized to
bring the four pins within 2.8 ps of each other (from 8.0 ps). The fill and
register clock trees are delayed to the fabric registers' mean (2 and 9
stages), because the top's scan ports are timed against all three clocks.
From ``reports/final/balance.rpt``:

.. list-table::
   :header-rows: 1

   * - corner
     - fabric window (ps, limit 100)
     - partition window (ps, limit 40)
   * - slow
     - 34.3
     - 30.9
   * - fast
     - 30.9
     - 20.1
   * - typical
     - 31.3
     - 23.4

The partition window includes each partition's own 25 to 30 ps of spread.
The register file clock pins come off the tree while it is built and hang
on their clock gates afterwards, with each gate moved beside its pin and
sized to ICGx5. They land 60 to 70 ps after the top's registers. The layout
holds 3,771 hold buffers, and how many of them serve the files' inputs was
not counted.

Not checked here: flat timing across both levels and the 40 ps between the
partitions' registers in it, which the project's own flat-timing check
judges, and the drop inside the partitions, which their own sign-off holds
to 0.5%.
