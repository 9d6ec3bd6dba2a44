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
005-real-partitions,ebro_chase,place,0.0,0.0,19.8,,,14114.9,27309
005-real-partitions,ebro_lane,place,-445.7,-518052.4,5.7,,,8211.4,69543
006-real-top,ebro_fec,place,-65.7,-65.7,26.9,,,87595.0,17618
008-smaller-lane,ebro_lane,place,-237.0,-129916.1,15.8,,,7464.5,63038
008-smaller-lane,ebro_fec,place,-105.0,-189.3,34.7,,,82053.0,18590
009-placement-met,ebro_lane,place,0.0,0.0,15.4,,,7366.8,59871
009-placement-met,ebro_chase,place,0.0,0.0,19.6,,,14030.1,26225
009-placement-met,ebro_fec,place,0.0,0.0,25.1,,,83215.6,18529
010-placed-equivalence,ebro_lane,place,0.0,0.0,15.6,,,7411.0,59488
010-placed-equivalence,ebro_lane,place,0.0,0.0,15.0,,,7251.9,57459
010-placed-equivalence,ebro_lane,place,0.0,0.0,15.3,,,7339.6,58769
010-placed-equivalence,ebro_chase,place,0.0,0.0,19.6,,,14030.1,26225
010-placed-equivalence,ebro_lane,place,0.0,0.0,16.2,,,7359.8,59769
010-placed-equivalence,ebro_lane,place,0.0,0.0,16.2,,,7359.8,59769
011-trial-netlist,ebro_lane,place,0.0,0.0,16.2,,,7359.8,59769
011-trial-netlist,ebro_chase,place,0.0,0.0,19.6,,,14030.1,26225
011-trial-netlist,ebro_fec,place,0.0,0.0,-1.9,,,83332.3,18614
012-first-route,ebro_lane,final,0.0,0.0,10.5,0,0,7808,62513
012-first-route,ebro_chase,final,0.0,0.0,10.2,0,0,14554,30182
013-flat-timing-rebudget,ebro_fec,final,0.0,0.0,10.1,0,0,84110,27304
013-flat-timing-rebudget,flat,SS func,12.7,0.0,22.7,,,,
013-flat-timing-rebudget,flat,SS shift,0.0,0.0,-28.5,,,,
015-rebuilt-checks,ebro_lane,final,0.0,0.0,12.7,0,0,,
015-rebuilt-checks,ebro_chase,final,0.0,0.0,10.4,0,2,,
015-rebuilt-checks,ebro_fec,final,0.0,0.0,12.4,0,,,30988
015-rebuilt-checks,flat,SS func,-2.7,-2.7,19.8,,,,
016-rebuilt-signoff,ebro_lane,final,0.0,0.0,12.7,0,0,,
016-rebuilt-signoff,ebro_chase,final,0.0,0.0,10.4,0,0,,
016-rebuilt-signoff,ebro_fec,final,0.0,0.0,13.0,0,1,,
016-rebuilt-signoff,flat,SS func,0.0,0.0,19.8,,,,
016-rebuilt-signoff,flat,FF func,0.0,0.0,7.3,,,,
016-rebuilt-signoff,ebro_fec,final (2nd run),0.0,0.0,13.0,0,1,,
017-chase-grid-pin-access,ebro_lane,final,0.0,0.0,12.7,0,0,,
017-chase-grid-pin-access,ebro_chase,final,0.0,0.0,10.4,0,0,,
017-chase-grid-pin-access,flat,SS func,-7.5,-13.8,25.2,,,,
017-chase-grid-pin-access,ebro_fec,final (setup margin 20 ps),0.0,0.0,12.2,0,0,,
017-chase-grid-pin-access,flat,SS func (top margin),0.0,0.0,25.2,,,,
017-chase-grid-pin-access,flat,FF func (top margin),0.0,0.0,9.7,,,,
018-clean-signoff,ebro_lane,signoff,0.0,0.0,12.1,0,0,7197.7,62626
018-clean-signoff,ebro_chase,signoff,0.0,0.0,9.5,0,0,3260.2,30523
018-clean-signoff,ebro_fec,signoff,0.0,0.0,11.3,0,0,3413.3,27876
018-clean-signoff,flat,SS func,0.0,0.0,25.2,,,,
018-clean-signoff,flat,FF func,0.0,0.0,9.7,,,,
019-release,ebro_lane,release,0.0,0.0,12.1,0,0,7197.7,62626
019-release,ebro_chase,release,0.0,0.0,9.5,0,0,3260.2,30523
019-release,ebro_fec,release,0.0,0.0,11.3,0,0,3413.3,27876
020-stage-settings,ebro_lane,signoff,0.0,0.0,12.1,0,0,7197.7,62626
020-stage-settings,ebro_chase,signoff,0.0,0.0,9.5,0,0,3260.2,30523
020-stage-settings,ebro_fec,signoff,0.0,0.0,11.3,0,0,3413.3,27876
020-stage-settings,flat,SS func,0.0,0.0,25.2,,,,
020-stage-settings,flat,FF func,0.0,0.0,9.7,,,,
021-release,ebro_lane,release,0.0,0.0,12.1,0,0,7197.7,62626
021-release,ebro_chase,release,0.0,0.0,9.5,0,0,3260.2,30523
021-release,ebro_fec,release,0.0,0.0,11.3,0,0,3413.3,27876
