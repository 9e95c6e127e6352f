level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,5,25219,2070,0,3151.1
smx_tile,smx_block_buffer,1,21473,2759,0,2837.2
smx_tile,smx_stats_cache,1,17244,3972,0,2486.4
smx_tile,smx_output_buffer,1,15873,1397,0,1828.3
smx_tile,smx_fragment_store,1,7493,1137,0,1007.5
smx_tile,smx_segment_reduce,1,5053,291,0,599.1
smx_tile,smx_exp2_frac,5,3963,0,0,443.8
smx_tile,smx_stat_convert,2,3760,134,0,473.6
smx_tile,smx_tile,1,2177,385,0,292.9
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,103257,12566,3,13275.3
