date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
2026-12-23,bpc_tile,final,208.9,0.0,1.5,0,0,2306.8,17062,e3ea962
2026-12-23,bpc_tile,final,198.9,0.0,2.4,0,0,2353.5,17674,98254cb
2026-12-23,bpc_tile,final,182.9,0.0,6.0,0,0,2415.7,18496,d173b69
2026-12-23,bpc_tile,place,159.6,0.0,15.2,,,2676.1,19724,e362d41
2026-12-23,bpc_cluster,route,59.3,0.0,12.2,155,0,1538.8,13516,2d15d57
2026-12-23,bpc_cluster,final,80.3,0.0,8.7,0,0,1274.4,9444,9f391df
2026-12-23,bpc_tile,final,190.8,0.0,9.7,0,0,2410.3,18418,28b6907
2026-12-23,bpc_cluster,final,146.6,0.0,10.2,0,0,1233.7,9850,efcaa24
2026-12-23,bpc_tile,final,190.5,0.0,7.5,0,0,2817.0,21198,e362d41
2026-12-23,bpc_cluster,final,81.6,0.0,6.1,0,0,1311.8,10598,b467abe
2026-12-23,bpc_tile,final,190.5,0.0,7.5,0,0,2817.0,21198,fcf90c6
2026-12-23,bpc_cluster,final,104.0,0.0,0.5,0,0,1343.5,10991,fcf90c6
2026-12-23,bpc_tile,final,190.5,0.0,7.5,0,0,2817.0,21198,310f5fd
2026-12-23,bpc_cluster,final,104.0,0.0,0.5,0,0,1343.5,10991,310f5fd
2026-12-24,bpc_tile,final,190.5,0.0,7.5,0,0,2817.0,21198,0ca4d0d
2026-12-24,bpc_cluster,final,96.0,0.0,6.9,0,0,1324.9,10832,0ca4d0d
2026-12-24,bpc_tile,final,190.5,0.0,7.5,0,0,2817.0,21198,aa9706d
2026-12-24,bpc_cluster,final,39.2,0.0,10.0,0,0,1299.7,10996,aa9706d
2026-12-24,bpc_cluster,final,39.2,0.0,10.0,0,0,1316.1,11222,03ce258
2026-12-24,bpc_tile,final,131.9,0.0,18.7,0,0,2817.0,21198,02680f3
2026-12-24,bpc_cluster,final,106.0,0.0,8.1,0,0,1366.0,10922,02680f3
2026-12-24,bpc_cluster,change,105.9,0.0,8.1,0,0,1366.9,10930,c04d211
2026-12-25,bpc_cluster,change,106.2,0.0,8.1,0,0,1367.1,10932,8938cb5
2026-12-25,bpc_tile_1200,final,19.6,0.0,19.1,0,0,2885.0,23193,961a3ff
2026-12-25,bpc_cluster_1200,final,14.7,0.0,6.5,0,0,,11358,961a3ff
2026-12-25,bpc_cluster_1200,final,7.6,0.0,7.1,0,0,,13484,56afbc5
2026-12-25,bpc_cluster_1200,final,7.9,0.0,6.4,0,0,,13183,56afbc5
2026-12-25,bpc_tile_1200,place,55.4,0.0,15.5,,,2706.0,20840,70c457c
2026-12-25,bpc_tile_1200,final,28.0,0.0,18.5,0,0,2851.6,22362,70c457c
2026-12-25,bpc_cluster_1200,place,53.1,0.0,15.3,,,1151.0,9172,70c457c
2026-12-25,bpc_cluster_1200,final,22.1,0.0,5.9,0,0,1386.0,11477,70c457c
2026-12-25,bpc_cluster_1200,final,10.8,0.0,2.6,0,0,,11498,70c457c
2026-12-25,bpc_cluster_1200,final,20.7,0.0,4.2,0,0,1348.6,11172,8e1a755
2026-12-25,bpc_cluster_1200,final,20.7,0.0,4.2,0,0,1348.7,11174,a0fc5a7
2026-12-25,bpc_cluster,place,70.3,0.0,15.4,,,,9280,3d3a137
2026-12-25,bpc_cluster,final,40.3,0.0,2.6,0,1,,12264,3d3a137
2026-12-25,bpc_cluster,final,40.3,0.0,2.6,0,0,,12264,9ef34b5
2026-12-25,bpc_cluster_1200,place,63.3,0.0,15.4,,,,9079,5e772cf
2026-12-25,bpc_cluster_1200,final,29.3,0.0,6.5,0,0,,13532,5e772cf
2026-12-25,bpc_cluster_1200,final,29.3,0.0,6.5,0,0,,13536,bafee36
2026-12-26,bpc_cluster,place,121.3,0.0,15.4,,,,9439,086bad4
2026-12-26,bpc_cluster,final,79.9,0.0,2.8,0,0,,11749,086bad4
2026-12-26,bpc_cluster,final,79.9,0.0,2.8,0,0,,11747,8f0f1d9
2026-12-26,bpc_cluster_1200,place,44.2,0.0,-13.8,,,,8799,086bad4
2026-12-26,bpc_cluster_1200,final,6.0,0.0,6.6,0,0,,11290,086bad4
2026-12-26,bpc_cluster,place,101.8,0.0,15.4,,,,9165,8b6417f
2026-12-26,bpc_cluster,final,41.0,0.0,9.9,0,0,,12685,8b6417f
2026-12-26,bpc_cluster_1200,place,40.8,0.0,12.0,,,,8979,8b6417f
2026-12-26,bpc_cluster_1200,final,38.1,0.0,7.2,0,0,,13087,8b6417f
