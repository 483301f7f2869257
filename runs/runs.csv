run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place_lane_1,vperm_lane,3_place,33.1,0.0,-8.6,0.0995,0,2781.9,18767
place_unit_1,vperm,3_place,36.8,0.0,-8.3,0.0994,0,2176.0,15170
place_lane_2,vperm_lane,3_place,34.7,0.0,-10.1,0.0993,0,2801.9,19103
place_unit_2,vperm,3_place,52.0,0.0,-10.1,0.0987,0,2194.7,15308
place_lane_3,vperm_lane,3_place,50.2,0.0,-7.9,0.0988,0,2789.6,18993
place_unit_3,vperm,3_place,69.9,0.0,-9.6,0.0996,0,2165.8,15596
place_lane_4,vperm_lane,3_place,59.8,0.0,-8.9,0.0998,0,2829.1,19711
place_unit_4,vperm,3_place,53.7,0.0,-7.8,0.0986,0,2226.3,15280
route_lane_1,vperm_lane,6_final,22.7,0.0,1.3,3,0,2964.2,20835
route_lane_2,vperm_lane,6_final,22.0,0.0,7.4,8,0,2973.6,20938
route_unit_1,vperm,6_final,21.6,0.0,11.2,1296,0,2697.3,20992
flat_1,vperm,6_final,20.9,0.0,9.5,,,,
route_unit_2,vperm,6_final,22.1,0.0,11.1,1136,0,2648.5,21005
route_unit_3,vperm,6_final,10.5,0.0,9.3,1944,0,2833.3,24283
route_unit_4,vperm,5_1_grt,,,,,,,
route_lane_3,vperm_lane,6_final,20.0,0.0,3.9,13,0,2988.4,21095
route_unit_5,vperm,6_final,32.2,0.0,10.3,677,0,2724.9,22787
route_unit_6,vperm,6_final,21.5,0.0,10.5,743,0,2876.6,25089
route_unit_7,vperm,5_2_route,,,,1158,6,,
route_unit_8,vperm,6_final,18.3,0.0,11.6,626,0,2871.8,25084
route_unit_9,vperm,6_final,25.2,0.0,10.5,598,0,2698.9,22473
route_unit_10,vperm,6_final,19.8,0.0,9.6,1281,0,2716.4,22701
flat_2,vperm,6_final,1.6,0.0,9.2,,,,
route_lane_4,vperm_lane,6_final,3.2,0.0,-8.2,2,0,3122.8,22690
route_unit_11,vperm,6_final,-37.3,-16608.6,-4.8,1,0,2276.7,17383
flat_3,vperm,6_final,11.8,0.0,8.2,,,,
flat_4,vperm,6_final,13.4,0.0,9.1,,,,
route_lane_5,vperm_lane,6_final,11.8,0.0,-5.5,1,0,3045.0,21914
route_unit_12,vperm,6_final,-66.3,-20015.0,-4.6,1,0,2328.5,16959
route_lane_6,vperm_lane,6_final,16.4,0.0,1.2,1,0,3052.0,21964
route_unit_13,vperm,6_final,,,,,0,2369.6,17330
flat_5,vperm,6_final,,,,,,,
route_unit_14,vperm,6_final,-62.5,-17781.6,3.4,2,0,2313.2,16593
flat_6,vperm,6_final,14.4,0.0,9.4,,,,
route_lane_7,vperm_lane,6_final,28.8,0.0,2.8,1,0,3010.4,21400
route_unit_15,vperm,6_final,-20.6,-3336.6,6.7,1,0,2388.5,17704
flat_7,vperm,6_final,36.8,0.0,9.0,,,,
grt_lane_1,vperm_lane,5_1_grt,,,,1,,,
route_lane_8,vperm_lane,6_final,12.9,0.0,6.8,1,0,3099.3,22559
route_unit_16,vperm,6_final,-25.4,-3437.6,9.0,1,0,2454.8,18951
route_unit_17,vperm,6_final,-17.7,-1840.2,-0.2,1,0,2417.8,18587
route_lane_9,vperm_lane,6_final,12.1,0.0,4.9,1,0,3064.3,21746
route_unit_18,vperm,6_final,-18.4,-1432.0,0.2,1,0,2475.3,18563
flat_8,vperm,6_final,2.9,0.0,8.6,,,,
route_unit_serial_1,vperm,6_final,-18.4,-1434.4,0.2,,0,2475.3,18563
flat_9,vperm,6_final,2.9,0.0,8.6,,,,
route_unit_19,vperm,6_final,,,,,,2454.3,18924
route_lane_10,vperm_lane,6_final,16.4,0.0,5.2,1,0,3069.2,22059
route_unit_20,vperm,6_final,-30.5,-7781.0,5.3,,0,2387.6,18523
flat_10,vperm,6_final,19.7,0.0,7.8,,,,
route_unit_21,vperm,6_final,-19.5,-1019.5,1.4,1,0,2313.4,17577
flat_11,vperm,6_final,41.0,0.0,8.1,,,,
route_lane_11,vperm_lane,6_final,-2.8,-4.9,2.4,12,0,3046.0,21792
route_unit_22,vperm,6_final,-17.0,-3411.1,5.0,1,0,2387.8,17390
flat_12,vperm,6_final,-6.1,,8.2,,,,
route_unit_buses_1,vperm,6_final,-13.5,-2722.0,6.4,1,0,2454.3,18924
place_buses_1,vperm,3_place,-17.6,-70.3,-9.4,0.0991,0,2203.9,16339
place_buses_2,vperm,3_place,-17.6,-70.2,-7.1,0.0991,0,2162.8,16482
place_buses_3,vperm,3_place,-17.6,-70.2,-10.0,0.0991,0,2145.7,15667
place_buses_4,vperm,3_place,-17.6,-70.3,-6.9,0.0996,0,2079.5,16330
place_buses_5,vperm,3_place,-17.6,-70.2,-9.0,0.1000,0,1733.4,12269
place_buses_6,vperm,3_place,-17.6,-70.2,-7.6,0.0996,0,1737.7,12699
route_unit_buses_2,vperm,6_final,-24.6,-5393.7,-10.9,2,0,2000.8,15295
flat_buses_1,vperm,6_final,2.9,0.0,8.6,,,,
place_buses_7,vperm,3_place,-17.6,-70.2,-9.0,0.1000,0,1754.4,12064
route_unit_buses_3,vperm,6_final,-17.1,-4277.5,2.0,3,0,2032.1,15156
flat_buses_2,vperm,6_final,2.9,0.0,8.6,,,,
grt_unit_buses_1,vperm,5_1_grt,,,,2,,,
route_unit_hold_1,vperm,6_final,-16.8,-2198.2,5.8,1,0,1965.6,14167
flat_hold_1,vperm,6_final,-6.1,,8.2,,,,
cts_hold_1,vperm,4_1_cts,-46.3,,-1.6,,,,
cts_hold_2,vperm,4_1_cts,-29.9,,-1.0,,,,
route_unit_hold_2,vperm,6_final,-16.6,-3915.0,4.0,1,0,1911.1,13447
flat_hold_2,vperm,6_final,-6.1,,8.2,,,,
route_lane_margin_1,vperm_lane,6_final,14.1,0.0,0.1,,0,3155.3,22290
route_lane_margin_2,vperm_lane,6_final,20.9,0.0,3.8,,0,3127.9,22146
route_lane_margin_3,vperm_lane,6_final,20.5,0.0,2.9,,0,3145.9,22442
route_lane_margin_4,vperm_lane,6_final,18.2,0.0,0.7,,0,3042.1,21235
route_lane_margin_5,vperm_lane,6_final,20.2,0.0,5.9,,0,3146.0,22443
route_lane_margin_6,vperm_lane,6_final,25.2,0.0,5.9,,0,3146.0,22443
route_lane_margin_7,vperm_lane,6_final,23.5,0.0,2.0,,0,3042.9,21246
route_lane_margin_8,vperm_lane,6_final,19.4,0.0,6.3,,,3068.4,21596
route_lane_margin_9,vperm_lane,6_final,8.0,0.0,6.0,,,3068.4,21596
route_lane_margin_10,vperm_lane,6_final,19.4,0.0,6.2,1,0,3068.4,21596
route_lane_margin_11,vperm_lane,6_final,26.1,0.0,7.7,,0,3168.6,22685
route_unit_margin_1,vperm,6_final,-29.7,-4770.0,8.3,1,0,2414.2,17760
route_unit_margin_2,vperm,6_final,-19.3,,3.6,,,,17787
flat_margin_1,vperm,6_final,29.9,0.0,10.1,,,,
route_lane_12,vperm_lane,6_final,18.9,0.0,6.0,0,0,3075.7,21729
route_unit_23,vperm,6_final,-10.6,-2586.3,-3.8,0,0,1874.7,13130
flat_13,vperm,6_final,9.6,0.0,10.9,,,,
speed_909_1_lane,vperm_lane,6_final,-83.3,-95973.8,-2.4,0,0,3131.0,22206
speed_909_1_unit,vperm,6_final,-21.5,-5363.6,-11.9,0,0,1910.9,13573
route_lane_13,vperm_lane,6_final,17.2,0.0,4.5,0,0,3121.6,22254
route_unit_24,vperm,6_final,8.5,0.0,5.4,0,0,1884.4,13297
flat_14,vperm,6_final,25.8,0.0,9.6,,,,
route_lane_14,vperm_lane,6_final,17.0,0.0,4.0,1214,0,3103.4,21743
route_unit_25,vperm,6_final,13.0,0.0,9.1,3,0,1894.5,13315
flat_15,vperm,6_final,44.5,0.0,10.6,,,,
speed_wide_1_lane,vperm_wide_lane,6_final,30.9,0.0,1.4,,0,3095.0,21708
speed_wide_1_unit,vperm_wide,6_final,-40.8,,11.3,,0,2042.8,15133
route_wide_lane_1,vperm_wide_lane,6_final,5.8,0.0,3.0,0,0,3113.1,21869
route_wide_1,vperm_wide,6_final,-28.3,,7.5,30,0,2035.1,15114
flat_wide_1,vperm_wide,6_final,13.4,0.0,7.5,,,,
route_lane_15,vperm_lane,6_final,17.7,0.0,6.6,2,0,3104.6,21920
route_unit_26,vperm,6_final,22.5,0.0,5.8,2,0,1891.3,13372
reset_split_wide_1_a_lane,vperm_wide_lane,6_final,-13.5,,3.0,,0,3113.9,21937
reset_split_wide_1_a_unit,vperm_wide,6_final,-74.3,,-2.7,,0,2011.9,14932
reset_split_wide_1_b_lane,vperm_wide_lane,6_final,-7.7,,3.8,,0,,
reset_split_wide_1_c_lane,vperm_wide_lane,6_final,-5.2,,3.9,,0,,
reset_split_wide_1_c_unit,vperm_wide,6_final,-24.0,,10.7,,0,,
reset_split_wide_1_c_flat,vperm_wide,6_final,6.8,0.0,7.9,,,,
reset_split_wide_1_d_unit,vperm_wide,6_final,-51.4,,10.0,,0,,
reset_split_wide_1_d_flat,vperm_wide,6_final,-5.5,,0.1,,,,
reset_split_wide_1_e_unit,vperm_wide,6_final,-25.4,,7.5,,0,,
reset_split_wide_1_e_flat,vperm_wide,6_final,-7.1,,0.2,,,,
route_wide_lane_2,vperm_wide_lane,6_final,13.8,0.0,2.2,2,0,3176.8,22920
route_wide_2,vperm_wide,6_final,-25.4,,7.5,14,0,2041.8,15197
flat_16,vperm,6_final,22.1,0.0,9.4,,,,
flat_wide_2,vperm_wide,6_final,13.7,0.0,0.2,,,,
route_lane_16,vperm_lane,6_final,10.3,0.0,6.1,3,0,3114.3,21906
route_unit_27,vperm,6_final,11.4,0.0,5.2,2,0,1886.8,13328
route_wide_lane_3,vperm_wide_lane,6_final,16.0,0.0,8.8,4,0,3122.5,22169
route_wide_3,vperm_wide,6_final,-43.4,,9.3,12,0,2112.3,15908
flat_17,vperm,6_final,25.9,0.0,10.4,,,,
flat_wide_3,vperm_wide,6_final,22.1,0.0,7.4,,,,
route_lane_17,vperm_lane,6_final,11.9,0.0,8.1,2,0,3114.6,21910
route_unit_28,vperm,6_final,0.8,0.0,10.9,5,0,1877.3,13056
route_wide_lane_4,vperm_wide_lane,6_final,18.0,0.0,6.2,26,0,3123.1,22177
route_wide_4,vperm_wide,6_final,-17.3,,9.7,27,0,1991.0,14994
flat_18,vperm,6_final,24.8,0.0,10.7,,,,
flat_wide_4,vperm_wide,6_final,23.8,0.0,9.3,,,,
