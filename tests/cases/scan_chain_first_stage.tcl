# Bad input for scripts/check_scan_chains.tcl: a flop on the register-port
# chain takes the name of a synchroniser first stage.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match command_* [string map {\\ {}} [$inst getName]]]} {
    $inst rename u_cfg_port.u_spare_sync.meta_reg
    break
  }
}
