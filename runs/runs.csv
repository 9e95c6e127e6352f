run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cell_area_um2,cells,utilization_pct,slvt_pct
smx_tile-0315804d,smx_tile,place,-0.631,-581.938,0.001,0.0990,not routed,26808.6,10911.1,77393,45.4,2.6
smx_tile-096b6b0a,smx_tile,place,-0.653,-563.441,0.003,0.1000,not routed,25364.0,10215.7,71139,45.3,1.8
smx_top-legalized,smx_top,"global place, legalized without repair",-12.441,-25033.312,not read,0.250,not routed,141973.0,12017.5,84287,39.8 of the area outside the tiles,0.0
smx_tile-471fd24,smx_tile,place,-0.321,-286.300,0.003,not read,not routed,25583.3,10322.3,69928,45.3,4.2
smx_top-04755c6a,smx_top,place,-7.802,-1247.198,-0.010,0.0987,not routed,141973.0,12017.5,84287,84.2,0.0
smx_tile-bbdb5c6d,smx_tile,place,-0.298,-299.492,0.000,0.0989,not routed,25740.6,10415.6,70329,45.4,3.4
smx_top-04755c6a,smx_top,place with repair,-0.912,-363.562,-0.010,0.0987,not routed,141973.0,12560.9,86675,84.6,2.2
smx_top-b61ea48a,smx_top,place,-0.965,-417.356,-0.027,0.0982,not routed,143857.3,12705.7,88209,84.7,2.0
smx_tile-3b0478d6,smx_tile,place,-0.258,-195.970,0.001,0.0994,not routed,27027.9,11071.3,74757,45.6,1.1
smx_tile-bbdb5c6d,smx_tile,"clock tree, first pass after placement",-0.312,not read,0.010,not routed,not routed,25740.6,not read,not read,49.4,4.2
smx_tile-bbdb5c6d,smx_tile,"global route, first pass after placement",-0.691,not read,-0.066,244,not routed,25740.6,not read,not read,49.4,4.2
smx_top-b61ea48a,smx_top,"global route, first pass after placement, hold unrepaired",-1.047,not read,-0.547,0,not routed,143857.3,not read,not read,not read,not read
smx_tile-da630a42,smx_tile,place,-0.244,-212.062,0.001,0.0991,not routed,27046.9,10984.1,74410,45.3,0.7
smx_tile-da630a42-966d,smx_tile,"place, second pass (frozen RTL, upright floorplan, repeaters on nets over 100 um)",-0.166,-134.791,-0.009,0.0996,not routed,27044.5,11082.9,75506,45.7,1.0
smx_top-0f0f28c9-32c1,smx_top,"place, second pass (frozen RTL, tile views of the tile's clock tree)",-0.608,-221.130,-0.048,0.1680,not routed,148552.7,12629.3,89111,85.3,2.3
smx_top-0f0f28c9-0192,smx_top,"place, third pass, with the second pass's tile views",-0.630,-293.545,-0.049,0.0999,not routed,154528.9,12716.4,89688,82.1,2.2
smx_tile-da630a42-2c61,smx_tile,"place, third pass (density 0.52)",-0.185,-161.308,-0.009,0.0998,not routed,27044.5,11072.5,75527,45.6,0.8
smx_top-0f0f28c9-fed4,smx_top,"place, third pass (west region at 45%, routability-driven, no Vt swaps in repair)",-0.606,-406.184,-0.053,0.0999,not routed,154528.9,12760.2,89862,82.1,0.0
smx_tile-da630a42-2c61,smx_tile,"clock tree, third pass",-0.171,-110.032,not read,not routed,not routed,27044.5,not read,not read,not read,not read
smx_tile-da630a42-2c61,smx_tile,"global route, third pass, layers held back by 0.10 (not used)",-0.316,not read,-0.091,0,not routed,27044.5,not read,not read,not read,not read
smx_tile-da630a42-2c61,smx_tile,"detailed route pass 0, third pass, layers held back by 0.10 (stopped)",not read,not read,not read,0,53389,27044.5,not read,not read,not read,not read
smx_tile-da630a42-2c61,smx_tile,"global route, third pass, M2 0.30 M3 0.20 M4 0.10 M5 0.05",-0.337,not read,-0.139,85,not routed,27044.5,not read,not read,not read,not read
smx_tile-da630a42-2c61,smx_tile,"detailed route passes 0 to 3, third pass",not read,not read,not read,85,908,27044.5,not read,not read,not read,not read
smx_tile-da630a42-2c61,smx_tile,"final, third pass, flow extraction",-0.039,-2.227,-0.028,85,908,27044.5,not read,not read,not read,not read
smx_top-0f0f28c9-fed4,smx_top,"clock tree, third pass (flow/clock_top.tcl)",-0.968,-343.285,not read,not routed,not routed,154528.9,not read,not read,not read,not read
smx_top-0f0f28c9-fed4,smx_top,"global route, third pass",-0.786,not read,-0.224,0,not routed,154528.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,place,-0.176,-168.524,-0.011,0.0984,not routed,26998.9,11051.2,75198,45.6,0.9
smx_tile-28f91758-c759,smx_tile,"clock tree, fourth pass, port registers balanced (32 buffers), 12,331 hold pads",not read,not read,not read,not routed,not routed,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"global route, fourth pass, first route",-0.314,-803.476,-0.063,61,not routed,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"global route, fourth pass, after repair_design, routed again",-0.353,-675.842,-0.101,52,not routed,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"global route, fourth pass, after the clock balance (307 buffers), routed again",-0.321,-720.499,-0.139,133,not routed,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"global route, fourth pass, hold padding of 13,437 buffers (not used)",-0.524,-816.549,-0.098,50835,not routed,26998.9,not read,not read,not read,not read
smx_top-0f0f28c9-fed4,smx_top,"detailed route passes 0 to 3, third-pass top routed in the fourth pass",not read,not read,not read,0,1897,154528.9,not read,not read,not read,not read
smx_top-0f0f28c9-fed4,smx_top,"final, extraction read back as SPEF, tile clock-tree views",-0.638,-714.335,-0.162,0,1897,154528.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"detailed route passes 0 to 3, fourth-pass tile routed in the fifth pass",not read,not read,not read,133,1658,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"final, extraction read back as SPEF",-0.425,-711.779,-0.167,133,1658,26998.9,12442.3,87261,51.1,1.5
smx_tile-28f91758-c759,smx_tile,"hold ECO on the routed extraction, BUFx2 chains (16,893 cells), stopped in detailed placement (DPL-0036)",-0.424,not read,-0.168,133,1658,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"hold ECO, delay cells HB4xp67 (7,436), incremental global route stopped by hand after 24 minutes",-0.424,not read,-0.168,133,1658,26998.9,not read,not read,not read,not read
smx_top-0f0f28c9-fed4,smx_top,"final again with 67 nets named apart, tile clock-tree views",-0.697,-755.732,-0.211,0,1897,154528.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"global route after repair and clock balance, tree estimated on M3 with leaves of 10 sinks within 20 um (fifth pass, routed in the sixth)",-0.331,-631.229,-0.115,75,not routed,26998.9,not read,not read,not read,not read
smx_top-3adf02ad-6eeb,smx_top,"place, sixth pass, on tile views written from a final stage that had lost 1,549 routes (not used)",-0.797,-441.964,-0.010,0.0993,not routed,154282.2,12861.6,90034,82.2,0.0
smx_top-3adf02ad-8817,smx_top,"place, sixth pass: register names kept, routed tile views of the sixth pass",-0.962,-517.706,-0.017,0.0993,not routed,154282.2,12875.7,90060,82.2,0.0
smx_tile-28f91758-c759,smx_tile,"detailed route passes 0 to 3, tree estimated on M3 (sixth pass)",not read,not read,not read,75,2058,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"rerouting ECO: setup repair, 5,423 delay cells on 3,827 inputs, detailed route stopped at 1,964,337 violations in its first pass (43 GB)",-0.294,not read,not read,75,not routed,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"final on the ECO's 848 threshold-voltage swaps made in the repair's session, which had lost 1,549 nets' routes (not used)",-0.276,-688.142,-0.117,75,2058,26998.9,not read,not read,not read,not read
smx_tile-28f91758-c759,smx_tile,"final on the ECO's 848 threshold-voltage swaps applied to the routed database, extraction read back as SPEF (sixth pass)",-0.354,-669.525,-0.057,75,2058,26998.9,12743.9,not read,51.9,2.4
smx_top-3adf02ad-8817,smx_top,"global route after repair_design, sixth pass: register names kept, routed tile views of the sixth pass (not routed further)",-1.090,-968.714,-0.235,99,not routed,154282.2,not read,not read,not read,not read
smx_tile-revision2-trial,smx_tile,"global placement of the revision-2 tile (RTL of about 03:30, 101,757 cells), before repair; place stage stopped (runs/revision2.rst)",-2.005,-1629.399,not read,not read,not routed,36497.0,14031.0,101757,not read,not read
smx_tile-revision2-ddfba6b,smx_tile,"global placement of the frozen revision-2 tile (ddfba6b, 103,271 cells after scan), before repair (runs/revision2.rst)",-1.066,-1089.732,not read,not read,not routed,36894.7,14202.0,103271,not read,not read
smx_tile-f9e521c2-9829,smx_tile,"place stage, tile-timing RTL d68235e (runs/revision2.rst)",-0.384,-376.448,-0.034,0.0998,not routed,36067.7,14741.4,108288,44.4,4.4
smx_tile-ff5867a9-a31d,smx_tile,"place stage, merged RTL 8a64123 (runs/revision2.rst)",-0.335,-420.767,-0.028,0.0998,not routed,36067.7,14846.9,108832,44.7,4.0
smx_tile-ff5867a9-a31d,smx_tile,"first global route after the tree, before its repair_design (runs/revision2.rst)",-0.725,-1040.283,-0.044,12169,not routed,36067.7,not read,not read,not read,not read
smx_tile-daa33248-8131,smx_tile,"place stage, macro row turned round, 2251bb6 (runs/revision2.rst)",-0.194,-176.047,-0.026,0.0993,not routed,36067.7,15249.9,108496,45.8,24.4
smx_tile-daa33248-8131,smx_tile,"first global route after the tree, before its repair_design (runs/revision2.rst)",-0.306,-376.455,-0.004,75,not routed,36067.7,not read,not read,not read,not read
smx_tile-dae0b371-0269,smx_tile,"place stage, lanes' stages in modules of their own, f7f50e0 (runs/revision2.rst)",-0.162,-59.367,-0.029,0.0994,not routed,36067.7,15972.4,114583,47.8,24.1
smx_tile-daa33248-8131,smx_tile,global route after the stage's repair_design (runs/revision2.rst),-0.294,-342.018,0.002,30,not routed,36067.7,not read,not read,not read,not read
smx_tile-daa33248-8131,smx_tile,"end of the global-route stage, after its clock balance (runs/revision2.rst)",-0.291,-373.467,-0.036,31,not routed,36067.7,not read,not read,not read,not read
smx_tile-dae0b371-822f,smx_tile,"place stage with set_max_fanout 16, f7f50e0 (runs/revision2.rst, Delay target and repair trees)",-0.388,-268.104,-0.029,0.0994,not routed,36067.7,15729.9,115126,47.1,24.0
smx_tile-dae0b371-953a,smx_tile,"place stage with deep repair trees rebuilt (10 and 6 loads), f7f50e0 (runs/revision2.rst)",-0.240,-106.710,-0.029,0.0994,not routed,36067.7,16157.7,116887,48.3,24.1
smx_tile-dae0b371-55a7,smx_tile,"place stage with deep repair trees rebuilt (16 and 12 loads), f7f50e0 (runs/revision2.rst)",-0.212,-77.609,-0.029,0.0994,not routed,36067.7,16270.8,115468,48.6,24.1
smx_top-33472596-ed2c,smx_top,"place stage, c12726f on the tree views of run smx_tile-daa33248-8131 (runs/revision2.rst)",-0.790,-2818.976,-0.010,0.0990,not routed,190970.9,19543.2,138787,89.0,0.0
smx_top-abb573b9-01d8,smx_top,"place stage with the SLVT swap, 2623fcc on the same views (runs/revision2.rst)",-0.298,-745.905,-0.010,0.0988,not routed,190970.9,19812.1,141515,89.1,23.6
smx_tile-493a96c0-523f,smx_tile,"place stage, one-hot take, cache advance pick, e47a953 (runs/revision2.rst)",-0.083,-13.296,-0.026,0.0987,not routed,36067.7,15812.3,113441,47.3,24.4
smx_tile-493a96c0-523f,smx_tile,"first global route after the tree, before its repair_design, e47a953 (runs/revision2.rst)",-0.236,-132.988,-0.009,0,not routed,36067.7,not read,not read,not read,not read
smx_tile-493a96c0-523f,smx_tile,"global route after the stage's repair_design, e47a953 (runs/revision2.rst)",-0.179,-158.651,-0.007,3,not routed,36067.7,not read,not read,not read,not read
smx_tile-493a96c0-523f,smx_tile,"end of the global-route stage, after its clock balance, e47a953 (runs/revision2.rst)",-0.178,-150.440,-0.032,0,not routed,36067.7,not read,not read,not read,not read
smx_top-b4638c43-ff57,smx_top,place,-0.253,-639.232,-0.014,0.0991,not routed,190970.9,19860.0,141601,89.1,23.6
smx_top-b4638c43-ea7b,smx_top,place,-0.253,-639.330,-0.014,0.0991,not routed,190970.9,19861.9,141611,89.1,23.6
smx_tile-b33abca1-7a6c,smx_tile,"place stage, 67577d0 (runs/revision2.rst)",-0.081,-3.156,-0.026,0.0984,not routed,36067.7,15934.0,115241,47.7,24.9
smx_tile-b33abca1-7a6c,smx_tile,"global route after the stage's setup repair, 67577d0 (runs/revision2.rst)",-0.118,-41.090,-0.002,365,not routed,36067.7,not read,not read,not read,not read
smx_tile-493a96c0-523f,smx_tile,"global-route stage again with its setup repair, e47a953 (runs/revision2.rst)",-0.139,-64.547,-0.004,0,not routed,36067.7,not read,not read,not read,not read
smx_top-9ca4e532-02ea,smx_top,"place stage, ef89538 on the tree views of run smx_tile-493a96c0-523f (runs/revision2.rst)",-0.198,-21.504,-0.013,0.0990,not routed,190970.9,19546.5,137287,89.0,23.7
smx_tile-b33abca1-e51e,smx_tile,"place stage, 16.2 um bank channel, tile RTL of 67577d0 at dd62ec6 (runs/revision2.rst)",-0.075,-7.951,-0.026,0.0995,not routed,36067.7,15923.3,115154,47.7,24.8
smx_tile-b33abca1-e51e,smx_tile,"global route after the stage's setup repair, dd62ec6 (runs/revision2.rst)",-0.109,-37.614,-0.009,0,not routed,36067.7,not read,not read,not read,not read
smx_tile-b33abca1-e51e,smx_tile,"detailed route, extracted, before the ECO, dd62ec6 (runs/revision2.rst)",-0.136,not read,0.002,0,0 router violations,36067.7,not read,not read,not read,not read
smx_tile-c72b066c-ed3a,smx_tile,place,-0.077,-13.965,-0.025,0.0986,not routed,36067.7,15966.0,115023,47.8,24.1
smx_top-90bae6b7-e2f7,smx_top,place,-0.241,-41.726,-0.031,0.0987,not routed,190970.9,21967.1,155023,90.3,23.8
smx_top-90bae6b7-e2f7,smx_top,"tree stage after its setup repair, strip sinks on their tiles' chains, 67a3a9e (runs/revision2.rst)",-0.252,-148.495,not read,not read,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-e2f7,smx_top,"first global route after the tree, 67a3a9e (runs/revision2.rst)",-0.491,-347.205,-0.055,4547,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-e2f7,smx_top,"end of the global-route stage, 67a3a9e (runs/revision2.rst)",-0.341,-171.259,-0.066,9964,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-86c3,smx_top,"trial: place stage without cell padding at global placement, 1cb8124 (reverted; runs/revision2.rst)",-0.274,-45.786,-0.032,0.0987,not routed,190970.9,21975.0,155077,90.3,23.7
smx_top-90bae6b7-86c3,smx_top,"trial: first global route after the tree, no padding at global placement, 1cb8124 (reverted; runs/revision2.rst)",-0.479,-871.963,-0.050,76124,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-e2f7,smx_top,"tree stage after its setup repair, scan chains stitched again along the leaf groups, 7c0c2a6 (runs/revision2.rst)",-0.253,-143.845,not read,not read,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-e2f7,smx_top,"first global route after the tree, chains along the leaf groups, 7c0c2a6 (runs/revision2.rst)",-0.284,-224.340,-0.047,13,not routed,190970.9,not read,not read,not read,not read
smx_top-90bae6b7-e2f7,smx_top,"global route after the stage's repair_design, chains along the leaf groups, 7c0c2a6; stopped in repair_timing (runs/revision2.rst)",-0.291,-280.671,-0.062,23,not routed,190970.9,not read,not read,not read,not read
smx_top-ce689c5f-9733,smx_top,place,-0.244,-51.594,-0.030,0.0999,not routed,192335.2,22685.1,160972,90.0,23.7
smx_top-ce689c5f-9733,smx_top,"tree stage after its setup repair, 1d05516 (runs/revision2.rst)",-0.260,-150.809,not read,not read,not routed,192335.2,not read,not read,not read,not read
smx_top-ce689c5f-9733,smx_top,"first global route after the tree, 1d05516 (runs/revision2.rst)",-0.294,-222.706,-0.041,177,not routed,192335.2,not read,not read,not read,not read
smx_top-ce689c5f-9733,smx_top,"end of the global-route stage, 1d05516 (runs/revision2.rst)",-0.264,-164.171,-0.038,228,not routed,192335.2,not read,not read,not read,not read
smx_top-ce689c5f-9733,smx_top,"first global route after the tree, M2 to M5 held back as the tile's, e880bd3 (runs/revision2.rst)",-0.354,-231.774,-0.054,61,not routed,192335.2,not read,not read,not read,not read
smx_top-ce689c5f-9733,smx_top,"end of the global-route stage, M2 to M5 held back as the tile's, e880bd3 (runs/revision2.rst)",-0.256,-114.852,-0.053,73,not routed,192335.2,not read,not read,not read,not read
