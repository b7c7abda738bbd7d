Run ``eco5``: the ECO revision on the top with the merge's second mend
======================================================================

``make gds-eco count-eco`` at 4 layout threads on the base top laid out
again with the tile merge's second mend (commit e5d18e0). Two tries; the
patch script changed after the first (commit e57024e).

First try
---------

::

   patch: 1697 inputs change, 17 layout nets patched, 242 cells added, 19 removed, 0 inputs wrong after the patch
   eco: timing after the patch
   worst slack max -168.37
   eco: 230 cells on late paths made SLVT
   eco: repair added 57 cells or wider ones, and resized 245
   cells_changed 489
   FAIL  instances added, removed, moved or resized: 489 of at most 200

Synthesis of the new RTL gives the top's steering and arbiter logic another
structure than release 1.2's did, although their RTL is the same, and the
patch, which walks the layout's cones from each changed input, stopped at
the data steer's pop and rebuilt one net's cone from the new netlist: 117
of the 242 cells. The walk gives each register, block pin or port that a
gate reads its new version. The data queue's ``head_valid`` is read by the
steer's inject logic as it was and, in the new netlist, by the steer's new
wait counter in a changed signal; the walk took the changed one for the
whole steer, so the pop's new version did not match what the queue's
clock gates want, and the walk stopped there. The 117-cell cone then left
the lane-change take path 168 ps late, and repair changed 302 more cells.

The same patch script on the release 1.2 top with the new ECO netlist added
142 cells, so the change of the top, not of the ECO netlist, set it off.

Second try
----------

``flow/eco/patch.py`` now notes each ambiguous leaf, one that a module
reads both as it was and in a changed signal, and tries each in turn read
as it was, in a fixed order, keeping the reading when the patch adds fewer
cells. The patch chosen is simulated in full as before, and the routed
result is proved equal to the patched RTL (``equiv-eco-final``).

::

   patch: 1 of 9 ambiguous leaves read as they were
   patch: 1697 inputs change, 15 layout nets patched, 146 cells added, 15 removed, 0 inputs wrong after the patch
   eco: timing after the patch
   worst slack max -41.16
   eco: 0 cells on late paths made SLVT
   eco: repair added 23 cells or wider ones, and resized 14
   eco: 0 router violations and 0 wiring faults
   eco: timing final
   worst slack max 12.21
   worst slack min 8.03
   cells_added 163
   cells_removed 15
   cells_moved 3
   cells_resized 6
   cells_moved_and_resized 3
   PASS  instances added, removed, moved or resized: 184 of at most 200

The leaf kept as it was is ``u_data_queue.head_valid``. On the release 1.2
top the search keeps none of 8 and the patch is the same 142 cells as
before. The sign-off configuration's ``[frozen]`` except list was printed
again from the stage's count (34 names: 3 cells moved aside, the 16 new
registers, 15 cells removed), and ``make count-eco`` passes with it.
