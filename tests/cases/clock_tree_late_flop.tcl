# Bad input: ten buffers in front of one core flop's clock pin, which puts it far behind the tree
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_lane* [$inst getName]]} {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_$stage]
  set output [odb::dbNet_create $block late_clock_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  set net $output
}
$pin connect $net
