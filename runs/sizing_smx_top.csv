level,unit,instances,cells,flops,macros,cell_area_um2
smx_top,smx_stat_sender,1,44904,7278,0,5890.6
smx_top,smx_lane_backlog,1,20575,1548,0,2405.4
smx_top,smx_fragment_fifo,4,13856,5272,0,2470.6
smx_top,smx_offset_decoder,1,13472,498,0,1461.5
smx_top,smx_finalize,4,13016,2032,0,1824.8
smx_top,smx_beat_builder,1,6403,575,0,831.0
smx_top,smx_descriptor_fifo,1,5255,1878,0,889.6
smx_top,smx_input_stage,1,5150,355,0,608.4
smx_top,smx_merge_join,4,4592,772,0,620.5
smx_top,smx_merge_schedule,1,3645,51,0,420.1
smx_top,smx_result_banks,1,3287,110,0,347.4
smx_top,smx_offset_window,2,3237,0,0,345.1
smx_top,smx_header_fifo,1,2242,1064,0,367.6
smx_top,smx_merge,1,1810,552,0,275.9
smx_top,smx_normalize,4,1364,0,0,127.6
smx_top,smx_round_fp32,8,1200,0,0,129.1
smx_top,smx_log2_table,4,1160,0,0,117.3
smx_top,smx_output_stage,1,548,273,0,91.8
smx_top,smx_descriptor_emitter,1,525,106,0,70.3
smx_top,smx_cfg_bridge,1,437,85,0,54.7
smx_top,smx_descriptor_fields,3,426,0,0,47.6
smx_top,smx_control_port,1,217,38,0,27.6
smx_top,smx_sync,3,12,6,0,2.2
smx_top,smx_reset_sync,2,10,4,0,1.8
smx_top,smx_reset_clock,1,10,6,0,2.0
smx_top,smx_top,1,9,0,0,0.3
smx_top,smx_ram_256x64,4,4,0,4,0.0
smx_top,smx_clock_mux,1,3,0,0,0.3
smx_top,total,,147369,22503,4,19431.0
