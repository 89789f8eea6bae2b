run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
r01_yosys_part_select,2026-12-19,bench,,,,,,,RTL as Yosys reads it failed the workload; DONOR and STEER written with a constant base
r02_synthesis_adders,2026-12-20,synthesis,1.99,,,,,519300,full adders mapped ahead of ABC; 63946 cells
r03_placement_fences,2026-12-20,place,-6.232,-198.691,,,,,lane fences over the stores; scan enable chain
r03_placement_fences,2026-12-20,place,-0.042,-0.267,0.166,0,,,fences to the halo; scan enable tree; trial global route 35.9% used
r03_placement_fences,2026-12-20,place,0.029,0.000,0.166,0,,2193228,repair after legalizing; trial global route 35.3% used 5.99 m
r04_flow_checks,2026-12-20,checks,,,,,,,planted faults each stop their stage
cts_clock_balance,2026-12-20,cts,0.086,0.000,0.100,,,2216228,placement of 01:45; gates and SRAM pins balanced by hand; 43 delay cells and 299 hold buffers
