Run ``eco4``: the ECO revision on the new base top
==================================================

``make eco-tree gds-eco count-eco`` at 4 layout threads on the base top
rebuilt with the mended tile merge and the register files' check margin
(commits 0901c65 and fc743e4). Three tries; the stage's script changed
after each of the first two (commit 1322fd0).

First try
---------

::

   Error: layout.tcl, 368 eco: no chain of fab_clk with room for u_data_steer.latched_dir$_DFFE_PP_

Every fabric chain of the top had 220 flops, so room was not short. The
stage took a chain's clock from the name of its first flop's clock net,
and in the new top every fabric chain begins on a flop behind a clock gate
(the tile output registers now load through one), whose net does not carry
the clock's name. The stage now traces the first flop through the tree's
buffers and the clock gates to its clock port.

Second try
----------

::

   Loop scan_enable_branch_0_93 M2 (221.697, 66.501)
   eco: 0 router violations and 1 wiring faults
   Error: layout.tcl, 571 eco: the routed patch has 0 router violations and 1 wiring faults

The scan enable branch that new flops join had its wires destroyed by the
patch and was routed again with a ring of its own metal. Each net that a
wiring fault names is now routed again from its global route, up to three
times, before the stage writes its database.

Third try
---------

::

   eco: wiring faults on 1 nets, routed again: scan_enable_branch_0_93
   eco: 0 router violations and 0 wiring faults
   eco: timing final
   worst slack max 10.21
   worst slack min 8.67
   cells_added 156
   cells_removed 10
   cells_moved 1
   cells_resized 3
   cells_moved_and_resized 1
   PASS  instances added, removed, moved or resized: 169 of at most 200

The sign-off configuration's ``[frozen]`` except list was printed again from
the stage's count (27 names) and ``make count-eco`` passes with it.
