run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001-first-placement,ebro_lane,place,0.0,0.0,-8.6,,,3512.2,21701
001-first-placement,ebro_chase,place,0.0,0.0,51.3,,,13973.2,17961
001-first-placement,ebro_fec,place,-233.2,-640.4,42.0,,,55092.2,16136
002-first-synthesis,ebro_lane,synth,-1584,-3619007,,,,8575.7,75901
002-first-synthesis,ebro_chase,synth,-151,-81779,,,,13185.1,20477
002-first-synthesis,ebro_fec,synth,-12,-147,,,,1433.1,9044
003-lane-equivalence,ebro_lane,synth,-1188,-3230005,,,,8623.4,76718
004-decoders,ebro_lane,synth,-868,,,,,6990.8,59869
004-decoders,ebro_lane,synth,-740,,,,,6433.3,54524
