# dmap scan shift mode, ps and fF

source /opt/signoff/sdc.tcl

# core_clk, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, from the tester
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Clock slew
# Every pin of both trees sees at most 60 ps. Leaves at 100 ps were the
# latest sinks of the stock tree (run r12); at 60 ps the spread of leaf
# delays stays well inside the 80 ps skew target.
set_max_transition 60 -clock_path [get_clocks {core_clk apb_clk}]

# Shift mode: every flop takes SI, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode holds the synchronised resets off
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Ports on core_clk, at half the tester's period
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {sym_valid[*] sym_i[*] sym_q[*] sym_carrier[*] sym_index[*] sym_frame_start[*] llr_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {sym_ready llr_valid* llr_data* llr_index* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on apb_clk, at half the tester's period
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Reset pins
# The raw resets are asynchronous and enter two-flop synchronisers, so a 1 ns
# bound replaces their setup check. Each gets an outside delay, so that the
# first stage is a constrained endpoint: half a core_clk period, which the
# bound leaves room for.
set_input_delay {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 500 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
# core_rst_n is asynchronous to core_clk: bound its path to the synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the raw reset is met by the synchroniser, not by timing
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n is asynchronous to apb_clk: bound its path to the synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Hold on the raw reset is met by the synchroniser, not by timing
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between core_clk and apb_clk
# Chains never cross clocks, but the functional crossings stay in the
# netlist: keep their one-period bound, without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The synchroniser resolves hold on the apb_clk to core_clk crossing
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge and snapshot paths: same scheme, other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The synchroniser resolves hold on the core_clk to apb_clk crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
