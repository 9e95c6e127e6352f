level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_block_buffer,1,21213,3107,0,2879.3
smx_tile,smx_stats_cache,1,17094,3842,0,2450.0
smx_tile,smx_output_buffer,1,14055,1466,0,1692.8
smx_tile,smx_lane_s1,10,13953,765,0,1613.1
smx_tile,smx_lane_s3,5,10205,660,0,1327.1
smx_tile,smx_fragment_store,1,7561,1137,0,1013.8
smx_tile,smx_lane_s2,5,5290,400,0,652.1
smx_tile,smx_segment_reduce,1,5028,291,0,595.9
smx_tile,smx_exp2_frac,5,3950,0,0,441.5
smx_tile,smx_lane_s4,5,3750,305,0,439.5
smx_tile,smx_stat_convert,2,3745,134,0,473.2
smx_tile,smx_lane,5,1000,500,0,182.2
smx_tile,smx_tile,1,773,384,0,129.5
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_late_pick,1,20,0,0,1.9
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,108639,13412,3,14047.5
