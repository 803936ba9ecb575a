run,commit,taps,stage,cells_synth,cells_no_buffers,flops,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct,record
synth-first,3d08982,32,synthesis,,55291,5531,,,,,,,,trial-synthesis.rst
synth-shared,57f0a24,32,synthesis,100901,48668,5224,,,,,,,,trial-synthesis.rst
synth-taps24,57f0a24,24,synthesis,99303,48009,4936,,,,,,,,trial-synthesis.rst
place-repair-chains,9adabc2,32,detailed placement,,,,-1.10,,,,,,,trial-placement.rst
place-timing-driven,eda188a,32,detailed placement,,,,-0.73,-27,,,,,,trial-placement.rst
place-base,57f0a24,32,detailed placement,100909,48668,5224,-0.658,-38.6,,,,2633520,53.7,trial-placement.rst
place-taps24,5898812,24,detailed placement,98846,47787,4936,-0.523,-13.1,,,,2582890,53.2,trial-placement.rst
cts-trial,675ce0e,32,clock tree and repair,100323,,,-0.809,-56.8,0.025,,,,57,route-trial.rst
grt-trial,675ce0e,32,global route (stopped),100323,,,,,,about 8000 cells over the SRAM column,,,,route-trial.rst
place-rtl-fixes,a735f81,24,detailed placement,97031,46876,4940,-0.180,-2.69,,,,2571780,52.9,trial-placement.rst
grt-diagnosis,675ce0e,32,global route (5 extra iterations),100323,,,,,,10840 as placed and 1450 with the SRAM Metal4 blockages,,,,grt-diagnosis.rst
place-grt-fix,a7e152c,24,detailed placement,97031,46876,4940,-0.168,-4.26,,74 at global placement (2081 tiles 4.1%),,2565500,52.9,trial-placement.rst
cts-current,a7e152c,24,clock tree and repair,97031,46876,4940,-0.567,-8.3,0.050,,,2565500,55.8,route-current.rst
grt-current,a7e152c,24,global route (stopped),97031,46876,4940,,,,not converged after 131 extra iterations,,,,route-current.rst
grt-channels-diag,c042e2c,24,global route (5 extra iterations),97031,46876,4940,,,,2964,,,,route-channels.rst
chan,40b6511,24,global route of placement (5 extra iterations),,,,,,,4813,,,,route-channels.rst
anchor,40b6511,24,global route of placement (5 extra iterations),,,,,,,3960,,,,route-channels.rst
north,057944b,24,clock tree and repair,,,,-0.284,-1.82,0.050,4383 (5 it) / 293 (60 it) on the placement; flow route stopped at 509,,,,route-channels.rst
anchors,057944b,24,clock tree and repair,,,,-0.589,-8.42,0.050,flow route stopped at 721 after 40 iterations,,,,route-channels.rst
anchors2,c0c47fb,24,clock tree and repair,,,,-0.619,-23.0,0.050,0 on the global placement,,,,route-channels.rst
grt-anchors2,383eb01,24,global route,,,,,,,0,,,57,route-channels.rst
grt-stage-repair,d854565,24,global route with the stage's repair (failed),,,,-0.921,-140.1,0.051,congestion after the incremental route (GRT-0116),,,,route-channels.rst
full,39b6cb6,24,clock tree and repair,97031,46876,4940,-0.619,-23.0,0.050,,,2565504,,full.rst
full,39b6cb6,24,detailed route,,,,,,,0,29,2565504,57.0,full.rst
noeco,39b6cb6,24,sign-off of the run-full database without ECO,97023,,,-8.869,,-0.152,,0,2565504,57.0,full.rst
noeco-timing,4d7c80b,24,sign-off timing with scan_en held low in func,,,,-1.576,-49.4,-0.152,,,,,full.rst
noabc,1543864,24,clock tree and repair without the generic ABC pass,,52484,,-0.259,-3.76,0.051,36 after 60 extra iterations (GRT-0116),,2667778,,full.rst
closure,02e4ca6,24,synthesis,96643,46676,4945,,,,,,2565504,,closure.rst
closure,02e4ca6,24,detailed placement,,,,-0.210,-2.0,,,,2565504,,closure.rst
closure,02e4ca6,24,clock tree and repair,,,,-0.580,-14.1,0.050,,,2565504,,closure.rst
closure,660db9d,24,global route,,,,-2.276,-309.7,-0.077,0 after 111 extra iterations,,2565504,,closure.rst
closure,660db9d,24,detailed route (extracted in the ECO stage),,,,-1.499,-21.6,-0.099,,14,2565504,,closure.rst
closure,f729580,24,ECO repair estimate on extracted parasitics,,,,-0.503,-0.9,0.080,,,2565504,,closure.rst
closure0,660db9d,24,sign-off of the run-closure route without ECO (--record),,,,-2.305,-66.6,-0.109,,2,2565504,57.7,closure.rst
hm,fe354dc,24,clock tree and repair (HOLD_SLACK_MARGIN 0.20; 3909 hold buffers),,,,-0.581,-13.6,0.200,,,2565504,,closure.rst
rc,31c3e56,24,placed,,,,-0.185,-0.9,,,,2565504,,closure.rst
rc,31c3e56,24,clock tree and repair,,,,-0.508,-3.8,0.050,,,2565504,,closure.rst
rc,31c3e56,24,global route,,,,-1.228,-312.4,-0.771,0,,2565504,,closure.rst
eco5,fe354dc,24,ECO global route of every net on run closure's ECO placement (trial scripts of this run; stopped),,,,,,,356 to 700 after five rounds,,2565504,,closure.rst
release,31c3e56,24,placed,,46676,,-0.185,-0.9,,,,2565504,,release.rst
release,31c3e56,24,clock tree and repair,,,,-0.508,-3.8,0.050,,,2565504,,release.rst
release,31c3e56,24,global route,,,,-1.228,-312.4,-0.771,0 after 53 extra iterations of a second round,,2565504,,release.rst
release,31c3e56,24,detailed route (17 router markers after antenna rounds),,,,,,,,17,2565504,,release.rst
release,e1acbc1,24,ECO repair estimate on extracted parasitics (stopped in its first antenna round: DRT-0352),,,,-0.055,-0.1,0.080,44,16,2565504,,release.rst
release-pre,e1acbc1,24,sign-off of the release run's route without ECO,,46676,4945,-1.841,-101.4,-0.129,,2,2565504,57.5,release.rst
release3,640ae8b,24,sign-off of make signoff from a clean checkout (the release run; same database as release-pre),,46676,4945,-1.841,-101.4,-0.129,,2,2565504,57.5,release.rst
ecogrt,e1acbc1,24,ECO global route of the release run's ECO placement with 200 extra iterations (trunk rule off),,,,,,,34,,2565504,,closure.rst
eco_v2,7cd0e37,24,ECO global route of the release run's routed database with buffers moved out of the channels they do not serve (100 extra iterations),,,,,,,5,,2565504,,closure.rst
eco_v3,7cd0e37,24,ECO of the release run's routed database: route and both antenna rounds (stopped on the stage's marker count),,,,,,,5,16,2565504,,closure.rst
r5,7cd0e37,24,global route (60 extra iterations),,,,-1.553,-368.2,-0.372,1,,2565504,,closure.rst
r6,65ac515,24,detailed placement,,,,-0.185,-1.4,,,,2565504,,closure.rst
r6,65ac515,24,clock tree,,,,-0.520,-3.8,0.050,,,2565504,,closure.rst
r6,65ac515,24,global route (82 extra iterations),,,,-1.553,-368.2,-0.372,0,,2565504,,closure.rst
r6,65ac515,24,detailed route with antenna rounds,,,,,,,,23,2565504,,closure.rst
e4,ff1d4b9,24,ECO before its edits (r6 router database; extracted; scaled corners),,,,-1.737,,-0.138,,,2565504,,closure.rst
e4,ff1d4b9,24,ECO after its incremental route (r6 router database),,,,-2.673,-51.4,-0.045,0,0,2565504,,closure.rst
r7-try1,ff1d4b9,24,global route repair after its setup round (r6 tree; then signal 11 in remove_buffers),,,,-0.886,,-0.365,,,2565504,,closure.rst
cts-v1,uncommitted,24,clock tree (r6 placement; f98ee8e without the two-layer estimate),,,,-0.372,-1.9,0.047,,,2565504,,closure.rst
cts-v3,f98ee8e,24,clock tree (r6 placement),,,,-0.482,-2.6,0.050,,,2565504,,closure.rst
cts-v3,f98ee8e,24,global route before repair (r6 placement),,,,-2.438,-354,-0.050,,,2565504,,closure.rst
cts-v4,f98ee8e,24,clock tree (r6 placement; FSE_CLOCK_TARGET=0.5),,,,-0.392,-2.3,0.045,,,2565504,,closure.rst
trunk3,uncommitted,24,detailed route first pass with pre-routed trunk via stacks (r6 global route),,,,,,,,19122,2565504,,closure.rst
trunk4,uncommitted,24,trunk nets alone on Metal4 and Metal5 (r6 global route; 10 passes),,,,,,,,137,2565504,,closure.rst
r8,f98ee8e,24,clock tree (r6 placement),,,,-0.482,-2.6,0.050,,,2565504,,closure.rst
r8,dd06493,24,global route before repair,,,,-2.438,,-0.002,0,,2565504,,closure.rst
r8,dd06493,24,global route after the setup round (worst 20%),,,,-0.781,,-0.001,,,2565504,,closure.rst
r8,dd06493,24,global route after the hold round (stopped before the detailed route),,,,-3.602,-151.5,0.076,,,2565504,,closure.rst
r9,7bab6be,24,clock tree,,,,-0.482,-2.6,0.050,,,2565504,,closure.rst
r9,7bab6be,24,global route,,,,-2.438,-353.9,-0.050,0,,2565504,,closure.rst
r9,7bab6be,24,detailed route (router database),,,,-1.753,,-0.053,,3,2565504,,closure.rst
r9,7bab6be,24,ECO (not signed off),,,,-4.296,,-0.115,,16,2565504,,closure.rst
r10,fac908d,24,clock tree,,,,-0.746,-30.1,0.051,,,2565504,,closure.rst
r10,fac908d,24,global route,,,,-1.352,-332.3,-0.154,0,,2565504,,closure.rst
r10,fac908d,24,detailed route (router database),,,,-0.897,-42.3,-0.054,,8,2565504,,closure.rst
r10,fac908d,24,sign-off (SIGNOFF FAIL: record; open: slack and electrical),,,,-1.707,-46.2,-0.115,,0,2565504,57.8,closure.rst
trunk5,7bab6be,24,detailed route with the trunks routed first (r9 global route),,,,,,,,4,2565504,,closure.rst
e5,e1df76c,24,sign-off (SIGNOFF FAIL: record; open: slack and electrical),,,,-1.235,-78.3,-0.077,,0,2565504,58.0,closure.rst
e6a,b13a02a,24,ECO on r10's router database with sizing and swaps only (the setting of 2066e95; ECO's own extraction),,,,-1.299,-39.2,-0.102,,0,2565504,,closure.rst
e6b,b13a02a,24,ECO on r10's router database without setup repair (ECO's own extraction),,,,-1.150,-40.5,-0.098,,0,2565504,,closure.rst
rel1,b13a02a,24,release run 1.1: sign-off (SIGNOFF OPEN: slack and electrical; --release: SIGNOFF FAIL on slack and electrical),,,,-1.235,-78.3,-0.077,,0,2565504,58.0,release11.rst
r11,2066e95,24,detailed placement,,,,-0.458,-8.6,,,,2565504,,closure.rst
r11,2066e95,24,global route,,,,-1.489,-337.8,-0.054,,,2565504,,closure.rst
r11,2066e95,24,detailed route (router database),,,,-1.105,-33.8,-0.168,,,2565504,,closure.rst
r11,2066e95,24,ECO (ECO's own extraction; finishing and sign-off lost with the machine),,,,-1.661,-51.3,-0.099,,,2565504,,closure.rst
r12,62b8c81,24,detailed placement,,,,-0.458,-8.6,,,,2565504,,closure.rst
r12,62b8c81,24,global route,,,,-1.489,-337.8,-0.054,0,,2565504,,closure.rst
r12,62b8c81,24,detailed route (router database),,,,-1.105,-33.8,-0.168,,5,2565504,,closure.rst
r12,62b8c81,24,sign-off (SIGNOFF FAIL: clocks and record; open: slack and electrical),,,,-1.336,-32.6,-0.112,,0,2565504,57.6,closure.rst
r13,94e0e94,24,global route with the repair on the global routes (r12's tree),,,,-1.292,-222.3,-0.002,,,2565504,,closure.rst
r13,94e0e94,24,detailed route (router database),,,,-0.615,-18.1,-0.097,,0,2565504,,closure.rst
r13,94e0e94,24,sign-off (SIGNOFF FAIL: record; open: slack and electrical),,,,-0.644,-24.3,0.001,,0,2565504,57.9,closure.rst
e9,94e0e94,24,ECO on r13's router database without setup repair (ECO's own extraction),,,,-0.671,,-0.048,,0,2565504,,closure.rst
r14,76dd21a,24,synthesis (outline step),,47490,,,,,,,,,closure.rst
r14,76dd21a,24,placement,,,,-0.693,-32.2,,,,2565504,,closure.rst
r14,76dd21a,24,clock tree,,,,-0.893,-52.1,0.050,,,2565504,,closure.rst
r14,00b79d3,24,global route after its repair,,,,-1.626,-308.3,0.052,0,,2565504,,closure.rst
r14,00b79d3,24,detailed route (router database),,,,-1.306,,0.002,,5,2565504,,closure.rst
r14,8f23bf0,24,ECO (ECO's own extraction),,,,-1.506,-89.5,-0.058,,0,2565504,,closure.rst
r14,8f23bf0,24,sign-off (SIGNOFF FAIL: record; open: slack and electrical; with --record SIGNOFF OPEN),,,,-1.506,-89.7,-0.058,,0,2565504,58.9,closure.rst
d0,94e0e94,24,placement (placement only; r12's flow and RTL),,,,-0.458,-8.6,,,,2565504,,closure.rst
d3,b905e13,24,placement (placement only; the 16-bit count of 94e0e94 in this flow),,,,-0.458,-8.6,,,,2565504,,closure.rst
d2,b905e13,24,placement (placement only; fse_func.sdc of 94e0e94),,,,-0.693,-32.2,,,,2565504,,closure.rst
r15a,f4c277a,24,placement,,,,-0.773,-28.2,,,,2565504,,closure.rst
r15a,f4c277a,24,clock tree,,,,-0.901,-45.5,0.050,,,2565504,,closure.rst
r15a,f4c277a,24,global route (stopped: GRT-0116),,,,,,,1,,2565504,,closure.rst
r15b,1e0d78b,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r15b,1e0d78b,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r15b,1e0d78b,24,global route before its repair (repair stopped: EST-0104),,,,-2.620,-376.0,-0.236,0,,2565504,,closure.rst
r17,7901a9f,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r17,7901a9f,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r17,7901a9f,24,global route after its repair,,,,-1.486,-278.6,0.033,0,,2565504,,closure.rst
r17,7901a9f,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r17,7901a9f,24,ECO (ECO's own extraction),,,,-1.089,-43.2,0.025,,0,2565504,,closure.rst
r17,7901a9f,24,sign-off (SIGNOFF FAIL: record; open: slack and electrical; with --record SIGNOFF OPEN),,,,-1.089,-43.2,0.025,,0,2565504,59.0,closure.rst
r18,12e9e9f,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r18,12e9e9f,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r18,12e9e9f,24,global route after its repair,,,,-1.486,-278.6,0.033,0,,2565504,,closure.rst
r18,12e9e9f,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r18,12e9e9f,24,ECO (ECO's own extraction),,,,-1.007,-42.8,-0.009,,0,2565504,,closure.rst
r18,12e9e9f,24,sign-off (SIGNOFF FAIL: electrical on a stale pending row and record; open: slack; with --record SIGNOFF OPEN),,,,-1.007,-42.8,-0.009,,0,2565504,59.0,closure.rst
x1,b03b991,24,ECO on r18's router database with runs/patches/eco_routed_guides_x1.patch: the routed database's guides back on every net that the edits left (ECO's own extraction; 14 router markers left),,,,-1.045,-41.8,-0.033,,14,2565504,,closure.rst
x2,b03b991,24,ECO on r18's router database with runs/patches/eco_routed_guides_x2.patch: as x1 but the clock nets keep the ECO's new guides (ECO's own extraction),,,,-0.975,-40.5,-0.003,,0,2565504,,closure.rst
x3,b03b991,24,ECO on r18's router database with sizing rounds of repair_timing on the extracted routes (stopped: signal 11 in grt::GlobalRouter::addDirtyNet at the first sizing move),,,,,,,,,2565504,,closure.rst
x4,b03b991,24,ECO as x3 with split moves (stopped as x3),,,,,,,,,2565504,,closure.rst
x5,c826a4c,24,ECO on r18's router database (ECO's own extraction),,,,-0.984,-39.0,0.008,,0,2565504,,closure.rst
x6,c826a4c,24,ECO as x5 with FSE_ECO_SETUP_MOVES=sizeup;swap;split (stopped after its repair matched x5's figure for figure),,,,,,,,,2565504,,closure.rst
x7,4808000,24,ECO on r18's router database (ECO's own extraction),,,,-0.876,-41.3,0.004,,0,2565504,,closure.rst
r19,c826a4c,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r19,c826a4c,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r19,c826a4c,24,global route after its repair,,,,-1.486,-278.6,0.033,0,,2565504,,closure.rst
r19,c826a4c,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r19,c826a4c,24,ECO (ECO's own extraction),,,,-0.984,-39.0,0.008,,0,2565504,,closure.rst
r19,c826a4c,24,sign-off (SIGNOFF FAIL: electrical and record; open: slack),,,,-0.984,-39.0,0.008,,0,2565504,59.0,closure.rst
r20,4808000,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r20,4808000,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r20,4808000,24,global route after its repair,,,,-1.486,-278.6,0.033,0,,2565504,,closure.rst
r20,4808000,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r20,4808000,24,ECO (ECO's own extraction),,,,-0.876,-41.3,0.004,,0,2565504,,closure.rst
r20,4808000,24,sign-off (SIGNOFF FAIL: electrical and record; open: slack; no --record run),,,,-0.876,-41.2,0.004,,0,2565504,59.1,closure.rst
y1,115a25f,24,ECO on r19's router database (ECO's own extraction),,,,-0.656,-16.9,-0.071,,0,2565504,,closure.rst
y2,115a25f with FSE_ECO_CAPTURE_OUT_KEEP=0.25,24,ECO on r19's router database (ECO's own extraction),,,,-0.632,-21.8,-0.077,,0,2565504,,closure.rst
y3,cf8fe46 with FSE_ECO_SIZE_PASSES=2,24,ECO on r19's router database (ECO's own extraction),,,,-0.477,-19.8,0.009,,0,2565504,,closure.rst
y4,0878174 with FSE_ECO_SIZE_PASSES=2,24,ECO on r19's router database (ECO's own extraction),,,,-0.447,-17.1,0.006,,0,2565504,,closure.rst
r21,0878174,24,placement,,,,-0.290,-12.5,,,,2565504,,closure.rst
r21,0878174,24,clock tree,,,,-0.667,-33.9,0.050,,,2565504,,closure.rst
r21,0878174,24,global route after its repair,,,,-1.486,-278.6,0.033,0,,2565504,,closure.rst
r21,0878174,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r21,0878174,24,ECO (ECO's own extraction),,,,-0.660,-20.9,-0.057,,0,2565504,,closure.rst
r21,0878174,24,sign-off (SIGNOFF FAIL: electrical on a stale pending row and record; open: slack),,,,-0.660,-20.9,-0.057,,0,2565504,59.2,closure.rst
r22,5dec5b7,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r22,5dec5b7,24,ECO (ECO's own extraction),,,,-0.447,-17.1,0.006,,0,2565504,,closure.rst
r22,5dec5b7,24,sign-off (SIGNOFF FAIL: electrical on a stale pending row and record; open: slack),,,,-0.447,-17.1,0.006,,0,2565504,59.2,closure.rst
z1,b948ce5,24,ECO on r19's router database with the router's clock routes held as special wires (stopped: 5516 router violations after ten passes),,,,,,,,5516,2565504,,closure.rst
keep1,7b3fc49,24,two detailed-route passes on r19's router database with every wire but the clock nets' removed (all 1545 clock wires kept; router markers after the second pass),,,,,,,,1887,2565504,,closure.rst
z3,7b3fc49,24,ECO on r19's router database with the clock routes kept and four detours routed again (ECO's own extraction),,,,-0.545,-17.3,-0.033,,0,2565504,59.3,closure.rst
z5,d7b4252,24,ECO on r19's router database with the clock routes kept and the extraction read again after the ECO's global route (ECO's own extraction),,,,-0.505,-13.9,0.076,,0,2565504,59.2,closure.rst
z6,15e6ba1 with FSE_ECO_KEEP_SRAM_NETS=1,24,ECO on r19's router database with the clock and SRAM input routes kept and the extraction read again after the ECO's global route (ECO's own extraction),,,,-0.521,-14.6,0.067,,0,2565504,59.2,closure.rst
r26,d7b4252,24,detailed route (router database),,,,-1.132,-31.9,-0.062,,10,2565504,,closure.rst
r26,d7b4252,24,ECO (ECO's own extraction),,,,-0.505,-13.9,0.076,,0,2565504,,closure.rst
r26,d7b4252,24,final report (stopped: PSM-0069 on eight capture delay cells off the rails; no sign-off),,,,,,,,,2565504,,closure.rst
z7,0b7f7fc,24,ECO on r19's router database with the options of design review C20 and C21 off (ECO's own extraction),,,,-0.447,-17.1,0.006,,0,2565504,,closure.rst
z8,c5c6f2b with FSE_ECO_CLOCK_HOLD=1 FSE_ECO_KEEP_SRAM_NETS=1 FSE_ECO_EXTRACTION_AFTER_GRT=1,24,ECO on r19's router database with the mended clock buffer lock (ECO's own extraction),,,,-0.562,-17.4,0.069,,0,2565504,59.2,closure.rst
