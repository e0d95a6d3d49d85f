run,date,commit,L,stage,cells,registers,cell_area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,notes
size_l4,2026-12-20,cf3f8d2,4,synthesis,52187,10879,,,,,,,,count nearest 50000; chosen
size_l8,2026-12-20,cf3f8d2,8,placement,59514,11243,,342.3x114.5,-45.9,-15600,,,,placed at slow corner before the tree
size_l16,2026-12-20,cf3f8d2,16,placement,75459,12055,,360.5x120.2,18.5,0,,,,placed at slow corner before the tree
trial_place_l4,2026-12-20,2ae3c1d,4,placement,62013,10879,8129,334.0x111.5,-25.4,-697,-12.2,,,SS setup and FF hold with ideal clocks and placement parasitics
