# Scan chains traced from each scan_in to its scan_out on a stitched database
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_DB_EDIT)]} {
  source $::env(FLOW_DB_EDIT)
}

set block [ord::get_db_block]
set core_chains 15
set failures 0
proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}
proc clean {name} {
  return [string map {\\ {}} $name]
}

# Flops on each clock tree
proc tree_flops {root} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[[$block findInst $root] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set flops [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $flops
}
set core_tree [tree_flops u_clock_switch.u_root]
set cfg_tree [tree_flops u_cfg_port.u_root]

proc port_net {name index} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[clean [$bterm getName]] eq "$name\[$index\]"} {
      return [$bterm getNet]
    }
  }
  return NULL
}

# Next stage of a chain: the SI pins and scan_out ports that a net reaches
# through buffers and inverters only
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [clean [$bterm getName]]]} {
        lappend found [list port [clean [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Trace
set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set net [port_net scan_in $chain]
  set members {}
  set ending ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $members] flops"
      break
    }
    if {[llength $ports]} {
      set ending [lindex $ports 0 1]
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "[clean [$inst getName]] is reached twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$ending ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ending', not scan_out\[$chain\]"
  }
  dict set lengths $chain [llength $members]
  set tree [expr {$chain < $core_chains ? $core_tree : $cfg_tree}]
  foreach inst $members {
    if {![dict exists $tree [$inst getName]]} {
      lappend chain_faults "chain $chain holds [clean [$inst getName]] from the other clock tree"
    }
  }
  foreach inst $members {
    if {[regexp {(^|\.)(\w+_)?meta(\[\d+\])?_reg$} [clean [$inst getName]]]} {
      lappend chain_faults "chain $chain holds the synchroniser first stage [clean [$inst getName]]"
    }
  }
}
verdict chains_traced [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "[expr {$core_chains + 1}] chains from scan_in to scan_out"}]

set core_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_lengths [dict get $lengths $chain]
}
set core_lengths [lsort -integer $core_lengths]
verdict core_balance [expr {[lindex $core_lengths 0] > 0 && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "core chains of [lindex $core_lengths 0] to [lindex $core_lengths end] flops, cfg chain of [dict get $lengths $core_chains]"

set missing 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
}
verdict every_flop [expr {$scan_flops > 0 && !$missing}] "$scan_flops scan flops, $missing on no chain"

if {$failures} {
  puts "scan chains: $failures checks failed"
  exit 1
}
puts "scan chains: all checks passed"
