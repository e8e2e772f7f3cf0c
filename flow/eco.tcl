# Timing ECO on the routed database by threshold-voltage swaps alone, part 1:
# the swaps are found here and applied by flow/eco_apply.tcl
# Setup and hold are read with extracted parasitics at SS and FF, in a
# session for each mode (flow/eco.sh). A cell on a
# path that misses setup is swapped to a faster flavour (RVT to LVT to SLVT);
# a cell on a path that misses hold is swapped to a slower one where its own
# setup slack allows. The kit's three flavours of a cell share one layout but
# for the implant, so no cell moves and no wire is touched.
source flow/load.tcl

# One session a mode and a library corner, each with the constraints that
# sign-off reads for that mode (flow/eco.sh). With both corners in one
# session the port budgets' reference pin differs from sign-off's: run 06's
# shift-mode band inputs read 14.6 ps of hold there and -0.28 ps at sign-off.
# Each session starts from the swaps of the sessions before it.
set mode $::env(FLOW_ECO_MODE)
set corner $::env(FLOW_ECO_CORNER)
# The kit's sequential views are read in copies whose clock gates pass the
# clock when held open (scripts/lib_views/icg_open.py), so that shift mode's
# registers are timed.
foreach lib [concat [expr {$corner eq "slow" ? $slow_libs : [kit_libs FF]}] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $build_dir/lib_views/[file tail $lib]
  }
  read_liberty $lib
}
read_db $build_dir/clock_leaf.odb

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $report_dir

# Earlier swaps
set swaps {}
set listing_file $build_dir/eco_swaps.txt
set listing [open $listing_file]
while {[gets $listing line] >= 0} {
  lassign $line name master_name
  [$block findInst $name] swapMaster [$db findMaster $master_name]
  dict set swaps $name $master_name
}
close $listing

# Extraction
# The kit's rules hold one RC corner, which both library corners read. The
# timer sees the extraction only through a SPEF written and read back: the
# macro lead trim (flow/eco_lead.tcl) extracts and writes it, and its swaps,
# which change no wire, open the list above.
set spef $build_dir/eco.spef
read_spef $spef

# The constraints come after the parasitics, as at sign-off: the port
# budgets take the clock arrival at their reference pins when the SDC is
# read, and read before the SPEF they took the unextracted tree. In run 12
# that put scan_in[8]'s budget 2.4 ps early, and this session read +2.5 ps of
# hold in scan shift at FF where sign-off read +4.8 ps. The SPEF is read
# again afterwards, as sign-off does, so that the ports' loads reach every
# net's reduced model.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

proc write_summary {file} {
  report_tns -max -digits 1 > $file
  report_wns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_wns -min -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $file
  puts [exec cat $file]
}
# A check session re-times the mode at the corner with every swap of every
# session applied, and changes nothing: a hold swap in one session must not
# break setup in another mode or corner (flow/eco.sh).
if {[info exists ::env(FLOW_ECO_CHECK)]} {
  write_summary $report_dir/eco_timing_check_${mode}_$corner.txt
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set report [open $report_dir/eco_check_${mode}_$corner.txt w]
  puts $report [format "swaps applied %d" [dict size $swaps]]
  puts $report [format "worst setup slack %.1f ps" [expr {1e12 * $worst_setup}]]
  puts $report [format "worst hold slack %.1f ps" [expr {1e12 * $worst_hold}]]
  close $report
  puts [exec cat $report_dir/eco_check_${mode}_$corner.txt]
  if {$worst_setup < 0 || $worst_hold < 0} {
    error "eco check: $mode at $corner misses timing after the swaps"
  }
  exit
}
write_summary $report_dir/eco_timing_before_${mode}_$corner.txt

# Flavours, fastest first
set flavours {SL L R}
proc flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
# Only cells of the data paths are swapped: no clock gate, clock buffer,
# tie, tap or macro. Scan flops are swapped for hold only, where a slower
# clock-to-output is what the path needs.
proc swappable {inst {flops 0}} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  if {[string match SDF* [$master getName]]} {
    return [expr {$flops && [llength [flavour_of [$master getName]]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [llength [flavour_of [$master getName]]]
}
proc swap_flavour {inst step} {
  lassign [flavour_of [[$inst getMaster] getName]] stem flavour
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set master [$::db findMaster $stem[lindex $::flavours $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  dict set ::swaps [$inst getName] [$master getName]
  return 1
}
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}
proc setup_slack_through {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
      }
    }
  }
  return $worst
}

# Each loop stops at a few ps of slack, so that sign-off, which extracts
# again, finds no miss. find_timing_paths -slack_max takes the constraints'
# unit, ps; a path's own slack comes back in seconds. Releases 1.0 and 1.1
# wrote these margins in seconds (5e-12), which the command read as ps, so
# the loops acted only on paths below zero. The hold margin is 6 ps, not 5:
# the functional modes' hold bar is release 1.0's +5.5 ps.
set setup_margin 4
set hold_margin 6
# A study may set other margins (ps), to show the loops at work on a routed
# database whose paths all clear the release margins; make sets none.
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN_PS)]} {
  set setup_margin $::env(FLOW_ECO_SETUP_MARGIN_PS)
}
if {[info exists ::env(FLOW_ECO_HOLD_MARGIN_PS)]} {
  set hold_margin $::env(FLOW_ECO_HOLD_MARGIN_PS)
}
puts "eco: margins $setup_margin ps setup, $hold_margin ps hold"
set faster 0
set slower 0

# Cells that the slow sessions found within 20 ps of a setup miss, which the
# fast sessions leave alone
set critical_file $build_dir/eco_setup_critical.txt
set critical {}
if {$corner eq "fast"} {
  set listing [open $critical_file]
  while {[gets $listing name] >= 0} {
    dict set critical $name 1
  }
  close $listing
}

# Setup: every cell on each missing path one flavour faster, a round at a time
for {set round 0} {$round < 6 && $corner eq "slow"} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $ends]} {
    break
  }
  # The cells are collected first: a timing update frees the path objects.
  set cells {}
  foreach path_end $ends {
    foreach inst [path_insts $path_end] {
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  set count [llength $ends]
  set swapped 0
  foreach inst $cells {
    if {[swappable $inst] && [swap_flavour $inst -1]} {
      incr swapped
    }
  }
  puts "eco: setup round $round, $count endpoints, $swapped cells faster"
  incr faster $swapped
  if {!$swapped} {
    break
  }
}

# Hold: the cell on each missing path with the most setup slack one flavour
# slower, a round at a time, where it keeps 20 ps of setup slack
for {set round 0} {$round < 6} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  set paths {}
  foreach path_end $ends {
    lappend paths [path_insts $path_end]
  }
  set count [llength $ends]
  set swapped 0
  foreach path $paths {
    set best ""
    set best_slack 20e-12
    foreach inst $path {
      if {![swappable $inst 1]} {
        continue
      }
      lassign [flavour_of [[$inst getMaster] getName]] stem flavour
      if {$flavour eq "R"} {
        continue
      }
      if {$corner eq "slow"} {
        set slack [setup_slack_through $inst]
      } elseif {[dict exists $critical [$inst getName]]} {
        continue
      } else {
        set slack 1.0
      }
      if {$slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best ne "" && [swap_flavour $best 1]} {
      incr swapped
    }
  }
  puts "eco: hold round $round, $count endpoints, $swapped cells slower"
  incr slower $swapped
  if {!$swapped} {
    break
  }
}

# Setup-critical cells of this mode
if {$corner eq "slow"} {
  set listing [open $critical_file a]
  foreach inst [$block getInsts] {
    if {![swappable $inst 1]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        # The property comes in the constraints' unit, ps.
        set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {[string is double -strict $slack] && $slack < 20} {
          puts $listing [$inst getName]
          break
        }
      }
    }
  }
  close $listing
}

write_summary $report_dir/eco_timing_after_${mode}_$corner.txt
set report [open $report_dir/eco_${mode}_$corner.txt w]
puts $report "cells swapped to a faster flavour $faster"
puts $report "cells swapped to a slower flavour $slower"
close $report
puts [exec cat $report_dir/eco_${mode}_$corner.txt]

# The swaps leave as a list, not as this database: the extraction rewrites
# the wires' encoding in the database, and a database saved after it showed
# 42,066 routing markers in a 15 x 20 um box where the routed one had 32.
set listing [open $listing_file w]
dict for {name master} $swaps {
  puts $listing [list $name $master]
}
close $listing
