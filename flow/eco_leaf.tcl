# Leaf drivers of the routed tree upsized where their clock pins see more than the leaf limit at TT
source flow/load.tcl
foreach lib [concat [kit_libs TT] $macro_libs] {
  read_liberty $lib
}
set source_db $build_dir/detail_route.odb
if {[info exists ::env(FLOW_LEAF_DB)]} {
  set source_db $::env(FLOW_LEAF_DB)
}
read_db $source_db
set ::clock_tree_built 1
read_constraints constraints/full_span.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $report_dir

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules \
    -corner_cnt 1 -max_res 50 -coupling_threshold 0.1 -cc_model 12 -context_depth 5
  set spef $::build_dir/eco_leaf.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Worst clock-pin slew of each leaf net at TT, in ps
proc leaf_slews {} {
  set block [ord::get_db_block]
  set slews [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
    if {$worst > 0} {
      dict set slews [$inst getName] $worst
    }
  }
  return $slews
}

set sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set listing_file $build_dir/eco_leaf_upsized.txt

# Apply session
# The extraction rewrites every net's wire in the session's database and
# drops the router's patches (run 23: 23,142 M2 min-area violations at
# sign-off), so the drivers found over the limit are upsized in a session
# of their own on the database as the router left it.
if {[info exists ::env(FLOW_LEAF_APPLY)]} {
  set upsized {}
  set listing [open $listing_file]
  while {[gets $listing line] >= 0} {
    lappend upsized {*}$line
  }
  close $listing

  # Only the upsized cells may move in legalization, and every net on them
  # or on a moved cell is routed again from its global route.
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set upsized_names [dict create]
  foreach {name old new slew} $upsized {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $new]
    $inst setPlacementStatus PLACED
    dict set upsized_names $name 1
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $upsized_names $name] && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Pins that an earlier apply session's router found without an access
  # point (DRT-1231), on nets that the repair did not touch: their nets are
  # routed again as well (see the find session below).
  set reroute_file $build_dir/eco_leaf_reroute.txt
  if {[file exists $reroute_file]} {
    set listing [open $reroute_file]
    while {[gets $listing pin_name] >= 0} {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]] eq "NULL"} {
        error "eco_leaf: $reroute_file names $pin_name, which the database lacks"
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
    close $listing
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_leaf_drc.rpt -droute_end_iter 64 -verbose 1

  set fill_cells {}
  foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  require_supplies

  set drc_count 0
  if {[file exists $report_dir/eco_leaf_drc.rpt]} {
    set drc_count [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/eco_leaf_drc.rpt]]]
  }
  if {$drc_count} {
    error "eco_leaf: $drc_count router violations after the leaf repair"
  }
  set report [open $report_dir/eco_leaf.txt a]
  puts $report "nets routed again [dict size $touched], router violations $drc_count"
  close $report
  write_db $build_dir/clock_leaf.odb
  exit
}

# Find session
extract
set report [open $report_dir/eco_leaf.txt w]
set upsized {}
dict for {name slew} [leaf_slews] {
  if {$slew <= $leaf_slew_limit_ps} {
    continue
  }
  set inst [$block findInst $name]
  set size [lsearch $sizes [[$inst getMaster] getName]]
  if {$size < 0 || $size == [llength $sizes] - 1} {
    puts $report [format "%-52s %6.1f ps, no larger leaf buffer than %s" $name $slew [[$inst getMaster] getName]]
    continue
  }
  set new [lindex $sizes [expr {$size + 1}]]
  puts $report [format "%-52s %-20s to %-20s at %6.1f ps" $name [[$inst getMaster] getName] $new $slew]
  lappend upsized [list $name [[$inst getMaster] getName] $new $slew]
}
puts $report "leaf limit $leaf_slew_limit_ps ps at TT, leaf drivers upsized [llength $upsized]"
close $report
puts [exec cat $report_dir/eco_leaf.txt]

if {![llength $upsized]} {
  file copy -force $source_db $build_dir/clock_leaf.odb
  exit
}
set listing [open $listing_file w]
foreach item $upsized {
  puts $listing $item
}
close $listing

# The upsizing is applied in a session of its own. Its detailed routing can
# stop on a pin without an access point (DRT-1231) on a net that the repair
# did not touch, as a test with a leaf limit of 33 ps did on run 23's routed
# database. That pin's net then loses its wire too, and the session is run
# again from the routed database, up to three times.
set reroute_file $build_dir/eco_leaf_reroute.txt
file delete $reroute_file
set applied 0
for {set attempt 1} {$attempt <= 3 && !$applied} {incr attempt} {
  set apply_log $report_dir/eco_leaf_apply_$attempt.log
  set failed [catch {exec env FLOW_LEAF_APPLY=1 openroad -no_init -exit flow/eco_leaf.tcl > $apply_log 2>@1}]
  puts [exec tail -n 20 $apply_log]
  if {!$failed} {
    set applied 1
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $apply_log]]
  if {![llength $pins]} {
    error "eco_leaf: the apply session failed (see $apply_log)"
  }
  set listing [open $reroute_file a]
  foreach {match pin_name} $pins {
    puts $listing $pin_name
    puts "eco_leaf: attempt $attempt, $pin_name has no access point; its net is routed again"
  }
  close $listing
}
if {!$applied} {
  error "eco_leaf: the apply session failed three times (see $report_dir/eco_leaf_apply_*.log)"
}
