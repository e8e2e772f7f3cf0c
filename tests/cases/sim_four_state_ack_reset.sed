# Bad input for scripts/sim/four_state.sh on rtl/hfb_cfg_port.sv: the
# sequencer's reset no longer clears cfg_ack.
/if \(cfg_reset\) begin/{
  N
  N
  s/\n[[:space:]]*cfg_ack <= 1'b0;//
}
