run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
tile_synthesis_1,4f84d58,synthesis,0,0,,,,3200.0,11359
tile_place_1,aece947,placement,48.7,0,-2.7,,,3518,12203
tile_place_2,a419133,placement,41.7,0,-3.5,,,3520,12243
tile_place_3,310b6a1,placement,48.4,0,-3.9,,,3512,12106
