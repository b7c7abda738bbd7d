Run ``td2``: a held flit charged two credits when the tile's credits come with a gap
====================================================================================

Runs of the bench's directed tile-drop run on the RTL before the mend (the
bench of commit 632cf50 on the merge of release 1.2's mend, 0901c65) and
after it (commit e5d18e0), the property proof of the merge, and the tile
merge's surviving sign-off mutants (commit 206cf75). The simulator is the
one that sign-off uses; each case ran in a few seconds.

Failing case
------------

The interface specification (section Tile port) lets a receiver return at
most one credit a cycle at any spacing, and has up to two flits of each
channel that the merge took before the fall leave first on the next link,
each on a credit of the new link. The run ``+test=tile_drop`` now takes
``+gap=N``: from the drop on, the tile's credit pulses come N cycles apart.
Once the stop is idle and the tile has granted every free entry, the run
reads ``LINK_STATUS`` and fails unless each channel's credit count equals
``strap_tile_depth``. On the RTL before the mend:

::

   PASS  tile_drop +drop=long +gap=1
   PASS  tile_drop +drop=short +gap=1
   FAIL  tile_drop +drop=long +gap=2, see build/tile_drop/long_gap2.log:
   BENCH: cycle 489: LINK_STATUS shows 63 data credits at idle, the tile's depth is 64
   BENCH: cycle 489: LINK_STATUS shows 63 request credits at idle, the tile's depth is 64
   FAIL  tile_drop +drop=short +gap=2, see build/tile_drop/short_gap2.log:
   MISMATCH azov_rs: cycle 139 data: merge idle with lane 0 eligible and a tile credit
   MISMATCH azov_rs: cycle 139 req: merge idle with lane 0 eligible and a tile credit

The older held flit is re-picked in a cycle a, no credit is held in a + 1
and one is held in a + 2. In a + 2 the older flit is on the pins, so the
output register no longer holds a waiting flit, and the younger flit, still
waiting in the merge register, is re-picked: the pick takes the credit, but
the flit moves into the output register in the same cycle with its live
bit cleared, so it waits there for a second credit. The stop then counts
one credit fewer than the tile granted until the link next drops. In the
short case the reference model faults the cycles in which the merge idles
with a flit eligible and a credit held; in the long case the stream is
over before the tile's credits return, and only the count at idle shows
it.

Mend
----

When the output register loads the merge register's flit, its live bit now
takes the re-pick of that cycle (``output_live <= repick_merge``), so a
re-pick moves with the flit. Both channels use the module. After it every
case passes:

::

   PASS  tile_drop +drop=long +gap=1:
         tile_drop long data: tile_rx_ready low 30 cycles, credits 1 cycles apart after it, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 1 of 64, 64 credits at idle
   PASS  tile_drop +drop=short +gap=1:
         tile_drop short data: tile_rx_ready low 2 cycles, credits 1 cycles apart after it, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 8 of 8, 8 credits at idle
   PASS  tile_drop +drop=long +gap=2:
         tile_drop long data: tile_rx_ready low 30 cycles, credits 2 cycles apart after it, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 1 of 64, 64 credits at idle
   PASS  tile_drop +drop=short +gap=2:
         tile_drop short data: tile_rx_ready low 2 cycles, credits 2 cycles apart after it, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 8 of 8, 8 credits at idle

The request channel's lines read the same. ``make bench-tile-drop`` runs
the four cases. Run once by hand with ``TILE_DROP_CASES="long:3 short:3
short:4 long:5 short:5 short:7"``, gaps of 3 to 7 cycles passed too.

Property proof
--------------

``make -C formal merge_credit`` drives one merge and the stop's credit
count with free reset, ``tile_rx_ready``, credit pulses and queue valid
bits, and any constant depth, and proves without a bound (PDR) that a pick
or re-pick is shown on the pins two cycles later while ``tile_rx_ready``
stays high in the cycle of the pick and the next, that a flit is shown only
so, and that the count never passes the depth. It covers every spacing of
the tile's credits and every drop length, but not progress: a merge that
never re-picks passes it.

::

   merge_credit: PASS, expected PASS (abc pdr, 67 s)
   merge_credit_probe: FAIL, expected FAIL (abc pdr, 1 s)
   merge_credit_m110: FAIL, expected FAIL (abc pdr, 2 s)

The probe is the merge before the mend (the re-pick's carry taken out).
A bounded run of the same harness (40 steps, z3) failed on the merge
before the mend and passed on the mended one as well.

Surviving mutants
-----------------

Sign-off's mutant check on the mended RTL (``--only
lock,design,bench,coverage,mutants`` at the top) passes its bars and lists
two survivors in the merge's younger-flit re-pick: 101 (``credit &
merge_valid`` stuck at 0, so that re-pick never fires) and 110
(``output_live`` inverted, so it fires while the older flit waits
unpicked). The run list that the design description fixes drops no link
with flits held. ``make bench-tile-drop-mutants`` applies each to both
channels and runs the four cases:

::

   PASS  probe merge_noop_probe, an unchanged merge, passes every case
   PASS  merge_credit_m101 caught by the tile-drop cases long:1 short:1
   PASS  merge_credit_m110 caught by the tile-drop cases long:1 short:1 long:2 short:2

Run with the probe and a mutant swapped (``TILE_DROP_MUTANT_PROBE=merge_credit_m110
TILE_DROP_MUTANTS=merge_noop_probe``), the target failed on both lines, as
it must. Mutant 101 is caught only by the cases with consecutive credits.
