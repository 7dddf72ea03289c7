run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,grout_bank,synthesis,-0.048,,,,,6089.4,2230,first synthesis at 937.5 MHz; area includes the 5852 um2 of macros; estimate before layout
synth-1,2026-12-25,grout_engine,synthesis,-0.059,,,,,3427.0,24352,16 release contexts; estimate before layout
synth-1,2026-12-25,grout_dir,synthesis,-0.324,,,,,3081.7,15932,top cells only; partitions as black boxes; rst_n to east outputs and the scan pass-through not yet excepted
place-1,2026-12-25,grout_bank,place_detail,0.077,0.000,-0.046,,,495.9,4426,cells after scan swap and repair; utilization 54.2%
place-1,2026-12-25,grout_engine,place_detail,-0.024,-0.046,-0.049,,,3951.3,26780,utilization 55.6%
place-1,2026-12-25,grout_dir,place_detail,0.056,0.000,,,,4119.3,26463,run without the unconstrained-endpoint check (101 egress bits held constant by the engine)
clock-1,2026-12-25,grout_bank,clock,0.081,0.000,0.005,0,,528.8,4764,trial global route without overflow; hold 4.0% of cell area
clock-1,2026-12-25,grout_engine,clock,0.022,0.000,0.005,17,,4256.1,29350,trial global route overflow 17
clock-1,2026-12-25,grout_dir,clock,0.080,0.000,0.000,69,,4310.6,27834,trial global route overflow 69
