run,commit,window,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cells,area_um2,record
synth_w16,58398fb-draft,16,synthesis,,,,,,70205,,runs/synth_w16.rst
place_w16,58398fb-draft,16,placement,4.3,0,-12.6,not run,not run,70205,21768,runs/synth_w16.rst
place_1,361832a,8,placement,49.7,0,-12.8,not run,not run,53427,19650,runs/place_1.rst
place_2,361832a,8,placement,49.7,0,-12.8,not run,not run,53427,19650,runs/place_2.rst
