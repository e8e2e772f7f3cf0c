# Bad input for scripts/sim/four_state.sh on rtl/hfb_core_regs.sv: the core
# reset no longer clears STREAM_ENABLE.
/if \(reset\) begin/{
  N
  s/\n[[:space:]]*stream_enable <= 1'b0;//
}
