# Bad input for scripts/sim/scan_shift.sh: flop 100 of chain 2 and flop 400
# of chain 9 swap their SI nets, so each chain continues in the other one.
proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
  error "no port $name"
}

# The flop whose SI a net reaches, through any buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  set inst [next_flop [port_net "scan_in\[$chain\]"]]
  for {set index 0} {$index < $position} {incr index} {
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  return $inst
}

set first [[chain_flop 2 100] findITerm SI]
set second [[chain_flop 9 400] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
