level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,4,19762,1656,0,2482.5
smx_tile,smx_stats_cache,1,12843,3384,0,1843.6
smx_tile,smx_fragment_store,1,7300,1143,0,999.2
smx_tile,smx_block_buffer,1,6986,2733,0,1294.2
smx_tile,smx_output_buffer,1,6598,1409,0,906.4
smx_tile,smx_segment_reduce,1,3776,260,0,454.9
smx_tile,smx_stat_convert,2,3751,134,0,468.6
smx_tile,smx_exp2_frac,4,3136,0,0,351.3
smx_tile,smx_tile,1,802,99,0,103.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,65956,11239,3,9060.1
