level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,4,19202,1556,0,2420.7
smx_tile,smx_stats_cache,1,13127,3380,0,1864.9
smx_tile,smx_block_buffer,1,8129,2334,0,1227.5
smx_tile,smx_fragment_store,1,7354,1125,0,994.5
smx_tile,smx_output_buffer,1,6590,1409,0,899.3
smx_tile,smx_segment_reduce,1,3928,260,0,483.0
smx_tile,smx_stat_convert,2,3772,0,0,464.1
smx_tile,smx_exp2_frac,4,3123,0,0,349.5
smx_tile,smx_tile,1,745,99,0,84.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,66972,10584,3,8944.0
