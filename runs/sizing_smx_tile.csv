level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_block_buffer,1,22029,3027,0,2916.3
smx_tile,smx_stats_cache,1,15310,3843,0,2273.0
smx_tile,smx_output_buffer,1,14498,1466,0,1716.0
smx_tile,smx_lane_s1,10,13846,820,0,1612.5
smx_tile,smx_lane_s3,5,10205,660,0,1325.9
smx_tile,smx_fragment_store,1,7882,1142,0,1026.0
smx_tile,smx_lane_s2,5,5295,400,0,637.8
smx_tile,smx_segment_reduce,1,5157,291,0,612.6
smx_tile,smx_exp2_frac,5,3745,0,0,425.3
smx_tile,smx_lane_s4,5,3720,305,0,433.0
smx_tile,smx_stat_convert,2,3692,134,0,463.2
smx_tile,smx_lane,5,1110,555,0,202.3
smx_tile,smx_advance_pick,1,866,0,0,117.8
smx_tile,smx_tile,1,773,384,0,129.5
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_late_pick,1,20,0,0,1.9
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,109150,13448,3,14048.7
