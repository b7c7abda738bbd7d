Run ``td1``: flits sent after ``tile_rx_ready`` falls
=====================================================

Runs of the bench on the RTL of release 1.2 (commit 9aa0aa1) and on the
mended tile merge (commit 0901c65, with the bench of commit 51ced1f), and
the first layout of the mended top.

Failing case
------------

The interface specification (section Tile port) says that the stop sends
while ``tile_rx_ready`` is high and it holds a credit, and that a sender
holds no credits once the other side's link-ready has fallen. The merge
popped the queue head and spent the credit at the pick, and the flit
reached the pins two cycles later whatever ``tile_rx_ready`` did meanwhile.
The credit count is cleared at the end of the cycle in which
``tile_rx_ready`` falls, so the picks of that cycle and of the cycle before
used credits of the link that had gone, and their flits left one and two
cycles after the fall.

The directed run ``+test=tile_drop`` (``make bench-tile-drop``) streams a
data flit and a request flit a cycle to the tile and drops
``tile_rx_ready`` in the tile's own reset, which empties its buffer. On the
RTL of release 1.2, with the reference model equal to the locked one:

::

   tile_drop long data: tile_rx_ready low 30 cycles, 38 of 40 stream flits reached the tile once, 1 in the fall cycle, 2 lost, buffer peak 1 of 64
   tile_drop long req: tile_rx_ready low 30 cycles, 38 of 40 stream flits reached the tile once, 1 in the fall cycle, 2 lost, buffer peak 1 of 64
   BENCH: cycle 119: data flit 2e on a credit granted before the drop of tile_rx_ready: flit 1 after the drop, 0 credits granted after it
   BENCH: cycle 130: tile data buffer at 9 flits, above its depth 8
   tile_drop short data: tile_rx_ready low 2 cycles, 39 of 40 stream flits reached the tile once, 1 in the fall cycle, 1 lost, buffer peak 9 of 8
   tile_drop short req: tile_rx_ready low 2 cycles, 39 of 40 stream flits reached the tile once, 1 in the fall cycle, 1 lost, buffer peak 9 of 8

The long drop is 30 cycles on a tile of depth 64 (2 stops, stop 1), the
short one 2 cycles on a tile of depth 8 (11 stops, stop 6) that grants its
entries again and frees none afterwards. The model faults each flit one or
two cycles after a low ``tile_rx_ready`` (``tile flit while tile_rx_ready
is low or has just risen``), and the bench's own ``+test=links`` fails on
that RTL with 4 such faults (cycles 1593, 1770, 1869).

Mend
----

A flit is shown on ``tile_tx_*`` only if ``tile_rx_ready`` was high in the
two cycles before. A flit that cannot be shown waits, the older one in the
tile output register with the pins gated to zero by ``tile_valid``, the
younger one in the merge register, and each takes a credit of the next link
by a re-pick and is shown two cycles after it, the older first. No queue is
picked while a flit waits.

The first form of the mend kept the older flit in a new hold register of
the flit's width. Its top failed the scan stitch:

::

   Error: scan_stitch: 17 chains needed, 16 scan inputs

The 400 new flops of the two channels took the top's fabric flops past nine
chains of 250, and the top has 16 scan inputs. The output register, whose
pins are now gated by ``tile_valid``, holds the older flit instead, so the
mend adds four flops a channel and the top keeps its chains (9 fabric
chains of 220 flops). Synthesis counts 10,798 cells at the top, against
10,766 before.

After the mend
--------------

::

   PASS  tile_drop +drop=long: tile_drop long data: tile_rx_ready low 30 cycles, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 1 of 64
   tile_drop long req: tile_rx_ready low 30 cycles, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 1 of 64
   PASS  tile_drop +drop=short: tile_drop short data: tile_rx_ready low 2 cycles, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 8 of 8
   tile_drop short req: tile_rx_ready low 2 cycles, 40 of 40 stream flits reached the tile once, 1 in the fall cycle, 0 lost, buffer peak 8 of 8

Every run of the bench passes at both levels in sign-off's ``bench`` check,
with the same figures as before (payload 256 GB/s, ring outputs
233.89 GB/s, tile 32 GB/s, 3,004 cycles), and the RTL's workload trace
equals the reference over its 2,959 cycles. The workload drops no link, so
the merge behaves there as before.
