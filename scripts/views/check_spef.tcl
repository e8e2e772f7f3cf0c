# Read a SPEF back onto the simulation netlist: VIEWS_NETLIST=file VIEWS_SPEF=file sta -exit scripts/views/check_spef.tcl
source flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design_name
read_spef $::env(VIEWS_SPEF)

# Unannotated drivers
# Outputs left open (the tree's dummy loads, the SRAMs' unused read bits) have
# no net to annotate, so only drivers of a net with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set open 0
set missing {}
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [[sta::find_pin $name] net]
  set loads 0
  if {$net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr open
  }
}
puts "spef: [llength $missing] drivers of loaded nets unannotated, $open open outputs left out"
foreach name [lrange $missing 0 19] {
  puts "  unannotated $name"
}
