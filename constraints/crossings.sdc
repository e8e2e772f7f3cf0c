# Bounds on the paths between clocks (ps)
# Each crossing enters a two-flop synchroniser or samples a word that its
# handshake holds stable, so each direction gets one period of the faster
# clock with clock latency ignored, and its hold check is cut.

# clk_a and clk_b
# The switch's enable flops on each side sample the other side's enable.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks clk_b]
# The switch's enable flops on each side sample the other side's enable.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_b] -to [get_clocks clk_a]

# PLL clocks and the register port
# Acknowledge, hold and clock status reach the register port's synchronisers.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks cfg_clk]
# Request, hold and rate select reach the core's and the switch's synchronisers.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk_a]
# Acknowledge, hold and clock status reach the register port's synchronisers.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_b] -to [get_clocks cfg_clk]
# Request, hold and rate select reach the core's and the switch's synchronisers.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk_b]

# PLL clocks and scan_clk
# In shift the switch's clk_a enables keep their clock and reach the scan_clk
# flops that sample them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks scan_clk]
# In shift the switch's clk_b enables keep their clock and reach the scan_clk
# flops that sample them.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_b] -to [get_clocks scan_clk]

# Hold
# The synchronisers make hold between asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks {clk_b cfg_clk scan_clk}]
# The synchronisers make hold between asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks {clk_a cfg_clk scan_clk}]
# The synchronisers make hold between asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {clk_a clk_b}]
