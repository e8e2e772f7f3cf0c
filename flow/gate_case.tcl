# Runs one bad input against the flow's stop conditions, which must refuse it
source flow/load.tcl
set case $::env(FLOW_CASE)

read_libraries
read_db $build_dir/global_place.odb
source $platform_dir/setRC.tcl
switch -glob -- $case {
  *.sdc {
    set gate {read_constraints $case; require_constrained}
  }
  *.def {
    read_constraints constraints/flow.sdc
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isFixed]} {
        $inst setPlacementStatus PLACED
      }
    }
    read_def -incremental $case
    set gate {require_legal_macros}
  }
  *.tcl {
    read_constraints constraints/flow.sdc
    source $case
    set gate {require_supplies floorplan}
  }
}
if {[catch $gate message]} {
  puts "refused as it must be: $message"
  exit 0
}
puts "accepted a bad input: $case"
exit 1
