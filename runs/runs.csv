run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,die_area_um2,placed_cell_area_um2,note
synth1,f1038e6,rs_ring,synthesis,-17,,,,,,,synthesized cell area 3293.9 um2 with wires and port buffers estimated; 11182 cells
synth1,f1038e6,azov_rs,synthesis,5,,,,,,,synthesized cell area 3632.1 um2 with wires and port buffers estimated; partitions timed by their budgets; 10777 cells
place1,0a2af26,rs_ring,global route,-30,,,0,,11084,,placed -24 ps at SS; 213.84 x 51.84 um; utilization 37.0%
place1,810c77f,azov_rs,global route,-2,,,0,,84888,,placed -10 ps at SS; 237.82 x 356.94 um; M7 over u_ring2 51.4%
place2,aabdddb,rs_ring,placement,-3.6,-12,,,,11085,,offer register held inverted; 3491 flops; SLVT 11.2%; trial global route -48 ps on rw_out_data
route1,5fe4f85,rs_ring,sign-off timing,-17.9,-345,0.2,0,0,11085,,flow before its commit; 80 flit inputs late behind three hold buffers each
route2,a8fb264,rs_ring,sign-off,-4.3,-4,0.0,0,0,11085,,port paths held to their budgets; netlist names and scan enable slew failed
route3,54715a4,rs_ring,routed ECO,-31.6,-1987,0.0,0,0,11085,,router's figures; offer launch registers away from their pins
route4,21e3bce,rs_ring,sign-off timing,2.1,0,-0.3,0,0,11085,,launch registers at their port buffers; skew limit 30 ps
route5,6e0785f,rs_ring,sign-off,0.1,0,1.3,0,0,11085,,SIGNOFF PASS; drop 0.35% VDD and 0.46% VSS; cells 2738 um2; SLVT 19.7%; 39.0 mW
top1,b45194b,azov_rs,sign-off,4.8,0,2.1,0,0,84886,,SIGNOFF FAIL: ir 25.8% at u_ring3; structure and crossings mended in the configuration; 54130 placed cells
be1,c45c354,azov_rs,global route,-666,-211831,-39,8574,,84886,,views of the placed partition: 1.5 pF clock pin; hold repair stopped at its buffer limit
be2,c45c354,azov_rs,detailed route,,,,0,1095,84886,,violations at the pins of three register files; none once a track meets their outer edge
be3,c45c354,azov_rs,routed ECO,-143,-1261,7.8,0,0,84886,,routed partition views; south partitions' scan ports 293 um from the north strip
be4,5eda3a9,azov_rs,routed ECO,14.1,0,9.3,0,0,84886,,scan bits 28 to 55 on the south edge; M7 over u_ring2 51.1%
be5,41ca2d7,azov_rs,sign-off,-1408,,4.0,0,0,84886,,SIGNOFF FAIL: netlist reader refused trunk names; scan enable slew; shift-mode port bounds
be6,b45194b,azov_rs,sign-off,4.8,0,2.1,0,0,84886,,SIGNOFF FAIL: static drop 22.7% VDD and 25.8% VSS at the partitions' centres
be7,e16f3b9,azov_rs,sign-off,14.1,0,7.1,0,0,84886,,SIGNOFF OPEN: drop 6.1% VDD and 7.1% VSS; 28 checks pass; M7 over u_ring2 51.5%
be8,587c4f2,azov_rs,sign-off,14.1,0,7.1,0,0,84886,,SIGNOFF OPEN: drop 3.8% VDD and 6.0% VSS with bumps on the centre line; 28 checks pass
be9,60c8d46,azov_rs,sign-off,14.1,0,7.1,0,0,84886,,recorded in runs/signoff.csv; the record check passes and only the drop stays open
fp1,63c1ae1,rs_ring,placement,-35.4,-127,,4405,,8891,,floorplan_variant dense_pins at 4 threads; ring pins on every M4 track; 213.84 x 41.58 um; utilization 47.8%; global route failed with 2178 nets against 1420 tracks past the upright register files
fp2,63c1ae1,rs_ring,global route,-17.8,-736,0.0,0,,8891,,floorplan_variant turned at 4 threads; placed -7.0 ps at SS; register files turned along the far edge and ring pins on every M4 track; 213.84 x 41.58 um; utilization 47.2%; SLVT 23.3%
fp2r,d99c571,rs_ring,routed ECO,-9.4,-59.6,0.8,0,6823,8891,,turned register files at 8 threads (settings of d89e8ba); M5 straps broken at the files' pin rows took pins without access from 297 to 0; every pin's 84 nm M4 landing 12 nm from the next; router stopped repairing
fp2t,5477a00,azov_rs,floorplan,,,,,,84886,,band kept at 112.62 um and stack centred; signed-off partition gives the main branch's floorplan database; a 41.58 um stand-in view puts u_ring0 to u_ring3 at 282.816 234.816 80.556 32.556 um with strips of 32.54 and 32.56 um; not routed
clean1,7001b8e,rs_ring,make signoff,0.1,0,1.3,0,0,11085,,clean clone; 79 min; failed lock on a stale copy of the locked limits beside the clone; otherwise the outline goal open
clean1,7001b8e,azov_rs,make signoff,14.1,0,7.1,0,0,84886,,clean clone; failed lock as the partition; otherwise the drop open; own checks pass
hold1,9af6548,rs_ring,final database,0.1,0,1.3,0,0,11085,,route5 layout counted: 2047 hold buffers (568 at the register files and 1053 at the slot pipes); 21588 placed cells
hold1,9af6548,azov_rs,sign-off timing,14.1,0,7.1,0,0,84886,,be9 layout: 3771 hold buffers (1554 at the register files and 1442 at the fill-bus inputs); 61709 placed cells; flat setup +3.4
hold2,2491b1e,azov_rs,sign-off timing,12.9,0,7.4,0,0,84886,,register file pins on their gates through the tree build: 2568 hold buffers (211 at the files); 60870 placed cells and 147222 in the stop; flat setup -0.3 at scan_out[62]
ir1,0eeacfb,azov_rs,sign-off,7.4,0,5.3,0,0,84886,,drop 1.75% VDD at a register file and 1.68% VSS at the south-west corner; partitions 9.3 and 10.1 mV; ir slack and routing alone; 4 threads
ir2,0eeacfb,azov_rs,sign-off,-1.1,-1.1,6.0,0,0,84886,,uncommitted variant with band columns over four register files; drop 1.33% VDD and 1.65% VSS; setup misses on scan_in[67] in func mode; 4 threads
eco1,dc0ccc9,azov_rs_eco,ECO sign-off,18.3,0,6.1,0,0,84886,,SIGNOFF FAIL: frozen (3 clock gates made SLVT; mended) and the base's drop; 177 added 18 removed 5 moved; setup +10.9 ps by the router after the mend
grid1,8acd94b,azov_rs,routed ECO,,,,0,577,84886,,ir1 grid with hold2 clocking and 15 ps SLVT margin; 577 violations after detailed route (M7 shorts and V6 spacing in the band); routed ECO stopped at extraction on 12 shorts
grid2,8acd94b,azov_rs,placement,,,,,,84886,,grid1 with sparse V6 cuts everywhere; the placement step's trial global route failed with congestion over u_ring2 near (189.2 70.7) um
top2,5dee819,azov_rs,sign-off,11.0,0,7.6,0,0,84886,,wide V6 arrays only over the partitions; 28 checks pass; drop 1.86% VDD at a register file and 1.77% VSS at a corner port buffer; failed only on the stale pending row of the drop (removed); 15 figures recorded
rel1,99f3c67,rs_ring,make release,0.1,0,1.3,0,0,11085,,release bars: fails its pending outline goal only
rel1,99f3c67,azov_rs,make release,11.0,0,7.6,0,0,84886,,release bars: fails levels only; base flat timing -0.8 ps
rel1,99f3c67,azov_rs_eco,make release,-92.5,,,0,0,84886,,release bars: setup -92.5 ps into u_ring3 and 249 cells added; hold not recorded
eco2,fc5d672,azov_rs_eco,ECO sign-off,8.5,0,7.0,0,0,84886,,patch from two kept modules: 127 cells added 5 removed 72 gate inputs moved; 28 checks pass; failed electrical (SE slew 0.331 ns on chain 64's branch) and levels (partition report with release bars); 15 figures recorded
eco2b,ba7c8fb,azov_rs_eco,ECO electrical frozen slack,8.4,0,,0,0,84886,,three buffers for the new flops' scan enables; 144 of 200 instances changed; electrical frozen and slack pass (--only)
rel2,4649e6b,rs_ring,make release,0.1,0,1.3,0,0,11085,,release bars: fails its pending outline goal only
rel2,4649e6b,azov_rs,make release,11.0,0,7.6,0,0,84886,,release bars: fails levels only; every own check passes on both revisions; make release wrongly printed PASS (mended after)
rel2,4649e6b,azov_rs_eco,make release,8.4,0,7.0,0,0,84886,,release bars: fails levels only; 30 checks pass; 144 of 200 instances
rel3,7381210,rs_ring,make release (stopped),,,,,,11085,,new machine; failed gatesim (model bound on INJ_COUNT one cycle off; mended in 3d4cfd2) and its pending outline goal; lock N/A (no locked copy beside the clone)
rel3,7381210,azov_rs,make release (stopped),11.0,0,7.6,0,0,84886,,failed levels only with rel2 figures; the ECO revision was stopped during its sign-off
rel4,3d4cfd2,rs_ring,make release,0.1,0,1.3,0,0,11085,,release 1.0: fails its pending outline goal only; lock passes
rel4,3d4cfd2,azov_rs,make release,11.0,0,7.6,0,0,84886,,release 1.0: fails levels only; own checks traces equivalence and views pass on both revisions; 8632 s
rel4,3d4cfd2,azov_rs_eco,make release,8.4,0,7.0,0,0,84886,,release 1.0: fails levels only; 144 of 200 instances
rp1a,2f662e1,azov_rs,global route (stopped),-1.2,,,congestion,,,,trial: placement keeps no repair; 21192 repeaters at placement; repair at global route added 8524 buffers and global route failed on congestion (GRT-0232)
rp1b,2f662e1,azov_rs,global route,-52.2,-489,7.4,10 gcells,,,,trial: signal wire values of the long nets' layers alone; 29026 repeaters at global route (noise cures added 11066)
rp1c,2f662e1,azov_rs,routed,28.3,0,8.0,0,0,,3583,trial: noise cures off and the long nets' wire values; 6097 repeaters at global route; 35507 placed cells; sign-off electrical failed on the scan enable tree (0.463 ns)
rp1d,2f662e1,azov_rs,routed,52.9,0,3.4,0,0,,3708,trial: noise cures off alone; 7697 repeaters at global route; 37246 placed cells
rp1e,adc46e3,azov_rs,routed,43.8,0,7.4,0,0,,3569,noise cures off; long nets' wire values; scan enable tree repaired; 6101 repeaters; 35324 placed cells; sign-off slack electrical clocks pass (setup +38.3 hold +5.9)
int1-eco,d67c8fc,azov_rs,routed and ECO,43.8,0,7.4,0,0,,3569,rp1e's top with rel4's partition; ECO on it: 188 of 200 instances (173 added 12 removed 3 moved); ECO router setup +14.7 hold +7.4
rp2a,2f662e1,rs_ring,clock tree (trials),,,,,,,,register-file clock gates: the top's recipe 478 file hold buffers at the tree stage; SLVT gates 466; second-level nets spread registers 26 ps; rel4 flow 494
rp2b,2f662e1,rs_ring,routed,,,,0,0,,,SLVT clock gates: file hold buffers 568 to 535 but flops 1479 to 1630 (2165 in all) after a tree detour; dropped
rp2c,d7bb771,rs_ring,routed,5.5,0,2.3,0,0,,2818,minimum input delays 5 7 18 10 ps on flits selects pops reset; hold buffers 2047 to 1759; sign-off slack clocks electrical sdc pass; lane-change receive path +6.5 ps
int1,390eb9a,rs_ring,make signoff,0.1,0,1.3,0,0,11085,,rel4 partition with the rp1e top: SIGNOFF OPEN (goals)
int1,390eb9a,azov_rs,make signoff,38.3,0,5.9,0,0,84886,,rp1e top with the rel4 partition: FAIL ir (VSS 2.549% at the north strip corner) and record (figures moved; sign-off cell area 3335 um2); own checks and traces pass; last line names failed and open
int2,ec2fff2,rs_ring,routed and ECO,5.5,0,2.3,0,0,11085,2818,the rp2c partition
int2,ec2fff2,azov_rs,routed and ECO,45.1,0,1.9,0,0,84886,3617,new top on it: sign-off slack electrical clocks pass; partial drop run VSS 2.467% at the north-east strip corner; ECO 176 of 200
int3,cff5f9a,rs_ring,routed and ECO,5.5,0,2.3,0,0,11085,2818,the rp2c partition
int3,cff5f9a,azov_rs,routed and ECO,41.9,0,5.1,0,0,84886,3611,slacks by the router; strip corners capped at 35% density in global placement; 202 fill-bus registers in the north strip in place of 397; partial drop run VDD 1.815% VSS 1.601%; ECO 174 of 200
rel5,b9ea88d,rs_ring,make release,5.5,0,2.3,0,0,11085,2818,release 1.1: fails its pending outline goal only; 7573 s at 4 layout threads
rel5,b9ea88d,azov_rs,make release,38.2,0,11.1,0,0,84886,3611,release 1.1: fails levels and record (figures moved; record renewed after); lock own checks traces equivalence views pass
rel5,b9ea88d,azov_rs_eco,make release,11.0,0,10.9,0,0,84886,,release 1.1: fails electrical (one net 0.52 ns; mended in 4fe14b6) levels and record; 174 of 200
rel6,564156f,rs_ring,make release,5.5,0,2.3,0,0,11085,2818,release 1.1 with the ECO mend: fails its pending outline goal only; base layouts equal rel5; 6909 s at 4 layout threads
rel6,564156f,azov_rs,make release,38.2,0,11.1,0,0,84886,3611,fails levels only; record passes; lock own checks traces equivalence views pass
rel6,564156f,azov_rs_eco,make release,11.0,0,10.9,0,0,84886,,fails levels only; record and electrical pass; 176 of 200
xt1,564156f,rs_ring,crosstalk bound,-27.3,,-4.3,,,,,bounded slack of the 200 worst paths on rel6's partition: coupling x2 for setup at slow and x0 for hold at fast; 21 setup and 6 hold paths below zero; nominal +5.4 and +2.3
xt1,564156f,azov_rs,crosstalk bound,-26.1,,3.2,,,,,bounded slack of the 200 worst paths on rel6's top; south fill bus 124 to 140 ps slower; 10 setup paths below zero
xt1,564156f,azov_rs_eco,crosstalk bound,-112.0,,2.7,,,,,bounded slack of the 200 worst paths on rel6's ECO top; lane-change data buses up to 169 ps slower; 164 setup paths below zero
xt1a,564156f,rs_ring,crosstalk bound,-28.5,,-4.2,,,,,78 partition nets at twice the spacing; cured nets' coupling share 62-66% to 40-51%; misses moved to other nets (69 setup 20 hold paths below zero); not kept
xt1b,564156f,rs_ring,crosstalk bound,-30.3,,-4.5,,,,,175 partition nets at twice the spacing; 48 setup 4 hold paths below zero; not kept
xt1c,564156f,azov_rs,routed ECO,,,,0,135424,,,1815 top nets (south fill bus and 190 path ends) at twice the spacing; detailed route left 122 violations and the routed ECO diverged; stopped; not kept
xt1d,564156f,azov_rs,crosstalk bound,-79.8,,3.2,,,,,bounded slack of the top's 1000 worst paths; tile port inputs 210 ps slower; 24 setup paths below zero
xt2a,afacfad,azov_rs,crosstalk bound,-70.0,,0.4,,,,,noise cures on the nets of 53 path ends from xt1d (286 nets; 332 buffers in 216); 1000 worst paths; 25 setup paths below zero; not kept
xt2b,afacfad,azov_rs,crosstalk bound,-35.1,,0.3,,0,,,noise cures on the nets of 131 path ends from xt1d and xt2a (565 nets; 614 buffers in 387); 1000 worst paths; 12 setup paths below zero (200 worst -13.3 in 6); router +41.4 setup +5.2 hold; 639 cells more than rel6; kept; the router's design area 49976 um2 (rel6 49919)
xt2c,afacfad,azov_rs,crosstalk bound,-99.6,,4.4,,,,,noise cures on 162 path ends (664 nets); misses moved to the register file's reads; not kept
xt2d,afacfad,azov_rs,crosstalk bound,-133.6,,4.8,,,,,noise cures on 183 path ends (748 nets); register file reads worse; not kept
xt2b,afacfad,azov_rs_eco,crosstalk bound,-117.9,,7.9,,0,,,ECO revision laid out on the xt2b top; 200 worst paths; 144 setup paths below zero (its own steering paths into lc_req_in and lc_data_in); 176 of 200 instances; router +10.5 setup +7.3 hold
xt2p,23b79e3,rs_ring,crosstalk bound,-37.4,,-4.9,,,,,port_hold_margin 13 ps (above the hold bound's 12.4 ps change) in a build of its own; 1048 cells more; port paths still at 2 to 4 ps nominal hold; 46 setup and 14 hold paths below zero; not kept
tp1,67b4788,azov_rs,bench workload,,,,,,,,payload figure counted once per ring input flit: 256.000 GB/s (rel6's sum 265.9); ring outputs 233.888 tile 32.000; 14618 of 16000 output slots (91.4%); one slot lost or stalled gives 255.984; freed 2170 slots: 172 by lane change 788 by injection 1210 empty (1036 with the head facing the other way); trace unchanged
tm1,515a7e0,azov_rs,views and models,38.2,0,11.1,0,0,84886,,models under one rule: every timing arc derated 5% and no uncertainty; top exempts the partition views (depth_derates); old models cost the top nothing (within 0.2 ps on offers ejection status ring); layouts equal rel6; models within 2 ps of flat timing at slow and fast in both revisions; trial rebuilds tm1a (derated tree paths: partition window 47.2 ps of 40) tm1b (ECO 333) tm1c dropped
se1,e6473b8,rs_ring,sign-off subset,5.5,0,2.3,0,,11085,,scan_en free in shift mode and in the partition's views; layout bit-identical to rel6; sdc constrained exceptions slack electrical clocks pass
se1,e6473b8,azov_rs,routed and sign-off subset,44.1,0,5.3,0,,84886,,top rebuilt on the new partition views (34913 placed cells); sign-off sdc constrained exceptions slack electrical clocks crossings pass after a shift-mode reset crossing entry; flat setup +44.1 hold +3.3; enable settle 1026 ps
se1,e6473b8,azov_rs_eco,sign-off subset,35.4,0,5.3,0,,84886,,ECO on the se1 top: 154 of 200; traces and equivalence pass
eco3,1bee1c1,azov_rs_eco,ECO layout and sign-off subset,15.2,0,11.1,0,0,84886,,on rel6's top: new registers on leaves that clock flops alone; fabric skew 24.5 ps slow 33.6 fast (rel6 64.7 53.2); 158 added 10 removed 1 moved 4 resized (172 of 200; sign-off sum 173); flat setup +15.5 and lane change +47.1 (refusal 114.6 ps on the take path against 30 reserved)
xt3,1ab6de9,azov_rs,crosstalk bound,-100.0,,-7.4,,,,,merged top with the xt2b noise cure list: 200 worst paths; 7 setup and 27 hold paths below zero; cure taken out (7aaacb6)
xt3n,e6473b8,azov_rs,crosstalk bound,-76.2,,-5.4,,,,,the same top without the list (se1's top and the release's): 4 setup and 24 hold paths below zero
xt4,0f3834c,rs_ring,crosstalk bound,-27.3,,-4.3,,,,,release layouts (partition equal to rel6's): 21 setup and 6 hold paths below zero; probe passes
xt4,0f3834c,azov_rs,crosstalk bound,-76.2,,-5.4,,,,,release layouts: fill_s_data outputs and the north fill stage's inputs; 4 setup and 24 hold paths below zero
xt4,0f3834c,azov_rs_eco,crosstalk bound,-134.3,,-5.4,,,,,release layouts: steering paths into u_ring0 lc_req_in and lane-change data; 173 setup and 26 hold paths below zero
rec7,6f8ea0b,rs_ring,sign-off subset with --record,5.5,0,2.3,,,11085,,bench sdc constrained exceptions slack placement pass; 13 figures recorded
rec7,6f8ea0b,azov_rs,sign-off subset with --record,44.1,0,5.3,,,84886,,bench sdc constrained exceptions slack crossings placement routing power electrical clocks pass; 16 figures recorded (power kept at the whole stop's 215.809 since a --only run counts only the top's own 59.3 mW)
rec7,6f8ea0b,azov_rs_eco,sign-off subset with --record,19.3,0,5.3,,,84886,,the same with frozen and goals; 163 of 200 by the project's count (165 by the sign-off sum); 17 figures recorded
tm2,0f3834c,azov_rs,views and models,,,,,,84886,,the base views of the release layouts (DEF equal to rel7's): every port group of both levels' slow and fast models within 2 ps of flat timing (largest 1.9 ps, the partition's cfg_ setup at slow); probe on the old rule fails 12 of 26
rel7,0f3834c,rs_ring,make release,5.5,0,2.3,0,0,11085,2818,release 1.2: fails its pending outline goal only; lock and record pass; layout equal to rel6's; drop 0.35% VDD 0.48% VSS; 6411 s at 4 layout threads
rel7,0f3834c,azov_rs,make release,44.1,0,5.3,0,0,84886,,release 1.2: fails levels only; record passes; top rebuilt on the views with the scan enable's arcs (34913 placed cells); flat +44.1/+3.3 and lane change +115.6; skew 40.0 ps; drop 1.82% VDD 1.62% VSS; 215.6 mW; own checks traces equivalence views pass
rel7,0f3834c,azov_rs_eco,make release,19.3,0,5.3,0,0,84886,,release 1.2: fails levels only; record and goals pass; 163 of 200 (sign-off sum 165); flat +14.7/+5.0; skew 38.1 ps; 215.7 mW; own checks traces equivalence eco runs views pass
td1,0901c65,azov_rs,bench and first layout of the mend,,,,,,,,tile_drop fails on the RTL of release 1.2 (2 flits of each channel lost in a 30-cycle drop; 9 flits into a depth-8 tile after a 2-cycle drop) and passes on the mend; +test=links fails on the old RTL under the new model; the mend's first form with a hold register needed 17 scan chains (16 inputs) and was replaced
eco4,1322fd0,azov_rs_eco,ECO layout,10.2,0,8.7,,0,84886,,on the new base top; stopped twice (chain clock taken from a net name; a metal ring on scan_enable_branch_0_93); 156 added 10 removed 1 moved 3 resized (169 of 200)
rec8,851190f,rs_ring,sign-off with --record,4.7,0,2.3,,0,11085,,every check but the pending outline goal (SIGNOFF OPEN); register files' checks at 1.10 both ways; 16 figures recorded
rec8,851190f,azov_rs,sign-off with --record,48.9,0,2.3,,0,84886,,every check but levels (the partition is OPEN); 17 figures recorded; power 215.5 mW for the whole stop
xt5,851190f,rs_ring,crosstalk bound,-26.5,,-3.0,,,,,new layouts: 35 setup and 6 hold paths below zero
xt5,851190f,azov_rs,crosstalk bound,-2.2,,-0.2,,,,,new layouts: one setup path (u_ring2/scan_in[13]) and one hold path (u_reg_port.reg_rdata[20] SI) below zero
xt5,851190f,azov_rs_eco,crosstalk bound,-73.7,,3.6,,,,,new layouts: 51 setup paths below zero (steering into u_ring0 lc_req_in); hold passes
rec8,851190f,azov_rs_eco,sign-off with --record,17.6,0,9.3,,0,84886,,every check but levels (the partition is OPEN) with frozen and goals; 169 of 200 by the project's count (170 by the sign-off sum); 18 figures recorded
tm3,851190f,rs_ring,views and models,,,,,,11085,,the base views of the sg1 layouts: slow and fast models against flat timing of the routed netlist and parasitics of the same folder; 26 figures each within 2 ps (largest 1.5 ps the cfg_ setup at slow; 50 of 52 within 0.5 ps); probe on the old rule's nominal slow model fails 12 of 26 by up to 20.9 ps
tm3,851190f,azov_rs,views and models,,,,,,84886,,the base views of the sg1 layouts: slow and fast models against flat timing with the four partitions linked in; 34 figures each within 2 ps and 4 bounded setup figures listed (largest 1.6 ps the scan_ late output at slow; 61 of 68 within 0.5 ps); worst ring input setup 113.5 ps at slow; the ECO revision's views were not compared
sg1,0918f37,rs_ring,make signoff,4.7,0,2.3,0,0,11085,2816,clean make signoff: SIGNOFF OPEN with the pending outline goal only; lock and record pass; register files' checks at 1.10 both ways; drop 0.35% VDD 0.36% VSS; 7483 s at 4 layout threads
sg1,0918f37,azov_rs,make signoff,48.9,0,2.3,0,0,84886,3546,SIGNOFF OPEN with levels only; record passes; mended tile merge (35013 placed cells); flat +46.5/+2.3 and between partitions +69.8; skew 28.9 ps; scan enable settle 1291 ps; drop 1.82% VDD 1.62% VSS; 215.5 mW; own checks traces equivalence views pass; the recipe also printed a wrong PASS line after OPEN
sg1,0918f37,azov_rs_eco,make signoff,17.6,0,9.3,0,0,84886,,SIGNOFF OPEN with levels only; record frozen and goals pass; 169 of 200 (sign-off sum 170); flat +16.4/+7.7; skew 29.2 ps; 215.5 mW; own checks traces equivalence eco runs views pass
td2,206cf75,azov_rs,bench and property proof,,,,,,,,tile_drop cases with the tile's credits two cycles apart after the drop fail before the mend (63 of 64 credits at idle after the long drop; the model's merge-idle fault after the short one) and all four cases pass after it; merge_credit proved without a bound in 67 s and its probes fail; sign-off survivors 101 and 110 of the merge fail the tile-drop cases
eco5,e57024e,azov_rs_eco,ECO layout,12.2,0,8.0,,0,84886,,on the top with the merge's second mend; first try patched 242 cells and changed 489 of 200 after repair; with ambiguous leaves tried both ways the patch adds 146 cells; 163 added 15 removed 3 moved 6 resized (184 of 200)
rec9,206cf75,azov_rs,sign-off with --record,42.9,0,3.9,,0,84886,,every check but levels (the partition's report predated the RTL change); 17 figures recorded; power 215.8 mW for the whole stop
rec9,206cf75,rs_ring,sign-off,4.7,0,2.3,,0,11085,,judged again after the RTL change on the same partition layout: SIGNOFF OPEN with the pending outline goal only; record passes with rec8's figures
rec9,206cf75,azov_rs_eco,sign-off with --record,16.0,0,5.2,,0,84886,,levels failed (the partition's folder was being rewritten) and coverage stopped (its compiler killed for memory beside the partition's run); 18 figures recorded; power_mw recorded again with --only power since the first run read no partition power (59.9 mW)
xt6,206cf75,azov_rs,crosstalk bound,-114.6,,2.9,,,,,new top: 33 setup paths below zero (scan_in[58] into the data merge chain; tile_rx_ready into the merges' tile_valid; ejection valid into the merge register); hold passes
xt6,206cf75,azov_rs_eco,crosstalk bound,-114.8,,2.8,,,,,new ECO revision: 113 setup paths below zero (the base's and the steering paths into lc_data_in and lc_req_in); hold passes
tm4,206cf75,rs_ring,views and models,,,,,,11085,,the base views of the new layouts: slow and fast models against flat timing; 26 figures each within 1.5 ps; probe on the old rule's nominal slow model fails 12 of 26
tm4,206cf75,azov_rs,views and models,,,,,,84886,,the base views of the new layouts: slow and fast models against flat timing with the four partitions linked in; 34 figures each within 1.4 ps and 4 bounded setup figures listed; 113 of 120 within 0.5 ps over both levels; worst ring input setup 103.1 ps at slow; the ECO revision's views were not compared
sg2,f00c962,rs_ring,make signoff,4.7,0,2.3,0,0,11085,2816,clean make signoff: SIGNOFF OPEN with the pending outline goal only; lock and record pass; partition layout as in sg1 (same DEF); 8770 s at 8 layout threads
sg2,f00c962,azov_rs,make signoff,42.9,0,3.9,0,0,84886,,SIGNOFF OPEN with levels only; record passes; merge's second mend (35986 placed cells); flat +42.0/+3.4 with per-corner port budgets and between partitions +73.6; skew 33.9 ps; scan enable settle 1179 ps; drop 1.82% VDD 1.65% VSS; 215.8 mW; own checks traces equivalence views pass
sg2,f00c962,azov_rs_eco,make signoff,16.0,0,5.2,0,0,84886,,SIGNOFF OPEN with levels only; record frozen and goals pass; 184 of 200 (sign-off sum 187); flat +15.0/+3.5; skew 33.9 ps; 215.8 mW; own checks traces equivalence eco runs views pass
