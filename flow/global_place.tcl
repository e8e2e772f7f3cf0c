# Global placement, timing driven, with electrical repair and a first legalization
source flow/load.tcl
load_checkpoint scan_swap
require_legal_macros
require_constrained

set_dont_use $dont_use_cells
remove_buffers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

# A first legalization keeps this checkpoint clear of the macro halos and
# fit for the floorplan check that CI runs on it.
detailed_placement
global_connect
require_supplies

file mkdir $report_dir
report_design_area > $report_dir/global_place_area.txt
report_tns > $report_dir/global_place_timing.txt
report_wns >> $report_dir/global_place_timing.txt

save_checkpoint global_place
