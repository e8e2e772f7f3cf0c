# Floorplan: core and die from the synthesized area, rows and tracks
source flow/load.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints constraints/flow.sdc

# Cell and macro area
# Each DFFHQN is counted at the size of its SDFH twin, because the scan stage
# swaps it before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
# The core holds the macros and the standard cells grown as the settings say,
# at the target utilization.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area * (1 + $cell_growth) + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_height [expr {floor($core_width * $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report
file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]
puts $report [format "standard-cell area (scan flops)  %10.1f um2" $cell_area]
puts $report [format "macro area                       %10.1f um2" $macro_area]
puts $report [format "core                             %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                              %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization at synthesis         %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

save_checkpoint floorplan
