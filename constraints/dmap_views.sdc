# dmap timing views, ps: clocks and exceptions only. The top brings its own
# drivers, loads, budgets and derates, so none stand here.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Test pins off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Reset pins
# No bound without clock latency here, unlike the functional mode: the model
# can't carry one, since its setup arcs hold the insertion. The resets get
# ordinary setup arcs, and the top times them against its balanced tree.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings, as in functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
