# Gate netlists of the routed block
source flow/settings.tcl
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $database
file mkdir $views_dir

# Simulation netlist without the physical-only cells
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $views_dir/$design_name.v

# Netlist for LVS with every cell and its supply pins
write_verilog -include_pwr_gnd $views_dir/${design_name}_lvs.v
