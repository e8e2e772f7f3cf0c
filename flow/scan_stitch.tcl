# Scan chains stitched by location on the placed design
source flow/load.tcl
load_checkpoint detail_place

set block [ord::get_db_block]
set core_chains 15
set band_height 4.32

# Flops on each clock tree
# Walk from each tree's root through buffers, inverters and clock gates to
# the flops' clock pins.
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
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "[$inst getName] takes the clock at [[$iterm getMTerm] getName]"
        }
        lappend flops $inst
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
set core_flops [tree_flops u_clock_switch.u_root]
set cfg_flops [tree_flops u_cfg_port.u_root]

set scan_flops 0
set seen {}
foreach inst [concat $core_flops $cfg_flops] {
  dict incr seen [$inst getName]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]] || [dict get $seen [$inst getName]] != 1} {
      error "scan flop [$inst getName] is not on exactly one of the two trees"
    }
  }
}

# Location order
# Flops are taken in horizontal bands, west to east in one band and east to
# west in the next, so that consecutive flops lie close together.
proc location_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($::band_height * $dbu)}]
  set keys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keys [list $row $along $inst]
  }
  set ordered {}
  foreach key [lsort -integer -index 1 [lsort -integer -index 0 $keys]] {
    lappend ordered [lindex $key 2]
  }
  return $ordered
}

# A chain must not end on a synchroniser's first stage, because scan_out
# would then load the flop that resolves metastability.
proc first_stage {inst} {
  return [regexp {(^|\.)(\w+_)?meta(\[\d+\])?_reg$} [string map {\\ {}} [$inst getName]]]
}

# Core chains
# Each core chain takes a strip of the core from north to south, cut by x so
# that the chains hold nearly equal counts. A chain runs south down the west
# half of its strip and back north up the east half, so that both of its
# ends lie near the scan ports on the north edge and no hop crosses the
# core.
proc strip_order {flops} {
  set keys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keys [list $x $y $inst]
  }
  set keys [lsort -integer -index 0 $keys]
  set half [expr {[llength $keys] / 2}]
  set ordered {}
  foreach key [lsort -integer -decreasing -index 1 [lrange $keys 0 [expr {$half - 1}]]] {
    lappend ordered [lindex $key 2]
  }
  foreach key [lsort -integer -index 1 [lrange $keys $half end]] {
    lappend ordered [lindex $key 2]
  }
  return $ordered
}
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
  set strip {}
  foreach entry [lrange $by_x $start [expr {$start + $length - 1}]] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [strip_order $strip]
  incr start $length
}
lappend chains [location_order $cfg_flops]

set moved 0
set checked {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index >= 0 && [first_stage [lindex $members $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "a chain holds only synchroniser first stages"
  }
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
    incr moved
  }
  lappend checked $members
}
set chains $checked

# Port ties
# The RTL ties every scan_out low, so the tie cell on each port goes before
# the port takes the end of its chain.
proc port_bterm {name index} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq "$name\[$index\]"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}
set removed_ties 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set bterm [port_bterm scan_out $chain]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
      incr removed_ties
    }
    $bterm disconnect
    odb::dbNet_destroy $net
  }
}

# Stitch
# SDFH has only QN, so every flop inverts the shifted data and each chain
# carries its pattern inverted at alternate positions.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set source [[port_bterm scan_in $chain] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in_$chain]
    [port_bterm scan_in $chain] connect $source
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set qn [$inst findITerm QN]
    set source [$qn getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain_[$inst getId]]
      $qn connect $source
    }
  }
  [port_bterm scan_out $chain] connect $source
}
set tie_net [$block findNet scan_input_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "[[$iterm getInst] getName]/SI is still tied low"
  }
  odb::dbInst_destroy [$iterm getInst]
}
odb::dbNet_destroy $tie_net

# Checks
set stitched 0
foreach members $chains {
  incr stitched [llength $members]
}
if {$stitched != $scan_flops} {
  error "$stitched flops stitched of $scan_flops scan flops"
}
set core_lengths {}
foreach members [lrange $chains 0 end-1] {
  lappend core_lengths [llength $members]
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  error "core chains are not balanced: $core_lengths"
}
foreach members $chains {
  if {[first_stage [lindex $members end]]} {
    error "a chain ends on [[lindex $members end] getName]"
  }
}
# Port buffers
# Every data port that switches meets a buffer beside its pin, the scan
# ports too now that they have their chains, so that the block's port
# timing and drive do not hang on the logic behind them. buffer_ports
# leaves the clock ports to their trees.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
global_connect
optimize_mirroring
require_supplies

estimate_parasitics -placement
check_placement -verbose
require_constrained

file mkdir $report_dir
set report [open $report_dir/scan_stitch.txt w]
puts $report "scan chains: [llength $chains], $stitched flops, chains invert at every flop (SDFH has only QN)"
puts $report "tie cells removed from scan_out: $removed_ties, chains reordered to avoid a synchroniser at the end: $moved"
puts $report ""
puts $report [format "%-6s %-6s %7s %9s  %-48s %s" chain tree flops "hop (um)" first last]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set longest 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  puts $report [format "%-6d %-6s %7d %9.1f  %-48s %s" $chain [expr {$chain < $core_chains ? "core" : "cfg"}] [llength $members] \
    [expr {double($longest) / $dbu}] [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
}
close $report
puts [exec cat $report_dir/scan_stitch.txt]

save_checkpoint scan_stitch
