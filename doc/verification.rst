Own sign-off scripts
--------------------

The sign-off command judges each level on its own, so it never sees the
stop as one design. The scripts below cover what it leaves out, which is
timing and clock skew across the levels, a four-state simulation, scan
shift through every chain, and the SLVT share of the stop. ``make signoff`` builds both
levels to GDS, signs off the partition and then the top, and runs all of
these afterwards. It fails if a sign-off run or any script fails, and it
runs every step even after a failure, so one run shows everything.

Each script reads what sign-off leaves for each level in
``build/signoff/LEVEL``: the final netlist and DEF in ``layout/`` and the
extracted parasitics of each corner in ``parasitics/`` (``SS.spef``,
``FF.spef``, ``TT.spef``). With ``CHECK_SOURCE=placed`` the same make
targets read the placed levels instead, without parasitics, which is only
good for trying a script before the layouts are routed. The results go to
``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the stop with every partition copy linked in, in
       both modes at the slow, fast and typical corners
     - no negative slack
   * - ``check-clock-skew``
     - ``scripts/clock_skew.py``
     - spread of the ``fab_clk`` arrival over the registers of the stop, and
       over those of the four partitions, at every corner
     - 100 ps and 40 ps
   * - ``check-four-state``
     - ``scripts/four_state_sim.py``, ``.sv``
     - unknown values on the control outputs after reset, on the RTL and on
       the synthesized netlists
     - none
   * - ``check-scan-shift``
     - ``scripts/scan_shift_sim.py``, ``.sv``
     - every chain of each level's layout netlist, traced and shifted
     - the traced length, at most 250 flops, every scan flop in one chain
   * - ``check-slvt-share``
     - ``scripts/slvt_share.py``
     - SLVT cells among the logic cells of the stop
     - 28%

``make checks`` runs the five targets alone, on whatever sign-off left
last.

Every target is first run on a bad input and must fail there, and only
then on the real one. A script that cannot run (a missing file, a line it
cannot read, a crash or a time-out) fails. A miss can be made open by a row
in ``signoff/pending`` whose key has no colon, as for the floorplan check.
The keys are listed below. A row under which nothing fails is stale, and
then fails the script, so rows are removed once the miss is mended.

.. list-table::
   :header-rows: 1

   * - script
     - pending keys
   * - flat timing
     - ``flat_timing_CHECK`` or ``flat_timing_CHECK_MODE``, where CHECK is
       ``setup``, ``hold``, ``between_setup`` or ``between_hold``
   * - clock skew
     - ``clock_skew_ITEM`` or ``clock_skew_ITEM_CORNER``, where ITEM is
       ``fabric``, ``partitions`` or ``copies``
   * - four-state simulation
     - ``four_state_rtl``, ``four_state_netlist``
   * - scan shift
     - ``scan_shift_LEVEL`` or ``scan_shift_LEVEL_structure``,
       ``scan_shift_LEVEL_shift``
   * - SLVT share
     - ``slvt_share``

Flat timing
~~~~~~~~~~~

The router's timer reads both layout netlists, links the top with its
hierarchy kept, and reads the top's parasitics and then the partition's
once under each of ``u_ring0`` to ``u_ring3``. The top's SDC of each mode is
read with the clock tree taken as built, so port budgets count from the
mean arrival of all fabric registers of the stop, partitions included. For
every mode and corner we report the worst setup and hold slack of the whole
design. In functional mode we also report the worst paths that start in one
partition and end in another, which are the lane changes and the merge's
pops. The worst paths of each mode and corner are kept in
``build/checks/flat_timing/MODE_CORNER_CHECK.rpt``, and all figures in
``summary.tsv``.

The probe derates the cells of ``u_ring0`` by 1.5 at the slow corner, in the
same session. Its paths must then fail and read worse than before. Had the
partitions been linked as empty boxes, the derate would change nothing.

Clock skew
~~~~~~~~~~

Flat timing also writes the ``fab_clk`` arrival at the clock pin of every
register of the stop, early and late, at each corner. The register files
are left out, because they are clock sinks but not registers of the tree.
We take each register's arrival midway between early and late, which
removes the 5% derates. The check then asks that the spread over all
registers stays within 100 ps, and the spread over the registers of the
four partitions within 40 ps, the figure that the lane-change budget holds
for skew between partitions. It also asks that the four copies have the
same number of registers. The probe moves the arrivals of ``u_ring3`` 100 ps
later, and the partitions' item must then fail.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The bench starts the stop from an unknown state with all three resets low,
releases them apart from each other at about 80 ns, and raises the tile's
link-ready. It then runs 300 fabric cycles of random valid slots on every
ring input, flits from the tile against the stop's credits, credits back to
the stop for every flit it sends, a few register reads and writes and fill
bus traffic. The fabric reset is then asserted alone for 40 cycles in
mid-traffic and released, and the stop runs 120 cycles more. From 50 ns on,
when every reset has reached its domain, each of these 23 outputs must be 0
or 1 in the middle of every fabric cycle:

* the valid bit of every ring output header (``rw<l>_out_data[288]``,
  ``rw<l>_out_req[64]``, ``re<l>_out_data[288]``, ``re<l>_out_req[64]``)
* ``tile_tx_data_valid``, ``tile_tx_req_valid`` and ``tile_tx_ready``
* ``tile_rx_data_credit`` and ``tile_rx_req_credit``
* ``reg_ack`` and ``fill_s_valid``

The same bench runs on the RTL and on the synthesized netlists of the top
and the partition, with the kit's cell models read where the kit keeps
them. The models are RVT only, so the LVT and SLVT cells of a copy of each
netlist are renamed to their RVT twins, which have the same function.
Specify blocks are off, because their zero-limit timing checks would fire
on every edge of a zero-delay run. A run must also move traffic of every
kind, so that a bench that stalls cannot pass. The count of empty ring
slots with unknown bits is printed but not judged. The probe forces
``tile_rx_data_credit`` unknown for three cycles after the first reset on
the RTL, which must be caught.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The script first traces every chain in the layout netlist, from
``scan_in[i]`` through buffers and inverters to the scan input of each flop
and on from its QN output, until it reaches ``scan_out[i]``. In the top a
chain that enters a partition copy continues with that copy's chain.
``scan_in[14l]`` to ``scan_in[14l+13]`` must pass through the chains 0 to 13
of ``u_ring<l>``, no chain may hold more than 250 flops, and every scan flop
must be in exactly one chain. The ASAP7 scan flop has only an inverting
output, so a chain inverts once per flop, and once more per inverter on its
wires.

The simulation then shifts a random word into all chains at once, with
``scan_en`` high and every clock on the same shift clock, from an unknown
start. After k shifts, chain i of traced length L must show unknown values
while k is below L and from then on word k - L, inverted if the chain
inverts an odd number of times. So the length is measured by the
simulation itself, by the first shift with a known output, and must equal
the traced one. The partition runs alone, and the top runs with the
partition's netlist in each copy, which covers all 72 chains of the stop.
The probe ties the scan input of the middle flop of the partition's chain
0 to 0, and that chain must fail.

SLVT share
~~~~~~~~~~

The script counts the components of each level's final DEF by threshold
flavour, leaving out taps, fillers, decaps, register files and the
partition copies. The stop's share counts the partition once for each copy
in the top. The probe takes every third cell that is not SLVT as SLVT,
which puts any layout over 28%.

Clock-path slew
~~~~~~~~~~~~~~~

No SDC in ``constraints/`` sets a transition limit on clock paths, so no
script measures it. The sign-off command holds the clock-pin slew to its
own limit.

Last results
~~~~~~~~~~~~

The last run was ``make checks`` at commit b174765, on the final netlists,
DEFs and parasitics that sign-off wrote for both levels from the layouts
committed by then. The partition's own sign-off run had ended FAIL, with
-4.3 ps of setup slack. Every figure of the top rests on the register
files' typical-only views, so the slacks are estimates.

Flat timing passes in functional mode at every corner and fails setup in
shift mode. These are its worst slacks in ps, where "between partitions"
is the worst over the four copies as endpoints:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slow
     - fast
     - typical
   * - func
     - setup
     - 26.0
     - 209.4
     - 151.7
   * - func
     - hold
     - 3.6
     - 6.1
     - 4.7
   * - func
     - setup between partitions
     - 46.3
     - 457.1
     - 311.4
   * - func
     - hold between partitions
     - 153.6
     - 77.7
     - 104.2
   * - shift
     - setup
     - -1439.3
     - -1272.0
     - -1332.4
   * - shift
     - hold
     - 3.6
     - 6.1
     - 4.7

The worst lane change at the slow corner ends in ``u_ring0``
(``u_req_east.slot_out[65]``) with 46.3 ps to spare. The shift-mode misses
are paths of the top alone, and sign-off's run of the top reports the same
ones. The path from ``u_data_merge.output_complement[33]`` to
``scan_out[58]`` reads -1408.2 ps in both, which also shows that the flat
run times the top as sign-off does. In shift mode the top's scan ports
carry a 2 ns port delay against all three clocks, so a scan port path to or
from a ``reg_clk`` register falls under the 1 ns bound that the shift SDC
sets between ``fab_clk`` and ``reg_clk``:

.. code-block:: text

   Startpoint: scan_in[61] (input port clocked by fab_clk)
   Endpoint: u_reg_port.reg_rdata[17]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
                 2000.0 2298.1 v input external delay
                         978.7   data required time
                        -1439.3   slack (VIOLATED)

That is a fault of the constraints rather than of the layout, and flat
timing fails with sign-off until it is mended. The probe was seen: the
slowed ``u_ring0`` read -304.7 ps at the slow corner, against 46.3 ps.

The clock skew check passes, and its probe was seen. Figures in ps:

.. list-table::
   :header-rows: 1

   * - spread
     - slow
     - fast
     - typical
     - limit
   * - every ``fab_clk`` register of the stop (15,936)
     - 34.8
     - 32.0
     - 30.1
     - 100
   * - registers of the four partitions (13,964)
     - 17.6
     - 19.1
     - 18.4
     - 40

At the slow corner the partitions' registers have mean arrivals of 276.0,
270.3, 272.3 and 278.0 ps (``u_ring0`` to ``u_ring3``), and the top's 1,972
registers 273.4 ps.

The other three checks pass, and each probe was seen.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state
     - no unknown control output in 510 cycles, on the RTL and on both
       synthesized netlists, with 1,184 data flits on the ring outputs, 813
       flits to the tile and 6 register acknowledges, and no empty ring slot
       with unknown bits
   * - scan shift
     - the partition's 14 chains hold 249 or 250 flops, and the stop's 72
       chains hold all 17,004 scan flops, 40 to 250 a chain, every one
       shifting intact after its traced length
   * - SLVT share
     - 15,176 of 125,571 cells of the stop (12.1%), 20.4% in the partition
       and under 0.1% in the top
