run,date,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,area (um2)
first-placement,2026-12-20,placement (ideal clocks),-0.175,-1.929,0.152,not routed,not routed,530246
first-placement +1.1 ns,2026-12-20,placement (ideal clocks; 1.1 ns more setup uncertainty),-1.275,-88.395,0.152,not routed,not routed,530246
first-placement trial tree,2026-12-20,trial clock tree (propagated clocks),-2.287,-83.650,-5.759,not routed,not routed,
first-route,2026-12-20,clock tree (placement estimate),-0.085,-0.08,0.102,not routed,not routed,
first-route,2026-12-20,detailed route (extracted),-0.284,-1.58,0.061,"1,836 gcell edges over adjusted capacity, none over real capacity",0,565783
first-route ECO,2026-12-20,ECO and GDS (extracted),-0.111,-0.43,0.058,as first-route,0,565825
lanes24-placement,2026-12-20,placement (ideal clocks),0.179,0.000,0.143,not routed,not routed,496979
lanes24-placement +1.1 ns,2026-12-20,placement (ideal clocks; 1.1 ns more setup uncertainty),-0.921,-5.011,0.143,not routed,not routed,496979
lanes24-placement trial tree,2026-12-20,trial clock tree (propagated clocks),-2.078,-53.407,-4.588,not routed,not routed,
lanes24-route,2026-12-20,placement (ideal clocks; 1.1 ns more setup uncertainty),-1.126,-7.874,0.141,not routed,not routed,491086
lanes24-route,2026-12-20,global route after repair (ss; hold ff),1.163,0.00,0.100,"3,283 gcell edges over derated capacity by 3,734 tracks, none over real capacity; upper layers off tracks (GRT-9013)",not routed,
lanes24-route,2026-12-20,GDS and hand-off views (extracted; hold ss aged),1.036,0.00,-0.010,as global route,"0 router violations, 8 antenna nets, 42.3% of wire off tracks",527563
route-tracks lighter adjustments,2026-12-20,detailed route (global route estimate),0.825,0.00,0.101,"576 gcell edges over derated capacity by 677 tracks",0 (9 antenna nets; 12.6% off tracks),
route-tracks on tracks,2026-12-20,detailed route (global route estimate),1.059,0.00,0.101,"266 gcell edges over derated capacity by 338 tracks",0 (0 antenna nets; 0.3% off tracks),
synthesis-target,2026-12-20,placement (ideal clocks; 1.1 ns more setup uncertainty),-0.155,-0.200,0.142,not routed,not routed,486244
synthesis-target,2026-12-20,clock tree after repair (ss; hold ss),1.298,0.00,0.127,not routed,not routed,
synthesis-target,2026-12-20,global route stopped on congestion (GRT-0116; tracks kept; lighter adjustments),,,,"3% of die over what detailed routing fills, up to 152%; trunk rule dropped on 2 nets",not routed,
route-tracks full capacity,2026-12-20,detailed route (global route estimate),0.336,0.00,0.088,"no gcell edge over capacity; tightest spot 138% of what detailed routing fills",0 (0 antenna nets; 0.6% off tracks),
lanes24-gds,2026-12-20,global route after repair (ss; hold ff),0.336,0.00,0.088,"no gcell edge over capacity; tightest spot 138% of what detailed routing fills",not routed,
lanes24-gds,2026-12-20,detailed route (extracted; hold ss aged),0.385,0.00,-0.259,as global route,"0 router violations, 0 antenna nets, 0.6% of wire off tracks",
lanes24-gds ECO,2026-12-20,ECO round and GDS (extracted; hold ss aged),0.385,0.00,0.109,as global route,"0 router violations, 0 antenna nets",513155
placement-density 0.55,2026-12-20,global route stopped on congestion (GRT-0116),0.783,0.00,0.223,"4% of die over what detailed routing fills, up to 174%",not routed,
placement-density 0.35,2026-12-20,detailed route (global route estimate; hold ff),1.189,0.00,0.106,"tightest spot 157%, 2.4% of die over 100%","0 router violations, 0 antenna nets, 0.1% off tracks",
clock-tree-rebuild,2026-12-20,clock tree after repair (placement estimate; hold ff),0.250,0.00,0.100,not routed,not routed,
clock-tree-rebuild,2026-12-20,detailed route and finishing (extracted; hold ff),0.176,0.00,0.089,"1 gcell edge short of tracks after global routing","0 router violations, 0 antenna violations",523598
clock-tree-rebuild second route,2026-12-20,detailed route and finishing (extracted; hold ff),-0.053,-0.06,0.086,as clock-tree-rebuild,"0 router violations, 0 antenna violations",
scan-paths slew repair only,2026-12-20,ECO round and GDS (extracted; hold ss aged),1.014,0.00,0.093,"tightest spot 129%, 2.4% of die over 100%","0 router violations, 0 antenna nets",529702
scan-paths,2026-12-20,ECO round and GDS (sign-off: setup ss 1.252; hold ff 0.039),1.015,0.00,0.100,"tightest spot 129%, 2.4% of die over 100%","0 router violations, 0 antenna nets",530249
clock-leaves,2026-12-20,ECO round and GDS (sign-off: setup ss 1.391; hold ff 0.063),1.192,0.00,0.066,"4 gcell edges short of tracks after global routing","0 router violations, 0 antenna violations",
clock-leaves split spine,2026-12-20,ECO round and GDS (sign-off: setup ss 1.217; hold ff 0.072; electrical fails),1.024,0.00,0.073,as clock-leaves,"0 router violations",
first-signoff run 1,2026-12-20,whole sign-off (SIGNOFF FAIL: gatesim power ir clocks record),1.252,0.00,0.039,as lanes24 build,"0 router violations, 0 DRC markers",530250
first-signoff run 2,2026-12-20,whole sign-off (SIGNOFF PASS; own clock and trunk checks fail),1.391,0.00,0.063,as clock-leaves,"0 router violations, 0 DRC markers",550054
clock-trunk B,2026-12-20,balancing stage after detailed route (extracted; hold ff),0.733,0.00,0.045,as lanes24 placement,"0 router violations",
clock-trunk C,2026-12-20,ECO round and finishing (extracted; hold ff),1.563,0.00,0.092,as lanes24 placement,"0 router violations; 8 trunk faults",
clock-trunk D,2026-12-20,ECO round and finishing (extracted; hold ff),0.965,0.00,0.093,as lanes24 placement,"0 router violations; 12 trunk faults",
clock-trunk E,2026-12-20,ECO round and finishing (extracted; hold ff),1.799,0.00,0.048,as lanes24 placement,"0 router violations; 20 trunk faults",
clock-trunk F,2026-12-20,ECO round and finishing (extracted; hold ff),0.802,0.00,0.095,as lanes24 placement,"0 router violations; 2 corner patches, no trunk fault",
signoff-clock-trunk,2026-12-20,whole sign-off (SIGNOFF PASS; every project check passes),1.222,0.00,0.094,as clock-trunk F,"0 router violations, 0 DRC markers",558272
eco1 attempt 1,2026-12-21,ECO patch and routing of the changed nets (stopped before detailed routing),not timed,not timed,not timed,0 (global route of the changed nets),"11 pins without access point (DRT-0073)",
eco1 attempt 2,2026-12-21,ECO routing of the changed nets (stopped after antenna repair),not timed,not timed,not timed,0,"0 router violations on the routed nets; 1 antenna fault (net11023)",
eco1 attempt 3,2026-12-21,ECO finish and sign-off slack/electrical (electrical failed),1.222,0.00,0.089,0,"0 router violations; 108 pins over the 1.0 ns slew limit",
eco1 attempt 4,2026-12-21,ECO finish and sign-off by checks (all passed),1.222,0.00,0.090,0,"0 router violations, 0 DRC markers",559673
signoff-eco1,2026-12-21,whole sign-off of both levels from a clean checkout (SIGNOFF PASS at both; every project check passes),1.222,0.00,0.090,as eco1 attempt 4,"0 router violations, 0 DRC markers",559673
lp attempt 1,2026-12-21,sign-off power and timing of the first 1.2 layout (power 94.1 mW; electrical failed),1.115,0.00,0.093,0,"38 trunk faults",
lp attempt 2,2026-12-21,sign-off power of the 1.2 layout with leaf cells sized to need (power 90.5 mW),not timed,not timed,not timed,0,"30 trunk faults before repair",
lp attempt 3,2026-12-21,sign-off power and timing with 65 um gate copy groups (power 89.7 mW; clock-pin slew 0.149 ns),0.943,0.00,0.095,0,"29 trunk faults before repair, 6 after three rounds",
signoff-lp,2026-12-21,"whole sign-off of the three levels from a clean checkout of 47b1260, ECO and 1.2 levels again from b24670d (1.0 and 1.1 SIGNOFF PASS; 1.2 SIGNOFF OPEN on the Verilator bench hang; every project check passes)",0.958,0.00,0.076,0,"0 router violations, 0 DRC markers",566451
l32 layout 1,2026-12-21,"routed with 100 spare clusters; 7 trunk faults after six repair rounds (power 96.02 mW; slacks from the flow)",0.945,0.00,0.083,0,"0 router violations, 7 trunk faults",
l32 layout 2,2026-12-21,"routed with trunk cells 3 um off the straps; 3 trunk faults after six repair rounds (power 95.89 mW; slacks from the flow)",0.843,0.00,0.095,0,"0 router violations, 3 trunk faults",
l32 layout 3,2026-12-21,"routed with no cluster in the south strip (95 clusters); trunk clean after two repair rounds (power 95.13 mW; slacks from sign-off)",0.979,0.00,0.077,0,"0 router violations, 0 trunk faults",611240
signoff-l32,2026-12-21,"whole sign-off from a clean checkout of 32013ce (1.0, 1.1 and 1.2 rebuilt byte for byte and kept; 2.0 SIGNOFF OPEN on the Verilator hang and the earlier bench's lock_lost and resets race; every project check passes but the four-state lock_lost run)",0.785,0.00,0.077,0,"0 router violations, 0 DRC markers",611236
signoff-rev2,2026-12-22,"whole sign-off from a clean checkout of 16a28ea on the revised testbench (all four layouts rebuilt byte for byte; SIGNOFF PASS at 1.0, 1.1, 1.2 and 2.0; every project check passed; figures of 2.0)",0.785,0.00,0.077,0,"0 router violations, 0 DRC markers",611236
l32-eco1 metal ECO,2026-12-22,"release 2.1 on the 2.0 routed database at four threads: 16 spares reconnected, 37 nets rerouted on met1 to met3, no cell changed (slacks from a partial sign-off; not signed off)",0.786,0.00,0.077,0,"0 router violations",611236
signoff-l32-eco1,2026-12-22,"whole sign-off from a clean checkout of 7c81ee2 (1.0 to 2.0 rebuilt byte for byte; the 2.1 ECO built at eight threads; SIGNOFF PASS at all five levels; every project check passed; figures of 2.1)",0.786,0.00,0.077,0,"0 router violations, 0 DRC markers",611236
l32-fix layout 1,2026-12-23,"release 2.2 to GDS on the first RTL patch and the 2.0 settings; trunk check: 4 faults left after six repair rounds (runs/l32-fix-layout.rst)",not read,not read,not read,not read,not read,not read
l32-fix layout 2,2026-12-23,"release 2.2 to GDS with trunk cells moved off the met4 straps; trunk check: 15 faults left after six repair rounds, one net moved onto met1-met3 by the antenna cure",not read,not read,not read,not read,not read,not read
l32-fix layout 3,2026-12-23,"release 2.2 to GDS with a diode at each trunk delay pad; trunk clean after one repair round; partial sign-off of 12 groups passed",0.254,0.00,0.086,not read,0 router violations,610895
signoff-l32-fix run 1,2026-12-23,"whole sign-off of the 2.2 level from a clean checkout of 6c1e06f: SIGNOFF FAIL, 29 passed, frozen and faults failed on faults of the configuration",0.254,0.00,0.086,0,"0 router violations, 0 DRC markers",610895
signoff-l32-fix run 2,2026-12-23,"whole sign-off of the 2.2 level with the release bars from 2438e38 on the build of a clean checkout of 6c1e06f: SIGNOFF PASS, 32 passed, record 18 of 18 matched",0.254,0.00,0.086,0,"0 router violations, 0 DRC markers",610895
clock-repeaters 1.0.1,2026-12-24,"layout 1.0.1: release 1.0's layout with two sample_clk repeaters, clean checkout of b7069ac; sample_clk transition 0.372 ns at ss (flow), 0.376 ns (sign-off's parasitics)",1.222,0.00,0.094,0,0 router violations,558322
signoff-repeaters 1.0.1,2026-12-24,"whole sign-off of vector_tracker on the 1.0.1 layout: SIGNOFF PASS, 30 passed",1.222,0.00,0.094,0,"0 router violations, 0 DRC markers",558322
signoff-repeaters 2.1.1,2026-12-25,"whole sign-off of vector_tracker_l32_eco1 on the 2.1.1 layout (ECO on 2.0.1): SIGNOFF PASS, 31 passed; sample_clk 0.397 ns at ss on sign-off's parasitics",0.786,0.00,0.077,0,"0 router violations, 0 DRC markers",not read
signoff-repeaters 2.0.1,2026-12-25,"whole sign-off of vector_tracker_l32 on the 2.0.1 layout: SIGNOFF PASS, 31 passed; sample_clk 0.397 ns at ss on sign-off's parasitics",0.785,0.00,0.077,0,"0 router violations, 0 DRC markers",611300
