run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,2026-12-20,41a9340 with walker_pass.sv edited,synthesis,-134.2,-31330,,,,16563.6,69234,LANES stays 4; ideal clocks and unbuffered fan-out; estimate -81 ps; scan adds about 1287 um2
placement,2026-12-20,5890518,placement,-380.0,-95386,-36.7,119,,18643,75375,first full netlist; schema bank read data unregistered; clock tree not run
route,2026-12-20,731f8bd,final,-381.0,-124126,0.9,114,0,20372,95353,first netlist to GDS; trunk with padded leaves; hold repaired on extracted wires; setup miss is the RTL's
placement_later,2026-12-20,731f8bd,placement,-305.2,-76375,-36.5,,,18632,75296,later netlist of 70538 cells; same schema bank pattern
route_later,2026-12-20,731f8bd,final,-333.5,-99823,1.5,183,0,20443,96142,later netlist to GDS; 97 clock delay buffers; 3045 nets rerouted after hold repair
ci_layout,2026-12-20,896a40c,final,-61.7,-4248,6.0,86,0,20340.4,96573,CI from a clean clone in 15 min; sign-off slack and layout checks; 23 clock pins miss pulse width by up to 25 ps
trial_eco,2026-12-20,ccb90db,eco,-333.0,-93810,1.5,,0,20137,96442,trial ECO on the routed database of 37ce7b3 with the updated kit; sign-off slack; 0 banned instances before and after; capacitance costs 5.3 ps and 100 endpoints; 7 cells resized and 19 nets rerouted; the frozen database misses setup
placement_current,2026-12-20,8471410,placement,-38.1,-569,-36.7,41,,18913,76032,registered schema reads; 45 endpoints fail inside the walker
route_current,2026-12-20,788c279,final,30.9,0,5.2,34,0,20456,93423,CTS_ARGS empty; sign-off partial: setup +37.0 ps and hold +3.2 ps; clocks and electrical pass
release_route_1,2026-12-20,3bf5485,final,6.2,0,6.1,,0,20626,95435,frozen RTL in a clean clone; whole sign-off: 24 checks pass; structure crossings ir record fail; sign-off setup +11.6 ps hold +5.7 ps; IR 9.53%
ir_trial,2026-12-20,3bf5485,final,12.7,0,5.8,,0,,,M7 M8 10.8 um and M9 21.6 um straps; power and ir only; IR 3.31% VDD 3.45% VSS
release_route_2,2026-12-20,73c85d9,final,14.6,0,5.9,,0,,,M7 M8 M9 straps at 10.8 um; placement -53.4 ps; second whole sign-off in runs/signoff.rst
trial_eco_2,2026-12-20,73c85d9,eco,9.3,0,6.1,,0,,,trial ECO on the frozen release database; 0 banned; capacitance costs 5.3 ps; nothing to repair
ir_trial_2,2026-12-20,947faf8,final,10.9,0,6.0,,0,,,macro M5 straps 0.216 um; power ir drc routing pass; IR 2.11% VDD 2.62% VSS
signoff_3,2026-12-20,947faf8,signoff,17.0,0,5.5,,0,20626,95457,whole sign-off PASS in a clean clone (lock N/A there); IR 2.62%
split_sizer,2026-12-20,dae3a1d without the spare gate change,placement,-59.3,-2342,,,,19163,,sizer sum in two halves; repair stopped early, judging the clock out of reach; some 40 ends from -44 to -59 ps in the scout and walk
repair_close_reachable,2026-12-20,dae3a1d without the spare gate change,placement,-58.5,-1989,,,,19164,,placement repair closing reachable ends alone
repair_price_10,2026-12-20,dae3a1d without the spare gate change,placement,-80.2,-2722,,,,19205,,placement repair with a price of 10 on period alone
repair_both,2026-12-20,dae3a1d without the spare gate change,route,-12.2,-18,3.7,,0,19212,,both settings: placement +7.0 ps; clock tree -47.5 ps on the spare slot gate's enable; global route figures
repair_both_frozen_rtl,2026-12-20,4148578 with both settings,placement,-27.8,-51,,,,19116,,frozen RTL netlist with both repair settings
flow_e34f96e,2026-12-20,e34f96e,final,20.1,0,4.3,,0,19222,,placement -22.1 ps (chase snoop into candidate_state); clock tree +4.6 ps; global route +16.1 ps
slvt_flops_trial,2026-12-20,e34f96e with SLVT flops allowed in synthesis,final,13.7,0,6.2,,0,,,89 SLVT flops; placement -31.7 ps; clock tree -12.4 ps; not taken
release_4,2026-12-20,4148578,signoff,17.0,0,5.5,,0,,,whole sign-off of the frozen RTL beside the locked limits: SIGNOFF PASS 29 checks; the ECO changed nothing and its frozen check stopped
release_5,2026-12-20,71e1145,signoff,24.8,0,4.5,,0,20584,94807,whole sign-off with --record: SIGNOFF PASS 28 checks; placement -22.1 ps; IR 2.61%
eco_release_5,2026-12-20,71e1145,eco,21.3,0,5.7,,0,20584,94807,ECO on the release database: 0 banned; nothing changed; ECO sign-off OPEN on the frozen check (tool) with 28 passed
fractional_drives,2026-12-20,ebdd10e,final,16.4,0,6.4,37,3,18962,88185,fractional drives and SLVT flops allowed; placement +12.5 ps; 3 router violations between two abutting OAI31xp67; sign-off slack +32.0 ps hold +3.3 ps
installed_kit,2026-12-20,f3245e2,final,25.2,0,6.4,19,0,19004,88132,OAI31xp67 padded; placement +12.5 ps; sign-off slack and electrical pass: setup +32.4 ps hold +2.4 ps; 16.6% SLVT; 24567 instances that the update bans
eco_one_round,2026-12-20,f3245e2 with the ECO's swap by function,eco,-43.4,-785.0,6.4,,0,,,ECO on installed_kit with one repair round on placement estimates; 83 ends fail after routing; not taken
eco_installed_kit,2026-12-20,a926b13,eco,2.6,0,7.9,,0,20100,93905,ECO on installed_kit: 24567 banned -> 0; 4280 cells added by swaps; two repair rounds; sign-off slack and electrical pass on the updated kit: setup +8.6 ps hold +6.0 ps; 12.8% SLVT; netlist equivalent to the RTL
early_root_placement,2026-12-20,6045cfc,placement,1.4,0,,,,19454,73371,next root opened early; make synth and make place with 4 threads and ideal clocks; 349 registers and 2281 cells more than 835461b by the same flow (-22.1 ps TNS -32.8 ps 71090 cells)
merged_revision,2026-12-20,b56102f,final,19.4,0,-12.8,,0,20565,81548,early root + string release + chase of eight merged; 8 threads; placement -38.4 ps (candidate_count to decided_limit through the encoded pick); extracted hold -12.8 ps at FF on a length-cache SRAM input after the routed hold repair's reroute
one_hot_pick,2026-12-20,2b2cd8a,final,23.3,0,6.5,,0,,81548,decided limit selected by the one-hot pick; placement +17.8 ps; clock tree +7.0 ps; routed hold -6.0 then +6.5 ps after the hold repair; second hold round not needed
release_6,2026-12-20,17ffa69,signoff,-1.2,-1.4,4.4,,0,20502,102404,whole sign-off: SIGNOFF FAIL 25 passed; slack (input port paths with hold buffers) and gatesim (corner_cases; RTL depends on an unreset register) failed; goals open on the large-root string; mutants 26/30 and 16/20
hold_setup_margin,2026-12-20,17ffa69 with 20 ps of setup kept in the hold repairs,final,17.8,0,7.4,,0,,,sign-off slack check -3.5 ps at SS on cmd_data[33]; not taken
hb_outside_hold,2026-12-20,17ffa69 with the HB cells barred outside the hold repair,final,-5.8,-5.8,6.7,,0,,,cmd_data[127] with 247 ps of hold buffers and +53.4 ps of hold at FF after routing; not taken
port_budgets_refreshed,2026-12-20,17ffa69 with the constraints read again after each wire estimate,signoff slack,35.7,0,5.8,,0,,,sign-off slack and electrical checks only: setup +35.7 ps hold +5.8 ps; flow extracted +39.3 ps hold +7.2 ps; the second hold round acted
eco_release_6,2026-12-20,17ffa69,eco,0.4,0,2.3,,0,,,ECO on the sixth run's database: 29386 banned -> 0; 11355 cells added; three repair rounds; 96273 nets rerouted; ECO sign-off stopped before its end
try_c,2026-12-20,not recorded (an earlier revision with SLVT flops allowed),views,,,,,,,,trial layout and its ECO (154 banned instances swapped) kept in the build folder; used only to build and compare the hand-off views and read the integration notes' view figures; not signed off
seventh_run_stopped,2026-12-21,d40aaaf,signoff block,35.7,0,5.8,,0,14370.3,102597,block SIGNOFF OPEN 27 passed (goals: large root 16.718); stopped in the own checks before the ECO
eco_trial_1,2026-12-20,the sixth run's database with the clock tree locked,eco,0.1,0,5.7,,0,,,frozen check: clock tree passed; logic failed on the two-cell replacements
eco_trial_2,2026-12-20,the sixth run's database without the two-cell replacements,eco,4.2,0,1.1,,0,,,frozen check passed all six items; leaves 2666 banned instances; not usable
eco_trial_3,2026-12-20,the sixth run's database with complements that repeat an input,eco,-2.4,-2.4,6.2,,0,,,frozen check passed all six items; one clock gate enable 2.4 ps short
eco_trial_4,2026-12-20,the sixth run's database with the repairs' area rate at 30,eco,0.9,0,6.8,,0,,,frozen check passed all six items; two repair rounds
large_root_layout,2026-12-21,fbb9696 with the testbench cases of da48251,final,-4.2,-4.2,6.3,,0,,,input port path cmd_data[67] short after routing; no setup repair on routed wires
large_root_layout_2,2026-12-21,the same with the routed setup repair of eb95456,signoff slack,5.7,0,5.4,,0,,,flow extracted +8.0 ps; sign-off slack and electrical checks only
eighth_run,2026-12-21,65b6913,signoff block,5.7,0,5.4,,0,14413.4,103777,block SIGNOFF OPEN 27 passed (goals: large root 25.707); floorplan check failed at 60.4% utilization; revision taken out of main
eco_eighth,2026-12-21,65b6913,eco,-50.2,-363.7,4.0,,0,,,29516 banned -> 0; 9235 cells added; 50 endpoints short into the descriptor queue's clock gates; ECO sign-off stopped
eco_eighth_trial_a,2026-12-21,65b6913 with swaps of like pins and high effort,eco,-48.2,-314.2,4.5,,0,,,26 endpoints short
eco_eighth_trial_b,2026-12-21,65b6913 as trial a with a routed repair after the rounds,eco,-48.7,-290.9,4.5,,0,,,20 endpoints short
ninth_run,2026-12-21,427d84c,signoff block,35.7,0,5.8,,0,14370.3,102597,release 1.0 frozen block: SIGNOFF OPEN 27 passed (goals: large root 16.718); own checks all passed
eco_ninth_first,2026-12-21,0ecee12,eco,-8.2,-8.2,1.2,,0,,,one descriptor queue clock gate's enable 8.2 ps short; stopped
eco_ninth,2026-12-21,4e03dde,eco,4.2,0,4.0,,0,,110907,two clock gates to LVT; 28185 banned -> 0; 8310 cells added; 78324 nets rerouted
ninth_run_eco,2026-12-21,fcc95dc,signoff eco,5.9,0,5.9,,0,,110907,release 1.0 ECO'd block: 28 passed; goals failed on large root 16.718 (no pending row for the ECO'd name then); frozen 7 of 7
tenth_run,2026-12-21,128cad7,signoff block,35.7,0,5.8,88,0,14370.3,102597,one make signoff from a clean clone: frozen block SIGNOFF OPEN 27 passed (goals: large root 16.718); own checks all passed
eco_tenth,2026-12-21,128cad7,eco,4.2,0,4.0,,0,,110907,the same make signoff: two clock gates to LVT; 28185 banned -> 0; 8310 cells added; 78324 nets rerouted
tenth_run_eco,2026-12-21,128cad7,signoff eco,5.9,0,5.9,,0,15709.8,110907,the same make signoff: ECO'd block SIGNOFF OPEN 28 passed (goals: large root 16.718); frozen 7 of 7; ECO'd own checks and equal views passed
large_root_3_synthesis,2026-12-21,07288a0,synthesis,-1725.0,-7305288,,,,17233.4,82315,third large-root attempt; slacks by ideal clocks before any repair (main's release -1477.5 ps; 80348 cells; 17079.4 um2); no layout run
large_root_3_synthesis_2,2026-12-21,f4a5b36,synthesis,-1966.0,-7430417,,,,17198.1,81973,third large-root attempt with the kept child's decisions registered; slacks by ideal clocks before any repair; no layout run
large_root_3_layout,2026-12-21,93a54b9,final,28.4,0,0.3,,0,,,third large-root attempt (RTL of f4a5b36); flow's extracted timing; placed utilization 60.2% fails the floorplan target
large_root_3_eco,2026-12-21,93a54b9,eco,-26.9,-2104.7,2.4,,0,,,third large-root attempt: 30079 banned -> 0; 7948 cells added; six clock gates to LVT; 267 endpoints short (emit pass request_id)
tenth_run_release,2026-12-21,128cad7,signoff block --release,35.7,0,5.8,88,0,14370.3,102597,release bars: SIGNOFF FAIL 28 passed on the large-root goal alone; record 28 of 28
tenth_run_eco_release,2026-12-21,128cad7,signoff eco --release,5.9,0,5.9,,0,15709.8,110907,release bars: SIGNOFF FAIL 29 passed on the large-root goal alone; record 28 of 28
eleventh_run,2026-12-21,b59e3d6,signoff block,35.7,0,5.8,88,0,14370.3,102597,rebuilt on a replaced machine: SIGNOFF OPEN 27 passed on the large-root goal alone; --record left runs/signoff.csv unchanged
eleventh_run_eco,2026-12-21,b59e3d6,signoff eco,5.9,0,5.9,,0,15709.8,110907,rebuilt on a replaced machine: SIGNOFF OPEN 28 passed on the large-root goal alone; ECO round figures equal the tenth run's
twelfth_run,2026-12-21,7a733d2,signoff block,35.7,0,5.8,88,0,14370.3,102597,rebuilt on a faster replaced machine: SIGNOFF OPEN 27 passed on the large-root goal alone; --record left runs/signoff.csv unchanged; 1 h 34 min for the whole make signoff
twelfth_run_eco,2026-12-21,7a733d2,signoff eco,5.9,0,5.9,,0,15709.8,110907,rebuilt on a faster replaced machine: SIGNOFF OPEN 28 passed on the large-root goal alone; ECO round figures equal the tenth run's
read_back_fix_layout,2026-12-22,24a40c8,final,11.4,0,8.0,,0,,80543,read-back fix with the flow's 5 ps repair margins; sign-off slack check +13.8 ps setup at SS and +7.2 ps hold; placed utilization 59.6%
read_back_fix_eco,2026-12-22,24a40c8,eco,-10.1,-235.5,6.7,,0,,,trial ECO on that database: 28363 banned -> 0; 111 endpoints short across the walker (parent_entry sum into decided_all worst)
repair_margin_layout,2026-12-22,24a40c8 with 20 ps repair margins,final,9.7,0,6.7,,0,,80543,repair margin of 20 ps after the clock tree and on the global routes; clock tree +13.6 ps
repair_margin_eco,2026-12-22,24a40c8 with 20 ps repair margins,eco,-0.2,-0.2,5.9,,0,,,trial ECO on that database: 27457 banned -> 0; one endpoint short
thirteenth_run,2026-12-22,1d86ba7,signoff block,12.8,0,5.9,,0,14416.7,103011,read-back fix with 20 ps repair margins: SIGNOFF OPEN 27 passed on the large-root goal alone; setup under the plan's 20 ps margin on a command input port path
thirteenth_run_eco,2026-12-22,1d86ba7,signoff eco,8.8,0,-2.2,,0,15437.3,110107,SIGNOFF FAIL 26 passed: hold at FF -2.2 ps on m_axi_rdata[80]; frozen check failed on a stale except list (removed in c3fed7a); ECO took no clock gate to LVT
packer_move_layout,2026-12-22,29058a1,final,38.3,0,6.5,,0,,103176,packer move fix; flow's extracted timing; sign-off slack and electrical checks +43.3 ps setup at SS and +5.9 ps hold at FF; placed utilization 59.9%
eco_budgets,2026-12-22,aaf3610,eco,-2.1,-5.2,3.2,,0,,,port budgets read again after each extraction; 28065 banned -> 0; 7110 cells added; four clock gates to LVT; sign-off slack check -0.8 ps setup on a read-buffer macro path and +0.9 ps hold
eco_budgets_final_pass,2026-12-22,aaf3610 with the final pass of setup repair in rounds 2 to 4,eco,-2.1,-5.2,3.2,,0,,,no change: the ECO's move list leaves the final pass out
eco_budgets_high_effort,2026-12-22,aaf3610 with the router's high effort,eco,-3.0,-30.3,1.2,,0,,,24 endpoints short; not taken
eco_lvt,2026-12-22,8389c43,eco,-2.1,-3.2,3.2,,0,,,61 RVT cells on paths under the 5 ps aim taken to LVT; sign-off slack check +3.3 ps setup and +0.9 ps hold; frozen check 7 of 7
fourteenth_run,2026-12-22,1273468,signoff block,43.3,0,5.9,,0,14356,103176,packer move and ECO budgets: SIGNOFF OPEN 27 passed on the large-root goal alone; a new mutant survivor (resident_other stuck at 0); 1 h 59 min for the whole make signoff
fourteenth_run_eco,2026-12-22,1273468,signoff eco,3.3,0,0.9,,0,15400,110286,SIGNOFF OPEN 28 passed on the large-root goal alone; hold at FF met with the budgets read again; four clock gates and 61 cells to LVT; frozen 7 of 7
fifteenth_run,2026-12-23,d7aef20,signoff block,43.3,0,5.9,,0,14356,103176,the tightened workload checks: SIGNOFF OPEN 27 passed on the large-root goal alone; mutants 28 of 30 and 19 of 20 (resident_other caught by test=workload); every other figure as the fourteenth run; 1 h 58 min for the whole make signoff
fifteenth_run_eco,2026-12-23,d7aef20,signoff eco,3.3,0,0.9,,0,15400,110286,SIGNOFF OPEN 28 passed on the large-root goal alone; figures as the fourteenth run; frozen 7 of 7
