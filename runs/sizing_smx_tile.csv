level,unit,instances,cells,flops,macros,cell_area_um2
smx_tile,smx_lane,5,26849,2610,0,3427.0
smx_tile,smx_block_buffer,1,21493,3107,0,2908.6
smx_tile,smx_stats_cache,1,17094,3842,0,2450.0
smx_tile,smx_output_buffer,1,15210,1397,0,1735.1
smx_tile,smx_fragment_store,1,7565,1137,0,1015.6
smx_tile,smx_segment_reduce,1,5028,291,0,595.9
smx_tile,smx_exp2_frac,5,3944,0,0,442.1
smx_tile,smx_stat_convert,2,3717,134,0,468.8
smx_tile,smx_tile,1,773,384,0,129.5
smx_tile,smx_fbus_station,1,518,209,0,79.5
smx_tile,smx_sbus_station,1,479,212,0,76.0
smx_tile,smx_regfile_128x64,2,4,0,2,0.0
smx_tile,smx_ram_256x64,1,1,0,1,0.0
smx_tile,total,,102675,13323,3,13328.1
