run,lanes,stage,corner,cells,cell_area_um2,core_width_um,core_height_um,utilization_pct,wns_ns,tns_ns,hold_ns,hold_tns_ns,overflow,drc,record
trial_lanes1,1,synthesis,,20278,377533,2342.88,1557.36,56.0,,,,,,,trial_synthesis.rst
trial_lanes2,2,synthesis,,27052,459716,2389.44,1587.60,55.9,,,,,,,trial_synthesis.rst
trial_lanes3,3,synthesis,,34192,544592,2436.48,1617.84,56.0,,,,,,,trial_synthesis.rst
place_lanes2_first,2,placement,slow,,,2389.44,1587.60,,-0.290,-0.290,-0.559,,,,first_placement.rst
place_lanes2_repair,2,placement,slow,,,2389.44,1587.60,,1.208,0.000,-0.558,,,,first_placement.rst
place_lanes2_memory_limit,2,placement,slow,32267,,2389.44,1587.60,58.8,1.347,0.000,-0.556,,,,first_placement.rst
place_lanes2_later_rtl,2,placement,slow,31705,,2389.44,1587.60,58.7,1.453,0.000,-0.554,,,,first_placement.rst
place_lanes3,3,placement,slow,,,2436.96,1617.84,59.7,1.358,0.000,-0.566,,,,first_route.rst
route_first,3,clock_tree,slow,40327,687808,2436.96,1617.84,60.3,0.997,0.000,0.063,0.000,,,first_route.rst
route_first,3,clock_tree,fast,40327,687808,2436.96,1617.84,60.3,3.568,0.000,-0.010,-0.046,,,first_route.rst
route_first,3,clock_repair,slow,40470,692275,2436.96,1617.84,60.4,1.758,0.000,0.249,0.000,,,first_route.rst
route_first,3,clock_repair,fast,40470,692275,2436.96,1617.84,60.4,3.567,0.000,0.100,0.000,,,first_route.rst
route_first,3,global_route,slow,40496,692671,2436.96,1617.84,60.4,1.803,0.000,0.174,0.000,8,,first_route.rst
route_first,3,global_route,fast,40496,692671,2436.96,1617.84,60.4,3.587,0.000,0.066,0.000,8,,first_route.rst
route_first,3,detail_route,,,,2436.96,1617.84,,,,,,8,205,first_route.rst
route_rows,3,clock_tree,slow,40283,685629,2436.96,1617.84,60.3,1.293,0.000,0.045,0.000,,,first_route.rst
route_rows,3,clock_tree,fast,40283,685629,2436.96,1617.84,60.3,3.528,0.000,-0.098,-2.020,,,first_route.rst
route_rows,3,clock_repair,slow,40347,688073,2436.96,1617.84,60.3,1.577,0.000,0.337,0.000,,,first_route.rst
route_rows,3,clock_repair,fast,40347,688073,2436.96,1617.84,60.3,3.528,0.000,0.100,0.000,,,first_route.rst
route_rows,3,shift_hold,slow,40486,690243,2436.96,1617.84,60.4,20.901,0.000,0.337,0.000,,,first_route.rst
route_rows,3,shift_hold,fast,40486,690243,2436.96,1617.84,60.4,22.731,0.000,0.100,0.000,,,first_route.rst
route_rows,3,global_route,slow,40486,690243,2436.96,1617.84,60.4,1.592,0.000,0.300,0.000,3,,first_route.rst
route_rows,3,global_route,fast,40486,690243,2436.96,1617.84,60.4,3.607,0.000,0.034,0.000,3,,first_route.rst
route_rows,3,antennas,slow,40490,690265,2436.96,1617.84,60.4,1.592,0.000,0.300,0.000,3,,first_route.rst
route_rows,3,antennas,fast,40490,690265,2436.96,1617.84,60.4,3.633,0.000,0.010,0.000,3,,first_route.rst
route_rows,3,final,slow,40513,690390,2436.96,1617.84,60.4,1.604,0.000,0.299,0.000,3,0,first_route.rst
route_rows,3,final,fast,40513,690390,2436.96,1617.84,60.4,3.616,0.000,0.089,0.000,3,0,first_route.rst
route_taps,3,clock_tree,slow,40967,692077,2436.96,1617.84,60.4,1.394,0.000,0.123,0.000,,,first_route.rst
route_taps,3,clock_tree,fast,40967,692077,2436.96,1617.84,60.4,3.580,0.000,0.013,0.000,,,first_route.rst
route_taps,3,clock_repair,slow,40796,694189,2436.96,1617.84,60.5,2.005,0.000,0.240,0.000,,,first_route.rst
route_taps,3,clock_repair,fast,40796,694189,2436.96,1617.84,60.5,3.641,0.000,0.100,0.000,,,first_route.rst
route_taps,3,shift_hold,slow,40838,694725,2436.96,1617.84,60.5,22.267,0.000,0.313,0.000,,,first_route.rst
route_taps,3,shift_hold,fast,40838,694725,2436.96,1617.84,60.5,23.528,0.000,0.088,0.000,,,first_route.rst
route_taps,3,global_route,slow,40838,694725,2436.96,1617.84,60.5,2.028,0.000,0.180,0.000,3,,first_route.rst
route_taps,3,global_route,fast,40838,694725,2436.96,1617.84,60.5,3.700,0.000,0.065,0.000,3,,first_route.rst
route_taps,3,antennas,slow,40840,694736,2436.96,1617.84,60.5,2.028,0.000,0.180,0.000,3,,first_route.rst
route_taps,3,antennas,fast,40840,694736,2436.96,1617.84,60.5,3.715,0.000,0.065,0.000,3,,first_route.rst
route_taps,3,final,slow,40863,694861,2436.96,1617.84,60.5,2.085,0.000,0.142,0.000,3,0,first_route.rst
route_taps,3,final,fast,40863,694861,2436.96,1617.84,60.5,3.705,0.000,0.083,0.000,3,0,first_route.rst
signoff_full1,3,signoff,slow,40513,690390,2436.96,1617.84,59.7,1.408,0.000,0.320,0.000,,333,signoff_full1.rst
signoff_full1,3,signoff,typical,40513,690390,2436.96,1617.84,59.7,3.123,0.000,0.175,0.000,,333,signoff_full1.rst
signoff_full1,3,signoff,fast,40513,690390,2436.96,1617.84,59.7,3.634,0.000,0.069,0.000,,333,signoff_full1.rst
signoff_layout2,3,signoff,slow,40863,694861,2436.96,1617.84,59.8,2.067,0.000,0.173,0.000,,0,signoff_full1.rst
signoff_layout2,3,signoff,typical,40863,694861,2436.96,1617.84,59.8,3.256,0.000,0.165,0.000,,0,signoff_full1.rst
signoff_layout2,3,signoff,fast,40863,694861,2436.96,1617.84,59.8,3.718,0.000,0.056,0.000,,0,signoff_full1.rst
signoff_full,3,signoff,slow,40863,694861,2436.96,1617.84,59.8,2.067,0.000,0.173,0.000,,0,signoff_full1.rst
signoff_full,3,signoff,typical,40863,694861,2436.96,1617.84,59.8,3.256,0.000,0.165,0.000,,0,signoff_full1.rst
signoff_full,3,signoff,fast,40863,694861,2436.96,1617.84,59.8,3.718,0.000,0.056,0.000,,0,signoff_full1.rst
route_railvias,3,global_route,slow,40229,691332,2436.96,1617.84,,1.772,0.000,,,2,,global_route_overflow.rst
route_routability,3,global_route,slow,40829,692867,2436.96,1617.84,,1.677,0.000,,,2,,global_route_overflow.rst
route_pinedges,3,global_route,slow,40873,690653,2436.96,1617.84,,1.327,0.000,,,0,,global_route_overflow.rst
route_rowhalo,3,global_route,slow,41161,697368,2436.96,1617.84,,1.364,0.000,,,0,,global_route_overflow.rst
signoff_closure,3,signoff,slow,41187,697510,2436.96,1617.84,59.9,1.421,0.000,0.064,0.000,0,0,signoff_closure.rst
release_1_0,3,signoff,slow,41187,697510,2436.96,1617.84,59.9,1.421,0.000,0.064,0.000,0,0,release_1_0.rst
release_1_1_eco,3,eco,slow,41226,697849,2436.96,1617.84,,1.421,0.000,0.072,0.000,0,0,release_1_1_eco.rst
release_1_1,3,signoff,slow,41226,697849,2436.96,1617.84,59.9,1.421,0.000,0.064,0.000,0,0,release_1_1.rst
r12_block_update,3,signoff,slow,44712,779524,2436.96,1617.84,61.9,1.539,0.000,0.038,0.000,,0,release_1_2.rst
r12_layout,3,signoff,slow,44217,780477,2436.96,1617.84,62.0,1.585,0.000,0.059,0.000,9,0,release_1_2.rst
release_1_2,3,signoff,slow,44217,780477,2436.96,1617.84,62.0,1.585,0.000,0.059,0.000,9,0,release_1_2.rst
r13_t1_mouth,3,global_route,slow,45717,798494,2436.96,1617.84,62.4,1.511,0.000,0.016,0.000,2,,channel_mouth_r13.rst
r13_t2_channel_density,3,global_route,slow,,,2436.96,1617.84,,-6.769,,,,858,,channel_mouth_r13.rst
r13_t3_west_strip,3,global_route,slow,45365,791995,2436.96,1617.84,62.3,1.370,0.000,0.008,0.000,2,,channel_mouth_r13.rst
r13_t4_margin_adjust,3,global_route,slow,45722,798418,2436.96,1617.84,62.4,1.503,0.000,0.023,0.000,97,,channel_mouth_r13.rst
r13_t5_strip_and_margins,3,global_route,slow,45447,792851,2436.96,1617.84,62.3,1.370,0.000,0.100,0.000,98,,channel_mouth_r13.rst
r13_t6_corner,3,global_route,slow,45566,798247,2436.96,1617.84,62.4,1.608,0.000,0.100,0.000,1,,channel_mouth_r13.rst
r13_t7_channel_loop,3,global_route,slow,,,2436.96,1617.84,,,,,,20,,channel_mouth_r13.rst
r13_t8_margins_closed,3,global_route,slow,45449,796932,2436.96,1617.84,62.4,1.460,0.000,0.058,0.000,1,,channel_mouth_r13.rst
r13_t8b_loop_margins_closed,3,global_route,slow,45815,802709,2436.96,1617.84,62.5,1.755,0.000,0.101,0.000,3,,channel_mouth_r13.rst
r13_t9_pair_mouth,3,global_route,slow,45983,801453,2436.96,1617.84,62.5,1.530,0.000,0.021,0.000,0,,channel_mouth_r13.rst
r13_layout,3,global_route,slow,46006,802369,2436.96,1617.84,62.5,1.373,0.000,0.032,0.000,0,,channel_mouth_r13.rst
r13_signoff_a,3,signoff,slow,46019,802440,2436.96,1617.84,62.5,1.452,0.000,0.050,0.000,0,0,release_1_3.rst
r13_signoff_b,3,signoff,slow,46031,802540,2436.96,1617.84,62.5,1.227,0.000,0.050,0.000,0,0,release_1_3.rst
release_1_3,3,signoff,slow,46025,802498,2436.96,1617.84,62.5,1.452,0.000,0.050,0.000,0,0,release_1_3.rst
r14_spare_trial,3,eco,slow,46025,802498,2436.96,1617.84,62.5,1.514,0.000,0.054,0.000,0,0,spare_trial_r14.rst
r14_layout,3,global_route,slow,46240,805521,2436.96,1617.84,62.6,1.242,0.000,0.048,0.000,0,,release_1_4.rst
r14_signoff_a,3,final,slow,46270,805712,2436.96,1617.84,62.6,1.440,0.000,0.061,0.000,0,,release_1_4.rst
release_1_4,3,signoff,slow,46270,805799,2436.96,1617.84,62.6,1.396,0.000,0.065,0.000,0,0,release_1_4.rst
correlated_study_r13,3,model,,,,,,,,,,,,,correlated_eog_study.rst
correlated_study_r14,3,model,,,,,,,,,,,,,correlated_eog_study.rst
correlated_study_r14_m9_12,3,model,,,,,,,,,,,,,correlated_eog_study.rst
correlated_study_p19,3,model,,,,,,,,,,,,,correlated_eog_study.rst
correlated_study_p19_m9_12,3,model,,,,,,,,,,,,,correlated_eog_study.rst
release_1_4_confirm,3,signoff,slow,46270,805799,2436.96,1617.84,62.6,1.396,0.000,0.065,0.000,0,0,release_1_4.rst
p_update_study_r14,3,model,,,,,,,,,,,,,p_update_study.rst
p_update_study_p19,3,model,,,,,,,,,,,,,p_update_study.rst
p_update_study_scale,3,model,,,,,,,,,,,,,p_update_study.rst
p_update_study_carry,3,model,,,,,,,,,,,,,p_update_study.rst
p_update_study_carry19,3,model,,,,,,,,,,,,,p_update_study.rst
r15_first_rtl,3,global_route,slow,55444,944764,2436.96,1617.84,,1.439,0.000,0.008,,2,,release_1_5.rst
r15_reserves_025,3,final,slow,51090,859782,2436.96,1617.84,,0.937,0.000,0.085,0.000,0,,release_1_5.rst
r15_signoff_a,3,signoff,slow,51090,859782,2436.96,1617.84,64.0,0.561,0.000,0.055,0.000,0,0,release_1_5.rst
r15_layout,3,global_route,slow,51077,860655,2436.96,1617.84,,0.610,0.000,0.041,0.000,0,,release_1_5.rst
release_1_5,3,signoff,slow,51090,860770,2436.96,1617.84,64.0,0.302,0.000,0.039,0.000,0,0,release_1_5.rst
release_1_5_confirm,3,signoff,slow,51090,860770,2436.96,1617.84,64.0,0.302,0.000,0.039,0.000,0,0,release_1_5.rst
r15_trial_lanes1,1,synthesis,,26295,485650,2436.96,1617.84,54.5,,,,,,,trial_synthesis.rst
r15_trial_lanes2,2,synthesis,,33632,571140,2436.96,1617.84,56.7,,,,,,,trial_synthesis.rst
r15_trial_lanes3,3,synthesis,,40452,653256,2436.96,1617.84,58.7,,,,,,,trial_synthesis.rst
r16_synthesis,2,synthesis,,32394,557978,2436.96,1617.84,56.3,,,,,,,release_1_6.rst
r16_buf16_heads,2,signoff,slow,,,2436.96,1617.84,,1.783,0.000,0.073,0.000,0,,release_1_6.rst
r16_buf8_heads,2,signoff,slow,44012,779689,2436.96,1617.84,61.9,1.468,0.000,0.057,0.000,0,0,release_1_6.rst
release_1_6,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.661,0.000,0.064,0.000,0,0,release_1_6.rst
release_1_6_confirm,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.661,0.000,0.064,0.000,0,0,release_1_6.rst
r17_fill_clock_own_layer,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.623,0.000,0.085,0.000,0,1,release_1_7.rst
r17_fill_clock_cleared,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.629,0.000,0.079,0.000,0,,release_1_7.rst
release_1_7,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.629,0.000,0.079,0.000,0,1,release_1_7.rst
release_1_8,2,signoff,slow,43489,772867,2436.96,1617.84,61.8,1.629,0.000,0.079,0.000,0,0,release_1_8.rst
release_1_9,2,signoff,slow,44527,783322,2436.96,1617.84,62.0,1.541,0.000,0.078,0.000,0,0,release_1_9.rst
