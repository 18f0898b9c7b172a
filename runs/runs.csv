run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
r01,link_port,synth,1e0644d,,,,,,5621,IB_SLOTS 128: 28884 cells
r01,router,synth,48b6c16,,,,,,33455,IB_SLOTS 128: 52079 cells of its own
r02,link_port,place,48b6c16,-73.9,-608.8,-44.0,0,,5711,func_full; sw_req outputs over a 150 ps budget
r02,link_port,place,48b6c16,48.3,0.0,-43.8,0,,5711,func_half
r03,router,place,48b6c16,-3643.8,-2589271.4,-3663.4,,,,func_full; partition view without a clock tree
r03,router,place,6e624f0,-356.7,-9683.6,-6.6,0,,61904,func_full; core_up to axi_arready
r03,router,place,6e624f0,-473.3,-1414.4,-6.6,0,,61904,func_half
r04,link_port,synth,9ae9fd5,,,,,,5248,IB_SLOTS 96: 25937 cells
r04,router,synth,9ae9fd5,,,,,,30724,IB_SLOTS 96: 44829 cells of its own
r04,link_port,place,9ae9fd5,-11.9,-42.1,-43.2,0,,5667,func_full
r04,link_port,place,9ae9fd5,157.8,0.0,-43.2,0,,5667,func_half
r05,router,place,9ae9fd5,-307.4,-14779.7,-6.2,0,,,func_full; AXI ready and allocator credit check
r05,router,place,9ae9fd5,-424.1,-1265.3,-6.2,0,,,func_half
r06,link_port,cts,dc3375e,-4.7,-13.0,-49.2,,,,func_full after repair; crossbar input window; 1493 hold buffers
r06,link_port,grt,dc3375e,-28.5,-64.9,-33.5,0,,,func_full; SS setup and FF hold in one session
r07,router,place,83ca6d5,-139.0,-4213.1,13.3,,,,func_full; request outputs to the allocator
r07,router,place,83ca6d5,53.4,0.0,13.3,,,,func_half
r09,router,place,8f40c18,-286.8,-53318.9,-6.3,0,,,func_full; credit pulses into the credit total
r09,router,place,8f40c18,52.2,0.0,-6.3,0,,,func_half
r08,link_port,route,dc3375e,,,,,6,,detailed route still running at iteration 11
r10,link_port,cts,1f36b35,-3.8,-3.8,-50.3,,,,func_full; gated branches balanced; 2586 hold buffers
r10,link_port,grt,1f36b35,-0.6,-0.9,-60.9,0,,,func_full; M2 0.55 M3 0.45 above 0.2 reserve
r13,router,synth,009dcd0,,,,,,32224,48256 cells of its own
r13,router,cts,8aef41a,-257.2,-124314.0,-274.9,,,,func_full; partition views from its global route; 2014 hold buffers
r13,router,grt,8aef41a,,,,134993,,,GRT-0116 after 50 extra iterations; M3 108494
r10,link_port,route,6027e1f,,,,,32,,4 detailed iterations in 1 h 53 min; ECO not run
r10,link_port,final,6027e1f,-11.0,-83.6,-37.1,,32,6197,func_full SS setup and FF hold from the extracted SPEF; 51.8% utilization
r11,router,cts,63fd58a,,,,,,,trial trees on the r09 placement without repair; core_clk insertion 1269 stock; branch means 774-852 kept
r12,router,rtl,009dcd0,,,,,,,RTL freeze
r14,link_port,cts,41210d4,-1.9,-1.9,0.5,,,,func repair with 2570 hold buffers; shift hold 1855 buffers after it
r14,link_port,grt,41210d4,-33.4,-69.7,3.7,0,,,global-route parasitics
r14,link_port,route,41210d4,,,,,29,,4 detailed iterations in 1 h 42 min; markers on slot gates' clock nets with tree NDR
r15,router,cts,ba947e8,-214.5,-80949.1,-646.8,,,,r10 partition views; partition trunks; 7283 hold buffers; shift repair stopped at RSZ-0060
r14,link_port,final,2fbcf38,-14.9,-58.8,-6.9,,29,6212,flow reports from the extracted SPEF; scan_shift hold -56.4; utilization 52.3%
r14,link_port,signoff,2fbcf38,-20.2,,-57.9,,29,,21 groups passed; routing drc lvs slack electrical open; recorded
r15,router,grt-probe,b9feea0,,,,0,,,global route of the tree stage without repair; no overflow after extra iterations in 5 min
r15,router,cts,b9feea0,-214.5,-80783.2,-646.1,,,,third trial with scan clock chains and shift balance; 7289 hold buffers; shift hold -677.4 before repair (was -2004.6); repair stopped
r16,link_port,cts,0becc01,3.1,,-4.4,,,,2620 hold buffers; shift balance 4 buffers then 1714 shift hold buffers from -62.2
r16,link_port,grt,0becc01,-12.8,-25.4,-4.0,0,,,global-route parasitics
r16,link_port,route,0becc01,,,,,1,,4 detailed iterations in 27 min; 243 short clock nets without the tree's spacing rule
r16,link_port,final,78862d2,-16.7,-33.3,-2.7,,1,6248,flow reports from the extracted SPEF; scan_shift hold -45.7; utilization 52.2%
r16,link_port,signoff,78862d2,-11.3,,-51.7,,1,,22 groups passed; drc and lvs fail only on their pending rows; routing slack electrical open; recorded
r17,link_port,final,5c4c106,-18.1,-48.1,1.2,,10,6235,second route after grt.tcl and route.tcl changed; scan_shift hold -30.4; no slew over the limit; utilization 52.1%
r18,link_port,route,a6da620,,,,,1,,8 detailed iterations in 28 min; the same database as r17's first route
r18,link_port,signoff,a6da620,-7.4,,-21.5,,1,,25 groups passed; electrical fails only on its pending row; routing and slack open; recorded
r16,router,cts,edfefba,-200.0,-10730.9,-175.5,,,,r14 partition views; 214 clock gates ICGx4 at their registers; 11741 hold buffers; shift -248.9 to -98.2 with 6180 buffers in 400 passes
r16,router,grt,014f999,-382.2,-181680.4,-151.9,0,,,no timing repair at the global route (two trials did not converge in over an hour); slew and capacitance repair only
r19,link_port,route,3a8b8a3,,,,,0,,no marker after the 4th detailed iteration in 28 min; route table ten M4 tracks above the input buffer pair
r19,link_port,signoff,3a8b8a3,-10.3,,-1.5,,0,,25 groups passed; routing fails only on its pending row; electrical (slew 7 pins) and slack open; recorded
r20,link_port,route,b4903bc,,,,,0,,make signoff from an empty build folder; the database of r19 again (no marker after the 4th detailed iteration in 1803 s)
r20,link_port,signoff,b4903bc,-10.3,,-1.5,,0,,27 groups passed; slack and electrical open on their pending rows; figures equal r19's
r20,router,place,b4903bc,-76.4,-658.5,-6.5,,,,ideal clocks on the partition views of r20; no timing repair at placement; partition request output into the allocator's answer register
r20,router,cts,6286c9f,-204.4,-9395.2,-129.2,,,,gated balance added 2 buffers; 11734 hold buffers; register block branch at 1080 ps against 775 ps; worst setup a scan_out route bound
r20,router,grt,6286c9f,-318.0,-105000.7,-187.4,0,,,no overflow; no timing repair at the global route
r20,router,route,6286c9f,,,,,2,,2 M4 spacing markers after 8 detailed iterations in 5172 s (table_rdata at the home-agent buffer pairs' top edge)
r21,link_port,timing_eco,7615a16,1.5,,4.9,,0,,trial at 4 threads on a copy: 2 hold buffers off; 1 repeater; 233 hold buffers; 463 nets routed again; 48 flavour swaps; flow figures
r22,link_port,signoff,7615a16,2.1,,2.2,,0,,make with the timing ECO stage at 8 threads; SIGNOFF PASS (27 groups; lock run apart); recorded
r23,router,cts,3bffed2,-204.4,-2367.3,-146.6,,,,trial on r20's placement: 3 far clock gates on the early branch; 585 gated-balance buffers; 7676 hold buffers; setup skew 504.4 ps (r20: 595.7)
r20,router,route_eco,6286c9f,,,,,4,,routing ECO freed the 2 marker nets and left 4 markers in 3032 s; sign-off counts 2 M4 spacings
r20,router,signoff,6286c9f,-261.1,,-247.0,,2,,SIGNOFF FAIL: 22 groups passed (DRC and LVS clean); slack clocks electrical routing failed; power and IR stopped on the locked power table (tool: rows); figures recorded by a later --only run
r20,router,checks,6286c9f,-228.0,-40463.3,-281.8,,,,"flat timing FAIL (setup func_full SS, hold scan_shift FF); clock tree FAIL (core_clk skew 669.1 ps insertion 1063.6 ps SS); scan flush four-state band cut PASS; scan chain check PASS after its walk bound was raised (4f1552c)"
r20,router,rate_switch,6286c9f,,,,,,,RATE_SWITCH FAIL on both routed netlists with SS delays: 12 of 227 flits arrived; outputs to the home agents change at the agents' edges; 1897 s of simulation
r20,both,make_signoff,b4903bc,,,,,,,"6 h 18 min 39 s from an empty build folder to both sign-off runs and the checks, with other runs beside it"
r24,link_port,rebuild,cbcc5e1,1.5,,8.7,,0,,make from the floorplan at 8 threads: final.odb final.def final.v and the four views identical to r22; timing ECO check setup 1.5 ps hold 8.7 ps; SIGNOFF PASS 29 groups
r24,router,place,0bb0cf7,12.7,0.0,13.5,,,,func_full SS ideal clocks after setup repair at placement; func_half +233.8 ps; 1706 port buffers
r24,router,cts,0bb0cf7,-24.3,-634.7,-173.6,,,,7182 hold buffers; the hold figure is the two-corner session's on cfg registers (FF alone meets them)
r24,router,grt,0bb0cf7,-131.7,-49311.6,-62.0,0,,,no timing repair at the top's global route; figures at SS and FF alone
r24,router,route,0bb0cf7,,,,,0,,0 markers after the detailed route in 3371 s
r24,router,signoff,0bb0cf7,-123.8,-20090,-74.1,,0,9265.8,SIGNOFF FAIL: 23 groups passed (DRC LVS placement); slack clocks electrical open; routing failed on its empty pending row; power and IR stopped on the locked power table
r24,router,checks,0bb0cf7,-147.7,,-83.7,,,,flat timing FAIL; clock tree FAIL (core_clk skew 433.0 ps insertion 827.8 ps SS); own power and IR FAIL (VSS 2.014%); scan flush four-state band cut floorplan PASS
r24,router,rate_switch_fault,0bb0cf7,,,,,,,case PASS: the bench failed on the patched tx mux (low pulse 0.005 ns at 1991.965 ns); 6640 of 6640 flits arrived without delays; 827 s
r25,router,grt,a56935f,-64.5,-1457.6,-181.5,0,,,timing repair at the global route; hold repair stalled 40 min on two-corner cfg misses (9 buffers); 3008 s
r25,router,route,a56935f,,,,,0,,0 markers in 3689 s (a first route of 3623 s also ended clean and was lost to a second make in the same folder)
r24,router,rate_switch,0bb0cf7,,,,,,,RATE_SWITCH FAIL with SS delays: 15 of 247 flits arrived; outputs to the home agents change at the agents' edges from 518 ns; 1368 s
r25,router,signoff,a56935f,-104.3,-758,-63.9,,0,,setup 51 endpoints; hold -36.1 SS -18.7 FF func; output hold -26.4 scan_out[67] shift FF; LVS placement pass; routing clean (only its empty pending row); clocks and DRC in the record
r25,router,checks,a56935f,,,,,,,clock tree FAIL (core_clk skew 428.8 ps insertion 823.2 ps SS); own power and IR FAIL (VDD 1.557% VSS 2.029%); scan flush PASS both levels; floorplan and scan chain checks PASS with the script of 1430b46 (the checkout of a56935f still had the west-only pin table and failed pin_sides)
r25,router,flat_timing,a56935f,-145.4,,-72.5,,,,flat timing FAIL: setup func_full SS; hold scan_shift FF (-27.6 ps FF func)
r26,router,timing_eco,9b2e69c,-28.9,,-25.3,,0,,flow figures after the top's timing ECO on r25's route: clock repeaters and port buffers at TT; repair at SS; guarded hold at FF (547 + 1403 buffers); root mux delay chain out; full reroute 0 markers in 64 min; func_half setup +9.3
r26,router,signoff,9b2e69c,-28.9,-153,-38.4,,0,,SIGNOFF FAIL 24 passed; clocks passes without its pending row; setup 7 endpoints; hold -18.7 FF func (59) and -38.4 shift FF (145); slew 63 SS 62 TT 82 FF pins; no bare port
r26,router,checks,9b2e69c,-43.7,,-41.0,,,,flat timing FAIL; clock tree FAIL (skew 386.8 insertion 792.9 SS; cfg_clk 694.1); own IR FAIL VDD 1.543% VSS 1.571%; scan flush four-state band cut floorplan PASS; rate switch SS PASS 1445 s
r27,link_port,signoff,2150bc6,2.1,,2.2,,0,,make signoff from a clean checkout at 8 threads; partition repeats r22 and r24 (timing ECO check setup 1.5 hold 8.7); SIGNOFF PASS 28 groups (lock passes in the project checkout)
r27,router,route,2150bc6,,,,,0,,first invocation killed for memory 13 min into the detailed route; resumed by make from the saved global route (-64.5 / -181.5 ps as r25); 0 markers in 3995 s
r27,router,signoff,2150bc6,-28.9,-153,-38.4,,0,,SIGNOFF OPEN 25 passed; open power ir (tool:) slack electrical on their pending rows; record passes; every figure equal to r26
r27,router,checks,2150bc6,-43.7,,-41.0,,,,flat timing FAIL; clock tree FAIL (skew 386.8 insertion 792.9 SS); own IR FAIL VDD 1.543% VSS 1.571%; scan flush four-state band cut floorplan PASS; make signoff 5 h 46 min in two invocations
r27,router,rate_switch,2150bc6,,,,,,,RATE_SWITCH PASS with SS delays (6071 flits and 20 switches per mux in 1417 s) and with FF delays (6184 flits in 1366 s); hand-off of both levels PASS (11 files each); fault case PASS (703 s)
r27,router,power_ir_trial,9e63d3c,,,,,,,workload trace on stand-ins (synthesized top with routed partition): build 2473 s and simulation 2440 s at 4 threads; 69.9% of the placed top's pins annotated; IR VDD 1.714% VSS 1.643% against 1.729% and 1.671% with activity 0.2; trace of r27's routed netlists killed for memory
r28,router,ir_trial,5093274,,,,,,,r27's routed top re-gridded with the row-end strap pairs (runs/trials/regrid_ir.sh): IR VDD 1.226% VSS 1.311% against 1.543% and 1.571% with activity 0.2
r28,router,closing_trial,cb886c9,11.4,,-25.3,,,,closing sessions on r27's timing ECO result: SS setup -28.9 to +11.4 ps; FF func hold -25.3 ps left (home-agent inputs); SS shift hold +5.0 ps; kept-wire route stopped (DRT-1231 and 6600 markers)
r28,router,grt,fdaee7b,-79.2,-786,,0,,,setup-only global route on the row-end grid: 1427 s against 3016 s in r27
r28,router,route,fdaee7b,,,,,0,,detailed route 4003 s
r28,router,timing_eco,fdaee7b,-33.8,,-50.4,,0,,first round then closing round with the clock's wires kept; setup +6.1 ps before the closing route and -33.8 ps after; 9520 s
r28,router,signoff,fdaee7b,-33.8,-162,-46.1,,0,9671.6,SIGNOFF FAIL 24 passed; failed clocks (port skew 43.7 ps at u_ha0/out_ready_q FF); open power ir (tool:) slack electrical (30 pins at SS)
r28,router,checks,fdaee7b,-41.8,,-60.0,,,,flat timing FAIL; clock tree FAIL (skew 413.7 insertion 819.0 SS); IR with activity 0.2 VDD 1.223% VSS 1.313% (trial copy); workload trace not run; scan flush four-state band cut floorplan PASS
r28,link_port,signoff,fdaee7b,2.1,,2.2,,0,4536.1,SIGNOFF PASS 28 groups (partition unchanged since r27)
r28,router,power_ir,fdaee7b,,,,,,,make check-power-ir with the workload trace of the routed netlists: PASS VDD 0.633% VSS 0.689% (100% pins annotated; cells 44.33 mW)
r29,router,timing_eco,a97a0b3,-23.8,,-46.0,,0,,closing round with estimated wires on changed nets (first round taken from r28); closing sessions SS setup -19.5; checks SS -23.8 FF func hold -25.5 FF shift hold -46.0; 5777 s at 8 threads
r29,router,signoff,a97a0b3,-23.8,,-41.0,,0,,SIGNOFF FAIL 23 pass; clocks fails only on its pending row (port skew met); levels fails (no partition sign-off run in this build folder); open power ir slack electrical (25 pins 0.349 ns SS)
r29,router,checks,a97a0b3,-41.1,,-49.5,,,,flat timing FAIL; clock tree FAIL (skew 404.4 insertion 808.5 SS); scan flush four-state band cut floorplan PASS
r30,link_port,signoff,b5570fc,2.8,,-4.5,,0,,trial lp30: partition tree shortened (core regs 203.1-282.8 ps SS); SIGNOFF FAIL slack only (hold -2.3 ps SS shift 1 endpoint; -4.5 ps FF shift 3 endpoints at replay macro wdata)
r30,link_port,signoff,a494786,-3.2,,-4.2,,0,4352.9,trial lp31: macro drivers and slot trees out; route 7713 s; SIGNOFF FAIL slack (setup -3.2 ps 12 endpoints macro wdata; hold -4.2 ps SS shift) clocks (clock slew 86 ps TT on 1317 pins) record (cell area)
r30,router,cts,d9a7db1,,,,,,,trials t30-t34 tree stage only: u_port0 mean 745 -> 630 ps; root tree 654-715 ps; not routed
r31,link_port,signoff,7203fc0,-6.2,,-1.0,,0,4432.4,trial lp32: the partition tree of the last session routed (route 1689 s); SIGNOFF FAIL slack (sw_grant_valid into its grant register) and record (cell area)
r31,link_port,signoff,64dabf9,-6.2,,-1.7,,0,4453.7,trial lpB: mended RTL; SIGNOFF FAIL slack (12 endpoints sw_flit_in into replay write data; SS shift hold scan_in[1]) and clocks (rx snapshot gate 62.4 ps TT on 14 pins); flow's ECO check +5.2 ps
r31,link_port,signoff,970a713,-0.7,,6.5,,0,4453.7,trial lpC: link-clock gates cloned above 24; ECO setup margin 15 ps; shift hold repair at SS too; SIGNOFF FAIL slack only (sw_grant_ok 2 endpoints)
r31,link_port,signoff,923b3e3,-3.6,,6.6,,0,4453.9,trial lpD: timing ECO with setup repair on lpC's route; SIGNOFF FAIL slack only (sw_grant_ok 2 endpoints); flow reads +7.9 ps; IR 1.141%; utilization 51.7%
r31,router,grt,64dabf9,-139.7,-57230.8,-303.1,,,,trial t35: mended allocator on lp32's partition views to the global route; 53059 cells; top registers 869 ps behind the root against 310 ps at u_port3's pin; stopped
r31,link_port,signoff,0f5af1d,4.1,,6.8,,0,4453.7,trial lpG: lpD with the last hold buffer of each grant input removed by hand (runs/trials/grant_hold_eco.tcl); slack fails only on its pending row no longer needed; every other group passes
r31,link_port,timing_eco,970a713,-0.2,,24.7,,0,,trial lpE (not committed): every hold buffer on setup paths under 15 ps taken off before the repair (206); flow's ECO check -0.2 ps against lpD's +7.9; stopped before sign-off; lpF (inputs only) selected the same 206 and was stopped
r32,link_port,signoff,2f5b9d6,4.1,,6.8,,0,4453.7,trial lpH: the timing ECO's input-path hold step (inputs room unbuffer) on lpD's route; it took off the 2 buffers of lpG; SIGNOFF PASS 28 groups with the pending row link_port:slack removed
r32,router,cts,2f5b9d6,-331.6,,,,,,trial t36: far-register bound 250 um from t35's placement; 40 registers incl. 3 east ones on the west branch behind a BUFx4 (263 ps slew); 10140 hold buffers; stopped after the tree stage
r32,router,cts,2f5b9d6,-17.2,,-128.5,,,,trial t37: west registers only on the far branch and root chains ahead of the root buffers; root balance to 609.0 ps (t35 639.7); 84 hold buffers at the tree stage (t35 2471)
r32,router,grt,2f5b9d6,-33.8,-87.8,-115.4,,,,trial t37 at its global route (t35: -139.7 and -57230.8); stopped there
r32,router,cts,7c82b73,-28.3,,-137.0,,,,trial t38: the top from synthesis on lpH's partition views with the tree of 7c82b73; 2374 hold buffers at the tree stage (t37 on lp32's views: 84)
r32,router,grt,7c82b73,-46.2,-248.0,-97.7,,,,trial t38 at its global route (1121 s at 8 threads); t37 on lp32's views -33.8 and -87.8
r32,link_port,signoff,66ad144,-10.3,,,,0,,trial lpJ: outline planned at a growth of 1.12 (core 173.34 um wide); utilization 53.1% passes; setup fails on the grant inputs (flow -7.8 ps; their hold buffers had 1.6 and 1.2 ps of room at SS scan_shift against 3 ps); sign-off stopped after its slack group
r32,router,route,7c82b73,-90.6,,-51.3,,,,trial t38: detailed route 3738 s at 8 threads; figures from the timing ECO's first session on the routed wires (SS func_full); its ECO then stopped on the shared file's unknown-step error (mended in 19cb8eb) and was started again by hand with the mended file
r32,link_port,signoff,fe0a88e,-4.6,,0.03,,0,4458.5,trial lpK: outline planned at a growth of 1.14 (core 175.50 um wide); utilization 52.4% passes; SIGNOFF FAIL on slack alone (sw_grant_valid 1 endpoint); the outline returns to 1.16
r32,router,timing_eco,7c82b73,-62.2,,-74.8,,0,,trial t38 (by hand with the file of 19cb8eb): first round +0.8 ps estimated; -155.4 ps on its routed wires (0 markers); swaps -95.5 ps; closing repair -62.2 ps estimated, FF shift hold -74.8 ps; closing route still running
r33,router,timing_eco,6503d21,-7.1,,-77.9,,,,trial t38 again with estimated wires in every edit session: first round before its route (FF func hold -7.4 ps); stopped with the machine during the ECO's route
r33,router,cts,12fc5bd,,,,,,,trial t40: shift balance from the core scan mux's output (trunks cfg 420.0 ps and u_port0-3 269-292 ps wanted); stopped with the machine in its global route
r33,link_port,signoff,f7f585e,4.1,,6.8,,0,4453.7,trial lpL: the partition from an empty build folder at 8 threads (synthesis to views 2 h 3 min); SIGNOFF PASS 29 groups; the same figures as lpH
r33,router,grt,f7f585e,-25.4,-190.7,-94.2,,,,trial t41: the top from synthesis on lpL at 8 threads with the shift balance of 12fc5bd (grt 1782 s); t38 -46.2 and -248.0
r33,router,route,f7f585e,-67.1,,-46.5,,0,,trial t41: detailed route 7914 s at 8 threads (t38 3738 s), 0 markers; figures from the timing ECO first session on the routed wires (SS func_full); t38 -90.6 and -51.3
r33,router,timing_eco,f7f585e,-6.2,,-19.8,,,,trial t41: first round before its route (estimated wires): SS setup -6.2 ps, FF func hold -1.0 ps, FF shift hold -19.8 ps (t38 with 6503d21: -7.1, -7.4, -77.9); route_top of 73989 nets started 22:35
r34,router,power_ir,4200b81,,,,,,,trial t41 route.odb (before its timing ECO) with signoff run --only power,ir: power PASS 329.97 mW at TT; IR FAIL 4.107% VDD 4.176% VSS at u_port3's strap middle (partition loads joined at strap middles)
r34,router,power_ir,f336147,,,,,,,route tables' grid regridded on t41 route.odb; project's check on the command's power table: 1.369% VDD 1.381% VSS (before: 2.000% and 2.029% at u_ha1's route table)
r34,router,power_ir,a73a975,,,,,,,one M7 pair over each partition's middle regridded on t41 route.odb; command IR FAIL VDD 1.601% at u_port2 (VSS within)
r34,router,power_ir,b216f42,,,,,,,two M7 pairs over each partition's middle regridded on t41 route.odb; command IR PASS 1.383% (9.678 mV at u_ha0/u_buffer.u_low.u_macro); power 329.96 mW
r34,router,timing_eco,f7f585e,,,,,,,trial t41: timing ECO stopped in its first round's route after 5936 s (iteration 1 at 80% with 6607 markers) to give the machine to t42
r34,router,grt,b216f42,-22.2,-151.8,-97.0,0,,,trial t42: the top from its grid stage with b216f42's grid at 12 threads (place 1686 s, cts 2622 s, grt 1826 s); cts figures as t41's (-28.3, hold -137.0); t41 grt -25.4 and -190.7
r35,link_port,signoff,0f9418f,4.1,,6.8,,0,4453.7,both levels from an empty build folder; the partition at 8 threads in 59 min to its views with lpL's figures; SIGNOFF PASS 29 groups
r35,router,cts,0f9418f,-28.3,,-137.0,,,,the top on r35's partition at 12 threads: place 1123 s, cts 1162 s + shift 308 s (-55.4 ps); t41 and t42 figures
r35,router,grt,0f9418f,-22.2,-151.8,-97.0,0,,,grt 1171 s at 12 threads; t42 figures exactly (t41 -25.4 and -190.7); detailed route at 14 threads from 23:59
r35,router,route,0f9418f,,,,,0,,detailed route 2715 s at 14 threads alone on the machine (t41 7914 s at 8 threads and t38 3738 s beside other runs); 22167 markers after the 0th iteration, 0 from the 6th; make signoff NUM_THREADS=14 takes over from the route ECO
r35,router,timing_eco,522d98f,-37.4,,-17.6,,0,,first round routed -74.6 ps; est. -2.9 ps; route_top -60.7 ps; shared setup swaps -89.2 ps (11 trunk buffers slowed) so stopped; setup_top (522d98f) -38.8 ps; closing repair est. -6.9 ps; close route -37.4 ps; FF hold -17.6 ps (ECO checks)
r35,link_port,signoff,522d98f,4.1,,6.8,,0,4453.7,make signoff NUM_THREADS=14 (03:13 to 04:03 UTC): SIGNOFF PASS 29 groups again; make checks: utilization 51.7% against 53%
r35,router,signoff,522d98f,-37.4,,-17.6,,10,10110,make signoff: SIGNOFF FAIL 24 passed; failed ir (stale row; 1.37% and 1.38%) drc (10 M6.AUX.3) clocks (79.3 ps at TT on 16 pins) record; open slack electrical; power 330.4 mW; clock tree skew 286.6 ins 600.3 ps; flat -51.1 and -25.2 ps
r35,router,signoff,522d98f,-37.4,,-17.6,,10,10109.7,second top sign-off with router:ir removed and --record: SIGNOFF FAIL 25 passed; failed drc clocks (their rows written after the run read the list); open slack electrical; IR PASS
r35,router,signoff,522d98f,-37.4,,-17.6,,10,10109.7,third top sign-off with the pending list as committed: SIGNOFF OPEN 26 passed; open drc slack clocks electrical
