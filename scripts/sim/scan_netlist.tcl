# Gate netlist and traced scan chains of a stitched database, for scan_shift.sh
read_db $::env(SIM_DB)
if {[info exists ::env(SIM_DB_EDIT)] && $::env(SIM_DB_EDIT) ne ""} {
  source $::env(SIM_DB_EDIT)
}

set block [ord::get_db_block]
set out_dir $::env(SIM_OUT)
set chain_count 16

proc clean {name} {
  return [string map {\\ {}} $name]
}

# Nets named like an instance
# The clock-tree stage names some buffers after the nets they drive, which
# Verilog does not allow in one module, so those nets take a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set name ${name}_net
    while {[$block findNet $name] ne "NULL"} {
      append name _
    }
    $net rename $name
    incr renamed
  }
}
puts "netlist: $renamed nets renamed apart from instances of the same name"

# Netlist without physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v

# Port connections for the testbench
# The netlist declares the RTL's bus ports as buses, so a bus is connected
# whole; a bit whose bus the netlist does not declare stops the script.
set netlist_file [open $out_dir/netlist.v]
set header [read $netlist_file 200000]
close $netlist_file
set connections {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [clean [$bterm getName]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    if {![regexp "(input|output)\\s+\\\[\\d+:\\d+\\\]\\s+$base;" $header]} {
      error "the netlist does not declare the bus $base"
    }
    set name $base
  }
  if {"    .$name ($name)" ni $connections} {
    lappend connections "    .$name ($name)"
  }
}
set file [open $out_dir/ports.svh w]
puts $file [join [lsort $connections] ",\n"]
close $file

proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[clean [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
  error "no port $name"
}

# Chain stages
# Follow a net through buffers and inverters to the SI pins and scan_out ports
# that it reaches. Inverters are counted, because the expected polarity rests
# on the flop count alone.
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      set name [clean [$bterm getName]]
      if {[string match scan_out* $name]} {
        lappend found [list port $name $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverters + [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Trace
set faults {}
set lengths {}
set on_chain {}
set traced {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set members {}
  set inverters 0
  set ending ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain has [llength $loads] loads after [llength $members] flops"
      break
    }
    lassign [lindex $loads 0] kind target through
    incr inverters $through
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend faults "chain $chain reaches [clean [$target getName]] a second time"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend members $target
    set net [[$target findITerm QN] getNet]
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$ending' after [llength $members] flops"
    lappend lengths 0
  } else {
    lappend lengths [llength $members]
    dict set traced $chain [list [llength $members] $inverters \
      [clean [[lindex $members 0] getName]] [clean [[lindex $members end] getName]]]
  }
  if {$inverters} {
    lappend faults "chain $chain passes $inverters inverters"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [dict size $on_chain]
if {$stitched != $scan_flops} {
  lappend faults "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}

# Comparison with the stitching report
set reported {}
set report [open $::env(SIM_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\d+)\s+(core|cfg)\s+(\d+)\s+(?:[0-9.]+\s+)?(\S+)\s+(\S+)$} $line -> chain tree flops first last]} {
    dict set reported $chain [list $flops $first $last]
  }
}
close $report
if {[dict size $reported] != $chain_count} {
  lappend faults "the report lists [dict size $reported] chains, not $chain_count"
}
set report_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $reported $chain]} {
    lappend report_lengths 0
    continue
  }
  lassign [dict get $reported $chain] flops first last
  lappend report_lengths $flops
  if {![dict exists $traced $chain]} {
    continue
  }
  lassign [dict get $traced $chain] length inverters traced_first traced_last
  if {$length != $flops || $traced_first ne $first || $traced_last ne $last} {
    lappend faults "chain $chain traced as $length flops ($traced_first to $traced_last),\
      reported as $flops ($first to $last)"
  }
}

# Lengths for the testbench
# A chain that the trace cannot follow to its own scan_out is simulated at its
# reported length, so that the simulation still shows what the port gives.
set expected {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  lappend expected [expr {$length ? $length : [lindex $report_lengths $chain]}]
}
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAIN_COUNT = $chain_count;"
puts $file "function automatic int chain_length(input int chain);"
puts $file "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file "    $chain: return [lindex $expected $chain];"
}
puts $file "    default: return 0;"
puts $file "  endcase"
puts $file "endfunction"
puts $file "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$expected];"
close $file

puts "trace: $stitched of $scan_flops scan flops on $chain_count chains, lengths $lengths"
puts "report: lengths $report_lengths"
foreach fault $faults {
  puts "trace fault: $fault"
}
puts "trace: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
