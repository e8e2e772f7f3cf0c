# Global routing on M2 to M7, clock nets on M6 and M7 under their rule, then repair at SS and FF
source flow/load.tcl

define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
# The core runs on one PLL clock at a time, so a band word timed against one
# PLL clock never meets a capture edge of the other. Those paths only limit
# the band inputs' hold repair, which run 07's first try left at -1.2 ps in
# shift mode because added delay broke them, so their setup is cut here.
set_false_path -setup -from [get_clocks clk_a] -through [get_ports band*] -to [get_clocks clk_b]
set_false_path -setup -from [get_clocks clk_b] -through [get_ports band*] -to [get_clocks clk_a]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_clock_wire_rc

# The scan inputs reach chain heads anywhere in the core, on leaves up to
# 35 ps later than the mean arrival that their budget starts from. In run 29
# the routed, extracted block read -1.1 ps at FF on scan_in[2]'s head, which
# no flavour swap can lift (the port buffer is the only cell and is already
# RVT). Their hold is repaired here against a budget 20 ps earlier than
# flow.sdc's, which costs a few delay cells on 16 nets with a 4 ns setup
# budget.
set scan_in_early_ps -30
set_input_delay {*}[at_mean_arrival scan_clk] -min $scan_in_early_ps [get_ports scan_in*]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Clock port corridor
# From two gcells inside the edge to two short of the first load, over the
# rows of both ports and their loads
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
set loads_x {}
foreach port {clk_a clk_b} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend xs [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend loads_x $x
    lappend ys $y
  }
}
set corridor [list [expr {([tcl::mathfunc::max {*}$xs] + 1200) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - 600) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$loads_x] - 1200) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + 600) / double($dbu)}]]
foreach layer $clock_port_corridor_layers {
  set_global_routing_region_adjustment $corridor -layer $layer -adjustment 1.0
}
puts "global_route: clock port corridor $corridor without $clock_port_corridor_layers"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

proc write_summary {file} {
  report_tns -max -digits 1 > $file
  report_wns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_wns -min -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
  puts [exec cat $file]
}
write_summary $report_dir/global_route_timing_before_repair.txt

# The clock switch's cells stand where the floorplan put them (FIRM), so
# each repair's resizing of them is undone before legalization.
set fixed_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    dict set fixed_masters [$inst getName] [$inst getMaster]
  }
}
proc restore_fixed {} {
  set block [ord::get_db_block]
  dict for {name master} $::fixed_masters {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      puts "global_route: $name back to [$master getName]"
    }
  }
}

# Repair with routed parasitics
# Each repair moves cells, so the moved nets are routed again before the
# next reading.
set hold_margin_ps $route_hold_margin_ps
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
restore_fixed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $route_setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ps
restore_fixed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_timing.rpt
estimate_parasitics -global_routing

# Second hold pass
# The routes and legalization after the repair can take hold back. In run
# 29 scan_in[2]'s head, which the repair had left alone, read -18.6 ps
# against its budget here, so hold is repaired once more on the final
# global routes.
repair_timing -hold -hold_margin $hold_margin_ps
restore_fixed
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_hold.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's LEF carries no antenna rules, so this finds nothing to repair
# and is kept for a kit that does.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/antenna_global_route.txt

global_connect
check_placement -verbose
require_supplies
require_constrained
write_summary $report_dir/global_route_timing.txt

# Clock rule, for the detailed router
create_ndr -name $clock_rule_name -spacing $clock_rule_spacing -width $clock_rule_width
set clock_rule [$block findNonDefaultRule $clock_rule_name]
set ruled 0
foreach net [clock_rule_nets] {
  $net setNonDefaultRule $clock_rule
  incr ruled
}
puts "global_route: $clock_rule_name on $ruled clock nets"

save_checkpoint global_route
