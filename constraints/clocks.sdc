# Clocks, derates, port drivers and loads shared by every mode (ps, fF)

# Clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1250 [get_ports clk_b]
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks clk_a]
set_clock_uncertainty -setup 37.5 [get_clocks clk_b]
set_clock_uncertainty -setup 600 [get_clocks cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk_a clk_b cfg_clk scan_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
