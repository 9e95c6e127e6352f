level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,4,19826,1656,0,2491.6
smx_tile,smx_stats_cache,1,12651,3434,0,1875.0
smx_tile,smx_block_buffer,1,10919,3091,0,1779.4
smx_tile,smx_fragment_store,1,7533,1137,0,1012.2
smx_tile,smx_output_buffer,1,6576,1409,0,899.4
smx_tile,smx_stat_convert,2,3767,134,0,474.1
smx_tile,smx_segment_reduce,1,3708,260,0,446.2
smx_tile,smx_exp2_frac,4,3136,0,0,351.3
smx_tile,smx_tile,1,522,99,0,83.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,69640,11641,3,9568.7
