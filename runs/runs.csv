run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
bank-1,ucm_bank,place,63.8,0,15.1,,,219.1,60a3eed,placement estimates; hold with ideal clocks before repair
bank-1,ucm_bank,cts,10.3,0,7.8,,,232.0,60a3eed,176 hold cells; SRAM clocked 44 ps ahead of the registers at SS
bank-1,ucm_bank,groute,14.5,0,1.9,0,,232.5,60a3eed,global route estimates; 15% of tracks used
bank-1,ucm_bank,droute,,,,,0,232.5,60a3eed,router violations only
bank-1,ucm_bank,final,21.5,0,0.4,0,0,232.5,60a3eed,extracted; layout constraints with scan_en timed
bank-1,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,60a3eed,SIGNOFF OPEN; every layout check passes; mutants open at 83.3%; 4468 stock DRC markers not judged
