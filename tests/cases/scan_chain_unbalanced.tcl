# Bad input for scripts/check_scan_chains.tcl: the second flop of chain 0
# moves to the front of chain 1, twice, which leaves the two chains three
# flops apart whichever of them was the longer.
set block [ord::get_db_block]
proc port_net {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
}
# The next SI pin on a net, through the port buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [next_flop [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "no SI pin behind [$net getName]"
}
for {set step 0} {$step < 2} {incr step} {
  set first [next_flop [port_net {scan_in[0]}]]
  set moved [next_flop [[$first findITerm QN] getNet]]
  set third [next_flop [[$moved findITerm QN] getNet]]
  [$third findITerm SI] disconnect
  [$third findITerm SI] connect [[$first findITerm QN] getNet]
  set head [next_flop [port_net {scan_in[1]}]]
  [$head findITerm SI] disconnect
  [$head findITerm SI] connect [[$moved findITerm QN] getNet]
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect [port_net {scan_in[1]}]
}
