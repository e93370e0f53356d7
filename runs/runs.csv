run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,place,-1400.1,-1321996.6,-7.5,,,3010
tile_place_2,place,26.6,0.0,-7.6,1266,,2979
tile_place_3,place,-33.8,-58.8,-5.5,0,,2990
tile_place_4,place,30.2,0.0,-5.5,,,2990
tile_place_5,place,35.3,0.0,-6.8,0,,3404
top_place_1,place,1.2,0.0,-5.3,,,2820
top_place_2,place,-160.8,-2545.4,-5.3,,,2822
top_place_3,place,43.7,0.0,-5.3,0,,2821
top_place_4,place,1.6,0.0,-6.5,,,2818
top_cts_1,grt,-162.9,-786.4,11.1,0,,3351
tile_cts_1,cts,20.5,0.0,8.6,,,3872
tile_cts_2,grt,-36.0,-117.8,4.5,0,,3877
tile_route_1,route,5.3,0.0,7.0,0,34592,3708
top_cts_2,grt,5.3,0.0,8.2,0,,3211
top_route_1,route,82.5,0.0,-4.5,0,0,3301
tile_route_2,route,11.5,0.0,-4.0,0,32080,3617
top_eco_1,route,86.1,0.0,6.7,,,3309
top_eco_2,route,,,,,1007,3309
tile_place_6,place,167.7,0.0,-7.9,0,,3385
top_eco_3,route,100.5,0.0,5.9,,0,3309
tile_route_3,route,95.3,0.0,2.5,0,0,3494
top_route_2,route,49.1,0.0,10.0,0,0,3215
tile_cts_3,cts,,,,,,
top_pdn_1,place,43.7,0.0,12.7,,,
top_cts_3,repair,4.0,0.0,11.8,,,3189
signoff_1_tile,route,86.6,0.0,2.6,0,0,3493
signoff_1_top,route,79.5,0.0,7.0,0,0,3194
signoff_2_tile,route,86.6,0.0,2.6,0,0,3493
signoff_2_top,route,79.5,0.0,7.0,0,0,3194
eco_rev1,route,72.5,0.0,6.7,0,0,3195
signoff_3_tile,route,86.6,0.0,2.6,0,0,3493
signoff_3_top,route,79.5,0.0,7.0,0,0,3194
signoff_3_rev1,route,72.5,0.0,6.7,0,0,3195
tile_1g1_place_1,grt,54.2,0.0,6.0,0,,3643
top_1g1_place_1,grt,25.3,0.0,12.0,0,,3182
tile_1g1_route_1,route,41.4,0.0,4.2,0,0,3631
signoff_1g1_1_tile,route,39.0,0.0,4.3,0,0,3589
signoff_1g1_1_top,route,40.6,0.0,10.3,0,0,3181
signoff_4_tile,route,86.6,0.0,2.6,0,0,3493
signoff_4_top,route,79.5,0.0,7.0,0,0,3194
signoff_4_rev1,route,72.5,0.0,6.7,0,0,3195
signoff_4_1g1_tile,route,39.0,0.0,4.3,0,0,3589
signoff_4_1g1_top,route,40.6,0.0,10.3,0,0,3181
signoff_5_1g1_tile,route,39.0,0.0,4.3,0,0,3589
signoff_6_tile,route,86.6,0.0,2.6,0,0,3493
signoff_6_top,route,79.5,0.0,7.0,0,0,3194
signoff_6_rev1,route,72.5,0.0,6.7,0,0,3195
