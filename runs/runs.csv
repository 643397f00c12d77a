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
