# Length of each scan hop: from the cell that drives a scan flop's SI to the flop
# FLOW_DB=db.odb openroad -exit scripts/scan_hops.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      lappend hops [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
  }
}
set hops [lsort -real $hops]
set count [llength $hops]
set over50 0
set over100 0
foreach hop $hops {
  incr over50 [expr {$hop > 50}]
  incr over100 [expr {$hop > 100}]
}
puts [format "hops: %d, median %.1f um, longest %.1f um, over 50 um %d, over 100 um %d" \
  $count [lindex $hops [expr {$count / 2}]] [lindex $hops end] $over50 $over100]
