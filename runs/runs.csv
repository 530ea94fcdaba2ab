run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
tile_synthesis_1,4f84d58,synthesis,0,0,,,,3200.0,11359
tile_place_1,aece947,placement,48.7,0,-2.7,,,3518,12203
tile_place_2,a419133,placement,41.7,0,-3.5,,,3520,12243
tile_place_3,310b6a1,placement,48.4,0,-3.9,,,3512,12106
tile_place_4,0f1b213,placement,57.6,0,-542.7,,,3530,12169
tile_cts_1,6b35044,clock tree,2.9,0,-317.0,,,3782,15044
tile_route_1,6b35044,routing,10.7,0,-253.4,0,0,3813,15562
tile_signoff_1,6b35044,sign-off,26.1,0,-71.9,0,0,3785,15562
tile_signoff_2,d514d82,sign-off,26.0,0,7.8,0,0,3805,15720
tile_route_2,7390454,routing,14.4,0,-223.9,0,0,3832,15720
tile_signoff_3,7390454,sign-off,26.0,0,7.8,0,0,3805,15720
cluster_place_4,59b1b52,placement,-71.3,,-13.0,0,,,43000
cluster_route_1,b1ace4b,routing,-5.2,,9.3,0,0,8122,58857
cluster_signoff_1,9da0e02,sign-off,17.5,0,-30.7,0,873,8122,58857
tile_signoff_4,a214698,sign-off,13.1,0,6.3,0,0,3773,15576
tile_signoff_5,09f60b1,sign-off,28.2,0,7.2,0,0,3801,15913
tile_outline_1,0f8d95a,placement,51.5,0,,0,,3559,
tile_outline_10,2f449eb,routing,11.8,0,9.4,0,0,3827,15475
cluster_outline_1,d949ab4,clock tree repair,-176.4,-9468,10.0,,,,
cluster_outline_5,2f449eb,routing,10.6,0,9.8,0,0,8250,68615
cluster_signoff_2,2f449eb,sign-off,-143.1,,1.0,0,653,8250,68615
tile_signoff_8,2f449eb,sign-off,16.0,0,9.1,0,0,3827,15475
tile_outline_11,913967e,routing,22.0,0,6.3,0,0,3815,15629
tile_signoff_9,913967e,sign-off,34.3,0,6.4,0,0,3815,15629
cluster_outline_6,d5dd735,routing,27.9,0,8.7,0,0,7430,59066
cluster_signoff_3,dbffa5f,sign-off,74.1,0,8.7,0,71,7062,52250
cluster_signoff_4,264b3b7,sign-off,36.6,0,8.3,0,0,7430,59066
tile_signoff_10,85bf76c,sign-off,28.4,0,7.9,0,0,3823,15624
cluster_signoff_5,85bf76c,sign-off,74.9,0,9.4,0,0,7084,52128
tile_signoff_11,713e151,sign-off,28.4,0,7.9,0,0,3823,15624
cluster_signoff_6,713e151,sign-off,74.9,0,9.4,0,0,7084,52128
tile_signoff_12,bdea0f8,sign-off,24.1,0,5.3,0,0,3702,14249
cluster_check_1,bdea0f8,timing check,,,-1.5,,,6841,50958
tile_signoff_13,3428c37,timing items of sign-off,,,-5.5,,,,
tile_signoff_14,80ed517,sign-off,46.0,0,6.0,0,0,3708,14294
cluster_check_3,67a54be,timing check,113.1,0,9.9,,,6844,51018
cluster_check_4,80ed517,timing check,-88.1,-1604,-7.0,,,6984,52278
tile_signoff_15,cec3f91,sign-off,43.8,0,6.0,0,0,3714,14359
cluster_check_6,cec3f91,timing check,15.5,0,9.9,,,6875,51632
tile_signoff_16,696be6e,sign-off,26.3,0,6.1,0,0,3681,13912
cluster_check_7,696be6e,timing check,7.4,0,10.0,,,6957,52948
cluster_check_8,0c00aa4,timing check,36.7,0,10.1,,,6800,50572
cluster_check_9,b932201,timing check,21.0,0,10.0,,,6761,49921
cluster_signoff_8,b932201,sign-off,21.0,0,10.0,0,0,6761,49921
cluster_check_10,f0f29dd,timing check,75.7,0,10.0,,,,
cluster_check_11,381783c,timing check,75.7,0,10.1,,,6763,49716
tile_signoff_17,e4a5650,sign-off,26.3,0,6.1,0,0,3681,13912
cluster_signoff_9,e4a5650,sign-off,75.7,0,10.1,0,0,6763,49716
tile_signoff_18,8dce997,sign-off,26.3,0,6.1,0,0,3681,13912
cluster_signoff_10,8dce997,sign-off,75.7,0,10.1,0,0,6763,49716
