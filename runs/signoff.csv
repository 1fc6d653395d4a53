name,figure,value
fft_lane,cell_area_um2,3397.21
fft_lane,core_area_um2,6573.25
fft_lane,die_area_um2,6946.77
fft_lane,excepted_endpoints,0
fft_lane,exceptions,2
fft_lane,hold_slack_ns,0.006513
fft_lane,period_ns,0.909
fft_lane,power_mw,20.2025
fft_lane,setup_slack_ns,0.018857
fft_lane,synth_cells,21899
fft_lane,timed_endpoints,15356
fft_lane,wire_length_um,84624.6
paganin_filter,cell_area_um2,1986.51
paganin_filter,core_area_um2,10546.9
paganin_filter,die_area_um2,11001.1
paganin_filter,excepted_endpoints,0
paganin_filter,exceptions,2
paganin_filter,hold_slack_ns,0.010048
paganin_filter,period_ns,0.909
paganin_filter,power_mw,36.9933
paganin_filter,setup_slack_ns,0.011092
paganin_filter,synth_cells,12257
paganin_filter,timed_endpoints,8326
paganin_filter,wire_length_um,83368.9
uakari_pre,bench_tile_cycles,16050
uakari_pre,bench_tiles_end_ns,191270
uakari_pre,bench_tiles_start_ns,132857
uakari_pre,cell_area_um2,3961.11
uakari_pre,core_area_um2,104845
uakari_pre,die_area_um2,106356
uakari_pre,excepted_endpoints,336
uakari_pre,exceptions,17
uakari_pre,hold_slack_ns,0.008728
uakari_pre,max_delays_ns,10.909
uakari_pre,period_ns,0.909
uakari_pre,power_mw,208.351
uakari_pre,setup_slack_ns,0.033388
uakari_pre,synth_cells,17845
uakari_pre,timed_endpoints,29349
uakari_pre,wire_length_um,484030
uakari_pre_1_5,bench_tile_cycles,16050
uakari_pre_1_5,bench_tiles_end_ns,191270
uakari_pre_1_5,bench_tiles_start_ns,132857
uakari_pre_1_5,cell_area_um2,4004.15
uakari_pre_1_5,core_area_um2,104845
uakari_pre_1_5,die_area_um2,106356
uakari_pre_1_5,excepted_endpoints,336
uakari_pre_1_5,exceptions,17
uakari_pre_1_5,hold_slack_ns,0.00448
uakari_pre_1_5,max_delays_ns,10.909
uakari_pre_1_5,period_ns,0.909
uakari_pre_1_5,power_mw,208.803
uakari_pre_1_5,setup_slack_ns,0.02384
uakari_pre_1_5,synth_cells,17873
uakari_pre_1_5,timed_endpoints,29351
uakari_pre_1_5,wire_length_um,495271
uakari_pre_clamped,bench_tile_cycles,16050
uakari_pre_clamped,bench_tiles_end_ns,191270
uakari_pre_clamped,bench_tiles_start_ns,132857
uakari_pre_clamped,cell_area_um2,3961.11
uakari_pre_clamped,core_area_um2,104845
uakari_pre_clamped,die_area_um2,106356
uakari_pre_clamped,excepted_endpoints,336
uakari_pre_clamped,exceptions,17
uakari_pre_clamped,hold_slack_ns,0.00873
uakari_pre_clamped,max_delays_ns,10.909
uakari_pre_clamped,period_ns,0.909
uakari_pre_clamped,power_mw,208.356
uakari_pre_clamped,setup_slack_ns,0.032961
uakari_pre_clamped,synth_cells,17894
uakari_pre_clamped,timed_endpoints,29357
uakari_pre_clamped,wire_length_um,484777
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
