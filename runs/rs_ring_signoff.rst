Partition sign-off
==================

Run ``route5``: the whole sign-off of ``rs_ring`` on the layout of commit
6e0785f (``make signoff-rs_ring SIGNOFF_ARGS=--record``), about 17 minutes on
eight jobs. The verdict was ``SIGNOFF PASS rs_ring: 27 passed``, with frozen,
antenna, rebuilt, levels, goals and faults not applicable and the record
written for the first time to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, slow corner
     - +0.1 ps
     - 0
   * - hold slack, fast corner
     - +1.3 ps
     - 0
   * - clock latency, slow corner
     - 137 ps
     -
   * - clock skew
     - 13 ps
     -
   * - port registers from the mean arrival
     - 8 ps
     - 30 ps
   * - clock slew, typical corner
     - 33 ps
     - 60 ps
   * - static drop, VDD and VSS
     - 0.35% and 0.46%
     - 0.5%
   * - power on the workload
     - 39.0 mW
     -
   * - cell area, die area
     - 2,738 and 11,085 um2
     -
   * - signal wire
     - 328,398 um
     -

The tightest checks, as the run printed them:

.. code-block:: text

   setup/func/SS 9.4e-05 ns (at least 0), lc_data_in[317] to u_data_west.slot_out[317]$_SDFF_PP0_/D
   output_setup/func/SS 0.014683 ns (at least 0), data_offer_inverted[109]$_DFF_P_/QN to lc_data_offer[109]
   hold/func/FF 0.001272 ns (at least 0), lc_data_in[56] to u_data_west.slot_out[56]$_SDFF_PP0_/D
   port_skew/func/FF/fab_clk 0.0079493 ns (at most 0.05), u_data_west.slot[290]$_DFF_P_/CLK at 0.09879, mean 0.09084
   drop/VSS 0.458 % (at most 0.5), 3.21 mV at clkbuf_leaf_4_fab_clk (195.75, 25.92)

The partition passed the bench through the top (all four copies), gate-level
simulation of the synthesized and final netlists, coverage (100% of lines and
branches), mutants (29 of 30 and 20 of 20), equivalence with the synthesized
netlist and the RTL, crossings, DRC on the routed GDS and the trace of its
metal to every pin.

Left unchecked or estimated: the kit has no antenna rules; the register files
are black boxes with typical-only views, so their paths, power and drop are
estimates; the DRC deck ran on 36 of the die's 132 windows, and 24,111 markers
in rules that stock blocks break too are not judged; the trace found no
device, since ASAP7 has no LVS deck. The setup slack of 0.1 ps sits on the
flit inputs, whose window between hold and setup is about 2 ps wide (see
``rs_ring_routed_timing.rst``), so the next layout can land on either side.
