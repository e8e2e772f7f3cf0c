# Timing after placement at the slow corner, in one mode or with the flow constraints
source flow/load.tcl

set mode $::env(FLOW_MODE)
read_libraries
read_db $build_dir/detail_place.odb
read_constraints constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir $report_dir
set prefix $report_dir/place_$mode
report_tns -digits 1 > $prefix.summary.txt
report_wns -digits 1 >> $prefix.summary.txt
report_worst_slack -max -digits 1 >> $prefix.summary.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $prefix.summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.txt
check_setup -verbose > $prefix.check_setup.txt
puts [exec cat $prefix.summary.txt]
