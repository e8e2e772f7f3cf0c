# Liberty model of the routed block, one mode and one corner a session
source flow/settings.tcl
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count 2
suppress_message STA 1212

foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database

# The parasitics come before the constraints, because the port budgets count
# from the mean clock arrival that the SDC measures as it is read.
read_spef $views_dir/${design_name}_[string tolower $corner].spef
set ::clock_tree_built 1
read_sdc $views_dir/sdc_runtime/$mode.sdc
set_propagated_clock [all_clocks]

set name ${design_name}_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design_name $views_dir/$name.lib

# Mean clock arrival and worst port slack, for the budget report
set groups {
  band_in      {band*}
  stream_out   {m_axis_*}
  cfg_in       {cfg_req cfg_we cfg_addr* cfg_wdata*}
  cfg_out      {cfg_ack cfg_rdata*}
  scan_in      {scan_in*}
  scan_out     {scan_out*}
  reset_in     {core_rst_n cfg_rst_n}
}
set figures [open $views_dir/$name.figures w]
foreach clock [all_clocks] {
  puts $figures "arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]"
}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {[string match *_in $group] ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [find_timing_paths $side $ports -path_delay $delay]
    if {[llength $path]} {
      puts $figures "slack $group $delay [get_property [get_property $path endpoint_clock] name] [get_property $path slack]"
    }
  }
}
close $figures
