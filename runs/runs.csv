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
