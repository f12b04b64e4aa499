run,date,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,instances,note
vpu_slice_place_1,2026-12-22,vpu_slice,placement,-0.621,-5.273,-0.571,0.099,,364706,,NUM_ACC 4; core 1125.12 um; no setup repair at placement
vpu_slice_place_2,2026-12-22,vpu_slice,placement,0.000,0.000,-0.567,0.099,,364437,,NUM_ACC 4; setup repair after buffering
vpu_slice_place_3,2026-12-22,vpu_slice,placement,0.179,0.000,-0.606,0.100,,318801,20408,NUM_ACC 2; core 1062.24 um; no setup repair at placement
vpu_slice_place_4,2026-12-22,vpu_slice,placement,0.351,0.000,-0.604,0.100,,318645,20390,NUM_ACC 2; setup repair after buffering
vpu_slice_ci_1,2026-12-22,vpu_slice,global placement,,,,0.100,,,22125,CI subset from a clean build in 36 s; early sign-off fails on sdc
top-01,2026-12-22,vpu_top,placement,0.414,0.000,-0.658,,,,,slice view 1138.56 um (NUM_ACC 4); logic legalized into the channels and top TopMetal1 straps over the slices; see vpu_top_place_1.rst
top-02,2026-12-22,vpu_top,placement,0.781,0.000,-0.648,0.100,,290447,12306,slice views of 22:52 (1075.68 um); die 2232.48 x 2536.38 um; channels.tcl and TopMetal1 obstructions; functional mode +1.08 ns; no hold repair yet
top-03,2026-12-22,vpu_top,placement,0.640,0.000,-0.657,0.100,,288125,11818,RTL of 23:10 (9732 cells of its own); global-route adjustments 0.15/0.15/0.1; functional mode +1.04 ns; a trial global route leaves 504 tracks of overflow in the south channel
top-04,2026-12-22,vpu_top,placement,0.639,0.000,-0.657,0.100,,288125,11818,as top-03 with two via columns from the rails to the TopMetal1 straps; trial global route overflow 371 tracks in the south channel; see vpu_top_place_2.rst
