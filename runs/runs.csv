run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synthesis_slots4,synthesis,-0.904,-46.44,,,,1496722,PEAK_SLOTS 4 kept. Ideal clocks and no repair
synthesis_slots3,synthesis,-1.085,-48.00,,,,1414480,PEAK_SLOTS 3
grid_metal5_trial,grid,,,,,,,Failed. Metal5 straps over the cells block the rails' via stacks so the grid keeps Metal5 over the banks only
frozen_placed,placement,0.588,0.000,,0,,1573737,Worst of both clocks in both modes. Utilization 68.6% overall and 52.0% at the start
tree_alone_trial,cts,,,,,,,Read registers up to 73 ps ahead of bank 5 without buffers so the read-clock buffers stay
frozen_routed,cts,0.473,0.000,0.094,,,,148 read-clock buffers and 563 delay cells
grt_adjust_trial,global_route,,,,0,,,First routes 12795 tracks over at 0.65/0.5/0.15 and 7583 at 0.6/0.3/0.1 (kept)
frozen_routed,global_route,0.464,0.000,0.101,0,,,
first_extracted_route,detailed_route,0.503,0.000,0.085,,0,,Before the repair round after routing. Least read lead 33 ps
frozen_routed,final,0.220,0.000,0.124,0,0,1592955,Slow setup and fast hold on extracted wires. Antennas 0. 687 delay cells. DRC is the router's check
ci_gates,placement,,,,,,,Six broken inputs and each stops the placement stage
signoff_first_whole,signoff,0.361,,0.076,,,,Earlier outline. Electrical failed on 11 RESET_B pins up to 1.055 ns against 1.0 ns and structure on 22 unlisted unread inputs
signoff_frozen,signoff,0.228,,0.130,,,,Layout of run frozen_routed. Electrical failed on 18 RESET_B pins behind the buffered tie net up to 1.532 ns
tie_per_pin_trial,placement,,,,,,,Failed. One tie cell per tied pin cleared the RESET_B slews but added 4800 cells and put the Y channel at 75.2%
signoff_tie_fix,signoff,,,,,,,Tie net fixed and no repair margins. Electrical failed on 3 SCE pins of clock gates up to 1.003 ns
final_placed,placement,0.668,0.000,,0,,1572791,Worst of both clocks in both modes. 2445 tie cells. Utilization 68.4% overall and 71.5% and 71.9% in the channels
final_routed,cts,0.201,0.000,0.098,,,,138 read-clock buffers and 582 delay cells
final_routed,global_route,0.207,0.000,0.100,0,,,
final_first_extract,detailed_route,0.299,0.000,0.041,,0,,Before the repair round after routing. Read registers up to 16 ps ahead of bank 6
final_routed,final,0.299,0.000,0.107,0,0,1591024,Slow setup and fast hold on extracted wires. Antennas 0. 657 delay cells. DRC is the router's check
signoff_final,signoff,0.248,,0.128,,,,Electrical and slack checks alone on the DEF of run final_routed. Electrical 19 of 19 and slack 30 of 30
signoff_whole_final,signoff,0.248,0.000,0.128,0,0,1963790,Whole sign-off run on the layout of run final_routed: SIGNOFF PASS with 29 checks passed. IR drop 0.077% on VDD. Power 94.2 mW. Area is the die
signoff_clean_build,signoff,0.248,0.000,0.128,0,0,1963790,make signoff from a fresh checkout: every stage rebuilt and SIGNOFF PASS with 30 checks including record. Stage table identical
tie_before,signoff,0.248,,0.128,,,385823,Electrical slack and placement checks on the layout of commit f62940b. 2445 tie cells. Overall utilization 68.4%. Area is the cells
tie_after,signoff,0.224,,0.102,,,373153,Same checks with tie cells split by neighbourhood: 606 tie cells. Overall utilization 65.9%. Electrical 19 of 19 and slack 30 of 30
signoff_closure,signoff,0.224,0.000,0.102,0,0,1963790,Whole sign-off under the corrected limits on the layout with tie cells by neighbourhood: SIGNOFF PASS with 29 checks. IR drop 0.091% on VSS. Power 94.6 mW. 23917 cells. Area is the die
release_1.0,signoff,0.224,0.000,0.102,0,0,1963790,make signoff from a fresh clone of commit c822893 (tag v1.0) in 1628 s: every stage to GDS and the project checks passed and SIGNOFF PASS with 29 checks including record. Area is the die
eco1_trial1,signoff,0.131,0.000,0.108,0,,1963790,ECO 1 first full layout (finish script's slack) and sign-off without function checks: structure found 83 undriven pins because the dead-cell sweep removed 172 live drivers and parasitics missed 67 nets on unescaped names. Area is the die
eco1_trial4,signoff,0.188,0.000,0.116,0,0,1963790,ECO 1 whole sign-off: electrical failed on 3 pins at 1.068 ns of slew at slow after one repair round and goals on 4160 added cells against 4100. Everything else passed. Area is the die
eco1_closure,signoff,0.222,0.000,0.116,0,0,1963790,ECO 1 whole sign-off on the layout of commit 2285da3 with two repair rounds against scaled wire capacitance: SIGNOFF PASS pzr-eco1 with 30 checks. 24371 cells. Power 94.9 mW. IR drop 0.094% on VSS. Area is the die
release_1.1,signoff,0.222,0.000,0.116,0,0,1963790,make signoff from a fresh clone of commit d5e25b3 in 3215 s: both layouts to GDS and every project check on each passed; SIGNOFF PASS pzr with 29 checks and SIGNOFF PASS pzr-eco1 with 30 checks including record. Figures are those of pzr-eco1. Area is the die
eco1_mut_s2,signoff,,,,,,,Mutant check alone with --seed 2 on the patched RTL of release 1.1: 25 of 30 caught (bar 26) and the five survivors of the same draw on release 1.0. None in the new logic
eco12_trial1,final,0.249,0.000,0.088,0,0,,ECO 1 at its cut points: first layout with every untouched wire held and routed nets at the minimum spacing (flow's slack). Stage table against release 1.0: s4_ -0.193 ns and in_ -0.054 ns from new wires beside held ones and 50 fF more on the core clock trunks
eco12_trial2,final,0.237,0.000,0.093,0,0,,Routed nets at twice the spacing: s4_ -0.099 ns. The staging gate on the axi_clk port net still delayed the core tree through the rerouted port net. s14_ -0.079 ns through a core reset copy with new loads
eco12_trial3,final,0.229,0.000,0.036,0,0,,Staging gate on an axi_clk leaf: s4_ back to -0.185 ns and every core path's clock still 0.06 ns later; new wires ran beside the core clock trunks
eco12_trial4,final,0.236,0.000,0.111,0,0,,Keep-outs of 1 um beside clock wires on Metal4 and Metal5: the core tree's delay as in release 1.0; s4_ -0.137 ns and s14_ -0.069 ns left. Frozen check alone: 521 cells added and 1354 nets rerouted
eco12_final,final,0.235,0.000,0.108,0,0,,New reset and scan-enable buffers on the copy with most slack: s14_ -0.019 ns and s4_ -0.058 ns against release 1.0. Layout of the release 1.2 records; two builds gave the same DEF
eco12_closure,signoff,0.221,0.000,0.118,0,0,1963790,ECO 1 at its cut points: whole sign-off with --record on the layout of commit d0b8e73. 28 checks passed; drc and lvs failed on a GDS that a build beside the run was rewriting and passed on the current GDS (drc and lvs alone). 515 cells added and 1346 nets rerouted. Power 94.7 mW. IR drop 0.090% on VSS. Area is the die
release_1.2,signoff,0.221,0.000,0.118,0,0,1963790,make signoff from a fresh clone of commit b224103 in 2921 s: both layouts to GDS (each equal to the project's) and every project check on each passed; SIGNOFF PASS pzr with 29 checks and SIGNOFF PASS pzr-eco1 with 30 checks including record. Figures are those of pzr-eco1. Area is the die
base2_old_tree,final,0.227,0.000,0.118,0,0,,Release 2.0 netlist without spares through the tree stage of release 1.0: core tree skew over registers and bank clock pins (read registers aside) 0.158 ns slow and 0.080 ns fast on extracted wires
base2_rules,final,0.203,0.000,0.098,0,0,,As base2_old_tree with the tree stage's estimates taken from the extraction rules: skew 0.159 ns slow and 0.086 ns fast; the tree builder spends the skew on the data paths
base2_skew_only,final,0.179,0.000,0.116,0,0,,As base2_old_tree with the tree built for skew alone (-no_timing) on the platform's wire values: skew 0.210 ns slow and 0.064 ns fast
base2_rules_skew_only,final,0.149,0.000,0.108,0,0,,Extraction-rule estimates and a tree built for skew alone: skew 0.117 ns slow and 0.077 ns fast; insertion 0.4 ns later
base2_rules_skew80,final,0.138,0.000,0.123,0,0,,Extraction-rule estimates and a timing-driven tree with an 80 ps skew limit: skew 0.143 ns slow and 0.072 ns fast. Not taken
base2_delay_cells,final,0.141,0.000,0.138,0,0,,As base2_rules_skew_only with one delay cell ahead of each read register in place of stacked buffers: skew 0.121 ns slow and 0.076 ns fast; every read register behind one cell
base2_spares,final,0.140,0.000,0.104,0,0,,As base2_delay_cells with the 37 spare clusters: the finish stage stopped on a skew of 0.172 ns slow (0.098 ns fast); global routes read 0.176 ns and the tree stage's estimates 0.134 ns
base2_tree_repair,final,,,,0,0,,"The tree repair of the placer on the global routes, for skew alone with an 80 ps limit: skew 0.149 ns slow and 0.093 ns fast; it counted the read registers' deliberate lead as skew. Not taken; its slacks were not kept"
base2_final,final,0.156,0.000,0.106,0,0,,The core tree balanced again on its global routes (25 leaves resized or delayed in the first round): skew 0.090 ns slow and 0.074 ns fast. The layout of release 2.0
base2_axi_balance,final,0.151,0.000,0.105,0,0,,As base2_final with the axi_clk tree balanced the same way: axi_clk skew 0.136 ns slow against 0.106 ns. Not taken
base2_signoff_trial,signoff,0.193,0.000,0.121,0,0,1963790,make signoff on base2_final: every project check passed with its failing case and 29 sign-off checks passed; record failed on the figures of release 1.0 (cell area 396630 um2 and wire length 1.485 m against 373153 and 1.435 m). Area is the die
base2_record,signoff,0.193,0.000,0.121,0,0,1963790,"Whole sign-off with --record on the layout of base2_final: SIGNOFF PASS pzr with 29 checks, the figures of release 2.0 recorded in runs/signoff.csv. Power 95.3 mW. IR drop 0.084% on VSS. Area is the die"
release_2.0_first,signoff,0.193,0.000,0.121,0,0,1963790,make signoff from a fresh clone of commit 4478fe2 in 1606 s: the layout to GDS (DEF equal to the project's) and every project check with its failing case passed; hand-off built and read back; SIGNOFF PASS pzr with 29 checks including record. Area is the die
release_2.0,signoff,0.193,0.000,0.121,0,0,1963790,make signoff from a fresh clone of commit a126816 in 1786 s: the layout to GDS (DEF equal to the project's and to that of release_2.0_first) and every project check with its failing case passed; hand-off built and read back; SIGNOFF PASS pzr with 29 checks including record. Area is the die
eco2_first,signoff,0.156,0.000,0.106,0,0,1963790,make eco2-gds and the project checks of make signoff in the project tree: cut of 23 spares and 64 touched nets proved before routing; routing of the 64 nets on Metal2 to Metal4 in 25 s with no violation; every check of both layouts passed with its failing case; hand-off of release 2.1 built and read back. The make's own sign-off run of release 2.0 was stopped to free the cores for eco2_record. Slacks are the finish stage's. Area is the die
eco2_record,signoff,0.193,0.000,0.121,0,0,1963790,signoff run signoff/pzr_eco2.toml --record on the layout of eco2_first in 1410 s: SIGNOFF PASS pzr-eco2 with 30 checks; frozen base layers clock tree pins outline and Via4 to TopMetal2 with 0 changes; 0 cells added removed moved or resized; 64 nets rerouted; figures of release 2.1 recorded in runs/signoff.csv. Power 95.3 mW. Area is the die
release_2.1_first,signoff,0.193,0.000,0.121,0,0,1963790,make signoff from a fresh clone of commit 8715b64 in 2920 s: releases 2.0 and 2.1 to GDS (DEFs equal to the project's) and every project check of both with its failing case passed; cut proved before routing; hand-off of release 2.1 built and read back; SIGNOFF PASS pzr (29 checks) and pzr-eco2 (30 checks) with record 20 of 20 on each. Area is the die
release_2.1,signoff,0.193,0.000,0.121,0,0,1963790,make signoff from a fresh clone of commit 661dd14 in 2808 s: releases 2.0 and 2.1 to GDS (DEFs equal to the project's and to those of release_2.1_first) and every project check of both with its failing case passed; cut proved before routing; hand-off of release 2.1 built and read back; SIGNOFF PASS pzr (29 checks) and pzr-eco2 (30 checks) with record 20 of 20 on each. Area is the die
grade_synthesis,synthesis,0.140,0.000,,,,1500634,synthesis at the grade (7.5606 ns) of the RTL with ECO 2 folded in (commit d0e1500): 19481 cells with 2769 registers; slack is its own layout estimate. Area is the cell area
grade_place1,placement,0.068,0.000,,0,,1963790,first placement at the grade with ideal clocks: every group met (s1_ bank read 0.068; s4_ 0.287; s13_ 0.354; scan pins 0.717) so no placed report named a path for the RTL. Area is the die
grade_route1,route,0.066,0.000,0.105,0,0,1963790,flow of release 2.1 at the grade: finish stage stopped on the core tree (0.187 ns at slow from 1.325 to 1.512) with the registers behind the clock gates 45 to 85 ps late at global route. Area is the die
grade_route2,route,0.072,0.000,0.096,0,0,1963790,a late leaf at the largest size grows the buffer above it and five balance rounds: core tree 0.185 ns at slow; finish stage stopped
grade_tree_skew80,cts,,,,,,1963790,tree builder's skew limit 0.08 ns in place of 0.15: the same tree as at 0.15 (131 ps at placement); dropped
grade_centre,route,0.117,0.000,0.107,0,0,1963790,balance centre no more than 60 ps below the latest leaf: core tree 0.115 ns (slow) and 0.073 ns (fast); worst setup on the scan inputs and the bank read
grade_measured,route,0.015,0.000,0.113,0,0,1963790,every leaf's driver size tried and measured: core tree 0.111 ns at slow; worst setup on the scan inputs (padding from the 0.1 ns hold repair); dropped for grade_centre
grade_route5,route,0.112,0.000,0.050,0,0,1963790,grade_centre with the reset and scan ports padded to 0.05 ns of hold at both corners: scan inputs +0.35 to +0.40 ns of setup; core tree 0.120 ns at slow
grade_first,signoff,,,,0,,1963790,signoff run signoff/pzr_grade.toml on grade_route5 (stopped by hand during DRC after 26 checks): slack passed; clocks FAIL with 170 of 2843 clock pins over the 150 ps slew limit at the typical corner (183.5 ps) where the balance had made leaf drivers smaller
grade_slew_guard,route,0.077,0.000,0.085,0,0,1963790,no smaller leaf driver above 0.2 ns of slew (a buf_1 ahead instead) with the centre moving each round: core tree 0.224 ns at slow; finish stage stopped
grade_buffers,grt,,,,0,,1963790,early leaves buffered with sg13g2_buf_1 and the centre fixed: latest leaf 1.547 ns at global route against 1.481 before; stopped by hand
grade_route6,route,0.096,0.000,0.051,0,0,1963790,buffer ahead of an early leaf sized by measurement with the centre fixed and no smaller driver and one more balance on the first extraction: core tree 0.124 ns (slow) and 0.081 ns (fast); register clock pins at most 0.201 ns of slew at slow; DEF equal to that of the same flow in another folder. Release 3.0 layout
grade_record,signoff,0.058,0.000,0.101,0,0,1963790,signoff run signoff/pzr_grade.toml --record on the layout of grade_route6 in 1546 s beside pzr_record: SIGNOFF PASS pzr-grade with 29 checks; setup +0.058 ns at 132.26 MHz; 105.6 mW; IR 0.148%; figures written to runs/signoff.csv. Area is the die
pzr_record,signoff,0.466,0.000,0.101,0,0,1963790,signoff run signoff/pzr.toml --record on the layout of grade_route6 in 1524 s beside grade_record: SIGNOFF PASS pzr with 29 checks; setup +0.466 ns at 120.24 MHz; 96.0 mW; IR 0.134%; figures written to runs/signoff.csv. Area is the die
release_3.0,signoff,0.466,0.000,0.101,0,0,1963790,make signoff from a fresh clone of commit 18826ac (tagged v3.0) in 3444 s: the layout at the grade to GDS (DEF equal to the project's) and every project check with its failing case passed; hand-off built and read back; margin timed; SIGNOFF PASS pzr (29 checks) and pzr-grade (29 checks; setup +0.058 ns at 132.26 MHz) with record 20 of 20 on each. Area is the die
rel30_rebuild,route,0.096,0.000,0.051,0,0,1963790,release 3.0 rebuilt from commit 18826ac in a worktree of its own for the comparison of release 4.0: both committed stage tables of 3.0 match its routed database; its hand-off is the reference of make compare-views
mt_check_function,function,,,,,,,signoff run --only lock design bench coverage mutants on the release 4.0 sources before the fault cases were extended: passed; mutants 26 of 30 with two survivors in the test channels
mt_route1,route,0.022,0.000,0.063,0,0,1963790,first release 4.0 layout at the grade: channels 72.7% placed; core tree 0.136 ns (slow) and 0.098 ns (fast)
mt_first_grade,signoff,0.036,0.000,0.091,0,0,1963790,signoff run signoff/pzr_grade.toml on mt_route1: 28 checks passed; clocks failed on a slew of 162.68 ps at seven read registers of bank 5 behind one dlygate4sd1_1 (fix: at most four clock pins a read-clock delay cell)
mt_route2,route,-0.027,-0.109,0.031,0,0,1963790,read-clock delay cells split: bank 5's read registers 0.021 ns behind their bank and the bank read into s1_data[187] 27 ps short at the grade (fix: route stage margin 0.08 ns)
mt_route3,route,-0.025,-0.030,0.031,0,0,1963790,scan_out[6] 25 ps short behind a dlygate4sd3_1 that a hold repair grew with 0.289 ns of hold left; bank 3's read registers 1 ps short (fix: ECO stage 9_eco)
mt_route4,route,0.003,0.000,-0.032,0,0,1963790,ECO stage: 11 read-register delay cells and two ports padded in two rounds (26 nets routed again); hold as the finish stage timed it with the constraints read before extraction
mt_slack4_grade,signoff,0.034,0.000,0.091,0,0,1963790,signoff run signoff/pzr_grade.toml --only slack clocks electrical on mt_route4: passed
mt_slack4,signoff,0.319,0.000,0.091,0,0,1963790,signoff run signoff/pzr.toml --only slack clocks electrical on mt_route4: passed
mt_route5,route,0.003,0.000,0.057,0,0,1963790,finish stage reads the constraints after extraction; DEF equal to mt_route4. Both sign-offs passed on it (106.0 and 96.4 mW) but the reset simulation of its routed netlist read the memory test unknown after a core reset ahead of the first AXI reset (finding B6; fix in the RTL)
mt_route_pad,route,,,,,,,trial of hold padding at the roots of broadcast bank inputs before the clock tree stage's repair: one root padded; the finish stage stopped on a core tree skew of 0.153 ns; not kept
mt_route6,route,0.109,0.000,0.054,0,0,1963790,release 4.0 layout with the START arming: ECO stage changed nothing; core tree 0.143 ns (slow) and 0.118 ns (fast); no router violation; global route left one gcell edge one track over its adjusted capacity with free tracks (GRT-9010)
mt_grade_record,signoff,0.100,0.000,0.070,0,0,1963790,signoff run signoff/pzr_grade.toml --record on mt_route6 in 12 minutes: SIGNOFF PASS pzr-grade with 29 checks; setup +0.100 ns at 132.26 MHz; 105.7 mW; IR 0.108%; figures written to runs/signoff.csv. Area is the die
mt_pzr_record,signoff,0.524,0.000,0.070,0,0,1963790,signoff run signoff/pzr.toml --record on mt_route6 in 12 minutes after mt_grade_record: SIGNOFF PASS pzr with 29 checks; setup +0.524 ns at 120.24 MHz; 96.1 mW; IR 0.098%; figures written to runs/signoff.csv. Area is the die
ir30,signoff,,,,,,1963790,signoff run signoff/pzr.toml --only ir on rel30_rebuild: worst node input4085 on VDD at (9.80 813.02) with 1.61 mV (0.134%); a 5 nm pin overlap at x 56.655 carries the dead end's 23.4 uA with a step of 0.57 mV
mt_power,power,,,,,,,make memory-test-power on mt_route6 (flow estimate): traffic 104.0 and 114.0 mW and inside a memory test run 59.7 and 65.6 mW at 120.24 and 132.26 MHz
release_4.0,signoff,0.524,0.000,0.070,0,0,1963790,make signoff from a fresh clone of commit 152296f (tagged v4.0) with an empty home folder in 1962 s: the layout at the grade to GDS (DEF equal to the project's) and every project check with its failing case passed; hand-off built and read back; margin timed; power of a memory test run estimated; SIGNOFF PASS pzr (29 checks) and pzr-grade (29 checks; setup +0.100 ns at 132.26 MHz) with record 20 of 20 on each. Area is the die
rel40_rebuild,signoff,0.100,0.000,0.070,0,0,1963790,make signoff in a fresh clone of commit 152296f outside the project tree with an empty home folder in about 30 minutes: SIGNOFF PASS pzr and pzr-grade with record 20 of 20; 10_final.def equal byte for byte to that of run release_4.0; its hand-off is the reference of compare-views. Area is the die
r50_base,route,0.096,0.000,0.056,0,0,2004040,release 5.0 outline (1729.44 x 1158.78 um) with the rail-end straps and release 4.0's scan_en repair: core tree 0.105 ns (slow) and 0.143 ns (fast); one gcell edge over its adjusted capacity beside the X south bank's corner
r50_tree,route,0.112,0.000,0.051,0,0,2004040,designed scan_en tree: hold repair first turned a free region buffer into a delay cell (1.17 ns); with the instances held the setup arc was 1.415 ns (root padding; a scattered leaf; a clock gate clocked at 0.378 ns five buffers deep)
r50_gates,route,0.111,0.000,0.052,0,0,2004040,clock gates on their own leaves and buffers sized by span: scan_en setup arc 1.098 ns (core_clk) and 1.055 ns (axi_clk); regions placed 68.4/68.0/68.2%; one gcell edge over its adjusted capacity beside the Y north bank's corner (84 nets cross there)
r50_routability,route,0.111,0.000,0.052,0,0,2004040,congestion-driven global placement on r50_gates: the same layout and the same edge over capacity; dropped
r50_mouth,route,0.135,0.000,0.056,0,0,2004040,half-density strip 21.6 um wide at the column's west edge between the channels: the edge over capacity moved beside the X north bank's corner
r50_final,route,0.108,0.000,0.062,0,0,2004040,strip as high as the banks: no gcell edge over its adjusted capacity after the last global route; no router or antenna violation; core tree 0.122 ns (slow) and 0.107 ns (fast); placed 69.9/69.6/66.7%; scan_en arcs 0.621 ns setup and 0.541 ns hold at slow; ECO stage: 6 port paddings
r50_narrow,route,0.086,0.000,0.051,0,0,2004040,strip 14.4 um wide: two gcell edges over their adjusted capacity; the strip stays 21.6 um
r50_grade_record,signoff,0.072,0.000,0.105,0,0,2004040,signoff run signoff/pzr_grade.toml --record on r50_final in 12 minutes: SIGNOFF PASS pzr-grade with 29 checks; setup +0.072 ns at 132.26 MHz (bank 6 read into s1_data); 105.9 mW; IR 0.081%; figures written to runs/signoff.csv. Area is the die
r50_pzr_record,signoff,0.518,0.000,0.105,0,0,2004040,signoff run signoff/pzr.toml --record on r50_final in 12 minutes after r50_grade_record: SIGNOFF PASS pzr with 29 checks; setup +0.518 ns at 120.24 MHz; 96.2 mW; IR 0.074%; figures written to runs/signoff.csv. Area is the die
r50_power,power,,,,,,,make memory-test-power on r50_final (flow estimate): traffic 104.0 and 115.0 mW and inside a memory test run 60.0 and 66.0 mW at 120.24 and 132.26 MHz
release_5.0,signoff,0.518,0.000,0.105,0,0,2004040,make signoff from a fresh clone of commit b6d3870 (tagged v5.0) with an empty home folder in 1885 s: the layout at the grade to GDS (DEF equal to the project's) and every project check with its failing case passed; hand-off built and read back; margin timed; power of a memory test run estimated; SIGNOFF PASS pzr (29 checks) and pzr-grade (29 checks; setup +0.072 ns at 132.26 MHz) with record 20 of 20 on each and the die-area goal met. Area is the die
r60_first,route,0.085,0.000,0.181,590,,2004040,first link spy RTL: the memory test unit and the status and configuration registers drawn into the Y channel by the spy word merged into the read data; core tree 0.241 ns stopped the finish stage; wire 10% over release 5.0
r60_trace,place,,,,,,2004040,placement variants: without the spy word in the read data the units stay in the column; a fence for them acted as an exclusive region and cost 0.43 ns at placement; holding the read data registers at their pins did not help
r60_read_join,route,0.053,0.000,0.075,245,,2004040,kit cells join the spy word to the read data at its registers: units back in the column; 245 gcell edges over between the bank columns from a gate pairing banks 3 and 4
r60_cuts,route,0.091,0.000,0.060,6,,2004040,register cuts of the specification; start 52.94%; 6 edges over; core tree 0.145 ns with insertion up to 1.76 ns
r60_stages,route,0.134,0.000,0.072,7,,2004040,stage registers held at the channels' east ends with a pocket density cap: 7 edges over and 0.207 ns of skew; neither kept
r60_pins,route,0.092,0.000,0.059,14,,2004040,NAND3 read join held at the read data pins: 14 edges over in the Y channel's middle; congestion-driven placement and the spy words on Metal4 and Metal5 changed nothing there
r60_pairs,route,0.082,0.000,0.052,1,,2004040,each channel's selection pairs the banks of one bank column: 1 edge over and core tree 0.105 ns; synthesized area 53.09%
r60_area,route,0.129,0.000,0.055,7,,2004040,selections enabled while a spy read is answered and the freeze in the memory test unit: start 52.93%; with the stage holds 7 edges over and 0.163 ns of skew after detailed routing
r60_eco,route,-0.010,-0.010,0.055,7,,2004040,post-route balance of the core tree in the ECO stage: 0.116 to 0.140 ns but setup down to -0.040 ns until early leaves are delayed only where their launched paths keep the slack
r60_final,route,0.096,0.000,0.053,0,0,2004040,no stage holds and no pocket cap; no gcell edge over its adjusted capacity; core tree 0.114 and 0.088 ns after the ECO stage delayed 15 early leaves; +0.503 ns at 120.24 MHz
r60_pzr_record,signoff,0.528,0.000,0.078,0,0,2004040,signoff run signoff/pzr.toml --record on r60_final beside r60_grade_record: SIGNOFF PASS pzr with 29 checks; setup +0.528 ns at 120.24 MHz; 96.5 mW; IR 0.087%; figures written to runs/signoff.csv. Area is the die
r60_grade_record,signoff,0.099,0.000,0.078,0,0,2004040,signoff run signoff/pzr_grade.toml --record on r60_final beside r60_pzr_record: SIGNOFF PASS pzr-grade with 29 checks; setup +0.099 ns at 132.26 MHz (bank 7 read into s1_data); 106.2 mW; IR 0.095%; figures written to runs/signoff.csv. Area is the die
r60_power,power,,,,,,,make memory-test-power on r60_final (flow estimate): traffic 104.0 and 115.0 mW and inside a memory test run 60.5 and 66.6 mW at 120.24 and 132.26 MHz
release_6.0,signoff,0.528,0.000,0.078,0,0,2004040,make signoff from a fresh clone of commit 8f00f5a (tagged v6.0) with an empty home folder in 1836 s: the layout at the grade to GDS (DEF equal to the project's) and every project check with its failing case passed; hand-off built and read back; margin timed; power of a memory test run estimated; spy cells counted; SIGNOFF PASS pzr (29 checks) and pzr-grade (29 checks; setup +0.099 ns at 132.26 MHz) with record 20 of 20 on each and the die-area goal met. Area is the die
rel50_rebuild,signoff,0.518,0.000,0.105,0,0,2004040,make signoff in a fresh clone of commit b6d3870 (v5.0) outside the project tree with an empty home folder in 1691 s: SIGNOFF PASS pzr and pzr-grade with record 20 of 20 each; 10_final.def equal to that of run release_5.0. Area is the die
rel60_rebuild,signoff,0.528,0.000,0.078,0,0,2004040,make signoff in a fresh clone of commit 8f00f5a (v6.0) outside the project tree with an empty home folder in 2177 s: SIGNOFF PASS pzr and pzr-grade; 10_final.def equal to that of run release_6.0; its hand-off is the reference of make compare-views. Area is the die
r61_baseline,route,0.080,0.000,0.046,0,0,2004040,make clock-stages on rel60_rebuild with release 6.0's 2 ohm a via cut: largest latency difference 23 ps from global routes to the first extraction; core tree 0.152 and 0.100 ns at the end of the route stage; the route stage added 191 balancing buffers and the ECO stage changed 16 leaves; with 20 ohm a cut its final tree is 0.123 and 0.139 ns
r61_vias,route,0.133,0.000,0.058,0,0,2004040,clock nets held to their layers with a greatest length and vias at 20 ohm a cut in estimates and extraction: 37 ps of difference; the route stage's new balancing buffers ended 50 to 87 ps late and the ECO stage made 21 changes (c1 with 20 ohm in extraction only: 52 ps)
r61_no_rebalance,route,0.145,0.000,0.051,0,0,2004040,no balancing buffer added on routed wires: ECO stage changes no leaf; core tree 0.146 and 0.115 ns; 39 ps of difference
r61_resize,route,0.094,0.000,0.051,0,0,2004040,route-stage balance by size alone on the first extraction: legalization moved cells and the ECO stage delayed up to 158 leaves; dropped
r61_after_repairs,route,0.148,0.000,0.049,0,0,2004040,last balance of the global-route stage after its repairs: 31 ps of difference; core tree 0.144 and 0.104 ns; one leaf changed by the ECO stage
r61_diameter,route,-0.059,-0.176,0.050,1,0,2004040,tree builder clusters of at most 120 and 250 um: insertion up by 0.2 and 0.9 ns and 46 to 59 ps of difference; dropped (worst of the three runs given)
r61_bank_copies,route,0.061,0.000,0.055,0,0,2004040,copies of the bank leaves' drivers beside each bank: insertion up by 0.4 ns and the ECO stage changed 59 leaves; dropped
r61_reach,route,0.120,0.000,0.057,2,0,2004040,late reach of the balance at 40 ps: 2 edges over and 0.179 ns at the route stage; dropped
r61_spacing,route,0.110,0.000,0.051,1,0,2004040,double spacing on Metal4 and Metal5 for the trunk nets: 40 to 48 ps of difference and two leaves changed by the ECO stage (worst overflow of the two runs given); dropped
r61_tree_repair,route,0.148,0.000,0.050,0,0,2004040,the layout tool's repair of the routed tree in the route stage measured 0.446 ns with gates and read registers and changed nothing; dropped
r61_bank_buffers,route,0.131,0.000,0.064,0,0,2004040,a buffer between each bank's two clock pins: core tree 0.104 and 0.106 ns at the route stage; no leaf changed by the ECO stage; 34 ps of difference; seed 3 kept 4 gcell edges over and its ECO stage changed 18 leaves
r61_final,route,0.085,0.000,0.060,0,0,2004040,clock nets' layers by the span of their pins (over 150 um on Metal4 and Metal5): no gcell edge over its adjusted capacity; core tree 0.097 and 0.104 ns at the route stage and after the finish stage; no leaf changed by the ECO stage; 37.5 ps of difference (target 30 ps missed); 1.758e6 um of wire
r61_seed2,route,0.073,0.000,0.054,0,0,2004040,final flow with PNR_SEED 2: core tree 0.122 and 0.099 ns at the route stage and 0.114 and 0.099 ns after the ECO stage whose guard delayed one leaf; 38.5 ps of difference; +0.332 ns at 120.24 MHz (flow)
r61_seed3,route,0.062,0.000,0.057,0,0,2004040,final flow with PNR_SEED 3: core tree 0.117 and 0.101 ns at the route stage and no leaf changed by the ECO stage; 59.9 ps of difference on one leaf of the Y channel's memory test registers; +0.209 ns at 120.24 MHz (flow)
r61_pzr_record,signoff,0.522,0.000,0.079,0,0,2004040,signoff run signoff/pzr.toml --record on r61_final beside r61_grade_record: SIGNOFF PASS pzr with 29 checks; setup +0.522 ns at 120.24 MHz; 96.9 mW; IR 0.090%; wire 1.758e6 um; figures written to runs/signoff.csv. Area is the die
r61_grade_record,signoff,0.123,0.000,0.079,0,0,2004040,signoff run signoff/pzr_grade.toml --record on r61_final beside r61_pzr_record: SIGNOFF PASS pzr-grade with 29 checks; setup +0.123 ns at 132.26 MHz (bank 4 read into s1_data[145]); make margin +0.116 ns at 1.12 on the same path; 106.6 mW; IR 0.099%; figures written to runs/signoff.csv. Area is the die
r61_power,power,,,,,,,make memory-test-power on r61_final (flow estimate): traffic 105.0 and 115.0 mW and inside a memory test run 61.0 and 67.1 mW at 120.24 and 132.26 MHz
release_6.1,signoff,0.522,0.000,0.079,0,0,2004040,make signoff from a fresh clone of commit 166438d (tagged v6.1) with an empty home folder in 2383 s: the layout at the grade to GDS (DEF equal to the project's) and every project check with its failing case passed (the clock report with its latency miss listed at 37.5 ps); hand-off built and read back; margin +0.116 ns at 1.12 at the grade; power of a memory test run estimated; spy cells counted; SIGNOFF PASS pzr (29 checks) and pzr-grade (29 checks; setup +0.123 ns at 132.26 MHz) with record 20 of 20 on each and the die-area goal met. Area is the die
r62_seed1,route,0.134,0.000,0.092,4,0,2004040,"one-cycle reset mend, committed flow with release 6.1's ECO stage, PNR_SEED 1: sign-off timing group +0.134 ns at 132.26 MHz and +0.281 ns at 120.24 MHz, both on scan_out[2] behind a delay cell of the tree stage's hold repair; tree two levels deeper; latency difference 29.1 ps, core tree 0.096 and 0.112 ns, ECO stage changes no leaf; spare check fails (buf_4 158 um from the link_start input buffer)"
r62_seed2,route,0.125,0.000,0.079,4,0,2004040,"the same with PNR_SEED 2: +0.426 ns at 120.24 MHz; core tree 0.161 ns at the route stage and 68 leaves changed by the ECO stage, latency difference 36.2 ps; dropped"
r62_seed3,route,0.089,0.000,0.087,9,0,2004040,"the same with PNR_SEED 3: +0.412 ns at 120.24 MHz; latency difference 36.1 ps, core tree 0.120 and 0.100 ns, no leaf changed by the ECO stage; dropped for the grade slack and the latency miss"
r62_fixed_spares,route,0.099,0.000,0.069,18,0,2004040,"seed 1 with every spare cell fixed in place from the tree stage on (flow's own final timing at the grade, not sign-off): spare check passes at 144 um, but latency difference 47.2 ps, ECO stage changes 3 leaves, 18 gcell edges over; dropped"
r62_final,route,0.175,0.000,0.092,4,0,2004040,"seed 1 with the ECO stage's spare reach and port trim: sign-off timing group +0.175 ns at 132.26 MHz (bank 0 into s1_data[25]) and +0.448 ns at 120.24 MHz (scan_out[0]); spare check 146 um; latency difference 29.1 ps, core tree 0.096 and 0.112 ns, no leaf changed by the ECO stage; no router violation"
r62_pzr_record,signoff,0.448,0.000,0.092,4,0,2004040,"signoff run signoff/pzr.toml --record on r62_final beside r62_grade_record: SIGNOFF PASS pzr with 29 checks; 96.6 mW; static drop 0.098%; mutants 28 of 30 and 20 of 20"
r62_grade_record,signoff,0.175,0.000,0.092,4,0,2004040,"signoff run signoff/pzr_grade.toml --record on r62_final beside r62_pzr_record: SIGNOFF PASS pzr-grade with 29 checks; 106.3 mW; static drop 0.108%"
r62_power,power,,,,,,,make memory-test-power on r62_final within the release run's make signoff (flow estimate): traffic 105.0 and 115.0 mW and inside a memory test run 60.6 and 66.6 mW at 120.24 and 132.26 MHz
release_6.2,signoff,0.448,0.000,0.092,4,0,2004040,"make signoff from a fresh clone of commit 0fe95c7 (tagged v6.2) with an empty home folder in 2501 s: the layout at the grade to GDS (DEF equal to the project's), every project check with its failing case (clock stage report passing with 29.1 ps), the hand-off built and read back, and SIGNOFF PASS for pzr (+0.448 ns at 120.24 MHz) and pzr-grade (+0.175 ns at 132.26 MHz), record 20 of 20 each"
