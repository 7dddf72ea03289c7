run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,grout_bank,synthesis,-0.048,,,,,6089.4,2230,first synthesis at 937.5 MHz; area includes the 5852 um2 of macros; estimate before layout
synth-1,2026-12-25,grout_engine,synthesis,-0.059,,,,,3427.0,24352,16 release contexts; estimate before layout
synth-1,2026-12-25,grout_dir,synthesis,-0.324,,,,,3081.7,15932,top cells only; partitions as black boxes; rst_n to east outputs and the scan pass-through not yet excepted
place-1,2026-12-25,grout_bank,place_detail,0.077,0.000,-0.046,,,495.9,4426,cells after scan swap and repair; utilization 54.2%
place-1,2026-12-25,grout_engine,place_detail,-0.024,-0.046,-0.049,,,3951.3,26780,utilization 55.6%
place-1,2026-12-25,grout_dir,place_detail,0.056,0.000,,,,4119.3,26463,stopped by the unconstrained-endpoint check (101 egress bits held constant by the engine); figures from an unchecked copy
clock-1,2026-12-25,grout_bank,clock,0.081,0.000,0.005,0,,528.8,4764,trial global route without overflow; hold 4.0% of cell area
clock-1,2026-12-25,grout_engine,clock,0.022,0.000,0.005,17,,4256.1,29350,trial global route overflow 17
clock-1,2026-12-25,grout_dir,clock,0.080,0.000,0.000,69,,4310.6,27834,trial global route overflow 69
route-1,2026-12-25,grout_bank,signoff,0.102,0.000,0.007,0,0,489.2,3170,whole sign-off run; static drop 1.20% at the register file against the 1% share; 4 inputs without port buffers
route-1b,2026-12-25,grout_bank,signoff,0.119,0.000,0.009,0,0,,,ir electrical slack and routing only; register file strapped on M5 at 1.08 um and every port buffered; drop 0.49%
route-2,2026-12-25,grout_engine,signoff,0.038,0.000,0.006,0,0,4318.8,30050,whole sign-off run; 10 SE pins of one scan_en branch at 0.326 ns against 0.32; bench not built for want of the SRAM macros in the configuration
route-3,2026-12-25,grout_dir,signoff,0.121,0.000,0.006,0,0,4736.5,36383,whole run stopped at 748 s in drc; 101 scan_en tree pins over the slew limit behind an HB1 cell used as a buffer; flow figures
place-2,2026-12-25,grout_dir,place_detail,0.037,0.000,-0.001,,,,,egress registers only carried fields; epoch table next states precomputed (see place-2.rst)
route-4,2026-12-25,grout_bank,signoff,0.122,0.000,0.009,0,0,496.9,3210,whole sign-off run; every layout and timing check passes; drop 0.49%
route-4,2026-12-25,grout_engine,signoff,0.034,0.000,0.009,0,0,4806.8,33062,whole sign-off run; every layout and timing check passes; drop 0.18%
route-4,2026-12-25,grout_dir,signoff,0.141,0.000,0.009,0,0,4430.6,27413,whole sign-off run; M7 at 5.4 um and partition halo of 1 um; drop 1.53%; only levels and goals fail
synth-2,2026-12-25,grout_bank,synthesis,,,,,,6089.4,2230,frozen RTL f37fab3; area includes the macros
synth-2,2026-12-25,grout_engine,synthesis,,,,,,4397.0,32508,frozen RTL f37fab3; 32 release contexts and packet pairing
synth-2,2026-12-25,grout_dir,synthesis,,,,,,2879.1,15031,frozen RTL f37fab3; top cells only
route-5,2026-12-25,grout_bank,signoff,0.122,0.000,0.009,0,0,496.9,3210,frozen RTL; SIGNOFF OPEN (mutants 24 of 30)
route-5,2026-12-25,grout_engine,signoff,0.037,0.000,0.010,0,0,5414.1,38743,frozen RTL; SIGNOFF PASS
route-5,2026-12-25,grout_dir,signoff,0.148,0.000,0.009,0,0,4632.8,28606,frozen RTL; SIGNOFF OPEN (levels: the bank's run is open)
checks-5,2026-12-25,flat,own checks,0.050,0.000,0.0075,,,12034.4,80189,flat setup and hold at SS and FF; skew 94.7 ps at SS; scan 16 chains clean
xcheck-1,2026-12-25,grout_dir,four-state,,,,,,,,fails on a copy with the credit counter's reset removed; passes on the unchanged copy
clock-1,2026-12-25,grout_dir,clock,0.147,0.000,0.009,0,0,,,route-5 top with a BUFx12f at each partition clock pin; skew 76.6 ps at SS (94.7 before) and 48.0 ps at FF
handoff-1,2026-12-25,grout_dir,handoff,,,,,,,,views of every level from the route-5 layouts; top abstract read back against flat timing: 3480 port arcs within 2.6 ps optimistic and 6.9 ps pessimistic
power-1,2026-12-25,grout_dir,power,0.149,0.000,0.0083,0,0,,,route-5 layouts with the bump-fed grid; drop 1.39% VDD and 1.24% VSS at the bumps (3.68% and 3.80% on the old grid); power from the heaviest phases: engine 4.93 mW top 151.2 mW
route-6,2026-12-25,grout_bank,signoff,0.138,0.000,0.0058,0,0,499.1,3250,make signoff on a clean checkout of 672c758; SIGNOFF PASS; mutants 29 of 30
route-6,2026-12-25,grout_engine,signoff,0.033,0.000,0.0083,0,0,5307.7,37821,make signoff on a clean checkout of 672c758; SIGNOFF PASS; six scan chains
route-6,2026-12-25,grout_dir,signoff,0.154,0.000,0.0089,0,0,4173.1,23489,make signoff on a clean checkout of 672c758; SIGNOFF PASS; drop 1.59% at the bumps
checks-6,2026-12-25,flat,own checks,0.032,0.000,0.0084,,,11477.3,74310,flat setup and hold at SS and FF; skew 74.2 ps at SS and 48.9 ps at FF; 16 chains clean; longest 1097
handoff-2,2026-12-25,grout_dir,handoff,,,,,,,,views of every level from route-6 (672c758); top abstract read back: 3480 port arcs within +2.0 and -8.3 ps
xcheck-2,2026-12-25,grout_dir,four-state,,,,,,,,make xcheck on the RTL of 672c758 (six engine chains and the vector queue fix): XCHECK PASS
release-1,2026-12-25,grout_bank,release,0.138,0.000,0.0058,0,0,499.1,3250,signoff run --release on the route-6 layouts of 672c758; SIGNOFF PASS
release-1,2026-12-25,grout_engine,release,0.033,0.000,0.0083,0,0,5307.7,37821,signoff run --release on the route-6 layouts of 672c758; SIGNOFF PASS
release-1,2026-12-25,grout_dir,release,0.154,0.000,0.0089,0,0,4173.1,23489,signoff run --release on the route-6 layouts of 672c758; SIGNOFF PASS
scan-1,2026-12-25,grout_dir,place_global,,,,,,,,engine six chains and bank chains as top segments; longest 1097 against a mean of 1011.7 (8.4%); 10.97 us a load
bankbench-1,2026-12-25,grout_bank,bench,,,,,,,,bank's own bench: mutants 29 of 30 and control 19 of 20; lines and branches 100%
route-7,2026-12-26,grout_bank,signoff,0.091,0.000,0.0179,0,0,514.2,3479,release 1.1: make signoff on a clean checkout of 7e9c490; SIGNOFF PASS; 4 spare clusters
route-7,2026-12-26,grout_engine,signoff,0.035,0.000,0.0152,0,0,5554.3,40660,release 1.1: make signoff on a clean checkout of 7e9c490; SIGNOFF PASS; 39 spare clusters; hold ECO stage
route-7,2026-12-26,grout_dir,signoff,0.159,0.000,0.0128,0,0,4313.6,25529,release 1.1: make signoff on a clean checkout of 7e9c490; SIGNOFF PASS; 30 spare clusters; drop 1.69% at the bumps
checks-7,2026-12-26,flat,own checks,0.037,0.000,0.0128,,,11924.9,80105,flat setup and hold at SS and FF; skew 70.0 ps at SS and 49.2 ps at FF; 16 chains clean with 85 spare flops; longest 1102
release-2,2026-12-26,grout_bank,release,0.091,0.000,0.0179,0,0,514.2,3479,release 1.1: signoff run --release on the route-7 layouts of 7e9c490; SIGNOFF PASS
release-2,2026-12-26,grout_engine,release,0.035,0.000,0.0152,0,0,5554.3,40660,release 1.1: signoff run --release on the route-7 layouts of 7e9c490; SIGNOFF PASS
release-2,2026-12-26,grout_dir,release,0.159,0.000,0.0128,0,0,4313.6,25529,release 1.1: signoff run --release on the route-7 layouts of 7e9c490; SIGNOFF PASS
handoff-3,2026-12-26,grout_dir,handoff,,,,,,,,views of every level from route-7 (7e9c490): VIEWS PASS; READBACK FAIL on 11 AHB read-data hold arcs (12.3 to 15.3 ps pessimistic against 10 ps)
eco-1,2026-12-26,grout_dir_eco,signoff,0.074,0.000,0.0128,0,0,4313.6,25529,release 1.2: metal-only change on the routed top of release 1.1 (5919f83); SIGNOFF PASS; 15 spares rewired; 0 cells added removed or moved; own checks pass
handoff-4,2026-12-26,grout_dir,handoff,,,,,,,,release 1.2 views (top from the changed layout): VIEWS PASS; READBACK FAIL on the same 11 AHB read-data hold arcs as handoff-3
release-3,2026-12-26,grout_bank,release,0.091,0.000,0.0179,0,0,514.2,3479,release 1.2 base: signoff run --release in the eco-1 build; SIGNOFF PASS
release-3,2026-12-26,grout_engine,release,0.035,0.000,0.0152,0,0,5554.3,40660,release 1.2 base: signoff run --release in the eco-1 build; SIGNOFF PASS
release-3,2026-12-26,grout_dir,release,0.159,0.000,0.0128,0,0,4313.6,25529,release 1.2 base: signoff run --release in the eco-1 build; SIGNOFF PASS
eco-2,2026-12-26,grout_dir_eco,signoff,0.074,0.000,0.0128,0,0,4313.6,25529,release 1.2 whole: one make signoff on a clean clone of 7dde44f (93.1 min); SIGNOFF PASS on all four configurations; own checks pass on both assemblies; figures equal to route-7 and eco-1
release-4,2026-12-26,grout_dir_eco,release,0.074,0.000,0.0128,0,0,4313.6,25529,release 1.2: make release in the eco-2 build (86.3 min); SIGNOFF PASS at grout_bank grout_engine grout_dir and grout_dir_eco
handoff-5,2026-12-26,grout_dir,handoff,,,,,,,,release 1.2 views in the eco-2 build: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) and grout_engine (4796); READBACK FAIL at grout_dir on the same 11 AHB read-data hold arcs
handoff-6,2026-12-26,grout_dir,handoff,,,,,,,,release 1.2 views in the eco-2 build at 30507a2 (gate inputs timed one at a time): VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
eco-3,2026-12-26,grout_dir_eco,signoff,0.074,0.000,0.0128,0,0,4313.6,25529,release 1.2 whole again: one make signoff on a clean clone of 30507a2 (104.9 min); SIGNOFF PASS on all four configurations; own checks pass on both assemblies; every final DEF equal to eco-2
release-5,2026-12-26,grout_dir_eco,release,0.074,0.000,0.0128,0,0,4313.6,25529,release 1.2: make release in the eco-3 build (87.9 min); SIGNOFF PASS at grout_bank grout_engine grout_dir and grout_dir_eco
handoff-7,2026-12-26,grout_dir,handoff,,,,,,,,release 1.2 views in the eco-3 build: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
model-1,2026-12-26,protocol,model,,,,,,,,make model on a492294: 11 runs as expected; release 1.2 store rule passes (1519052 states); the first run without the walk rule failed on data
classes-1,2026-12-26,all,place_detail and final,,,,,,,,release 1.2 RTL laid out at 937.5 ps (d74d757): every path class meets in the router's timer; counter +74.6 ps placed and +46.1 ps routed; no RTL change
route-8,2026-12-26,grout_bank,signoff,0.1769,0.000,0.0168,0,0,529.1,3705,release 2.0 run of record at deae3b4 (134.9 min); SIGNOFF PASS; +47.8 ps setup at 1066.7 MHz (grout_bank_1067 PASS)
route-8,2026-12-26,grout_engine,signoff,0.1385,0.000,0.0156,0,0,5647.8,41760,release 2.0 at deae3b4; SIGNOFF PASS; +9.4 ps setup at 1066.7 MHz (grout_engine_1067 PASS); mutants 27/30 and 26/30
route-8,2026-12-26,grout_dir,signoff,0.2038,0.000,0.0140,0,0,4304.3,24987,release 2.0 at deae3b4; SIGNOFF PASS; +74.7 ps setup at 1066.7 MHz (grout_dir_1067 PASS); IR VDD 1.98% at 1066.7 MHz
checks-8,2026-12-26,flat,own checks,0.0437,0.000,0.0140,,,12068.7,81567,own checks at both grades pass (final-937 and final-1067); flat setup +43.7 ps joint / +44.1 ps single at 1066.7 MHz and +172.8 / +173.2 at 937.5 MHz; skew 75.1 ps SS
handoff-8,2026-12-26,grout_dir,handoff,,,,,,,,release 2.0 views at deae3b4 with SDC per mode and grade: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
release-6,2026-12-26,grout_dir,release,0.0747,0.000,0.0140,0,0,4304.3,24987,release 2.0: the release bars of make release on the route-8 build at deae3b4; SIGNOFF PASS at all six configurations (partitions 69.7 min and tops 73.1 min)
place-3,2026-12-26,grout_dir,place_detail,0.0551,0.000,0.0026,,,3913.9,25572,setup repair at the top's detailed placement (8e0e8cc): placed worst slack -259.6 to +55.1 ps with ideal clocks; partitions unchanged; quick sign-off +64.8 ps setup at 1066.7 MHz and +12.4 ps hold at FF
route-9,2026-12-27,grout_bank,signoff,0.1769,0.000,0.0168,0,0,529.1,3705,release 2.0 run of record at 8e0e8cc (137.6 min); SIGNOFF PASS; layout and figures as route-8; +47.8 ps setup at 1066.7 MHz (grout_bank_1067 PASS)
route-9,2026-12-27,grout_engine,signoff,0.1385,0.000,0.0156,0,0,5647.8,41760,release 2.0 at 8e0e8cc; SIGNOFF PASS; layout and figures as route-8; +9.4 ps setup at 1066.7 MHz (grout_engine_1067 PASS); mutants 27/30 and 26/30
route-9,2026-12-27,grout_dir,signoff,0.1939,0.000,0.0124,0,0,4318.6,25693,release 2.0 at 8e0e8cc; SIGNOFF PASS; +64.8 ps setup at 1066.7 MHz (grout_dir_1067 PASS); IR VDD 1.97% at 1066.7 MHz; port registers within 8.1 ps of the mean
checks-9,2026-12-27,flat,own checks,0.0437,0.000,0.0124,,,12083.0,82273,own checks of route-9 at both grades pass (final-937 and final-1067); flat setup +43.7 ps joint / +44.1 ps single at 1066.7 MHz and +172.8 / +173.2 at 937.5 MHz; hold FF +12.4 ps; skew 68.0 ps SS
release-7,2026-12-27,grout_dir,release,0.0648,0.000,0.0124,0,0,4318.6,25693,release 2.0: the release bars of make release on the route-9 build at 8e0e8cc; SIGNOFF PASS at all six configurations (partitions 94.7 min and tops 63.4 min); make release as one command then passed too (151.5 min)
handoff-9,2026-12-27,grout_dir,handoff,,,,,,,,release 2.0 views at 8e0e8cc with SDC per mode and grade: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
model-2,2026-12-27,protocol,model,,,,,,,,make model on 8e0e8cc: 11 runs as expected; passing runs explore the same states as model-1
power-2,2026-12-27,grout_dir,power,,,,,,,,release 2.0 measured by power group on route-9: bank 35.30 mW (macros 33.58) and top 155.69 mW at 937.5 MHz; each sharer clock pin 2.54 mW; sharer macros access in 41.0 to 44.9% of cycles; the dirty macro in every cycle
flatcheck-1,2026-12-27,flat,own checks,0.0437,0.000,0.0124,,,,,flat check classes its unannotated drivers at SS and FF on route-9: 2079 at each (1955 spare cell outputs; 120 unloaded ports and adder outputs; 4 unused tie cells); none held by case analysis and none on a loaded switching net; a doctored engine SPEF fails at FF
mutants-1,2026-12-27,grout_engine,mutants,,,,,,,,no sign-off run; route-9 engine mutants read: 27/30 at 937.5 MHz and 26/30 at 1066.7 MHz against a bar of 85% (26 of 30); survivors 6 26 28 at both grades and 23 at 1066.7 MHz; a directed case catches 23 on a scratch copy; 6 hidden by the two-state index truncation; 26 and 28 change only timing and order left free
route-10,2026-12-27,grout_bank,signoff,0.2061,0.000,0.0187,0,0,520.6,3477,release 2.1 run of record at eae6d78 (170.9 min); SIGNOFF PASS; gated SRAM clocks; 29.39 mW (35.30) at 937.5 MHz and 33.38 mW (40.09) at 1066.7 MHz; +77.0 ps setup at 1066.7 MHz; mutants 30/30 and 19/20
route-10,2026-12-27,grout_engine,signoff,0.1723,0.000,0.0175,0,0,5500.7,39831,release 2.1 at eae6d78; SIGNOFF PASS; +43.2 ps setup at 1066.7 MHz (+9.4 in route-9); scan chains ordered by clock gate; hold cells 3.53%; SLVT 2.03%; mutants 27/30 and 26/30
route-10,2026-12-27,grout_dir,signoff,0.1884,0.000,0.0121,0,0,4283.1,24938,release 2.1 at eae6d78; SIGNOFF PASS; 131.84 mW (155.69) at 937.5 MHz and 149.71 mW (176.81) at 1066.7 MHz; IR VDD 1.87% at 1066.7 MHz (target 1.80% missed); port registers within 14.8 ps of the mean
checks-10,2026-12-27,flat,own checks,0.0488,0.000,0.0118,,,11866.1,78677,own checks of route-10 at both grades pass (final-937 and final-1067); flat setup +48.8 ps joint / +48.9 ps single at 1066.7 MHz and +177.9 / +178.0 at 937.5 MHz; hold FF +11.8 ps; hold cells 3.72%; SLVT 1.33%; skew 71.7 ps SS
handoff-10,2026-12-27,grout_dir,handoff,,,,,,,,release 2.1 views at eae6d78 with SDC per mode and grade: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
release-8,2026-12-27,grout_dir,release,0.0593,0.000,0.0121,0,0,4283.1,24938,release 2.1: the release bars of make release on the route-10 build at eae6d78; SIGNOFF PASS at all six configurations (partitions 126.8 min and tops 92.2 min); started by hand in the order of make release
route-11,2026-12-27,grout_bank,signoff,0.2176,0.000,0.0182,0,0,527.1,3603,release 2.2 run of record at 2862006 (243 min; make exited 2 as the top's 937.5 MHz run was killed for memory); SIGNOFF PASS at both grades (run again whole with the lock); macro setup and hold checks derated 10%: 55 ps windows; worst macro input hold +18.2 ps at FF; 29.37 / 33.36 mW; +88.5 ps setup at 1066.7 MHz; hold cells 6.52%; mutants 30/30 and 19/20
route-11,2026-12-27,grout_engine,signoff,0.1723,0.000,0.0175,0,0,5500.7,39831,release 2.2 at 2862006; SIGNOFF PASS at both grades with the lock not applicable (no locked files beside the clone); lock checked alone and in release-9; figures equal to route-10; mutants 27/30 and 26/30 with the 5-cycle credit return
route-11,2026-12-27,grout_dir,signoff,0.1875,0.000,0.0117,0,0,4278.3,24783,release 2.2 at 2862006; SIGNOFF PASS at 1066.7 MHz in the run of record and at 937.5 MHz in a second run alone on the same build; 149.70 mW at 1066.7 MHz; IR VDD 1.91% at 1066.7 MHz; port registers within 21.5 ps of the mean (plan 15 ps); packets 2000 per kcycle at a 5-cycle credit return; mutants 27/30 and 27/30
checks-11,2026-12-27,flat,own checks,0.0488,0.000,0.0117,,,11887.3,79026,own checks of route-11 at both grades pass (final-937 and final-1067); flat setup +48.8 ps joint / +48.9 ps single at 1066.7 MHz and +177.9 at 937.5 MHz; hold FF +11.7 ps; hold cells 4.12%; SLVT 1.39%; skew 75.5 ps SS; macro-window 55.0 ps against 50.0 ps under the constraints of bc51d56
handoff-11,2026-12-27,grout_dir,handoff,,,,,,,,release 2.2 views at 2862006 with SDC per mode and grade: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480)
release-9,2026-12-27,grout_dir,release,0.1875,0.000,0.0117,0,0,4278.3,24783,release 2.2: the release bars of make release on the route-11 build at 2862006; SIGNOFF PASS at all six configurations; release-grout_dir run again alone after the second sign-off run of grout_dir had recorded its figures
route-12,2026-12-28,grout_bank,signoff,0.2176,0.000,0.0182,0,0,527.1,3603,release 2.2 signed off whole: make signoff SIGNOFF_FLAGS=--record on a clean clone of 31045c5 ended with exit 0 after 204 min; SIGNOFF PASS at both grades with the lock; layouts and figures equal to route-11
route-12,2026-12-28,grout_engine,signoff,0.1723,0.000,0.0175,0,0,5500.7,39831,release 2.2 at 31045c5; SIGNOFF PASS at both grades with the lock (128 min; one-core timing audit per mode); figures equal to route-11
route-12,2026-12-28,grout_dir,signoff,0.1875,0.000,0.0117,0,0,4278.3,24783,release 2.2 at 31045c5; SIGNOFF PASS at both grades in the run of record (71 min side by side); port register spread 21.5 ps traced to the store pipe's stage-0 payload registers at the west edge (make port-spread PNR=openroad)
checks-12,2026-12-28,flat,own checks,0.0488,0.000,0.0117,,,11887.3,79026,own checks of route-12 at both grades pass (final-937 and final-1067); reports equal to checks-11 but for the folder line
handoff-12,2026-12-28,grout_dir,handoff,,,,,,,,release 2.2 views from route-12 at 31045c5: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480); views byte for byte those of handoff-11
release-10,2026-12-28,grout_dir,release,0.1875,0.000,0.0117,0,0,4278.3,24783,release 2.2: the release bars on the route-12 build at 31045c5 by the two commands of make release (partitions 123 min beside route-12's engine runs; tops 67 min after route-12's top runs); SIGNOFF PASS at all six configurations; record 22/22 bank 28/28 engine 29/29 top
route-13,2026-12-28,grout_bank,signoff,0.2176,0.000,0.0182,0,0,527.1,3603,release 2.3: make signoff SIGNOFF_FLAGS=--record on a clean clone of 35b283e ended with exit 0 after 203 min; SIGNOFF PASS at both grades with the lock; layout byte for byte route-12's
route-13,2026-12-28,grout_engine,signoff,0.1723,0.000,0.0175,0,0,5500.7,39831,release 2.3 at 35b283e; SIGNOFF PASS at both grades with the lock; layout byte for byte route-12's
route-13,2026-12-28,grout_dir,signoff,0.1906,0.000,0.0112,0,0,4158.5,23085,release 2.3 at 35b283e; SIGNOFF PASS at both grades; clock gate copy for the west-edge stage-0 payload registers; scan chains by clock gate; east edge M5 pair; drop at 1066.7 MHz 1.55% / 1.21%; hold cells 0.82%
checks-13,2026-12-28,flat,own checks,0.0488,0.000,0.0129,,,11767.5,77328,own checks of route-13 at both grades pass (final-937 and final-1067); port registers within -10.5 to +13.6 ps of their level's mean at SS and FF; top's drop at 1066.7 MHz under 1.80%
handoff-13,2026-12-28,grout_dir,handoff,,,,,,,,release 2.3 views from route-13 at 35b283e: VIEWS PASS; READBACK PASS at grout_bank (1204 arcs) grout_engine (4796) and grout_dir (3480); partition views those of handoff-12 but for date stamps
release-11,2026-12-28,grout_dir,release,0.1906,0.000,0.0112,0,0,4158.5,23085,release 2.3: the release bars on the route-13 build at 35b283e by the two commands of make release (partitions 139 min beside route-13's partition runs; tops 79 min after route-13's top runs); SIGNOFF PASS at all six configurations; record 22/22 bank 28/28 engine 29/29 top
