run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,instances,note
vpu_slice_place_1,2026-12-22,vpu_slice,placement,-0.621,-5.273,-0.571,,,364706,,NUM_ACC 4; core 1125.12 um; no setup repair at placement; global placement overflow 0.099
vpu_slice_place_2,2026-12-22,vpu_slice,placement,0.000,0.000,-0.567,,,364437,,NUM_ACC 4; setup repair after buffering; global placement overflow 0.099
vpu_slice_place_3,2026-12-22,vpu_slice,placement,0.179,0.000,-0.606,,,318801,20408,NUM_ACC 2; core 1062.24 um; no setup repair at placement; global placement overflow 0.100
vpu_slice_place_4,2026-12-22,vpu_slice,placement,0.351,0.000,-0.604,,,318645,20390,NUM_ACC 2; setup repair after buffering; global placement overflow 0.100
vpu_slice_ci_1,2026-12-22,vpu_slice,global placement,,,,,,,22125,CI subset from a clean build in 36 s; early sign-off fails on sdc; global placement overflow 0.100
top-01,2026-12-22,vpu_top,placement,0.414,0.000,-0.658,,,,,slice view 1138.56 um (NUM_ACC 4); logic legalized into the channels and top TopMetal1 straps over the slices; see vpu_top_place_1.rst
top-02,2026-12-22,vpu_top,placement,0.781,0.000,-0.648,,,290447,12306,slice views of 22:52 (1075.68 um); die 2232.48 x 2536.38 um; channels.tcl and TopMetal1 obstructions; functional mode +1.08 ns; no hold repair yet; global placement overflow 0.100
top-03,2026-12-22,vpu_top,placement,0.640,0.000,-0.657,,,288125,11818,RTL of 23:10 (9732 cells of its own); global-route adjustments 0.15/0.15/0.1; functional mode +1.04 ns; a trial global route leaves 504 tracks of overflow in the south channel; global placement overflow 0.100
top-04,2026-12-22,vpu_top,placement,0.639,0.000,-0.657,,,288125,11818,as top-03 with two via columns from the rails to the TopMetal1 straps; trial global route overflow 371 tracks in the south channel; see vpu_top_place_2.rst; global placement overflow 0.100
top-05,2026-12-22,vpu_top,placement,0.758,0.000,-0.652,0,,,,four repeater islands of 8 rows a channel and one via column a rail; no scan yet; trial global route 0 tracks against 371; see vpu_top_route_1.rst
top-06,2026-12-22,vpu_top,detailed route,,,,9,0,,,first full route with scan and both trees; six islands of 8 rows; the axi_clk delay buffers crowd a channel island; timing not measured
top-07,2026-12-22,vpu_top,clock tree,,,,,,,,tree builder without its skew bound; clk registers spread over 1059 ps and the slice clock-pin check stopped the run; see vpu_top_cts_1.rst
top-08,2026-12-22,vpu_top,detailed route,0.429,0.000,0.085,0,0,383043,,islands of 12 rows; axi_clk delay behind its trunk; skew bound 0.1 ns; hold buffers 2.50% of cell area; extracted
top-09,2026-12-22,vpu_top,detailed route,0.520,0.000,0.079,0,0,388590,15580,antenna diodes at 500 slice inputs and 666 gates behind slice outputs; hold buffers 2.25%
top-10,2026-12-22,vpu_top,detailed route,0.581,0.000,0.087,0,0,392163,16033,scan_in[4] port buffer; slice clock pins checked at both corners; hold buffers 3.13%; sign-off subset gives setup +0.754 and hold -0.233 ns (fast at slice inputs) and slice clock-pin slew over its limit (views without a tree); see vpu_top_route_2.rst
top-11,2026-12-22,vpu_top,clock tree,,,,,,,,slice views copied with max_clock_tree_path 0.40 and 0.25 ns; slice pins lead the top's registers by 0.42 to 0.46 ns; the check failed as it should (0.289 ns) on a tree built for 0 ns; see vpu_top_cts_1.rst
top-12,2026-12-22,vpu_top,detailed route,0.674,0.000,0.080,0,0,388808,,routed slice views of 23:46 (insertion 1.13 ns slow and 0.48 ns fast); slice pins lead the top's registers by about 1.17 ns; sign-off subset passes slack and clocks but fails port_buffers on scan_in[2]
top-13,2026-12-22,vpu_top,detailed route,0.791,0.000,0.068,0,0,388120,15653,every scan input buffered; hold buffers 2.70%; sign-off subset (placement antenna electrical slack clocks routing) passes with setup +0.833 and hold +0.081 ns; see vpu_top_route_2.rst
vpu_slice_cts_1,2026-12-22,vpu_slice,clock tree,-0.010,-0.010,0.066,,,,,trial without a skew bound; skew 1.14 ns with the SRAMs clocked 1.0 ns early; 110 hold buffers; placement parasitics
vpu_slice_cts_2,2026-12-22,vpu_slice,clock tree,0.188,0.000,0.081,,,,,trial with skew at most 150 ps; 1177 hold buffers at the tree; placement parasitics; kept
vpu_slice_route_1,2026-12-22,vpu_slice,detailed route,0.285,0.000,0.032,0,0,335212,22027,first route with 30% reserve on every layer; hold buffers 2.89% of cell area; 4 scan ports without a buffer
vpu_slice_route_2,2026-12-22,vpu_slice,global route,,,,3,,,,scan port buffers added; 3 gcell edges one track over at lane B scratchpad; stopped before detailed routing
vpu_slice_route_3,2026-12-22,vpu_slice,detailed route,0.076,0.000,0.034,0,0,335831,22216,15% reserve on Metal4 and Metal5; hold buffers 3.00% of cell area; worst path from scan_en at the functional period
vpu_slice_signoff_1,2026-12-22,vpu_slice,sign-off,0.399,0.000,0.030,0,0,335831,22216,SIGNOFF FAIL on bench; coverage; mutants; gatesim and record (testbench and top RTL); layout and timing checks pass; 42.6 mW; IR drop 0.08%
top-14,2026-12-22,vpu_top,detailed route,0.440,0.000,0.091,0,0,384526,15320,as top-13 with the tree builder's skew left free (OpenROAD options only); hold buffers 1.70%; sign-off subset (placement antenna electrical slack clocks routing) passes with setup +0.709 and hold +0.102 ns and clock skew 0.147 ns; see vpu_top_route_2.rst and vpu_top_cts_1.rst
top-15,2026-12-22,vpu_top,detailed route,0.560,0.000,0.079,0,0,383404,15115,as top-14 with two via columns from each rail to its strap again; hold buffers 1.30%; sign-off subset (placement antenna electrical slack clocks routing) passes with setup +1.029 and hold +0.100 ns; see vpu_top_route_2.rst
top-16,2026-12-22,vpu_top,detailed route,0.404,0.000,0.035,0,0,391101,,top-15 placement with the shared tree options and a 0.15 ns skew bound; hold buffers 2.68% against 1.30% free; see vpu_top_cts_1.rst
top-17,2026-12-22,vpu_top,detailed route,0.276,0.000,0.001,0,0,391417,,top-15 placement with the shared tree options and a 0.10 ns skew bound; hold buffers 3.57%; the free tree stays
own_checks_1,2026-12-23,vpu_top with four vpu_slice (flat),routed,0.398,0.000,0.030,,,,,own checks on slice DEF 3a804437 and top DEF f88097d5 with sign-off parasitics: all six pass; hold op_* +0.220 and vd_* +0.362 ns at fast; slices -0.012 to +0.015 ns from the top registers; channels 39.84 um; start 52.24%; hold buffers 3.00% and 1.30%; IR 0.084% + 0.242%; see own_checks_1.rst
vpu_slice_ir_fed_1,2026-12-23,vpu_slice,sign-off power and ir,,,,,,,,slice drop fed only at the 196 TopVia2 crossings a net over u_slice0: VDD 0.071% and VSS 0.084% against 0.070% and 0.082% over whole TopMetal1 straps; 3 min 4 s; see own_checks_1.rst
top-18,2026-12-23,vpu_top,GDS,0.560,0.000,0.079,0,0,383404,15115,rebuilt from synthesis by make top-gds with the slice's GDS in the merge; layout as top-15; hand-off views (make top-views) and equivalence of the routed netlist with the RTL (make top-equiv) pass; see vpu_top_handoff_1.rst
vpu_top_signoff_1,2026-12-23,vpu_top,sign-off,1.029,0.000,0.100,,0,383404,15115,SIGNOFF FAIL on gatesim; equiv; rtl; levels and record; equiv and rtl differ only at u_slice0/scan_in; layout; timing and decks pass; 204.0 mW; IR drop 0.24%; 13 min 54 s on 6 cores; see vpu_top_signoff_1.rst
vpu_top_signoff_2,2026-12-23,vpu_top,sign-off (equiv rtl gatesim),,,,,,,,slices' scan inputs held at 0 under [[inserted]]; equiv and rtl pass; gatesim fails on the slice RTL's assertion as before and is now pending with levels and record
signoff_2,2026-12-23,vpu_slice,sign-off,0.399,0.000,0.030,0,0,335831,22212,SIGNOFF PASS from a clean checkout; see signoff_2.rst
signoff_2,2026-12-23,vpu_top,sign-off,1.029,0.000,0.100,0,0,383404,15115,SIGNOFF PASS from a clean checkout; levels passed on the slice run
corner_rc_1,2026-12-23,vpu_slice,sign-off slack,0.823,0.000,0.022,,,,,scratch build: wire capacitance at 1.12 and 0.88 of nominal by corner in every stage and in the slice views; hold margin 0.1; worst hold lane A A_DIN[29]; not kept; see closure_1.rst
corner_rc_2,2026-12-23,vpu_slice,sign-off slack,0.806,0.000,0.070,,,343863,22697,scratch build: corner_rc_1 with slice hold margin 0.15 ns; kept; see closure_1.rst
corner_rc_2,2026-12-23,vpu_top,sign-off slack,0.789,0.000,0.087,,,,,scratch build on corner_rc_2 slice views; port_buffers fails at rs_ready (placer folded its buffer into a nand2)
corner_rc_3,2026-12-23,vpu_top,sign-off slack,0.925,0.000,0.102,,,382347,14997,scratch build: ports buffered again after global placement and their nets kept; 3 ports rebuffered; electrical and clocks pass; kept
signoff_3,2026-12-23,vpu_slice,sign-off,0.806,0.000,0.070,0,0,343863,22697,SIGNOFF PASS from a clean clone of 4c89e11 with the outline goal judged; hold buffers 4.14%; 43.1 mW; see closure_1.rst
signoff_3,2026-12-23,vpu_top,sign-off,0.925,0.000,0.102,0,0,382347,14997,SIGNOFF PASS from a clean clone of 4c89e11 with the outline goal judged; flat +0.759/+0.070 ns; hold buffers 0.77%; 206.1 mW; see closure_1.rst
release_1,2026-12-23,vpu_slice,sign-off and release,0.806,0.000,0.070,0,0,343863,22697,make signoff on a clean clone of cf16bb7 (record compared) and signoff run --release: both SIGNOFF PASS; see release_1.rst
release_1,2026-12-23,vpu_top,sign-off and release,0.925,0.000,0.102,0,0,382347,14997,make signoff on a clean clone of cf16bb7 (record compared) and signoff run --release: both SIGNOFF PASS; own checks pass; SDC read-back 5.6 ps over its 5 ps tolerance on port items; see release_1.rst
eco_ap2,2026-12-23,vpu_slice,ECO routed,0.212,0.000,0.039,0,,326770,20962,ECO trial: all lists with the recovery down to 0.30 ns; setup lost 0.2 ns on estimated merged nets; 42.66 mW; see eco_1.rst
eco_ap3,2026-12-23,vpu_slice,ECO routed,0.375,0.000,0.041,0,,327209,20962,ECO trial: recovery down to 0.45 ns; 42.68 mW; slice view's minimum period 7.1429 ns failed the top's check; see eco_1.rst
eco_ap4,2026-12-23,vpu_slice,ECO routed,0.355,0.000,0.035,0,,326752,20904,ECO trial: as eco_ap3 with a hold margin of 0.04 ns; 42.67 mW; see eco_1.rst
eco_1,2026-12-23,vpu_slice,sign-off,0.637,0.000,0.039,0,0,328982,20962,ECO with setup read in the kit's slow library and the dont-use list set; SIGNOFF FAIL on power_mw 42.75 (goal 42.4) alone; see eco_1.rst
eco_1,2026-12-23,vpu_top,sign-off,0.664,0.000,0.072,0,0,377598,14404,ECO on the slice ECO's views; SIGNOFF FAIL on levels and on the goals placed_cells 14404, cell_area_um2 377598 and power_mw 204.5; see eco_1.rst
release_2,2026-12-23,vpu_slice,sign-off and release,0.637,0.000,0.039,0,0,328982,20962,make signoff on a clean clone of 6482912: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on power_mw (record compared); --release FAIL on the open goal; see release_2.rst
release_2,2026-12-23,vpu_top,sign-off and release,0.664,0.000,0.072,0,0,377598,14404,make signoff on a clean clone of 6482912: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on levels and three goals; flat +0.636/+0.039 ns; SDC read-back within 0.4 ps; see release_2.rst
eco_2,2026-12-23,vpu_slice,sign-off,0.532,0.000,0.037,0,0,328782,20806,ECO with the repair's fanout trees rebuilt (458 cells to 291) and 11 hold buffers at the last ends; SIGNOFF OPEN on power_mw 42.90 (goal 42.4) alone; see eco_2.rst
eco_2,2026-12-23,vpu_top,sign-off,0.538,0.000,0.069,0,0,378656,14308,ECO with fanout trees rebuilt (419 cells to 323) on the slice ECO's views; SIGNOFF OPEN on levels and the goals placed_cells 14308, cell_area_um2 378656 and power_mw 205.27; whole block 97,532; see eco_2.rst
release_3,2026-12-23,vpu_slice,sign-off and release,0.532,0.000,0.037,0,0,328782,20806,make signoff on a clean clone of 4c52082 fast-forwarded to 92335f4: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on power_mw (record compared); see release_3.rst
release_3,2026-12-23,vpu_top,sign-off and release,0.538,0.000,0.069,0,0,378656,14308,make signoff on a clean clone of 4c52082 fast-forwarded to 92335f4: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on levels and three goals; flat +0.531/+0.038 ns; whole block 97,532; see release_3.rst
signoff_4,2026-12-23,vpu_slice,sign-off and release,0.532,0.000,0.037,0,0,328782,20806,make signoff on a clean clone of 2512b5f with the timing-view check: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on power_mw (record compared); --release FAIL on the open goal; see signoff_4.rst
signoff_4,2026-12-23,vpu_top,sign-off and release,0.538,0.000,0.069,0,0,378656,14308,make signoff on a clean clone of 2512b5f: release 1.0 SIGNOFF PASS again; ECO SIGNOFF OPEN on levels and three goals; --release FAIL on them; views check PASS; flat +0.531/+0.038 ns; see signoff_4.rst
antenna_1,2026-12-24,vpu_top,sign-off,0.538,0.000,0.069,0,0,372446,13167,antenna stage on release 1.1's top: 1164 blanket diodes out and 23 placed where the stricter deck or sign-off's check marked the open layout; antenna check and stricter deck clean; SIGNOFF OPEN on levels and power_mw 205.26; whole block 96391; see antenna_1.rst
release_4,2026-12-24,vpu_top,sign-off and release,0.538,0.000,0.069,0,0,372446,13167,make signoff on a clean clone of c3c0eeb: releases 1.0 PASS and 1.1 OPEN again; release 1.2 SIGNOFF OPEN on levels and power_mw 205.26; stricter deck clean; --release FAIL on those two; fast-forwarded to d840107 for the hand-off; SDC read-back PASS; see release_4.rst
grade_1,2026-12-24,vpu_slice,placement,0.077,0.000,,,,,,160 MHz grade from release 1.0's netlist and floorplan scripts; ideal clock at placement
grade_1,2026-12-24,vpu_slice,clock tree,0.202,0.000,0.150,,,,,SRAM lead by chains of one to six buffers with each size for the last; leads 0.29 to 0.34 ns (two earlier versions 0.22 to 0.28 and 0.22 to 0.32); see grade_1.rst
grade_1,2026-12-24,vpu_slice,sign-off,0.362,0.000,0.084,0,0,348472,23170,SIGNOFF PASS vpu_slice_160; routed leads 0.286 to 0.342 ns slow and 0.118 to 0.147 ns fast; power 49.36 mW; see grade_1.rst
grade_1,2026-12-24,vpu_top,clock tree,,,,,,,,stopped on the slice-pin check: the slice view's min clock-tree arc is an SRAM (0.704 ns); register insertion of each corner given instead; see grade_1.rst
grade_1,2026-12-24,vpu_top,global route,0.196,0.000,0.104,0,,,,sample-buffer flops within 43.3 um of their pins; inverter pair on sb_ready taken out
release_5,2026-12-24,vpu_slice,sign-off and release,0.362,0.000,0.084,0,0,348472,23170,make signoff on a clean clone of 8a4fb21: releases 1.0 to 1.2 rebuilt to their DEFs with the verdicts of release_4; vpu_slice_160 SIGNOFF PASS (record compared) and --release PASS; see release_5.rst
release_5,2026-12-24,vpu_top,sign-off and release,0.253,0.000,0.102,0,0,378674,14008,make signoff on a clean clone of 8a4fb21: vpu_top_160 SIGNOFF PASS (record compared) and --release PASS; own checks of all four releases passed; flat +0.296/+0.082 ns; see release_5.rst
inject_1,2026-12-24,vpu_top,ECO to sign-off,0.538,0.000,0.069,0,0,373605,34740,injection ECO on release 1.2 top: 0 moved / 78 added / 208 rerouted; SIGNOFF OPEN on levels only; see inject_1.rst
inject_1,2026-12-24,vpu_top,ECO to sign-off,0.252,0.000,0.102,0,0,379857,34909,injection ECO on release 1.3 top: 0 moved / 82 added / 228 rerouted; SIGNOFF PASS; see inject_1.rst
release_6,2026-12-24,vpu_top,sign-off and release,0.252,0.000,0.102,0,0,379857,34909,make signoff on a clean clone of ea50b80 then 4732c6b for the 1.4 steps: nine DEFs rebuilt; vpu_top_160_inject SIGNOFF PASS and --release PASS; vpu_top_inject OPEN on levels; see release_6.rst
compact_1,2026-12-24,vpu_slice,placement,0.474,0.000,-0.583,1,,,,compact slice with the checkpoint banks side by side: global-route wire 1270008 um; lane A checkpoint nets 66.6 um mean; not kept; see compact_1.rst
compact_1,2026-12-24,vpu_slice,sign-off and release,0.857,0.000,0.096,0,0,341363,22396,compact slice stacked as release 1.0: 961.44 um die; 70.6% routed; SIGNOFF PASS and --release PASS; see compact_1.rst
compact_1,2026-12-24,vpu_top,sign-off and release,1.132,0.000,0.095,0,0,378776,14104,compact top 2004.00 x 2358.72 um: antenna stage placed 2 diodes; SIGNOFF PASS and --release PASS; flat +0.857/+0.074 ns; see compact_1.rst
release_7,2026-12-24,vpu_top,sign-off and release,1.132,0.000,0.095,0,0,378776,14104,make signoff on a clean clone of 3026996: eleven DEFs rebuilt; vpu_slice_compact and vpu_top_compact SIGNOFF PASS and --release PASS; releases 1.0 to 1.4 as release_6; see release_7.rst
spare_1,2026-12-24,vpu_slice,sign-off and release,0.811,0.000,0.095,0,0,348443,22863,spare base: 37 clusters beside their regions' registers; 71.4% routed; frozen against release 1.5 passed; SIGNOFF PASS and --release PASS; see spare_1.rst
spare_1,2026-12-24,vpu_top,sign-off and release,1.096,0.000,0.080,0,0,385643,14645,spare base: 24 clusters; chains 13531 flops; frozen against release 1.5 passed; SIGNOFF PASS; flat +0.811/+0.073 ns; see spare_1.rst
release_8,2026-12-25,vpu_top,sign-off and release,1.096,0.000,0.080,0,0,385643,14645,make signoff on a clean clone of 1d80751: thirteen DEFs rebuilt; vpu_slice_spare and vpu_top_spare SIGNOFF PASS and --release PASS; releases 1.0 to 1.5 as release_7; see release_8.rst
metal_1,2026-12-25,vpu_top,sign-off and release,1.096,0.000,0.080,0,0,385643,14645,metal-only ECO on release 1.6's top: 1 spare mux and 1 tie; 0 cells added/removed/moved/resized; 6 nets rerouted; frozen base layers/clock tree/held layers passed; SIGNOFF PASS and --release PASS; see metal_1.rst
release_9,2026-12-25,vpu_top,sign-off and release,1.096,0.000,0.080,0,0,385643,14645,make signoff on a clean clone of 588b745: fourteen DEFs rebuilt; vpu_top_metal SIGNOFF PASS and --release PASS (c272c39f as on the working build); releases 1.0 to 1.6 as release_8; see release_9.rst
mended_1,2026-12-25,vpu_top,sign-off,0.879,0.000,0.071,0,0,,14222,release 1.8 compact top from the mended netlist with the I/O placer's pins (timing of the flow's final report): frozen against release 1.6 failed on 376 pins and 369 pin orders; see mended_1.rst
mended_1,2026-12-25,vpu_top,sign-off,0.568,0.000,0.090,0,0,381392,14123,vpu_top_spare2 with release 1.6's pins fixed by the footprint hook: every sign-off item but record passed; own checks and scan shift passed; DEF f07ab40e; see mended_1.rst
mended_1,2026-12-25,vpu_top,clock tree,,,,,,,,vpu_top_160_mended first run: stopped at the tree script's guard, u_slice0 clock pin 0.183 ns ahead of the slice's need at the slow corner; see mended_1.rst
mended_1,2026-12-25,vpu_top,sign-off,0.168,0.000,0.090,0,0,381385,14150,vpu_top_160_mended with one delay buffer before each slice clock pin: every sign-off item but record passed; DEF fd50ab2b; see mended_1.rst
mended_1,2026-12-25,vpu_top,sign-off and release,0.568,0.000,0.090,0,0,381392,14123,vpu_top_spare2 with --record: SIGNOFF PASS and --release PASS; see mended_1.rst
mended_1,2026-12-25,vpu_top,sign-off and release,0.168,0.000,0.090,0,0,381385,14150,vpu_top_160_mended with --record: SIGNOFF PASS and --release PASS; own checks passed; see mended_1.rst
release_10,2026-12-25,vpu_top,sign-off,0.168,0.000,0.090,0,0,381385,14150,make signoff on a clean clone of 310d750: releases 1.0/1.3/1.5 and vpu_top_160_mended (fd50ab2b) SIGNOFF PASS; the grade's own checks failed on a slice abstract only release 1.2's ECO built; stopped at release 1.6's top; see release_11.rst
release_11,2026-12-25,vpu_top,sign-off,,,,,,,,make signoff on a clean clone of 6443223: releases 1.0/1.3/1.5 SIGNOFF PASS at both levels; stopped before releases 1.6 and 1.8 to leave the machine to the release bars; see release_11.rst
