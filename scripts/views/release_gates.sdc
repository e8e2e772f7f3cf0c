# Clock gates held open by the mode
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which leaves every register behind the gate unclocked and its ports out of
# the timing model. Those pins are set to an unknown value, which times the
# gate as a plain clock buffer.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [sta::find_pin [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
    }
  }
}
