# Bad input for scripts/check_scan_chains.tcl: the register-port chain is
# rewired to end on the acknowledge synchroniser's first stage.
set block [ord::get_db_block]
set first_stage [$block findInst u_cfg_port.u_acknowledge_sync.meta_reg]
foreach bterm [$block getBTerms] {
  if {[string map {\\ {}} [$bterm getName]] eq "scan_out\[15\]"} {
    set port $bterm
  }
}
set before [[$first_stage findITerm SI] getNet]
set after [[$first_stage findITerm QN] getNet]
foreach iterm [$after getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    $iterm connect $before
  }
}
set end_net [$port getNet]
$port disconnect
[$first_stage findITerm SI] disconnect
[$first_stage findITerm SI] connect $end_net
$port connect $after
