run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
rbd_slice_first_placement,rbd_slice,3_place,0.0119,0.0,,0.099,,11118
rbd_slice_nine_chains,rbd_slice,3_place,0.0025,0.0,,0.099,,11118
rbd_top_first_placement,rbd_top,3_place,-0.5724,-356.07,,,,90831
rbd_slice_writer_bank,rbd_slice,3_place,0.0018,0.0,,0.099,,11187
rbd_top_sampled_balancer,rbd_top,3_place,-0.3686,-223.87,,0.200,,90157
rbd_top_spine_paths,rbd_top,3_place,-0.2869,-359.12,0.0119,0.194,,
rbd_top_live_routable,rbd_top,3_place,-0.3308,-23.48,0.0131,0.193,,
rbd_top_onehot_hash,rbd_top,3_place,-0.2818,-224.74,,0.190,,
rbd_top_spine_reads,rbd_top,3_place,-0.7276,,,0.192,,
rbd_slice_routed,rbd_slice,6_final,-0.0247,-0.7966,-0.0417,0.000,0,11457
rbd_slice_second,rbd_slice,6_final,-0.0040,-0.0095,0.0062,0.000,0,11524
rbd_slice_third,rbd_slice,6_final,-0.0017,-0.0017,0.0060,0.000,0,11524
rbd_top_queue_entries,rbd_top,3_place,-0.3592,-321.87,0.0080,0.195,,
rbd_top_spill_decode,rbd_top,3_place,-0.5840,-332.11,0.0120,0.193,,
rbd_top_spill_decode,rbd_top,4_cts,-0.6200,,-0.2105,,,
rbd_top_wide_spine,rbd_top,3_place,-0.2490,-170.98,0.0127,0.192,,
rbd_slice_eco,rbd_slice,6_final,0.0135,0.0,0.0081,0.000,0,11529
rbd_top_first_route,rbd_top,3_place,-0.3705,-317.22,0.0131,,,
rbd_top_first_route,rbd_top,5_2_route,,,,0.000,0,
rbd_top_hold_study,rbd_top,4_cts,,,-0.0615,,,
rbd_top_second_route,rbd_top,6_final,-0.4819,-518.2,-0.1779,0.000,0,94116
rbd_top_ray_select,rbd_top,3_place,-0.0526,-0.817,,,,
rbd_top_map_at_push,rbd_top,3_place,0.0002,0.0,,,,
rbd_top_third_route,rbd_top,3_place,-0.0127,-0.081,,,,
rbd_top_third_route,rbd_top,5_1_grt,,,,0.000,,
rbd_top_third_route,rbd_top,4_cts,-0.4666,-26.74,-0.0489,,,
rbd_top_third_route,rbd_top,6_final,-0.3737,-62.77,-0.0574,0.000,0,92628
rbd_top_eco,rbd_top,5_4_eco_func,-0.0302,-0.05,0.0012,,,
rbd_top_eco,rbd_top,5_4_eco_shift,-0.0655,-0.07,0.0025,,,
rbd_slice_bank_clocks,rbd_slice,signoff,0.0154,0.0,0.0012,0,0,5310
rbd_top_grt_again,rbd_top,5_1_grt_gate,-0.0138,-0.0718,-0.0659,0,,
rbd_top_fifth_route,rbd_top,5_1_grt_gate,-0.0075,,-0.0031,0,,
rbd_top_fifth_route,rbd_top,6_final_fresh_read,-0.0707,-2.41,-0.0193,,0,
rbd_top_fifth_route,rbd_top,5_4_eco_delay,-0.0134,-0.0134,-0.0011,,,
rbd_top_eco_route,rbd_top,5_1_grt_whole,,,,0,,
rbd_top_eco_route,rbd_top,6_final_fresh_read,-0.0448,-1.29,-0.0299,,0,
rbd_top_eco_route,rbd_top,signoff_record,-0.0448,-1.29,-0.0316,0,0,146463
rbd_top_eco2,rbd_top,5_4_eco_delay_estimate,-0.0075,,-0.0113,,,
rbd_top_eco2,rbd_top,5_1_grt_whole,,,,0,,
rbd_top_eco2,rbd_top,6_final_fresh_read,-0.0461,-1.568,-0.0145,,0,
rbd_top_eco2,rbd_top,signoff_record,-0.0461,-1.568,-0.0145,0,0,146463
rbd_top_eco3,rbd_top,5_4_eco_delay_estimate,0.0151,0.0,-0.0145,,,
rbd_top_eco3,rbd_top,6_final_fresh_read,-0.0318,-0.272,-0.0339,,0,
rbd_top_eco4,rbd_top,5_1_grt_whole,,,,0,,
rbd_top_eco4,rbd_top,6_final_fresh_read,-0.0461,-1.568,-0.0145,,0,
rbd_top_eco4,rbd_top,signoff_record,-0.0461,-1.568,-0.0145,0,0,146463
rbd_top_eco5,rbd_top,5_4_eco_delay_estimate,-0.0230,-0.035,0.0031,,,
rbd_top_eco5,rbd_top,5_2_route,,,,,734,
rbd_top_eco5,rbd_top,5_4_eco_route_unkeep,,,,,734,
rbd_top_eco6,rbd_top,fresh_read,-0.0052,,-0.0084,,,
rbd_top_eco7,rbd_top,fresh_read,-0.0016,,-0.0042,,,
rbd_top_eco8,rbd_top,fresh_read,0.0067,,-0.0012,,,
rbd_top_eco9,rbd_top,fresh_read,0.0067,,0.0005,,,
rbd_top_eco9,rbd_top,signoff_record,0.0067,0.0,0.0005,0,0,146463
rbd_top_eco10,rbd_top,fresh_read,0.0067,,0.0018,,,
rbd_top_eco10,rbd_top,signoff_record,0.0067,0.0,0.0018,0,0,146463
rbd_top_eco11,rbd_top,fresh_read,0.0014,,-0.0013,,,
rbd_top_eco12,rbd_top,fresh_read,0.0014,,0.0017,,,
rbd_top_eco12,rbd_top,signoff_record,0.0014,0.0,0.0017,0,0,146463
rbd_slice_repairs,rbd_slice,5_4_eco,0.0260,,0.0101,,0,
rbd_slice_repairs,rbd_slice,signoff,0.0065,0.0,0.0015,0,0,5323
rbd_top_repairs,rbd_top,4_1_cts,-0.0318,,-0.0134,,,
rbd_top_repairs,rbd_top,5_1_grt_fresh_read,-0.0524,,-0.0249,,,
rbd_top_repairs,rbd_top,flat_grt_func_SS,-0.0427,-1.6227,-0.0321,,,
rbd_top_repairs,rbd_top,flat_grt_shift_SS,0.2197,0.0,-0.0720,,,
rbd_top_repairs,rbd_top,5_1_grt_again_setup,0.0001,,-0.0033,,,
rbd_top_repairs,rbd_top,5_1_grt_again_full_route,-0.0427,-0.3429,-0.0229,,,
rbd_top_repairs,rbd_top,5_1_grt_hold_gate_func_SS,-0.0352,-0.2737,0.0064,0,,
rbd_top_repairs,rbd_top,5_1_grt_hold_gate_func_FF,0.1434,0.0,-0.0144,0,,
rbd_top_repairs,rbd_top,6_final_gate_func_SS,-0.0708,-2.3863,-0.0090,0,0,
rbd_top_repairs,rbd_top,6_final_gate_func_FF,0.1270,0.0,-0.0192,0,0,
rbd_top_repairs,rbd_top,flat_final_func_SS,-0.0893,-3.0060,-0.0090,,,
rbd_top_repairs,rbd_top,flat_final_shift_FF,0.3069,0.0,-0.0192,,,
rbd_top_repairs_eco,rbd_top,rep1_fresh_read_func_SS,-0.0460,,0.0110,,,
rbd_top_repairs_eco,rbd_top,rep1_fresh_read_func_FF,0.1281,,-0.0007,,,
rbd_top_repairs_eco,rbd_top,rep2_fresh_read_func_SS,0.0152,,0.0110,,,
rbd_top_repairs_eco,rbd_top,rep2_fresh_read_func_FF,0.1308,,0.0024,,,
rbd_top_repairs_eco,rbd_top,signoff_record,0.0152,0.0,0.0021,0,0,146463
rbd_top_repairs_eco,rbd_top,flat_final_func_SS,-0.0417,-0.0422,0.0110,,,
rbd_top_repairs_eco,rbd_top,flat_final_shift_FF,0.3059,0.0,0.0008,,,
rbd_slice_port_drivers,rbd_slice,signoff,0.0175,0.0,0.0015,0,0,5331
