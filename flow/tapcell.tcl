# Well taps in every row segment
source flow/load.tcl
load_checkpoint pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $tap_master]
if {$tap_endcaps} {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
} else {
  tapcell -distance $tap_distance -tapcell_master $tap_master
}

# Short rows
# The stock insertion can leave row segments beside the macros bare or with
# gaps, so every segment is walked and gets a tap wherever a site would lie
# further than the tap distance from the nearest tap of its row.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set tap_width [$master getWidth]
set reach [expr {round($tap_distance * $dbu)}]
# Cells already fixed in the rows (the clock switch), which a tap must not
# overlap
set fixed_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    set cell_box [$inst getBBox]
    dict lappend fixed_by_row [$cell_box yMin] [list [$cell_box xMin] [$cell_box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  set row_taps [lsort -integer $row_taps]
  set covered [$box xMin]
  set position [$box xMin]
  set next_taps $row_taps
  while {$covered < [$box xMax]} {
    if {[llength $next_taps] && [lindex $next_taps 0] - $reach <= $covered} {
      set covered [expr {[lindex $next_taps 0] + $tap_width + $reach}]
      set next_taps [lrange $next_taps 1 end]
      continue
    }
    # No tap reaches this point: place one a full reach further on, or at the
    # last site that still fits in the row.
    set x [expr {min($covered + $reach, [$box xMax] - $tap_width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    # A tap that would overlap a fixed cell goes to the west of it, which
    # only brings it nearer the sites it covers.
    set shifted 1
    while {$shifted && [dict exists $fixed_by_row [$box yMin]]} {
      set shifted 0
      foreach span [dict get $fixed_by_row [$box yMin]] {
        lassign $span west east
        if {$x < $east && $x + $tap_width > $west} {
          set x [expr {$west - $tap_width}]
          set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
          set shifted 1
        }
      }
    }
    if {$x < [$box xMin]} {
      error "no room for a tap west of the fixed cells in the row at [expr {double([$box yMin]) / $dbu}] um"
    }
    set inst [odb::dbInst_create $block $master TAP_SHORT_ROW_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
    set covered [expr {$x + $tap_width + $reach}]
  }
}
global_connect
puts "added $added taps in short rows"

file mkdir $report_dir
set report [open $report_dir/tapcell.txt w]
set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    incr count
  }
}
puts $report "taps: $count, of which $added added in short rows"
close $report

save_checkpoint tapcell
