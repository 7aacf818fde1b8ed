run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_1a,uncommitted,global placement,-0.035,-0.035,-0.711,0.0968,,2153738
place_1b,uncommitted,global placement,-0.188,-1.593,-0.683,0.1022,,2153069
place_1c,uncommitted,global placement,0.442,0.000,-0.682,0.1019,,2153415
place_1,uncommitted,global placement,0.292,0.000,-0.682,0.0555,,2152838
place_2,af4ee72,global placement,0.299,0.000,-0.685,0.0558,,2180989
