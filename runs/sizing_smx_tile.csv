level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,4,18869,1556,0,2369.1
smx_tile,smx_stats_cache,1,13124,3384,0,1867.7
smx_tile,smx_fragment_store,1,7451,1143,0,1008.2
smx_tile,smx_block_buffer,1,7037,2733,0,1293.4
smx_tile,smx_output_buffer,1,6616,1409,0,906.4
smx_tile,smx_segment_reduce,1,4002,260,0,494.4
smx_tile,smx_stat_convert,2,3761,134,0,468.7
smx_tile,smx_exp2_frac,4,3136,0,0,351.3
smx_tile,smx_tile,1,745,99,0,84.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,65743,11139,3,8999.6
