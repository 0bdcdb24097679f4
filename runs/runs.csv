run,commit,level,stage reached,setup WNS ps (SS),setup TNS ps (SS),hold WNS ps,overflow,DRC count,cells,cell area um2,utilization %,note
lane-contexts,1671a17,ulrx_lane,synthesis,,,,,,17325,,,generic cells at 12 contexts; 13832 at 8
lane-place-1,8f770d9,ulrx_lane,placement,3.3,0,-9.0 (ideal clock),,,19712,3363,50.9,LVT only
merge-place-1,8f770d9,ulrx_merge,placement,-6.0,-20.9,-7.3 (ideal clock),,,22013,3542,49.5,LVT only
lane-grt-1,dae7158,ulrx_lane,global route,-8.2,-164.2,6.4 (FF),0,not run,29654,4229,58.0,about 9600 hold buffers
merge-grt-1,dae7158,ulrx_merge,global route,-131.0,-487.1,6.0 (FF),0,not run,34050,4680,57.3,lane0_valid into clock-gate enables; fixed in 9dd9b42
latency-1,before 9dd9b42,ulrx_top,RTL simulation,,,,,,,,,credit loop up to 10 cycles
latency-2,9dd9b42,ulrx_top,RTL simulation,,,,,,,,,credit loop 5 to 6; staging to write port 3
bench-1,fa12866,ulrx_top,sign-off bench,,,,,,,,,lock design bench pass; input_rate_pct 100
mutants-1,fa12866,ulrx_top,mutants,,,,,,,,,all 23 of 30 caught (76.7% against 85%); control passed
four-state-1,9dd9b42,ulrx_top,RTL simulation (Icarus),,,,,,,,,no control output X after reset; fails when buf_wr_valid is forced to X
bench-2,1674a69,ulrx_top,RTL simulation,,,,,,,,,12 runs pass in 18.6 s; short_mpdu_rate_pct 71 (goal 95)
merge-cts-2,9dd9b42,ulrx_merge,clock tree (stopped),-62.9,-185.4,,,,,,,hold repair stopped at 6739 buffers (RSZ-0060)
merge-cts-3,c27ecb7,ulrx_merge,clock tree (stopped),,,-2.2 (FF),,,,,,hold repair stopped at 8984 buffers with 40% allowed
mutants-2,1674a69,ulrx_top,mutants,,,,,,,,,all 28 of 30 (93%); control 17 of 20 (85%); both bars met
top-place-1,7ef0a5e,ulrx_top,placement,-82.0,-30780.9,11.2 (ideal clock),,,35496,5284,80.5 (with partitions as macros),worst path dispatch_table scanner; RTL fix not made
top-place-2,24e5fb3,ulrx_top,placement,-68.5,-479.9,11.4 (ideal clock),,,,,,scanner fix; remaining misses on the dropped_words counters
ci-1,9c48b68,all,make ci,,,,,,,,,"exit 0: model tests, cases check, lock design bench mutants, lane placement and floorplan check, early runs of all levels"
top-place-3,0c74dc4,ulrx_top,placement,8.4,0,11.4 (ideal clock),,,35126,5249,80.5 (with partitions as macros),placed timing met with the sign-off SDC
lane-route-1,1674a69,ulrx_lane,detailed route (stopped),,,,0,680 after iteration 2,,,,stopped for time in iteration 3
top-grt-1,7ef0a5e,ulrx_top,global route,-129.8,,11.2 (ideal clock),3,not run,35496,5284,80.5 (with partitions as macros),before the dispatch-table fixes; 418 of 544 txrd wires detour
gatesim-1,d0ac4bc,ulrx_lane,gate-level simulation (synthesized netlist),,,,,,,,,workload passes from seed1 seed2 seed3 and ones on 1_synth.v once the merge's memory models were in the lane configuration; final netlist not run (no 6_final.odb)
gatesim-1,d0ac4bc,ulrx_merge,gate-level simulation (synthesized netlist),,,,,,,,,workload passes from seed1 seed2 seed3 and ones on 1_synth.v; final netlist not run (no 6_final.odb)
gatesim-1,d0ac4bc,ulrx_top,gate-level simulation (not built),,,,,,,,,bench not built: the partitions' views from hand-off (build/ulrx_lane/views) are missing; final netlist not run
coverage-1,d0ac4bc,all,coverage,,,,,,,,,top lines 99.8% and branches 99.8% on 12 runs; lane 95.8% and 92.9% and merge 97.7% and 95.3% on the workload run; no exclusions
mutants-3,d0ac4bc,ulrx_top,mutants,,,,,,,,,all 28 of 30 (93%); control 19 of 20 (95%); both bars met; 12 runs in 15.1 s
scan-shift-1,0dc463c,ulrx_lane,scan shift simulation (4_cts.odb),,,,,,,,,make scan-shift: chains of 2524 and 2522 flops as reported with 382 and 329 link buffers; passes from ones and two random starts (Verilator build 65 s; runs under 1 s) and in Icarus without X (310 s); 3_place.odb fails against the report rewritten at the clock tree
scan-shift-1,5e8caab,ulrx_merge,scan shift simulation (4_cts.odb),,,,,,,,,make scan-shift: chains of 3113 and 3108 flops as reported with 264 and 252 link buffers; passes from ones and two random starts (Verilator build 94 s) and in Icarus without X (356 s); an earlier run failed while the clock-tree stage rewrote the report
lane-route-2,0dc463c,ulrx_lane,GDS,2.7,0,5.3 (FF),0,0,22310,3755,54.1,RTL of 83902a3; chains restitched in leaf order: 2664 hold buffers at the tree; detailed route 58 min on 8 threads
lane-signoff-1,0dc463c,ulrx_lane,sign-off (whole run),2.7,0,5.3 (FF),0,0,22310,3755,54.1,"fails only port_buffers (10 inputs), mutants (13 of 30 on the workload run alone) and record; IR 0.86%; skew 30.5 ps"
rtl-freeze-1,96af347,ulrx_top,"sign-off lock, design, bench, mutants, coverage",,,,,,,,,"pass: input_rate_pct 100, short_mpdu_rate_pct 100, lines 99.8%, branches 99.8%, mutants 28 of 30 and 19 of 20 in control"
latency-3,96af347,ulrx_top,RTL simulation,,,,,,,,,"staging read to write port 3 cycles, credit loop 5 to 6 cycles without contention (5 to 10 with contention); pass"
four-state-2,96af347,ulrx_top,RTL simulation (Icarus),,,,,,,,,no control output unknown after reset; 17259 checks; pass
mutants-4,7d03df5,ulrx_lane,mutants,,,,,,,,,all 28 of 30 (25 before); control 18 of 20 (14 before); both bars met; the item fails only on its pending row
mutants-4,7d03df5,ulrx_merge,mutants,,,,,,,,,first draw 25 of 30 and 19 of 20 in control; now 28 of 30 and 20 of 20; both bars met; the item fails only on its pending row
mutants-4,7d03df5,ulrx_top,"sign-off lock, design, bench, mutants, coverage",,,,,,,,,"pass: lines 99.81%, branches 99.76%, mutants 28 of 30 and 19 of 20 in control; 12 runs in 25.4 s at a load average of 11"
merge-route-1,5e8caab,ulrx_merge,global route,-260.1,-62675.0,-53.9 (FF),0,,26095,,,density 0.60: cells packed into the middle of the block; 20 overflow iterations; RTL of 83902a3
scan-shift-2,e0847b1,ulrx_top,scan shift simulation (flat),,,,,,,,,"all 13 chains pass through the top (4_cts.odb of top-route-1) with the lane (6_final.odb of lane-route-2) and the merge (4_cts.odb of merge-route-2): 33560 scan flops on chains, none off; from ones and two random starts"
top-route-1,e0847b1,ulrx_top,clock tree,-193.4,-54087.0,-250.8 (SS); -150.4 (FF),,,36497,,,placed +1.6 ps on early views; top tree skew 308.6 ps at SS (obstruction-aware); no hold repair; RTL of 83902a3
top-route-1,e0847b1,ulrx_top,global route (stopped),,,,not converged,,36497,,,stopped after 109 overflow iterations in 35 min; congestion in the west region around the crossbar queue clocks
early-2,96af347,ulrx_merge and ulrx_top,early sign-off (synthesized netlists),,,,,,,,,"make ci-model and ci-early in a separate build folder: lock, exceptions, constrained and sdc pass at both levels"
lane-early-2,0dc463c,ulrx_lane,early sign-off (3_place.odb),,,,,,,,,"placement, exceptions, constrained and sdc pass; the floorplan check and its fault test pass"
blockack-place-1,02b34ca,ulrx_merge,placement,23.4,0,-7.4 (ideal clock),,,21206,3773,,"block-ack engine pipelined, on its own branch; worst path session index to the engine; density 0.60"
lane-eco-1,"fc5ddab (trial, not in the flow)",ulrx_lane,ECO on the routed lane (stopped),,,,,310824 at 40% of the first pass,,,,"11 port buffers, 58 hold buffers, 137 nets rerouted; detailed route saw the whole lane in violation; dropped"
lane-mutants-1,9f87cdd,ulrx_lane,mutants,,,,,,,,,all twelve runs through the lane: 25 of 30 (bar 26); control passes; answered in mutants-4
targets-1,0dc463c,ulrx_lane,own target checks,,,,,,,,,"utilization 54.1% and SLVT 0% pass; clk mean 272.8 ps and skew 30.5 ps at SS, 162.5 ps and 20.2 ps at FF"
flat-timing-dev-1,59810e7,all,flat timing on placed netlists (development inputs),,,,,,,,,links 134875 leaf instances with no black box; about 5.5 min and 3.4 GB a session; slacks meaningless without clock trees; fault test passes
top-route-2-trial,"e0847b1 (west region at 40%, not committed)",ulrx_top,global route (stopped),-388.5,-198940.1,-284.1 (SS),not converged,,,,,"west region 52.4 um: placed +4.9 ps; tree spread 418 ps; 47 overflow iterations, then stopped; recorded in top-route-1"
merge-route-2,5e8caab,ulrx_merge,detailed route (stopped),-26.5,-182.9,-61.5 (FF),0,486 after iteration 4,26874,,53.0,stopped by the end of the session in pass 5; superseded by merge-route-3 on the frozen RTL
merge-cts-4,a172f34,ulrx_merge,clock tree (stopped),,,,,,,,,"frozen RTL: insertion 309.3 ps at SS before delay buffers, over the 275 ps target; common target raised to 310 ps"
merge-grt-5,5bf5463,ulrx_merge,detailed route (stopped),-169.6,-2235.0,-21.3 (FF),0,,27260,,,landing registers 117 um from lane 0's pins; 116 slew violations; stopped in detailed route
merge-place-6,"008f14b (fences, not kept)",ulrx_merge,placement,-305.9,-54250.3,14.1,,,,,,region fences around the landing buffers: the global placer left the fenced cells where they were
merge-grt-7,008f14b,ulrx_merge,global route,-122.7,-1278.1,-10.5 (FF),0,,,,,whole landing buffers held in edge bands: placed -13.4 ps; pop loop from the landing valid and context registers to the arbiter and back -122.7 ps; 253 slew violations
lane-route-3a,5bf5463,ulrx_lane,GDS,-26.1,-122.5,5.2 (FF),0,0,,,,port buffers and a 310 ps tree: 20 rst_n paths through a chain of six repair buffers miss; rst_n budget set to 100 ps from the top's placement and the lane rebuilt
lane-route-3,fe4ec94,ulrx_lane,GDS,13.9,0,6.0 (FF),0,0,22660,3784,54.3,"port buffers on every pin; 310 ps tree (312.4 ps placed, 295.7 ps extracted); rst_n budget 100 ps; detailed route 68 min on 6 threads"
scan-shift-3,fe4ec94,"ulrx_lane, ulrx_merge",scan shift simulation,,,,,,,,,"lane final database and merge global-route database: both chains of each pass, 3 runs each"
targets-2,fe4ec94,ulrx_lane,own target checks,,,,,,,,,utilization 54.3% and SLVT 0% pass; clk mean 295.7 ps and skew 32.4 ps at SS; the partitions' comparison not run (merge not final)
merge-route-3,bbf4305,ulrx_merge,detailed route (stopped),-100.1,-705.6,-31.7 (FF),0,1627 after iteration 2,28603,,,"landing data and tag registers in edge bands; placed -15.8 ps, tree +4.8 ps; M3 66%; pop loop into clock gates clocked 180 ps early"
top-route-2,5000a1a,ulrx_top,global route (in overflow),6.3 (clock stage),0,"-7.0 (FF, clock stage)",3675,,37044,,,own tree in groups balanced to 598.2 ps; 1588 hold buffers; overflow where the router reaches partition pins from M7; 100 without M7 over the partitions (scratch run)
lane-signoff-2,fe4ec94,ulrx_lane,sign-off (whole run),13.9,0,6.0 (FF),0,0,22660,3747,54.3,"SIGNOFF PASS, 27 checks; IR 0.86%; port skew 14.8 ps; mutants 28 of 30 and 18 of 20; figures recorded in runs/signoff.csv"
top-cts-dev,2bd3d4c to 5bf5463 (scratch),ulrx_top,clock tree (development),,,,,,,,,"balanced stations: txrd_in hold -61.5 ps at FF, 1197 endpoints, 5417 hold buffers, DPL-0036; stations 140 and 65 ps early: +41.1 ps, 656 endpoints, 1583 buffers, legal"
top-trial-txrd42,"5000a1a (txrd pins from x 42 um and M7 open only in their band, not committed)",ulrx_top,clock tree (stopped),3.4 (placed),,,,,,,,"txrd band moved over column A of the outline as built; the clock stage stopped in its last legalization (DPL-0017 on one cell), so its global route was not reached"
merge-trial-r4,"bbf4305 with head_context_hot on the free clock and the status bit out of the bands (not committed)",ulrx_merge,global route,-214.1,-577.5,-31.7 (FF),0,,,,,"placed +19.0 ps; tree +2.3 ps, skew 49.1 ps; -10.3 ps after setup repair, then -214.1 ps and skew 79.7 ps after hold repair and the incremental route"
merge-trial-r4-setup,"as merge-trial-r4, global-route stage with setup repair only (scratch)",ulrx_merge,global route,-54.0,-449.2,-32.6 (FF),0,,,,,"hold repair costs about 160 ps of the fall to -214.1 ps; the incremental route about 44 ps and the skew growth to 78.6 ps"
merge-cts-probe,a172f34 (scratch probes),ulrx_merge,clock tree (probes),,,,,,,,,"clock-gate pins at 250.6 ps mean, gated flops 315.6 to 338.3 ps; larger clusters, level balancing and smaller gate clusters moved them 7 ps at most"
lane-signoff-2a,fe4ec94,ulrx_lane,sign-off (stopped),,,,,,,,,"stopped after 11 minutes: electrical failed only on the pending port-buffer row, under which nothing failed any more; rows removed and the run repeated as lane-signoff-2"
top-cts-3,5000a1a (before its balance fix),ulrx_top,clock tree (stopped),,,,,,,,,"balance target taken again each pass as the latest mean: groups chased it from 608 to 712 ps; then a fixed target left the south station 19 ps off, and the west tree 16.4 ps off after legalization; tolerance set to 20 ps"
top-grt-scratch,5000a1a (scratch scripts),ulrx_top,global route (experiments),,,,100 / 1880 / 2314,,,,,M7 closed over the partitions / open only in the txrd band / txrd wires taken out; the flow's M8 setting gives 3675
scan-shift-4,5000a1a,ulrx_top,scan shift simulation (flat),,,,,,,,,"all 13 chains through the top's new tree (4_cts), the final lane and the merge's clock-tree database: 33645 scan flops, none off a chain, 3 runs each"
ci-3,98f00a2,all,CI pieces,,,,,,,,,"ci-model, ci-lane (floorplan check and its fault test, lane early run), ci-early and ci-bench (lock, design, bench, mutants, coverage) each pass; run one after another, not as one make ci"
merge-grt-seq,bbf4305 with the trial's RTL (scratch stage scripts),ulrx_merge,global route (steps),-214.1,,-31.7 (FF),0,,,,,"-10.3 ps after setup repair, unchanged by hold repair (+10.0 ps hold); -214.1 ps after the incremental route, -212.6 ps after a full second route with or without critical nets; the router's detours, not the repair order"
top-route-3,7aa4d52 (scratch build),ulrx_top,global route,-273.2,-6618.4,"-57.5 (FF, not repaired)",0,,,,,"txrd wires off their pins while the rest routes with M7 closed over the partitions, then straight M7 guides; the band's M7 region adjustment wrapped to 65534 (GRT-0114)"
top-route-3,7aa4d52 (scratch build),ulrx_top,final (early partition views),-237.1,-11294.3,-19.3 (FF),0,0,,,,"detailed route 72 min on 4 threads, 0 violations after 7 iterations; 233 slew violations (register read bus, txrd wires); bus-plan layer rule fails on every lane bus and 4 txrd nets"
top-grt-fix,ff4ee0f (scratch build),ulrx_top,global route,-168.9,-6887.3,-55.3 (FF),0,,,,,"no band region adjustment, hold repair added (126 buffers, RSZ-0064)"
merge-route-4,"7aa4d52 (database of merge-route-3, bbf4305)",ulrx_merge,"final, GDS, views",-85.1,-433.8,-25.3 (FF),0,0,26303,4510,54.1,"detailed route 3 h 42 min on 8 threads, 7 iterations; 29 slew violations; insertion 320.6 ps, skew 86.0 ps"
merge-signoff-1,7aa4d52,ulrx_merge,sign-off (whole),-85.1,,-25.3 (FF),,,,,,"SIGNOFF FAIL: 13 checks failed only on stale pending rows; open: slack, clocks, electrical, IR drop 1.13%"
merge-signoff-2,1393a18,ulrx_merge,sign-off (whole),-85.1,,-25.3 (FF),,,,,,"SIGNOFF OPEN: 23 passed; open: ir (VDD 1.13%, VSS 1.01%), slack, clocks (port skew 53.5 ps, clock slew 171.9 ps at TT), electrical (22 slew pins)"
scan-shift-5,1393a18,all,scan shift simulation,,,,,,,,,"merge final database: both chains pass; flat top from all three final databases: 13 chains, 33645 scan flops, none off a chain, 3 runs each"
top-route-4,ff4ee0f,ulrx_top,global route,-182.9,-7059.8,-54.5 (FF),0,,37465,,,hold repair 116 buffers (RSZ-0064)
top-route-4,ff4ee0f,ulrx_top,"final, GDS",-89.8,-11030.4,"-22.1 (SS), -14.9 (FF)",0,0,,,,"detailed route 56 min on 6 threads, 0 violations; 342 slew violations; GDS with the flipped lanes misplaced (fixed in 81f7aa8)"
flat-timing-1,ff4ee0f,all,flat timing,-108.1,-11693.7,-25.3 (FF),,,147891,,,"func SS and FF; worst: scan ports in the functional mode, merge block-ack request path, dispatch table flags; hold in the merge's scan links and the south station"
bus-plan-2,ff4ee0f,ulrx_top,bus-plan check (routed),,,,,,,,,"pins, order, stations, feedthroughs pass; layer rule fails on 4 txrd nets and every lane bus (M2, M3, M5)"
top-signoff-1,1393a18,ulrx_top,sign-off (stopped in drc),"-61.7 (inside), -100.8 (scan_out)",,"-22.1 (SS), -16.3 (FF)",,,,,,stopped after LVS found the flipped lanes misplaced in the GDS; crossings lacked entries; macros: the lane's early abstract; IR 7.98% VSS
top-signoff-2,602e5e5,ulrx_top,sign-off (whole),"-61.7 (inside), -100.8 (scan_out)",,"-22.1 (SS), -16.3 (FF)",,0 (drc passes),,,,"SIGNOFF FAIL: 22 passed; failed: lvs (one short into lane 0); open: macros, ir (VSS 7.27%, VDD 6.83%), slack, clocks, electrical, levels (partition GDS rewritten)"
ir-share-1,602e5e5,all,IR share (own script),,,,,,,,,"top plus worst partition: VDD 7.96%, VSS 8.28% against 3.0%; lane 0.86%, merge 1.13% against 1.0%; top 7.27% against 2.0%"
targets-3,602e5e5,all,targets (own script),,,,,,,,,"utilization lane 54.3% pass, merge 54.1% fail (52 +- 2); SLVT 0% at every level; insertion compare: lane 295.7 ps and merge 320.6 ps against 310 +- 10 ps fail"
lane-signoff-4,c4ada82,ulrx_lane,sign-off (whole),,,,,,,,,"SIGNOFF PASS, 27 checks, on the lane's GDS written again by the fixed GDS merge (same layout)"
merge-signoff-3,c4ada82,ulrx_merge,sign-off (whole),-85.1,,-25.3 (FF),,,,,,"SIGNOFF OPEN on the merge's rewritten GDS: 23 passed; open: ir, slack, clocks, electrical, as in merge-signoff-2"
top-grt-txrd-trial,7aa4d52 (scratch scripts),ulrx_top,global route (txrd wires alone),,,,0,,,,,"the 544 txrd wires alone with M7 open in the band (grt::add_net_to_route): no overflow, but the first 40 bits ran on M3 over the west region and others stepped 12 um sideways; replaced by written guides (record top-route-3)"
top-grt-rest-trial,7aa4d52 (scratch scripts),ulrx_top,global route (all but txrd),,,,2522,,,,,"every net but the txrd wires through grt::add_net_to_route with M7 closed over the partitions: 2,522 overflowing edges, where the same nets with the txrd wires taken off their pins routed clean; the net-subset route was dropped"
bus-plan-1,7aa4d52 (scratch build),ulrx_top,"bus-plan check (routed, scratch)",,,,,,,,,"on the detailed route of top-route-3: same result as bus-plan-2 (txrd pins and stations pass, layer rule fails on every lane bus and 4 txrd nets)"
flat-timing-1-shift,ff4ee0f,all,"flat timing (shift, stopped)",,,,,,,,,"shift SS and FF sessions stopped after about an hour in check_setup, before any verdict; counted as failed"
top-early-check,d1f16db,ulrx_top,early sign-off run on the synthesized netlist,,,,,,,,,"SIGNOFF PARTIAL, every check run passes with the new crossing entries, as CI's early run needs"
top-design-check,d1f16db,ulrx_top,"sign-off --only lock,design",,,,,,,,,"both pass with the new crossing entries, as CI's bench run needs"
lane-views-5,0761943,ulrx_lane,"final, GDS, views",13.9,0.0,6.0 (FF),0,0,,,,"finishing stage, GDS and views again from the routed database of lane-route-3: the finishing stage names its input database and the GDS has no time stamps; same layout"
lane-signoff-5,0761943,ulrx_lane,sign-off (whole),13.9,,6.0 (FF),,,,,,"SIGNOFF PASS, 27 checks, on the GDS written without time stamps"
merge-eco-1,0761943,ulrx_merge,ECO (stopped in detailed route),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,"875,880 at 60% of the first pass",,,,"repair on the routed merge: 19 resized, 3 cloned, 201 hold buffers, 443 nets to route; the router found every unchanged wire in breach, since extraction in the same session had dropped its patches; stopped after 57 min"
eco-lane-trials,0761943 (scratch scripts),ulrx_lane,ECO (first pass of detailed route),,,,,"317,593 / 317,595 / 77 at 30%",,,,"three scratch ECOs on the routed lane with a 12 ps hold margin: as run, with guides cleared on unchanged nets, and with the SPEF read from another session; only the last routes cleanly"
merge-views-5,0761943,ulrx_merge,"final, GDS, views",-85.1,-433.8,-25.3 (FF),0,0,26303,4510,54.1,"finishing stage, GDS and views again from the routed database of merge-route-4, for the same reasons as lane-views-5"
merge-signoff-4,0761943,ulrx_merge,sign-off (whole),-85.1,,-25.3 (FF),,,,,,"SIGNOFF OPEN on the GDS written without time stamps: 23 passed; open: ir, slack, clocks, electrical, as in merge-signoff-3"
top-grt-trial-5,0761943 (scratch build),ulrx_top,global route,,,,22,,,,,"the top on the final views with the column straps and a grid halo of 0.54 um: 22 overflowing g-cell edges on M2 and M4 at the mid channel's east end (x 179 um), where M6 straps now ran along the lanes' pin edges"
top-route-5a,06981ee,ulrx_top,global route,,,,13,,,,,"grid halo 0.9 um, derate 0.25: 13 overflowing edges at the mid channel's east end (x 179 and 147 um) after 50 extra iterations (GRT-0116); the final views close the 0.14 um that the early abstract left open at the lanes' edges"
top-route-5b,4fe5b17,ulrx_top,global route (stopped in incremental route),-41.9 (scan_out[9]),-41.9,-13.8 (FF),0,,,,,"final views, column straps, M8 pairs, halo 0.9 um, derate 0.20: converged after 15 extra iterations; 415 hold buffers, 1,751 cells moved up to 59 um; the incremental route was still in its maze stage after 75 min and was stopped"
flat-timing-2-shift,4fe5b17,all,"flat timing (shift FF, stopped)",,,,,,,,,"one shift FF session on two threads on the finals of top-route-4 and merge-route-4: still in check_setup after 58 min with 333 generated clocks; stopped, counted as failed"
top-grt-hb,8900aa5 (scratch script),ulrx_top,global route (repair only),-41.9 (scan_out[9]),-41.9,-20.7 (FF),0,,,,,"the global-route stage of top-route-5b with HB1xp67 to HB4xp67 freed for hold repair: 398 hold buffers, worst hold still at u_merge/buf_wr_ready, 1,734 cells moved up to 59 um, wire length +6%; stopped before the incremental route"
top-cts-align,8900aa5 with the alignment of cts.tcl (scratch build),ulrx_top,clock tree,-7.4,-7.4,+6.9 (FF),,,,,,"partitions aligned to their own views' insertion at SS: spread 16 ps at SS (was 62 to 73 ps between the lanes and the merge), west region 653.1 ps against partitions 661.7 ps at SS; at FF the partitions lie 31 ps after the west region (was 10 ps for the lanes and 66 ps for the merge)"
top-cts-align-2,8900aa5 with the measured-step alignment (scratch build),ulrx_top,clock tree,-3.7,-3.7,+6.0 (FF),,,,,,"the alignment with each partition's own measured step: partitions within 18.5 ps at SS (lanes 647 to 660 ps, merge 641 ps); the step of a delay buffer is about 25 ps, so half a step is the limit"
top-grt-align,8900aa5 with the alignment (scratch build),ulrx_top,global route (repair only),+0.3,0.0,-17.0 (FF),0,,,,,"on the clock tree of top-cts-align: converged after 19 extra iterations with no overflow; setup met after repair (scan outputs now end on lightly loaded flops), but 634 hold buffers left u_merge/buf_wr_ready at -17.0 ps, since the partitions lie 31 ps after the west region at FF; stopped before the incremental route"
merge-eco-2,2010ff9,ulrx_merge,ECO (failed in detailed route),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,"2663, 1530, then DRT-1231","",,,"extraction in a session of its own: the router's passes fell as in a normal route (2,663 and 1,530 violations) until DRT-1231 stopped it in the third pass on buf_wr_data[53]_reg/SE, 1 h 55 min in"
eco-lane-trial-4,b6232e2 (scratch build; the ECO script with a 12 ps hold margin),ulrx_lane,ECO (detailed route running at this commit),,,,,"3382 after the first pass, 371 after the second; DRT-1231 caught in the third",,,,"the ECO script of this commit on the routed lane: 153 new cells, 1,081 nets rerouted with the abutting cells' nets; the router stopped on u_context.context_record[1].fields[143]_reg/D (DRT-1231), the script took that net's wires off and started the router again, which was still running at this commit"
ir-grid-trials,0761943 (scratch scripts),ulrx_top,IR drop (OpenROAD's own analysis),,,,,,,,,"analyze_power_grid at SS on the top's cells alone, M8 and M9 at the extraction rules' resistance: old grid 28.5 / 57.7 mV (VDD / VSS); column straps every fourth bit 13.4 / 11.1; with M8 pairs 12.8 / 15.4; every second bit with the pairs moved up 12.6 / 10.5 mV (as built); an edge-rail query found the rail at y 106.38 um unfed with a grid halo of 1.08 um and fed at 0.9 um"
eco-lane-margin-40,0761943 (scratch script),ulrx_lane,ECO (repair only),,,,,,,,,"the ECO script on the routed lane with a 40 ps hold margin to force work: 4,790 hold buffers and then RSZ-0060 (maximum buffer count); the margin was lowered to 12 ps for the later lane trials"
top-cts-one-loop,7d2e17b with the alignment folded into the group loop (scratch build),ulrx_top,clock tree (failed),,,,,,,,,"each partition as a group of its own in one balance loop, target the merge's registers: delay buffers ahead of the lanes unloaded the trunk's last net, the merge moved 10 ps earlier, and channel_0 ended 29.8 ps past the target ('clock balance stopped'); the alignment stays a loop of its own ahead of the groups"
flat-timing-3,2710747,all,"flat timing (shift SS and FF, func FF)",565.3 (shift SS),0.0,"-22.1 (shift SS), -25.3 (shift FF), -25.3 (func FF)",,,,,,"the shift mode with scan_en held at the ends of its tree and the clock gates' SE free: 213 s and 245 s a session on two threads, where 333 generated clocks never left check_setup; func FF unchanged against the earlier script; on the finals of top-route-4, merge-route-4 and lane-route-3"
top-cts-6,f08379e,ulrx_top,clock tree,-3.8,-3.8,+6.1 (FF),,,,,,"port reference chosen against the flat mean's estimate (push_entry[3]_reg, 14.1 ps from it, where the top's own mean was 9.4 and 14.4 ps from it); 1,647 hold buffers"
top-route-6,f08379e,ulrx_top,"global route",-7.7 (scan_out[8]),-14.4,-12.0 (FF),0,,,,,"71 hold buffers (RSZ-0064 on the east ports, held by their setup); 1,390 cells moved up to 59.7 um; incremental route ended at once"
top-route-6,f08379e,ulrx_top,"final, GDS",-61.0,-2046.1,"-5.0 (SS), -5.3 (FF)",0,0,109181,,,"detailed route 91 min on six threads beside an eight-thread ECO trial, 11 iterations; 355 slew violations; scan_out[8] -61.0 ps through a detour of its chain end's buffer tree"
top-signoff-3,f08379e,ulrx_top,sign-off (whole),"-61.0 (scan_out[8]), -35.2 (inside)",,"-5.0 (SS), -5.3 (FF)",,0 (drc passes),,,,"SIGNOFF FAIL: lvs and macros pass (rows to remove); every netlist check and ir stopped in yosys on txrd_arrival_N, an instance and a net of the same name; 355 slew pins; clock slew 69.4 ps on 6 pins; 45 min"
merge-eco-3,c89c96c (scratch build),ulrx_merge,ECO (stopped in detailed route),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,"5265, 1639, then DRT-1231 and a retry","",,,"neighbours' nets rerouted too (1,066 nets): DRT-1231 again on buf_wr_data[53]_reg/SE in the third pass; the retry took the net's wires off and started again; stopped after 2 h 50 min for the top's cores"
top-eco-6,078a96b,ulrx_top,"ECO, final, GDS",-5.4 (buf_wr_ready into the merge),-6.6,"-4.4 (SS), -4.6 (FF)",,0,,,,"the top's ECO stage on the routed top-route-6: 544 arrival nets renamed, 35 detour buffers of scan_out[4] to [9] removed, 24 slew buffers, 14 resized, 185 hold buffers; 1,693 nets rerouted to 0 violations in five passes, 29 min on twelve threads, 0 antenna violations; slew violations 355 to 5"
flat-timing-4,4c235c4,all,flat timing (all four sessions),-85.1 (func SS),-872.5,"-4.4 (SS), -25.3 (FF)",,,,,,"on the top after its ECO (top-route-6): the top's own misses are down to two txrd station hold paths; the merge's block-ack path and scan links as in merge-signoff-4; the east ports into the merge miss setup by up to 25.7 ps at SS; 234 to 288 s a session on one thread"
bus-plan-3,4c235c4,ulrx_top,bus-plan check (routed),,,,,,,,,"on the top after its ECO (top-route-6): pins, order, stations and feedthroughs pass; the layer rule fails on 43 of 549 txrd nets (4 of 548 in bus-plan-2), which step to M5 and M6 beside the new M7 column straps, and on every lane bus"
top-signoff-4,4c235c4,ulrx_top,sign-off (whole),-6.4 (buf_wr_ready into the merge),,"-4.4 (SS), -4.6 (FF)",,0 (drc passes),,,,"SIGNOFF FAIL only on the ir row left in pending: 24 passed; IR drop 1.16% (VDD) and 0.97% (VSS) within the 2.0% share; every netlist check passes with the arrival nets renamed; open: slack, clocks (70.3 ps on 6 pins), electrical (5 slew pins), levels; 47 min"
targets-7,4c235c4,all,project target checks,,,,,,,,,"IR share passes (2.29% VDD, 1.97% VSS with the merge); utilization of the merge 54.1% against 52 +- 2 and the common insertion delay (lane 295.7, merge 320.6 ps) fail; SLVT 0% at every level"
top-grt-est,2710747 with uncommitted scripts,ulrx_top,global route (failed),,,,0,,,,,"placement parasitics estimated ahead of the SDC so that its port reference saw wires: global route converged with no overflow, then estimate_parasitics -global_routing stopped with EST-0104 inconsistent parasitics state; replaced by the reference kept from the clock tree stage"
top-views-trial,2710747 with uncommitted scripts (scratch),ulrx_top,top views (trials),,,,,,,,,"flow/ulrx_top/views.tcl on the final database of top-route-4 at FF: first stopped on the corner named default (no view ulrx_lane_default.lib), then on write_timing_model -corner (the option is -scene); the third wrote ulrx_top_ff.lib, whose minimum clock tree path (249.6 ps) lies above its maximum (186.1 ps)"
top-eco-6a,f08379e,ulrx_top,ECO (failed in detailed placement),"-4.7 (estimate)",,+9.4 (estimate),,,,,,"185 hold buffers and 24 slew buffers; DPL-0036: 79 of 206 cells without a legal site, since new cells inside the fences had joined none"
top-eco-6b,f08379e with the fence join of every cell,ulrx_top,ECO (failed in detailed placement),,,,,,,,,"DPL-0033 region check (55 cells): every cell outside a group had joined one, the locked ones too; only new and resized cells join since"
top-eco-6c,f08379e with the fence join of new cells,ulrx_top,ECO (failed after detailed route),,,,,"3464, 272, 176, 46, 0",,,,"the reroute of 1,693 nets ended with no violation in five passes, then ODB-0269 on $build/reports/5_3_eco.drc.rpt: the router's command in braces left $build unsubstituted, and the result was lost with the session"
faults-flat-timing,2710747 and f08379e,all,fault test of flat timing,,,,,,,,,"tests/faults/flat_timing_fails.sh, twice: flat timing fails on a missing SPEF, on the merge as a black box and on the top's nets to the merge without parasitics, now removed through the SPEF's name map"
merge-ir-1,a4ffe69 (scratch scripts and build),ulrx_merge,IR drop (OpenROAD's own analysis),,,,,,,,,"cause of the merge's 1.13% / 1.01%: the BSR table's current (2.82 mW by sign-off) through two or three V4 taps a pin at the core pitch; an instance grid of M5 straps at 1.8 um over fakeram7_64x28 estimates 0.57% / 0.56% with sign-off's powers and sources, and builds clean in the flow's grid stage (lane grid identical); not routed"
merge-eco-4a,a4ffe69,ulrx_merge,ECO (stopped in detailed route),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,5446 (first pass),,,,"decaps and fillers taken out only within 4 um of the 221 new or resized cells (5,474 of 40,355); first pass as in merge-eco-3 with 733 M1 spacing markers; killed by the kernel for lack of memory ten minutes into the second pass, beside two whole-die drt::check_drc runs (up to 24 GB) and the top's global route; started again"
top-cts-7a,c975cba,ulrx_top,clock tree (failed),,,,,,,,,"the balance with the partitions at their pins' middle arrival stopped: south station 647.7 ps against 623.1 ps, on 36 ps delay steps and a final legalization that moved the station 5 ps later and the partitions 6 ps earlier"
top-grt-7b,a8e4445,ulrx_top,global route (stopped),,,-5.0 (txrd_out),0,,,,,"balance legalized each pass (80 delay buffers, 626.8 ps); hold repair put 874 buffers on txrd_out and legalization moved 2,119 cells up to 59 um, wire length +15%"
top-grt-7c,e759dd4,ulrx_top,global route (stopped),,,-4.6 (txrd_out),0,,,,,"station skews 125 and 50 ps: 1,041 hold buffers, wire length +19%; the port reference was a mid-channel reset flop, 3.2 ps from the flat mean at the tree and 43 ps late at FF with the platform's clock wire model"
top-route-7,664bc4c,ulrx_top,global route,+0.5 (after repair),,-4.4 (u_merge/page_valid),0,,37590,5617.6,80.9,"port reference among the west fence's registers (push_entry[18]_reg, 10.5 ps from the flat mean); 5 leaf buffers, 36 scan-output detour buffers removed at the tree; 69 hold buffers, wire length +2%; the stage's final report reads -33.7 ps setup (opened_lane[4]_reg, 126 ends) and -45.6 ps hold (txrd wires without parasitics)"
merge-cts-next,664bc4c with the next build's changes (scratch build),ulrx_merge,clock tree (trial),+4.1,0.0,+3.2 (FF),,,,,,"the BSR table's M5 grid, the band without head_tag[4] (289 cells a lane) and leaf splitting (9 buffers): mean insertion 308.3 ps at SS against 319.0 ps in merge-route-4, skew 76.5 against 65.1 ps; two threads beside the routes"
merge-eco-4,a4ffe69,ulrx_merge,ECO (stopped in detailed route),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,"5446, 1701",,,,"started again after merge-eco-4a, same figures; after the second pass 1,370 of 1,455 M1 and M2 spacing markers lay between clock nets and rails, on 342 of the 394 nets with a tree builder's non-default rule; stopped in the third pass, since those markers stay through every pass"
merge-eco-5,cf4643d,ulrx_merge,ECO (lost before its database),"-4.6 (estimate, before rerouting)",,+10.0 (FF),,"3876, 257, 148, 14, 0",,,,"non-default rules taken off 394 clock nets ahead of the reroute: five passes to no violation in 20 minutes of routing, no DRT-1231, 0 antenna violations; the session then stopped on a fragment of the ECO script, edited on disk during the run, before write_db"
merge-eco-6,1db0573,ulrx_merge,"ECO, routed",-4.6 (estimate before rerouting),,+10.0 (FF estimate),,"3876, 257, 148, 14, 0",,,,"as merge-eco-5 to its end: 201 hold buffers, 221 new or resized cells, 1,067 nets rerouted to no violation; 33.5 minutes for the whole stage on eight threads"
top-eco-7,1db0573,ulrx_top,ECO (stopped in detailed route),-24.3 (estimate before rerouting),,+10.0 (estimate),,"DRT-1231, then 6018, 2289, 2088, 1895, 1883, 1881",,,,"on the routed top-route-7 (setup -43.3, hold -39.5 ps at SS): 641 hold buffers, 679 new or resized cells, 2,769 nets with the one marked net; DRT-1231 on dropped_words[33]_reg/SE in the first pass, the retry converged too slowly and was stopped after six passes; six threads beside the merge's ECO and sign-off"
merge-signoff-6,1db0573,ulrx_merge,sign-off (whole),-45.6 (u_registers.address[9] to u_blockack.last_reg),-113.6 (flow report),+9.7 (FF),,0 (drc passes),,4459.4,,"SIGNOFF OPEN on the merge after its ECO: 23 passed; open: slack (setup only, 23 endpoints; hold met, -25.3 ps before), electrical (22 slew pins, worst 439.7 ps), clocks (port skew 54.0 ps, clock slew 172.8 ps at TT on 35 pins), ir (1.13% / 1.01%); about 28 minutes on eight threads"
flat-timing-5,15856a1,all,flat timing (all four sessions),-45.6 (func SS),-608.7,"-4.4 (SS), -4.6 (FF)",,,,,,"the merge after its ECO (merge-eco-6) with the top of top-route-6 and the lane of lane-route-3: the merge's scan-link hold misses are gone; setup on the merge's block-ack paths and the east ports into the merge (page_valid up to -22.8 ps); two txrd station hold paths"
targets-8,15856a1,ulrx_merge,project target checks (merge at SS),,,,,,26509,4526,54.2,"check_targets.tcl on the merge after its ECO: utilization 54.2% against 52 +- 2 fails (54.1% before the 201 hold buffers); SLVT 0%; mean insertion 321.0 ps at SS, skew 86.6 ps"
scan-shift-6,15856a1,all,scan shift simulation,,,,,,,,,"make scan-shift on the final databases, the merge's after its ECO: both merge chains (3,156 and 3,150 flops) and both lane chains shift clean in three runs each; SCAN SHIFT FAIL on the top's chains 10 and 11 (8 listed flops not traced, 8 traced not listed), because the top's chain report now comes from the tree stage of top-route-7 while its final database is still that of top-route-6; the top is checked again on its next final database"
ci-check-15856a1,15856a1 (scratch build folder),all,make ci,,,,,,,,,"make ci BUILD=<scratch folder> after the grid and Makefile changes: model tests, case check, the top's lock, design, bench, mutants and coverage, the lane through placement with its floorplan check and early run, the merge's and top's synthesis with their early runs; rc 0"
top-route-7,664bc4c,ulrx_top,detailed route,-43.3,-2928.6,"-39.5 (SS), -22.2 (FF)",0,1,,,,"94 minutes on six threads, 49 passes: 15460, 2869, ..., 59, then one M4 spacing marker (reg_wdata[153] against u_lane0) to the end; figures from the ECO stage's report before repair"
top-whatif-7,c975cba (scratch sessions),ulrx_top,what-if sessions,,,,,,,,,"on the databases of top-route-6: INVx13 txrd drivers 309.8 ps worst arrival slew against 322.2 ps and north-to-south hold +4 to +7 ps; the middle pin arrival 18 to 20 ps earlier at SS; the scan-output correction at the tree removes 36 buffers (scan_out[8] +1.7 to +443 ps); leaf splitting on its tree adds 5 buffers, worst clock slew at SS 85.2 to 45.8 ps with placement parasitics"
top-eco-7a,1e90005,ulrx_top,ECO (stopped),,,,,,,,,"the ECO stage's first start on top-route-7, before the router-marker step; stopped a minute in so that the marked net reg_wdata[153] would be rerouted"
merge-pin-access,a4ffe69 (scratch sessions),ulrx_merge,pin access and placement trials,,,,,,,,,"the ECO's repair and placement alone on the routed merge: no new cell within half a micron of buf_wr_data[53]_reg, whose SE pin has its access point after pin_access on the routed, the ECO-placed and the decap-free database alike (stdCellPinNoAp 0); the diagnosis of DRT-1231 was therefore left open"
ci-top-8,fc729c8,ulrx_top,"sign-off run (lock, design, bench, mutants, coverage)",,,,,,,,,"signoff run --only lock,design,bench,mutants,coverage on the RTL with the merge's session-request flop: SIGNOFF PARTIAL, 5 passed; its log was lost with the machine it ran on"
merge-place-8a,ec36b08 with max_wire_length 60 (scratch),ulrx_merge,placement (trial),,,,,,,,50.5,"repair with wires capped at 60 um: 703 buffers; abandoned for 100 um (237 buffers, 50.0%); its log was lost with the machine"
merge-slew-8,ec36b08 (scratch session on the final database of merge-eco-6),ulrx_merge,ECO step (trial),,,,,,,,,"sizing up the drivers of nets over the slew limit on extracted wires: 22 to 12 pins; the 12 left were on one 107 um net (net5120), wire-resistance bound, which placement estimates had not flagged; repair_design -max_wire_length 60 on the routed database would add 850 buffers, 100 um 214"
lane-route-9,ec36b08,ulrx_lane,"final, GDS, views",17.6,0.0,5.9 (FF),0,0,20084,3392.3,51.1,"whole build in an empty build folder on a new machine; tree 261.4 to 334.3 ps placed after 4 delay buffers (aim 326.7 = 310 + 16.7), 317.4 ps mean and 30.7 ps skew at SS extracted; global route -5.9 ps; detailed route 26 min on 6 threads, 0 markers; cells, area and utilization at placement"
lane-signoff-9,ec36b08,ulrx_lane,sign-off run,17.6,0.0,5.9,0,0,,3748.9,,"SIGNOFF PASS ulrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults"
merge-route-9,ec36b08,ulrx_merge,"ECO, final, GDS, views",-66.1,-184.9,3.8 (FF),0,0,,3924.5,50.0,"wires capped at 100 um in repair (237 long wires); tree 290.8 to 300.8 ps after 1 delay buffer, 300.6 ps mean at SS extracted, skew 108.3 ps (max 378.0 ps at lane 0's landing registers); global route -102.4 ps, 36 slew; detailed route 2 h 28 min on 8 threads, 0 markers; ECO before repair -94.2 ps, 1 driver sized, 0 slew left, 171 cells, 937 nets; worst lane0_data[117] to g_lane[0].u_landing.tail_data[117]_reg/D (14 ends); area and utilization at placement"
merge-signoff-9,ec36b08,ulrx_merge,sign-off run,-71.1,,0.0,0,0,,4507,,"SIGNOFF FAIL ulrx_merge: 23 passed; electrical and IR drop now pass, so their pending rows came out; slack open (-71.1 ps, 21 ends); clocks open (port-register skew 77.5 ps at SS, clock slew 130.6 ps at TT); record failed until the figures table took this run's figures"
targets-9,ec36b08,"ulrx_lane, ulrx_merge",targets at SS,,,,,,,,"54.4, 54.6","lane: utilization 54.4% (54 +- 2) pass, SLVT 0%, insertion 317.4 ps, skew 30.7 ps; merge: utilization 54.6% (52 +- 2) fail, SLVT 0%, insertion 300.6 ps, skew 108.3 ps; the top and the compare step were not run"
lane-route-10,8acb840,ulrx_lane,"final, GDS, views",16.7,0.0,6.6 (FF),0,0,20084,3392.3,51.1,"tree stage with delay buffers sized among BUFx4, BUFx8 and BUFx12: 261.4 to 331.4 ps placed after 3 buffers (aim 326.7), 309.1 ps mean and 28.5 ps skew at SS extracted (317.4 ps in lane-route-9); global route +0.2 ps; detailed route 30 min on 6 threads, 0 markers; cells, area and utilization at placement"
lane-signoff-10,8acb840,ulrx_lane,sign-off run,16.7,,6.6,0,0,,3750.6,,"SIGNOFF PASS ulrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults; the figures table took this run's figures. The next commit changes flow/global_route.tcl only where a block sets grt_hold_repair, which the lane does not"
merge-cts-10a,7db17e6 with leaf splits at the leaf's depth (scratch build folder),ulrx_merge,clock tree (trial),-3.8,-3.8,+4.5 (FF),,,,,,"on the placement of merge-route-9: split leaf buffers fed from the leaf buffer's input net in place of its output; max clock arrival 337.8 to 318.0 ps and skew 63.9 to 44.1 ps at SS; port registers within +18 and -26 ps of the mean (+38 before); hold buffers 3,479 against 3,431, since the landing registers' input paths need about 40 ps at FF for OCV, uncertainty and margin whatever their skew"
merge-grt-10b,8acb840,ulrx_merge,global route (stopped),-179.7 (before repair),,-129.5 (SI of head_context_hot[5]),,,,,51.2 (tree stage),"core 79.9 x 186.8 um at a 20% allowance; tree 264.9 to 311.3 ps with a BUFx4 and a BUFx8 delay buffer (aim 308.4), 3,608 hold buffers at the tree stage; global route then read lane 0's split leaf buffers at 224 ps at SS (43 ps placed, FF arrivals up to 140.9 ps later than placed) on a 54 fF net, and 799 endpoints failed hold; stopped during its hold repair"
lane-signoff-11,d26544e,ulrx_lane,sign-off run,16.7,,6.6,0,0,,3750.6,,"SIGNOFF PASS ulrx_lane: 28 passed, the same figures as lane-signoff-10, on the lane rebuilt from its global route after the change to flow/global_route.tcl (same database); the next commit's change to flow/report.tcl touches reports only"
top-grt-13,d26544e with 13d0b47's report fix,ulrx_top,global route (trial on early views),-4.7,-8.7,"-53.2 (txrd_middle to txrd_out, wires without parasitics at this stage)",0,,37351,,81.0,"the top on the partitions' global-route views (TOP_VIEWS=views_early) with the stations closing the clk chains: placement first stopped on an OpenSTA crash in the stage summary (points of the ring_rst_n crossing bound path), mended in 13d0b47; tree stage 1,223 hold buffers on 619 endpoints, 36 scan-output detour buffers removed; global route with no overflow, 55 hold buffers; no scan link among the worst hold paths"
top-route-13,13d0b47,ulrx_top,"detailed route and ECO (trial on early views)",-48.2 (+0.1 estimated after repair),-745.6,"-8.9 (SS), -9.6 (FF) before the ECO; +4.3 estimated after",0,0,,,,"the top of top-grt-13 routed in 32 min on six threads to no marker (14 passes); before the ECO the worst hold was u_lane0_reset_pipeline.stage[0]_reg/SI and txrd station paths (top-route-7: -39.5 ps on a scan link into a dispatch queue), setup worst u_lane0/in_ready to lane_in_data[22]_reg by the lane's global-route view; ECO on six threads: 19 cells sized, 2 cloned, 207 hold buffers, 261 new or resized cells and 1,634 nets rerouted to no violation in five passes, 15 min in all (top-eco-7 stopped on DRT-1231); not finished, since the finishing stage needs the partitions' final views"
merge-route-10,4948e6b,ulrx_merge,"ECO, final, GDS, views",-97.3,-2897.4,0.4 (FF),0,0,,4586,52.0,"core 79.92 x 186.84 um at a 20% allowance; tree 264.9 to 311.3 ps with a BUFx4 and a BUFx8 delay buffer, 3,608 hold buffers; split leaves at the leaf's depth; global route repairs setup only (-72.5 ps, no overflow); detailed route 1 h 53 min on 8 threads, 0 markers; before the ECO -48.3 ps setup, -28.2 ps hold at FF, lane 0's context registers +80.1 ps after the mean at SS; ECO 703 cells and 2,639 nets rerouted in 44 passes (67 min) to 0 markers, then -97.3 ps on lane0_tag[1] to head_context_hot[5] through 6 hold buffers; 306.2 ps mean insertion, skew 108.2 ps; utilization 52.0% and area from check_targets (targets-10)"
targets-10,4948e6b,ulrx_merge,project target checks (merge at SS),,,,,,26892,4586,52.0,"utilization 52.0% (52 +- 2) passes, 54.6% in targets-9; SLVT 0%; registers' clock 279.6 to 387.8 ps, mean 306.2 ps, skew 108.2 ps at SS"
targets-10b,4948e6b,"ulrx_lane, ulrx_merge",targets at SS and the insertion compare,,,,,,,,"54.4, 52.0","lane (lane-route-10): utilization 54.4% pass, SLVT 0%, mean insertion 309.1 ps, skew 28.5 ps; compare: lane 309.1 ps and merge 306.2 ps against 310 +- 10, 2.9 ps apart, pass; the top and the FF runs were not run"
merge-signoff-10,4948e6b,ulrx_merge,sign-off run,-114.6,,0.4,0,0,,4519.3,,"SIGNOFF FAIL ulrx_merge: 24 passed; open: slack (setup -114.6 ps at SS, lane0_tag[1] to g_lane[0].u_landing.head_context_hot[5]_reg/D, 98 endpoints) and clocks (port-register skew 81.5 ps at SS, 18 of 4,129 port registers, worst tail_context_hot[3]_reg at 387.8 ps against the 306.2 ps mean; 72.9 ps at TT and 66.8 ps at FF; clock slew 142.6 ps at TT on 19 pins of u_blockack.g_session[52]); failed: electrical (slew 0.337 ns at FF against 0.32 ns on 13 pins of one net, load_slew783 to ba_resp_data[49]_reg/SE, new here) and record (core and die area from the wider outline and the setup figure, before the figures table took this run's figures); drc, IR drop, gatesim and the rest pass"
ci-check-47b29d1,47b29d1 (scratch build folder),all,make ci,,,,,,,,,"make ci BUILD=<scratch folder> after this session's flow changes: exit 0 in about 7 min; the top's lock, design, bench, coverage and mutants pass (SIGNOFF PARTIAL, 5 passed, the rest not run by design), the lane through placement and the early runs pass"
top-grt-14,47b29d1,ulrx_top,global route (on the final views),-21.7,-52.3,"-51.9 (txrd_middle to txrd_out, wires without parasitics at this stage)",0,,37478,,,"the top on the final views of lane-route-10 and merge-route-10 (make -o handoff, since the lane's stage stamps predate the report-only change of 13d0b47), die 433.188 x 201.960 um; tree balanced to 633.5 ps at SS with 84 delay buffers, 1,369 hold buffers; global route with no overflow, 42 hold buffers, worst setup buf_wr_ready into u_merge; detailed route started at the end of the session, so no routed database, views or sign-off run"
top-route-14,47b29d1,ulrx_top,detailed route (running at the end of the session),,,,0,"15903, 3024, 2257, 229, 132, 99, 52, 52",,,,"the top of top-grt-14 in detailed route on six threads: 52 markers after eight passes in 34 min when the session's records were written (the trial on early views reached none after 14 passes); no routed database, ECO, views or sign-off run from this build"
merge-grt-10,7db17e6,ulrx_merge,global route (stopped),-102.4,-1784.4,24.7,,,,,,"the merge rebuilt unchanged from an empty folder on a new machine, the same figures as merge-route-9 at the tree stage (3,431 hold buffers, 337.8 ps max clock) and at global route; its databases served the analyses of merge-cts-10a and merge-grt-10b, and it was stopped at the start of detailed route"
merge-cts-10,8acb840's parent with the 20% allowance,ulrx_merge,clock tree (stopped at global route),10.0,0.0,22.4,,,,,51.1,"core 79.92 x 186.84 um; whole BUFx12 delay buffers took the tree from 264.9 to 297.7 ps against the aim of 308.4 ps, the next step 22 ps, which led to sizing each delay buffer (8acb840)"
lane-route-10a,7db17e6,ulrx_lane,detailed route (stopped),,,,,,,,,"the lane rebuilt unchanged from an empty folder, stopped in detailed route when the tree stage's scripts changed (8acb840); its tree and global route matched lane-route-9"
