# Detailed routing on M2 to M7 from the global routes in the checkpoint
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
detailed_route -output_drc $report_dir/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
check_placement -verbose
require_supplies

save_checkpoint detail_route
