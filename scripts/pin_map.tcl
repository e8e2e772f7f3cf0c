# Outline and pin map of a database, as reStructuredText tables
# PIN_MAP_DB=db.odb openroad -no_init -exit scripts/pin_map.tcl
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
puts [format "die %.2f x %.2f um (%.0f um2), origin (%.2f, %.2f)" $die_width $die_height \
  [expr {$die_width * $die_height}] [um [$die xMin]] [um [$die yMin]]]
puts [format "core %.2f x %.2f um (%.0f um2), at (%.2f, %.2f)" $core_width $core_height \
  [expr {$core_width * $core_height}] [um [$core xMin]] [um [$core yMin]]]
puts ""

# Signal ports by bus
# A pin lies on the edge that its box touches. The position is the centre
# of the box along that edge, from the south-west corner of the die.
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus [regsub {\[\d+\]$} $name ""]
  set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : ""}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "port $name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        error "pin of $name does not touch the die edge"
      }
      dict lappend groups [list $bus $edge $layer [$bterm getIoType]] [list $position $index]
    }
  }
}

set rows {}
set edges {}
foreach key [dict keys $groups] {
  lassign $key bus edge layer direction
  set entries [lsort -real -index 0 [dict get $groups $key]]
  set positions [lmap entry $entries {lindex $entry 0}]
  set indices [lsort -integer -unique [lsearch -all -inline -not [lmap entry $entries {lindex $entry 1}] ""]]
  if {[llength $indices]} {
    set bus "$bus\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  lappend rows [list $edge [lindex $positions 0] $bus [string tolower $direction] [llength $positions] $layer \
    [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]]]
  foreach position $positions {
    dict lappend edges $edge [list $position $layer]
  }
}
set edge_order {west 0 north 1 east 2 south 3}
proc by_edge {left right} {
  set order [expr {[dict get $::edge_order [lindex $left 0]] - [dict get $::edge_order [lindex $right 0]]}]
  if {$order != 0} {
    return $order
  }
  return [expr {[lindex $left 1] < [lindex $right 1] ? -1 : [lindex $left 1] > [lindex $right 1] ? 1 : 0}]
}
set rows [lsort -command by_edge $rows]

proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %-$width s}] "  "]
  puts $rule
  puts [string trimright [format $format {*}$header]]
  puts $rule
  foreach row $rows {
    puts [string trimright [format $format {*}$row]]
  }
  puts $rule
}

# Edges
# Positions run south to north on the west and east edges, and west to east
# on the north and south edges.
set edge_rows {}
foreach edge [dict keys $edges] {
  set entries [lsort -real -index 0 [dict get $edges $edge]]
  set positions [lmap entry $entries {lindex $entry 0}]
  set closest ""
  for {set index 1} {$index < [llength $positions]} {incr index} {
    set gap [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
  }
  lappend edge_rows [list $edge 0 [llength $positions] [join [lsort -unique [lmap entry $entries {lindex $entry 1}]] ", "] \
    [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]] \
    [expr {$closest eq "" ? "" : [format %.3f $closest]}]]
}
table {Edge Pins Layer "From (um)" "To (um)" "Closest (um)"} [lmap row [lsort -command by_edge $edge_rows] {lreplace $row 1 1}]
puts ""
table {Edge Port Direction Pins Layer "From (um)" "To (um)"} [lmap row $rows {lreplace $row 1 1}]
puts ""

# Supply pins
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] $box
    }
  }
  dict for {layer boxes} $shapes {
    set vertical [expr {[[lindex $boxes 0] getDY] > [[lindex $boxes 0] getDX]}]
    set centres [lsort -real [lmap box $boxes {um [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]}]]
    set widths [lsort -real -unique [lmap box $boxes {format %.3f [um [expr {$vertical ? [$box getDX] : [$box getDY]}]]}]]
    set pitch ""
    if {[llength $centres] > 1} {
      set pitch [format %.3f [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
    }
    set low [um [tcl::mathfunc::min {*}[lmap box $boxes {expr {$vertical ? [$box yMin] : [$box xMin]}}]]]
    set high [um [tcl::mathfunc::max {*}[lmap box $boxes {expr {$vertical ? [$box yMax] : [$box xMax]}}]]]
    lappend supply_rows [list [$bterm getName] $layer [expr {$vertical ? "vertical" : "horizontal"}] [llength $boxes] \
      [join $widths ", "] [format %.3f [lindex $centres 0]] [format %.3f [lindex $centres end]] $pitch \
      [format "%.3f to %.3f" $low $high]]
  }
}
# Supply straps are placed across the die, so their position is that of the
# centre line, and the extent is along the strap.
table {Net Layer Direction Straps "Width (um)" "First (um)" "Last (um)" "Pitch (um)" "Extent (um)"} $supply_rows
