run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,record,change
lane-1,fft_lane,place_detail,27.2,0.0,-69.1,,,3766.2,48.97,partition_placement.rst,first placement: core 120.96 um high with 15% growth
lane-2,fft_lane,place_detail,27.7,0.0,-66.0,,,3845.8,51.02,partition_placement.rst,core 110.16 um high with 10% growth
lane-3,fft_lane,place_detail,28.1,0.0,-61.0,0.100,,3671.6,50.81,partition_placement.rst,same floorplan rules on the netlist with 4181 flops
filter-1,paganin_filter,place_detail,18.9,0.0,-70.6,,,1884.6,50.67,partition_placement.rst,first placement: core 110.16 um high with 10% growth
filter-2,paganin_filter,place_detail,13.0,0.0,-70.5,0.100,,1878.5,50.61,partition_placement.rst,same run after the scan order fix
top-1,uakari_pre,place_detail,-33.1,-47.8,-53.8,,,4296.2,65.22,top_placement.rst,trial netlist; placer buffering kept; scan ports at the west end
top-2,uakari_pre,place_detail,-69.9,-116.9,-55.1,,,4351.1,65.27,top_placement.rst,trial netlist; placer buffering left to repair
top-3,uakari_pre,place_detail,-54.0,-137.0,-53.9,0.098,,4336.0,67.30,top_placement.rst,synthesized top; scan ports at the west end; estimate (reset input delays added)
top-4,uakari_pre,place_detail,39.0,0.0,-53.2,0.099,,4180.3,67.15,top_placement.rst,scan ports beside the clock; estimate (reset input delays added)
top-5,uakari_pre,place_detail,28.6,0.0,-52.8,0.100,,4278.5,67.24,top_placement.rst,as top-4 with the placer's buffering kept; estimate (reset input delays added)
top-6,uakari_pre,place_detail,55.4,0.0,-53.6,0.099,,4194.7,67.16,top_placement.rst,synchronizer pairs kept on one side of the chain split; estimate (reset input delays added)
top-7,uakari_pre,place_detail,55.4,0.0,-53.6,0.099,,4194.7,67.16,top_placement.rst,committed constraints; endpoints bounded by set_max_delay alone accepted
lane-4,fft_lane,place_detail,30.4,0.0,-62.6,0.099,,3288.4,50.86,partition_placement.rst,committed lane RTL (FFT_WIDTH 14): die 65.688 x 112.320 um
filter-3,paganin_filter,place_detail,8.4,0.0,-64.6,0.100,,1870.8,50.65,partition_placement.rst,committed filter RTL from a clean build folder: die 99.384 x 112.320 um
top-8,uakari_pre,place_detail,57.9,0.0,-4.2,0.099,,4325.8,64.59,top_placement.rst,committed RTL and constraints from a clean build folder with lane-4 and filter-3 views: die 461.208 x 230.604 um
