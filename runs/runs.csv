run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-01,bgo_tile,detailed placement,-1.5,-25.2,-11.7,not routed,not routed,3061,21368,uncommitted
tile-02,bgo_tile,detailed placement,58.4,0.0,-11.7,not routed,not routed,3038,21587,uncommitted
tile-03,bgo_tile,synthesis (failed),,,,,,,,uncommitted
tile-04,bgo_tile,detailed placement,107.4,0.0,-11.7,not routed,not routed,3134,22397,uncommitted
tile-05,bgo_tile,detailed placement,112.1,0.0,-11.7,not routed,not routed,3134,22395,uncommitted
tile-06,bgo_tile,detailed placement,112.1,0.0,-11.7,not routed,not routed,3134,22395,uncommitted
tile-07,bgo_tile,detailed placement,81.1,0.0,-11.7,not routed,not routed,3123,22629,uncommitted
tile-08,bgo_tile,detailed placement,-2.7,-15.3,-11.7,not routed,not routed,3176,23875,uncommitted
tile-09,bgo_tile,detailed placement,0.7,0.0,-11.7,not routed,not routed,3176,23875,8729c62
top-01,bgo_top,macros (failed),,,,,,,,uncommitted
top-02,bgo_top,power grid (failed),,,,,,,,uncommitted
top-03,bgo_top,global placement (failed),,,,,,,,uncommitted
top-04,bgo_top,global placement (stopped),-310.9,-3379.5,,not routed,not routed,,,uncommitted
top-05,bgo_top,detailed placement,-79.4,-545.7,-16.0,not routed,not routed,,30915,uncommitted
top-06,bgo_top,detailed placement,-6.3,-12.8,-9.7,not routed,not routed,4348,31145,uncommitted
top-07,bgo_top,detailed placement,1.2,0.0,-16.5,not routed,not routed,4398,31926,8729c62
top-08,bgo_top,detailed placement,1.2,0.0,-16.5,not routed,not routed,4400,31933,8729c62
tile-10,bgo_tile,sign-off (routed),16.2,0.0,11.7,0,18180 checker markers,3552,27994,35cce37
top-09,bgo_top,global route (stopped),3.2,0.0,15.8,37932,not routed,59250,,35cce37
top-10,bgo_top,global route (stopped),6.2,0.0,15.8,36976,not routed,,,86f677a
tile-11,bgo_tile,sign-off (all checks pass),50.9,0.0,17.6,0,0,3553,27847,b65333a
top-11,bgo_top,final and GDS (no ECO),-451.4,-17411.3,-86.7,110 (global),0,59414,,6b6a371
top-12,bgo_top,ECO (final not run),25.5,0.0,-10.8,0,,,,c0431ff
top-13,bgo_top,sign-off (open: clocks; electrical; rtl),13.0,0.0,7.2,0,0,,45377,c0431ff
top-14,bgo_top,final (logic checks pass),14.8,0.0,8.4,0,,,,25eb617
top-15,bgo_top,sign-off (open: slack; clocks; electrical),-37.4,-37.4,0.3,0,0,,44609,7627286
top-16,bgo_top,sign-off (open: hold -0.43 ps; clock slew),44.2,0.0,-0.4,0,0,5499,44609,7627286
top-17,bgo_top,sign-off slack/clocks/electrical (open: clock slew; electrical),39.5,0.0,5.3,0,,,,5eb42ec
top-18,bgo_top,sign-off after eco2 (open: electrical; one port),53.6,0.0,7.4,0,0,5507,44351,cfe01a0
top-19,bgo_top,ECO stopped (out of memory),,,,0,,,,uncommitted
top-20,bgo_top,SIGNOFF PASS,53.6,0.0,7.4,0,0,5507,44351,9f042e9
tile-12,bgo_tile,SIGNOFF PASS (clean rebuild),50.9,0.0,17.6,0,0,3553,27847,333900d
top-21,bgo_top,SIGNOFF PASS (clean rebuild),29.1,0.0,10.4,0,0,5518,44518,333900d
release-1.0,bgo_tile,SIGNOFF PASS (release),50.9,0.0,17.6,0,0,3553,27847,dbd2c94
release-1.0,bgo_top,SIGNOFF PASS (release),29.1,0.0,10.4,0,0,5518,44518,dbd2c94
top-22,bgo_top,SIGNOFF PASS (rebuilt from global route),33.7,0.0,15.0,0,0,5495,44213,971702b
tile-13,bgo_tile,global route (output hold budget 75 ps),-50.7,,18.5,0,not routed,3590,,971702b with the budget changed
tile-14,bgo_tile,global route (output hold budget 45 ps),-51.0,,18.5,0,not routed,3584,,971702b with the budget changed
tile-15,bgo_tile,SIGNOFF PASS (clean rebuild),40.7,0.0,17.4,0,0,3557,27903,7920866 (stages) and 507803d (sign-off)
top-23,bgo_top,SIGNOFF PASS (clean rebuild),67.1,0.0,15.0,0,0,5483,44142,507803d
tile-16,bgo_tile,SIGNOFF PASS (clean rebuild),40.7,0.0,17.4,0,0,3557,27903,367aa31 (stages) and 04807bf (sign-off)
top-24,bgo_top,SIGNOFF FAIL (one routing short; clock pin slew 60.8 ps),11.0,0.0,11.1,0,1,5488,44240,b649d9b
top-24,bgo_top,SIGNOFF PASS (fix stage added),15.0,0.0,3.8,0,0,5488,44240,04807bf
release-1.1,both,SIGNOFF PASS under --release (28 and 30 checks),15.0,0.0,3.8,0,0,5488,44240,4c9cb5d
top-25,bgo_top,SIGNOFF FAIL (setup -16.2 ps from m_axis_tready),-16.2,-21.6,15.0,0,0,5502,44353,1c7948a
top-25,bgo_top,SIGNOFF PASS (swap stage added),26.5,0.0,15.0,0,0,5502,44353,361ccff
release-1.2,both,SIGNOFF PASS under --release (28 and 30 checks),26.5,0.0,15.0,0,0,5502,44353,ee14421
