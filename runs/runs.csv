run,level,rtl,stage reached,setup WNS ps (slow),setup TNS ps (slow),hold WNS ps (fast),route overflow,DRC,cells at that stage,cell area um2,placed utilization %,SLVT %,wall time min,record
stand-in,topaz_slice,scratch stand-in with the real ports,detailed placement,not kept,not kept,not kept,not run,not run,about 9300,not kept,28.6,not kept,4.2,flow_bringup.rst
fuse8,topaz_slice,first landing with FUSE_ENTRIES=8,synthesis,,,,,,28368,5053,,17.7,0.8,fuse_entries.rst
fuse12,topaz_slice,first landing with FUSE_ENTRIES=12,synthesis,,,,,,30952,5412,,17.4,1.0,fuse_entries.rst
fuse16,topaz_slice,first landing with FUSE_ENTRIES=16,synthesis,,,,,,33731,5782,,18.5,1.2,fuse_entries.rst
fuse20,topaz_slice,first landing with FUSE_ENTRIES=20,synthesis,,,,,,36578,6200,,19.9,1.2,fuse_entries.rst
slice-A,topaz_slice,first landing (FUSE_ENTRIES=16),detailed placement,-29.0,-494,-9.8,0 (trial),not run,34948,5560,53.7,11.9,11.3,slice_first_place.rst
slice-B,topaz_slice,later back end (FUSE_ENTRIES=16),detailed placement,-14.0,-40,not measured,not measured,not run,not measured,not measured,53.5,not measured,8.6,slice_first_place.rst
slice-C,topaz_slice,FUSE_ENTRIES=8,detailed placement,-18.0,-92,-9.5,0 (trial),not run,29804,4826,53.4,11.0,7.6,slice_first_place.rst
dist-1,topaz_dist,first landing,detailed placement,-14.0,-14,-10.0,30731 (trial),not run,16287,2692,48.3,5.8,8.5,dist_first_place.rst
dist-2,topaz_dist,first landing,detailed placement (trial: SRAM pairs at both ends),46.5,0,-12.6,0 (trial),not run,15571,2624,47.6,6.0,4.0 from pin placement,dist_split_sram.rst
dist-3,topaz_dist,first landing,detailed placement (SRAMs at both ends facing the crossbar),55.5,0,-12.7,5 (trial),not run,15698,2637,47.8,6.0,4.0 from macro placement,dist_split_sram.rst
slice-D,topaz_slice,front-end update (FUSE_ENTRIES=8),detailed placement,35.4,0,-9.8,0 (trial),not run,29573,4796,53.2,10.1,about 6,slice_first_place.rst
slice-tree,topaz_slice,front-end update (FUSE_ENTRIES=8),clock tree (failed in hold repair: RSZ-0060),3.6 after repair,not kept,-41.7 (6245 endpoints),not run,not run,29056 synthesized,not kept,not kept,15.8 (synthesis),8.5,slice_cts_trial.rst
ci-slice,topaz_slice,commit cbecc2a (FUSE_ENTRIES=8) with the revision B spare mix,detailed placement,14.3,0,not measured,not run,not run,29064 instances,4742 (synthesized),54.0,not measured,about 9 (make ci),ci_first_run.rst
ci-dist,topaz_dist,commit cbecc2a,detailed placement,55.5,0,not measured,not run,not run,15224 instances,2509 (synthesized),47.8,not measured,about 9 (make ci),ci_first_run.rst
top-6,topaz_auc,partition abstracts of slice-D and dist-3,detailed placement,-0.9,-1.4,-9 (no tree),0 (trial),not run,10211,1305,5.4 of free core,2.1,5.9,top_first_place.rst
route-1,topaz_slice,front-end update (FUSE_ENTRIES=8),clock tree (failed in hold repair: RSZ-0060 at 6552 hold buffers),-92.5 before repair,not kept,-57.5 before repair (2341 endpoints),not run,not run,not kept,not kept,not measured,not measured,2.2,slice_route.rst
route-2,topaz_slice,front-end update (FUSE_ENTRIES=8),global route (failed: GRT-0116 in the bank interface strip),-5.3 at the tree,-8.7 at the tree,8.4 at the tree,175,not run,not kept,not kept,not measured,not measured,5.7,slice_route.rst
route-3,topaz_slice,front-end update (FUSE_ENTRIES=8),detailed route (failed: DRT-0255 at the upper SRAMs' pins),0.4,0,-0.3 (1 endpoint),0,not run,32624,5438,not measured,not measured,17,slice_route.rst
ci2-slice,topaz_slice,commit 18aba72 (two-stage fuse pipeline),detailed placement,25.0,0,not measured,not run,not run,29533 instances (29772 synthesized),5228 (synthesized),54.1,not measured,about 12 (make ci),ci_first_run.rst
ci2-dist,topaz_dist,commit 18aba72,detailed placement,55.5,0,not measured,not run,not run,15224 instances,2509 (synthesized),47.8,not measured,about 12 (make ci),ci_first_run.rst
route-4,topaz_slice,front-end update (FUSE_ENTRIES=8),detailed route (stopped at the time limit in iteration 2 with 1732 violations),-6.6 at global route,-36 at global route,-9.9 at global route (113 endpoints),0,not run,34035,5611,54.5,not measured,65 (46 in detailed route),slice_route.rst
slice-final-1,topaz_slice,commit a4f5039 (flow of b8764cb),GDS and whole sign-off (FAIL: unread rb_wdata[31:8] and unbuffered scan_out; every other check passed),+3.9 at sign-off,0,+6.6 at sign-off,0,0,34460 placed,5678,60.3 routed,not measured,about 95 (71 in detailed route),first_full_pass.rst
dist-final-1,topaz_dist,commit a4f5039 (flow of 998cc12 without the 30 um clustering),GDS and whole sign-off (FAIL: unread rb_wdata; unbuffered scan_out; clock-pin slew 125 ps; 4 scan hops over 320 ps; SRAM hold -0.7 ps),+20.3 at sign-off,0,-0.7 at sign-off (1 endpoint),0,0,18238 placed,3030,51.9 routed,not measured,about 60 on 4 threads,first_full_pass.rst
slice-final-2,topaz_slice,commit 83a7ab6 (scan_out buffers; spare regions over every cell),GDS and whole sign-off: SIGNOFF PASS,+6.8 at sign-off,0,+3.9 at sign-off,0,0,34894 placed,5718,60.7 routed,7.1,99 on 8 threads (82 in detailed route),first_full_pass.rst
dist-final-2,topaz_dist,commit 16d6fc1 (clock sinks within 30 um; slew margin 15%),GDS and whole sign-off (FAIL: setup -4.1 ps on 2 scan_in endpoints; clock-pin slew 147.6 ps at TT),-4.1 at sign-off,-7.7,+0.1 at sign-off,0,0,18077 placed,2977,51.4 routed,5.2,50 on 6 threads (35 in detailed route),first_full_pass.rst
top-trial-1,topaz_auc,commit 9e71051 (views of slice-final-1 and dist-final-1; signed off on slice-final-2 and dist-final-2),GDS and whole sign-off (FAIL: slack; electrical; clocks; ir; routing; lvs; drc; macros; levels),-356.5 at sign-off,not recorded,-41.5 at sign-off,0 after 25 extra passes,55 router markers,placement and tree of the trial,not recorded,not measured,not measured,about 190 over several restarts,first_full_pass.rst
dist-final-3,topaz_dist,commit 4181008 (leaves split at 20 um; scan ports 350 ps in func),GDS and whole sign-off (FAIL: hold -14.4 ps on 13 shift hops; 9 leaf buffer inputs up to 364 ps; 4 port registers 97 ps late),met at sign-off,0,-14.4 at sign-off,0,0,not recorded,not recorded,not recorded,not recorded,34 on 6 threads,closure_pass.rst
dist-final-4,topaz_dist,commit 92b0183 (nets above split leaves split too; from the placement of dist-final-3),GDS and whole sign-off: SIGNOFF PASS (own spare check failed on 1 flop),+5.4 at sign-off,0,+7.0 at sign-off,0,0,18557 placed,not recorded,52.8 routed,not recorded,about 35 on 6 threads from the tree,closure_pass.rst
dist-final-5,topaz_dist,commit 028c693 (spare flops follow a functional register),GDS and whole sign-off (FAIL: output sl_data[319] -5.6 ps),-5.6 at sign-off (1 endpoint),-5.6,not recorded,0,0,18170 placed,not recorded,not recorded,5.6,about 35 on 6 threads from the tree,closure_pass.rst
dist-final-6,topaz_dist,commit a1a6e52 (setup margin 10 ps) and the SLVT swap ECO of three cells (ECO stage of 1bd3808),GDS and whole sign-off: SIGNOFF PASS,+21.0 at sign-off,0,+1.2 at sign-off,0,0,18170 placed,not recorded,52.5 routed,5.6,about 35 on 6 threads from the tree,closure_pass.rst
top-final-4,topaz_auc,commit 704d83e (clock balance; pass-through pins spread evenly),global route stopped (GRT-0080: scan_out[1] on a pt_in track),,,,,,,,,,about 25 on 8 threads,closure_pass.rst
top-final-5,topaz_auc,commit d12f7cd (M6 over the slices at 2.16 um; M7 at 7.2 um; flow exceptions between clk and clk_reg),global route failed (M6 overflow 24031 after 30 extra passes),+64.4 after the tree,0,+9.6 after the tree,24031,not run,not recorded,not recorded,not recorded,not recorded,about 55 on 8 threads,closure_pass.rst
top-final-6,topaz_auc,commit a936f5f (M6 over the slices 0.16 um at 1.08 um),global route stopped at pass 15 (1377 cells over),,,,,,,,,,about 30 on 8 threads,closure_pass.rst
top-final-7,topaz_auc,commit edaa86f (VDD and VSS M6 straps interleaved),global route failed (M6 overflow 23120 after 30 and 30 extra passes),+36.9 after the tree,0,+10.1 after the tree,23120,not run,not recorded,not recorded,not recorded,not recorded,about 80 on 8 threads,closure_pass.rst
top-exp-9,topaz_auc,flow of commit 244b4b4 (top's M6 at 4.32 um over the slices too; run from a1a6e52 with that grid) and the views of dist-final-6,global route with no overflow after 20 extra passes; stopped in hold repair at global route (setup -169.5 ps after repair),+19.4 after the tree,0,+10.2 after the tree,0,not run,not recorded,not recorded,not recorded,not recorded,about 60 on 6 threads up to the stop,closure_pass.rst
top-final-8,topaz_auc,commit 8e8c933 (M6 global-routing adjustment 0.0; clock on M6 and M7; slices' scan_in out of func) and the views of slice-final-2 and dist-final-6,GDS and whole sign-off (FAIL: slack; clocks; electrical; levels open),-114.0 (sign-off),-1170.5 (sign-off; func),-89.8 (sign-off),0,0,13149,1721,72.1 (with partitions),1.76,47 on 8 threads,top_global_route.rst
top-final-9,topaz_auc,working tree after 8e8c933 (AXI handshake register; scan input buffers),stopped in hold repair at global route (-151.6 ps; 884 endpoints),+70.7 after the tree,0,-166.1 at global route,0,not run,not recorded,not recorded,not recorded,not recorded,about 35 on 8 threads up to the stop,top_global_route.rst
top-final-10,topaz_auc,working tree after a9f6193 (register tree's upper buffers under the distributor),stopped in placement (the slave's handshake fix followed),,,,,,,,,,about 6 on 8 threads,top_global_route.rst
top-final-11,topaz_auc,commit d658d76 with the RTL of 1ff8ee5 and the views of slice-final-2 and dist-final-6,GDS and whole sign-off (slack; electrical; clocks open),-51.3 (sign-off),-439.3 (sign-off; func),-99.0 (sign-off),0,0,13741,not recorded,72 (with partitions),2.84,61 on 8 threads,top_global_route.rst
revb-eco-2,topaz_slice,working tree with change 1 restructured (eco/revb patches),metal ECO with the 1219 changed nets left unrouted; whole sign-off FAIL (lvs; routing; parasitics; slack; mutants; record),+6.9 (not valid: 1219 nets without wires),not recorded,-4.6 (not valid),not run,0 (not valid),34894,5718,60.7,not recorded,about 45 routing and 25 sign-off on 4 threads,revb_eco.rst
top-final-12,topaz_auc,commit 3e0d0e8 (clock balance on global routes) from top-final-11's tree database with the RTL of 1ff8ee5 and the views of slice-final-2 and dist-final-6; the fast-corner session of the ECO of 13d62af in an earlier form,GDS; fast-corner hold ECO; whole sign-off (slack; electrical open),-0.5 (sign-off),-0.5 (sign-off; func),-2.2 (sign-off; SS),0,0,13443,1871,72 (with partitions),2.85,53 from the tree on 8 threads and 25 for the ECO on 6,top_clock_rebalance.rst
top-final-12r,topaz_auc,top-final-12 with the slow-corner session of 13d62af's ECO (eco_repair.tcl) after it,ECO routed; not signed off,-3.1 (flow timer; one corner),not recorded,+25.6 at SS and +9.5 at FF (flow timer),0,not run,not recorded,not recorded,72 (with partitions),not recorded,about 30 on 6 threads,top_clock_rebalance.rst
top-final-12d,topaz_auc,top-final-12r with buffers halfway along every input over 300 ps of extracted slew (trial script; not kept),ECO routed to 1 marker; not signed off,-123.9 (flow timer; one corner),not recorded,not recorded,0,1 router marker,not recorded,not recorded,72 (with partitions),not recorded,about 35 on 6 threads,top_clock_rebalance.rst
top-final-13,topaz_auc,commit b62f471 (partition views with derated input constraints and an 80 ps input slew limit; slew margin 25%; test_mode free) from top-final-11's I/O placement,first global route of the clock rebalance: stopped at 50 passes still clearing overflow (55 minutes); then with ten passes and overflow allowed: 577 overflows and GRT-0232 in the rebalance's incremental passes,+3.2 after the tree (flow timer),not recorded,+4.0 after the tree (flow timer),577 after ten passes,not run,not recorded,not recorded,72 (with partitions),not recorded,about 120 on 8 threads in all,top_partition_views.rst
top-final-13b,topaz_auc,as top-final-13 from top-final-11's global placement,tree; global-route probe of ten passes only,-11.9 after the tree (flow timer),not recorded,+7.2 after the tree (flow timer),682 after ten passes (probe),not run,not recorded,not recorded,72 (with partitions),not recorded,5 to the tree and 10 for the probe,top_partition_views.rst
revb-eco-3,topaz_slice,working tree: change 1 with kept order terms (eco/revb patches),metal ECO routing with V1 held inside M1 pins: stopped by DRT-1231 on 47 untouched pins,not valid (not routed),not recorded,not valid,not run,not run,not recorded,not recorded,60.7,not recorded,short; 4 threads,revb_eco.rst
revb-eco-4,topaz_slice,patch before the late-net fixes (estimate -212 ps at SS),metal ECO routing stopped after the first detailed pass (8231 markers),-212 (placement estimate),not recorded,not recorded,not run,8231 after pass 1,not recorded,not recorded,60.7,not recorded,about 30 on 4 threads,revb_eco.rst
revb-eco-5,topaz_slice,patch with clones and group buffers (estimate -205 ps at SS; 982 spare gates and 93 spare flops on 1343 changed nets),metal ECO routing: 8888 then 1771 markers; DRT-1231 in pass 3 on an untouched pin; no wires written,-205 (placement estimate),-647 (placement estimate),+27.6 (placement estimate),not run,1771 after pass 2,not recorded,not recorded,60.7,not recorded,about 65 on 4 threads,revb_eco.rst
revb-eco-6,topaz_slice,as revb-eco-5 with route.py reading the router log,metal ECO routing: same markers; DRT-1231 caught and the router restarted; stopped at the restart,-205 (placement estimate),-647 (placement estimate),+27.6 (placement estimate),not run,1771 after pass 2,not recorded,not recorded,60.7,not recorded,68 on 4 threads,revb_eco.rst
revb-eco-7,topaz_slice,as revb-eco-6 with the nets split on a pin rerouted (32 nets; eco/revb patches),metal ECO routing: 9004 then 1788 markers; pass 3 went past the DRT-1231 point; stopped for the clock rule change,-205 (placement estimate),-647 (placement estimate),+27.6 (placement estimate),not run,1788 after pass 2,not recorded,not recorded,60.7,not recorded,47 on 6 threads,revb_eco.rst
revb-eco-8,topaz_slice,as revb-eco-7 with the clock nets' non-default rules off for detailed routing (eco/revb patches),metal ECO routed to 0 router markers in 7 passes; layer XOR fails on M1 (1798 polygons); whole sign-off FAIL (slack; electrical; goals; record),-567.8,-5326,+4.1,not run,0,not recorded,5718,60.7,not recorded,19 routing and 24 sign-off on 6 and 4 threads,revb_eco.rst
top-final-14,topaz_auc,commit bd97293 (derated partition views without a slew limit; slew margin 25%; test_mode free) from top-final-11's global placement; timing ECO of 37eb76f (slew from extracted slews; hold at SS and FF),GDS; ECO; whole sign-off (slack; clocks; routing),-35.0 (sign-off),not recorded,+2.4 (sign-off; FF shift),0,2 router markers (M3 spacing),not recorded,not recorded,72 (with partitions),not recorded,83 to GDS on 8 threads (global route 52) and 115 for the ECO,top_partition_views.rst
top-final-14r,topaz_auc,top-final-14 with eco_reroute.tcl (f42e4cc) on a copy,ECO routed to 0 router markers; signoff --only routing (no marker; fails only on the stale pending row); not signed off whole,-35.0 (flow timer; 165 endpoints),not recorded,not recorded,0,0 (router),not recorded,not recorded,72 (with partitions),not recorded,about 50 on 4 threads,top_partition_views.rst
top-final-15a,topaz_auc,top-final-14's routed database before its ECO; views of 579efcd; register tree balance to the mean both ways (trial of eco_clock.tcl),one balance round routed (0 markers); ECO stopped,-72.2 (flow timer; pt_in into u_pt_stage1),-12321.6 (flow timer),not recorded,0,0 (router),not recorded,not recorded,72 (with partitions),not recorded,25 for the round on 8 threads,top_clock_eco.rst
top-final-15b,topaz_auc,top-final-14's routed database before its ECO; views of 579efcd; ECO of 5b44910 (two balance rounds; slew and hold at SS; hold at FF; hold-cell trim),GDS; ECO; whole sign-off (slack),-0.26 (sign-off),-0.4 (sign-off),-0.98 (sign-off; output hold in shift and capture at FF; +10.0 in func),0,0 (router and sign-off),15317 (top's own cells),2174.3,72.6 (with partitions),not recorded,about 190 for the ECO on 8 threads and 27 for sign-off on 10,top_clock_eco.rst
top-final-15c,topaz_auc,top-final-15b with the trim at a 5 ps setup margin and the shift-mode hold session (5 ps then 12 ps),GDS; ECO; whole sign-off (slack: output hold in test modes),+5.8 (sign-off),0,-1.44 (sign-off; output hold in shift and capture at FF; +9.0 in func),0,0 (router and sign-off),15332 (top's own cells),2174.3,72.6 (with partitions),not recorded,about 60 for the ECO on 8 threads and 25 for sign-off on 13,top_clock_eco.rst
top-final-15d,topaz_auc,top-final-15c with the shift-mode hold session at 12 ps and test_mode free (ECO_FREE_PORTS),GDS; ECO; whole sign-off (slack: output hold in test modes),+5.8 (sign-off),0,-1.50 (sign-off; output hold in shift and capture at FF; +9.0 in func),0,0 (router and sign-off),not recorded,not recorded,72.6 (with partitions),not recorded,22 for the ECO on 8 threads and about 25 for sign-off on 12,top_clock_eco.rst
top-final-15e,topaz_auc,top-final-15d with the shift-mode hold session of 6505145 (SDC read with test_mode and scan_en free),GDS; ECO; whole sign-off (SIGNOFF PASS; 29 checks),+5.8 (sign-off),0,+11.7 (sign-off; FF),0,0 (router and sign-off),15435 (top's own cells),2180.7,72.6 (with partitions),2.61,26 for the ECO on 8 threads and 42 for sign-off on 6,top_clock_eco.rst
revb-eco-9,topaz_slice,patch of revb-eco-5 on spares chosen by timing (place.py) with the global route at full track count (eco/revb patches),metal ECO routed to 0 router markers in 8 passes; layer XOR fails on M1 (1949 polygons); whole sign-off FAIL (slack; electrical; record),-49.0 (estimate on global routes +10.9),-110,+2.6,not run,0,not recorded,5718,60.7,not recorded,about 60 for the ECO and 30 for sign-off on 4 threads,revb_eco.rst
clean-1-slice,topaz_slice,commit b0a972a in a clean clone (make signoff),GDS and whole sign-off (SIGNOFF PASS; 27 checks; lock not applicable in the clone),+6.8 (sign-off),0,+3.9 (sign-off),0,0,29768 (synthesized),5718.3,52 (starting),7.14,124.5 on 8 threads to GDS and about 19 for sign-off on 6,clean_build.rst
clean-1-dist,topaz_dist,commit b0a972a in a clean clone (make signoff),GDS and whole sign-off (SIGNOFF PASS; 27 checks; lock not applicable in the clone),+21.0 (sign-off),0,+1.2 (sign-off),0,0,14183 (synthesized),3086.5,46 (starting),5.64,45.9 on 6 threads to GDS and about 13 for sign-off on 6,clean_build.rst
clean-1-top,topaz_auc,commit b0a972a in a clean clone (make signoff) with the views of clean-1-slice and clean-1-dist,first global route (clock rebalance) stopped by GRT-0116 after 50 passes,not recorded,not recorded,not recorded,21542 (21442 on M6),not run,not recorded,not recorded,72 (with partitions),not recorded,about 70 on 8 threads to the stop,clean_build.rst
revb-eco-10,topaz_slice,revb-eco-9 with copies read only from x2 combinational drivers; added load carried one cell on; slews charged from 240 ps; _02734_ split behind a spare buffer (place.py; eco/revb patches),metal ECO routed to 0 router markers in 8 passes; layer XOR fails on M1 (1974 polygons); whole sign-off FAIL (slack; record),-26.1 (estimate on global routes +11.0; place.py model -21.8),-60,+3.2,not run,0,not recorded,5718,60.7,not recorded,about 60 for the ECO and 30 for sign-off on 4 threads,revb_eco.rst
clean-1v,topaz_auc,clean-1 from its pin placement with top-final-14's partition views (VIEWS_DIR),global placement to the tree; ten-pass global route probe with congestion allowed,not recorded,not recorded,not recorded,22290 after ten passes (22061 on M6),not run,not recorded,not recorded,72 (with partitions),not recorded,about 35 on 8 threads,clean_build.rst
revb-eco-11,topaz_slice,revb-eco-10 with the patch inverter on the reset dropped for a read of revision A's inverted reset (net4239); added slew charged to the next stage and 1.6 times behind a flop QN (place.py; eco/revb patches),metal ECO routed to 0 router markers in 8 passes; whole sign-off FAIL (slack; record),-17.0 (estimate on global routes +10.7; place.py model -11.0),-19,+3.1,not run,0,not recorded,5718,60.7,not recorded,about 40 for the ECO and 27 for sign-off on 4 threads,revb_eco.rst
revb-eco-12,topaz_slice,revb-eco-11 patch with the spare wire refit on revb-eco-11 routed nets (0.198 fF and 34 ohm per um of tree; 38 ohm per pin) and one spare BUFx2 on a critical net (place.py; eco/revb patches),metal ECO routed to 0 router markers in 7 passes; whole sign-off FAIL (record only),+4.3 (estimate on global routes +10.6; place.py model -11.8),0,+1.6,not run,0,not recorded,5718,60.7,not recorded,55 for the ECO and 33 for sign-off on 4 threads,revb_eco.rst
clean-1-m5,topaz_auc,clean-1's tree database with the partitions' M5 obstruction cut to edge strips and a routing blockage on the rest (probe),ten-pass global route probe with congestion allowed,not recorded,not recorded,not recorded,0 after ten passes (M6 resources 1887219 against 1080039),not run,not recorded,not recorded,72 (with partitions),not recorded,about 5 on 8 threads,clean_build.rst
clean-2-top,topaz_auc,commit b776824 in the clean clone (make signoff; the partitions' steps of clean-1); sign-off configuration of 8842151,GDS and whole sign-off (SIGNOFF PASS; 28 checks; lock not applicable in the clone),+20.8 (sign-off),0,+11.5 (sign-off),0,0,12745 (placed),1631.7,72 (with partitions),3.11,about 170 on 8 threads to GDS (127 of them in the ECO stages) and 40 for sign-off on 6,clean_build.rst
revb-xor-1,topaz_slice,revb-eco-11's edit list; cells on changed nets routed as master copies with pins cut back to where a V1 enclosure fits inside; revision A's M1 enclosures put back (route.py; first_metal.py),metal ECO routed to 0 router markers in 9 passes; layer XOR fails on M1 (233 polygons from 2013); final.tcl rerun by hand after an extraction stop; not signed off,not run,not run,not run,not run,0 router markers,not recorded,5718,60.7,not recorded,about 45 for the ECO on 4 threads,revb_eco.rst
revb-xor-2,topaz_slice,revb-xor-1 with 1 nm side blockages on off-grid pin strips and a second routing round for nets left with new M1 (route.py; first_metal.py),metal ECO routed to 0 router markers in two rounds of 9 passes (second round run by hand); layer XOR fails on M1 (46 polygons); whole sign-off FAIL (slack; LVS 39 shorts; routing rules 176),-28.3,-36,+3.6,not run,176 routing rule violations at sign-off,not recorded,5718,60.7,not recorded,about 110 for the ECO and 30 for sign-off on 4 threads,revb_eco.rst
revb-top-clean2,topaz_auc,clean-2's database with revb-eco-12's slice views and GDS (make revb-topaz_auc),GDS merge and whole sign-off (SIGNOFF PASS; 30 checks; a first run failed levels alone on an older slice report),+20.8 (sign-off),0,+9.2 (sign-off),not run (frozen),0,12745 (placed),1631.7,72 (with partitions),3.11,16 s for the merge and about 41 for sign-off on 8 threads,revb_top.rst
revb-held-1,topaz_slice,revb-eco-12's edit list; every other net held as special wiring; cells on changed nets routed as pin copies (route_held.py),crashed at the router's write-back of access points after 20 passes (170 markers left); no result,not run,not run,not run,not run,170 router markers,not recorded,5718,60.7,not recorded,about 50 for the route on 4 threads,revb_eco.rst
revb-held-2,topaz_slice,revb-held-1 with 82 held nets released (those of its markers after pass 9) and stored access points dropped (route_held.py; splice_held.py),metal ECO routed with 65 router markers left after 20 passes; layer XOR PASS at slice and top; whole sign-off FAIL (lvs 12 shorts; routing 660 corner-spacing violations against held nets; slew 26 pins; slack),-43.1,-104,+3.0,not run,65 router markers; 660 corner-spacing violations at sign-off,not recorded,5718,60.7,not recorded,about 55 for the route and 35 for sign-off on 4 threads,revb_eco.rst
revb-held-3,topaz_slice,revb-held-2's result with its 46 marker nets routed again (route_held.py),stopped after the first pass (DRT-0206 open on two released nets); no result,not run,not run,not run,not run,152 router markers after pass 1,not recorded,5718,60.7,not recorded,about 10 on 4 threads,revb_eco.rst
revb-copies-1,topaz_slice,revb-eco-12's edit list; every cell routed as a pin copy with revision A's via places past a pin kept; nothing held (route_copies.py),metal ECO routed to 0 router markers in 9 passes; layer XOR fails on M1 (7 polygons); whole sign-off FAIL (6 opens; slew 13 pins; slack),-0.9,-0.9,+1.8,not run,0 router markers; 6 opens at sign-off,not recorded,5718,60.7,not recorded,about 45 for the route and 30 for sign-off on 4 threads,revb_eco.rst
revb-copies-2,topaz_slice,revb-copies-1 with real pins widened by revision A's enclosures past a pin and the router's via-in-pin rule on M1 (not kept),metal ECO routed to 0 router markers; 506 new M1 enclosures past a pin; not signed off,not run,not run,not run,not run,0 router markers,not recorded,5718,60.7,not recorded,about 40 for the route on 4 threads,revb_eco.rst
rel-s14,all levels,commit 52aaa4d in a fresh clone; one uninterrupted make signoff (revision A only at that commit),GDS and whole sign-off at every level (SIGNOFF PASS: slice 27; distributor 27; top 28 checks; lock not applicable in the clone) and the own checks; figures equal clean-1 and clean-2,+20.8 (top sign-off),0,+11.5 (top sign-off),0,0,12745 (top placed),1631.7 (top),72 (with partitions),3.11 (top),329 in all on a shared machine (partitions 140 and 60 to GDS; top 150 to GDS with 97 in the ECO stages; top sign-off 30 beside the own checks 11),clean_build.rst
revb-copies-3,topaz_slice,revb-eco-12's edit list; pin copies keep every revision A via place that their inner places miss; side blockages cut around kept places (route_copies.py),metal ECO routed with 6 router markers left after 20 passes; 0 new M1 enclosures past a pin; not signed off,not run,not run,not run,not run,6 router markers,not recorded,5718,60.7,not recorded,41 for the route on 4 threads,revb_eco.rst
revb-copies-4,topaz_slice,revb-copies-3 with net3382's long runs lifted from M2 and M3 to M4 and M5 (route_copies.py; REVB_LIFTED_NETS),metal ECO routed with 2 router markers left (both against pin-copy blockages); layer XOR PASS at slice and top; whole sign-off PASS (30 checks; recorded run 29 with record not applicable),+2.0 (sign-off),0,+1.5 (sign-off),not run,2 router markers against copy blockages; sign-off DRC and routing pass,not recorded,5718,60.7,not recorded,32 for the route and about 21 for sign-off on 4 threads,revb_eco.rst
rel-s15,all levels and both revisions,commit aac3d2d in a fresh clone; one uninterrupted make signoff with the revision B steps,GDS and whole sign-off of revision A at every level (SIGNOFF PASS: slice 27; distributor 27; top 28) and of revision B (slice 28; top 29; lock and record not applicable in the clone); layer XOR PASS at slice and top; own checks and flat timing pass; figures equal slice-final-2; dist-final-6; clean-2; revb-copies-4,+20.8 (top sign-off; revision B top +20.8),0,+11.5 (top sign-off; revision B top +8.8),0,0,12745 (top placed),1631.7 (top),72 (with partitions),3.11 (top),269 in all on a shared machine (partitions 90 and 41 to GDS; top 114 to GDS; revision B slice ECO 49 and its sign-off 21),clean_build.rst
release-1.0,all levels and both revisions,rel-s15 clone of aac3d2d moved to 177dce6 (documents only since),signoff run --release on the five configurations (SIGNOFF PASS with the release bars: slice 29; distributor 29; top 30; revision B slice 30; revision B top 31 checks; lock and record judged),+20.8 (top; revision B slice +2.0),0,+11.5 (top; revision B top +8.8),not run,0 (sign-off DRC at every level),not recorded,not recorded,not recorded,not recorded,56 for the longest of five side by side on 3 threads each,clean_build.rst
fuse-mend-place,topaz_slice,0899252~1 (first form of the fuse-buffer mend) in a scratch clone,detailed placement,-34.8,-769.75,not run,not run,not run,30315 (synthesized),5295.5 (synthesized),52.54,not kept,about 20,fuse_mend.rst
fuse-mend-place-2,topaz_slice,0899252 (room and bank choice selected late) in a scratch clone,detailed placement,0,0,not run,not run,not run,29916 (synthesized),5245.1 (synthesized),52.09,not kept,about 12,fuse_mend.rst
rel-s18,all levels,fresh clone of 0899252 then 7a87f61 (bench); make signoff with --record,distributor SIGNOFF PASS (28 checks); slice GDS and SIGNOFF FAIL (slack; electrical); revision B ECO stopped in patch.py for both options; top flow not finished,-13.0 (slice sign-off; distributor +21.0),-65.2 (slice),+7.2 (slice; distributor +1.2),0,0 (slice sign-off DRC),29912 (slice synthesized),5687.5 (slice),52.09 (slice start),not kept,slice flow about 75; distributor about 20,fuse_mend.rst
rel-s19,all levels,fresh clone of a61797e; slice SLVT swap of ce96482 on the routed database; 64a4809 and 109598e for the metal-only options,"SIGNOFF PASS: distributor 28, slice 28 (after the swap; 26 and setup -2.7 ps before), top 29, revb_carry slice 29; make flat-timing fails hold in shift and capture (-5.1 ps); revb_carry top not run; revb not routed (estimate -34.95 ps)","+0.9 (slice; top +30.5; revb_carry slice +1.0)",0 (slice sign-off),"+6.4 (slice; top +4.0 shift, +11.9 func)",0,0 (sign-off DRC at every level),29810 (slice synthesized),5769.7 (slice),52.07 (slice start),not read,"slice flow 96 (route 75), distributor about 46, top about 123 (to its last ECO), on 15 cores",fuse_mend.rst
rel-s20,all levels,rel-s19 clone and databases; top scan-enable hold session of 22436c8 on the routed top; bench of 1e74da9; sign-off of every level again with --record,"SIGNOFF PASS: distributor, slice, top, revb_carry slice and top; make flat-timing passes; revb_carry layer XOR, flat timing, scan shift and bad inputs pass; revb estimate -29.15 (d8f3013)","+0.9 (slice; top +30.6; revb_carry slice +1.0)",0 (slice sign-off),"+6.4 (slice; top +4.0 shift, +11.7 func; flat +2.1)",0,0 (sign-off DRC at every level),29810 (slice synthesized),5769.7 (slice),52.07 (slice start),not read,top hold session about 20; sign-off runs 40 to 80 each,fuse_mend.rst
rel-s21,topaz_slice option revb,rel-s19 slice; revb scripts of 2d91feb and a5d86c9 (select mapped with revision A arrivals; net names with escaped brackets),"ECO route and GDS; SIGNOFF FAIL, 27 passed (slack, routing, record failed); spare budget of all three databases passes","-66.3 (revb slice, 9 endpoints)",-246.4 (revb slice),+4.3 (revb slice),0,0 (sign-off DRC); 1 M3 routing marker,1073 spares used (revb),not read,not read,not read,"patch 2, place 10, estimate 6, ECO route 63, final and GDS 5, sign-off 35",fuse_mend.rst
rel-s22,topaz_slice and topaz_auc option revb,rel-s21 routed option (first round rebuilt with ECO_ROUTE_REUSE=1); second round on the routed database of ca70b36 and 0b2fd90 (clock pins to later leaves; spare delays on five scan hops; three nets rerouted),"SIGNOFF PASS: revb slice 29, revb top 30 (skew-3; skew-1 failed routing on two M3 spacings and the top's scan-input hold by 2.6 ps); layer XOR, flat timing, scan shift, bad inputs and spare budget pass","+1.8 (revb slice; top +30.6; flat +1.8)",0 (revb slice sign-off),"+4.0 (revb slice; top +8.2 shift, +10.6 func; flat +2.2)",0,0 (sign-off DRC at both levels),1084 spares used (revb),5769.7 (slice),not read,not read,"second round: edits 1, route 32 to 34, final and GDS 5; slice sign-off 31, top build 8, top sign-off 37",fuse_mend.rst
