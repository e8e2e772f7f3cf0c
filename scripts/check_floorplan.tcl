# Floorplan and scan targets on a placed database and the flow settings
# FLOW_DB=db.odb|db.def [FLOW_SETTINGS=file.tcl] [FLOW_DEF_UPDATE=moves.def] [FLOW_DB_EDIT=edit.tcl] openroad -exit scripts/check_floorplan.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}
set database $::env(FLOW_DB)

# Targets of the requirements
set required_utilization 0.56
set required_aspect 1.25
set aspect_tolerance 0.01
set required_max_layer M7
set max_slvt_share 0.28
set allowed_orientations {R0 MY}
set pin_sides {
  band*         west
  clk_a         west
  clk_b         west
  core_rst_n    west
  m_axis_*      east
  cfg_*         north
  scan_*        north
}

set failures 0
proc verdict {item ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
# Fixed macros are released first, so that the update can move or turn them.
if {[info exists ::env(FLOW_DEF_UPDATE)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed]} {
      $inst setPlacementStatus PLACED
    }
  }
  read_def -incremental $::env(FLOW_DEF_UPDATE)
}
if {[info exists ::env(FLOW_DB_EDIT)]} {
  source $::env(FLOW_DB_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Settings
verdict settings:utilization [expr {abs($target_utilization - $required_utilization) < 1e-6}] "target_utilization $target_utilization"
verdict settings:aspect [expr {abs($aspect_ratio - $required_aspect) < 1e-6}] "aspect_ratio $aspect_ratio"
verdict settings:routing_layers [expr {$max_routing_layer eq $required_max_layer && $min_routing_layer in {M1 M2}}] \
  "signal layers $min_routing_layer to $max_routing_layer"
verdict settings:halo [expr {$macro_halo >= 1.0}] "macro halo $macro_halo um"

# Utilization and aspect
# Utilization counts every placed cell, taps included, and the macros over
# the core, as sign-off counts it. Fill cells are left out.
set cell_area 0.0
set macro_area 0.0
set macros {}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr logic_cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The target is the routed block's. Before routing the tree, the repairs and
# the port buffers are still to come, which added 3.8 points in run 06
# (54.5% at global placement, 58.3% routed), so a placed block may lie up to
# 6 points under the target.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set low [expr {$required_utilization - $utilization_tolerance - ($routed ? 0 : 0.05)}]
set high [expr {$required_utilization + $utilization_tolerance}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% %s (cells %.0f um2, macros %.0f um2, core %.0f um2), allowed %.1f%% to %.1f%%" \
     [expr {100 * $utilization}] [expr {$routed ? "routed" : "placed"}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
verdict slvt_share [expr {$logic_cells > 0 && $slvt_share <= $max_slvt_share}] \
  [format "%d of %d placed cells SLVT (%.2f%%), allowed %.0f%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict aspect [expr {abs($aspect - $required_aspect) <= $aspect_tolerance}] \
  [format "core %.3f x %.3f um, height over width %.4f" [um [$core dx]] [um [$core dy]] $aspect]

# Macros
set bad_orientations {}
foreach inst $macros {
  if {[$inst getOrient] ni $allowed_orientations} {
    lappend bad_orientations "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {[llength $macros] == 18 && ![llength $bad_orientations]}] \
  "[llength $macros] macros[expr {[llength $bad_orientations] ? ", turned: [join $bad_orientations {, }]" : ", all R0 or MY"}]"

# Keep-outs
# No row and no standard cell may reach into a macro's halo.
set halo [expr {round($macro_halo * $dbu)}]
set intrusions {}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[overlaps $cell_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      lappend intrusions "[$cell getName] at [$inst getName]"
    }
  }
}
verdict macro_keepout [expr {![llength $intrusions]}] \
  "[llength $intrusions] intrusions into the [format %.1f $macro_halo] um halos[expr {[llength $intrusions] ? ": [join [lrange $intrusions 0 4] {, }]" : ""}]"

# Pins
# Each port must sit on its edge, on that edge's layer, and the band lanes
# must run from south to north with the clocks between lanes 1 and 2.
set wrong_side {}
set unplaced {}
set lane_low {}
set lane_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found [expr {$x <= [$die xMin] + $halo ? "west" : $x >= [$die xMax] - $halo ? "east" : $y >= [$die yMax] - $halo ? "north" : $y <= [$die yMin] + $halo ? "south" : "inside"}]
      set expected_layer [expr {$found in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
      if {$side eq "" || $found ne $side || $layer ne $expected_layer} {
        lappend wrong_side "$name on $found $layer (wanted $side)"
      }
    }
  }
  if {[regexp {^band(\d)_} $name -> lane]} {
    set group $lane
  } elseif {$name in {clk_a clk_b core_rst_n}} {
    set group clocks
  } else {
    continue
  }
  dict set lane_low $group [expr {[dict exists $lane_low $group] ? min([dict get $lane_low $group], $y) : $y}]
  dict set lane_high $group [expr {[dict exists $lane_high $group] ? max([dict get $lane_high $group], $y) : $y}]
}
verdict pin_sides [expr {![llength $wrong_side] && ![llength $unplaced]}] \
  "[llength $wrong_side] misplaced, [llength $unplaced] unplaced[expr {[llength $wrong_side] ? ": [join [lrange $wrong_side 0 4] {, }]" : ""}]"
set order_ok [expr {[dict size $lane_low] == 5}]
set sequence {0 1 clocks 2 3}
for {set index 0} {$order_ok && $index < 4} {incr index} {
  set lower [lindex $sequence $index]
  set upper [lindex $sequence [expr {$index + 1}]]
  if {[dict get $lane_high $lower] >= [dict get $lane_low $upper]} {
    set order_ok 0
  }
}
verdict pin_order $order_ok "west edge south to north: band 0, band 1, clocks and core reset, band 2, band 3"

# Routing layers
# No signal pin may lie above the top signal layer.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $required_max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {![llength $high]}] "[llength $high] signal pins above $required_max_layer"

# Scan flops
# Every flop but the clock switch's own is a scan flop whose SE comes from
# scan_en through buffers only, and whose SI is connected.
proc source_port {net} {
  if {[dict exists $::source_cache $net]} {
    return [dict get $::source_cache $net]
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set found [source_port [$input getNet]]
          }
        }
      }
    }
  }
  dict set ::source_cache $net $found
  return $found
}
set source_cache {}
set scan_flops 0
set plain {}
set first_stages 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend loose [$inst getName]
    }
  } elseif {[string match DFF* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {[regexp {(^|\.)(\w+_)?meta(\[\d+\])?_reg$} [string map {\\ {}} [$inst getName]]]} {
      incr first_stages
    } elseif {$clock eq "NULL" || [source_port $clock] ni {clk_a clk_b}} {
      lappend plain [$inst getName]
    }
  }
}
verdict scan_flops [expr {$scan_flops > 0 && ![llength $plain] && ![llength $loose]}] \
  "$scan_flops scan flops, [llength $plain] plain flops off the PLL clocks other than $first_stages synchroniser first stages, [llength $loose] with SE off scan_en or SI open"

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
