run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cells,notes
flow-1,412dbfb-dirty,synthesis,,,,,,28329.5,54161,MISS_DEPTH 16; 49273 cells without buffers; SLVT 13.9%; 55.9% utilization at floorplan
flow-1,412dbfb-dirty,global placement (stopped),,,,,,28329.5,,timing-driven repair stalled on the 9360-load scan_en net; stopped after 15 min
flow-2,83ee141-dirty,global placement,-55.7,-190.0,,0.0998,,29071.4,62219,MISS_DEPTH 16; 17.7 min
flow-2,83ee141-dirty,detailed placement,-77.0,-629.2,16.1,,,29071.4,62791,repair_design only; 10148 slew misses (scan_en tree not repaired)
flow-2,83ee141-dirty,detailed placement,-11.2,-11.2,16.1,,,29071.4,62790,variant: repair_timing before legalizing
flow-2,83ee141-dirty,detailed placement,2.0,0.0,16.1,,,29071.4,63592,variant: scan_en tree repaired and setup repair after legalizing; 50 slew misses
flow-2,83ee141-dirty,detailed placement,3.2,0.0,16.1,,,29071.4,64071,variant: as above with repair_design -slew_margin 15; 39 slew misses; dropped
flow-2,83ee141-dirty,detailed placement,2.0,0.0,16.1,,,29071.4,63607,variant: final repair_design after the last setup repair; 20 slew misses on m_axis_tdata
flow-3,e4c6540-dirty,synthesis,,,,,,27597.0,51852,MISS_DEPTH 8; 47230 cells without buffers; SLVT 16.1%; 56.4% utilization at floorplan
flow-3,e4c6540-dirty,global placement,-11.4,-20.7,,0.100,,27597.0,58702,18 min; check-floorplan and signoff --early pass
flow-3,e4c6540-dirty,detailed placement,-31.3,-31.3,17.2,,,27597.0,60212,repair_design after the last setup repair; 11 slew misses
flow-3,e4c6540-dirty,detailed placement,0.7,0.0,17.2,,,27597.0,60216,setup repair last; 19 slew misses up to 94.3 ps; 60.6% utilization; SLVT 8.7%
flow-3,e4c6540-dirty,detailed placement,0.7,0.0,17.2,,,27597.0,60216,same flow from an empty build folder: identical netlist and results; 25.5 min
backend-1,e4c6540-dirty,scan stitching,,,,,,27597.0,60216,8 chains from 9179 scan flops; 5 s
backend-1,e4c6540-dirty,clock tree,-196.5,-546.9,-49.1,,,27597.0,,SS with placement estimates; setup misses are the cfg_rst_n bound only; 233 SS and 365 FF hold endpoints left at the 5% hold buffer cap; 11.3 min
backend-1,a941e4d-dirty,global route,-202.5,-749.0,9.7,0,,27597.0,66613,"clock tree and global route after repair; worst group is the cfg_rst_n bound (input delay counted from the mean cfg_clk arrival); hold +31.7 ps at SS and +9.7 ps at FF; setup at FF -18.5 ps; 230 slew misses; scripts committed in a75344e"
backend-1,a941e4d-dirty,detailed route,,,,,2,27597.0,,2 M4 spacing markers at the tag macros' lowest pin; 454778 um of wire; 2.0 h at 8 threads; 22.3 GB peak
backend-1,a941e4d-dirty,final,-185.5,-513.4,0.0,,,27597.0,66613,extracted SPEF per corner; 3 setup endpoints at SS (cfg_rst_n bound) and 1 at FF (-9.9 ps); 5340 hold buffers; 228 slew misses; ECO kept the routed database
backend-1,a941e4d-dirty,sign-off,-185.0,-186.6,-5.9,,2,27597.0,66613,"SIGNOFF FAIL: cfg_rst_n bound; reset recovery and removal; clock slew 106.7 ps; 228 slew misses; IR 7.69%; 114 DRC markers at power grid via stacks; crossings and structure lists; layout checks rerun after the ECO fix"
backend-2,77ee87f-dirty,clock tree (trial placement),,,-25.8,,,28329.5,,stock builder; clk skew 108.5 ps at SS; gated branches 28 ps late to 64 ps early; macro clock pin slew 202 ps
backend-2,77ee87f-dirty,clock tree (trial placement),,,-0.9,,,28329.5,,gated branches balanced by buffer stages; clock port and macro buffers; clk skew 67.3 ps; leaf buffer inputs up to 123 ps
backend-2,74efb87,synthesis and placement,3.9,0.0,18.4,,,28329.5,52246,RTL with slot rotation and far-target lines; SLVT 10.8% after synthesis; 54.6% utilization at floorplan
backend-2,c7ad415,clock tree,0.0,0.0,0.0,,,28329.5,66479,1759 scan-hold delay cells and 2850 hold buffers; clk skew 111.2 ps at SS; placement estimates
backend-2,225870d,global route,0.0,0.0,0.0,0,,28329.5,,clock nets split on routed lengths; slew misses 220 -> 4 -> 122 after the last setup repair; 1111 s
backend-2,225870d,detailed route,,,,,0,28329.5,,1961 s at 14 threads; 25 GB
backend-2,225870d,final,0.0,0.0,-1.4,,,28329.5,68114,ECO kept the routed database (5 FF hold misses under 2 ps); its round had stopped with DRT-1231
backend-2,225870d,sign-off,0.0,,-43.2,,0,28329.5,68114,"SIGNOFF FAIL: gatesim (bench start-up); stale pending rows; open: ir VSS 3.12%; slack (FF -1.4 ps; shift reset ports -43.2 ps); clocks 66.1 ps at TT; electrical 262 at SS"
backend-3,44005fd,floorplan,,,,,,27597.0,,core 196.56 x 140.40 um (56.1%); M8/M9 straps every 6.25 um
backend-3,f9929c9,detailed placement,,,,,,27597.0,61424,704 s global placement at 4 threads
backend-3,85f86ad,clock tree,0.0,0.0,0.0,,,27597.0,67116,own clk trunk; clk skew 71.4/38.4 ps SS/FF before repair; 1662 scan-hold cells and 2414 hold buffers; 843 s
backend-3,85f86ad,global route,0.0,0.0,0.0,0,,27597.0,68384,102 slew misses after the last setup repair; clk skew 106.0 ps SS on routed estimates; 1778 s
backend-3,85f86ad,detailed route,-4.5,-5.0,-2.6,,0,27597.0,68384,2995 s at 14 threads; 26 GB; 115 slew misses at SS after extraction
backend-3,d863e31,ECO (stopped),,,,,,27597.0,,first round DRT-1231 on two pins in the second optimization pass; rerun with both cells cleared killed by the kernel at 28.7 GB
backend-3,d863e31,final (routed database without ECO),-4.5,-5.0,-2.6,,,27597.0,68384,clk skew 96.0/61.6 ps SS/FF; the ECO stage's output was a hand copy of 5_2_route.odb
backend-3,ca46a2e,ECO (8 threads),,,,,,27597.0,,rerun with both cells cleared; stopped with DRT-1231 on u_bank0.read_byte[3] SE in the second optimization pass after 55 min; 26 GB
trial-eco,d68015f,ECO (whole block routed again),-222.1,-2393.5,0.0,,0,27597.0,,on the third pass's routed database; route 0 violations in 3548 s at 10 threads and 24.6 GB; HB1xp67 wire buffers from repair_design; 194 slew misses
trial-cts,6f91995,clock tree (trial),,,,,,27597.0,,leaf buffers moved and balance stages 12 um apart; clk skew 74.8/37.8 ps SS/FF before repair; far-tap variant 133.4 ps
backend-4,b2a8508,clock tree,-9.8,-75.7,0.0,,,27597.0,,clean build; clk skew 73.5/39.9 ps SS/FF before repair; 1374 scan-hold cells and 2626 hold buffers; 1071 s
backend-4,b2a8508,global route,0.0,0.0,0.0,0,,27597.0,,49 slew misses after the last setup repair; 1469 s
backend-4,b2a8508,detailed route,0.0,0.0,0.0,,0,27597.0,,2767 s at 14 threads; 26.0 GB; 45 slew misses
backend-4,b2a8508,ECO (whole block routed again),-87.5,-282.4,0.0,,0,27597.0,68491,67 slew buffers and 9 hold buffers; route 2993 s at 14 threads; setup miss into the context table's ren_in through four ECO wire buffers
eco-trial-5,8d8709f,ECO on the fourth pass's route (whole block routed again),-3.0,-7.5,0.0,,0,27597.0,68847,slew margin 20 and repeaters; 416 slew buffers; 3 trunk-buffer slews at 71.7 ps left; route 2809 s at 14 threads; trunk share 94.8%
backend-5,8d8709f,clock tree,-9.8,-75.7,0.0,,,27597.0,,clean build; same figures as the fourth pass; 1355 s beside other runs
backend-5,8d8709f,global route,0.0,0.0,0.0,0,,27597.0,,1540 s
backend-5,ed6d597,detailed route,0.0,0.0,0.0,,0,27597.0,,2537 s at 14 threads; 26.3 GB; 45 slew misses (as the fourth pass)
backend-5,ed6d597,ECO (whole block routed again),0.0,0.0,0.0,,0,27597.0,68848,416 slew buffers; BUFx24 on clknet_0_clk_trunk_0100_out; setup margin 15; route 2311 s; no slew over 70 ps; setup +1.5 ps and hold +4.3 ps at sign-off; sign-off PASS at 3d23322
trunk-trial-5,ed6d597,ECO route with clock-tree wires kept (trial),,,,,0,27597.0,68848,537 clock nets kept; 16332 then 2210 violations; 0 after 57 min at 14 threads; trunk share 94.1% (clk 94.5%; cfg_clk 89.8%; mem_clk 89.9%); timing not read
backend-6,0386a52,clock tree,-9.8,-75.7,0.0,,,27597.0,,clean build from an empty folder; same figures as the fifth pass; 1502 s
backend-6,0386a52,global route,0.0,0.0,0.0,0,,27597.0,,2003 s; setup and hold met at SS and FF after repair (hold -6.0 ps at FF before it)
backend-6,0386a52,detailed route,,,,,0,27597.0,,5208 s at 14 threads; 26.0 GB
backend-6,0386a52,ECO (stopped),,,,,,27597.0,,trim on the full SPEF: 29.7/21.9/29.1 ps a stage; 8 stages; 9 of 4302 clock pins found for the hold uncertainty; stopped in the ECO route once the cause was found
backend-6,09c1d64,ECO (whole block routed again),,,,,0,27597.0,,ECO onward in a copy of the 0386a52 folder; mended SPEF: 27.0/29.0 ps a stage; 7 stages; 34 flip-flops moved; 69 hold buffers; route 5204 s at 14 threads
backend-6,09c1d64,final and sign-off,1.6,0.0,-4.6,,0,27597.0,68907,clk skew 71.6 ps SS / 45.2 FF (54.9 on the ECO's timing); hold -4.6 SS (1 endpoint) / -4.4 FF (5); SIGNOFF FAIL on slack
backend-7,fbe18b8,ECO (stopped),,,,,,27597.0,,trim with every changed net estimated from placement in a copy of the sixth pass's folder up to the first route: 14.3/5.0/14.5 ps a stage; 36 stages; 102 flip-flops moved; skew 83.3 ps on its own timing (54.9 with the mended SPEF); 125 failing endpoints before repair; stopped and reverted at aef4a09
backend-7,56ad509,hold ECO (local route stopped),,,,,974,27597.0,,on the sixth pass's ECO route: 25 endpoints under 5 ps hold; 24 hold buffers; wires of 629 nets cleared; route stopped with DRT-1231 in its third iteration after 3602 s
backend-7,48bd660,hold ECO (whole block routed again),,,,,0,27597.0,,24 hold buffers; route 4620 s at 14 threads; 26.3 GB
backend-7,48bd660,final and sign-off (stopped after the verdict),-0.7,-0.7,4.8,,,27597.0,,clk skew 71.2 ps SS / 45.1 FF; SIGNOFF FAIL on setup -0.73 ps at SS (result_slot1[1] to u_stream_in.held[79]); hold met (+4.8 FF); stopped after power
backend-7,3a1451e,hold ECO with setup (whole block routed again),,,,,0,27597.0,,3 setup endpoints under 5 ps (4 cells resized); 24 hold buffers; route 5179 s at 14 threads; 26.6 GB
backend-7,3a1451e,final and sign-off,6.8,0.0,4.4,,0,27597.0,68931,SIGNOFF PASS (28); clk skew 69.7 ps SS / 44.3 FF; macro leads 27.2-67.5 SS; trunk share 94.8% (own check fails); hold +4.4 FF +9.9 TT +18.5 SS
backend-8,06b967d,hold ECO with clock trim (route stopped),,,,,,27597.0,,on the seventh pass's ECO route: trim 1 stage out and 1 in; skew on the trim's model 71.6 -> 54.6 ps; route stopped after 30 min for dd4502a
backend-8,dd4502a,hold ECO with clock trim and macro feed (whole block routed again),,,,,0,27597.0,,trim as at 06b967d; bank 1 way 0 fed one level up (lead 35.0 -> 64.2 ps on the model); 3 setup endpoints under 5 ps; 29 hold buffers; stage 679 s 4.0 GB; route 4692 s at 14 threads; 26.2 GB
backend-8,dd4502a,final and sign-off,8.8,0.0,0.4,,0,27597.0,68936,SIGNOFF PASS (28); clk skew 54.2 ps SS / 35.5 FF; macro leads 31.1-72.3 SS; trunk share 94.7% (own check fails); hold +0.4 FF +6.2 TT +16.4 SS
backend-9,7b47c88,clock stage trial CLOCK_BALANCE_STEP 16 (not in the flow),,,,,,27597.0,,clk skew at CTS 83.1 ps SS (73.5 at step 12); 2774 hold cells (2626); trunk share estimated clk 95.5% cfg_clk 93.8% mem_clk unchanged; global route stopped
backend-9,42ae8e6,hold ECO with macro half stages and 11 ps hold margin (whole block routed again),,,,,0,27597.0,,4 macro half stages (leads 50.5-58.2 ps on the model); 414 endpoints under 11 ps; 420 hold buffers; stage 1307 s 4.9 GB; route 5050 s at 14 threads; 26.4 GB
backend-9,42ae8e6,final and sign-off,7.6,0.0,3.5,,0,27597.0,69331,SIGNOFF PASS (28); clk skew 59.5 ps SS / 36.6 FF; macro leads 42.0-63.8 SS 21.2-39.8 FF; trunk share 94.6% (own check fails); hold +3.5 FF +14.8 TT +24.8 SS
backend-10,09dd581,clock stage (balance chains from the sink; BUFx16f tree buffers; cfg_clk port step 24),,,,,,27597.0,,clk skew 74.9 ps SS / 41.6 FF (73.5 / 39.9 before); macro leads 38.3-63.6 SS; setup met (-9.8 before); 2484 hold cells (2626); cfg_clk 7 stages
backend-10,09dd581,global route,0.0,0.0,0.0,0,,27597.0,68358,807 s; setup and hold met at SS and FF on global-route estimates; clk skew 99.5 SS / 70.8 FF on them (99.2 / 50.5 before)
backend-10,09dd581,detailed route,,,,,0,27597.0,,1989 s at 14 threads 26.4 GB; trunk share clk 94.4% cfg_clk 96.5% mem_clk 92.9% all 94.4%
backend-10,043dfe3,hold ECO (14 ps margin; stopped),,,,,,27597.0,,FLW-0143: 1919 endpoints under 14 ps against the ECO limit of 600; scan hops at the earlier repairs' 10 ps margin
backend-10,043dfe3,hold ECO (11 ps margin) and its route,,,,,0,27597.0,,730 endpoints under 11 ps; 738 hold buffers; trim model skew 54.3 ps; all macro leads 50.7-61.7 ps on the model; route 2009 s at 14 threads 26.7 GB
backend-10,043dfe3,final and sign-off,-6.6,-13.5,-1.4,,0,27597.0,70306,SIGNOFF FAIL (slack clocks electrical); clk skew 67.9 SS / 46.4 FF; macro leads 27.6-65.0 SS; trunk clk 94.1% cfg_clk 96.4% mem_clk 92.3% all 94.0%; flow reverted to the ninth pass's at 0e1c598
backend-11,b335baf,synthesis to global route (flow of 42ae8e6; empty build folder),0.0,0.0,0.0,0,,27597.0,,synthesis 91 s; global placement 502 s; clock stage 770 s (clk skew 73.5 ps SS / 39.9 FF; 2626 hold cells; setup -9.8 ps); global route 963 s
backend-11,0e1c598,detailed route,,,,,0,27597.0,,1802 s at 14 threads 26.1 GB; trunk share clk 95.0% (just under) cfg_clk 93.3% mem_clk 94.2% all 94.9%
backend-11,0e1c598,final and sign-off,7.6,0.0,3.5,,0,27597.0,69331,SIGNOFF PASS (28); every figure equal to the ninth pass; trunk share 94.6% (own check fails); hold ECO 675 s; its route 1979 s at 14 threads 26.6 GB
backend-12,e2680d2+994bb58 diff,clock stage trials a to e (scan stitch of the eleventh pass),,,,,,27597.0,,cfg_clk port chain 24 um in all; clk trunk pins 971/951/905/905/905 and estimated share 95.0/95.1/96.0/96.0/96.0%; mem_clk estimated 94.9/94.9/94.9/94.2/94.8%; clk skew 73.5-75.1 ps SS; 722-767 s each at 4 threads
backend-12,994bb58,clock stage and global route (trial c),0.0,0.0,0.0,0,,27597.0,,clk skew 74.9 SS / 43.9 FF at the clock stage and 125.7 / 77.4 at global route; 2627 hold cells; setup met after the clock stage; global route 1062 s
backend-12,994bb58,detailed route,,,,,0,27597.0,,1964 s at 14 threads 25.9 GB; trunk share clk 95.0% (913 pins 6286.5 um 0.34 um a pin) cfg_clk 95.3% mem_clk 94.8% all 95.0%; 347 failing endpoints before the ECO
backend-12,541ddef,hold ECO (11 ps margin) and its route,,,,,0,27597.0,,655 endpoints (stopped once on the ECO stage's limit of 600); 601 hold buffers; trim model skew 74.9 ps; the mend removed three emptied trim stages; first route attempt stopped by the kernel (out of memory beside another detailed route); route 2315 s at 14 threads 26.0 GB
backend-12,541ddef,final and sign-off,1.9,0.0,6.3,,0,27597.0,69860,SIGNOFF FAIL (electrical: two data slews 74.6 and 74.0 ps at SS); clk skew 74.3 SS / 47.3 FF; macro leads 39.4-64.2 SS; trunk clk 95.3% cfg_clk 94.6% mem_clk 94.6% all 95.3%; clock stage not taken
backend-13,0fe8002 flow,hold ECO to sign-off (ninth flow with the hold ECO mend and limit),7.6,0.0,3.5,,0,27597.0,69331,SIGNOFF PASS (28); mend did not fire; 414 endpoints and 420 hold buffers as on the ninth pass; every recorded figure equal; release run of version 1.5 at 0fe8002 SIGNOFF PASS (29)
backend-14,b318294,clock stage to first route (cut off in the ECO stage with its machine),,,,,0,27597.0,,balance stages one and two steps from their load; clk skew 73.1 / 41.4 ps SS / FF at the clock stage and 112.4 / 67.1 at global route; trunk share at the first route clk 95.6% cfg_clk 96.0% mem_clk 94.2% all 95.5%; first route 1780 s
backend-15,732e58e,make signoff from an empty build folder (flow of b318294),,,,,0,27597.0,,every stage to the first route equal to the fourteenth pass; ECO stage stopped (FLW-0081): trim 104.9 to 98.2 ps with 9.8 and 5.0 ps a stage in its later rounds and 4 to 8 stages before three macros; 767 failing endpoints over the limit of 600
backend-16,c465505,clock stage to sign-off (ninth pass's clock stage and a last hold round),9.1,0.0,7.9,,0,27597.0,69411,SIGNOFF PASS (28); every stage to the hold route equal to the ninth pass; last hold round 82 endpoints under 11 ps and 80 cells; its route 1903 s at 14 threads 26.2 GB; clk skew 59.2 / 36.4 ps; macro leads 42.5-63.7 SS; trunk clk 94.8% cfg_clk 90.7% mem_clk 94.8% all 94.7% (own check fails)
backend-17,c36ed6f,make signoff from an empty build folder on a new machine; stopped in the hold ECO,0.0,0.0,,,0,27597.0,,ECO route 0 violations; trunk on the detailed route clk 94.96% cfg_clk 93.3% mem_clk 94.2% with the earlier check and 91.5% / 93.2% / 91.5% (all 91.5%) with the check over every clock net above the last buffer level
backend-18,843fbbd,make signoff from an empty build folder (RTL mends; last hold round stopped RSZ-0074; final with HOLD_LAST=0),-29.3,-446.2,-1.2,,0,28329.5,76169,SIGNOFF FAIL (crossings slack clocks electrical goals); clk skew 62.7 / 45.8 ps; macro leads -11.9-70.7 SS; trunk (full scope) clk 92.1% cfg_clk 93.9% mem_clk 91.3% all 92.0%; die 29823 um2; cells +29.1%
backend-19,2402bf4,make signoff from an empty build folder (reset lead; spill guard; RSZ-0074 fallback; trim macro step; final stage net rename 5beb831),5.5,0.0,6.8,,0,28329.5,73553,SIGNOFF FAIL (clocks: 1 clock pin 48.5 ps at TT; electrical open: 1 data pin 82.2 ps SS); clk skew 53.6 / 37.7 ps; macro leads 52.7-64.8 SS and 26.4 FF; trunk clk 92.4% cfg_clk 93.6% mem_clk 89.8% all 91.9%; die 29823 um2; cells +24.7%
backend-20,070b965,make signoff from an empty build folder (spill guards by depth; slew repair in the hold rounds; far clock loads buffered),-13.5,-88.0,-0.045,,0,28329.5,75545,SIGNOFF FAIL (slack: setup -13.5 ps SS from s_axis_tvalid and hold -0.045 ps shift FF; clocks and electrical only on emptied pending rows); with slack rows pending: slack OPEN; clk skew 84.4 / 57.7 ps; macro leads 41.9-82.1 SS and 20.3-50.6 FF; trunk clk 91.3% cfg_clk 92.3% mem_clk 90.6% all 91.2%; die 29823 um2; cells +28.0%
backend-21,2f659c0,make signoff from an empty build folder (clock split at the clock limit; routed repair of every clock-path pin); resumed at the hold ECO in a second session; sign-off at 78d5f4c,-2.5,-2.5,-1.77,,0,28329.5,75766,SIGNOFF FAIL (slack: setup -2.5 ps SS at 1 endpoint and hold -1.77 ps shift FF at 1; setup and hold rows no longer pending); own clock-slew check 0 of 12935 clock-path pins over 45 ps (worst 43.76 ps SS); clk skew 63.4 / 43.3 ps; macro lead of bank 0 way 0 -2.2 ps SS and -0.9 FF (others 52.1-72.1 SS and 27.0-40.2 FF); trunk clk 90.3% cfg_clk 94.0% mem_clk 90.5% all 90.4%; die 29823 um2; cells +28.4%
backend-22,d634e88,global route (pass not finished when recorded),,,,,0,28329.5,,clock stage with the trim (88.4 to 61.3 ps on its estimates; 62.5 / 35.5 ps after its repair) and the trims keeping the routed record of nets split by several stages; global route clk skew 117.3 / 71.9 ps; setup and hold met after the global route repair; detailed route running when recorded, started after the twenty-first pass's last route
