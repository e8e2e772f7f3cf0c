# Detailed placement with setup repair at the slow corner
source flow/load.tcl
load_checkpoint global_place

set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose
require_legal_macros
require_supplies
require_constrained

save_checkpoint detail_place
