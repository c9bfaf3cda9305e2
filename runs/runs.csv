run,commit,window,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cells,area_um2,record
synth_w16,58398fb-draft,16,synthesis,,,,,,70205,,runs/synth_w16.rst
place_w16,58398fb-draft,16,placement,4.3,0,-12.6,not run,not run,70205,21768,runs/synth_w16.rst
place_1,361832a,8,placement,49.7,0,-12.8,not run,not run,53427,19650,runs/place_1.rst
place_2,361832a,8,placement,49.7,0,-12.8,not run,not run,53427,19650,runs/place_2.rst
route_1,b9d7fa3,8,global route (failed),-25.9,,-129.9,0,not run,53427,,runs/route_1.rst
route_2,30e468a,8,global route (stopped),1.4,0,-128.9,0,not run,53427,,runs/route_1.rst
route_3,9ae9072,8,detailed route (stopped),-278.8,-2657.1,,0,not run,53427,,runs/route_2.rst
route_4,1dee868,8,global route (failed),-97.7,-97.7,,0,not run,53427,,runs/route_2.rst
route_5,c4677ba,8,global route (failed),-97.7,-97.7,,0,not run,53427,,runs/route_2.rst
route_6,c4677ba-draft,8,global route (stopped),-18.0,-18.0,-23.1,0,not run,53427,,runs/route_2.rst
route_7,0c89316,8,GDS and whole sign-off,-12.2,-12.2,-44.2,0,0,53427,19881,runs/signoff_1.rst
route_8,ea70ecd+08a7676,8,GDS and whole sign-off (no ECO),-1.7,-1.7,-32.8,0,0,54748,19906,runs/signoff_2.rst
route_9,ea70ecd+0885a61,8,GDS and whole sign-off (no ECO),-43.4,-111.7,2.0,0,0,54748,20194,runs/route_9.rst
release_1,a5bf3b2,8,release run on route_8 (not signed off),-1.7,-1.7,-32.8,0,0,54748,19906,runs/release_1.rst
route_10,ea70ecd+faf70d7-draft,8,global route (stopped),-201.8,-771.2,13.9,0,not run,54748,,runs/route_10.rst
route_11,ea70ecd+1e0d7ab-draft,8,global route (trial),-22.8,-580.3,18.9,0,not run,54748,,runs/route_11.rst
route_12,ea70ecd+51e8822,8,GDS and whole sign-off (no ECO),20.7,0.0,-0.9,0,0,54748,20293,runs/route_12.rst
release_2,2577602,8,release run on route_12 (not signed off),20.7,0.0,-0.9,0,0,54748,20293,runs/release_2.rst
route_13,ea70ecd+b297632,8,global route (detailed route stopped),4.9,0.0,16.3,0,not run,54748,,runs/route_13.rst
route_13_trial,ea70ecd+b297632-draft,8,global route (trial),34.6,0.0,19.6,0,not run,54748,,runs/route_13.rst
route_14,ea70ecd+bcc12c1,8,GDS and whole sign-off (no ECO),15.4,0.0,10.4,0,0,54748,20588,runs/route_14.rst
