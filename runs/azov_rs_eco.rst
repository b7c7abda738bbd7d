Functional ECO of the top
=========================

The ECO takes the wait counters of the injection heads (``eco/rtl.patch``)
into the frozen routed top, ``build/azov_rs/final.odb``, and signs off the
ECO revision. The stage is ``make signoff-eco``, which synthesizes the
patched RTL, writes the patch, lays it out, counts the changed instances and
merges the GDS before sign-off (``flow/eco.mk``, scripts in ``flow/eco``).
Slacks are at the slow corner from the layout tool's extraction unless the
text says sign-off.

Run ``eco2`` is the current one. It starts from the base of the release run
``rel1`` (commit 99f3c67), on which the patch of run ``eco1``, described
further down, needed 278 instances and missed setup by 92.5 ps.

Run eco2
--------

The patch of ``eco1`` copied deep cones of the new netlist into the layout.
Synthesis optimises across module borders, so the new netlist had no net for
the own lane as the held lane replaces it, nor for the free slots as the
refusal masks them, and the walk of ``flow/eco/patch.py`` could not reach
the routed gates that read them. It copied the steering's and the queue's
logic behind them instead (110 of the 240 cells for one queue net), and the
copies, placed among locked cells, were 236 ps late.

The RTL patch now builds the same rule from two small modules that
synthesis keeps whole. ``rs_lane_hold`` sits on each least occupied lane
register of the steering and gives the latched lane while the head has
waited, and ``rs_lc_refuse`` in the top masks the free slots that the
unchanged arbiter sees. The head's direction is latched with its lane, since
the head does not change while it waits. In the first try the refusal still
read the head's direction, which put the queue head in front of the whole
lane-change path, and the layout missed by 218 ps after the patch.

The patch script changed in four ways. A gate input that meets a register,
a partition pin or a net whose other loads keep their signal moves to a net
of its own, where the gate was copied before. A register's or pin's new
version is the one that the reading gate's module reads in the new
netlist, so the arbiter's gates take the masked free slots and the
steering's gates the plain ones. A net's one changed version is offered
beside the version that its gates give. A net with many loads gets a gate
behind its driver only where the walk fails, no longer first.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco1``
     - ``eco2``
   * - cells added by the patch, registers among them
     - 240 (14)
     - 127 (16)
   * - cells removed by the patch
     - 22
     - 5
   * - gate inputs moved to a new net
     - 0
     - 72
   * - setup after the patch
     - -441.6 ps
     - -40.6 ps
   * - cells made SLVT on late paths
     - 2,196
     - 0
   * - setup and hold in the layout tool, final
     - -93.5 ps, +9.4 ps
     - +9.3 ps, +8.3 ps
   * - instances added, removed and moved
     - 249, 22, 7 (278)
     - 137, 5, 2 (144)

Setup repair now sizes to a 10 ps margin, because sign-off read the routed
base 6.6 ps more harshly than the layout tool. The whole sign-off of the
layout before the scan enable buffers (out folder
``build/eco/signoff_top``, with ``--record``) ended::

    PASS  frozen       7 of 7 items passed, 267 s
    PASS  slack        36 of 36 items passed, 1073 s
    FAIL  electrical   11 of 13 items passed, 1073 s
            fail slew/func/SS: 26 pins over; worst u_data_steer.latched_dir$_DFFE_PP_/SE 0.3313 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1649 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rs_ring: build/signoff/rs_ring/report.json says FAIL
    SIGNOFF FAIL azov_rs_eco (not signed off): 28 passed; failed: electrical, levels

Setup was +8.5 ps and hold +7.0 ps. The 16 new scan enable pins had put
the branch of chain 64 (``scan_enable_tree_0_70``, 0.324 ns at its output)
over the limit. Each branch that new flops join now feeds them through one
buffer of their own (three buffers), and a run of electrical, frozen and
slack alone passed, with setup +8.4 ps. The supply sources of the ECO's
configuration had been a stale copy of the base's, so ``ir`` could not run
in ``rel1``. Both configurations now include one shared file
(``signoff/azov_rs.common.toml``). ``levels`` failed because the
partition's report in that build had been written with the release bars,
where its pending outline goal fails. The coverage error of ``rel1``
(the compiler killed) came from running both tops' sign-offs at once by
hand, and did not recur.

The sign-off configuration's ``[frozen] except`` list is printed by
``flow/eco/frozen_except.py`` from the stage's count, and ``make
count-eco`` fails when the list and the layout differ. It caught the two
cells that the legalizer moved for the scan enable buffers.

Run eco1
--------

Synthesis
~~~~~~~~~

The patched RTL synthesizes with the base's rule and settings to 10,854
cells and 3,054 registers, 77 cells and the 14 new registers (a 5-bit wait
counter and a 2-bit latched lane for each head) more than the base. Apart
from the two steering units and the two arbiters the netlist is
rebuilt all over, since synthesis optimizes across module borders: only
1,933 of the base's 10,777 cells kept their names and connections.

The patch
~~~~~~~~~

No tool writes a functional patch, so ``flow/eco/patch.py`` finds one. It
simulates both netlists on 8,192 random words, with registers, partition
pins and ports as the leaves they share, and takes every input of a
register, block or output port whose word changes. From each, it walks down
the routed netlist while each gate gives the new word from new versions of
its inputs. A net's new version is the signal of the new netlist that equals
it while the 14 new registers hold 0, the state in which the ECO does
nothing. Where the walk stops, the net gets one AND or OR gate behind its old
driver with a correcting signal of at most 12 cells (the refusal of a target
lane, say), or else its cone is copied from the new netlist. A net that
feeds 64 gates or more takes its gate where it stands, so that the crossbar
selects get one gate each instead of one deeper down for each request term.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - inputs whose signal changes
     - 1,697 (lane-change inputs of the partitions, grants, pointers, queue and clock gate enables)
   * - nets patched by one gate behind the old driver
     - 58
   * - nets whose cone is copied
     - 7
   * - cells added, 14 registers among them
     - 170
   * - cells removed (old drivers and what they left driving nothing)
     - 18

The patched routed netlist is simulated again and every input must carry
the new netlist's word. With the first gate of the patch left out, that
check finds 1,336 inputs wrong, and ``make`` runs this probe before the
real patch.

The script was first tried on a patch of our own of the same kind, written
before ``eco/rtl.patch`` was in. Walking down only through gates of the same
kind in both netlists, it copied the new netlist's cone wherever they
differed. The crossbar's multiplexer trees had been rebuilt in another
order, so it copied 1,351 cones (2,826 cells). The router's own netlist
update did the same (1,685 inputs, 3,394 gates) and then refused a net
under dont-touch. On the real patch, comparing by versions in the idle
state brought the copy down to 211 cells added and 73 removed, and the
gates behind old drivers to the figures above.

The first patches were simulated on 256 random words, which never brought a
wait counter to 16 together with a free slot and an offer. The equivalence
check of that layout failed at 824 points (``u_ring0.lc_req_grant`` first).
Words whose parts lean towards 1 or 0 by turns, 8,192 of them, found 154
more changed inputs, and the layout of that patch proves equivalent.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Fill comes out, every cell of the frozen top is locked, and the new cells
start at the mean of the pins they connect to before the legalizer places
them. Each new register joins the nearest leaf of the fabric clock tree
(six on leaf 20, four on 22 and four on 67) and the nearest fabric chain
with room, just before the chain's flop nearest to it. All 14 went into
chain 64, which grows from 220 to 234 flops. Only the nets whose pins
changed lose their wires and are routed again, and the router ends with no
violation.

Timing
~~~~~~

The patch leaves the setup at -236.7 ps. The late paths run from the
partitions' ``lc_*_free`` outputs through the new refusal to the crossbar
and on along the port buffer chains into ``u_ring3``. Setup repair then
sizes cells only, and cells still on late paths take their SLVT twins (1,193
of them), which keeps every buffer out of the count.

.. list-table::
   :header-rows: 1

   * - try
     - setup (ps)
     - hold (ps)
     - changed instances
   * - routed base
     - +11.2
     - +8.8
     - 0
   * - one gate at the deepest net that differs
     - -23.3
     - +6.1
     - 184
   * - the same, and buffers in setup repair
     - -12.1
     - +6.1
     - 467
   * - one gate at nets of 8 loads or more
     - +11.1
     - +6.2
     - 224
   * - one gate at nets of 64 loads or more (``eco1``)
     - +10.8
     - +8.8
     - 200
   * - one gate at nets of 128 loads or more
     - -20.3
     - +6.1
     - 199

Instances
~~~~~~~~~

``flow/eco/count.py`` compares the components of the base's and the ECO's
DEF. The limit is 200 instances added, removed or moved, and the check runs
first with a limit of 0, where it must fail.

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - added (patch 170, hold buffers 7)
     - 177
   * - removed
     - 18
   * - moved (cells that setup repair made wider)
     - 5
   * - added, removed or moved
     - 200
   * - resized in place (SLVT twins and fill of another flavour)
     - 10,113
   * - fill added and removed around the new cells
     - 591 and 1,224

The ECO meets the limit with nothing to spare. The next change of this kind
should look for the correcting signals that repair can leave unbuffered.

Equivalence and trace
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - netlist against RTL
     - verdict
   * - ``make equiv-eco``
     - ECO synthesis against the patched RTL
     - equivalent
   * - ``make equiv-eco-final``
     - ECO routed netlist, scan outputs left out, against the patched RTL
     - equivalent
   * - ``make equiv-base-final``
     - base routed netlist, scan outputs left out, against the frozen RTL
     - equivalent

The workload never brings a head to 16 waiting cycles, so no refusal fired
in any of its 3,034 cycles, and the patched RTL gives the recorded base
trace of 2,949 cycles (``make eco-trace``).

``make trace-eco`` runs the same workload on the routed ECO netlist and on
the routed base, each with the partition's routed netlist in its four
places, from a zero start. Both pass the bench and give the same trace over
2,968 cycles. Neither equals the RTL's trace: both differ in cycles 2,710 to
2,719, 2,760 to 2,769, 2,820 to 2,839 and 2,870 to 2,889, and run 19 cycles
longer. Those are the cycles of the workload's register accesses. A zero-delay
build of the netlists in the RTL's simulator failed from cycle 70, because
the register files read before their writes there, so the trace uses the
event-ordered simulator.

Correction, commit 335462d: the cause given here at first, the clock trees
delaying the synchronizers' capture, was wrong, since the netlist runs have
no delays. The RTL's trace came from the other simulator, in which the
register agent's request, driven by a nonblocking assignment on a
``reg_clk`` edge, reached the RTL's request register on that same edge, so
each access ended a ``reg_clk`` period early. The RTL in the project's
simulator gives the netlists' trace. The reference is now recorded in the
project's simulator from the first RTL that passes the bench, and the RTL
and both routed netlists equal it (``doc/verification.rst``, Port trace).

Own checks
~~~~~~~~~~

The base's checks run on the ECO revision with ``make checks-eco``, the
top's netlist, layout and parasitics taken from the ECO's sign-off run and
the partition's from the base. The four-state runs use the patched RTL and
the ECO's synthesized netlist (``make check-four-state-eco``).

Sign-off
~~~~~~~~

The whole run (``make signoff-eco``, out folder ``build/eco/signoff_top``)
ended SIGNOFF FAIL with 28 checks passed and three failed::

    PASS  equiv        6 of 6 items passed, 75 s
    PASS  slack        36 of 36 items passed, 1187 s
    FAIL  frozen       5 of 7 items passed, 205 s
    FAIL  ir           0 of 2 items passed, 1427 s
    SIGNOFF FAIL azov_rs_eco (not signed off): 28 passed; failed: frozen, ir, record

Sign-off reads setup at +18.3 ps and hold at +6.1 ps. The drop (3.75% on
VDD, 6.00% on VSS against 2.5%) is that of the routed base it started
from (``build/azov_rs/final.odb`` of 06:49), whose supply mesh it keeps. ``record`` fails because ``runs/signoff.csv`` has no row for
this configuration yet.

``frozen`` found two faults, both mended since. The SLVT swaps of the
repair had also taken three clock gates on late enable paths
(``u_data_queue.u_head_gate.u_icg`` among them), which changes the frozen
clock tree, so clock gates and cells that drive a clock net now keep their
cells. The rerun gives +10.9 ps setup and +8.8 ps hold, the same 200
instances and an equivalent netlist. The except list had also named the
added cells, the fill and the hold buffers, which sign-off does not count as
changes of the placement or the tree, and now names only the new clock sinks
and the cells removed or moved.

What ``eco1`` left open (the record row, the own checks on its layout,
the drop of the base it started from) was taken up by ``eco2`` and the
release runs (``runs/rel1.rst`` and after).

Open
----

* The release run of the ECO revision with ``eco2``'s layout gives its
  final verdict; ``levels`` cannot pass while the partition's outline goal
  is pending.
* The netlist trace equalled the base netlist's, not the RTL's; see the
  correction under run ``eco1``: since commit 335462d both equal the
  reference.
