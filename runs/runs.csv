Run,Netlist cells,Stage reached,WNS (ps),TNS (ps),Hold (ps),Overflow,DRC,Area (um2),Minutes,Record
synth_first,"41,141",synthesis,,,,,,"5,361",1.5,synth_first.rst
place_first,"41,141",placement,-349.4,-349.4,-11.7,,,"17,602",7.5,place_first.rst
pdn_m7,"41,141",grid (failed PDN-0179),,,,,,,,pdn_m7.rst
synth_138k,"138,480",synthesis,,,,,,"18,674",3.5,synth_first.rst
early_pdn,"138,480",early sign-off (sdc failed),,,,,,,11,early_pdn.rst
place_138k,"138,480",global placement (aborted),,,,,,,35,place_aborted.rst
place_183k,"183,560",repair (stopped),,,,,,,12,place_aborted.rst
place_156k,"155,890",placement (no setup repair),-468.8,"-766,412",-12.4,,,"36,650",5.2,place_156k.rst
cts_trial_1,"155,890",clock tree (all clock nets),-526.0,"-1,168,514",-498.7,,,,3.2,cts_trial.rst
cts_trial_2,"155,890",clock tree (listed nets),-494.0,"-1,121,328",-487.9,,,,3.4,cts_trial.rst
ci_flow,"151,848",quick placement + early sign-off (passed),,,,,,,12.9,ci_flow.rst
place_154k,"154,125",placement (no setup repair),-507.7,"-492,807",-11.7,,,"36,392",11.1,place_154k.rst
place_setup_repair,"155,572",placement with setup repair,-10.1,-52.7,-12.7,,,"36,679",18.2,place_setup_repair.rst
cts_listed,"155,572",clock tree and repair (listed nets; clocks on the ports),-258.3,-583,-138.1,,,"40,557",23,cts_split.rst
cts_root,"155,572",clock tree (clocks at the mux outputs),-404.8,,-165.5,,,,3.0,cts_split.rst
cts_split,"155,572",clock tree (clocks at the mux outputs; gates split),"-1,048.2",,-107.2,,,,3.1,cts_split.rst
cts_split_repair,"155,572",repair on the split tree,-227.1,-501,-81.5,,,"39,826",11,cts_split.rst
grt_split,"155,572",global route (hold repair not ended when this record was written),-185.2,-348,-87.4,0,,,,grt_split.rst
hold_cells,"155,572",second repair of cts_split_repair with the hold cells,-227.1,-432,3.6,,,"40,377",6.4,full_first.rst
grt_hold_cells,"155,572",global route of hold_cells (no hold repair),-170.2,"-1,170",-35.7,0,,,24.5,full_first.rst
route_clip7,"155,572",detailed route of grt_hold_cells (7-gcell clips; stopped at 40 GB),,,,,,,30,full_first.rst
full_first_place,"155,572",synthesis to placement (committed flow),-10.4,-88,-15.0,,,"36,683",24,full_first.rst
full_first_cts,"155,572",clock tree and repair with the hold cells,-240.1,"-10,903",-4.7,,,"40,392",16,full_first.rst
full_first_grt,"155,572",global route,-197.8,-414,-25.8,0,,"40,472",29,full_first.rst
route_clip4,"155,572",detailed route (4-gcell clips; out of memory at 60%),,,,,,,31,full_first.rst
route_clip2,"155,572",detailed route (2-gcell clips; stopped at 30%),,,,,,,26,full_first.rst
route_clip3,"155,572",detailed route (3-gcell clips; out of memory after 80%),,,,,,,50,full_first.rst
route_clip2_full,"155,572",detailed route (2-gcell clips; first pass at 70 percent when landed),,,,,,,70,full_first.rst
route_full,"155,572","detailed route, fill, GDS (7-gcell clips, swap; stopped by its time budget after three steps)",,,,,700,"40,472",146,route_full.rst
route_repair,"155,572",repair passes on the routed database (stopped at 40% of the first pass),,,,,668,,31,route_full.rst
signoff_full,"155,572",full sign-off run of the layout of route_full (SIGNOFF FAIL),-148.9,"-1,500",-74.6,,229,"40,472",158,route_full.rst
route_repair2,"155,572","repair passes on the route of route_full, fill, GDS (12 threads; stopped by its time budget after two passes)",,,,,142,"40,472",114,route_repair2.rst
signoff_repair2,"155,572","sign-off checks on the layout of route_repair2 (14 checks by --only; crossings and drc mended after it)",-30.5,"-1,191",-74.6,,,"40,472",35,route_repair2.rst
eco_trial,"155,572","ECO edits with clock leaf nets split (hold -79.5 ps after repair; stopped before routing)",,,-79.5,,,,10,eco_first.rst
eco_first,"155,572","ECO edits on the route of route_repair2 (own extraction, before routing); its routing stopped at 30% of the first pass with 3,287,743 violations, from wires changed by the extraction in the edit session",5.0,0,5.0,,,,14,eco_first.rst
eco_second,"155,572","ECO edits as committed, extraction in its own process (before routing; a 30 um window of the edited database holds 594 rule markers, against 633 on the repaired route)",5.0,0,5.0,,,,15,eco_first.rst
eco_route,"155,572","routing of the ECO edits of eco_second (two repair passes, 12 threads; 2,776 shorts; not in the chain)",,,,,"5,164",,119,eco_first.rst
clock_probe,"155,572","clock-tree trials on the placed database of route_full's chain (insertion 486.4 ps and skew 96.7 ps at SS, 326.4 and 79.6 ps at FF, estimated parasitics)",,,,,,,90,clock_probe.rst
reflow_clock,"155,872","synthesis to global route with the clock and port changes (4 threads; no overflow; insertion 487.6 ps and skew 94.1 ps at SS)",0.1,0,-52.8,0,,"40,767",74,reflow_clock.rst
grt_hold,"155,872","global route of reflow_clock with hold repair on its parasitics and a second repair_design (4 threads; 1,491 hold buffers; no overflow)",0.1,0,-6.0,0,,"41,072",67,reflow_clock.rst
route_reflow,"155,872","detailed route of grt_hold to no router violation in six steps (12 threads), repair skipped, fill and GDS",,,,0,0,"41,072",139,route_reflow.rst
signoff_reflow,"155,872","17 sign-off checks on the layout of route_reflow (lvs, drc, crossings, equiv, gatesim pass; slack, electrical, rtl listed); routing, ir and the audits not run",-52.5,"-1,863",-50.4,,,"41,072",28,route_reflow.rst
ir_reflow,"155,872","sign-off ir on the layout of route_reflow (pass: 1.42% VDD, 1.40% VSS)",,,,,,"41,072",16,route_reflow.rst
signoff_repair2_full,"155,572","the whole sign-off command and the own checks on the layout of route_repair2 (SIGNOFF FAIL: record; rtl, routing, lvs, slack, clocks, electrical listed)",-30.5,"-1,191",-74.6,,46,"40,472",175,route_repair2.rst
record_repair2,"155,572","sign-off slack and exceptions with --record on the layout of route_repair2 (runs/signoff.csv renewed; slack listed, exceptions pass)",-30.5,"-1,191",-74.6,,,,91,route_repair2.rst
tree_top,"155,872","clock trees on reflow_clock's placement: drawn top level to 16 taps, builder local trees (insertion 538.1 ps and skew 159.5 ps at SS, estimated parasitics)",,,,,,,22,clock_tree_trials.rst
tree_drawn,"155,872","clock trees on reflow_clock's placement: whole core tree drawn, inverter levels (599.5 ps at SS before balancing; balancing stopped after 45 minutes)",,,,,,,60,clock_tree_trials.rst
tree_drawn2,"155,872","clock trees on reflow_clock's placement: drawn tree, SRAMs on drivers of their own, 9 levels (insertion 466.7 ps and skew 71.5 ps at SS, 346.1 and 57.2 ps at FF)",,,,,,,14,clock_tree_trials.rst
fin_trim,"155,872","guides removed from route_reflow's final database (369 to 318 MB)",,,,,,,2,stage_times.rst
drt_jemalloc,"155,872","detailed route of grt_hold with jemalloc, stopped at 20% of the first step (37.5 GB against 39.4 GB)",,,,,,,5,stage_times.rst
reflow_tree,"157,254","synthesis to global route with the drawn tree, lane copies, scan enable tree and scan hold cells (8 threads; no overflow; insertion 505.2 ps and skew 101.8 ps at SS on global routes)",-28.6,-184,-24.4,0,,"39,369",70,reflow_tree.rst
reflow_tree_route,"157,254","detailed route of reflow_tree to no router violation in four steps (12 threads), repair skipped, fill and GDS",,,,0,0,"39,369",78,reflow_tree.rst
signoff_tree,"157,254","17 sign-off checks on the layout of reflow_tree (lvs, drc, crossings, equiv, gatesim, rtl pass; slack and electrical listed); routing, ir and the audits not run",-65.9,-867,-52.6,,,"39,369",20,reflow_tree.rst
views_first,"157,254","hand-off views of the layout of reflow_tree built and read back (make views, 6 threads)",,,,,,,13,views_first.rst
eco_tree,"157,254","ECO on the route of reflow_tree (695 swaps, 4 buffers, 834 hold cells in an R400 and a shift round); routed in place it stopped with DRT-1231; routed again from the guides to no router violation in four steps (12 threads), fill and GDS",,,,,0,"39,418",125,eco_tree.rst
signoff_eco,"157,254","sign-off checks on the layout of eco_tree (hold met in every mode and corner; setup and slew listed; ir passes; routing and clocks stopped before they ended)",-9.1,-12.7,,,,"39,418",58,eco_tree.rst
eco_swap,"157,254","swap round on the route of eco_tree (38 cells and one slew driver, no wire changed), fill and GDS",4.5,0,0.3,,0,"39,418",6,eco_tree.rst
signoff_swap,"157,254","17 sign-off checks with --record on the final layout of eco_swap (slack and electrical pass, rows removed)",4.5,0,0.3,,,"39,418",26,eco_tree.rst
rate_switch_first,"157,254","timed gate-level rate switch on the layout of reflow_tree at SS and FF (94 packets match; steady low pulses under half a pll_a period, listed)",,,,,,,47,rate_switch_first.rst
rate_switch_swap,"157,254","timed gate-level rate switch on the final layout of eco_swap at SS and FF (94 packets match; the pulse figures of rate_switch_first)",,,,,,,25,eco_tree.rst
views_swap,"157,254","hand-off views of the final layout built and read back in one make views (6 threads; every read-back passes)",,,,,,,14,eco_tree.rst
signoff_rc,"157,254","routing and clocks checks on the final layout, stopped 9 minutes into the clocks audit (its routing tiles waited for memory)",,,,,,,25,eco_tree.rst
signoff_routing,"157,254","routing check alone on the final layout: no rule violation, short or open; the markers of two tiles' first checks (45 and 8) were not confirmed by their re-checks",,,,,,,20,eco_tree.rst
signoff_final,"157,254","the whole sign-off command on the final layout of eco_swap with --record: SIGNOFF OPEN, 27 checks pass, clocks open (TT clock slew 130.7 ps at 384 pins, pll_a port-register skew 58.6 ps at SS)",+4.5,,+0.3,,0,,86,signoff_final.rst
tree_span,"157,254","tree stage with leaf groups split by span (30 um) on the placement of chain_clean: TT clock-pin slew 55.5 ps on placement estimates (161.8 ps before); insertion 469.3 ps and skew 77.6 ps at SS",,,,,,,12,signoff_final.rst
v1_pitch,"157,254","detailed route of chain_clean's global route with the M1-M2 rail cuts every 216 nm (12 threads, stopped in step 1): 29.4 GB at 20% of step 0, 45.2 GB at its end, 1,053 s",,,,,55579 after step 0,,22,stage_times.rst
v1_base,"157,254","the same route with the flow's grid (rail cuts every 36 nm), stopped at 80% of step 0: 42.7 GB at 20%, 44 GB and 10 GB of swap at 80%",,,,,,,21,stage_times.rst
chain_clean,"157,254","make grt at ac56988, then make gds at ef73330 from a clean clone (new grid and tree): route 55.7 min on 12 threads, no violation; ECO setup -24.5 ps left; route in place stopped with DRT-1231; full reroute not ended at landing",-24.5,-40.8,-0.06,0,0,"40,172",,chain_clean.rst
release_1,"157,254","make signoff from a clean checkout of commit 229c060 (release 1.0), 363 minutes, exit 0: SIGNOFF OPEN, 27 checks pass, clocks open (TT clock slew 127.4 ps at 366 pins, pll_a port-register skew 56.9 ps at SS); own checks pass but the listed clock check and rate switch",+9.5,,+2.2,0,0,,363,release_1.rst
tree_gate,"157,254","tree stage and tree repair on release_1's placement with leaf groups of at most 45 um and ICGx8DC over 30 um: probe slew 44.5 ps (163.3 ps default); setup -115.8 ps at the tree repair, and with a node fan-out of 11 -0.65 ps there but -189.9 ps and hold -40.0 ps at global route",-189.9,,-40.0,0,,,,tree_gate.rst
clock_eco,"157,254","ECO stage of commit 1fe45dc with its clock repairs on release_1's routed database, then the shift round, the ECO route (94.6 min, 0 violations), swaps, fill and GDS: probes read 0 of 41,778 clock pins over 60 ps at TT (51.3 ps worst), port registers 45.1 ps at SS (1 over, early), hold -6.59 ps at FF (3 endpoints), 287 scan-enable pins over the slew limit (sign-off electrical fails: 253 pins over at SS, 605.3 ps, run signoff_clock_eco); the repair stays off by default",+10.65,,-6.59,0,0,,,clock_eco.rst
clock_eco2,"157,254","ECO stage of commit a36f35d with its clock repairs on release_1's routed database, then the shift round, the ECO route (82.3 min, 0 violations), swaps, fill and GDS: probes read 0 of 41,778 clock pins over 60 ps at TT (52.0 ps worst), port registers within 31.3 ps of the mean at SS, no slew violation; the whole sign-off command (run signoff_clock_eco2) passes every check but the clocks check's stale pending row",+7.8,,+2.3,0,0,,,clock_eco2.rst
release_2,"157,254","SIGNOFF_ARGS=--record make signoff from a clean checkout of commit 275c861 (release 2.0), 345 minutes, exit 0: SIGNOFF PASS, 27 checks pass (clock slew 54.7 ps at TT, port-register skew 34.2 ps); own checks pass but the listed clock check and rate switch",+4.7,,+1.7,0,0,,345,release_2.rst
pass3_trial,"158,035","make gds of commit 63be588 from a clean clone, ended in the ECO's route by the session's end: global route 0 overflow with setup -116.1 ps at its end; detailed route to 0 violations in 70 minutes; routed setup -104.8 ps (MAC inputs behind three hold cells, u_reasm output select); ECO round in R400 left setup -113.6 ps and hold -23.7 ps, so the flow does not close this RTL; early sign-off checks pass on its placement; the timed rate switch on the global-route database passes its packets at SS, and its lost-packet copy fails as it must",-113.6,,-23.7,0,0,"33,174",,pass3_trial.rst
pass3_flow,"158,035","flow of commit 9093f98 from the tree on, on pass3_trial's placement: global route 0 overflow, setup +14.8 ps and hold -22.8 ps at its end (MAC inputs +21.7 ps); detailed route to 0 violations in 110 minutes; routed setup -46.3 ps (TNS -421.7 ps) and hold -40.2 ps; ECO round in R400 +10.3 ps after 555 swaps, -56.1 ps after the clock edits and 4,384 hold cells on its estimate; ECO route not finished within the session, no sign-off check",-56.1,,-21.6,0,0,,,pass3_flow.rst
release_3,"158,035","SIGNOFF_ARGS=--record make signoff from a clean checkout of commit c83a6fe (the RTL of the four mends), 308 minutes, exit 2: SIGNOFF FAIL, slack fails on hold -9.25 ps at FF in every mode (2 endpoints, u_reasm.b_data[437] to u_reasm.skid_second[502]), 26 checks pass (clock slew 52.1 ps at TT, port-register skew 40.0 ps); own checks pass but the listed clock check and rate switch",+4.1,,-9.25,0,0,"28,357",308,release_3.rst
hold_fix,"158,035","swap round with hold swaps, last hold round and its route in place (flow of commits b9538a4 to 75f08bb) on release_3's route: 2 cells slowed, 4 hold cells, route in place to 0 violations in 22 minutes; probe setup +4.14 ps, hold +2.00 ps (R400) and +0.17 ps (shift); signoff run --only slack passes (60 of 60 items); no other sign-off check",+4.1,,+2.0,0,0,,,release_3.rst
relief_off,,"ECO round in R400 on release_3's route with its clock repairs as in release_3: latest core sink 526.4 ps at SS and 390.2 ps at FF after the clock edits, spread 133.7 and 104.2 ps",,,,,,,,tree_mends.rst
relief,,"the same with the new loads of each tree net on copies of its driver (at most 8): latest core sink 519.6 ps at SS and 389.0 ps at FF, spread 126.9 and 102.9 ps",,,,,,,,tree_mends.rst
grt_m4,,"global route of release_3's tree with clock nets on M4 to M7: latest core sink 543.2 ps at SS and 417.7 ps at FF before repair, spread 136.8 and 121.9 ps",,,,,,,,tree_mends.rst
grt_m6,,"the same with node nets on M6 and M7: latest core sink 505.4 ps at SS and 383.4 ps at FF, spread 119.2 and 104.5 ps; at the global route's end setup -7.6 ps and hold -36.7 ps; not routed in detail",-7.6,-7.6,-36.7,,,,,tree_mends.rst
tree_site,,"tree stage with parent nodes off the macros on release_3's placement: latest core sink 481.3 ps at SS on the estimate (release_3's tree 489.3), tree repair setup +0.24 ps and hold +2.00 ps; stopped before the global route",+0.24,,+2.00,,,,,tree_mends.rst
tree_mends,,"tree, tree repair and global route of the flow of commit 75586f2 on release_3's placement: latest core sink 478.2 ps at SS on the estimate, tree repair setup +0.47 ps and hold +1.99 ps; global route not finished within the session",+0.47,,+1.99,,,,,tree_mends.rst
release_4,"158,027","SIGNOFF_ARGS=--record make signoff from a clean checkout of commit 75586f2 (tree mends, hold repair after the second route), 276 minutes, exit 2: SIGNOFF PASS, 27 checks pass (clock slew 52.7 ps at TT, port-register skew 26.7 ps); own checks pass but the clock check's skew at SS (108.9 ps, past its listed 102.1 ps), with insertion 463.7 ps at SS and 340.3 ps at FF and the rate switch (405.2 ps) within their listed figures",+10.1,,+2.5,0,0,"28,294",276,release_4.rst
drt_memory,"158,035","synthesis to global route from a clean clone of commit 4604e24 on a machine without swap, then one step of the detailed route stopped before 20%: router memory 7.0 GB at the step's start and 16.0 GB at 10% on 12 threads (15.1 GB on 6), about 20 MB per clip of a batch of up to 1,024",+19.96,,-12.14,0,,,80,drt_memory.rst
drt_alloc,"158,035","first steps of the detailed route on drt_memory's global route without swap: with the C library's allocator and 7-gcell clips the first step passed 42 GB in its third set; with jemalloc 8 to 11.5 GB between batches and the same violation counts, but 38 GB in the third set and past 42 GB in the fourth; with jemalloc and 4-gcell clips the step took 37.0 minutes on 7 threads, peaked at 34.4 GB and left 82,052 violations, and the second step held 31.3 GB, still rising, when stopped",,,,,"82,052",,37,drt_alloc.rst
tree_tail,"158,035","the core tree of drt_memory's global route (the tree of release_4's flow) read in R400 at SS: sinks 377.1 to 467.0 ps (spread 89.9 ps); the leaf drivers' arrival follows their wire from the top node (221 to 355 um, correlation 0.86, 0.47 ps/um), and the bottom-left quarter, where the count-balanced cuts span the macros, comes 25 to 56 ps late from level 3 on; two gate clones with groups over 100 um wide hold the latest sinks",,,,,,,,tree_tail.rst
tree_dme,"158,035","tree, tree repair and global route of commit 57fe653's flow on drt_memory's placement with parents placed to balance the wire below them (not adopted): wire from the top node to the leaf buffers 216 to 305 um against 221 to 355, core sinks 373.8 to 462.8 ps at SS (spread 89.0 ps against 89.9), gated sinks 5 ps later against free ones; setup +3.5 ps and hold -30.1 ps at the global route's end",+3.51,,-30.07,,,,65,tree_tail.rst
release_5,,"SIGNOFF_ARGS=--record make signoff from a clean checkout of commit 57fe653 on a machine of 47 GB without swap, stopped in the ECO route when the session ended: global route as release_4's; first route 82 minutes on 12 threads to 0 violations, 38 GB at its highest; ECO clock edits widened the core spread at SS from 102.0 to 108.0 ps; ECO route at 35 GB when stopped",,,,0,,,196,release_5.rst
tree_span60,,"tree, tree repair and global route of commit a75820a's flow on release_6's placement with leaf groups split at a 60 um span (not adopted): core sinks on the tree stage's placement estimate 391.0 to 467.2 ps at SS (76.2 ps against 81.8), but on the global route before repair 369.9 to 520.7 ps (150.8 ps against 106.6); stopped in the global route's repair",,,,,,,91,tree_span60.rst
release_6,"158,035","SIGNOFF_ARGS=--record make signoff from a clean checkout of commit a75820a on a machine of 47 GB without swap (router on 14 threads), stopped in the ECO route when the session ended: global route, first route and ECO R400 round as release_5's; first route 132.5 minutes to 0 violations, 37.5 GB at its highest; routed core sinks 361.0 to 463.0 ps at SS, 108.0 ps after the ECO clock edits; ECO route 30.6 GB at its highest to 60% of its first step",,,,0,,,350,release_6.rst
