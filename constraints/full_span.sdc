# Full-span mode, the core on clk_a (ps, fF)
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Mode
# Functional mode, so the switch and the register port leave scan_clk off.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Full span runs the core on clk_a, so the switch's clk_b branch is held off.
set_case_analysis 0 [get_pins {u_clock_switch.u_gate_b.u_icg/ENA}]

source /opt/signoff/sdc.tcl

# Band input and output stream
set core_outside [at_mean_arrival clk_a]
set_input_delay {*}$core_outside -max 400 [get_ports band*]
set_input_delay {*}$core_outside -min 0 [get_ports band*]
set_output_delay {*}$core_outside -max 500 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports m_axis_*]

source $constraint_dir/north.sdc

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# The core reset is asynchronous and enters a synchroniser on the core clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
# The register-port reset is asynchronous and enters a synchroniser on cfg_clk.
set_max_delay -ignore_clock_latency 20000 -from [get_ports cfg_rst_n]
# Both resets are asynchronous, so their hold checks mean nothing.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

source $constraint_dir/crossings.sdc

# Scan port in a functional mode
# scan_en is held low, so SI is never selected and neither scan_in nor a
# chain end carries a live value. They keep one scan_clk period as a bound
# so that check_setup still sees them, and their hold checks are cut.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_a clk_b cfg_clk}] -to [get_ports scan_out*]
