run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,place_overflow,route_overflow,drc,cell_area_um2,utilization_pct,record,change
lane-1,fft_lane,place_detail,27.2,0.0,-69.1,,,,3766.2,48.97,partition_placement.rst,first placement: core 120.96 um high with 15% growth
lane-2,fft_lane,place_detail,27.7,0.0,-66.0,,,,3845.8,51.02,partition_placement.rst,core 110.16 um high with 10% growth
lane-3,fft_lane,place_detail,28.1,0.0,-61.0,0.100,,,3671.6,50.81,partition_placement.rst,same floorplan rules on the netlist with 4181 flops
filter-1,paganin_filter,place_detail,18.9,0.0,-70.6,,,,1884.6,50.67,partition_placement.rst,first placement: core 110.16 um high with 10% growth
filter-2,paganin_filter,place_detail,13.0,0.0,-70.5,0.100,,,1878.5,50.61,partition_placement.rst,same run after the scan order fix
top-1,uakari_pre,place_detail,-33.1,-47.8,-53.8,,,,4296.2,65.22,top_placement.rst,trial netlist; placer buffering kept; scan ports at the west end
top-2,uakari_pre,place_detail,-69.9,-116.9,-55.1,,,,4351.1,65.27,top_placement.rst,trial netlist; placer buffering left to repair
top-3,uakari_pre,place_detail,-54.0,-137.0,-53.9,0.098,,,4336.0,67.30,top_placement.rst,synthesized top; scan ports at the west end; estimate (reset input delays added)
top-4,uakari_pre,place_detail,39.0,0.0,-53.2,0.099,,,4180.3,67.15,top_placement.rst,scan ports beside the clock; estimate (reset input delays added)
top-5,uakari_pre,place_detail,28.6,0.0,-52.8,0.100,,,4278.5,67.24,top_placement.rst,as top-4 with the placer's buffering kept; estimate (reset input delays added)
top-6,uakari_pre,place_detail,55.4,0.0,-53.6,0.099,,,4194.7,67.16,top_placement.rst,synchronizer pairs kept on one side of the chain split; estimate (reset input delays added)
top-7,uakari_pre,place_detail,55.4,0.0,-53.6,0.099,,,4194.7,67.16,top_placement.rst,committed constraints; endpoints bounded by set_max_delay alone accepted
lane-4,fft_lane,place_detail,30.4,0.0,-62.6,0.099,,,3288.4,50.86,partition_placement.rst,committed lane RTL (FFT_WIDTH 14): die 65.688 x 112.320 um
filter-3,paganin_filter,place_detail,8.4,0.0,-64.6,0.100,,,1870.8,50.65,partition_placement.rst,committed filter RTL from a clean build folder: die 99.384 x 112.320 um
top-8,uakari_pre,place_detail,57.9,0.0,-4.2,0.099,,,4325.8,64.59,top_placement.rst,committed RTL and constraints from a clean build folder with lane-4 and filter-3 views: die 461.208 x 230.604 um
lane-5,fft_lane,cts,6.7,0.0,-89.1,0.0992,,,3340.9,51.61,partition_routing.rst,first tree: RVT BUFx12f with SLVT clock gates; hold repair stops on the port paths (timed on estimated wires)
lane-6,fft_lane,final,17.2,0.0,-104.8,0.0997,,0,3348.4,51.72,partition_routing.rst,routed with an LVT tree and three root buffers; core from 10% growth
lane-7,fft_lane,final,17.1,0.0,-108.5,0.0999,,0,3368.0,55.32,partition_routing.rst,core from 3% growth (die 61.848 x 112.320 um); sign-off static drop 0.59%
lane-8,fft_lane,final,18.5,0.0,-107.9,0.0999,,0,3362.3,55.23,partition_routing.rst,M6 straps every 2.16 um and root buffers to a 240 ps target; sign-off static drop 0.55%
lane-9,fft_lane,final,7.1,0.0,-106.5,0.0999,,0,3367.1,55.31,partition_routing.rst,M5 and M6 straps every 2.16 um
filter-4,paganin_filter,cts,-12.3,-1363.1,-81.8,0.0995,,,1942.4,51.32,partition_routing.rst,first tree: RVT BUFx12f with the RAMs balanced; advance to the RAM enables misses setup (timed on estimated wires)
filter-5,paganin_filter,final,-11.0,-49.2,-103.6,0.0984,,2,1948.6,51.38,partition_routing.rst,routed with the RAM columns abutted; core from 10% growth
filter-6,paganin_filter,final,0.4,0.0,-110.2,0.0996,,0,1955.6,52.05,partition_routing.rst,core from 6.4% growth and upper RAMs 2.16 um up (die 98.232 x 112.320 um); tree mean 210 ps
filter-7,paganin_filter,final,4.7,0.0,-111.2,0.0996,,0,1952.1,52.02,partition_routing.rst,root buffers to a 233 ps target; ECO setup repair on the extracted wires (-7.6 ps before)
top-9,uakari_pre,place_detail,-259.8,-6951.6,-55.8,0.092,,,6993.8,69.83,top_route.rst,regions keep each pair's registers in its channel and each partition's input registers in the band above it; rejected
top-10,uakari_pre,place_detail,43.9,0.0,-55.1,0.091,,,4513.2,67.47,top_route.rst,input registers in ten-row strips along the partitions' north edges
top-11,uakari_pre,cts,-978.8,,-304.8,,,,,68.16,top_clock.rst,first clock structure with one branch under each tap; gated registers at 370 to 792 ps estimated; placed partition views
top-12,uakari_pre,final,-124.0,-749.8,1.2,,,,,,top_clock.rst,two branches a tap and pads at the gates; extracted arrivals 6% below the placement estimates; placed partition views
top-13,uakari_pre,final,-116.5,,6.6,,,0,,,top_clock.rst,ECO trims the pads on extracted wires; placed partition views
top-14,uakari_pre,final,-101.9,,-2.3,,,0,,,top_clock.rst,LVT pads with SLVT trims raise hold buffers from 9.9 to 10.7% of the cell area; back to RVT pads; placed partition views
top-15,uakari_pre,final,-8.5,,4.4,,26,0,5142.4,63.60,top_route.rst,routed partition views; every clock segment inside its window; global routes 26 tracks over the reduced capacity
top-16,uakari_pre,final,0.05,0.0,5.2,,26,0,,,top_route.rst,hold closed in the ECO on extracted wires in both modes; hold buffers 4.3% of the cell area
top-17,uakari_pre,final,-23.5,-271.8,4.0,,0,0,5097.8,63.56,top_route.rst,lane scan ports under their lanes; BUFx2 left out of repair; a tenth of each layer kept back and no global route overflow
top-18,uakari_pre,final,11.8,0.0,4.0,,0,0,5472.4,63.91,top_route.rst,free placement and a twentieth of each layer kept back; no global route overflow; first whole sign-off run: IR drop 3.63% against 2.5%
top-19,uakari_pre,final,16.5,0.0,4.2,,2,0,5458.5,63.90,top_route.rst,M8 mesh every 20 um in place of 40; global routes 2 tracks over the reduced capacity with free tracks; a second whole sign-off run was stopped when the partitions' views changed under it
lane-10,fft_lane,final,4.8,0.0,-3.2,0.0999,0,0,3380.5,55.51,partition_port_budget.rst,input share 380 ps and advance 520 ps; ECO hold repair on extracted wires (one-corner timing: hold +8.8 ps at FF)
filter-8,paganin_filter,final,6.1,0.0,8.0,0.0999,,0,1981.9,52.48,partition_port_budget.rst,"input share 380 ps, output 260 ps and advance 520 ps; ECO hold repair with 10 ps margin"
top-20,uakari_pre,final,-83.7,-353.0,4.9,,0,0,5069.8,63.50,top_route.rst,partitions' views of their next routed runs (filter 97.944 um wide); every clock segment inside its window; no global route overflow; whole sign-off run FAIL with 23 checks passed
lane-11,fft_lane,final,,,,,,,,,top_signoff.rst,trial: scan input share 250 ps in place of 380; hold missed at FF from scan_in to the first scan flop (-19.5 ps); reverted to lane-10 (final DEF identical on rebuild)
filter-9,paganin_filter,final,,,,,,,,,top_signoff.rst,trial: scan input share 250 ps in place of 380; hold missed at FF from scan_in to the first scan flop (-30.8 ps); reverted to filter-8 (final DEF identical on rebuild)
top-21,uakari_pre,final,11.3,0.0,5.1,,,0,,,top_signoff.rst,reset synchronizers' test-mode select kept as the kit's AO22 cell; scan inputs 300 ps in the functional mode; sign-off slack and crossings passed (setup +21.0 ps and hold +3.0 ps); built incrementally
top-22,uakari_pre,final,10.0,0.0,2.3,,,0,,,top_signoff.rst,same inputs as top-21 rebuilt from global placement; different result from the same committed inputs; not signed off
top-23,uakari_pre,final,-22.9,-38.4,4.0,0.0988,,0,5281.6,63.70,top_signoff.rst,clean checkout on a fresh machine (threads 6 and 4 gave the same layout); the ECO's setup repair reached +20.6 ps and was taken back because it lowered hold slack
top-24,uakari_pre,final,17.8,0.0,4.3,0.0988,,0,5291.7,63.71,top_signoff.rst,ECO repairs hold before setup and hold again after; whole sign-off FAIL on hold at FF (-2.3 ps into the late pair-1 write registers) and gate-level seed 2 (filter RTL assertion before reset); flat insertion 535.3 ps over the 530 ps window
filter-10,paganin_filter,final,3.5,0.0,8.2,0.0985,0,0,1973.5,52.40,top_signoff.rst,lane-agreement assertion waits for a reset; five BUFx4f root buffers in place of BUFx12f; port registers 223.3 to 227.6 ps in its own timing; whole sign-off PASS (setup +17.1 ps and hold +9.4 ps)
top-25,uakari_pre,final,17.8,0.0,10.0,0.0992,,0,5210.7,63.63,top_signoff.rst,on filter-10's views; late gated trees to SLVT and 10 ps of hold in hand in the ECO; flat insertion: pair 6's capture registers at 532.7 ps over 530; whole sign-off stopped after 12 passed checks when the next aims were taken
top-26,uakari_pre,final,20.4,0.0,6.9,0.0992,1,0,5199.1,63.62,top_signoff.rst,register aims 484 and 499 ps; flat insertion within all seven windows (455.2 to 520.8 ps) but store leads of pairs 1 and 7 at 53.8 and 50.1 ps; sign-off slack +27.0 / +4.9 ps; whole sign-off stopped after 22 passed checks when the next aim was taken
top-27,uakari_pre,final,21.3,0.0,8.7,0.0992,0,0,5184.8,63.61,top_signoff.rst,"store clock pins aimed 42 ps ahead of their registers; flat checks pass (insertion 461.4 to 525.3 ps, skew 63.9 ps, store leads 42.4 to 48.6 ps, setup +29.8 ps and hold +8.7 ps flat); whole sign-off PASS (setup +16.8 ps and hold +4.3 ps)"
top-28a,uakari_pre,global_route,,,,0.0992,1,,,,top_route.rst,"register aim 478, pair aim 497 and store lead 39 after the flat checks on sign-off's extraction; stopped by the overflow stop with the first global routes one track over at (268.5, 229.1) um"
top-28b,uakari_pre,global_route,,,,,1,,,,top_route.rst,"trial: the two rows under the north edge removed; stopped again, one track over at (191.5, 229.1) um above a store macro; rows restored"
top-28c,uakari_pre,final,14.4,0.0,6.8,0.0992,0,0,,63.60,top_route.rst,"M6 keeps no routing reserve and the routes end clean; on sign-off's extraction one leaf of pair 0's capture registers at 540.8 ps, over the 530 ps window, after a pad step past the aim"
top-28d,uakari_pre,final,16.9,0.0,7.0,0.0992,0,0,,63.60,top_route.rst,"trial: no gate takes a pad step ending past its aim + 3 ps; pair 6's write registers stayed at 489.3 ps, under the 495 ps window"
top-28,uakari_pre,final,15.8,0.0,6.8,0.0992,0,0,5178.4,63.60,top_signoff.rst,"capture gates take no pad step past their aim; all seven budget windows met on both extractions (insertion up to 517.8 and 526.5 ps, store leads 39.5 to 44.8 and 40.1 to 47.1 ps); whole sign-off PASS (setup +15.1 ps and hold +5.0 ps); make signoff from a clean clone 11 of 11"
filter-11,paganin_filter,final,3.1,0.0,5.2,0.0985,0,0,1975.8,52.42,extraction.rst,"outline fixed at 97.944 um; ECO and views on OpenROAD's extraction with sign-off's settings (flow figures now on sign-off's parasitics); whole sign-off PASS (setup +17.3 ps, hold +10.3 ps)"
lane-11,fft_lane,final,5.9,0.0,-12.7,0.0985,0,0,3376.5,55.45,extraction.rst,"R3 RTL (round_even, input clamp); outline fixed at 61.848 um; flow hold -12.7 ps on output ports, whose budget the flow counts from a register chosen over both corners; sign-off one corner at a time: setup +17.0 ps, hold +0.06 ps, all checks but the record passed"
top-29a,uakari_pre,eco,,,,0.0986,1,,,,extraction.rst,"R3 RTL and the new extraction, measure and aims; the ECO's incremental routes one track over on the die edge's gcell row at (279.3, 229.7) um, nets of repair buffers that setup repair resized north of the store"
top-29b,uakari_pre,eco,,,,0.0986,1,,,,extraction.rst,trial: new cells kept out of the store's top 10 um; the same edge one track over
top-29c,uakari_pre,global_route,,,,0.0986,1,,,,extraction.rst,"trial: a fifth of M2, M4 and M6 kept back over the top 3 um of the store; the global routes one track over at (191.5, 229.7) um"
top-29d,uakari_pre,global_route,,,,0.0986,13,,,,extraction.rst,"trial: the twentieth kept back only inside the core, as region adjustments; 13 edges over in the gcell row under the core's top edge"
top-29e,uakari_pre,final,15.1,0.0,-12.1,0.0986,0,0,,63.69,extraction.rst,"trial: cells north of the store, their nets and the cells on those nets held during the ECO's repair; routes clean, but 8 scan hops into that strip missed hold at FF"
top-29,uakari_pre,final,14.4,0.0,5.0,0.0986,0,0,5274.2,63.69,extraction.rst,"only the cells within 5 um of the store's north edge held during the ECO's repair; routes with no edge over, hold buffers 7.3% (top-28 8.5%), SLVT 3.0%"
lane-12,fft_lane,final,-5.4,-40.1,-7.9,0.0985,0,0,3375.5,55.43,lane_port_hold.rst,"ECO with each output delay moved by the offset between the two timers' reference times; the flow's own output reading is negative by design; sign-off timing: output hold +6.21 ps, output setup +18.94 ps"
top-31a,uakari_pre,final,4.5,0.0,0.9,0.0942,0,0,5004.4,63.44,store_read_path.rst,"trial on lane-11's views: read registers held in pair regions, M6 reserve everywhere, no north-strip hold; sign-off slack setup +11.9 ps, hold +5.9 ps; filter clock segment 250.1 ps against 250 ps"
top-31b,uakari_pre,global_route,,,,,,,,,store_read_path.rst,trial: write registers held beside the write pins too; global routes 646.0 mm against 515.3 mm; stopped
top-31c,uakari_pre,global_route,,,,,1,,,,store_read_path.rst,trial: pclk registers held in a strip region; the placement changed throughout and one gcell edge stayed over after the repair on the global routes
top-31d,uakari_pre,eco,,,,,1,,,,store_read_path.rst,"trial: pclk registers moved into the strip in the clock stage, early buffer for gates fed by a tap; the ECO's routes ended one edge over with free tracks"
top-31,uakari_pre,final,18.3,0.0,1.0,0.0927,0,0,5180.9,63.60,store_read_path.rst,"lane-12 and filter-11 views; ECO routes may use the reserve; read register to rd_out at most 44.8 um (top-30 319.1), routes 482.7 mm (540.1), pclk insertion 58.9 ps mean; whole sign-off FAIL on electrical (slew behind test_mode) and record only, DRC and LVS passed"
top-32,uakari_pre,final,18.3,0.0,1.0,0.0927,0,0,5181.8,63.60,store_read_path.rst,"top-31 with the ECO's repair of the nets behind test_mode, whose slew sign-off had found at 0.43 ns against 0.32 ns; sign-off electrical and slack: setup +14.4 ps, hold +4.2 ps"
contrast-1,uakari_pre,patch,,,,,7,,,,contrast_eco.rst,"CONTRAST ECO on top-32: new cells at the mean of their nets' cells, legalized (641 moved up to 64.5 um); global routes seven gcell edges over in the band"
contrast-2,uakari_pre,eco,,,,,0,,,,contrast_eco.rst,"new cells spread by the global placer with start cells locked; two comparisons a stage read -153.4 ps at the repair's start, and the 20 ps setup margin resized 591 old cells"
contrast-3,uakari_pre,final,6.6,0.0,1.1,,0,0,5365.7,63.78,contrast_eco.rst,"one comparison a stage, 5 ps margins, nearest register leaves, new cells 6 um off the store macros; frozen placement failed on three cells the repair had moved"
contrast-4,uakari_pre,final,6.8,0.0,0.9,,0,0,,,contrast_eco.rst,"cells that kept their master back on their places; frozen passes; insertion 4 of 7 windows, store pins 476.8 ps from trunk coupling"
contrast-5,uakari_pre,final,7.3,0.0,2.5,,0,0,,,contrast_eco.rst,"routes kept off two tracks beside the clock trunk and the layers above and below; 6 of 7 windows, 529.4 ps at most"
contrast-6,uakari_pre,final,5.1,0.0,-6.9,,0,0,,,contrast_eco.rst,RTL patch: tile figures restart on the tile start; a new flop's scan input 6.9 ps short of hold at FF
contrast-7,uakari_pre,final,5.1,0.0,1.9,,0,0,,,contrast_eco.rst,"delay cells at register pins the repair left (at output ports too, first: -24.1 ps of port setup as this timer reads it); 4 of 7 windows, 531.5 ps"
contrast-8,uakari_pre,final,5.7,0.0,-0.7,,0,0,,,contrast_eco.rst,"at most 4 new sinks a leaf: leaves up to 173 um away, insertion 554.3 ps, skew 88.5 ps, 739 hold buffers"
contrast-9,uakari_pre,final,4.9,0.0,1.6,,0,0,,,contrast_eco.rst,"12 sinks a leaf again; guard on the first track beside the trunk too; 6 of 7 windows, store pins 475.2 ps"
contrast-10,uakari_pre,final,5.0,0.0,1.5,,0,0,5359.1,63.77,contrast_eco.rst,"guard on four tracks a side; trunk coupling back to release 1.1's; store pins 475.4 ps; sign-off setup +10.5 ps, hold +5.7 ps, DRC and LVS clean; the scan flush and the scan enable rule failed (contrast-12)"
contrast-11,uakari_pre,patch,,,,,1,,,,contrast_eco.rst,trials: blockages on M4 under the trunk (spacing faults to old wires) and placement keep-outs along it (one gcell edge over); dropped
contrast-12,uakari_pre,final,4.8,0.0,1.8,,0,0,5360.0,63.77,contrast_eco.rst,"new flops on scan enable nets below the fanout of 24 (one had reached 43), and the patch writes the chain record that the scan flush checks; store pins 475.4 ps; sign-off setup +10.4 ps, hold +5.1 ps; the layout of release 1.2"
contrast-13,uakari_pre,final,4.8,0.0,1.8,,0,0,5360.0,63.77,contrast_eco.rst,"store window trim in the repair stage: pair 7's first two store clock pads to LVT; store pins 463.9 to 473.8 ps, 7 of 7 windows, leads 40.2 to 48.1 ps; sign-off setup +10.5 ps, hold +5.1 ps; the layout of release 1.2.1"
filter-12,paganin_filter,final,4.2,0.0,2.6,0.0998,0,0,1986.5,52.52,clock_budget.rst,"each output group loaded with the least wire and pin load of release 1.2.1's top extraction in place of 4 fF (out_re and out_im 0.56, out_valid 0.96, log_error 0.82, scan_out 0.78 fF; DR-14) and a 60 ps clock-path slew limit; outputs within 3.2 ps of flat inside the filter at FF; whole sign-off PASS (setup +11.1 ps, hold +10.0 ps)"
lane-13,fft_lane,final,-5.0,-5.0,-6.5,0.0986,0,0,3397.2,55.76,clock_budget.rst,"lane-12's sources with the 60 ps clock-path slew limit, which placement's repair and the tree read (leaves aim at 46.2 ps, not 37.5): 206 clock buffers (lane-12 156), 409 hold buffers (356); sign-off 27 passed, record failed on wire length 84,625 um against 81,514 recorded (setup +18.9 ps, hold +6.5 ps)"
top-33,uakari_pre,final,17.8,0.0,5.1,0.0934,0,0,5446.5,63.86,recovery.rst,"CONTRAST in the sources, release 1.1's flow: 5,840 hold buffers (7.34% of cell area), 1,206 of them from setup repair before the tree and 3,059 from the ECO's padding of ends that met; the output stage's gate 56 ps early"
top-34,uakari_pre,final,20.2,0.0,7.3,,0,0,5460.4,,recovery.rst,"gates on a tap's early buffer padded to the tap's aim; hold buffers 5,831, since the padding before the tree and in the ECO stayed"
top-35,uakari_pre,final,17.7,0.0,2.8,0.0956,0,0,5011.6,63.44,recovery.rst,"no hold repair before the tree; hold repair pads only the ends that miss its margin: 818 hold buffers (1.19%), buffers of every kind 30.8%"
top-36,uakari_pre,final,10.9,0.0,3.5,,0,0,3889.8,,recovery.rst,"repair does not buffer nets over the partitions against crosstalk: cell area 3,889.8 um2, buffers 12.1%; sign-off setup +38.7 ps, hold +3.5 ps"
top-37,uakari_pre,final,11.2,0.0,3.8,0.0922,0,0,3919.2,62.40,recovery.rst,"store macros behind clock gates of their own: power of the top and macros 137.1 -> 90.1 mW; one scan enable net at 0.34 ns failed sign-off's slew (the ECO now repairs those trees)"
top-38,uakari_pre,final,20.9,0.0,3.1,0.0873,0,0,3993.5,62.47,recovery.rst,"trial: write registers of every pair in their channels: all within 55 um of their pins, routed wire 471.1 -> 572.4 mm; dropped"
top-39,uakari_pre,final,24.2,0.0,3.2,0.0945,0,0,3888.5,62.37,recovery.rst,"write registers of the end pairs in their channels: 2 over 73 um (129 in top-37), routed wire 482.4 mm; own checks passing"
top-40,uakari_pre,final,34.9,0.0,0.0,,0,0,3948.9,,recovery.rst,"31 spare groups (72.3 um2) placed in the detailed placement stage"
top-41,uakari_pre,final,2.8,0.0,-0.7,0.0945,0,0,3940.5,62.42,recovery.rst,"scan chains stitched by clock branch with 14 lock-up latches, repeaters on long clock nets after the tree: 198 hold buffers; sign-off hold -0.7 ps on the lane feed data after the ECO's routes; clock pin slew up to 243 ps at SS against 60"
top-42,uakari_pre,eco,,,,,,,,,recovery.rst,"trial: clock net repeaters before and after the pads, ICGx8DC store gates, tree aim 45 ps: taps 239.8 to 315.8 ps and a pair's store pins at 480.3 ps, out of their windows; dropped"
top-43,uakari_pre,final,17.6,0.0,9.2,0.0945,0,0,3949.2,62.43,recovery.rst,"relay buffers on hand-placed clock wires over 80 um in place of the repeaters: sign-off setup +51.3 ps, hold +9.0 ps; slew 69.8 ps at two roots of lane 2's branch trees, five pair taps relayed up to 292.5 ps"
top-44,uakari_pre,final,4.2,0.0,0.6,0.0945,0,0,3961.1,62.44,recovery.rst,"pair taps at the band's top and relays from branch buffers to their trees' roots: highest clock pin slew 54.3 ps at SS, every clock window met; sign-off setup +33.4 ps, hold +8.7 ps; hold buffers 402"
clamped-1,uakari_pre,final,-137.9,-140.7,3.1,,0,0,3961.1,62.44,eco_clamped.rst,"CLAMPED on spare cells of top-44, metal only, nearest spare of each kind: read data bit 5 through an inverter and an OAI22 of groups 40 um and more apart; acknowledge_read_data[5] misses setup at SS by 137.9 ps"
clamped-2,uakari_pre,final,4.0,0.0,0.6,,0,0,3961.1,62.44,eco_clamped.rst,"read terms by the word decodes and the OR by each read data gate: timing as top-44; three band groups in use leave 1,471 registers without a group in 60 um; sign-off: 4 pins at 373 ps against the 320 ps slew limit"
clamped-3,uakari_pre,final,-308.3,-633.7,2.6,,0,0,3961.1,62.44,eco_clamped.rst,"every cell but the flops in the group that keeps the spares' cover best: 111 registers bare, but read and CTRL paths 130 to 200 um long"
clamped-4,uakari_pre,final,1.2,0.0,2.6,,0,0,3961.1,62.44,eco_clamped.rst,"read ORs by the multiplexer with spare buffers, 14 cells in spare_band_4, 4 in spare_strip_3, spaced nets: 111 registers bare; east clock branch 2.9 ps later at SS from wires beside the root and trunk"
clamped-5,uakari_pre,final,3.6,0.0,0.8,,0,0,3961.1,62.44,eco_clamped.rst,"as clamped-4 with blockages beside the clock trunk: clock arrivals as top-44, 12 pins over the 320 ps slew limit on x1 wires of 130 um"
clamped-6,uakari_pre,final,4.2,0.0,0.5,,0,0,3961.1,62.44,eco_clamped.rst,"reach of 80 um: 14 cells in spare_band_4, 4 in spare_band_3; timing, clock and slew as top-44; 608 registers without a group in 60 um; sign-off counts 84 nets routed again (goal 50): the router moved 44 other nets out of the blocked tracks"
clamped-7,uakari_pre,final,4.2,0.0,0.6,,0,0,3961.1,62.44,eco_clamped.rst,"without the trunk blockages: 44 nets differ from top-44 (40 of the change, 4 moved at their pins), timing, clock and slew as top-44, new paths +90.9 ps setup at SS and +34.9 ps hold at FF; no cell added, removed, moved or resized"
top-45,uakari_pre,final,17.6,0.0,1.7,0.0977,0,0,4002.5,62.48,first_beat.rst,"release 1.5's sources (CLAMPED and the first-beat admission) laid out again by the top's scripts: spare cover restored (farthest register 43.1 um), every clock window met, but 12 clock pins over the 60 ps slew limit at SS (highest 70.4 ps) on four tree nets of 83 to 116 um"
top-46,uakari_pre,final,18.1,0.0,1.5,0.0977,0,0,4004.1,62.48,first_beat.rst,"as top-45 with five relay buffers on those nets in the ECO stage: highest clock pin slew 55.1 ps, insertion 466.7 to 520.2 ps, skew 53.5 ps, 7 of 7 windows met"
