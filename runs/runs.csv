run,date,commit,stage,wns_sch_ps,tns_sch_ps,wns_dp_ps,hold_ps,overflow,drc,cells,util_pct,notes
synth-d128,2026-12-24,2ba9ffa,synthesis,-77.4,-36800,,-14,,,87848,,QUEUE_DEPTH 128; ideal clocks and no wires; 11551 + 548 flops
synth-d96,2026-12-24,a50b9c0,synthesis,,,,,,,70397,,QUEUE_DEPTH 96; 9695 + 548 flops; 22 scan chains
place-d128-trial,2026-12-24,a50b9c0,detailed placement,-174.4,-106754,315.6,,,,94732,53.8,QUEUE_DEPTH 128; repair reached -60 ps; legalization lost 115 ps around the detached bus fence
gplace-d96-a,2026-12-24,f0df1b9,global placement,,,,,,,,,failed with STA-0341 (script edited during the run); timing-driven passes saw -1166 ps from scan_en
place-d96-1,2026-12-24,f0df1b9,detailed placement,1.8,0,465.4,-7.7,0,,77297,53.9,bus stages pre-placed and column blocked; timing-driven buffers kept; ci-floorplan failed at 53.28% utilization
place-d96-2,2026-12-24,f0df1b9,detailed placement,-63.1,-5832,465.3,-10.4,,,75764,53.9,timing-driven buffers of global placement reverted; ci-floorplan passed; repair stopped short; settings of run 1 restored
cts-d96-trial,2026-12-24,f0df1b9,clock tree,-5.2,-45.1,,4.7,,,90237,58.3,scratch run of flow/cts.tcl on the placement of place-d96-1; clk_dp met; insertion 302 to 432 ps on clk_sch and 189 to 231 ps on clk_dp
place-d96-frozen,2026-12-24,8f92346,detailed placement,0.0,0,0.0,-9.7,,,79436,54.2,frozen RTL of 22bd719; setup met on both clocks (no failing endpoint); hold not repaired yet
route-1,2026-12-24,0fd5b40,detailed route,,,,,0,0,77297,53.9,trial on the placed database without a clock tree (timing not valid); north macros off the M4 tracks moved by hand; clock-tree database reached global route at -154.6 ps setup and -49.4 ps hold and was stopped in repair
cts-d96-frozen,2026-12-24,fe1a568,clock tree and repair,-7.8,-74.1,0.0,1.4,,,93380,58.8,clk_sch insertion 302 to 444 ps and skew 142 ps; clk_dp skew 23.5 ps; 23 setup endpoints failing
grt-diag,2026-12-24,deb603d,global route,-205.8,-88080,,-124.1,0,,,,scratch global route of the cts-d96-frozen database; ten overflow iterations detoured critical nets; critical nets first and lighter layer adjustments gave -24.0 ps and TNS -2939
route-2,2026-12-24,e163de2,detailed route and extraction,-226.8,-146159,481.2,-12.1,0,0,92752,58.6,make gds of the frozen RTL; -21.1 ps at global route and -29.4 ps after repair; extracted wire resistance far above the flow's layer RC; hold -12.1 ps at FF
full-1,2026-12-24,629988a,sign-off,-226.8,-146200,,-12.1,0,0,92752,58.6,signoff run in full on route-2: 24 passed; ir slack clocks electrical record failed; IR 3.14 % VDD and 4.32 % VSS; power 53.9 mW
rc-1,2026-12-24,15846d3,global route and extraction,-112.0,,,8.4,0,,92752,58.6,route-2 database timed with the fitted layer RC (runs/rc-1.rst): global-route WNS -29.1 ps with the platform RC and -226.8 ps extracted; fit R2 0.978 for capacitance and 0.971 for resistance
eco-1,2026-12-24,15846d3,timing ECO (scratch),-141.5,,,-1.3,,,92752,,Vt swap of route-2 database: -226.8 to -141.5 ps at SS and 1294 to 828 endpoints with 6031 cells to SLVT; hold cells stopped in detailed route on DRT-1231 (runs/eco-1.rst)
cts-1-release,2026-12-24,f9d3b55,clock tree,-114.3,,,,,,,,release placement: worst clock-pin slew 125.0 ps (SS estimate) and clk_sch skew 142.3 ps; setup repair of 1188 endpoints printed no progress in an hour and was stopped (runs/cts-1.rst)
cts-1-split,2026-12-24,f8eccb2,clock tree (scratch),-117.1,-63683,,,,,,,leaf nets split and far drivers rebuffered: worst clock-pin slew 59.7 ps (SS estimate) and 66 pins over 40 ps; clk_sch skew 128.2 ps; 400 repair iterations gave -43.2 ps in 419 s (runs/cts-1.rst)
release-1-place,2026-12-24,f8eccb2,detailed placement,0.0,0,0.0,10.9,,,83347,55.6,make signoff in a clean clone; 1207 port buffers; synthesis 4 min; global placement 809 s at 8 threads (runs/release-1.rst)
release-1-cts,2026-12-24,b2a2061,clock tree and repair,-40.1,-15651,0.0,-73.6,,,99010,60.9,leaf split (386 nets 1093 buffers); clk_sch skew 128.2 ps; worst clock-pin slew 60.0 ps SS estimate; 2533 hold buffers and RSZ-0064 (runs/release-1.rst)
release-1-grt,2026-12-25,85306a5,global route,-219.9,-113947,,-95.2,5,,,,two earlier invocations stopped with GRT-0116 (134 then 5 overflows); setup repair to -90.8 ps in about 30 minutes; stopped by the session's end (runs/release-1.rst)
grt-adj-a,2026-12-25,85306a5,global route (scratch),-219.9,-113947,,-95.2,5,,,,release-1 clock-tree database; adjustments M2 0.4 M3 0.3 M4 0.2 M5-M7 0.1; 30 extra iterations; 1174929 um; 819 s (runs/release-1.rst)
grt-adj-b,2026-12-25,85306a5,global route (scratch),-107.7,-50937,,-92.6,0,,,,release-1 clock-tree database; adjustments M2 0.3 M3 0.2 M4 0.1 M5-M7 0; 8 extra iterations; 1088165 um; 426 s; now in flow/settings.tcl (runs/release-1.rst)
cts-2-bal,2026-12-25,d4567c8,clock tree (scratch),-106.3,,,-71.8,,,,,release-1 placement; six balance rounds (2558 buffers); clk_sch skew 128.2 -> 83.4 ps; memory clocks not split gave 107.7 ps slew at u_hd2 (runs/cts-2.rst)
cts-2-hold,2026-12-25,d4567c8,hold repair (scratch),,,,-34.8,,,,,release-1 tree; with HB1xp67-HB4xp67 TNS -0.56 ns after 8760 iterations; BUFx2 only -74.4 ps and -15.2 ns (runs/cts-2.rst)
release-2-place,2026-12-25,5124172,detailed placement,0.0,0,0.0,10.9,,,83347,55.6,make signoff in a clean clone; global placement 867 s at 8 threads; placement 206 s (runs/release-2.rst)
release-2-cts,2026-12-25,5124172,clock tree and repair,-30.1,-4751,0.0,-6.7,,,99139,62.5,2307 balance buffers; clk_sch skew 83.4 ps; hold with delay cells; stage 3700 s (runs/release-2.rst)
release-2-grt,2026-12-25,5124172,global route,-86.7,-26387,,-6.6,0,,,,no overflow; repair_design -157.7 ps (fanout buffers); setup repair -30.4 ps; after legalization and incremental route -51.6 ps and hold +11.7 ps (runs/release-2.rst)
release-2-drt,2026-12-25,5124172,detailed route (stopped),,,,,,16273,,,"router violations 69089 35290 34458 19545 17788 16735 16273 after iterations 0 to 6; 11 to 17 min each; 21.6 GB peak; stopped by hand in iteration 7, not converging (runs/release-2.rst)"
ci-lanes,2026-12-25,5de66f1,CI,,,,,,,,,make ci in two lanes on a clean clone: 13 steps passed in 1194 s beside release-2 detailed routing (README)
drt-trial-b,2026-12-25,5124172,detailed route (scratch),,,,,0,61355,,,release-1 clock-tree database; flow adjustments; no repair at global route; 61355 30381 29810 router violations after iterations 0 to 2 (runs/release-2.rst)
drt-trial-a,2026-12-25,5124172,detailed route (scratch),-58.9,-20441,,15.3,0,54533,,,release-2 clock-tree database; release-1 adjustments M2 0.4 M3 0.3 M4 0.2 M5-M7 0.1; global route -105.7 ps before repair; 54533 and 24205 router violations after iterations 0 and 1 (runs/release-2.rst)
release-3-place,2026-12-25,acdad9b,detailed placement,0.0,0,0.0,10.3,,,82261,55.2,make signoff in a clean clone; west and slk_ pins spread over their regions; global placement 1050 s (runs/release-3.rst)
release-3-cts,2026-12-25,acdad9b,clock tree and repair,-92.0,-11980,0.0,-25.1,,,93949,60.8,hold margin 10 ps: 5895 endpoints under it before repair; 2810 balance buffers; clk_sch skew 127.5 ps (p1 to p99 396.2 to 469.0 ps); worst path cmd_ready; stage 3114 s (runs/release-3.rst)
release-3-grt,2026-12-25,acdad9b,global route,-126.3,-41965,,-5.6,0,,,,no overflow; -119.4 ps before repair; setup repair to -78.6 ps; -126.3 ps after hold repair legalization and incremental route (runs/release-3.rst)
release-3b-cts,2026-12-25,ce57035,clock tree and repair,-103.6,-7985,,-10.4,,,94600,60.9,bus column 16 um; 3326 balance buffers; clk_sch skew 85.8 ps; stopped by hand at global route (runs/release-3.rst)
release-3c-cts,2026-12-25,06324ce,clock tree and repair,-121.2,-14023,,-23.3,,,94749,61.1,east pins not spread; six balance rounds: 3892 buffers and clk_sch skew 147.8 ps; worst path cmd_ready (runs/release-3.rst)
release-3c-grt,2026-12-25,06324ce,global route,-72.6,-17507,,-3.0,0,,,,after repair; stopped by hand as detailed routing began (runs/release-3.rst)
ci-acdad9b,2026-12-25,acdad9b,CI,,,,,,,,,make ci on a clean clone: 13 steps passed in 1506 s beside two make signoff runs (README)
release-3-drt,2026-12-25,acdad9b,detailed route,,,,,,1,,,router violations 56874 22499 22038 5838 3191 2057 ... 109 (iter 14) ... 7 (iter 22) 2 (iter 27) and 1 from iteration 32 to 53 (a short of _043459_ to VDD on M3); stubborn-tile iterations 2.5 min each; still running at landing (runs/release-3.rst)
ci-59e6a43,2026-12-25,59e6a43,CI,,,,,,,,,make ci on a clean clone at nice 19: 13 steps passed in 1184 s beside release-3 detailed routing (README)
grt-diag,2026-12-25,acdad9b,global route (scratch),-126.3,-41965,,-5.6,0,,,,release-3 route stage to its global-route repair with slack read after each step: -78.6 after setup repair and -120.6 after the hold repair (delay cell on cmd_ready) (runs/release-4.rst)
grt-guard,2026-12-25,a4965f3,global route (scratch),-79.2,-35468,,-5.6,0,,,,as grt-diag with the hold guard: one delay cell taken out (runs/release-4.rst)
cts-4,2026-12-25,a4965f3,clock tree and repair (scratch),-26.4,-2171,,-25.1,,,93927,60.7,release-3 placement; memory leaves balanced by their registers; hold guard (runs/release-4.rst)
grt-4,2026-12-25,a4965f3,global route (scratch),-36.4,-8681,,-3.0,0,,,,global route of cts-4 after repair (runs/release-4.rst)
release-4-drt,2026-12-25,3e3a967,detailed route,,,,,,1,,,release-3 clock-tree database; the same markers as release-3 to iteration 40; the repair round left the short (runs/release-4.rst)
release-4-eco,2026-12-25,2ec3d72,timing ECO,-105.6,,,-4.3,,,,,routed extracted -123.7; 4329 cells to SLVT; hold cells not added: ECO route crashed (runs/release-4.rst)
release-4,2026-12-25,2a91c6c,sign-off,-105.6,-20870,,-4.3,,25593,91032,61.0,signoff 1.6d on release-4 with its one short: SIGNOFF FAIL; 20 passed; routing drc lvs electrical failed; IR 1.34 % and 1.83 %; power 56.3 mW (runs/release-4.rst)
ci-a4965f3,2026-12-25,a4965f3,CI,,,,,,,,,make ci on a clean clone: 13 steps passed in 1315 s beside release-4 route repair and release-5 detailed routing (README)
release-4b,2026-12-25,2a91c6c,sign-off,-105.6,-20870,,-4.3,,25594,91032,61.0,release-4 with the short cleared by a cell moved by hand (runs/release-4/move_fix.tcl): SIGNOFF FAIL; 20 passed; no short; routing 51502 rule markers (runs/release-4.rst)
routing-only-route,2026-12-25,2a91c6c,sign-off routing check,,,,,,1,,,signoff --only routing on release-4's 6_route_unrepaired.odb: only the short (runs/release-4.rst)
routing-only-eco,2026-12-25,2a91c6c,sign-off routing check,,,,,,51505,,,signoff --only routing on release-4's 7_eco.odb: all rule markers; no wire has a patch after the ECO's extraction (runs/release-4.rst)
eco-5,2026-12-25,a6a5d3a,timing ECO (scratch),-106.1,-21129,,5.1,,0,94556,61.0,ECO stage with extraction in its own session on release-4b's routed database: 29 hold cells routed with 0 violations (runs/release-4.rst)
ci-f9b3673,2026-12-25,f9b3673,CI,,,,,,,,,make ci on a clean clone: 13 steps passed in 1356 s beside release-4b sign-off (README)
ci-ea0a4fb,2026-12-25,ea0a4fb,CI,,,,,,,,,make ci on a clean clone: 13 steps passed in 1143 s beside the scratch ECO run (README)
eco-5-signoff,2026-12-25,2a91c6c,sign-off,-106.1,-20960,,5.1,,0,94556,61.0,make signoff from the finish stage on eco-5's 7_eco.odb in release-4b's clone: SIGNOFF FAIL; routing DRC LVS hold IR pass; setup 686 endpoints; slew 9 pins; clock slew 1 pin (runs/eco-5.rst)
ci-7c9b280,2026-12-25,7c9b280,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 13 steps passed in 1389 s beside release-6's detailed routing (README)
release-6,2026-12-26,c4bee48,make signoff (clean clone),-75.0,-15230,,5.1,0,0,94542,61.0,first make signoff from a clean clone in one invocation (4 h 03 min): SIGNOFF FAIL; the layout misses setup only (587 endpoints); route clean after 28 router iterations with no repair; other failed items are pending rows to remove (runs/release-6.rst)
ci-4180654,2026-12-26,4180654,CI,,,,,,,,,"make ci on a clean clone with an empty HOME: 13 steps passed in 1131 s, release 1.0 commit (README)"
ci-f7f0e96,2026-12-26,f7f0e96,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 13 steps passed in 1197 s beside release-7's routing (README)
release-7,2026-12-26,9ea7c7a,make signoff (clean clone),5.8,0,,5.1,0,0,89885,59.3,make signoff from a clean clone of the release-register RTL (2 h 38 min): only the stale setup pending row failed; after its removal (373df63) make signoff in the same clone rebuilt nothing and gave SIGNOFF PASS (27 passed); router 0 markers after 15 iterations (runs/release-7.rst)
ci-5e8a890,2026-12-26,5e8a890,CI,,,,,,,,,"make ci on a clean clone with an empty HOME: 13 steps passed in 1257 s, release 1.1 records (README)"
cts-9,2026-12-26,f8db11d,clock tree (scratch),3.5,0,,-1.4,,,87735,58.4,release-7 placement; branch balance: 1182 balance buffers against 2641 at the same skew (95.2 ps); free-branch clock estimate 5.06 mW against 5.24 (runs/cts-8.rst)
att-1,2026-12-26,f8db11d,clock tree (scratch),-1.3,-1.3,,4.3,,,88515,59.4,synthesis gates resets and groups of 3 or more: 361 gates; tree builder's chains in front of gates 176; free-branch estimate 5.87 mW (runs/cts-8.rst)
att-2,2026-12-26,f8db11d,clock tree (scratch),0.0,0,,0.7,,,87001,58.6,as att-1 with the wait counts' enables in logic: 265 gates; free-branch estimate 5.34 mW (runs/cts-8.rst)
cts-15,2026-12-26,f8db11d,clock tree (scratch),0.0,0,,-11.3,,,89712,59.9,att-1 netlist; chains in front of gates taken out and delays behind the gates: free-branch estimate 4.84 mW (runs/cts-8.rst)
cts-16,2026-12-26,f8db11d,clock tree (scratch),0.0,0,,2.2,,,88518,59.2,att-2 netlist; as cts-15: free-branch estimate 4.75 mW (runs/cts-8.rst)
ci-f8db11d,2026-12-26,f8db11d,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1129 s beside release-8's synthesis and placement (runs/ci-history.rst)
release-8,2026-12-26,f8db11d,make signoff (clean clone),-6.5,-52.4,,-18.9,0,1,89712,59.9,stopped in the route stage's marker repair to land the session: global route -52.4 ps before and -6.5 ps after repair with the platform M2 and M3 capacitance; detailed route left 1 M3 spacing marker to a VSS via stack in the bus column; no sign-off (runs/release-8.rst)
ci-de7ae00,2026-12-26,de7ae00,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1244 s beside release-8's route repair (runs/ci-history.rst)
ci-eb96c7b,2026-12-26,eb96c7b,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1338 s beside release-9's routing (runs/ci-history.rst)
release-9,2026-12-26,eb96c7b,make signoff (clean clone),8.0,0,,5.8,0,0,90017,60.0,release 1.2: SIGNOFF FAIL on the stale power_mw pending row only (power 53.37 mW; clock 5.45 mW against the 4.7 goal); the router ended with no marker; ECO 92 cells to SLVT and 43 hold cells (runs/release-9.rst)
release-9b,2026-12-26,3997149,sign-off step (same clone),8.0,0,,5.8,,0,90017,60.0,make signoff again after the power_mw row was removed; nothing of the layout rebuilt: SIGNOFF OPEN with 26 passed and the clock_power_mw goal open; own checks passed (runs/release-9.rst)
ci-92712bf,2026-12-26,92712bf,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1061 s beside the route stage of a rebuild of release-9 (runs/ci-history.rst)
ci-145a77b,2026-12-26,145a77b,CI,,,,,,,,,make ci on a clean clone with an empty HOME on a new machine: 14 steps passed in 1060 s beside release-10's synthesis and placement (runs/ci-history.rst)
release-10,2026-12-26,145a77b,make signoff (clean clone),8.0,0,,5.8,0,0,90017,60.0,release 1.2 rebuilt in one invocation: SIGNOFF OPEN with 26 passed and the clock_power_mw goal open (5.45 mW); every figure equal to release-9's; own checks passed (runs/release-10.rst)
ci-6ea8be1,2026-12-26,6ea8be1,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1041 s with nothing beside it (runs/ci-history.rst)
ci-83b0541,2026-12-26,83b0541,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 14 steps passed in 1095 s with nothing beside it (runs/ci-history.rst)
synth-ee9c569,2026-12-26,ee9c569,synthesis,,,,,,,74126,,register enables of release 1.3: 665 clock gates (361 before) and 10324 flops (runs/enables-1.rst)
enables-1a,2026-12-27,ee9c569,clock tree,-2.2,-19.9,0.0,0.8,,,94969,62.4,new netlist on release 1.2's flow; skew 83.2 ps; free-branch estimate 4.512 mW (runs/enables-1.rst)
enables-1b,2026-12-27,ee9c569,clock tree,0.0,0.0,0.0,1.2,,,91800,61.0,fanout repair without BUFx2; fixed balance targets; no dummy loads; hold pass by pass; skew 84.3 ps; estimate 4.406 mW (runs/enables-1.rst)
enables-1c,2026-12-27,ee9c569,clock tree,-28.2,-378.7,0.0,3.4,,,94001,61.9,B and delay chains out wherever only gates lie below; skew 152.1 ps; estimate 3.815 mW (runs/enables-1.rst)
enables-1d,2026-12-27,ee9c569,clock tree,,,,,,,,,C and the free registers' chain trimmed by its earliest register: none taken out; stopped (runs/enables-1.rst)
enables-1e,2026-12-27,f1766c5,clock tree,0.0,0.0,0.0,2.2,,,93510,61.7,C and the free registers' chain trimmed by its median register (3 of 11 buffers); skew 107.7 ps; setup +1.6 ps; estimate 3.835 mW (runs/enables-1.rst)
ci-f1766c5,2026-12-27,f1766c5,CI,,,,,,,,,make ci on a clean clone with an empty HOME: 17 passed and 1 failed (ci-floorplan: utilization 53.31% at the floorplan) in 1445 s beside the first start of release-11 (runs/ci-history.rst)
ci-5cbc434,2026-12-27,5cbc434,CI,,,,,,,,,make ci on a clean clone with an empty HOME at the lowest priority: 18 steps passed in 1364 s beside release-11 (runs/ci-history.rst)
release-11,2026-12-27,5cbc434,make signoff (clean clone),9.0,0,,8.1,0,0,90435,61.9,release 1.3 run with the lock beside: SIGNOFF FAIL with 26 passed; lock failed on the own floorplan-utilization row; clock_power_mw 4.7004 mW open (goal 4.7); power 50.87 mW (runs/release-11.rst)
ci-083335d,2026-12-27,083335d,CI,,,,,,,,,the landing's own make ci: 16 passed and 2 failed (ci-function and ci-early: lock refused the own floorplan-utilization row) in 1796 s (runs/ci-history.rst)
enables-2,2026-12-27,ff5b27f,synthesis,,,,,,,72761,,dirty flag for each subset and quarter of masters and the rotation term: 120.6 um2 less synthesized area and 48 fewer free flops; slot load rate 10.5% against 13.9% on the sustained workload (runs/enables-2.rst)
ci-ff5b27f,2026-12-27,ff5b27f,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 1611 s; utilization 52.85% at the floorplan (runs/ci-history.rst)
release-12,2026-12-27,ff5b27f,detailed route (running),,,,,0,,92113,61.3,release 1.3 second run with the lock beside: floorplan 52.85%; tree setup 0.0 ps and hold +0.2 ps; free-branch estimate 3.733 mW; global route without overflow (-11.2 ps and +3.6 ps after repair); router markers 226 after iteration 16 (245 after 15) in one pocket at x 100-140 um and y 40-60 um; no verdict yet (runs/release-12.rst)
ci-feff50a,2026-12-27,feff50a,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 1528 s (runs/ci-history.rst)
ci-ca1400a,2026-12-27,ca1400a,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 1782 s (runs/ci-history.rst)
route-3-R1,2026-12-27,ff5b27f,detailed route,,,,,0,0,,,trial R1 on release-12's tree database: global derating M2 0.4 and M4 0.3; global route without overflow (-20.8 ps and -9.2 ps after repair); router markers 0 after iteration 16 in 1 h 9 min (runs/route-3.rst)
route-3-R1-signoff,2026-12-27,ca1400a,signoff (trial),5.2,0,,-31.1,0,0,89515,61.7,trial R1's routed database through the ECO stage of ca1400a and signoff 1.6d in its copy without lock: SIGNOFF FAIL (24 passed; slack: hold -31.1 ps at FF; clocks: port skew 59.3 ps against 55.6 at SS; electrical: 9 pins over 320 ps at SS); clock power 4.583 mW; power 50.86 mW (runs/route-3.rst)
route-3-R1S,2026-12-27,985398b,ECO (trial),5.1,,,4.0,,0,93058,61.7,ECO of 985398b on R1's routed database: slew upsizing of one driver leaves no pin over the limit; hold rounds of 169 and 10 delay cells take FF hold from -41.0 to +4.0 ps (ECO session); port registers not moved (runs/route-3.rst)
route-3-R1P,2026-12-27,3f1fac0,ECO (trial),,,,-45.9,,,,,ECO of 3f1fac0 on R1's routed database: the port register moves took out three emptied leaf buffers and rerouted their trunk net; FF hold -45.9 ps after round 1; stopped in round 2 (runs/route-3.rst)
release-13,2026-12-27,ca1400a,detailed route (stopped),,,,,0,,92113,61.3,clean clone with the lock beside: repeated trial R1 to detailed route iteration 0 (45706 markers); stopped by hand at 14:08 since R1's ECO and sign-off showed hold and slew and port skew failing (runs/release-13.rst)
release-14,2026-12-27,985398b,tree (stopped),,,,,,,,,clean clone with the lock beside; started as c8c1dfb at 14:08 and again as 985398b at 14:21; stopped at 15:07 for the port register moves (runs/release-13.rst)
release-15,2026-12-27,3f1fac0,global placement (stopped),,,,,,,,,clean clone with the lock beside; stopped at 15:21 for the ECO's setup margin and third hold round (runs/release-13.rst)
release-16,2026-12-27,41cc157,tree (stopped),,,,,,,,,clean clone with the lock beside; stopped at 15:50 for the dummy-load change of the port register moves (runs/release-13.rst)
route-3-R1Q,2026-12-27,0eafce1,signoff --only (trial),11.5,0,,8.1,,0,93060,61.7,ECO of 0eafce1 on R1's routed database (591 Vt swaps; one driver upsized; 13 port registers moved; hold rounds of 170 and 11 cells) then finish and signoff --only slack clocks electrical: all three PASS; port skew 48.5 ps against 55.6; worst data slew 303.6 ps at SS; power and goals not run (runs/route-3.rst)
synth-9ee88c8,2026-12-28,9ee88c8,synthesis,,,,,,,99709,,candidate spares and the weight-zero rule; 12603.3 um2 (94169 cells and 11996.3 um2 at c3c4cd1); worst synthesized slack at SS with ideal clocks 290.7 ps into the headroom against 334.8 ps for b0363af (runs/picks-1.rst)
release-18,2026-12-28,c3c4cd1,global placement (failed),,,,,,,94169,62.2,clean clone with the lock beside; floorplan 62.20% after the swap on the fixed outline; the scan stitch found 24 chains for 22 ports (10624 flops on clk_sch in chains of 500); stopped (runs/release-18.rst)
release-19,2026-12-28,d99b2f4,global placement (stopped),,,,,,,,64.4,clean clone with the lock beside; floorplan 64.38% after the swap; stopped for the same chain limit (runs/release-18.rst)
release-20,2026-12-28,9ee88c8,global route (stopped),-194.1,-18335.2,0.0,2.0,,,119302,73.1,clean clone with the lock beside; placement 0.0 ps and 66.1%; tree -120.4 ps then -37.3 ps after setup repair and -194.1 ps after a hold repair of 6109 cells; worst paths from pick_slot into the candidate registers; global route in its 11th extra iteration for overflow when stopped (runs/release-18.rst)
release-21,2026-12-28,360a9bb,global route (failed),-45.9,-2624.4,0.0,9.6,197,,117914,72.6,clean clone with the lock beside started at the tree stage from release-20's placement; chains reordered by clock arrival (5584 to 723 links into a later arrival); 4724 hold cells; -156.4 ps after the hold repair and -45.9 ps after the second setup repair; global routing left 197 overflows after 30 extra iterations (runs/release-21.rst)
release-22,2026-12-28,92d84f5,global route (failed),-36.5,-1995.3,0.0,5.6,76,,117267,72.3,as release-21 with the SI hold checks disabled for the functional hold repair: 2103 functional and 1975 shift hold cells then 130; tree -36.5 ps at 247 endpoints; global routing left 76 overflows after 30 extra iterations (runs/release-21.rst)
outline-1,2026-12-28,360a9bb,global route (trial),-3.4,-4.1,0.0,9.9,0,,119322,66.2,"release-20's netlist on a core of 210.6 x 140.4 um (58.41% after the swap; die 31103 um2 against the goal of 28245); placement 0.0 ps at 60.1%; tree -3.4 ps; global route without overflow in 21 min; -99.8 ps before the global-route repair and -51.7 ps (TNS -7.7 ns, hold -0.3 ps) after it; stopped in detailed routing at the landing (runs/release-21.rst)"
ci-7d90e45,2026-12-28,7d90e45,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 3618 s (runs/ci-history.rst)
synth-master-spare,2026-12-28,660dd5d,synthesis,,,,,,,90208,59.59,master spare: 90208 cells and 11352.5 um2 (slot spares 99709 and 12603.3; before the repairs 72761); worst slack at SS with ideal clocks 214.6 ps into the spare's position; utilization is release-23's floorplan (runs/release-23.rst)
release-23,2026-12-28,96da311,tree (stopped),-163.4,-95656.8,0.0,5.4,,,117808,71.2,clean clone with the lock beside; master spare; floorplan 59.59%; placement 0.0 ps with 106105 cells at 64.8%; tree stopped once on DPL-0036 (fixed by 96da311); tree -163.4 ps at 1492 endpoints from pick_index[1] through the spare's last-burst read into headroom; stopped before global route (runs/release-23.rst)
ci-4772f99,2026-12-28,4772f99,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 2875 s (runs/ci-history.rst)
synth-spare-last-burst,2026-12-28,f061d32 with runs/release-23/spare-last-burst.patch,synthesis,,,,,,,98393,,trial: the spare's last burst registered in C3; 12273.7 um2; worst slack at SS with ideal clocks 112.1 ps (cand_spare_last_burst; headroom 115.8 ps); not in the design (runs/release-23.rst)
ci-c9fdef2,2026-12-28,c9fdef2,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 3124 s (runs/ci-history.rst)
synth-e71d6c8,2026-12-29,e71d6c8,synthesis,,,,,,,90351,60.12,last-burst copies and carry-selected charge on top of pick_subset and the rotation copies (8322ab8: 90165 cells); 11463.3 um2; 10836 flops; worst slack at SS with ideal clocks 217.6 ps; utilization is run C's floorplan after the swap (runs/tree-24.rst)
tree-24-c4,2026-12-29,e71d6c8 with the tree stage of db5f36c less the gate delays,tree (trial),-59.4,-13373.2,0.0,5.9,,,111885,69.3,run C's placement (102390 cells at 63.7%); chains in front of gates kept; 627 loop balance buffers; -114.2 ps before repair (runs/tree-24.rst)
tree-24-c5,2026-12-29,e71d6c8 with the tree stage of db5f36c,tree (trial),-50.4,-12278.9,0.0,5.9,,,111856,69.3,run C's placement; 33 gate and 562 loop balance buffers; -84.5 ps before repair; worst path pick_master into eligible and headroom (runs/tree-24.rst)
ci-a9dfc9b,2026-12-29,a9dfc9b,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 2056 s (runs/ci-history.rst)
tree-24-c3-grt,2026-12-29,e71d6c8 with trial c3 of the tree stage,global route (trial),-668.2,-429356.1,,-355.8,4321,,112424,69.5,first part of flow/route.tcl on c3's tree database: 4321 overflows after 30 extra iterations on M2 M4 and M6 in the east half; timing before any repair (runs/tree-24.rst)
c5-grt-probe,2026-12-29,e71d6c8 with the tree stage of db5f36c,global route (probe),,,,,54692,,111856,69.3,global routing of trial c5's tree database before extra iterations: all overflow horizontal (M2 30457 M4 15084 M6 9123); the spare's own nets 10.7% of placed wire; layer trials a b c 21007 8734 29685 (runs/release-24.rst)
c5-grt-b,2026-12-29,e71d6c8 with the tree stage of db5f36c,global route (trial),-145.1,-63641.3,,-27.8,0,,,,trial b layer adjustments (M2 0.25 M3 0.3 M4 0.1 M5 0.1): no overflow after 10 extra iterations; stopped in the repair; not taken into the flow (runs/release-24.rst)
release-d-671dda9,2026-12-29,671dda9,global placement (stopped),,,,,,,,57.96,mapper's buffers taken out at the floorplan on e71d6c8's netlist; stopped for the held slot (runs/release-24.rst)
synth-ec2df72,2026-12-29,ec2df72,synthesis,,,,,,,79389,53.52,held slot: 10241.0 um2; 10242 flops; worst slack at SS with ideal clocks 300.45 ps; utilization at the floorplan with the mapper's buffers out (runs/release-24.rst)
synth-ef4b652,2026-12-29,ef4b652,synthesis,,,,,,,80031,53.62,held slot without the redundant pick_slot term: 10256.0 um2; worst slack at SS with ideal clocks 300.95 ps (runs/release-24.rst)
release-24,2026-12-29,ec2df72,detailed route (running),-25.5,-174.2,0.0,5.4,0,171,93701,62.0,clean clone with the lock beside; placement 84570 cells at 56.6% and 0.0 ps; tree 0.0 ps and +6.0 ps (skew 147.6 ps); global route without overflow after 9 extra iterations; figures after the route repair at global route; router markers 171 after iteration 13 around the south bus stage; not finished at the landing (runs/release-24.rst)
release-25,2026-12-29,ef4b652,tree,0.0,0.0,0.0,6.0,,,94641,62.2,clean clone with the lock beside; placement 85771 cells at 56.9% and 0.0 ps; tree -144.7 ps before repair; clk_sch skew 153.0 ps; routing started (runs/release-24.rst)
ci-94a8e89,2026-12-29,94a8e89,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 1863 s (runs/ci-history.rst)
release-26,2026-12-30,2d5b52f,global route (stopped),-40.9,-279.4,,1.0,0,,94637,62.2,clean clone with the lock beside; placement 85771 cells at 56.9% and 0.0 ps; tree with loop and gate balance -144.7 ps before repair and +0.6 ps +6.0 ps after; global route -84.6 ps before repair; stopped at detailed routing (runs/release-26.rst)
release-26b,2026-12-30,a6aa36e (release-26's placement),detailed route (running),-19.6,-140.0,,1.4,0,177,93751,61.8,tree without the balance -137.3 ps before repair and +1.5 ps +6.0 ps after in 2681 s; global route -83.9 ps before repair; router markers 177 after iteration 12 (1100 of 1133 after iteration 5 at the bus column's south end); not finished at the landing (runs/release-26.rst)
route-26p,2026-12-30,a6aa36e with a bus column padding in flow/route.tcl,global route (trial),-69.4,-810.4,,-20.1,0,,,,two-site padding on the bus column's cells after the tree: -77.0 ps before and -69.4 ps after the route repair; stopped; not taken into the flow (runs/release-26.rst)
ci-a6aa36e,2026-12-30,a6aa36e,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 18 steps passed in 2353 s (runs/ci-history.rst)
ci-0c3e13c,2026-12-31,0c3e13c,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 19 steps passed in 1625 s (runs/ci-history.rst)
release-27,2026-12-31,6193b7f,detailed route (lost),-62.4,-677.1,,5.0,0,1117,93747,61.8,tree -0.3 ps +5.9 ps; global route -81.4 ps before repair and -62.4 ps after; router markers 1117 after iteration 9 at 14 threads (1409 of 1479 after iteration 5 at the bus column's south end); the session ended in detailed routing and its build folder was lost (runs/release-27.rst)
ci-c41a17d,2026-12-31,c41a17d,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 19 steps passed in 2801 s beside release-28b's detailed routing (runs/ci-history.rst)
release-28,2026-12-31,0c3e13c,detailed route (stopped),-62.4,-677.1,,5.0,0,,93747,61.8,repeats release-27 through the route repair (-81.4 ps before and -62.4 ps after); loss after the repair read on clock gate enables behind u_ingress.skid_valid (+65 ps in the incremental routing); stopped in router iteration 0 to give release-28b the machine (runs/release-28.rst)
release-28b,2026-12-31,c41a17d,detailed route (running),-28.4,-226.2,,0.3,0,1,93624,61.7,south bus stage at density 0.45; tree 0.0 ps +6.0 ps skew 139.3 ps; global route -86.7 ps before repair; router markers 830 after iteration 5 (all at x 95-105 um y 0-20 um) and 1 after iteration 20; not finished at the landing (runs/release-28.rst)
ci-5414851,2026-12-31,5414851,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 21 steps passed in 1926 s with bench-weights and test-weights (runs/ci-history.rst)
release-29-route,2027-01-01,e891aa0,route,-20.1,-105.8,,0.3,0,0,,,make signoff at 8 router threads; tree stage at 5ab7c1a (= release-28b); bus column south end fenced centred and padded; global route -86.2 ps before repair; router 578 markers after iteration 5 and none after iteration 29 (1 h 22 min) (runs/release-29.rst)
ci-7e8d5dd,2027-01-01,7e8d5dd,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 21 steps passed in 1785 s beside release-29's ECO marker repair (runs/ci-history.rst)
release-30-eco-A,2027-01-01,79e6480,ECO (failed),3.5,,,-3.7,0,26,,,on release-29's 6_route.odb: SI pins at the 6 ps shift margin: 58 delay cells (190 in release-29); router 26 markers from iteration 3; repair round 1 kept them; move round stopped with DRT-0206 on delaynet_180_clk_sch after a clock buffer moved (runs/release-30.rst)
release-30-eco-B,2027-01-01,192a813,ECO (stopped),3.5,,,-3.7,0,26,,,clock cells left in place; reroute within 2 um (1328 nets) kept the same 26 markers; move round with 6 um reach stood at 105 markers; stopped by hand (runs/release-30.rst)
release-30-eco-C,2027-01-01,622fc24,ECO (stopped),3.5,,,-3.7,0,26,,,move round of 29 nets in the stage's session left the same 26 markers box for box; the same move in a new session ended with none; stopped by hand (runs/release-30.rst)
release-30-eco,2027-01-01,0f8f013,ECO,3.4,0,,6.1,0,0,94176,62.0,router and move rounds in sessions of their own: 26 markers after the router and none after the first move round (9 cells by 8 sites); 58 delay cells; SLVT 7.7%; 50 min (runs/release-30.rst)
release-30,2027-01-01,4dc16ca,make signoff (sign-off),3.4,0,,2.3,0,0,94176,62.0,layout of the head's RTL to the end (release-29's stages through route; ECO on at 0f8f013): first sign-off SIGNOFF FAIL (port skew clk_sch SS 61.1 ps against 55.6; clock power 6.21 mW against 4.7); with both on signoff/pending SIGNOFF OPEN 26 passed and make signoff status 0; power 52.76 mW; own checks passed (runs/release-30.rst)
ci-458f55d,2027-01-01,458f55d,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 21 steps passed in 1538 s (runs/ci-history.rst)
release-31-eco-A,2027-01-01,3feae5c,ECO and sign-off (failed),3.4,0,,2.2,0,0,94184,62.0,on release-29's 6_route.odb: port registers measured as sign-off measures them (660; mean 419.9 ps at SS); 3 moved; g_entry[71].bank[2] moved within 90 um ended 70.2 ps late with 61.1 ps clock slew at TT: SIGNOFF FAIL on port skew and clock slew (runs/release-31.rst)
release-31,2027-01-01,a106d47,ECO and sign-off,3.4,0,,2.2,0,0,94183,62.0,on release-29's 6_route.odb: reach 60 um (25a0b51): 2 chain ends moved; 26 markers cleared by one move round; 65 delay cells in two rounds; port skew clk_sch SS 50.5 ps; first sign-off failed only the stale port-skew pending row (runs/release-31.rst)
ci-25a0b51,2027-01-01,25a0b51,CI,,,,,,,,,make ci on a clean clone with an empty HOME and the lock beside: 21 steps passed in 1745 s beside release-31's ECO and release-32's route stage (runs/ci-history.rst)
release-32,2027-01-01,a106d47,make signoff (clean clone),3.4,0,,2.2,0,0,94183,62.0,clean clone of 3feae5c from an empty build at 8 router threads; checkout pulled to 25a0b51 during route and to a106d47 at 14:12; 6_route.odb bit for bit release-29's; final.odb bit for bit release-31's; ECO ran twice (views step saw its stamp changed); SIGNOFF OPEN 27 passed (clock power 6.21 mW open); own checks passed; status 0; 10:49 to 16:01 (runs/release-32.rst)
