# Bounds on the paths between clocks (ps)
# Every path below enters a two-flop synchroniser or samples a word that its
# handshake holds stable. Each direction therefore gets one period of the
# faster clock with clock latency ignored, and hold between the clocks is
# cut, since the synchronisers make it meaningless.

# clk_a and clk_b
# Switch enable, clk_a side to the clk_b side's synchroniser
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks clk_b]
# Switch enable, clk_b side to the clk_a side's synchroniser
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_b] -to [get_clocks clk_a]

# PLL clocks and the register port
# Acknowledge, hold and clock status into the port's synchronisers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks cfg_clk]
# Request, hold and rate select into the core's and the switch's synchronisers
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk_a]
# Acknowledge, hold and clock status into the port's synchronisers
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_b] -to [get_clocks cfg_clk]
# Request, hold and rate select into the core's and the switch's synchronisers
set_max_delay -ignore_clock_latency 1250 -from [get_clocks cfg_clk] -to [get_clocks clk_b]

# PLL clocks and scan_clk
# In shift the switch's enables keep their PLL clock and reach the scan_clk
# flops that sample them.
# Enables of the clk_a side
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks scan_clk]
# Enables of the clk_b side
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_b] -to [get_clocks scan_clk]

# Hold between asynchronous clocks
# Hold out of clk_a
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks {clk_b cfg_clk scan_clk}]
# Hold out of clk_b
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks {clk_a cfg_clk scan_clk}]
# Hold out of cfg_clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks {clk_a clk_b}]
