# Flow constraints for synthesis, placement and repair (ps, fF)
# Both PLL branches stay live and scan_en and scan_mode stay free, so that
# repair sees the paths of every mode in one session.
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

source /opt/signoff/sdc.tcl

# Band input and output stream on either PLL clock
set a_outside [at_mean_arrival clk_a]
set b_outside [at_mean_arrival clk_b]
set_input_delay {*}$a_outside -max 400 [get_ports band*]
set_input_delay {*}$a_outside -min 0 [get_ports band*]
set_input_delay {*}$b_outside -max 500 -add_delay [get_ports band*]
set_input_delay {*}$b_outside -min 0 -add_delay [get_ports band*]
set_output_delay {*}$a_outside -max 500 [get_ports m_axis_*]
set_output_delay {*}$a_outside -min 0 [get_ports m_axis_*]
set_output_delay {*}$b_outside -max 625 -add_delay [get_ports m_axis_*]
set_output_delay {*}$b_outside -min 0 -add_delay [get_ports m_axis_*]

source $constraint_dir/north.sdc

# Every port in shift mode
# Shift mode times every port against scan_clk from the mean arrival of
# every scan_clk register, so the flow repairs hold against those budgets
# too. The register port's flops sit on the later cfg_clk branch of that
# clock, and the band inputs reach their capture flops through little more
# than a port buffer (run 06 missed hold there by 0.28 ps at FF).
# Routing takes hold from these port paths that the repairs before it
# cannot see: in run 15 the global-route stage repaired hold to 12 ps and
# the routed, extracted block read 4.6 ps on cfg_addr[6] and scan_in[7] at
# FF. So the flow repairs the inputs against an early budget 10 ps below
# the shift mode's own; the mode's constraints keep the budget of 0. The
# ECO cannot stand in for it: without the budget, run 19 read -3.1 ps at FF
# on command_wdata[30]_reg/D after routing, and the ECO's flavour swaps
# lifted it only to +1.9 ps.
set shift_early -10
set_input_delay {*}$scan_outside -max 4000 -add_delay $cfg_inputs
set_input_delay {*}$scan_outside -min $shift_early -add_delay $cfg_inputs
# The stream ports get only the early budget: with scan_mode free their
# flops also run on the PLL clocks, and the 1 ns crossing bounds between
# those and scan_clk would count the 4 ns late one.
set_input_delay {*}$scan_outside -min $shift_early -add_delay [get_ports band*]
set_output_delay {*}$scan_outside -min 0 -add_delay [get_ports m_axis_*]
set_output_delay {*}$scan_outside -min 0 -add_delay $cfg_outputs

# The scan inputs' early budget, from north.sdc, comes down the same way.
set_input_delay {*}$scan_outside -min $shift_early [get_ports scan_in*]

# Scan control
set scan_control [get_ports {scan_en scan_mode}]
set_input_delay {*}$scan_outside -max 4000 $scan_control
set_input_delay {*}$scan_outside -min 0 $scan_control

# Resets
set_input_delay {*}$a_outside 0 [get_ports core_rst_n]
set_input_delay {*}$b_outside 0 -add_delay [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
# The core reset is asynchronous and enters a synchroniser on the core clock.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
# The register-port reset is asynchronous and enters a synchroniser on cfg_clk.
set_max_delay -ignore_clock_latency 20000 -from [get_ports cfg_rst_n]
# Both resets are asynchronous, so their hold checks mean nothing in the
# functional modes.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
# Shift mode times the register-port reset against scan_clk with no hold
# exception, and the port's flops sit late on that clock, so its hold is
# repaired against the shift-mode budget.
set_input_delay {*}$scan_outside -max 4000 -add_delay [get_ports cfg_rst_n]
set_input_delay {*}$scan_outside -min $shift_early -add_delay [get_ports cfg_rst_n]
# The core reset gets only the early budget, since its 1 ns bound above
# would count the 4 ns late one.
set_input_delay {*}$scan_outside -min $shift_early -add_delay [get_ports core_rst_n]

source $constraint_dir/crossings.sdc

# Crossings seen only with scan_mode free
# The register port's flops run on cfg_clk or on scan_clk, never on both at
# once, so paths between the two get the port's own period, which its 10 ns
# budgets need, and hold between the two means nothing.
# cfg_clk to scan_clk
set_max_delay -ignore_clock_latency 20000 -from [get_clocks cfg_clk] -to [get_clocks scan_clk]
# scan_clk to cfg_clk
set_max_delay -ignore_clock_latency 20000 -from [get_clocks scan_clk] -to [get_clocks cfg_clk]
# Hold, cfg_clk to scan_clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks scan_clk]
# Hold, scan_clk to cfg_clk
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks cfg_clk]
# The rate select on scan_clk reaches the switch's enable synchronisers,
# which shift mode blocks. Those synchronisers make hold between the clocks
# meaningless.
# Rate select into the clk_a side
set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks clk_a]
# Rate select into the clk_b side
set_max_delay -ignore_clock_latency 1250 -from [get_clocks scan_clk] -to [get_clocks clk_b]
# Hold into both sides
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
# Scan control is held still whenever the PLL clocks or cfg_clk clock the
# flops (the mode constraints fix it by case analysis), so its paths into
# those domains get the scan_clk period after its 4 ns budget.
set_max_delay -ignore_clock_latency 14000 -from $scan_control -to [get_clocks {clk_a clk_b cfg_clk}]

# Scan chain ends
# A chain's first SI and its last flop see the PLL clocks and cfg_clk only
# while scan_en is low, when SI is not selected and scan_out is not read, so
# those paths get one scan_clk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to [get_clocks {clk_a clk_b cfg_clk}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_a clk_b cfg_clk}] -to [get_ports scan_out*]
