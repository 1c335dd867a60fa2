run,date,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
place-stub,2026-12-23,4982bd2,icm_part,placement,-0.912,-1.823,-0.654,not run,not run,1282595,bank stand-in; figures not of the design
place-1,2026-12-23,8f3b165,icm_part,placement,-3.769,-4674.600,-0.721,not run,not run,1735729,first placement of the committed RTL
place-1,2026-12-23,8f3b165,icm_top,placement,-3.044,-1357.768,-0.439,not run,not run,8326477,die over 7 mm2
place-2,2026-12-23,2aa35ad,icm_part,placement,-1.274,-1099.341,-0.714,not run,not run,1717663,bank issue cycle shortened
place-2,2026-12-23,2aa35ad,icm_top,placement,-1.996,-1259.228,-0.468,not run,not run,8252287,die over 7 mm2
