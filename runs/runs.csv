run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
r01_yosys_part_select,2026-12-19,bench,,,,,,,RTL as Yosys reads it failed the workload; DONOR and STEER written with a constant base
r02_synthesis_adders,2026-12-20,synthesis,1.99,,,,,519300,full adders mapped ahead of ABC; 63946 cells
r03_placement_fences,2026-12-20,place,-6.232,-198.691,,,,,lane fences over the stores; scan enable chain
r03_placement_fences,2026-12-20,place,-0.042,-0.267,0.166,0,,,fences to the halo; scan enable tree; trial global route 35.9% used
r03_placement_fences,2026-12-20,place,0.029,0.000,0.166,0,,2193228,repair after legalizing; trial global route 35.3% used 5.99 m
r04_flow_checks,2026-12-20,checks,,,,,,,planted faults each stop their stage
cts_clock_balance,2026-12-20,cts,0.086,0.000,0.100,,,2216228,trial copy of the placement; gates and SRAM pins balanced by hand; 43 delay cells and 299 hold buffers
cts_clock_balance,2026-12-20,cts,0.130,0.000,0.100,,,2216228,placement of 03:51 in the flow folder; 43 delay cells; 299 hold buffers
global_route_repair,2026-12-20,global_route,-2.713,-927.651,-0.192,0,,2216228,before repair; finish_shift fan-out in the beamformer and the read-data crossing
global_route_repair,2026-12-20,global_route,-0.168,-2.972,0.047,0,,2244885,after repair in its own session; 5219 diodes; 149 slew and fanout violators left
r05_rtl_freeze_outline,2026-12-20,floorplan,,,,,,2048413,outline fixed at RTL freeze; die 2718.75 x 1706.72 um; starting utilization 45.09%
r06_frozen_route,2026-12-20,place,0.008,0.000,,,,,frozen netlist placed; 73873 cells
r06_frozen_route,2026-12-20,cts,0.105,0.000,0.100,,,,425 hold buffers; 59 delay cells balance gates and SRAM pins
r06_frozen_route,2026-12-20,global_route,-0.759,-309.525,0.000,0,,,before repair; 34.7% usage; 14 extra iterations
r06_frozen_route,2026-12-20,global_route,0.004,0.000,0.080,0,,,after repair; 373 buffers; 4158 diodes; 0 antenna nets
r06_frozen_route,2026-12-20,detail_route,,,,,54834,,stopped in iteration 3 (46001 at its midpoint); met1 shorts
cts_local_clock_buffers,2026-12-20,cts,0.130,0.000,0.100,,,2216228,netlist before freeze; stock tree and hand balance; 29 clock pins over 150 ps at tt; worst 0.354 ns
cts_local_clock_buffers,2026-12-20,cts,0.002,0.000,0.100,,,2217805,52 clock pins buffered locally; none over 150 ps at tt; worst 0.115 ns; 380 hold buffers
cts_local_clock_buffers,2026-12-20,global_route,-0.120,-0.520,0.075,0,,2236261,after repair with the local buffers; none over 150 ps at tt on the routed estimate; 54 slew pins over 0.75 ns
route_repair_slew_drivers,2026-12-20,global_route,0.012,0.000,0.081,0,,2236854,copy of the same routes; drivers sized up in three passes; setup margin 0.20 ns; no slew pins over 0.75 ns
r07_first_signoff,2026-12-20,signoff,-0.151,-4.782,0.060,0,4366,670679,first full sign-off on the capped route; 22 groups pass; routing lvs antenna drc slack clocks electrical fail
global_route_adjustments,2026-12-20,global_route,,,,13952,,,frozen netlist; adjustments 0.6 0.45 0.2 0.15; 51.9% usage after 50 extra iterations and 61 min; not kept
cts_local_clock_buffers,2026-12-20,global_route,0.128,0.000,0.075,0,,,frozen netlist on a copy of its placement; 51 clock pins buffered locally; worst clock pin 0.132 ns at tt; registers within 5.07 to 5.49 ns at ss
r08_closure_route,2026-12-20,place,0.031,0.000,0.166,,,2199200,lanes without fences; density 0.44 with one site of padding; store read buffers; peak cell density 44% per 100 um square
r08_closure_route,2026-12-20,place,-0.166,-0.166,0.166,,,2215070,fenced variant on the same settings; HPWL 4.48 m against 3.72 m; not kept
r08_closure_route,2026-12-20,cts,-0.473,-15.905,0.100,,,2231756,66 local clock buffers; 5 early registers delayed; 639 hold buffers
r08_closure_route,2026-12-20,global_route,-0.040,-0.040,0.075,0,,2240207,37.1% usage (met1 46.3% met4 18.5%); chain 7 scan enables on their own port buffers
r08_closure_route,2026-12-20,detail_route,,,,,0,,0 markers after 7 iterations in 23 min on 12 threads; 3 antenna rounds; 0 antenna nets; 5637 diodes
r09_route_eco,2026-12-20,route_eco,-0.150,-0.153,0.052,,,,sizing on extracted parasitics of the r08 route; 66 cells sized; route stopped with DRT-1010; not used
eco_clamp_trial,2026-12-20,eco_route,-0.151,-0.842,0.051,,18204,,clamp ECO on the r07 capped route; 1037 cells added and 15 moved against 400; 87 open diode nets; setup on placement parasitics
eco_clamp_trial,2026-12-20,eco_place,-0.715,,,,,,second trial on the r08 base; route stopped for time; no layout
eco_clamp_trial,2026-12-21,eco_place,0.026,0.000,0.005,,,,lean clamp patch on the r08 snapshot; 287 patch cells; 293 added and 1 moved against 400; stage E at +0.030 ns; placement parasitics; hold at ff
r10_route_eco_flow,2026-12-21,route_eco,0.073,0.000,0.046,0,0,,clock gates at their tree roots; ECO on extracted route: 4 nets split, 8 cells sized, 35 nets rerouted; 0 slew misses
r10_route_eco_flow,2026-12-21,signoff,0.070,0.000,0.053,,0,680225,SIGNOFF PASS zaurak_ics-base at 3e11de7; port skew 0.467 ns; IR 0.52% at ss
eco_clamp_trial,2026-12-21,eco_place,-0.039,-0.039,0.069,,3682,,lean clamp patch on the signed-off r10 base; 304 added 0 moved; scratch route of 456 nets stopped at 3682 markers after 7 iterations
r10_route_eco_flow,2026-12-21,signoff,0.070,0.000,0.053,,1687,,first sign-off of r10 at 8aed888: SIGNOFF FAIL on routing (1684 met3 Min_Area and 3 met1 NS_Metal: the ECO wrote its database after extraction dropped the router's patches); slack clocks electrical passed
r10_rebuild,2026-12-21,route_eco,0.073,0.000,0.046,0,0,,r10 built again from its sources on a new machine by make flow views; same figures as r10
r10_rebuild,2026-12-21,signoff,0.070,0.000,0.053,,0,680225,SIGNOFF PASS zaurak_ics-base at 61e1919 on the rebuilt layout; lock checked; runs/signoff.csv unchanged
eco_clamp_trial,2026-12-21,eco_place,-0.034,-0.037,0.020,,,,patch of 54cf3ee on the rebuilt base; 287 added 3 moved; sign-off equiv and rtl failed on the placed database (58 registers of the error ring)
eco_clamp_trial,2026-12-21,eco_place,-0.043,-0.157,0.020,,,,mended patch (61e1919); 308 added 12 moved 27 resized 37 removed; structure equiv rtl frozen pass on the placed database; placement parasitics; hold at ff
eco_clamp_trial,2026-12-21,eco_route,,,,,3165,,region release (3130 nets) on the mended patch; stopped at the close of the working period after eight iterations; not converged
eco_clamp_trial,2026-12-21,eco_route,,,,,2772,,every signal net released (84442 nets) on the mended patch; stopped at the close of the working period after nine iterations; not converged
r10_rebuild,2026-12-21,release,0.070,0.000,0.053,,0,680225,signoff run --release at 61e1919: SIGNOFF PASS zaurak_ics-base (30 groups)
eco_clamp_trial,2026-12-21,release,,,,,,,signoff run --release -D revision=clamp at 61e1919: SIGNOFF FAIL; 6 function groups pass; 24 groups without a layout; no record row
eco_clamp_trial,2026-12-21,eco_place,-1.411,-10.323,0.017,,,,fill limit 0.50 for every new cell: cells moved 27.6 um median and 90 um worst; -5.701 ns before repair; 47 moved 118 resized; route stopped after iteration 1 at 4682 markers (2878 in the stage E window)
eco_clamp_trial,2026-12-21,eco_place,-1.475,-52.267,0.069,,,,fill limit 0.45 for every new cell: moved 38.2 um median and 112 um worst; stopped before its route
eco_clamp_trial,2026-12-21,eco_place,-0.006,-0.010,0.020,,,,new cells placed by setup slack (fill 0.62 for flops and the 149 cells under 1 ns; 0.45 for the other 141); 308 added 11 moved 25 resized 37 removed; placement parasitics; hold at ff
eco_clamp_trial,2026-12-21,eco_route,,,,,4347,,region release with the base's guides on the slack-ordered placement; stopped after iteration 1 (about 2500 markers in the stage E window)
eco_clamp_trial,2026-12-21,eco_route,,,,458,0,,every signal net released with new guides from one global route: 36271 5484 3497 169 10 0 markers; 469 antenna nets; antenna repair crashed on the base's diode names; not used
eco_clamp_trial,2026-12-21,eco_route,,,,0,0,,region release (2762 base nets) with new guides from one global route: 6824 1040 739 98 5 0 markers in 11 min on 12 threads; 96 antenna nets; two antenna rounds with 341 diodes left 0 antenna nets and 0 markers
eco_clamp_trial,2026-12-21,route_eco,-5.305,-117.340,0.036,,11481,,flow route ECO stage on the clamped route (figures before it on the extraction at ss/ff): 193 nets split and 130 cells sized; its route of 685 nets stopped after iteration 0
eco_clamp_trial,2026-12-21,signoff,-5.305,-117.4,0.034,,0,683469,signoff run -D revision=clamp --record at 3fa905c on the ECO route without the route ECO stage: SIGNOFF FAIL (27 passed; goals failed only on a stale pending row; slack and electrical open); 324 cells added or moved
eco_clamp_trial,2026-12-21,signoff,,,,,,,signoff run -D revision=clamp --only frozen,goals at a440c18 with the corrected pending list: frozen 7 of 7; size goal passes (324); bench and outline goals not judged without their groups; no pending row left over
eco_clamp_trial,2026-12-22,eco_repair,0.228,,0.035,,,,repair on the extraction of the ECO route (before: -5.305 ns; 944 slew and capacitance misses): 34 drive-0 cells and 262 drivers sized; 7 fanout and 26 cannot-grow buffers; setup steps kept only where the endpoint gains; 33 cells added and 42 base cells moved; figures on the old wires
eco_clamp_trial,2026-12-22,eco_route,-0.527,-8.367,0.027,0,0,,route of the repair's 806 nets with the region released (6408 base nets; 7196 nets): 12712 1714 1171 59 2 2 0 markers; three antenna rounds with 430 diodes left 0 antenna nets; figures on its extraction; this is the clamped layout's route
eco_clamp_trial,2026-12-22,eco_route,-9.123,-255.258,0.031,315,0,,same repair routed with no base net released: 0 markers in five iterations and 150 diodes but the changed nets routed far round; not used
eco_clamp_trial,2026-12-22,eco_repair,-0.683,,0.011,0,0,,second round on the repaired route that only sized (123 cells; +0.034 ns before its route): its region route (4637 base nets released) made setup and slew worse (474 misses); not used
release_r13,2026-12-22,signoff,,,,,,,signoff run --release at d19bd16 in a fresh clone: base SIGNOFF PASS (30 groups); clamp SIGNOFF FAIL (28 passed; slack -0.527 ns, electrical 417 slew pins and goals 401 of 400 failed)
eco_clamp_trial,2026-12-22,signoff,-0.527,-8.379,0.026,,0,686263,signoff run -D revision=clamp --record at 056899f on the repaired clamped layout (build/signoff_clamp_r13): SIGNOFF FAIL (27 passed; slack and electrical open: 417 slew 5 capacitance 2 fanout pins at ss; goals failed: 401 cells added or moved against 400)
eco_clamp_trial,2026-12-22,global_route,-0.277,-1.549,,0,,,repair route guides at layer adjustments 0.35/0.25/0.05/0.05 (r13: -0.378 ns on global-route parasitics); the first route at those adjustments stalled at 435 markers after seven iterations in the window beside stage E; stopped
eco_clamp_trial,2026-12-22,global_route,-0.505,-5.747,0.056,0,,,repair route guides with global_route -critical_nets_percentage 30 (10%: the same guides as r13); not used
eco_clamp_trial,2026-12-22,global_route,-2.326,-95.983,0.002,441,,,repair route guides with every signal net released; overflow at the stores' pins; not used
eco_clamp_trial,2026-12-22,global_route,-7.506,-177.743,,0,,,patch placed at fill limits 0.50/0.40 (placement parasitics -0.826 ns after its repair); first route guides; r13 placement gives -5.735 ns; not used
eco_clamp_trial,2026-12-22,global_route,-3.383,-78.305,,0,,,patch placed at fill limits 0.55/0.40 with two sites of padding (placement parasitics -1.721 ns); first route guides; not used
eco_clamp_r14,2026-12-22,eco_route,-5.564,,0.050,0,0,,make eco-finish at 5fa922d: placement moves no base cell; first route 3290 nets 0 markers 0 antenna nets 362 diodes; extraction before repair (991 slew and capacitance misses)
eco_clamp_r14,2026-12-22,eco_repair,-0.417,-1.992,0.024,0,0,,repair route 7406 nets 0 markers 0 antenna nets 406 diodes; 395 of 400 cells against the base; 359 slew and capacitance misses in the timing view
eco_clamp_trial,2026-12-22,eco_repair,-0.828,,0.026,0,0,,second repair round on r14 (73 sized in place and 5 single-load buffers; 400 of 400) routed with the region released; 379 misses; not used
eco_clamp_trial,2026-12-22,eco_repair,-2.670,,0.018,55,0,,the same second round routed with nothing released (global overflow 55); 268 misses; not used
eco_clamp_r14,2026-12-22,signoff,-0.419,-2.015,0.022,,0,686280,signoff run -D revision=clamp --record in run r14 (build/signoff_clamp_r14): SIGNOFF OPEN (28 passed; slack open; electrical open: 358 slew and 1 capacitance pins at ss and 70 slew at tt); goals met with 395 cells added or moved
release_r14,2026-12-22,signoff,,,,,,,signoff run --release in a fresh clone of the commit that recorded r14 (made on another machine, its history not kept): base SIGNOFF PASS (30 groups); clamp SIGNOFF FAIL (29 passed; slack -0.419 ns and electrical 358 slew pins at ss failed; goals and record passed)
r15_make_signoff,2026-12-22,signoff,0.070,0.000,0.053,,0,680225,make signoff at 15b03ae in a clean checkout on a new machine: base rebuilt from its sources SIGNOFF PASS zaurak_ics-base (29 passed); figures equal to the recorded ones
r15_make_signoff,2026-12-22,signoff,-0.322,-1.185,0.024,,0,686390,same make signoff: clamped ECO 348 added 64 moved (412 of 400) 161 resized 36 removed; repair 8 fanout and 29 split buffers; 0 markers 407 diodes; SIGNOFF FAIL zaurak_ics-clamp (27 passed; goals failed; slack and electrical open: 431 slew 4 capacitance pins at ss and eco_fanout_0 at 22 of 20); own check bench-figures failed on a base run name (mended in de3b089)
r16_rebuild,2026-12-22,signoff,0.070,0.000,0.053,,0,680225,base rebuilt by make flow views from fa48583 on a new machine (about 2 h 25 min) and signed off with --record: SIGNOFF PASS zaurak_ics-base (29 passed); figures equal to the recorded ones; own checks pass
r16_eco_mean,2026-12-22,eco_repair,-0.530,,0.026,,0,,ECO chain of r15's scripts on the r16 base: every recorded stage figure equal to r15 (patch 293+18; repair 8 fanout 29 split 349 sized; 348 added 64 moved = 412 of 400; repair route 0 markers 407 diodes); patch byte-identical under PYTHONHASHSEED 0 1 7; sign-off stopped after 8 min
r16_eco_median,2026-12-22,eco_repair,0.233,,0.052,,,,new cells placed at the median of their nets' centres (d7d241c): ECO nets span 52261 um (was 61377); first route setup -3.145 ns (was -9.823) 755 misses (was 1015); after sizing before the repair route +0.233 ns 20 misses; 334 added 34 moved = 368 of 400
r16_eco_median_signoff,2026-12-22,signoff,-0.144,-0.264,0.035,,0,684964,full sign-off of the median-placement layout at d7d241c with --record: SIGNOFF FAIL zaurak_ics-clamp (26 passed; failed frozen and goals; open slack and electrical); size goal met 368 of 400 (334 added 34 moved; 109 resized 36 removed) and goals failed only on r15's stale pending row; frozen clock_tree failed on a fanout buffer of clkbuf_leaf_45 (mended in 7a223eb); 176 slew 1 capacitance pins at ss 2 slew at tt; DRC LVS routing antennas equivalence gatesim pass
r17_round2_trial_r16,2026-12-23,eco_repair,-0.026,-0.033,0.035,,0,,second repair round (sizing; buffers within the size goal's room with far loads given a buffer among them; only its own 113 nets routed with incremental guides) on r16's repaired route in a scratch folder: 177 slew and capacitance misses to 9; setup -0.137 to -0.026 ns; 389 of 400; 0 markers
r17a_eco,2026-12-23,eco_repair,-0.051,-0.111,0.055,,0,,make eco-finish at 04e8df5 from the placement of 7a223eb: first round 361 of 400 and -0.068 ns 190 misses on its route; second round 379 of 400 (13 buffers 32 sized 112 nets) -0.051 ns 37 misses on the repair report; 0 markers both routes
r17a_signoff,2026-12-23,signoff,-0.053,-0.116,0.057,,0,684910,sign-off of r17a (not recorded; r16 pending rows): SIGNOFF FAIL zaurak_ics-clamp 27 passed; frozen failed only on r16's stale pending row (clock tree holds); record failed on figures not recorded; slack open (3 endpoints lane 2) and electrical open (38 slew pins at ss worst 1.129 ns at a second-round buffer's load; none at tt ff; no capacitance or fanout miss); 379 of 400 added or moved 113 resized 36 removed; power 127.84 mW
r17_round2_trial_r17a,2026-12-23,eco_repair,0.216,0.000,0.054,,0,,second round of d18910e (half-way buffers of the driver's drive; buf_8 among more than four far loads; base hold delay cells on failing paths shortened where hold stays over 0.05 ns) on r17a's first round in a scratch folder: +0.219 ns before its route; +0.216 ns and 15 slew pins (worst 0.94 ns) on its extraction; 379 of 400; 0 markers
r17_eco,2026-12-23,eco_repair,0.219,0.000,0.052,,0,,make eco-finish eco-views eco-image eco-repair-report at d18910e: first round byte-identical to r17a's; second round +0.216 ns 15 misses (4 delay cells shortened 13 buffers 36 sized 123 nets); third round 2 buffers 3 sized 15 nets; repair report +0.219 ns 7 slew pins on one net; 346 added 35 moved = 381 of 400; 0 markers every route
r17_signoff,2026-12-23,signoff,0.215,0.000,0.057,,0,685010,sign-off of r17 with --record: SIGNOFF OPEN zaurak_ics-clamp 29 passed; open electrical (8 slew pins at ss worst 0.792 ns; seven on u_error_unit/error_i[2]'s net); slack frozen goals DRC LVS routing antenna equiv gatesim pass; 381 of 400 119 resized 36 removed; power 127.84 mW; own checks pass
r17_release,2026-12-23,signoff,0.215,0.000,0.057,,0,685010,release runs (--release; a release run may not also record): base SIGNOFF PASS zaurak_ics-base 30 passed; clamped SIGNOFF FAIL 29 passed failed electrical and record (it ran beside the recording run and compared with r16's figures)
r18_eco,2026-12-23,eco_repair,0.220,0.000,0.050,,0,,make eco-repair-report eco-finish eco-views eco-image at af35e7f (later rounds: a buf_8 beside a base flop takes its far loads; slews mended to 0.73 ns): first round byte-identical to r17; second round 18 buffers (7 beside scan flops) 45 sized 163 nets 385 of 400; third round 1 hold delay cell 2 buffers 13 nets; repair report +0.220 ns 0 slew or capacitance pins; 352 added 37 moved = 389 of 400; 0 markers every route
r18_signoff,2026-12-23,signoff,0.216,0.000,0.056,,0,685186,make signoff at b2e276e (flow and ECO stages taken as made; both sign-offs with --record): SIGNOFF PASS zaurak_ics-base 29 passed (figures unchanged); SIGNOFF PASS zaurak_ics-clamp 30 passed; 389 of 400 123 resized 36 removed; power 127.84 mW; own checks of both revisions pass
r18_release,2026-12-23,signoff,0.216,0.000,0.056,,0,685186,release runs at 623a627 (--release; each a run of its own after the recording runs): SIGNOFF PASS zaurak_ics-base 30 passed; SIGNOFF PASS zaurak_ics-clamp 31 passed; every figure equal to the record
r19_flow,2026-12-23,route_eco,-1.791,,0.040,0,0,,make flow views from an empty build folder on the sources of 5d48a27 (transmit load gated in core reset; held fields bounded by one period): held fields +4.40 ns at cts; route ECO sized full adders up unchecked and took setup at ss from -0.232 to -1.791 ns (runs/r19_transmit_reset_relayout.rst)
r19_route_eco_tries,2026-12-23,route_eco,0.066,0.000,-0.058,0,0,,route ECO reruns from 5_2_route: checked sizing up and down -0.227 then a clkbuf_16 beside delaybuf_68_clk for its far leaf +0.066 with hold -0.058 at ff; hold delay cells then +0.066/+0.017 (156ef91)
r19a_signoff,2026-12-23,signoff,-0.139,-0.139,,,,,sign-off of that base (not recorded; stopped after the slack group): scan_en to lane 3's clock gate SCE -0.139 ns at ss; the route ECO had read the port budgets on placement estimates
r19_route_eco_rounds,2026-12-23,route_eco,0.067,0.000,0.032,0,0,,route ECO with the SDC read again on the extraction and a slow clock buffer moved to its loads: one round -0.067 ns; second round on its extraction moved the gate's SCE to wire26381's net and added 15 hold cells: +0.067 ns hold +0.032 ns (df8ba40)
r19b_signoff,2026-12-23,signoff,0.060,0.000,0.030,,0,681659,signoff run --record of that base: SIGNOFF FAIL zaurak_ics-base 28 passed; clocks failed on the clk port-register spread 0.566 ns at ss against 0.5 ns (26 of 5330 over)
r19_base_signoff,2026-12-23,signoff,0.060,0.000,0.031,,0,,second route ECO round also gives 75 early flops clock delay cells (ad1603f): spread 0.428 ns; signoff run --record: SIGNOFF PASS zaurak_ics-base 29 passed; own checks of the base pass (clock report three corners; floorplan 88 of 88; views 34 of 34; four-state; scan shift 8 chains; bench figures)
r20a_clamp_on_r19,2026-12-24,signoff,0.096,0.000,0.026,0,0,,clamped ECO (63fac90: later rounds' nets made again for new guides; setup steps held to the slew and capacitance limits) on r19's base: 0 markers in every route; 379 of 400; full signoff run not recorded: every group passed but the two pending rows (nothing failed under them) and the record of r18
r20b_clean_ee9228e,2026-12-24,route_eco,0.055,0.000,0.030,0,0,,make signoff from a clean checkout of ee9228e: same bytes as r19 to 5_2_route; route ECO round 1 with the committed 600 um reach moved lane 3's SCE and routed 41 nets; 31 pins over the slew limit after round 2 (frame-sequencer nets of 1100 um with 30 diodes at 0.78 ns); stopped in the ECO's first repair route
r20_base_signoff,2026-12-24,signoff,0.051,0.000,0.029,,0,682090,route ECO with far slow loads buffered half way (d8c49d5) on the clean run's route: 0 slew misses; signoff run --record: SIGNOFF PASS zaurak_ics-base 29 passed; port spread 0.422 ns; 82613 placed cells
r20_clamp_signoff,2026-12-24,signoff,0.037,0.000,0.025,0,0,687760,clamped ECO at aae7c33 (guide check on pin shapes) on r20's base: 0 markers in every route; 383 of 400 (351 added 32 moved); signoff run --record: SIGNOFF PASS zaurak_ics-clamp 30 passed; own checks of both revisions pass
r21_make_signoff,2026-12-24,signoff,0.051,0.000,0.029,0,0,682094,one make signoff from a clean checkout of d820912 (3 h 15 min): every database of both revisions the same bytes as r20's; SIGNOFF PASS zaurak_ics-base 29 passed; port spread 0.422 ns; mutants 96.7% and 85% (proof of mutant 100 unfinished); own checks pass
r21_make_signoff,2026-12-24,signoff,0.037,0.000,0.025,0,0,687763,same run: SIGNOFF PASS zaurak_ics-clamp 30 passed; 383 of 400 (351 added 32 moved); 0 shorts; own checks and frozen items pass
r21_release,2026-12-24,release,0.051,0.000,0.029,0,0,682094,signoff run --release at adc4259 on r21's layouts: SIGNOFF PASS zaurak_ics-base 30 passed; record 19 of 19
r21_release,2026-12-24,release,0.037,0.000,0.025,0,0,687763,signoff run --release at adc4259 on r21's layouts: SIGNOFF PASS zaurak_ics-clamp 31 passed; record 22 of 22
