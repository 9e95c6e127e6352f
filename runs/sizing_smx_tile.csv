level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,4,21052,1552,0,2585.6
smx_tile,smx_stats_cache,1,13182,3380,0,1871.6
smx_tile,smx_block_buffer,1,8526,2333,0,1274.5
smx_tile,smx_fragment_store,1,8409,1167,0,1102.4
smx_tile,smx_output_buffer,1,7944,1409,0,1058.0
smx_tile,smx_segment_reduce,1,5288,360,0,629.4
smx_tile,smx_stat_convert,2,3615,0,0,442.3
smx_tile,smx_exp2_frac,4,3111,0,0,348.2
smx_tile,smx_tile,1,745,99,0,84.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,72874,10721,3,9552.5
