# Global placement, timing driven, with electrical repair and a first legalization
source flow/load.tcl
load_checkpoint scan_swap
require_legal_macros
require_constrained

set_dont_use $dont_use_cells
remove_buffers

# Density target
set free_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set free_area [expr {$free_area + double([$core dx]) * [$core dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
set place_density [expr {$cell_area / $free_area + $place_density_addon}]
if {[info exists ::env(FLOW_PLACE_DENSITY)]} {
  set place_density $::env(FLOW_PLACE_DENSITY)
}
puts [format "placement: cells %.0f um2 over %.0f um2 left free by the macros (%.1f%%), target density %.3f" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}] $place_density]

global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_keep_resize_below_overflow

# Registers pulled to their logic
# A register named in the settings stands at the mean place of the flops
# that feed it, held there while the rest is placed again around it. The
# tap memories' read-address registers otherwise sit beside their macros,
# up to 90 um from the window count that feeds all of them, and the worst
# setup path of release 1.1 ran there (run 18).
if {[llength $pull_registers]} {
  set block [ord::get_db_block]
  set pulled {}
  foreach inst [$block getInsts] {
    foreach pattern $pull_registers {
      if {[string match $pattern [$inst getName]]} {
        lappend pulled $inst
        break
      }
    }
  }
  foreach inst $pulled {
    set sources {}
    set seen {}
    set pending [list [[$inst findITerm D] getNet]]
    while {[llength $pending] && [llength $seen] < 2000} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $seen [$source getName]]} {
        continue
      }
      dict set seen [$source getName] 1
      if {[regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        lappend sources $source
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
    if {![llength $sources]} {
      error "no flop feeds [$inst getName]"
    }
    set x 0
    set y 0
    foreach source $sources {
      lassign [$source getLocation] source_x source_y
      incr x $source_x
      incr y $source_y
    }
    $inst setLocation [expr {$x / [llength $sources]}] [expr {$y / [llength $sources]}]
    $inst setPlacementStatus FIRM
  }
  puts "placement: [llength $pulled] registers pulled to the flops that feed them"
  global_placement -incremental -density $place_density
  foreach inst $pulled {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_design

# Scan-enable tree
# The repair splits scan_en's SE pins under buffers of about 27 loads each,
# and sizes each of them as a BUFx16f, which is sized for far more load.
# They are set to the settings' smaller master, and the repair runs again for
# any buffer that then misses a limit.
if {$scan_enable_buffer ne ""} {
  set smaller [[ord::get_db] findMaster $scan_enable_buffer]
  set resized 0
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend pending [[$inst findITerm Y] getNet]
      if {[$inst getMaster] ne $smaller} {
        $inst swapMaster $smaller
        incr resized
      }
    }
  }
  puts "placement: $resized scan-enable buffers set to $scan_enable_buffer"
  estimate_parasitics -placement
  repair_design
}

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
