run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
bank-1,ucm_bank,place,63.8,0,15.1,,,219.1,60a3eed,placement estimates; hold with ideal clocks before repair
bank-1,ucm_bank,cts,10.3,0,7.8,,,232.0,60a3eed,176 hold cells; SRAM clocked 44 ps ahead of the registers at SS
bank-1,ucm_bank,groute,14.5,0,1.9,0,,232.5,60a3eed,global route estimates; 15% of tracks used
bank-1,ucm_bank,droute,,,,,0,232.5,60a3eed,router violations only
bank-1,ucm_bank,final,21.5,0,0.4,0,0,232.5,60a3eed,extracted; layout constraints with scan_en timed
bank-1,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,60a3eed,SIGNOFF OPEN; every layout check passes; mutants open at 83.3%; 4468 stock DRC markers not judged
top-2,tevel_ucm,groute,-43.0,-2262.8,-22.5,5714,,,uncommitted,earlier six-lane netlist; density 0.6; route estimates before repair
top-2,tevel_ucm,groute,-48.9,-1318.4,-15.6,3036,,,uncommitted,density 0.4 with a site of padding
top-2,tevel_ucm,groute,-65.6,-1615.8,-41.2,2587,,,uncommitted,and no M6 straps in the channel
top-2,tevel_ucm,groute,21.3,0,9.9,1975,,,uncommitted,and no spaced rule on the clock tree; repair on the routes
top-3,tevel_ucm,place,-43.4,-382.2,-6.2,,,14774,76d6cc6,synth-2 in the frozen outline; ideal clocks
top-3,tevel_ucm,cts,17.8,0,14.9,,,14765,76d6cc6,3460 hold buffers; axil_clk balanced with five root buffers
top-3,tevel_ucm,groute,8.6,0,9.1,3167,,17159,76d6cc6,overflow over the 25% derated capacity and none over real tracks; 1320 hold buffers
top-3,tevel_ucm,droute,,,,,89,17159,uncommitted,M6 end-of-line at the south row's ports under the channel's M5 straps
top-3,tevel_ucm,droute,,,,,0,17159,76d6cc6,M5 straps stop 1.08 um short of the tile rows
top-3,tevel_ucm,final,26.8,0,7.8,,0,17159,76d6cc6,extracted; layout constraints with scan_en timed
top-signoff-1,tevel_ucm,signoff,41.7,0,7.8,,0,17159,76d6cc6,SIGNOFF FAIL; 24 checks pass with slack 42 of 42 and DRC; fails electrical (26 port buffers) and IR 3.77% VDD against 2%; equiv and rtl on tile scan inputs; mutants on a stale pending row; no record row
top-4,tevel_ucm,place,-43.3,-372.5,18.3,,,14877,bfcfe82,buffers on 339 inputs and 120 outputs; ideal clocks
top-4,tevel_ucm,cts,18.2,0,14.0,,,15032,bfcfe82,3543 hold buffers
top-4,tevel_ucm,groute,15.5,0,9.6,2685,,17118,bfcfe82,overflow over the 25% derated capacity and none over real tracks; 1504 hold buffers
top-4,tevel_ucm,droute,,,,,0,17118,bfcfe82,router violations only
top-4,tevel_ucm,final,30.3,0,9.7,,0,17118,bfcfe82,extracted; layout constraints with scan_en timed
top-4,tevel_ucm,signoff,37,0,8,,0,17118,bfcfe82,--only slack and electrical: both pass; no whole run on this layout
top-5,tevel_ucm,place,-16.5,-38.2,17.3,,,14797,d57e268,M8 pairs every 12.33 um across the tiles' middles; M9 every 10.8 um
top-5,tevel_ucm,cts,24.0,0,14.8,,,14913,d57e268,3623 hold buffers
top-5,tevel_ucm,groute,36.7,0,8.6,3178,,17132,d57e268,overflow over the 25% derated capacity and none over real tracks; 1408 hold buffers
top-5,tevel_ucm,droute,,,,,0,17132,d57e268,router violations only
top-5,tevel_ucm,final,44.5,0,9.1,,0,17132,d57e268,extracted; drop 1.51% VDD and 1.71% VSS by a private copy of sign-off's drop step (deleted; sign-off's own ir check gave 1.71%)
top-5,tevel_ucm,signoff,50.9,0,9.1,,0,17132,d57e268,layout and timing checks and power pass; drop 1.71%; port skew 19.7 ps; DRC and LVS not run on this layout
release-1,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,1326b5f,SIGNOFF PASS 27 checks; make signoff from a clean checkout; drop 0.37%
release-1,tevel_ucm,signoff,50.9,0,9.1,,0,16957,1326b5f,SIGNOFF PASS 29 checks; layout identical to top-5; drop 1.71%; mutants 27/30 and 17/20; own checks pass
release-2,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,a09c599,SIGNOFF PASS 27 checks; second clean make signoff; figures as release-1
release-2,tevel_ucm,signoff,50.9,0,9.1,,0,16957,a09c599,SIGNOFF PASS 29 checks; layout identical to release-1; block hand-off views built; own checks pass
release-2,ucm_bank,signoff --release,45.1,0,9.4,0,0,232.5,1ca77ec,SIGNOFF PASS 28 checks under the release bars; mutants 26/30 and 18/20 by the top's testbench alone
release-2,tevel_ucm,signoff --release,50.9,0,9.1,,0,16957,2e6a36f,SIGNOFF PASS 30 checks under the release bars; coverage 98.6% and 97.9%; mutants 27/30 and 18/20
size-2,tevel_ucm,groute,37.6,0,13.3,2269,,14707,77d2a65,work-tree change on this commit (see record); router's crosstalk buffering off; 95238 cells against 120754
size-3,tevel_ucm,groute,22.5,0,8.9,3153,,14539,77d2a65,work-tree change on this commit (see record); no repeaters kept from timed global placement; hold kept to 5 ps at the clock tree; 92351 cells
trunks-1,tevel_ucm,groute,13.7,0,6.7,3905,,14682,77d2a65,work-tree change on this commit (see record); long channel nets held to M6 and M7; crossbar slack fell 66 and 90 ps; not kept
size-4,tevel_ucm,groute,39.3,0,8.5,2669,,14489,b771685,scan chains reordered by clock leaf; 91292 cells; hold buffers on scan hops 668 against 3054
size-4,tevel_ucm,final,57.8,0,8.7,,0,14489,b771685,118732 cells as placed with the tiles; flat timing +57.8 and +8.7 ps
release-1.0,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,e99787e,SIGNOFF PASS 27 checks; make signoff from a clean checkout; layout equal to release-2's
release-1.0,tevel_ucm,signoff,65.5,0,8.1,,0,14314,e99787e,SIGNOFF PASS 29 checks with the outline goal; layout of size-4; 144.2 mW; drop 1.71%; mutants 27/30 and 18/20; own checks pass
eco1-1,tevel_ucm,eco,-103.3,-1423.3,8.7,,0,,-,work tree only; DEFAULT selected behind the output mux; 225 cells added and 129 swept; not kept
eco1-2,tevel_ucm,eco,57.8,0,8.7,,0,,011aae0,default chosen in each arm of the output select; 370 cells added and 210 swept; equivalence fails on s_axil_rresp[1]
eco1-3,tevel_ucm,eco,40.8,0,8.7,,0,,3bde246,routed nets proved equal before reuse; 521 cells added and 211 removed by sign-off's count; 1939 nets rerouted; equivalent
eco1-4,tevel_ucm,signoff,48.3,0,6.7,,0,14354,c751f89,clean make signoff; SIGNOFF FAIL on parasitics power ir: 16 new registers named with bare brackets in the DEF; fixed in 104186a
release-1.1,ucm_bank,signoff,45.1,0,9.4,0,0,232.5,104186a,SIGNOFF PASS 27 checks; make signoff from a clean checkout; layout equal to release-1.0's
release-1.1,tevel_ucm_eco1,signoff,48.3,0,8.1,,0,14354,104186a,SIGNOFF PASS 30 checks with the ECO goals; ECO of DEFAULT on release 1.0 (44e5f7ae9e8e rebuilt); 144.2 mW; drop 1.71%; mutants 27/30 and 18/20; own checks pass
xtalk-1,ucm_bank,xtalk,-47.7,-767.8,-8.2,,,,68d45eb,release 1.1's tile with coupling (router without 41.7 and 10.9); target missed at 36 setup and 59 hold ends
xtalk-1,tevel_ucm,xtalk,-403.7,-232459.9,-2.6,,,,68d45eb,release 1.1's top with coupling (router without 40.8 and 8.7); target missed at 2838 setup and 14 hold ends
xtalk-2,tevel_ucm,xtalk,-403.7,,,,,,68d45eb,release 1.1's top through the tile's release 1.2 views; target missed at 2833 setup and 14 hold ends; source of the top's list
eco2-1,ucm_bank,eco,-18.8,,0.3,,0,,68d45eb,working tree; 69 buffers after the victims' drivers; scan_out still misses; figures are the target's judged slack
eco2-2,ucm_bank,eco,,,,,0,,66d5f3f,working tree; 14 trials on scan_out's net and neighbours; misses of 0.2 to 67 ps remained in each
eco2-3,ucm_bank,eco,0.4,0,4.3,,0,244.1,66d5f3f,146 cells added (70 buffers and 76 hold cells); 607 nets rerouted; no clock net changed; target met; sign-off setup 25.2 hold 10.8
eco2-4,tevel_ucm,eco,-403.8,,-3.8,,0,,a4cccc5,13 hold cells; 124 nets rerouted; no clock net changed; 2809 setup and 5 hold ends miss the target; sign-off setup 12.8 hold 8.1
eco2-5,tevel_ucm,eco,,,-6.6,,0,,a4cccc5,scratch; spacing rule and hold cells on the 32 nets; 4 hold ends missed against eco2-4's sign-off; not kept
eco2-6,tevel_ucm,eco,-0.5,,,,,,a4cccc5,scratch; a buffer after each treated net's driver; router setup without coupling -0.5; not kept
xtalk-3,ucm_bank,xtalk,0.9,0,9.5,,,,0c50bb7,release 1.2's tile with coupling (router without 25.7 and 11.2); target met, worst judged 0.43 and 4.27
xtalk-3,tevel_ucm,xtalk,-403.8,-231789.0,1.8,,,,0c50bb7,release 1.2's top with coupling (router without 8.1 and 8.7); 2809 setup and 5 hold ends miss, open in signoff/pending
release-1.2,ucm_bank_eco2,signoff,25.2,0,10.8,0,0,244.1,7c29bb0,SIGNOFF PASS 29 checks with the ECO goals; crosstalk target met (worst judged 0.43 and 4.27); make signoff from a clean checkout
release-1.2,tevel_ucm_eco2,signoff,12.8,0,8.1,,0,14355,7c29bb0,SIGNOFF PASS 30 checks with the ECO goals; releases 1.0 and 1.1 rebuilt exactly; 144.4 mW; drop 2.093%; crosstalk open at 2809 setup and 5 hold ends (pending); own checks pass
layout2-1,tevel_ucm,groute,,,,77608,,,f45c90d,crossbar region in the middle of the domain field; global route stopped on congestion; with a 50 um repeater limit placement ended at -915.3 ps and the tree stage lost a scan hop
layout2-2,tevel_ucm,groute,-142.7,,,2735,,,f45c90d,repair with coupling at global route; setup with coupling -142.7 ps (1127 ends) against release 1.0's -411.9 (3700); without -11.9
layout2-2,tevel_ucm,final,-126.4,,5.8,,0,,f45c90d,routed without repair after routing; with coupling 765 ends below 0; without coupling +7.9 ps
layout2-3,tevel_ucm,final,-10.7,,,,0,,f45c90d,routed repair with coupling keeping any gain; 39 ends below 0 with coupling; without +55.0 ps
layout2-4,tevel_ucm,final,-170.0,,,18916,0,,f45c90d,crossbar region at the channel's west end; 988 ends below 0 with coupling; without +17.5 ps
layout2-5,tevel_ucm,final,-16.1,,,2816,0,,f45c90d,repeater limit 130 um; 4 ends below 0 with coupling (tile scan_out to the ports); without +64.8 ps
layout2-6,tevel_ucm,final,1.1,,4.8,,0,,f45c90d,passes with coupling at SS alone; 0 ends below 0 with coupling; without +65.7 ps
layout2-7,tevel_ucm,final,8.5,0,5.9,2849,0,,65ec742,release 2.0's top; with coupling at SS and FF; without +60.7 setup and +10.4 hold; router's final report +50.4 and +10.4; DEF 976363345fc5
tile2-1,ucm_bank,eco,24.4,0,11.1,,0,244.1,f45c90d,one hold cell on the scan input's net for the flat run's 10.2 ps; sign-off 29 checks passed but the record
xtalk-4,tevel_ucm,xtalk-flat,3.65,,-0.26,,,,73cc003,flat analysis of release 1.2; one tile hold end misses (u_bank_p2 scan input) by 0.26 ps; cross-level coupling 1422 fF (0.6%)
xtalk-5,tevel_ucm,xtalk,8.53,0,5.91,,,,65ec742,release 2.0's top with coupling (router without 60.66 and 10.39; sign-off 56.82 and 10.25); target met at both levels (tile 0.29 and 4.27)
xtalk-6,tevel_ucm,xtalk-flat,5.96,,2.39,,,,65ec742,flat analysis of release 2.0; target met at both levels and across them; cross-level coupling 1361 fF (0.6%)
release-2.0,ucm_bank_2,signoff,25.2,0,10.7,0,0,244.1,d279716,SIGNOFF PASS 29 checks with the ECO goals; crosstalk target met (worst judged 0.29 and 4.27; flat tile ends 5.96 and 2.39); make signoff from a clean checkout
release-2.0,tevel_ucm_2,signoff,56.8,0,10.3,,0,14939,d279716,SIGNOFF PASS 30 checks with the frozen pins and setup goal; releases 1.0 to 1.2 rebuilt exactly; 145.6 mW; drop 2.093%; crosstalk met (8.53 and 5.91); flat timing 50.90 and 10.39; make signoff-1.2 passed beside it
eco3-1,tevel_ucm_22,eco,,,,,,,f8137b0,timing stage at a 15 ps hold margin stopped (457 ends for 17 between the clocks); margin back to 10 ps (17 ends; 37 cells); edit stage stopped: one new gate with no placed neighbour on nets under 64 pins
eco3-2,tevel_ucm_22,eco,56.1,0,9.9,,0,14939,f8137b0,first ECO layout; sign-off 30 checks passed but the record; crosstalk missed at the top (setup -188.58 ps at 230 register file ends; hold -2.53 ps at 8 row copies); flat 51.72 and 9.95
eco3-3,tevel_ucm_22,eco,56.1,0,10.3,,,,7f9a4b2,repair with coupling on the global routes (setup -175.73 ps; 260 ends) then also on the routed new nets (setup -37.03 ps; 23 ends; 20 from cmd_path's two hold buffers); hold met with coupling
eco3-4,tevel_ucm_22,eco,56.1,0,10.3,,0,,8280000,hold left to the routed wires; held nets of failing paths opened; 449 cells added; 276 removed; 1289 nets rerouted; crosstalk missed at 4 engine ends (-9.56 ps; flat -4.93 ps); flat 51.36 and 10.11
release-2.2,ucm_bank_2,signoff,25.2,0,10.7,0,0,244.1,e9b22bc,SIGNOFF PASS 29 checks on release 2.0's tile; crosstalk target met (0.29 and 4.27; flat tile ends 5.96 and 2.39); make signoff from a clean checkout beside the lock
release-2.2,tevel_ucm_22,signoff,56.4,0,9.9,,0,14939,e9b22bc,SIGNOFF PASS 30 checks with the ECO goals (449 added; 276 removed; 1289 nets rerouted); releases 1.0 to 2.0 rebuilt exactly; 145.5 mW; drop 2.093%; flat 51.36 and 10.11; between the clocks 181.78/24.29 and 139.79/19.15; crosstalk open at 4 engine ends (-9.56; flat -4.93)
