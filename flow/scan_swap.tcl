# Scan flops: every DFFHQN becomes its SDFH twin, chains stitched later
source flow/load.tcl
load_checkpoint tapcell

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Ties
# Each functional tie pin gets its own tie cell, placed beside it later, so no
# tie net spans the core.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 1.0 [lindex $tie 0]/[lindex $tie 1]
}

# Scan input tie
# SI is tied low until the chains are stitched. The one tie net that serves
# every flop is left to the placement stage's repair, which buffers it.
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] scan_input_tie]
set scan_input [odb::dbNet_create $block scan_input_low]
[$tie findITerm [lindex $tie_low 1]] connect $scan_input

# Flops that feed a macro input, directly or through one inverter or buffer,
# become RVT so that the macros' input hold is met with the early macro clock.
proc driving_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF|HB)} $name]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driving_flop [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}
set macro_feeders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set flop [driving_flop [$iterm getNet] 1]
      if {$flop ne ""} {
        dict set macro_feeders [$flop getName] 1
      }
    }
  }
}

# Swap
# The clock switch's own flops run on the PLL clocks, which stop in shift,
# so they stay plain flops. They are found by their clock net, since a flop
# that drives a port of the switch takes its name from the net outside.
# Synchroniser first stages stay plain flops too, so that no scan path loads
# the flop that resolves metastability.
set pll_nets {}
foreach port {clk_a clk_b} {
  lappend pll_nets [[$block findBTerm $port] getNet]
}
set swapped 0
set rvt 0
set kept 0
set first_stages 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] in $pll_nets || [string match $scan_skip_pattern [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  if {[regexp {(^|\.)(\w+_)?meta(\[\d+\])?_reg$} [string map {\\ {}} $name]]} {
    incr first_stages
    continue
  }
  if {[dict exists $macro_feeders $name]} {
    set vt R
    incr rvt
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_input
  incr swapped
}
global_connect

file mkdir $report_dir
set report [open $report_dir/scan_swap.txt w]
puts $report "scan flops: $swapped swapped, $rvt of them RVT for macro inputs"
puts $report "plain flops kept in the clock switch: $kept"
puts $report "plain flops kept as synchroniser first stages: $first_stages"
close $report
puts [exec cat $report_dir/scan_swap.txt]

save_checkpoint scan_swap
