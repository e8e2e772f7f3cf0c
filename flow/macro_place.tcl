# Macro and pin placement following the data flow
source flow/load.tcl
load_checkpoint floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Find the macros
# Each macro is filed by its master and by the indices in its instance name.
set band_memory {}
set output_memory {}
set tap_memory {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^u_snapshot\.g_band\[(\d)\]\.g_half\[(\d)\]\.u_memory\.u_macro$} $name -> band half]} {
    dict set band_memory $band $half $inst
  } elseif {$master eq "fakeram7_256x32" && [regexp {^u_snapshot\.g_half\[(\d)\]\.u_output_memory\.u_macro$} $name -> half]} {
    dict set output_memory $half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_tap_bank\.g_band\[(\d)\]\.g_phase\[(\d)\]\.u_memory\.u_macro$} $name -> band phase]} {
    dict set tap_memory $band $phase $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach {kind table expected} [list band $band_memory 8 output $output_memory 2 tap $tap_memory 8] {
  set count 0
  dict for {key value} $table {
    incr count [expr {$kind eq "output" ? 1 : [dict size $value]}]
  }
  if {$count != $expected} {
    error "found $count $kind memories, expected $expected"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# place_macro puts the lower-left corner of the turned macro at the given
# point and moves it onto the routing grid, so its M4 pins land on track.
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

lassign [macro_size [dict get $band_memory 0 0]] band_width macro_height
lassign [macro_size [dict get $output_memory 0]] output_width output_height
lassign [macro_size [dict get $tap_memory 0 0]] tap_width tap_height
set pair_width [expr {2 * $band_width + $channel_width}]
set tap_block_width [expr {2 * $tap_width + $channel_width}]
set row_width [expr {2 * $pair_width + $channel_width + $output_width + $tap_block_width}]
set north_y [expr {$core_top - $macro_height}]
# Snap the north row down onto the M4 pitch so place_macro keeps it in the core.
set north_y [expr {$core_bottom + floor(($north_y - $core_bottom) / 0.048) * 0.048}]

# Snapshot pairs
# The west macro of each pair is mirrored so that both pin edges face the
# shared channel, south row bands 0 and 1, north row bands 3 and 2.
foreach {band row_y slot} [list 0 $core_bottom 0 1 $core_bottom 1 3 $north_y 0 2 $north_y 1] {
  set x [expr {$core_left + $slot * $pair_width}]
  put [dict get $band_memory $band 0] $x $row_y MY
  put [dict get $band_memory $band 1] [expr {$x + $band_width + $channel_width}] $row_y R0
}

# Tap memories
# Each corner block is a facing pair stacked two high against the east edge,
# phase 0 mirrored on the west, the lower band next to the core edge.
set tap_west [expr {$core_right - $tap_block_width}]
set tap_east [expr {$core_right - $tap_width}]
set tap_north_y [expr {$core_bottom + floor(($core_top - $tap_height - $core_bottom) / 0.048) * 0.048}]
foreach {band y} [list 0 $core_bottom 1 [expr {$core_bottom + $tap_height}] \
                       3 $tap_north_y 2 [expr {$tap_north_y - $tap_height}]] {
  put [dict get $tap_memory $band 0] $tap_west $y MY
  put [dict get $tap_memory $band 1] $tap_east $y R0
}

# Output memories
# They split between the rows, half 0 south and half 1 north, each facing
# west into its own channel. A core too narrow for the rows puts them as a
# facing pair in the corridor, west of the output stage.
set output_stage_width 15.0
if {$core_width >= $min_core_width} {
  set output_x [expr {$core_left + 2 * $pair_width + $channel_width}]
  put [dict get $output_memory 0] $output_x $core_bottom R0
  put [dict get $output_memory 1] $output_x $north_y R0
  set output_layout rows
} else {
  set output_x [expr {$core_right - $output_stage_width - 2 * $output_width - $channel_width}]
  set output_y [expr {$core_bottom + floor(($core_height - $output_height) / 2 / 0.048) * 0.048}]
  put [dict get $output_memory 0] $output_x $output_y MY
  put [dict get $output_memory 1] [expr {$output_x + $output_width + $channel_width}] $output_y R0
  set output_layout corridor
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-out
# Rows are cut around every macro by the halo, so no cell stands against a
# macro edge and the pins keep their access.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The band lanes take the west edge from south to north in lane order, with
# the clocks and the core reset together in the middle. The stream leaves on
# the east edge between the tap blocks, and the register port and scan sit on
# the north edge over the gap in the north row.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set middle [expr {$die_height / 2}]
set clock_span 6.0
set band_span [expr {($core_height - $clock_span) / 4}]
for {set band 0} {$band < 4} {incr band} {
  set low [expr {$core_bottom + $band * $band_span + ($band >= 2 ? $clock_span : 0)}]
  set high [expr {$low + $band_span}]
  set_io_pin_constraint -pin_names [port_names [list band${band}_data* band${band}_valid]] -region left:$low-$high
}
set_io_pin_constraint -pin_names {clk_a clk_b core_rst_n} -region left:[expr {$middle - $clock_span / 2}]-[expr {$middle + $clock_span / 2}]

set stream_low [expr {$core_bottom + 2 * $tap_height + $macro_halo}]
set stream_high [expr {$tap_north_y - $tap_height - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {m_axis_tdata* m_axis_tvalid}] -region right:$stream_low-$stream_high

set cfg_names [port_names {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}]
set scan_names [port_names {scan_clk scan_en scan_mode scan_in* scan_out*}]
set gap_west [expr {$output_layout eq "rows" ? $output_x + $output_width : $core_left + 2 * $pair_width}]
set north_span [expr {max(30.0, $tap_west - $gap_west)}]
set north_center [expr {($gap_west + $tap_west) / 2}]
set north_low [expr {max($core_left, $north_center - $north_span / 2)}]
set north_high [expr {min($core_right, $north_center + $north_span / 2)}]
set north_split [expr {$north_low + ($north_high - $north_low) * [llength $cfg_names] / ([llength $cfg_names] + [llength $scan_names])}]
set_io_pin_constraint -pin_names $cfg_names -region top:$north_low-$north_split
set_io_pin_constraint -pin_names $scan_names -region top:$north_split-$north_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Clock switch
# The switch stands at the core centre, the root of the one core tree, with
# the three gates in a column west of the OR3 and each side's enable flops
# beside its gate. The cells are fixed, so placement builds around them.
proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y $y"
}
proc put_cell {block inst x y} {
  set row [row_at $block $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}
set centre_x [expr {round(($core_left + $core_width / 2) * $dbu)}]
set centre_y [expr {round(($core_bottom + $core_height / 2) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root [$block findInst u_clock_switch.u_root]
set gap [expr {round(0.5 * $dbu)}]
put_cell $block $root $centre_x $centre_y
set gate_x [expr {$centre_x - $gap}]
foreach {gate offset port} {u_gate_a 1 clk_a u_gate_b -1 clk_b u_gate_scan 0 scan_clk} {
  set icg [$block findInst u_clock_switch.$gate.u_icg]
  set y [expr {$centre_y + $offset * $row_height}]
  set x [expr {$gate_x - [[$icg getMaster] getWidth]}]
  put_cell $block $icg $x $y
  if {$port eq "scan_clk"} {
    continue
  }
  set flop_x [expr {$x - $gap}]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set flop [$iterm getInst]
    if {[string match DFF* [[$flop getMaster] getName]]} {
      set flop_x [expr {$flop_x - [[$flop getMaster] getWidth]}]
      put_cell $block $flop $flop_x $y
    }
  }
}

# Legality
require_legal_macros

file mkdir $report_dir
set report [open $report_dir/macro_place.txt w]
puts $report "output memories: $output_layout (core width [format %.3f $core_width] um, rows need [format %.3f $row_width] um)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-48s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $report

save_checkpoint macro_place
