# Bad input for scripts/check_scan_chains.tcl: a flop in the middle of the
# register-port chain takes the name of a synchroniser first stage.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string map {\\ {}} [$bterm getName]] eq "scan_in\[15\]"} {
    set net [$bterm getNet]
  }
}
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
$flop rename u_cfg_port.u_spare_sync.meta_reg
