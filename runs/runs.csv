commit,level,run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
bd6f9a4,vfpu_slice,ci,synthesis,+106 (estimate),0,-,-,-,3556.0,"18,228 cells at OQ_DEPTH 12, SS"
bd6f9a4,vfpu,ci,synthesis,+124 (estimate),0,-,-,-,"2,122 own logic","13,355 cells, slices as black boxes"
bd6f9a4,vfpu_slice,ci,4_stitch,+83.6,0,-6.5 (ideal clock),-,-,3328.8 (50.2%),placed and stitched; record runs/synthesis.rst
a59e4e0,vfpu,top-placement,3_place,+71.6,0,-,0.097,-,2816.9,"placement buffers 11,588 to 1,285 after the pass-through and wire RC fixes; record in the commit"
d05477f,vfpu_slice,slice-cts-nearest-leaf,5_cts,+54.7,0,+12.4,-,-,3736.4 (55.2%),macro clock pins on the nearest leaf; 4133 hold buffers; runs/slice_clock_tree.rst
d05477f,vfpu_slice,slice-final,5_cts,+60.4,0,+7.9,-,-,3596.6 (53.5%),own branch for each macro clock pin
d05477f,vfpu_slice,slice-final,6_1_grt,+64.0,0,+8.2,0,-,3637.1 (54.0%),no gcell edge beyond its free tracks
d05477f,vfpu_slice,slice-first-route,signoff slack,+89.8,0,+2.5,-,-,-,electrical failed on 53 unbuffered ports; runs/slice_route.rst
d05477f,vfpu_slice,slice-leaf-at-halo,signoff,+96.1,0,+8.2,0,0,3628.2 (54.4%),ir failed: VSS 0.551%; runs/slice_signoff.rst
d05477f,vfpu_slice,slice-final,signoff,+95.7,0,+7.7,0,0,3621.6 (54.3%),"SIGNOFF PASS; IR 0.333% VDD, 0.27% VSS; skew 28.2 ps; runs/slice_signoff.rst"
d05477f,vfpu,top-first-route,6_final,+183.5,0,+2.7,10 edges at global route,0,3328.8,"older top netlist; whole sign-off failed gatesim, equiv, rtl, structure, crossings, drc, lvs, sdc, levels, record"
48fe76b,vfpu,top-reset-cells,6_1_grt,+123.2,0,+15.0,1 edge,-,3656.2,"resynthesized netlist (13,423 cells), reset bypass from kit cells, hold repaired to 15 ps"
48fe76b,vfpu,top-reset-cells,6_final,+137.7,0,+10.7,-,0,3656.2,flow's own extraction
48fe76b,vfpu,top-reset-cells,signoff,+142.6,0,+6.3,0,403 M4.W.3,3436.4,"failed ir (VDD 2.78%), drc (M4.W.3 on the slice's rail vias), levels (slice run older than the RTL); runs/top_signoff.rst"
48fe76b,vfpu_slice,slice-frozen-rtl,signoff,+95.7,0,+7.7,0,0,3621.6,"SIGNOFF PASS on the frozen RTL, layout of d05477f; IR 0.333%"
2017ca0,vfpu,top-bump-straps,6_final,+137.4,0,+10.7,1 edge at global route,0,3656.2,M9 straps every 10 um under the bumps
2017ca0,vfpu,top-bump-straps,signoff,+142.1,0,+6.5,0,403 M4.W.3,3436.4,"failed ir (VDD 2.62%) and drc (M4.W.3, tool: pending); all else passes; runs/top_signoff.rst"
2017ca0,vfpu,top-bump-straps,flat timing,+89.0,0,+7.9,-,-,-,"flag loops +534.1 (full) and +622.6 (replay) to the issue register at SS; port-register skew 23.4 SS / 19.0 FF; runs/flat_timing.txt"
92987b8,vfpu,top-m8-5p4,6_final,+136.5,0,+10.7,2 edges at global route,0,3647.7,M8 straps every 5.4 um
92987b8,vfpu,top-m8-5p4,signoff,+140.0,0,+8.9,0,404 M4.W.3,3427.9,"SIGNOFF OPEN: 28 checks pass, drc M4.W.3 pending (tool:); IR 1.60% VDD, 1.54% VSS; runs/top_signoff.rst"
92987b8,vfpu,top-m8-5p4,flat timing,+89.0,0,+7.9,-,-,-,"flag loops +531.9 (full) and +575.2 (replay) to the issue register at SS; port-register skew 25.0 SS / 20.2 FF; runs/flat_timing.txt"
9cd783d,vfpu_slice,slice-halo-1p08-rebuilt,signoff ir,-,-,-,-,-,-,"layout of the old grid rebuilt in a separate checkout for the drop map; VSS 0.825 mV worst beside u_regfile_a; runs/slice_grid_macro_rows.rst"
0f79b01,vfpu_slice,make-signoff-1,signoff,+94.8,0,+7.8,0,0,3615.9 (54.3%),"SIGNOFF PASS; macro halo 0.54 um; IR 0.333% VDD; 23.5 mW; runs/slice_grid_macro_rows.rst"
0f79b01,vfpu,make-signoff-1,signoff,+150.9,0,+4.5,0,398 M4.W.3,3631.6,"SIGNOFF FAIL: electrical (20 pins over 0.32 ns slew at SS, pass-through middle inverters), drc M4.W.3 open; make signoff stopped here; runs/make_signoff.rst"
a64549b,vfpu,top-pass-through-drive,6_final,+166.2,0,+8.4,-,0,-,"west stage SDFHx4, middle inverter dont touch, ECO repairs slew; flow's limits report empty"
a64549b,vfpu,top-rebuilt-slice,signoff,+168.4,0,+8.4,0,398 M4.W.3,3447.0,"SIGNOFF FAIL: levels only (the slice's GDS rebuilt after its own run); electrical passes"
e55c3d3,vfpu_slice,slice-abstract-pins,signoff,+94.8,0,+7.8,0,0,3615.9 (54.3%),"SIGNOFF PASS; register files' LEF pins drawn in the GDS; IR 0.333%"
e55c3d3,vfpu,top-abstract-pins,signoff,+168.4,0,+8.4,0,0,3447.0,"SIGNOFF PASS (29 checks); M4.W.3 gone; IR 1.60%; 195.6 mW"
e55c3d3,vfpu,top-abstract-pins,flat timing,+76.7,0,+4.9,-,-,-,"flag loops +484.5 (replay) and +568.7 (full) at SS; port-register skew 32.8 SS (over 30) / 24.9 FF"
e55c3d3,vfpu_slice_final,final-slice,signoff,+92.1,0,+4.2,0,0,3753.7 (56.0%),"SIGNOFF PASS (29 checks, frozen among them); 23.63 mW; runs/final_revision.rst"
e55c3d3,vfpu_final,final-top,flat timing,+88.4,0,+8.1,-,-,-,"flag loops +430.2 (replay) and +496.0 (full) at SS; port-register skew 26.6 SS / 21.8 FF"
e55c3d3,vfpu_final,final-top,signoff,+216.6,0,+10.1,0,0,3365.3,"SIGNOFF PASS (30 checks, frozen among them); IR 1.61%; 196.4 mW; runs/final_revision.rst"
e55c3d3,vfpu_slice,drc-seeds,signoff drc,-,-,-,-,0,-,"seeds 2 and 3: 67 of 100 windows in all, none failing; runs/drc_coverage.rst"
e55c3d3,vfpu,drc-seeds,signoff drc,-,-,-,-,0,-,"seeds 2 and 3: 338 of 882 windows in all, none failing, no M4.W.3; runs/drc_coverage.rst"
5e37b13,vfpu_slice,release,signoff,+94.8,0,+7.8,0,0,3615.9 (54.3%),"make signoff from a clean checkout: SIGNOFF PASS (28 checks); IR 0.333%; 23.52 mW; runs/make_signoff.rst"
5e37b13,vfpu,release,signoff,+171.0,0,+8.4,0,0,3457.2,"SIGNOFF PASS (29 checks); IR 1.60%; 195.6 mW; ECO clock balance resized 3 buffers"
5e37b13,vfpu,release,flat timing,+76.7,0,+6.3,-,-,-,"flag loops +495.6 (replay) and +577.9 (full) at SS; port-register skew 25.9 SS / 26.1 FF; check-targets 10 of 10"
5e37b13,vfpu_slice_final,release,signoff,+92.1,0,+4.2,0,0,3753.7 (56.0%),"SIGNOFF PASS (29 checks, frozen among them); 23.63 mW"
5e37b13,vfpu_final,release,signoff,+214.7,0,+10.4,0,0,3369.5,"SIGNOFF PASS (30 checks, frozen among them); IR 1.61%; 196.4 mW; ECO clock balance resized 2 buffers"
5e37b13,vfpu_final,release,flat timing,+88.4,0,+6.0,-,-,-,"flag loops +437.3 (replay) and +502.9 (full) at SS; port-register skew 22.5 SS / 16.7 FF; final targets 9 of 10 (slice utilization 51.7%, pending)"
5e37b13,vfpu_slice_final,drc-seeds,signoff drc,-,-,-,-,0,-,"seeds 2 and 3 on the release layout: 69 of 100 windows in all, none failing; runs/drc_coverage.rst"
5e37b13,vfpu_final,drc-seeds,signoff drc,-,-,-,-,0,-,"seeds 2 and 3 on the release layout: 335 of 882 windows in all, none failing, no M4.W.3; runs/drc_coverage.rst"
5e37b13,vfpu_slice,drc-seeds,signoff drc,-,-,-,-,0,-,"seed 2 on the release layout: 57 of 100 windows in all, none failing; runs/drc_coverage.rst"
5e37b13,vfpu,drc-seeds,signoff drc,-,-,-,-,0,-,"seed 2 on the release layout: 274 of 882 windows in all, none failing, no M4.W.3; runs/drc_coverage.rst"
dd3c22d,vfpu_slice,release-1.1,signoff,+103.4,0,+6.7,-,0,3624.0,"SIGNOFF PASS, 29 checks; 240 spare cells; runs/make_signoff.rst"
dd3c22d,vfpu,release-1.1,signoff,+139.1,0,+4.2,-,0,3492.5,"SIGNOFF PASS, 29 checks; 360 spare cells, REVISION 0x10; runs/make_signoff.rst"
dd3c22d,vfpu_slice_final,release-1.1,signoff,+101.8,0,+6.6,-,0,3804.4,"SIGNOFF PASS, 30 checks; runs/make_signoff.rst"
dd3c22d,vfpu_final,release-1.1,signoff,+100.0,0,+11.0,-,0,-,"SIGNOFF FAIL: electrical, 13 scan-enable pins over 320 ps slew at SS (pending); runs/make_signoff.rst"
dd3c22d,vfpu,metal-trial,signoff frozen equiv timing,+139.1,0,+4.2,-,-,-,"revision bit 0 stepped and two spare inverters in series by metal; 6 nets rerouted; runs/metal_trial.rst"
dd3c22d,vfpu_slice,metal-trial,signoff frozen equiv timing,+103.4,0,+6.7,-,-,-,"two spare inverters in series by metal; 4 nets rerouted; runs/metal_trial.rst"
dd3c22d,vfpu_slice,drc-seeds,signoff drc,-,-,-,-,0,-,"seeds 2 to 5 on the release layout: 76 of 100 windows in all, none failing; runs/drc_coverage.rst"
6692692,vfpu_final,dev-electrical,signoff slack electrical,+162.3,0,+5.2,-,-,-,"held test ports released in design-rule repair: electrical passes, worst slew 274.3 ps at SS (was 366.7); runs/make_signoff.rst"
6692692,vfpu_slice,release-1.1,signoff,+102.3,0,+7.0,-,0,3624.2,"SIGNOFF PASS, 29 checks; 240 spare cells; runs/make_signoff.rst"
6692692,vfpu,release-1.1,signoff,+150.9,0,+12.7,-,0,3514.9,"SIGNOFF PASS, 29 checks; 360 spare cells, REVISION 0x10; runs/make_signoff.rst"
6692692,vfpu_slice_final,release-1.1,signoff,+102.0,0,+6.7,-,0,3804.4,"SIGNOFF PASS, 30 checks; runs/make_signoff.rst"
6692692,vfpu_final,release-1.1,signoff,+162.3,0,+5.2,-,0,3459.7,"SIGNOFF PASS, 30 checks; 360 spare cells, REVISION 0x90; runs/make_signoff.rst"
6692692,vfpu,metal-trial,signoff frozen equiv timing,+150.9,0,+12.7,-,-,-,"revision bit 0 stepped and two spare inverters in series by metal; 6 nets rerouted; runs/metal_trial.rst"
6692692,vfpu_slice,metal-trial,signoff frozen equiv timing,+102.3,0,+7.0,-,-,-,"two spare inverters in series by metal; 4 nets changed and one neighbour detoured by the router; runs/metal_trial.rst"
6692692,vfpu_slice,drc-seeds,signoff drc,-,-,-,-,0,-,"whole run and seeds 2 to 27 on the release layout: 91 of 100 windows, none failing; runs/drc_coverage.rst"
6692692,vfpu_slice_final,drc-seeds,signoff drc,-,-,-,-,0,-,"whole run and seeds 1 to 17 on a build matching the release record: 89 of 100 windows, none failing; runs/drc_coverage.rst"
6692692,vfpu,drc-seeds,signoff drc,-,-,-,-,0,-,"whole run and seeds 2 3 4 7 8 9: 532 of 882 windows, none failing; runs/drc_coverage.rst"
6692692,vfpu_final,drc-seeds,signoff drc,-,-,-,-,0,-,"whole run and seeds 2 3 4 7 8: 481 of 882 windows, none failing; runs/drc_coverage.rst"
7252ffa,vfpu_slice,release-1.2,signoff,+102.3,0,+7.0,-,0,3624.2,"1.1 layout rebuilt, matching the base-layer record; SIGNOFF PASS; runs/make_signoff.rst"
7252ffa,vfpu_slice_final,release-1.2,signoff,+102.0,0,+6.7,-,0,3804.4,"1.1 layout rebuilt, matching the record; SIGNOFF PASS"
7252ffa,vfpu,release-1.2,metal change and signoff,+150.9,0,+12.7,-,0,3514.9,"CTRL reset and REVISION step by metal: 4 nets rerouted, 0 cells changed, masks M2 M3 V1 V2; SIGNOFF PASS; runs/metal_change.rst"
7252ffa,vfpu_final,release-1.2,metal change and signoff,+162.3,0,+5.2,-,0,3459.7,"4 nets rerouted, 0 cells changed, masks M2 M3 M4 V1 V2 V3; SIGNOFF PASS"
7252ffa,vfpu,release-1.2,signoff drc seed 4,-,-,-,-,0,-,"changed windows (15,10) and (15,11) checked by the whole run and seed 4; 272 of 882 windows; runs/drc_coverage.rst"
7252ffa,vfpu_final,release-1.2,signoff drc seed 4,-,-,-,-,0,-,"changed windows (16,10) and (16,11) checked by the whole run and seed 4; 269 of 882 windows"
7252ffa,vfpu,spare-flop-trial,scan shift and shift timing,-,-,+46.6 (shift FF),-,0 (router),-,"not released: spare_1_25_flop0 joins chain 11 by metal through the cluster's hold cell; chain shifts with its own list; runs/metal_change.rst"
7252ffa,all,signoff-r11,signoff,-,-,-,-,0,-,"make signoff-r11 on the 1.2 release build: the four 1.1 levels SIGNOFF PASS with 1.1's figures, base-layer records equal to the committed ones; runs/make_signoff.rst"
ec71b98,vfpu_slice_1ghz,dev,synthesis,+51.8 (estimate),0,-,-,-,3578.1,"18,510 cells at 1.000 ns, SLVT 6.9% of synthesized cells"
ec71b98,vfpu_slice,dev,1.2 layout timed at 1.000 ns,-80.3,-,+6.9,-,-,-,"u_lane1.e4_leading_zeros[0] from e3_sum (E3 add and anticipation); the gap that 1.3 closes"
ec71b98,vfpu,dev,1.2 layout timed at 1.000 ns,-27.1,-,-,-,-,-,"u_completion.table_full; u_pt_west.q[560] -3.7"
ec71b98,vfpu_slice_1ghz,dev,route (flow),+30.4,0,+6.6,0,-,3715.6,"first 1 GHz layout, 1.1 stages unchanged"
ec71b98,vfpu_1ghz,dev,route (flow),+41.9,0,+9.5,0,-,3693.5,"first 1 GHz layout; pt_in 2 delay cells a bit"
b480742,vfpu_slice_1ghz,release-1.3,signoff,+50.0,0,+6.3,-,0,3673.9,"SIGNOFF PASS, 0.38%, 26.83 mW; runs/make_signoff.rst"
b480742,vfpu_1ghz,release-1.3,signoff,+45.6,0,+8.6,-,0,3473.8,"SIGNOFF PASS, 1.82%, 223.5 mW, frozen outline/pins/pin order; flat worst +6.6, skew 26.8/15.7 ps"
b480742,all,signoff-r12,signoff,-,-,-,-,0,-,"make signoff-r12 at the 1.3 release commit: four 1.1 levels match their record, four 1.2 levels SIGNOFF PASS with 7252ffa's figures (lock passing); last step fails on the listed final slice utilization; runs/make_signoff.rst"
7506d77,vfpu_slice,macro-paths,signoff slack,+102.3,0,+7.0,-,-,-,"release layout rebuilt (matches its base-layer record); signoff --only slack as in release 1.2; register-file read path +110.6 ps as constrained, +3.6 scaled by the kit's corner spread (+28.2 at the point); runs/macro_paths.rst"
7506d77,vfpu_slice_final,macro-paths,signoff slack,+102.0,0,+6.7,-,-,-,"release layout rebuilt (matches its base-layer record); register-file read path +106.9 ps as constrained, -0.1 scaled (missed, estimate), +24.5 at the point; runs/macro_paths.rst"
7506d77,vfpu_slice_1ghz,macro-paths,signoff slack,+50.0,0,+6.3,-,-,-,"release layout rebuilt (matches its base-layer record); register-file read path +58.4 ps as constrained, -48.6 scaled (missed, estimate), -24.0 at the point; runs/macro_paths.rst"
7506d77,vfpu,four-state,rtl,-,-,-,-,-,-,"four-state with CTRL written ftz clear: pass on the 1.1, 1.2 base, 1.2 final and 1.3 sources, replay flags high in 32 cycles; without the write fails on the 1.2 and 1.3 sources"
1b5d17b,all,signoff,signoff,-,-,-,-,0,-,"make signoff (1.3 sequence) after the four-state and register-file path steps: every step passed; vfpu_slice_1ghz +50.0/+6.3 and vfpu_1ghz +45.6/+8.6 SIGNOFF PASS as at b480742; four-state replay 32 cycles; register-file read -48.6 ps scaled (estimate); runs/make_signoff.rst"
1b5d17b,all,signoff-r12,signoff,-,-,-,-,0,-,"make signoff-r12 after the new steps: four 1.2 levels SIGNOFF PASS as before, four-state on the 1.2 base and final sources with replay 32 cycles, replay fault caught, register-file paths as macro-paths-all; last step fails on the listed final slice utilization; runs/make_signoff.rst"
