run,stage,mode,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,record
place_no_repair,detailed placement,g,-3.67,-151.45,,,,1839014,runs/placement_repair.rst
place_repair_g,detailed placement,x,-0.75,-21.68,,,,,runs/placement_repair.rst
place_repair_gx,detailed placement,g,0.21,0.00,,,,1854751,runs/placement_repair.rst
place_repair_gx,detailed placement,x,-0.07,-0.07,,,,1854751,runs/placement_repair.rst
place_repair_gx,detailed placement,shift,17.75,0.00,,,,1854751,runs/placement_repair.rst
place_ties_gap80,detailed placement,g,0.22,0.00,,5672,,1903485,runs/congestion_placement.rst
place_ties_gap80,detailed placement,x,0.46,0.00,,5672,,1903485,runs/congestion_placement.rst
chains_by_x,global route,g,,,,48578,,1903485,runs/congestion_routing.rst
chains_by_band,global route,g,-2.75,,,208,,,runs/congestion_routing.rst
channel_regions,global route,g,0.44,0.00,,17,,,runs/congestion_routing.rst
signoff_first,signoff,g,0.391,0.00,0.048,0,70,892750,runs/signoff_first.rst
signoff_first,signoff,x,0.802,0.00,0.048,0,70,892750,runs/signoff_first.rst
signoff_first,signoff,shift,17.403,0.00,-1.055,0,70,892750,runs/signoff_first.rst
signoff_second,signoff,g,0.132,0.00,0.058,0,0,897400,runs/signoff_second.rst
signoff_second,signoff,x,0.658,0.00,0.058,0,0,897400,runs/signoff_second.rst
signoff_second,signoff,shift,17.164,0.00,0.058,0,0,897400,runs/signoff_second.rst
timing_checks_stitch_fix,signoff slack only,g,-0.003,-0.003,0.053,0,,,runs/signoff_second.rst
signoff_third,signoff,g,-0.012,-0.012,0.068,0,0,897999,runs/signoff_third.rst
signoff_third,signoff,x,0.879,0.00,0.068,0,0,897999,runs/signoff_third.rst
signoff_third,signoff,shift,17.325,0.00,0.051,0,0,897999,runs/signoff_third.rst
signoff_fourth,signoff,g,0.264,0.00,0.066,0,0,903464,runs/signoff_fourth.rst
signoff_fourth,signoff,x,0.819,0.00,0.066,0,0,903464,runs/signoff_fourth.rst
signoff_fourth,signoff,shift,17.234,0.00,0.066,0,0,903464,runs/signoff_fourth.rst
signoff_fifth,signoff,g,0.264,0.00,0.066,0,0,903464,runs/signoff_fifth.rst
signoff_fifth,signoff,x,0.819,0.00,0.066,0,0,903464,runs/signoff_fifth.rst
signoff_fifth,signoff,shift,17.234,0.00,0.066,0,0,903464,runs/signoff_fifth.rst
signoff_release,signoff,g,0.264,0.00,0.066,0,0,903464,runs/signoff_release.rst
signoff_release,signoff,x,0.819,0.00,0.066,0,0,903464,runs/signoff_release.rst
signoff_release,signoff,shift,17.234,0.00,0.066,0,0,903464,runs/signoff_release.rst
signoff_release_1_0_1,signoff,g,0.264,0.00,0.066,0,0,903464,runs/signoff_release_1_0_1.rst
signoff_release_1_0_1,signoff,x,0.819,0.00,0.066,0,0,903464,runs/signoff_release_1_0_1.rst
signoff_release_1_0_1,signoff,shift,17.234,0.00,0.066,0,0,903464,runs/signoff_release_1_0_1.rst
signoff_release_1_1,signoff,g,0.276,0.00,0.060,0,0,894777,runs/signoff_release_1_1.rst
signoff_release_1_1,signoff,x,0.942,0.00,0.060,0,0,894777,runs/signoff_release_1_1.rst
signoff_release_1_1,signoff,shift,17.597,0.00,0.060,0,0,894777,runs/signoff_release_1_1.rst
eco_1_2_run2,eco layout,g,-0.651,-35.90,0.074,0,0,,runs/eco_release_1_2.rst
eco_1_2_run3,eco layout,g,-0.702,-33.86,0.074,0,0,,runs/eco_release_1_2.rst
eco_1_2_run4,eco layout,g,0.230,0.00,0.074,0,0,,runs/eco_release_1_2.rst
signoff_release_1_2,signoff,g,0.276,0.00,0.060,0,0,895129,runs/eco_release_1_2.rst
signoff_release_1_2,signoff,x,0.942,0.00,0.060,0,0,895129,runs/eco_release_1_2.rst
signoff_release_1_2,signoff,shift,17.597,0.00,0.060,0,0,895129,runs/eco_release_1_2.rst
spare_first_route,eco layout,x,-0.691,-0.70,0.076,0,0,,runs/spare_plan.rst
spare_stitch_fixed,eco layout,g,0.154,0.00,0.049,0,0,,runs/spare_plan.rst
signoff_first_1_3,signoff,g,-0.350,-0.42,0.045,0,0,927610,runs/signoff_release_1_3.rst
eco_1_3_margin_0_6,signoff slack,g,0.113,0.00,0.062,0,0,,runs/signoff_release_1_3.rst
signoff_release_1_3,signoff,g,0.113,0.00,0.062,0,0,928294,runs/signoff_release_1_3.rst
signoff_release_1_3,signoff,x,0.980,0.00,0.062,0,0,928294,runs/signoff_release_1_3.rst
signoff_release_1_3,signoff,shift,17.034,0.00,0.062,0,0,928294,runs/signoff_release_1_3.rst
eco_1_3_1_trial_4,eco stage,g,0.207,0.00,0.206,,0,,runs/eco_plan_1_3_1.rst
signoff_release_1_3_rebuilt,signoff,g,0.113,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
signoff_release_1_3_rebuilt,signoff,x,0.980,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
signoff_release_1_3_rebuilt,signoff,shift,17.034,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
signoff_release_1_3_1,signoff,g,0.113,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
signoff_release_1_3_1,signoff,x,0.980,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
signoff_release_1_3_1,signoff,shift,17.034,0.00,0.062,0,0,928294,runs/signoff_release_1_3_1.rst
eco_1_3_1_spacing_x3,eco stage,g,0.207,0.00,0.206,,0,,runs/signoff_release_1_3_1.rst
eco_1_3_1_spacing_x5,eco stage,g,0.207,0.00,0.206,,0,,runs/signoff_release_1_3_1.rst
release_1_4_trial_1,eco stage,g,0.102,0.00,0.065,,0,919578,runs/release_1_4_trials.rst
release_1_4_trial_2,eco stage,g,0.703,0.00,0.042,,0,895403,runs/release_1_4_trials.rst
release_1_4_trial_3,eco stage,g,0.666,0.00,0.017,,0,886779,runs/release_1_4_trials.rst
release_1_4_trial_4,eco stage,g,0.611,0.00,0.090,,0,900973,runs/release_1_4_trials.rst
release_1_4_trial_5,eco stage,g,0.483,0.00,0.095,,0,905924,runs/release_1_4_trials.rst
release_1_4_trial_6,eco stage,g,0.692,0.00,0.092,,0,888753,runs/release_1_4_trials.rst
release_1_4_trial_7,eco stage,g,0.617,0.00,0.088,,0,900166,runs/release_1_4_trials.rst
release_1_4_trial_8,eco stage,g,0.527,0.00,0.088,,0,889740,runs/release_1_4_trials.rst
release_1_4_trial_9,signoff slack,g,0.496,0.00,0.105,,0,872843,runs/release_1_4_trials.rst
release_1_4_trial_10,eco stage,g,0.556,0.00,0.099,,0,878128,runs/release_1_4_trials.rst
release_1_4_trial_12,eco stage,g,0.489,0.00,0.108,,0,873231,runs/release_1_4_trials.rst
release_1_4_trial_13,signoff slack,g,0.596,0.00,0.103,,0,869676,runs/release_1_4_trials.rst
release_1_4_run_1,signoff,g,0.596,0.00,0.110,,0,873499,runs/release_1_4_trials.rst
release_1_4_run_1,signoff,x,1.032,0.00,0.110,,0,873499,runs/release_1_4_trials.rst
signoff_release_1_4,signoff,g,0.649,0.00,0.116,,0,865055,runs/signoff_release_1_4.rst
signoff_release_1_4,signoff,x,0.973,0.00,0.116,,0,865055,runs/signoff_release_1_4.rst
signoff_release_1_4,signoff,shift,16.540,0.00,0.119,,0,865055,runs/signoff_release_1_4.rst
dlm8_trial_1,signoff timing,g,0.460,0.00,0.116,,,,runs/dlm8_trials.rst
dlm8_trial_1,signoff timing,x,0.980,0.00,0.116,,,,runs/dlm8_trials.rst
dlm8_trial_3,signoff timing,g,0.641,0.00,0.118,,,,runs/dlm8_trials.rst
dlm8_trial_4,signoff timing,g,0.463,0.00,0.119,,,,runs/dlm8_trials.rst
dlm8_trial_5,signoff timing,g,0.590,0.00,0.116,,,,runs/dlm8_trials.rst
dlm8_trial_5,signoff timing,x,0.800,0.00,0.116,,,,runs/dlm8_trials.rst
dlm8_trial_7,signoff timing,g,0.590,0.00,0.122,,,,runs/dlm8_trials.rst
dlm8_trial_7,signoff timing,x,0.948,0.00,0.122,,,,runs/dlm8_trials.rst
signoff_release_1_5_dlm8,signoff,g,0.590,0.00,0.122,,0,774562,runs/signoff_dlm8.rst
signoff_release_1_5_dlm8,signoff,x,0.948,0.00,0.122,,0,774562,runs/signoff_dlm8.rst
signoff_release_1_5_dlm8,signoff,shift,15.883,0.00,0.123,,0,774562,runs/signoff_dlm8.rst
signoff_release_1_5_dlm,signoff,g,0.649,0.00,0.116,,0,865055,runs/signoff_dlm8.rst
signoff_release_1_5_dlm,signoff,x,0.973,0.00,0.116,,0,865055,runs/signoff_dlm8.rst
signoff_release_1_5_dlm,signoff,shift,16.540,0.00,0.119,,0,865055,runs/signoff_dlm8.rst
signoff_release_1_6_dlm,signoff,g,0.742,0.00,0.111,,0,864678,runs/signoff_release_1_6.rst
signoff_release_1_6_dlm,signoff,x,1.145,0.00,0.111,,0,864678,runs/signoff_release_1_6.rst
signoff_release_1_6_dlm,signoff,shift,15.910,0.00,0.121,,0,864678,runs/signoff_release_1_6.rst
signoff_release_1_6_dlm8,signoff,g,0.553,0.00,0.120,,0,775930,runs/signoff_release_1_6.rst
signoff_release_1_6_dlm8,signoff,x,1.206,0.00,0.120,,0,775930,runs/signoff_release_1_6.rst
signoff_release_1_6_dlm8,signoff,shift,16.720,0.00,0.124,,0,775930,runs/signoff_release_1_6.rst
