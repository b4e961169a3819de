run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-1,9527752,synth,7,0,,,,30174.2,68424,SB_ENTRIES 128 with slack by the synthesis estimate
synth-1-160,9527752,synth,3,0,,,,31217.7,76176,SB_ENTRIES 160 set by the synthesis option with slack by the synthesis estimate
place-1,working tree after 9527752,place,-994,-241000,,0,,,68388,first placement; raw reset through the synchronizer bypass
place-2,working tree after ddf3118,place,-643,-12980,,0,,,65363,registered engine reset; PASID cache way select; RVT cells
place-3,working tree after ddf3118,place,-794,-26935,,0,,,65588,LVT and SLVT only; PASID cache alone fails
place-4,4cce6e0,place,-50,-143,,0,,,62644,cache tags compared at the macros; scoreboard completion inputs fail
place-5,90b76f8,place,-72,-507,,0,,,63254,full adders barred; global route -176 ps
place-6,05a3944,place,36,0,,0,,35556,73466,registers beside far loads; global route +11.0 ps; 1702 slew misses
synth-2,05a3944,synth,11,0,,,,31679.6,73466,SB_ENTRIES 160 final; slack by the synthesis estimate
scan-1,f14a5dc,scan,-358,-6200,,,,,,16 chains flushed; slew repair after the swap costs the setup
route-1,c5c7a1b,route,-97,-1288,-12.1,0,39,,,first tree and detailed route; reset port constraint and clock gates early
route-2,5ae2bf5,grt,-95,-942,-22.2,0,,,,reset pins by maximum delay alone; tree meets; clock-gate enables miss on the global route
pins-1,a25d96f,route,-147,-4224,-31.8,0,0,,,M7 pins off the tracks beside the stripes and macros apart by the wide spacing; router violations 39 to 0
route-3,749117c,eco,13.2,0,10.1,0,0,17259.0,117108,first routed block with scan; extracted slow corner after the repair stage; first whole sign-off run FAIL (structure slack electrical ir; constraint audit timed out)
route-4,9b6df9c,eco,19.9,0,8.0,0,0,18098.2,127218,fast-corner hold (8.0 ps there; 15.2 ps slow) SLVT clock tree dense M8/M9; skew 70.3 ps insertion 331/414 ps
route-5,b9f5605,eco,12.5,0,12.0,0,0,19009.1,139273,make signoff on a fresh clone; channel repeaters; clock slew sizing and balance; clock-net layer and spacing rules; SIGNOFF OPEN (slew); skew 36.1 ps
r17,ef24966,eco,14.7,0,12.0,0,0,19011.6,139306,trial after route-5: test nets repaired alone on the global route; slew misses with test pins free 66 to 5
r18,974b0be,eco,21.0,0,12.0,0,0,18370.0,130986,scan_en timed in shift mode and the test-net repair on the global route dropped; clock nets off M6/M7 mended; sign-off slack passed and electrical 1 pin at 80.7 ps; skew 43.0 ps insertion 325/424 ps
r18b,0cfa717,eco,21.0,0,12.0,0,0,18370.0,130986,r18 repaired again on OpenROAD's extraction (one driver resized); sign-off electrical passed every item
r19,43bb919,eco,11.4,0,10.5,0,0,19363.9,141158,RTL with the reserved-bit check (75308 cells from synthesis; 62.37% at the start); repair_design on OpenROAD's extraction left 12 pins over (buffers without wire estimates)
r19b,43bb919,eco,11.4,0,8.0,0,0,19364.1,141156,r19 with sizing alone on OpenROAD's extraction: 5 clock pins over 50 ps behind BUFx24 drivers of 120 to 200 um nets
r19c,43bb919,eco,,,,0,,,,tree nets bounded to 80 um: 798 slew misses on the global route and 1016 on the routed block; stopped in the repair
r19d,43bb919,route,,,,,,,,repeater halfway on clock nets at the largest driver: latest clk register at 384 ps on the global route against 380; stopped
r19e,43bb919,eco,11.3,0,12.0,0,0,,,double width on trunk nets over 100 um: 6 clock pins and 1 data pin over on OpenROAD's extraction; stopped before the final stage
route-7,d58c7e1,eco,11.4,0,8.0,0,0,19364.1,141156,make signoff on a fresh clone (its layout was lost before the hand-off was recorded); SIGNOFF PASS (setup +15.5 ps hold +6.0 ps by the command); clock skew 48.0 ps insertion 360/357 ps; 5 clock buffer inputs over 50 ps by the layout's own count (listed)
route-8,8358d2a,eco,11.4,0,8.0,0,0,19364.1,141156,make signoff on a fresh clone; same layout and figures as route-7; SIGNOFF FAIL on gatesim alone (joint_reset: the bench entered test mode with noise on the register port)
route-9,192ea7f,eco,11.4,0,8.0,0,0,19364.1,141156,release 1.0: make signoff on a fresh clone then make handoff; SIGNOFF PASS (setup +15.5 ps hold +6.0 ps by the command); every hand-off view read back
handoff-1,380337e,handoff,,,,,,,,route-9's final views through the hand-off alone: every view as release 1.0's; scan order file and scan DEF added with a check that traces the netlist's chains (seen to fail on swapped copies); register-port table and wiring pictures from route-9
hm-a,3c815e9,grt,-3.1,-3.1,10.3,0,,,,trial of the route stage to the global route repair from route-9's 8_cts.odb as the flow stands (margin 12): 22311 hold buffers added (1849.9 um2) and route-9's figures
hm-sep,3c815e9,grt,14.0,0,12.0,0,,,,trial as hm-a with hold repaired alone before the joint repair and BUFx only: 24528 hold buffers (2070.9 um2); 147 slew misses
hm-hb,3c815e9,grt,7.7,0,11.9,0,,,,trial as hm-sep with HB1xp67 to HB4xp67 (LVT) for the hold repair: 18904 hold buffers (1342.9 um2); 223 slew misses with HB1xp67 on long nets
hm-hb-joint,3c815e9,grt,-8.7,-17.2,12.0,0,,,,trial as hm-a with HB1xp67 to HB4xp67 unbarred around the joint repair: 16221 hold buffers (1107.7 um2); delay cells also in place of repair and port buffers
hm-hb234,3c815e9,grt,-13.3,-19.0,12.0,0,,,,trial as hm-hb with HB2xp67 to HB4xp67: 18174 hold buffers (1421.6 um2); 20 slew misses
hm-hb234-rvt,3c815e9,grt,-17.8,-26.0,11.9,0,,,,trial as hm-hb234 with the RVT delay cells: 15783 hold buffers (1213.4 um2)
hm-a6,3c815e9,grt,-3.9,-3.9,4.3,0,,,,trial as hm-a at a hold margin of 6 ps: 15185 hold buffers (1254.8 um2)
hm-hb234-6,3c815e9,grt,-3.7,-7.3,6.9,0,,,,trial as hm-hb234 at a hold margin of 6 ps: 13988 hold buffers (1079.1 um2)
hm-both,3c815e9 with the lines of hold-margins,eco,11.9,0,6.3,0,0,18258.9,128285,tree stage to filler from route-9's 6_place.odb with hold margins 0/6/9 and HB2xp67 to HB4xp67 for hold: 19688 hold cells (1575.4 um2) against route-9's 32714; FF hold +2.21 ps on OpenROAD's extraction of the final DEF; the sign-off command not run
r20b,3c815e9 with the trial flow of area-1,eco,19.3,0,12.0,0,0,18081.2,124584,scan order by clock leaf; tree buffers moved at 80 um (SRAM clock buffers too); hold trim at 12 ps; 15958 hold buffers; 1 clock pin over 50 ps (prefetch SRAM clock 57.3 ps); clk 354.6/41.6 ps
r20c,3c815e9 with the trial flow of area-1,eco,12.9,0,5.2,0,0,17322.6,116388,as r20b with SRAM clock buffers kept in place; margins 5/6/8 ps and HB cells in every repair; 8650 hold buffers; 1 clock pin over 50 ps by the own count (3 on OpenROAD's extraction up to 53.5 ps); clk 357.9/53.1 ps
r20f,3c815e9 with the trial flow of area-1,eco,11.9,0,10.0,0,0,17431.4,119142,margins 4/6/10 ps; HB cells in hold repair with other cells given back; SRAM clock buffers back at their pins; 9833 hold buffers; 1 register clock pin at 54.4 ps; clk 372.4/48.4 ps
r20g,dfd1ff3,eco,11.5,0,10.0,0,0,17285.8,117156,as r20f with splits measured on the legal placement; 8542 hold buffers; no clock pin over 50 ps; clk 347.0/45.9 ps SS and 217.7/31.0 ps FF
route-10,764e1d9,eco,11.5,0,10.0,0,0,17285.8,117156,make signoff on a fresh clone; layout equal to trial r20g; SIGNOFF ERROR at once (two lists of open items: tb/pending and signoff/pending); every own check passed
route-11,31d9b03,eco,11.5,0,10.0,0,0,17285.8,117156,release 1.1: make signoff on a fresh clone then make handoff; SIGNOFF PASS 28 passed (setup +26.6 ps hold +4.6 ps by the command; power 170.2 mW); 8542 hold buffers; no clock pin over 50 ps; hand-off SS Liberty view 1 figure 10.5 ps pessimistic (check failed; make did not stop until 61c892f)
j0,3b5196f with the wire estimates timing gate inputs on one net one by one,eco,-5.1,-7.3,10.0,0,0,17532.2,118761,trial j0 (record joint-inputs): every layout stage times inputs of one gate on one net one by one as the sign-off timer does; routed setup missed; 9473 hold buffers; not taken
route-12,3b5196f,eco,11.5,0,10.0,0,0,17285.8,117156,release 1.1: make signoff on a fresh clone then make handoff; layout and sign-off figures equal to route-11 byte for byte; SIGNOFF PASS 28 passed; every own check passed; every hand-off view read back (Liberty views within 0.76 ps optimistic and 1.04 ps pessimistic); CI 12 of 12 on a fresh clone in 1570 s
sp1,ed857fe,gds,8.9,0,10.0,0,0,17428.2,118804,spare cells: 92 groups 169.0 um2; one cell 25.6 um from a group (limit 25); sign-off not run
dv2,6e6a7c5 with the earlier spare mix,gds,,,,0,0,,,spare flop DFFHQNx1 and one inverter a group; 989 clock balance buffers from 888 leaves ahead by over 36 ps (record balance-1); files overwritten by dv3
dv3,6e6a7c5 before commit,gds,11.1,0,10.0,0,0,17423.6,117276,release 1.2 candidate; 88 spare groups 1584 cells 171.9 um2; 9165 hold buffers; 133 clock balance buffers; base of the metal-only trial eco-1
r12p,3b5196f with the balance report lines,route,,,,0,,,,route-12's layout through the global route; 48 clock balance buffers from 44 leaves ahead by over 36 ps (record balance-1)
route-13,6e6a7c5,eco,11.1,0,10.0,0,0,17423.6,117276,release 1.2: make signoff on a fresh clone then make handoff; SIGNOFF PASS 28 passed (setup +14.7 ps hold +6.6 ps by the command; power 170.6 mW); final DEF equal to dv3's; every own check passed
eco-1,6e6a7c5 with the ECO trial of eco/,eco,-62.0,-112.0,6.6,0,0,,,metal-only trial of the count clear on the release 1.2 candidate: 76 gates 10 buffers and 2 flops on spares of 11 groups; frozen base_layers pins outline lvs equiv drc pass; setup -62.0 ps at st_unmatched[1] (3 endpoints) and 128 pins over the slew limit at SS; cells fill and taps unchanged from the base
dv4,6e6a7c5 with a heavier spare mix,gds,7.3,0,10.0,0,0,,,groups of 21 cells (NAND2x2 and NOR2x2 four each; two INVx2 and BUFx4f) 1848 spares 239.9 um2; 8 slew misses on the routed block (7 clock buffer inputs up to 61.2 ps); the count clear on it -69.4 ps and 110 slew misses; not taken (record eco-1)
eco-1b,0061fdf,eco,-65.5,-117.0,6.6,0,0,,,second sign-off of the count clear after the review: trunk spacing kept (0 changed wires within a rule's spacing against 41); frozen structure lvs equiv routing drc and constraint checks pass; setup -65.5 ps at st_unmatched[1] and 129 pins over the slew limit at SS
r14a,0db9875,grt,7.3,0,5.3,1,,,,IQ_STOPPED fix from synthesis at four threads; the first global route left 1 track of overflow on one M4 edge by the scoreboard (195.5 66.1 um) and the stage stopped before detailed routing; the repaired route after it had none; 650 balance buffers; tree stage ended at -210.7 ps (pasid cache data to pair_data) and the global-route repair took it to +7.3 ps
r14b,fd71c29,eco,12.1,0,10.1,0,0,,,as r14a with the gate on the repaired route's overflow: routed block with 4 clock pins over 50 ps by the sign-off extraction (clkbuf_2_0__f_clk/A 59.6 ps) behind two BUFx24 nets with loads on both sides (record release-1.3)
r14c,65c8f74 without the second repair,eco,6.8,0,-0.5,0,0,,,as r14b with 3 clock nets split on the routed block: no pin over a limit but fast hold -0.5 ps behind the moved arrivals
r14d,65c8f74,eco,10.8,0,10.1,0,0,17600.9,120013,as r14c with the routed-block repair run again after the splits: no slew or capacitance miss; final DEF and GDS equal to route-14's
route-14,65c8f74,eco,10.8,0,10.1,0,0,17600.9,120013,release 1.3: make signoff on a fresh clone then make handoff; SIGNOFF PASS 27 passed with lock not applicable in the clone (setup +36.6 ps hold +7.4 ps by the command; power 172.0 mW); final DEF and GDS equal to r14d; every own check passed
