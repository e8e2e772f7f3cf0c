# Global routing on M2 to M7, clock nets on M5 and M6
source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M6
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set summary $report_dir/global_route_timing.txt
report_tns -max -digits 1 > $summary
report_wns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $summary
puts [exec cat $summary]

save_checkpoint global_route
