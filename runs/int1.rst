Whole sign-off of the new top (``int1``)
========================================

``make signoff`` ran on the integration build of commit 390eb9a: the top of
run ``rp1e`` (noise cures off, the long nets' wire values, the scan enable
tree repaired) with the partition of ``rel4``. The sign-off runs took 78
minutes at ``-j 8``. Commit 706e2b2, which only traces scan chains through
clock inverters as well, landed while it ran, so its scan shift check read
that script. The check lines of both levels and of the own checks are in
``excerpts/int1_signoff.txt``.

The partition ended ``SIGNOFF OPEN`` on its pending outline goal, as in
``rel4``. The top failed two checks:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2115 s
           fail drop/VSS: 2.5493 % (at most 2.5), 17.8 mV at hold17894 (0.837, 353.16)
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 3335, recorded as 6057.3 (within 121)
           fail power_mw: 216.4, recorded as 225.95 (within 4.52)
           fail setup_slack_ns: 0.038302, recorded as 0.011026 (within 0.02)
           fail wire_length_um: 1.1304e+06, recorded as 1.0911e+06 (within 2.18e+04)
   SIGNOFF FAIL azov_rs (not signed off): 27 passed; failed: ir, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed, with setup +38.3 ps and hold +5.9 ps.
The record figures moved because the layout changed. The sign-off command
takes no ``--record`` in a release run, and a partial run of the top counts
the partitions' power only where a whole run has judged their GDS, so the
record is renewed from the release run's build once it is done (``rel5``). Every own check passed:
flat timing in both modes at every corner (setup +38.2 ps, hold +5.0 ps at
``u_fill_north.held[23]``), the fabric skew (31.6 ps across the levels and
17.4 ps between the partitions, fast corner), the four-state runs, scan shift
through all 14 chains of the partition and 72 of the stop, and the SLVT
share (14.6%). The RTL's and the routed netlists' workload traces equalled
the reference (2,959 cycles).

The run's last line named what failed and what stayed open:

.. code-block:: text

   make signoff: FAIL in sign-off of azov_rs; open: rs_ring (SIGNOFF OPEN)

Drop
----

The worst drop on VSS stood in the top rows of the north strip, at both of
its corners, where the rows are farthest from the bumps. The VSS drop over
the whole top row was 14.4 to 17.8 mV, against 10.4 mV at most there in
``rel4``. The fill bus's first stage had gathered there beside its ports:
397 of its 512 registers stood in the north strip, against 210 in
``rel4``, with most of its 1,871 hold buffers. Once the partition's
repeaters went, timing-driven placement drew the registers closer to the
ports.

Global placement now holds the corners of the north and south strips, 40 um
in from each side, to 35% density (``strip_corner_width`` and
``strip_corner_density``), and takes the caps away once it is done, since
detailed placement counts a capped area with taps in it as blocked. On the
top with the new partition and the caps (run ``int3``) 202 of the registers
stand in the north strip. Sign-off's power and drop checks on that top
(``--only power,ir``, which leaves the partitions' own power out and so reads
about 60 mW) gave:

.. code-block:: text

   drop/VDD 1.8147 % (at most 2.5), 12.7 mV at u_request_queue.gen_memory[1].u_sram.u_array (174.488, 176.784)
   drop/VSS 1.6011 % (at most 2.5), 11.2 mV at u_request_queue.gen_memory[0].u_sram.u_array (91.12, 176.4)

The same partial run on ``int2``, the top with the new partition but no caps,
read 2.4673% on VSS at the north-east corner, and its VDD drop equalled the whole run's of ``int1``
within 0.01%, so the partitions' own power moves the top's drop little. The
worst VSS drop in the north strip fell from 17.3 to 10.3 mV.
