run,date,commit,L,stage,cells,registers,cell_area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,notes
size_l4,2026-12-20,cf3f8d2,4,synthesis,52187,10879,,,,,,,,count nearest 50000; chosen
size_l8,2026-12-20,cf3f8d2,8,placement,59514,11243,,342.3x114.5,-45.9,-15600,,,,placed at slow corner before the tree
size_l16,2026-12-20,cf3f8d2,16,placement,75459,12055,,360.5x120.2,18.5,0,,,,placed at slow corner before the tree
trial_place_l4,2026-12-20,2ae3c1d,4,placement,62013,10879,8129,334.0x111.5,-25.4,-697,-12.2,,,SS setup and FF hold with ideal clocks and placement parasitics
route_l4,2026-12-20,644b7de,4,gds,63595,11729,9339,337.1x112.6,17.6,0,5.5,0,0,flow's SS setup and FF hold on extracted wires; first detailed route stopped on off-track SRAM pins
signoff_l4,2026-12-20,644b7de,4,signoff,63595,11729,9339,337.1x112.6,29.1,0,-59.2,0,0,SIGNOFF FAIL: bench on the RTL; shift hold at the reset pins; slew; port buffers; sdc and crossings entries
route_l4_b,2026-12-20,644b7de,4,gds,64751,,9482,,30.2,0,6.5,0,,sign-off timing and layout: setup +39.2 ps and hold +4.1 ps; drop 1.99%; slew misses on the scan_en tree
route_l4_c,2026-12-20,644b7de,4,gds,,11840,,,46.1,0,8.6,0,,sign-off electrical and slack pass; 1826 scan flops lost their free site
route_l4_fix,2026-12-20,644b7de,4,gds,66081,11840,9564,337.9x112.9,36.4,0,8.1,0,,flow's figures; sign-off placement electrical and slack pass at +47.0 and +2.6 ps; own checks pass
signoff_freeze,2026-12-20,5d03090,4,signoff,66081,11840,9564,337.9x112.9,47.0,0,2.6,0,0,SIGNOFF FAIL: ir drop/VDD 2.19% only; 27 checks pass
ir_grid,2026-12-20,37a6511,4,gds,66025,11840,,337.9x112.9,42.7,0,8.4,0,0,M8 and M9 2.0 um and M8 at 10.8 um; sign-off ir drop/VDD 1.51% and VSS 1.26%; grid routing drc pass
signoff_final,2026-12-20,f8d1eff,4,signoff,66025,11840,9560,337.9x112.9,56.8,0,3.5,0,0,SIGNOFF PASS: 28 checks pass; IR drop 1.51% on VDD
frozen_reference,2026-12-20,6685ed9,4,gds,66025,11840,,337.9x112.9,42.7,0,8.4,0,0,two rebuilds from empty folders: equal final DEF netlist and GDS
eco_first,2026-12-20,eb8b4f3,4,signoff,67745,11840,9852,337.9x112.9,46.2,0,13.8,0,0,SIGNOFF FAIL: frozen (no view of SDFHx1 in the updated kit) and record only; 11452 swaps 1720 hold buffers 0 moved; kept 100% and 97.46%
signoff_clean,2026-12-20,51bbbfb,4,signoff,67745,11840,9852,337.9x112.9,46.2,0,13.8,0,0,clean checkout: SIGNOFF PASS frozen (setup 56.8 hold 3.5 IR 1.51%) and ECO (setup 46.2 hold 13.8 IR 1.59%); own checks pass; kept 100% and 97.46%; banned 0
release_1_0,2026-12-21,7c99b85,4,signoff,67745,11840,9852,337.9x112.9,46.2,0,13.8,0,0,--release on both levels (databases of signoff_clean): SIGNOFF PASS frozen 29 checks and ECO 30 checks; lock and record pass
eco_findings,2026-12-21,14e2ac4,4,repair,67745,11840,9852,337.9x112.9,37.2,0,13.9,0,0,eco_repair fails with no round (shift_fast hold 4.1 < 5) and with a 15 ps floor (13.9); clean run byte-identical to eco_3_repair; shift endpoints counted with scan_en 1 and free
le1m_first,2026-12-21,f2914fe,4,final,71019,12144,10275,337.9x112.9,0.3,0,13.9,0,0,LE 1M functional ECO on eco_final (flow timing): 2421 estimator + 312 edit cells; 3299 added 25 removed 3 resized 3 moved; kept 99.95% and 95.35%; partial sign-off setup 14.9 hold 13.8
signoff_clean_1_1,2026-12-21,68bf89e,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,clean checkout of three levels in 2 h 2 min: SIGNOFF PASS frozen (56.8/3.5) 1.0 ECO (46.2/13.8) and LE 1M ECO (14.9/13.8 IR 1.62%); every own check passes
release_1_1,2026-12-21,85e0182,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,--release on the LE 1M level (database of signoff_clean_1_1): SIGNOFF PASS 30 checks; lock frozen and record pass
signoff_clean_1_1b,2026-12-21,4a15c63,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,clean checkout of three levels on a new machine in 2 h 13 min (CI beside it for 80 min): SIGNOFF PASS on each with the same recorded figures and DEF/GDS hashes; every own check passes including the LE 1M SLVT floorplan and clock checks
release_1_1b,2026-12-21,7dba16e,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,--release on the LE 1M level (databases of signoff_clean_1_1b) after the CI fix: SIGNOFF PASS 30 checks; lock frozen and record pass; 2098 s
le1m_recheck,2026-12-21,a9da144,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,whole LE 1M level on a new machine with -j 8 and a model run beside it: SIGNOFF PASS 30 checks; equiv 1343 s against its 1200 s time-out (458 s alone)
signoff_clean_1_1c,2026-12-21,8330b9c,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,clean checkout of three levels after patience 4 on the LE 1M level in 2 h 8 min: SIGNOFF PASS on each with the same recorded figures and hashes; equiv 386 421 and 1104 s; every own check passes
coded_rtl_first,2026-12-21,207adaf,4,synthesis,3214,388,,,-17.7,,,,,release 1.2 estimator synthesized alone (budget 2300); first version 3475 cells -68.1 ps; level design and bench checks pass on eco/coded/cases
coded_rtl_second,2026-12-21,f1389fb,4,synthesis,3172,390,,,-9.0,,,,,release 1.2 estimator after the design review corrections (budget 2300); design bench and coded load checks pass on eco/coded/cases
release_1_1c,2026-12-21,207adaf,4,signoff,71019,12144,10275,337.9x112.9,14.9,0,13.8,0,0,--release on the LE 1M level (databases of signoff_clean_1_1c) after patience 4: SIGNOFF PASS 30 checks; lock frozen and record pass; equiv 837 s of 4800; 2190 s
coded_rtl_third,2026-12-21,cad4249,4,synthesis,2130,279,,,-6.9,,,,,release 1.2 estimator third version borrowing the LE 1M estimator's sample register magnitude and CORDICs (budget 2300); design bench and coded load checks pass; whole patched synthesis 58698 cells proved equal to the RTL
coded_eco,2026-12-21,b0e27b5,4,eco,73777,12426,,337.9x112.9,0.7,0,13.9,0,0,make coded on le1m_5_final at eight threads: 2852 cells added (2130 estimator 336 edits 386 repair) kept 99.71% / 95.98%; edited netlist proved equal to the patched synthesis; every measure and 8 of 8 planted faults pass
signoff_coded_first,2026-12-21,b0e27b5,4,signoff,73777,12426,10638,337.9x112.9,13.8,0,13.8,0,0,whole sign-off of the coded level on coded_eco's database: every check passes but the record (no row yet); equiv 873 s of 4800; IR 1.66% / 1.34%; 70.2 mW
signoff_clean_1_2,2026-12-22,ffe9e31,4,signoff,73777,12426,10638,337.9x112.9,13.8,0,13.8,0,0,clean checkout of four levels in 1 h 55 min: SIGNOFF PASS on each; equiv 284 278 485 and 578 s; every own check passes; coded level recorded; hashes as before and coded_5_final as coded_eco
release_1_2,2026-12-22,bb3a9ad,4,signoff,73777,12426,10638,337.9x112.9,13.8,0,13.8,0,0,--release on the coded level (databases of signoff_clean_1_2): SIGNOFF PASS 30 checks; lock frozen and record pass; equiv 665 s of 4800; 1777 s
r2_fold,2026-12-22,5bbaa51,4,rtl,,,,,,,,,,design bench coverage and mutants on the folded RTL: bench 12 of 12 at 197 Msym/s; mutants 27 of 30 and 18 of 20 (survivors 24 26 29 95 110); 455 s
r2_rtl,2026-12-22,62583aa,4,synthesis,58407,12504,,,-101.6,-6868,,,,power changes in five steps; bench 12 of 12 at 197 Msym/s after each; 307 clock gates; coverage 99.71% lines; mutants 26 of 30 and 17 of 20 (survivors 10 24 27 28 94 108 109)
r2_layout,2026-12-22,adba0b8,4,gds,72904,12504,10690,337.9x112.9,53.8,0,9.2,0,0,re-spin from RTL under the updated kit in 411 s; sign-off timing groups setup +64.7 ps hold +10.1 ps slew 36.2 ps at TT; 704 spare cells apart
power2,2026-12-22,a3a1c1f,4,signoff,72904,12504,10690,337.9x112.9,,,,,,power check alone on the r2_layout database: 40.424 mW in the workload at TT (release 1.2 70.168 mW; limit 50)
signoff_clean_2_0,2026-12-22,f9f67da,4,signoff,72904,12504,10690,337.9x112.9,64.7,0,10.1,0,0,clean checkout of five levels in 166 min: SIGNOFF PASS on the four 1.x levels with their hashes; 2.0 FAIL on the checks that run the bench (not built by make signoff then) and 20 passed; 2.0 database equal to r2_layout by hash
r2_bank_check,2026-12-22,cacbf29,4,rtl,,,,,,,,,,bank enable check bound into the scheduler: 12 of 12 runs pass on the committed RTL; with every bank opened on any retire the bench passes 12 of 12 and the check fails 12 of 12
signoff_clean_2_0b,2026-12-22,cacbf29,4,signoff,73608,12504,10781,337.9x112.9,64.7,0,10.1,0,0,clean checkout of five levels in 134 min on a replaced machine: SIGNOFF PASS on the four 1.x levels with their hashes; 2.0 level recorded in a run of its own (SIGNOFF PASS; --record and --release cannot be combined); 40.424 mW; IR 0.63%; equivalence under half of every time-out
release_2_0,2026-12-22,416525e,4,signoff,73608,12504,10781,337.9x112.9,64.7,0,10.1,0,0,signoff run --release on the 2.0 level of signoff_clean_2_0b's databases: SIGNOFF PASS (29 passed; record 16 of 16 within the record)
r2_port_cases,2026-12-23,210b48c,4,rtl,,,,,,,,,,port cases on the RTL of df419f5: 5 of 5 fail (table kept over a core reset; 2 frames dropped across an enable toggle; register access performed up to 11 times across a core reset; end-of-block flush 2261 and 6754 cycles against 1024); on the uncommitted work-tree RTL (diff hash 51e99455f81f) 5 of 5 pass
r2_mend_layout,2026-12-23,9a91ccd,4,gds,90326,14754,12900,337.9x112.9,57.1,0,12.7,0,0,mended 2.0 RTL laid out anew in 8.5 min; stream enables beside the scheduler and the scheduler's own one-hot queue head clear the south band (68 gcell edges over before); 704 spare cells apart
signoff_r2_mend,2026-12-23,9a91ccd,4,signoff,91030,14754,12990,337.9x112.9,59.6,0,12.3,0,0,record run of the mended 2.0 level: SIGNOFF PASS (29 passed; 4792 s); 40.89 mW; IR 0.93% VDD 0.83% VSS; 70517 cells at synthesis; mutants 28 of 30 and 18 of 20; every own check passed
r2_symmetry,2026-12-23,fc5155a,4,rtl,,,,,,,,,,port case stream_symmetry (same 352 LE 1M/S = 8/S = 2 frames on streams 5 77 78 79 140 with output stalls): PASS on r2/rtl (23 beats each; 6 of 6 port cases in 178 s); FAIL on a copy whose stream 78 bank flushes on every traceback (beat 1 of stream 78 differs; 13 beats against 23) so r2-port-cases-mutant passes in 73 s; also passes on df419f5 so the port-case fault of r2-check-faults no longer finds 0 passed 5 failed
release_2_0_mend,2026-12-23,c02fd41,4,signoff,91030,14754,12990,337.9x112.9,59.6,0,12.3,0,0,signoff run --release on the mended 2.0 database of signoff_r2_mend: SIGNOFF PASS (30 passed; record 16 of 16 within the record; 3808 s)
release_1_2b,2026-12-23,ab11a8b,4,signoff,73777,12426,10638,337.9x112.9,13.8,0,13.8,0,0,signoff run --release on the coded level rebuilt on a new machine (coded_5_final DEF c334003c as release 1.2): SIGNOFF PASS (30 passed; record 16 of 16; 1965 s with -j 6); base run of r2-check-faults
signoff_r2_recheck,2026-12-23,3ffb1e3,4,signoff,91030,14754,12990,337.9x112.9,59.6,0,12.3,0,0,whole sign-off of the 2.0 database rebuilt from committed files on a new machine (same layout figures as r2_mend_layout): SIGNOFF PASS (30 passed; record 16 of 16; every figure as recorded)
r2_recheck,2026-12-23,d06e308,4,rtl,,,,,,,,,,own checks of 2.0 all pass (port cases; tie case; 1.x bound checks 12 of 12 each); r2-check-faults 13 of 13 after the macro-edge check scales counts to another release's window; flush_all_streams worst 9670 cycles margin 1248; tie case fails on survivor 11; pick_order fails on survivor 22 (passes on r2/rtl; 8 of 8 port cases)
r2_slow_loop,2026-12-24,d13624f,4,rtl,,,,,,,,,,slow-loop LE 1M case (24 packets; kp_shift 3; ki_shift 8) passes on r2/rtl in 48 s; fails on mac_on loaded off the symbol cycle (8 mismatches; 12 of 12 streams alone) which passes the locked bench 12 of 12; made a CI step
