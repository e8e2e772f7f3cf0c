# Read a gate netlist back and list its ports: VIEWS_NETLIST=file VIEWS_KIND=sim|lvs VIEWS_OUT=file yosys -c scripts/views/check_netlist.tcl
yosys -import
source flow/settings.tcl
set kind $::env(VIEWS_KIND)

# The simulation netlist is read against the Liberty cells. The LVS netlist
# connects supply pins, which the Liberty cells lack, and holds physical
# cells, which have no Liberty at all, so it is read against the LEF pins.
if {$kind eq "sim"} {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib $lib
  }
} else {
  exec python3 scripts/views/lef_stubs.py $::env(VIEWS_OUT).cells.v {*}$cell_lefs {*}$macro_lefs
  read_verilog $::env(VIEWS_OUT).cells.v
}
read_verilog $::env(VIEWS_NETLIST)
hierarchy -check -top $design_name

set physical {t:TAPCELL_* t:FILLER* t:DECAP*}
if {$kind eq "sim"} {
  select -assert-none {*}$physical
} else {
  select -assert-any {*}$physical
}
tee -q -o $::env(VIEWS_OUT) portlist $design_name
