# Spread of the standard cells over the area that the macros leave free
# FLOW_DB=db.odb openroad -exit scripts/placement_spread.tcl
# Prints the cells' share of the free area in each third of the core, west
# to east, and the fullest and emptiest 20 um bins that are mostly free.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {20 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Bin areas
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min([$core xMax], $x0 + $bin)}]
    set y1 [expr {min([$core yMax], $y0 + $bin)}]
    dict set free $column,$row [expr {double($x1 - $x0) * ($y1 - $y0)}]
    dict set used $column,$row 0.0
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] in {CORE_SPACER}} {
    continue
  }
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      set area [expr {double([overlap [$box xMin] [$box xMax] $x0 [expr {$x0 + $bin}]]) * [overlap [$box yMin] [$box yMax] $y0 [expr {$y0 + $bin}]]}]
      if {[$master isBlock]} {
        dict set free $column,$row [expr {[dict get $free $column,$row] - $area}]
      } else {
        dict set used $column,$row [expr {[dict get $used $column,$row] + $area}]
      }
    }
  }
}

# Thirds and bins
set thirds {0 0 0 0 0 0}
set shares {}
dict for {key free_area} $free {
  lassign [split $key ,] column row
  set third [expr {min(2, 3 * $column / $columns)}]
  lset thirds [expr {2 * $third}] [expr {[lindex $thirds [expr {2 * $third}]] + $free_area}]
  lset thirds [expr {2 * $third + 1}] [expr {[lindex $thirds [expr {2 * $third + 1}]] + [dict get $used $key]}]
  if {$free_area > 0.5 * $bin * $bin} {
    lappend shares [list [expr {[dict get $used $key] / $free_area}] $key]
  }
}
foreach third {0 1 2} name {west middle east} {
  set free_area [lindex $thirds [expr {2 * $third}]]
  set used_area [lindex $thirds [expr {2 * $third + 1}]]
  puts [format "spread: %-6s third  %5.1f%% of %7.0f um2 free" $name [expr {100 * $used_area / $free_area}] [expr {$free_area / $dbu / $dbu}]]
}
set shares [lsort -real -index 0 $shares]
puts [format "spread: bins of 20 um, mostly free: %d, emptiest %.1f%%, fullest %.1f%%" [llength $shares] \
  [expr {100 * [lindex $shares 0 0]}] [expr {100 * [lindex $shares end 0]}]]
