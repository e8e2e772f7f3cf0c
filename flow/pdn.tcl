# Power grid stage
source flow/load.tcl
load_checkpoint macro_place

source flow/power_grid.tcl

# Supply check
require_supplies floorplan

save_checkpoint pdn
