# Netlist, SDF and clock arrivals of one corner for the rate-switch simulation
set root $::env(RATE_SWITCH_ROOT)
source $root/flow/settings.tcl
set_thread_count 1
suppress_message STA 1212

set database $::env(RATE_SWITCH_DB)
set corner $::env(RATE_SWITCH_CORNER)
set out_dir $::env(RATE_SWITCH_OUT)
file mkdir $out_dir

foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database
source $root/constraints/clocks.sdc
set_propagated_clock [all_clocks]

# The SDF carries the corner's plain delays, so the derates of the
# constraints are taken off again.
unset_timing_derate

# Parasitics
# A detailed-routed database is extracted with the kit's RC rules. Before
# detailed routing we fall back on the global routes, which is an estimate.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
source $platform_dir/setRC.tcl
if {$routed > 0} {
  set parasitics "extract_parasitics, $routed nets with detailed routes"
  # Extraction leaves a capacitance table in the working directory, so each
  # corner runs in its own folder. The kit's rules have one RC corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$corner.spef
  read_spef $out_dir/$corner.spef
} elseif {$guided > 0} {
  set parasitics "estimate_parasitics -global_routing, $guided nets with global routes"
  estimate_parasitics -global_routing
} else {
  error "$database has neither detailed nor global routes"
}
puts "parasitics: $parasitics"

write_sdf -divider / -digits 2 -no_timestamp $out_dir/$corner.sdf
if {$corner eq "SS"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL} $out_dir/netlist.v
}

# Late rising arrival of one clock at an odb pin
proc arrival {iterm clock} {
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

# Flop clock pins of the core tree
set flop_pins {}
set pending [list [[[$block findInst u_clock_switch.u_root] findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFFH)} $master]} {
      lappend flop_pins $iterm
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {![llength $flop_pins]} {
  error "no flops found under u_clock_switch.u_root/Y"
}

sta::worst_slack_cmd max
set report [open $out_dir/$corner.arrivals w]
puts $report "# parasitics: $parasitics"
puts $report "# pin clk_a_ps clk_b_ps"
foreach {side clock} {a clk_a b clk_b} {
  set iterm [[$block findInst u_clock_switch.u_gate_$side.u_icg] findITerm CLK]
  puts $report [format "reference %s %s %.2f" [[$iterm getInst] getName]/CLK $clock [expr {1e12 * [arrival $iterm $clock]}]]
}
foreach iterm $flop_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $report [format "%s %.2f %.2f" $name [expr {1e12 * [arrival $iterm clk_a]}] [expr {1e12 * [arrival $iterm clk_b]}]]
}
close $report
puts "rate_switch extract: $corner done, [llength $flop_pins] flop clock pins"
