# Macro lead trim on the routed database, the first session of the timing
# ECO (flow/eco.sh)
#
# The tree stage tunes each macro's lead over the flop mean into the window
# of flow/settings.tcl on placement estimates of the clock wires. In run 23
# the extracted layout put the four north snapshot macros 7.5 to 8 ps further
# ahead than the estimate, through the 424 um macro root net, and out of the
# window. Here the leads are read at SS with the routed database's extraction
# and each macro outside the window is moved by threshold-voltage swaps on
# the buffers of its own branch: the delay buffers first, then its leaf
# buffer. A swap changes no cell's place and no wire, so the leads read here
# are the routed layout's. The swaps open the list that the timing sessions
# add to and flow/eco_apply.tcl applies.
source flow/load.tcl

# The same library views as the timing sessions (flow/eco.sh)
foreach lib [concat $slow_libs $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set lib $build_dir/lib_views/[file tail $lib]
  }
  read_liberty $lib
}
read_db $build_dir/clock_leaf.odb

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $report_dir

# Extraction, written as the SPEF that every timing session reads
set spef $build_dir/eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules \
  -corner_cnt 1 -max_res 50 -coupling_threshold 0.1 -cc_model 12 -context_depth 5
write_spef $spef
read_spef $spef

# Both functional modes clock the macro branch and the flops through the
# clock switch's OR3, so their leads differ only by the flops' mean (run 23
# read the same leads in both). Full span is the mode read here, and
# flow/report_clocks.tcl judges both.
set ::clock_tree_built 1
read_constraints constraints/full_span.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq "clk_a"} {
      if {$best eq "" || [$path arrival] > $best} {
        set best [$path arrival]
      }
    }
  }
  $paths finish
  if {$best eq ""} {
    error "no clk_a arrival at [$iterm getName]"
  }
  return $best
}
proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Flops and macro clock pins of the core tree
set flop_pins {}
set macro_pins [dict create]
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
      dict lappend macro_pins [$inst getName] $iterm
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
if {![llength $flop_pins] || [dict size $macro_pins] != 18} {
  error "eco_lead: the core tree walk found [llength $flop_pins] flops and [dict size $macro_pins] macros"
}
proc flop_mean {} {
  set total 0.0
  foreach iterm $::flop_pins {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $::flop_pins]}]
}
# A macro's lead is the flop mean less its latest clock pin's arrival.
proc lead {name mean} {
  set latest 0.0
  foreach iterm [dict get $::macro_pins $name] {
    set latest [expr {max($latest, [arrival $iterm])}]
  }
  return [expr {$mean - $latest}]
}

# Each macro's own branch: its leaf buffer and the delay buffers above it, up
# to the first buffer that also drives another macro's branch. Delay buffers
# come first, nearest the group buffer first; the leaf buffer, whose output
# is the macro's clock-pin slew, comes last.
proc own_branch {name} {
  set iterms [dict get $::macro_pins $name]
  set net [[lindex $iterms 0] getNet]
  set branch {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match macro_clock_* [$inst getName]]} {
      break
    }
    # Every load of the driver's net must lie on this macro's branch.
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $branch && [[$iterm getInst] getName] ne $name} {
        set own 0
      }
    }
    if {!$own} {
      break
    }
    set branch [linsert $branch 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $branch]} {
    error "eco_lead: $name has no clock buffer of its own"
  }
  # Nearest the group first, with the leaf buffer moved to the end
  return [concat [lrange $branch 0 end-1] [lrange $branch end end]]
}

set flavours {SL L R}
proc flavour_step {inst step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  $inst swapMaster [$::db findMaster $stem[lindex $::flavours $index]]
  return 1
}

# The trim aims 1 ps inside the window at each end.
set aim_low [expr {1e-12 * ($macro_lead_low_ps + 1)}]
set aim_high [expr {1e-12 * ($macro_lead_high_ps - 1)}]
set original [dict create]
set branches [dict create]
dict for {name iterms} $macro_pins {
  dict set branches $name [own_branch $name]
  foreach inst [dict get $branches $name] {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
}

set mean [flop_mean]
set before [dict create]
dict for {name iterms} $macro_pins {
  dict set before $name [lead $name $mean]
}

# A round steps each macro outside the aim by one flavour on one buffer of
# its branch. A step that carries a macro past the far end of the aim is
# undone, and that buffer is left as it was for the rest of the trim.
set held [dict create]
set rounds 0
for {set round 0} {$round < 12} {incr round} {
  set mean [flop_mean]
  set moves {}
  dict for {name iterms} $macro_pins {
    set now [lead $name $mean]
    if {$now > $aim_high} {
      set step 1
    } elseif {$now < $aim_low} {
      set step -1
    } else {
      continue
    }
    set branch [dict get $branches $name]
    if {$step < 0} {
      set branch [lreverse $branch]
    }
    foreach inst $branch {
      if {[dict exists $held [$inst getName]]} {
        continue
      }
      if {[flavour_step $inst $step]} {
        lappend moves [list $name $inst $step]
        break
      }
    }
  }
  if {![llength $moves]} {
    break
  }
  incr rounds
  set mean [flop_mean]
  foreach move $moves {
    lassign $move name inst step
    set now [lead $name $mean]
    puts [format "eco_lead: round %d %-52s %s to %s, lead %s ps" $round $name \
      [expr {$step > 0 ? "slower" : "faster"}] [[$inst getMaster] getName] [ps $now]]
    if {($step > 0 && $now < $aim_low) || ($step < 0 && $now > $aim_high)} {
      flavour_step $inst [expr {-$step}]
      dict set held [$inst getName] 1
      puts "eco_lead: round $round [$inst getName] overshot and is held"
    }
  }
}

# Report and list
set mean [flop_mean]
set report [open $report_dir/eco_lead.txt w]
puts $report "macro lead over the flop mean at SS, full span, extracted (ps); window $macro_lead_low_ps to $macro_lead_high_ps, aim 1 ps inside"
puts $report [format "flop mean %s ps, %d rounds" [ps $mean] $rounds]
set outside 0
set listing [open $build_dir/eco_swaps.txt w]
dict for {name iterms} $macro_pins {
  set after [lead $name $mean]
  set changed {}
  foreach inst [dict get $branches $name] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $original [$inst getName]]} {
      lappend changed "[$inst getName] $master"
      puts $listing [list [$inst getName] $master]
    }
  }
  if {$after < 1e-12 * $macro_lead_low_ps || $after > 1e-12 * $macro_lead_high_ps} {
    incr outside
  }
  puts $report [format "%-52s %6s %6s  %s" [string map {\\ {}} $name] [ps [dict get $before $name]] [ps $after] \
    [expr {[llength $changed] ? [join $changed ", "] : "-"}]]
}
close $listing
puts $report "macros outside the window after the trim $outside"
close $report
puts [exec cat $report_dir/eco_lead.txt]
