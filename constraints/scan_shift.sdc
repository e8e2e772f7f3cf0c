# Scan-shift mode, every scan flop on scan_clk (ps, fF)
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Mode
# Shift mode, so the switch and the register port run their flops on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Every port against scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

source $constraint_dir/crossings.sdc
