# Bad input: every other logic cell is removed, which leaves the core too sparse
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] eq "CORE" && [incr count] % 2} {
    odb::dbInst_destroy $inst
  }
}
