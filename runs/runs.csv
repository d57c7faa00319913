run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
placement,2026-12-20,5890518,placement,-380.0,-95386,-36.7,119,,18643,75375,first full netlist; schema bank read data unregistered; clock tree not run
