# Groups the buffers of the placement and timing repairs in one database
# (AREA_DB) by the net that each tree of them splits: "root master area
# name" lines in AREA_OUT, the root being the first driver above the tree.
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern {^(place|load_slew|wire|split|rebuffer|clone|fanout|max_cap|max_length)\d+$}

set out [open $::env(AREA_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} {
    continue
  }
  set current $inst
  set root ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$current findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "port:[[lindex [$net getBTerms] 0] getName]"
      break
    }
    set source [$driver getInst]
    if {[regexp $pattern [$source getName]]} {
      set current $source
      continue
    }
    # Port and hold buffers above a tree stand in for what drives them
    if {[regexp {^(input|hold)\d+$} [$source getName]] && [string match BUF* [[$source getMaster] getName]]} {
      set current $source
      continue
    }
    set root "[$source getName]/[[$driver getMTerm] getName]"
    break
  }
  if {$root eq ""} {
    error "no root above [$inst getName]"
  }
  set master [$inst getMaster]
  puts $out [format "%s %s %.6f %s" $root [$master getName] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] [$inst getName]]
  incr count
}
close $out
if {$count == 0} {
  error "$::env(AREA_DB) holds no repair buffer"
}
puts "repair_trees: $count repair buffers"
