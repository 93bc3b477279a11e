run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,placed_cells,note
place_1,detailed placement,0.901,0.000,0.044,2507,not run,689681,56566,first placement of the RTL; scan_en unbuffered; WNS at ss on placement estimate (-1.319 ns on global-route parasitics)
place_2,detailed placement,1.323,0.000,0.050,1188,not run,701813,55610,scan_en buffered; buf_4 port buffers; overflow without clock nets; WNS -2.259 ns on global-route parasitics
place_3,detailed placement,1.469,0.000,0.044,573,not run,696821,54870,middle channel 160 um; overflow without clock nets in 541 gcells; WNS +0.120 ns on global-route parasitics
place_4,detailed placement,1.769,0.000,0.063,0,not run,718876,56709,target density 0.40 (from 0.55) on run 3's netlist; route estimate without clock nets has no overflow; WNS +0.753 ns on global-route parasitics
