# Abstract LEF of the routed block
source flow/settings.tcl
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)

read_db $database
file mkdir $views_dir
set written $views_dir/${design_name}_abstract.lef
write_abstract_lef -bloat_occupied_layers $written

# Obstructions
# The writer covers every occupied layer, implants and M9 included. Only the
# routing layers under the supply pins are kept (M1 to M7 for signals, M8 for
# the block's own straps), so that the top reaches the M9 pins unobstructed.
set kept {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $written]
set output [open $views_dir/$design_name.lef w]
set in_obstruction 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $kept}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
file delete $written
