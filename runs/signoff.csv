name,figure,value
fft_lane,cell_area_um2,3375.52
fft_lane,core_area_um2,6573.25
fft_lane,die_area_um2,6946.77
fft_lane,excepted_endpoints,0
fft_lane,exceptions,2
fft_lane,hold_slack_ns,0.006207
fft_lane,period_ns,0.909
fft_lane,power_mw,19.8219
fft_lane,setup_slack_ns,0.018942
fft_lane,synth_cells,21899
fft_lane,timed_endpoints,15328
fft_lane,wire_length_um,81513.8
paganin_filter,cell_area_um2,1973.52
paganin_filter,core_area_um2,10546.9
paganin_filter,die_area_um2,11001.1
paganin_filter,excepted_endpoints,0
paganin_filter,exceptions,2
paganin_filter,hold_slack_ns,0.009362
paganin_filter,period_ns,0.909
paganin_filter,power_mw,37.1185
paganin_filter,setup_slack_ns,0.017103
paganin_filter,synth_cells,12117
paganin_filter,timed_endpoints,8326
paganin_filter,wire_length_um,85014
uakari_pre,bench_tile_cycles,16050
uakari_pre,bench_tiles_end_ns,191270
uakari_pre,bench_tiles_start_ns,132857
uakari_pre,cell_area_um2,5181.83
uakari_pre,core_area_um2,104845
uakari_pre,die_area_um2,106356
uakari_pre,excepted_endpoints,336
uakari_pre,exceptions,17
uakari_pre,hold_slack_ns,0.004215
uakari_pre,max_delays_ns,10.909
uakari_pre,period_ns,0.909
uakari_pre,power_mw,253.135
uakari_pre,setup_slack_ns,0.014411
uakari_pre,synth_cells,16905
uakari_pre,timed_endpoints,28271
uakari_pre,wire_length_um,482697
uakari_pre_contrast,bench_tile_cycles,16050
uakari_pre_contrast,bench_tiles_end_ns,191270
uakari_pre_contrast,bench_tiles_start_ns,132857
uakari_pre_contrast,cell_area_um2,5359.97
uakari_pre_contrast,core_area_um2,104845
uakari_pre_contrast,die_area_um2,106356
uakari_pre_contrast,excepted_endpoints,336
uakari_pre_contrast,exceptions,17
uakari_pre_contrast,hold_slack_ns,0.005081
uakari_pre_contrast,max_delays_ns,10.909
uakari_pre_contrast,period_ns,0.909
uakari_pre_contrast,power_mw,253.52
uakari_pre_contrast,setup_slack_ns,0.010473
uakari_pre_contrast,synth_cells,17836
uakari_pre_contrast,timed_endpoints,29293
uakari_pre_contrast,wire_length_um,495195
