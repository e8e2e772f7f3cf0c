# Lists every standard cell of one stage database (AREA_DB) as
# "name master area_um2" lines in AREA_OUT, for scripts/area/breakdown.py.
# Macros are left out: they are placed, never added.
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(AREA_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "%s %s %.6f" [$inst getName] [$master getName] $area]
  incr count
}
close $out
if {$count == 0} {
  error "$::env(AREA_DB) holds no standard cell"
}
puts "dump_cells: $count cells from $::env(AREA_DB)"
