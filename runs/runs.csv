run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slack_from
001-first-placement,ebro_lane,place,49.6,0.0,-8.6,,,3512.2,21701,record runs/001-first-placement.rst section 3
001-first-placement,ebro_chase,place,9.3,0.0,51.3,,,13973.2,17961,"record runs/001-first-placement.rst section 3 (one Chase figure, state not named; read as after)"
001-first-placement,ebro_fec,place,-233.2,-640.4,42.0,,,55092.2,16136,as recorded
002-first-synthesis,ebro_lane,synth,-1584,-3619007,,,,8575.7,75901,as recorded; no hold figure (synthesis times no hold)
002-first-synthesis,ebro_chase,synth,-151,-81779,,,,13185.1,20477,as recorded; no hold figure (synthesis times no hold)
002-first-synthesis,ebro_fec,synth,-12,-147,,,,1433.1,9044,as recorded; no hold figure (synthesis times no hold)
003-lane-equivalence,ebro_lane,synth,-1188,-3230005,,,,8623.4,76718,as recorded; no hold figure (synthesis times no hold)
004-decoders,ebro_lane,synth,-868,,,,,6990.8,59869,as recorded; no hold figure (synthesis times no hold)
004-decoders,ebro_lane,synth,-740,,,,,6433.3,54524,as recorded; no hold figure (synthesis times no hold)
005-real-partitions,ebro_chase,place,50.0,0.0,19.8,,,14114.9,27309,"record runs/005-real-partitions.rst table (Chase, chain ends at the south)"
005-real-partitions,ebro_lane,place,-445.7,-518052.4,5.7,,,8211.4,69543,as recorded
006-real-top,ebro_fec,place,-65.7,-65.7,26.9,,,87595.0,17618,as recorded
008-smaller-lane,ebro_lane,place,-237.0,-129916.1,15.8,,,7464.5,63038,as recorded
008-smaller-lane,ebro_fec,place,-105.0,-189.3,34.7,,,82053.0,18590,as recorded
009-placement-met,ebro_lane,place,50.7,0.0,15.4,,,7366.8,59871,record runs/009-placement-met.rst table
009-placement-met,ebro_chase,place,46.5,0.0,19.6,,,14030.1,26225,record runs/009-placement-met.rst table
009-placement-met,ebro_fec,place,17.0,0.0,25.1,,,83215.6,18529,record runs/009-placement-met.rst table
010-placed-equivalence,ebro_lane,place,,0.0,15.6,,,7411.0,59488,"not kept: recorded as met (0.0), no report or figure left"
010-placed-equivalence,ebro_lane,place,,0.0,15.0,,,7251.9,57459,"not kept: recorded as met (0.0), no report or figure left"
010-placed-equivalence,ebro_lane,place,,0.0,15.3,,,7339.6,58769,"not kept: recorded as met (0.0), no report or figure left"
010-placed-equivalence,ebro_chase,place,,0.0,19.6,,,14030.1,26225,"not kept: recorded as met (0.0), no report or figure left"
010-placed-equivalence,ebro_lane,place,,0.0,16.2,,,7359.8,59769,"not kept: recorded as met (0.0), no report or figure left"
010-placed-equivalence,ebro_lane,place,,0.0,16.2,,,7359.8,59769,"not kept: recorded as met (0.0), no report or figure left"
011-trial-netlist,ebro_lane,place,47,0.0,16.2,,,7359.8,59769,record runs/011-trial-netlist.rst table (worst setup in brackets)
011-trial-netlist,ebro_chase,place,47,0.0,19.6,,,14030.1,26225,record runs/011-trial-netlist.rst table (worst setup in brackets)
011-trial-netlist,ebro_fec,place,63,0.0,-1.9,,,83332.3,18614,record runs/011-trial-netlist.rst table (worst setup in brackets)
012-first-route,ebro_lane,final,,0.0,10.5,0,0,7808,62513,"not kept: recorded as met (0.0), no report or figure left"
012-first-route,ebro_chase,final,,0.0,10.2,0,0,14554,30182,"not kept: recorded as met (0.0), no report or figure left"
013-flat-timing-rebudget,ebro_fec,final,37.6,0.0,10.1,0,0,84110,27304,record runs/013-flat-timing-rebudget.rst section 2 (after routed repair)
013-flat-timing-rebudget,flat,SS func,12.7,0.0,22.7,,,,,as recorded
013-flat-timing-rebudget,flat,SS shift,4523.4,0.0,-28.5,,,,,record runs/013-flat-timing-rebudget.rst table
015-rebuilt-checks,ebro_lane,final,41.1,0.0,12.7,0,0,,,record runs/015-rebuilt-checks.rst table
015-rebuilt-checks,ebro_chase,final,17.8,0.0,10.4,0,2,,,record runs/015-rebuilt-checks.rst table
015-rebuilt-checks,ebro_fec,final,10.9,0.0,12.4,0,,,30988,record runs/015-rebuilt-checks.rst table
015-rebuilt-checks,flat,SS func,-2.7,-2.7,19.8,,,,,as recorded
016-rebuilt-signoff,ebro_lane,final,41.1,0.0,12.7,0,0,,,record runs/016-rebuilt-signoff.rst table (rebuilt layouts)
016-rebuilt-signoff,ebro_chase,final,17.8,0.0,10.4,0,0,,,record runs/016-rebuilt-signoff.rst table (rebuilt layouts)
016-rebuilt-signoff,ebro_fec,final,27.9,0.0,13.0,0,1,,,record runs/016-rebuilt-signoff.rst table (rebuilt layouts)
016-rebuilt-signoff,flat,SS func,13.5,0.0,19.8,,,,,record runs/016-rebuilt-signoff.rst section 4
016-rebuilt-signoff,flat,FF func,,0.0,7.3,,,,,"not kept: recorded as met (0.0), no report or figure left"
016-rebuilt-signoff,ebro_fec,final (2nd run),,0.0,13.0,0,1,,,"not kept: recorded as met (0.0), no report or figure left"
017-chase-grid-pin-access,ebro_lane,final,,0.0,12.7,0,0,,,"not kept: recorded as met (0.0), no report or figure left"
017-chase-grid-pin-access,ebro_chase,final,,0.0,10.4,0,0,,,"not kept: recorded as met (0.0), no report or figure left"
017-chase-grid-pin-access,flat,SS func,-7.5,-13.8,25.2,,,,,as recorded
017-chase-grid-pin-access,ebro_fec,final (setup margin 20 ps),,0.0,12.2,0,0,,,"not kept: recorded as met (0.0), no report or figure left"
017-chase-grid-pin-access,flat,SS func (top margin),8.0,0.0,25.2,,,,,"record runs/017-chase-grid-pin-access.rst section 1 and table (after the margin); setup only, hold as recorded"
017-chase-grid-pin-access,flat,FF func (top margin),,0.0,9.7,,,,,"not kept: recorded as met (0.0), no report or figure left"
018-clean-signoff,ebro_lane,signoff,38.1,0.0,12.1,0,0,7197.7,62626,runs/signoff.csv
018-clean-signoff,ebro_chase,signoff,26.6,0.0,9.5,0,0,3260.2,30523,runs/signoff.csv
018-clean-signoff,ebro_fec,signoff,23.9,0.0,11.3,0,0,3413.3,27876,runs/signoff.csv
018-clean-signoff,flat,SS func,8.0,0.0,25.2,,,,,"flat report, same files rerun"
018-clean-signoff,flat,FF func,257.9,0.0,9.7,,,,,"flat report, same files rerun"
019-release,ebro_lane,release,38.1,0.0,12.1,0,0,7197.7,62626,report build/signoff/release-ebro_lane/report.json (run 019 release)
019-release,ebro_chase,release,26.6,0.0,9.5,0,0,3260.2,30523,report build/signoff/ebro_chase/report.json (run 019 release)
019-release,ebro_fec,release,23.9,0.0,11.3,0,0,3413.3,27876,report build/signoff/ebro_fec/report.json (run 019 release)
020-stage-settings,ebro_lane,signoff,38.1,0.0,12.1,0,0,7197.7,62626,runs/signoff.csv
020-stage-settings,ebro_chase,signoff,26.6,0.0,9.5,0,0,3260.2,30523,runs/signoff.csv
020-stage-settings,ebro_fec,signoff,23.9,0.0,11.3,0,0,3413.3,27876,runs/signoff.csv
020-stage-settings,flat,SS func,8.0,0.0,25.2,,,,,"flat report, same files rerun"
020-stage-settings,flat,FF func,257.9,0.0,9.7,,,,,"flat report, same files rerun"
021-release,ebro_lane,release,38.1,0.0,12.1,0,0,7197.7,62626,runs/signoff.csv
021-release,ebro_chase,release,26.6,0.0,9.5,0,0,3260.2,30523,runs/signoff.csv
021-release,ebro_fec,release,23.9,0.0,11.3,0,0,3413.3,27876,runs/signoff.csv
022-signoff-parasitics,flat,SS func,7.3,0.0,22.5,,,,,flat report build/flat/release (run 022)
022-signoff-parasitics,flat,SS shift,5301.3,0.0,22.5,,,,,flat report build/flat/release (run 022)
022-signoff-parasitics,flat,FF func,261.4,0.0,7.8,,,,,flat report build/flat/release (run 022)
022-signoff-parasitics,flat,FF shift,5599.9,0.0,7.8,,,,,flat report build/flat/release (run 022)
023-release-1.0.1-signoff,ebro_lane,signoff,38.1,0.0,12.1,0,0,7197.7,62626,report build/signoff/ebro_lane/report.json (run 023)
023-release-1.0.1-signoff,ebro_chase,signoff,26.6,0.0,9.5,0,0,3260.2,30523,report build/signoff/ebro_chase/report.json (run 023)
023-release-1.0.1-signoff,ebro_fec,signoff,23.9,0.0,11.3,0,0,3413.3,27876,report build/signoff/ebro_fec/report.json (run 023)
023-release-1.0.1-signoff,flat,SS func,7.3,0.0,22.5,,,,,flat report build/flat/final (run 023)
023-release-1.0.1-signoff,flat,SS shift,5301.3,0.0,22.5,,,,,flat report build/flat/final (run 023)
023-release-1.0.1-signoff,flat,FF func,261.4,0.0,7.8,,,,,flat report build/flat/final (run 023)
023-release-1.0.1-signoff,flat,FF shift,5599.9,0.0,7.8,,,,,flat report build/flat/final (run 023)
024-release,ebro_lane,release,38.1,0.0,12.1,0,0,7197.7,62626,report build/signoff/release-ebro_lane/report.json (run 024)
024-release,ebro_chase,release,26.6,0.0,9.5,0,0,3260.2,30523,report build/signoff/release-ebro_chase/report.json (run 024)
024-release,ebro_fec,release,23.9,0.0,11.3,0,0,3413.3,27876,report build/signoff/release-ebro_fec/report.json (run 024)
024-release,flat,SS func,7.3,0.0,22.5,,,,,flat report build/flat/release (run 024)
024-release,flat,SS shift,5301.3,0.0,22.5,,,,,flat report build/flat/release (run 024)
024-release,flat,FF func,261.4,0.0,7.8,,,,,flat report build/flat/release (run 024)
024-release,flat,FF shift,5599.9,0.0,7.8,,,,,flat report build/flat/release (run 024)
025-credit-eco-function,ebro_lane_eco,synth,-148,,,,,7789,67585,record runs/025-credit-eco-function.rst (synthesis estimate of the first RTL patch; synthesis times no hold)
027-credit-eco-layout,ebro_lane_eco,synth,-39,,,,,7127.5,59644,record runs/027-credit-eco-layout.rst (synthesis estimate; synthesis times no hold)
027-credit-eco-layout,ebro_lane_eco,eco_place,-190.2,-54181.2,8.0,0,,,,flow report build/eco/pnr/ebro_lane/eco_place.out (global routes; run 027)
027-credit-eco-layout,ebro_lane_eco,route,-179.6,-58775.5,4.9,0,0,,,flow report build/eco/pnr/ebro_lane/eco.out (run 027)
027-credit-eco-layout,ebro_lane_eco,signoff,-162.2,-37590,-1.5,0,0,8494.7,75359,report build/signoff/ebro_lane_eco/report.json (run 027)
027-credit-eco-layout,ebro_fec_eco,signoff,23.9,0.0,11.3,0,0,3413.3,27876,"report build/signoff/ebro_fec_eco/report.json (run 027; own paths; the ECO lane view's clock pin misses its minimum period by 179.6 ps)"
027-credit-eco-layout,flat,SS func,-162.3,-153021.7,19.7,,,,,flat report build/flat/eco (run 027)
027-credit-eco-layout,flat,SS shift,5321.2,0.0,19.7,,,,,flat report build/flat/eco (run 027)
027-credit-eco-layout,flat,FF func,268.8,0.0,-1.4,,,,,flat report build/flat/eco (run 027)
027-credit-eco-layout,flat,FF shift,5606.9,0.0,-1.4,,,,,flat report build/flat/eco (run 027)
028-credit-eco-closure,ebro_lane_eco,eco_place,-21.9,-459.1,10.4,,,,,flow report build/eco/pnr/ebro_lane/eco_place.out (global routes after repair; tree of 632506d)
028-credit-eco-closure,ebro_lane_eco,route,0.0,0.0,10.4,,0,,,flow report build/eco/pnr/ebro_lane/eco.out (tree of 632506d)
028-credit-eco-closure,ebro_lane_eco,signoff,0.9,0.0,4.9,0,0,8569.9,76554,report build/signoff/ebro_lane_eco/report.json (tree of 632506d)
029-clean-signoff-1.1,ebro_lane,signoff,38.1,0.0,12.1,0,0,7197.7,62626,report build/signoff/ebro_lane/report.json (run 029)
029-clean-signoff-1.1,ebro_chase,signoff,26.6,0.0,9.5,0,0,3260.2,30523,report build/signoff/ebro_chase/report.json (run 029)
029-clean-signoff-1.1,ebro_fec,signoff,23.9,0.0,11.3,0,0,3413.3,27876,report build/signoff/ebro_fec/report.json (run 029)
029-clean-signoff-1.1,ebro_lane_eco,signoff,0.9,0.0,4.9,0,0,8569.9,76554,report build/signoff/ebro_lane_eco/report.json (run 029)
029-clean-signoff-1.1,ebro_fec_eco,signoff,-19.3,-19.3,11.3,0,0,3413.3,27876,report build/signoff/ebro_fec_eco/report.json (run 029; one boundary path from u_lane3/dec_data[19])
029-clean-signoff-1.1,flat,SS func,-4.2,,21.0,,,,,flat report build/flat/eco (run 029)
029-clean-signoff-1.1,flat,SS shift,5316.2,0.0,21.0,,,,,flat report build/flat/eco (run 029)
029-clean-signoff-1.1,flat,FF func,277.3,0.0,4.9,,,,,flat report build/flat/eco (run 029)
029-clean-signoff-1.1,flat,FF shift,5608.8,0.0,4.9,,,,,flat report build/flat/eco (run 029)
028-credit-eco-closure,ebro_lane_eco,eco_place,-21.1,-644.9,9.9,,,,,"flow report build/eco/pnr/ebro_lane/eco_place.out (global routes after repair, ports held to release 1.0's timing; commit de09080, taken back)"
028-credit-eco-closure,ebro_lane_eco,route,,,,,,,,"not kept: the routed repair left 19 shorts and extraction refused the layout (commit de09080, taken back)"
028-credit-eco-closure,ebro_lane_eco,route,,,,,,,,"not kept: ports held in the placement stage only, -26.8 ps after detailed routing; a routed clock round kept 41 routing violations and 40 open connections, and extraction refused 40 faults (not committed)"
029-clean-signoff-1.1,ebro_lane_eco,signoff,0.9,0.0,4.9,0,0,8569.9,76554,"report build/signoff/ebro_lane_eco/report.json (run 029 section 3: same layout, clone brought to f0831ac; SIGNOFF PASS, mutants 26 of 30)"
030-eco-ports,ebro_lane_eco,eco,0.0,0.0,10.5,,0,,,"flow report build/eco/pnr/ebro_lane/eco.out (ports held to the frozen top's slack, limits included; 29 cells resized)"
030-eco-ports,ebro_lane_eco,signoff,0.8,0.0,4.8,0,0,8570.1,76554,report build/signoff/ebro_lane_eco/report.json (run 030)
030-eco-ports,ebro_fec_eco,signoff,23.9,0.0,11.3,0,0,3413.3,27876,"report build/signoff/ebro_fec_eco/report.json (run 030; frozen tool row open, slack row removed after it)"
030-eco-ports,flat,SS func,1.0,0.0,21.0,,,,,flat report build/flat/eco (run 030)
030-eco-ports,flat,SS shift,5322.5,0.0,21.0,,,,,flat report build/flat/eco (run 030)
030-eco-ports,flat,FF func,275.5,0.0,4.8,,,,,flat report build/flat/eco (run 030)
030-eco-ports,flat,FF shift,5614.6,0.0,4.8,,,,,flat report build/flat/eco (run 030)
031-clean-release-1.1,ebro_lane,signoff,38.1,0.0,12.1,0,0,7197.7,62626,report build/signoff/ebro_lane/report.json (run 031)
031-clean-release-1.1,ebro_chase,signoff,26.6,0.0,9.5,0,0,3260.2,30523,report build/signoff/ebro_chase/report.json (run 031)
031-clean-release-1.1,ebro_fec,signoff,23.9,0.0,11.3,0,0,3413.3,27876,report build/signoff/ebro_fec/report.json (run 031)
031-clean-release-1.1,ebro_lane_eco,signoff,0.8,0.0,4.8,0,0,8570.1,76554,report build/signoff/ebro_lane_eco/report.json (run 031)
031-clean-release-1.1,ebro_fec_eco,signoff,23.9,0.0,11.3,0,0,3413.3,27876,"report build/signoff/ebro_fec_eco/report.json (run 031; SIGNOFF OPEN, frozen tool row)"
031-clean-release-1.1,flat,SS func,1.0,0.0,21.0,,,,,flat report build/flat/eco (run 031)
031-clean-release-1.1,flat,SS shift,5322.5,0.0,21.0,,,,,flat report build/flat/eco (run 031)
031-clean-release-1.1,flat,FF func,275.5,0.0,4.8,,,,,flat report build/flat/eco (run 031)
031-clean-release-1.1,flat,FF shift,5614.6,0.0,4.8,,,,,flat report build/flat/eco (run 031)
031-clean-release-1.1,ebro_lane_eco,release,0.8,0.0,4.8,0,0,8570.1,76554,report build/signoff/release-ebro_lane_eco/report.json (run 031 section 3; SIGNOFF PASS)
031-clean-release-1.1,ebro_fec_eco,release,23.9,0.0,11.3,0,0,3413.3,27876,"report build/signoff/release-ebro_fec_eco/report.json (run 031 section 3; SIGNOFF FAIL on frozen alone, its tool row)"
032-chase-register-names,ebro_chase,synth,-15,,,,,13322.0,22500,"estimate of synthesis, record runs/032-chase-register-names.rst section 3"
033-release-1.2-first-layout,ebro_lane,signoff,23.1,0.0,12.5,0,1,8030.4,70459,report build/signoff/ebro_lane/report.json (run 033 section 3; SIGNOFF FAIL on gatesim and drc)
033-release-1.2-first-layout,ebro_chase,signoff,28.4,0.0,9.0,0,0,3247.7,30668,report build/signoff/ebro_chase/report.json (run 033 section 3; SIGNOFF FAIL on electrical)
033-release-1.2-first-layout,ebro_fec,signoff,90.5,0.0,9.7,0,1,3414.9,27628,report build/signoff/ebro_fec/report.json (run 033 section 3; SIGNOFF FAIL on drc and levels)
034-release-1.2,ebro_lane,signoff,26.3,0.0,11.1,0,0,8017.6,70257,report build/signoff/ebro_lane/report.json (run 034)
034-release-1.2,ebro_chase,signoff,14.3,0.0,12.2,0,0,3259.5,30616,report build/signoff/ebro_chase/report.json (run 034)
034-release-1.2,ebro_fec,signoff,88.4,0.0,12.4,0,0,3528.0,29164,report build/signoff/ebro_fec/report.json (run 034)
034-release-1.2,flat,SS func,14.3,0.0,28.7,,,,,flat report build/flat/final (run 034)
034-release-1.2,flat,SS shift,5309.4,0.0,28.7,,,,,flat report build/flat/final (run 034)
034-release-1.2,flat,FF func,259.6,0.0,11.1,,,,,flat report build/flat/final (run 034)
034-release-1.2,flat,FF shift,5581.9,0.0,11.1,,,,,flat report build/flat/final (run 034)
034-release-1.2,ebro_lane,release,26.3,0.0,11.1,0,0,8017.6,70257,report build/signoff/release-ebro_lane/report.json (run 034 section 3; SIGNOFF PASS)
034-release-1.2,ebro_chase,release,14.3,0.0,12.2,0,0,3259.5,30616,report build/signoff/release-ebro_chase/report.json (run 034 section 3; SIGNOFF PASS)
034-release-1.2,ebro_fec,release,88.4,0.0,12.4,0,0,3528.0,29164,report build/signoff/release-ebro_fec/report.json (run 034 section 3; SIGNOFF PASS)
035-release-1.3-top-tree,ebro_fec,final,-10.8,-20.0,11.0,,,,,"flow report build/pnr/ebro_fec/final.out (run 035 section 1, leaves up to 29 sinks)"
035-release-1.3-top-tree,ebro_fec,slack,-15.9,-29.3,10.3,,,,,"report of signoff --only slack,electrical (run 035 section 1, leaves up to 29 sinks)"
035-release-1.3-top-tree,ebro_fec,final,0.0,0.0,13.7,,,,,"flow report build/pnr/ebro_fec/final.out (run 035 section 3, leaves up to 15 sinks)"
035-release-1.3-top-tree,ebro_fec,slack,64.0,0.0,13.5,,,,,"report of signoff --only slack,electrical (run 035 section 3, leaves up to 15 sinks)"
036-release-1.3,ebro_lane,signoff,26.3,0.0,11.1,0,0,8017.6,70257,report build/signoff/ebro_lane/report.json (run 036)
036-release-1.3,ebro_chase,signoff,14.3,0.0,12.2,0,0,3259.5,30616,report build/signoff/ebro_chase/report.json (run 036)
036-release-1.3,ebro_fec,signoff,64.0,0.0,13.5,0,0,3565.9,29894,report build/signoff/ebro_fec/report.json (run 036)
036-release-1.3,flat,SS func,14.3,0.0,29.5,,,,,flat report build/flat/final (run 036)
036-release-1.3,flat,SS shift,5335.6,0.0,29.5,,,,,flat report build/flat/final (run 036)
036-release-1.3,flat,FF func,251.3,0.0,11.1,,,,,flat report build/flat/final (run 036)
036-release-1.3,flat,FF shift,5618.4,0.0,11.1,,,,,flat report build/flat/final (run 036)
036-release-1.3,ebro_lane,release,26.3,0.0,11.1,0,0,8017.6,70257,report build/signoff/release-ebro_lane/report.json (run 036 section 3; SIGNOFF PASS)
036-release-1.3,ebro_chase,release,14.3,0.0,12.2,0,0,3259.5,30616,report build/signoff/release-ebro_chase/report.json (run 036 section 3; SIGNOFF PASS)
036-release-1.3,ebro_fec,release,64.0,0.0,13.5,0,0,3565.9,29894,report build/signoff/release-ebro_fec/report.json (run 036 section 3; SIGNOFF PASS)
037-short-edge-rules,ebro_lane,signoff,16.6,0.0,12.1,0,0,7999.6,70258,report build/signoff/ebro_lane/report.json (run 037)
037-short-edge-rules,ebro_chase,signoff,8.3,0.0,9.9,0,0,3230.5,30409,report build/signoff/ebro_chase/report.json (run 037)
037-short-edge-rules,ebro_fec,signoff,31.8,0.0,10.0,0,0,3381.1,27292,report build/signoff/ebro_fec/report.json (run 037)
037-short-edge-rules,flat,SS func,8.4,0.0,24.0,,,,,flat report build/flat/final (run 037)
037-short-edge-rules,flat,SS shift,5341.3,0.0,24.0,,,,,flat report build/flat/final (run 037)
037-short-edge-rules,flat,FF func,272.7,0.0,7.3,,,,,flat report build/flat/final (run 037)
037-short-edge-rules,flat,FF shift,5639.5,0.0,7.3,,,,,flat report build/flat/final (run 037)
037-short-edge-rules,ebro_lane,release,16.6,0.0,12.1,0,0,7999.6,70258,report build/signoff/release-ebro_lane/report.json (run 037 section 4; SIGNOFF PASS)
037-short-edge-rules,ebro_chase,release,8.3,0.0,9.9,0,0,3230.5,30409,report build/signoff/release-ebro_chase/report.json (run 037 section 4; SIGNOFF PASS)
037-short-edge-rules,ebro_fec,release,31.8,0.0,10.0,0,0,3381.1,27292,report build/signoff/release-ebro_fec/report.json (run 037 section 4; SIGNOFF PASS)
