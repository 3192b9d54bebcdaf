run,block,stage,outline_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,cells,commit,record
1,pfb_part,place,2340 x 460,1.179,0.000,-0.054,0,-,328677,52.27,17845,8acdb41 + working tree,pfb_part_width.rst
2,pfb_part,place,2275 x 460,0.772,0.000,-0.064,0,-,327764,53.69,17842,8acdb41 + working tree,pfb_part_width.rst
3,pfb_part,place,2275 x 460,0.385,0.000,-0.053,0,-,328038,53.71,17858,8acdb41 + working tree,pfb_part_density.rst
4,pfb_top,place,2785 x 2040,0.411,0.000,-0.267,0,-,160407,80.97,7621,8acdb41 + working tree,pfb_top_first_placement.rst
5,pfb_top,place,2785 x 2040,-0.469,-1.760,-0.267,0,-,162017,81.00,7774,8acdb41 + working tree,pfb_top_scan_controls.rst
6,pfb_part,place,2275 x 460,1.264,0.000,-0.056,0,-,327320,53.64,17790,8acdb41 + working tree,pfb_top_scan_controls.rst
7,pfb_top,place,2785 x 2040,0.729,0.000,-0.271,0,-,161552,80.99,7671,8acdb41 + working tree,pfb_top_scan_controls.rst
8,pfb_part,place,2415 x 460,1.197,0.000,-0.060,0,-,362619,53.73,19387,f7486f2 + working tree,pfb_part_width_14.rst
9,pfb_part,route,2415 x 460,0.946,0.000,0.072,0,0,373696,54.73,20124,f7486f2 + working tree,first_route.rst
10,pfb_top,route,2925 x 2040,0.436,0.000,0.086,7,32,179361,81.74,8922,f7486f2 + working tree,first_route.rst
11,pfb_part,place,2415 x 460,0.833,0.000,-0.059,0,-,362336,54.60,19533,f7486f2 + working tree,first_route.rst
12,pfb_part,route,2415 x 460,0.912,0.000,0.083,0,0,375363,55.80,20423,f7486f2 + working tree,first_route.rst
13,pfb_top,place,2925 x 2040,1.047,0.000,-0.265,0,-,163076,81.47,7815,f7486f2 + working tree,first_route.rst
14,pfb_top,route,2925 x 2040,0.862,0.000,0.052,0,0,179099,81.74,8972,f7486f2 + working tree,first_route.rst
15,pfb_top,route,2925 x 2040,0.979,0.000,0.061,0,0,178045,81.72,8846,ec6b605 + working tree,pfb_top_channel_grid.rst
16,pfb_part,route,2415 x 460,1.100,0.000,0.085,0,0,372473,55.54,20141,756ad41,signoff_first_pass.rst
17,pfb_top,route,2925 x 2040,0.541,0.000,0.058,0,0,174536,81.66,8537,756ad41,signoff_first_pass.rst
18,pfb_part,route,2415 x 460,0.946,0.000,0.072,0,0,374518,55.73,20392,e99c1e4,signoff_first_pass.rst
19,pfb_top,route,2925 x 2040,0.690,0.000,0.086,0,0,177408,81.71,8770,14788d7,signoff_first_pass.rst
20,pfb_top,route,2925 x 2040,0.896,0.000,0.090,0,0,175015,81.67,8525,14788d7 + trial placement A (channels hard for global placement),channels.rst
21,pfb_top,route,2925 x 2040,0.787,0.000,0.076,3,0,180643,81.76,8952,14788d7 + trial placement B (channels hard through legalization),channels.rst
22,pfb_top,route,2925 x 2040,0.844,0.000,0.046,1,0,178626,81.73,8822,14788d7 + trial placement C (channels and margins hard),channels.rst
23,pfb_part,route,2415 x 460,0.998,0.000,0.080,0,0,375125,55.78,20529,2fb4be8 + input driver fed by 0.6 ns,closure.rst
24,pfb_top,route,2925 x 2040,0.759,0.000,0.071,0,0,200838,82.41,10381,2fb4be8 + boundary buffers and flow transition limit 0.5 ns,closure.rst
25,pfb_part,route,2415 x 460,0.936,0.000,0.070,0,0,373041,55.59,20237,2fb4be8 + input driver fed by 0.6 ns and 5 fF,closure.rst
26,pfb_top,route,2925 x 2040,-0.656,-3.114,0.079,0,0,198410,82.37,10162,2fb4be8 + boundary buffers and flow transition limit 0.5 ns,closure.rst
27,pfb_top,route,2925 x 2040,0.492,0.000,0.060,0,0,184238,82.13,9114,2fb4be8 + boundary buffers,closure.rst
28,pfb_part,route,2415 x 460,1.166,0.000,0.077,0,0,373307,55.61,20221,6e36e2c,closure.rst
29,pfb_top,route,2925 x 2040,0.864,0.000,0.076,1,0,185512,82.15,9257,6e36e2c,closure.rst
30,pfb_part,route,2415 x 460,1.166,0.000,0.077,0,0,373307,55.61,20221,9fe2290 (release build),release.rst
31,pfb_top,route,2925 x 2040,0.769,0.000,0.079,0,0,188106,82.19,9441,9fe2290 (release build),release.rst
32,pfb_top,eco,2925 x 2040,0.769,0.000,0.079,0,0,188106,82.19,9441,14413ed (release 1.1 build),release_1_1.rst
33,pfb_top,eco_input_saturation,2925 x 2040,0.766,0.000,0.077,0,0,190060,82.23,9584,bdba276 (release 1.2 build),release_1_2.rst
34,pfb_part,route,2415 x 460,1.136,0.000,0.078,0,0,406997,58.72,22895,2436bcc (release 2.0 build),release_2_0.rst
35,pfb_top,route,2925 x 2040,0.851,0.000,0.074,0,0,187368,82.18,9322,2436bcc (release 2.0 build),release_2_0.rst
36,pfb_top,eco,2925 x 2040,0.851,0.000,0.074,0,0,187368,82.18,9322,2436bcc (release 2.0 build),release_2_0.rst
37,pfb_top,eco_input_saturation,2925 x 2040,0.852,0.000,0.075,0,0,189200,82.21,9440,2436bcc (release 2.0 build),release_2_0.rst
38,pfb_top,route,2925 x 2040,0.672,0.000,0.083,0,-,186949,82.17,9313,f339202 (fold and grid strap only),release_2_1.rst
39,pfb_top,route,2925 x 2040,0.832,0.000,0.114,0,-,187950,82.19,9476,926cb5f (SRAM lead 0.10-0.25 ns; reorder region; hold margin 0.15),release_2_1.rst
40,pfb_top,route,2925 x 2040,0.548,0.000,0.096,0,-,186965,82.17,9348,1721989 (scan chains balanced),release_2_1.rst
41,pfb_top,route,2925 x 2040,0.547,0.000,0.148,0,-,195173,82.31,10327,1721989 + working tree (tree cells named; hold margin 0.2),release_2_1.rst
42,pfb_top,route,2925 x 2040,0.711,0.000,0.114,0,0,187642,82.19,9381,b8ce114 (hold margin 0.15; SRAM clock pins 0.10 ns hold uncertainty),release_2_1.rst
43,pfb_part,route,2415 x 460,0.224,0.000,0.061,0,0,406997,58.72,22895,ffa09c0 layout at 6.25 ns (2e7ee55 configuration; sign-off timing only),grade_160_baseline.rst
44,pfb_top,route,2925 x 2040,-0.038,-0.075,0.094,0,0,187642,82.19,9381,ffa09c0 layout at 6.25 ns (2e7ee55 configuration; sign-off timing only),grade_160_baseline.rst
45,pfb_top,route,2925 x 2040,0.044,0.000,0.066,0,-,190661,82.24,9572,860e1ec (6.25 ns; reset registers by their loads; read capture at the SRAM pins; lead from the capture registers),release_3_0.rst
46,pfb_top,route,2925 x 2040,-0.069,-0.069,0.096,0,-,193417,82.28,9769,6e761c3 + working tree (ties before placement; ties moved with registers; one synchronizer net to seven registers),release_3_0.rst
47,pfb_top,route,2925 x 2040,0.010,0.000,0.099,0,-,191789,82.26,9771,6e761c3 + working tree (a buffer per distribution register beside the synchronizer),release_3_0.rst
48,pfb_top,route,2925 x 2040,0.043,0.000,0.102,0,-,189093,82.21,9466,765b1b3 (BIST background registers held east),release_3_0.rst
49,pfb_top,route,2925 x 2040,0.104,0.000,0.054,0,0,189953,82.23,9598,9b6dc7c (SRAM clock pins together; own buffer above 0.30 ns lead),release_3_0.rst
50,pfb_part,route,2415 x 460,1.029,0.000,0.077,0,0,407053,58.72,22665,cde1cf6 (ring link pending stage on the core reset alone),release_3_2.rst
51,pfb_top,route,2925 x 2040,0.043,0.000,0.061,0,0,191250,82.25,9725,cde1cf6 (lone-sample busy term; ring reset taken on one ring_clk edge),release_3_2.rst
52,pfb_top,eco,2925 x 2040,0.043,0.000,0.061,0,0,191249,82.25,9725,86d94fd (out_ready delay cell sd3 to sd2 on the routed top; flat 160 MHz setup -0.015 to +0.041 ns),release_3_2.rst
