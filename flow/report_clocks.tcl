# Clock arrivals and slack after the tree, one mode and one corner a session
source flow/load.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE_DB)
set clock [dict get {full_span clk_a alt_rate clk_b scan_shift scan_clk} $mode]
set corner_libs [dict get [list slow $slow_libs fast [kit_libs FF] typical [kit_libs TT]] $corner]

foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_clock_wire_rc
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with the kit's rules, which hold one RC
# corner, so both library corners see the same wires. Earlier databases are
# estimated from placement.
if {[info exists ::env(FLOW_DB_EDIT)]} {
  source $::env(FLOW_DB_EDIT)
}
# The extraction reaches the timer only through a SPEF written and read back:
# without that, as in run 05, the routed tree was timed with no wires at all.
if {$stage in {detail_route eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules \
    -corner_cnt 1 -max_res 50 -coupling_threshold 0.1 -cc_model 12 -context_depth 5
  file mkdir $report_dir
  set spef $report_dir/clocks_${stage}_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# Late arrival of the clock's rising edge at an odb pin
proc arrival {iterm clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
      if {$best eq "" || [$path arrival] > $best} {
        set best [$path arrival]
      }
    }
  }
  $paths finish
  if {$best eq ""} {
    error "no $clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $best
}
proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sinks of the core tree
set block [ord::get_db_block]

# The tree's root net must carry wire capacitance, or the parasitics never
# reached the timer and the figures below would mean nothing.
set root_net [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]
sta::redirect_string_begin
report_net -digits 4 [$root_net getName]
set net_text [sta::redirect_string_end]
if {![regexp {Wire capacitance: ([0-9.]+)} $net_text -> root_wire_cap] || $root_wire_cap <= 0} {
  error "the clock root net [$root_net getName] has no wire capacitance in the timer"
}
puts "root net [$root_net getName] wire capacitance $root_wire_cap fF"
set flop_pins {}
set macro_pins {}
set pending [list [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins $iterm
    } elseif {[string match SDFH* [$master getName]]} {
      lappend flop_pins $iterm
    } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
      set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {![llength $flop_pins] || [llength $macro_pins] != 26} {
  error "core tree walk found [llength $flop_pins] flops and [llength $macro_pins] macro clock pins"
}

# A bad-input case writes beside the build's own report, not over it
file mkdir $report_dir
set report_name clocks_${stage}_${mode}_$corner
if {[info exists ::env(FLOW_DB_EDIT)]} {
  append report_name _case
}
set summary $report_dir/$report_name.txt
set report [open $summary w]
puts $report "$stage, $mode, $corner corner, clock $clock, late arrivals with the mode's derates (ps)"
puts $report ""
if {$clock ne "scan_clk"} {
  set flops {}
  foreach iterm $flop_pins {
    lappend flops [arrival $iterm $clock]
  }
  set flops [lsort -real $flops]
  set flop_mean [mean $flops]
  set macros {}
  foreach iterm $macro_pins {
    lappend macros [arrival $iterm $clock]
  }
  set macros [lsort -real $macros]
  set sinks [lsort -real [concat $flops $macros]]

  # Clock-pin slew, in the libraries' unit (ps)
  set slew_max 0.0
  set slew_pin ""
  foreach iterm [concat $flop_pins $macro_pins] {
    set pin [get_pins [$iterm getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value > $slew_max} {
        set slew_max $value
        set slew_pin [string map {\\ {}} [$iterm getName]]
      }
    }
  }
  puts $report [format "%-26s %8s" "flop clock pins" [llength $flops]]
  puts $report [format "%-26s %8s" "macro clock pins" [llength $macros]]
  puts $report [format "%-26s %8s" "flop arrival min" [ps [lindex $flops 0]]]
  puts $report [format "%-26s %8s" "flop arrival mean" [ps $flop_mean]]
  puts $report [format "%-26s %8s" "flop arrival max" [ps [lindex $flops end]]]
  puts $report [format "%-26s %8s" "macro arrival min" [ps [lindex $macros 0]]]
  puts $report [format "%-26s %8s" "macro arrival max" [ps [lindex $macros end]]]
  puts $report [format "%-26s %8s" "insertion" [ps [lindex $sinks end]]]
  puts $report [format "%-26s %8s" "skew over every sink" [ps [expr {[lindex $sinks end] - [lindex $sinks 0]}]]]
  puts $report [format "%-26s %8s" "flop spread" [ps [expr {[lindex $flops end] - [lindex $flops 0]}]]]
  puts $report [format "%-26s %8s" "macro lead min" [ps [expr {$flop_mean - [lindex $macros end]}]]]
  puts $report [format "%-26s %8s" "macro lead max" [ps [expr {$flop_mean - [lindex $macros 0]}]]]
  puts $report [format "%-26s %8s  %s" "clock-pin slew max" [format %.1f $slew_max] $slew_pin]
  puts $report ""
  puts $report "lead of each macro clock pin over the flop mean"
  foreach iterm $macro_pins {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    puts $report [format "  %-58s %7s" $name [ps [expr {$flop_mean - [arrival $iterm $clock]}]]]
  }
  puts $report ""
}
close $report

report_tns -max -digits 1 >> $summary
report_wns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_wns -min -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $summary
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $summary
check_setup -verbose > $report_dir/$report_name.check_setup.txt
puts [exec cat $summary]

# Targets
# With FLOW_CLOCK_LIMITS set the session fails on any tree target missed.
# The macros' own setup and hold paths are judged at SS and FF in every mode
# by sign-off's timing checks; the lead at SS is held to the window that the
# tree stage tunes it into and the ECO's lead trim (flow/eco_lead.tcl) keeps
# it in, so that the routed tree is checked against it.
if {[info exists ::env(FLOW_CLOCK_LIMITS)] && $clock ne "scan_clk"} {
  set failures 0
  proc verdict {item ok value limit} {
    puts [format "%-4s %-30s %8s ps  limit %s" [expr {$ok ? "PASS" : "FAIL"}] "$::mode $::corner $item" $value $limit]
    if {!$ok} {
      incr ::failures
    }
  }
  set insertion [lindex $sinks end]
  set skew [expr {[lindex $sinks end] - [lindex $sinks 0]}]
  if {$corner eq "typical"} {
    verdict "clock-pin slew" [expr {$slew_max <= $clock_slew_target_ps}] [format %.1f $slew_max] "$clock_slew_target_ps ps"
  } else {
    verdict insertion [expr {$insertion <= 350e-12}] [ps $insertion] "350 ps"
    verdict skew [expr {$skew <= 80e-12}] [ps $skew] "80 ps"
  }
  if {$corner eq "slow"} {
    verdict "insertion target" [expr {$insertion <= 1e-12 * $clock_insertion_target_ps}] [ps $insertion] "$clock_insertion_target_ps ps"
    verdict "skew target" [expr {$skew <= 1e-12 * $clock_skew_target_ps}] [ps $skew] "$clock_skew_target_ps ps"
    set lead_min [expr {$flop_mean - [lindex $macros end]}]
    set lead_max [expr {$flop_mean - [lindex $macros 0]}]
    verdict "macro lead min" [expr {$lead_min >= 1e-12 * $macro_lead_low_ps}] [ps $lead_min] "at least $macro_lead_low_ps ps"
    verdict "macro lead max" [expr {$lead_max <= 1e-12 * $macro_lead_high_ps}] [ps $lead_max] "$macro_lead_high_ps ps"
  }
  if {$failures} {
    puts "report_clocks: $failures tree targets missed"
    exit 1
  }
  puts "report_clocks: every tree target met"
}
