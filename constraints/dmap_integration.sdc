# dmap at the top, ps and fF: the port budgets of every instance. The port
# patterns match the block's own ports and a top's prefixed ones (ch0_sym_i).

# Outside registers
# The equalizer, the decoder and the bus master are clocked from the same
# roots by the top's tree, which brings their clock to them at the arrival of
# the block's reference register, the one that the block's port budgets count
# from. Their clocks are virtual, with that arrival as latency. The reader
# first sources the views' dmap_<corner>_reference.tcl, which sets
# dmap_outside_latency(core_clk) and (apb_clk) for the corner.
foreach clock {core_clk apb_clk} {
    if {![info exists ::dmap_outside_latency($clock)]} {
        error "dmap_outside_latency($clock) is not set"
    }
}

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name core_clk_outside -period 1000
set_clock_latency $::dmap_outside_latency(core_clk) [get_clocks core_clk_outside]
set_clock_uncertainty -setup 30 [get_clocks {core_clk core_clk_outside}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk core_clk_outside}]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name apb_clk_outside -period 10000
set_clock_latency $::dmap_outside_latency(apb_clk) [get_clocks apb_clk_outside]
set_clock_uncertainty -setup 30 [get_clocks {apb_clk apb_clk_outside}]
set_clock_uncertainty -hold 8 [get_clocks {apb_clk apb_clk_outside}]

# Test pins
# Scan shift is off and the synchronised resets follow the reset pins
set_case_analysis 0 [get_ports {*scan_en *test_mode}]

# Drivers and loads
# The clock pins are driven by the top's tree, which is the top's to time
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Symbol input, from the equalizer one block away
set sym_inputs [get_ports {*sym_valid[*] *sym_i[*] *sym_q[*] *sym_carrier[*] *sym_index[*] *sym_frame_start[*]}]
set_input_delay -clock core_clk_outside -max 450 $sym_inputs
set_input_delay -clock core_clk_outside -min 0 $sym_inputs
set_output_delay -clock core_clk_outside -max 450 [get_ports *sym_ready]
set_output_delay -clock core_clk_outside -min 0 [get_ports *sym_ready]

# LLR output, to the decoder in the notch
set llr_outputs [get_ports {*llr_valid* *llr_data* *llr_index*}]
set_output_delay -clock core_clk_outside -max 400 $llr_outputs
set_output_delay -clock core_clk_outside -min 0 $llr_outputs
set_input_delay -clock core_clk_outside -max 400 [get_ports *llr_ready]
set_input_delay -clock core_clk_outside -min 0 [get_ports *llr_ready]

# Register bus
set apb_inputs [get_ports {*apb_psel *apb_penable *apb_pwrite *apb_paddr[*] *apb_pwdata[*]}]
set apb_outputs [get_ports {*apb_prdata[*] *apb_pready *apb_pslverr}]
set_input_delay -clock apb_clk_outside -max 5000 $apb_inputs
set_input_delay -clock apb_clk_outside -min 0 $apb_inputs
set_output_delay -clock apb_clk_outside -max 5000 $apb_outputs
set_output_delay -clock apb_clk_outside -min 0 $apb_outputs

# Scan ports, at half the period of their chain's clock
set core_scan_inputs [get_ports {*scan_in[0] *scan_in[1] *scan_in[2] *scan_in[3] *scan_in[4] *scan_in[5] *scan_in[6]}]
set core_scan_outputs [get_ports {*scan_out[0] *scan_out[1] *scan_out[2] *scan_out[3] *scan_out[4] *scan_out[5] *scan_out[6]}]
set_input_delay -clock core_clk_outside -max 500 $core_scan_inputs
set_input_delay -clock core_clk_outside -min 0 $core_scan_inputs
set_output_delay -clock core_clk_outside -max 500 $core_scan_outputs
set_output_delay -clock core_clk_outside -min 0 $core_scan_outputs
set_input_delay -clock apb_clk_outside -max 5000 [get_ports {*scan_in[7]}]
set_input_delay -clock apb_clk_outside -min 0 [get_ports {*scan_in[7]}]
set_output_delay -clock apb_clk_outside -max 5000 [get_ports {*scan_out[7]}]
set_output_delay -clock apb_clk_outside -min 0 [get_ports {*scan_out[7]}]

# Reset pins
# The resets come from registers on the balanced tree, so they get an
# ordinary setup check. Hold is left to the block's synchronisers.
set_input_delay -clock core_clk_outside -max 500 [get_ports *core_rst_n]
set_input_delay -clock core_clk_outside -min 0 [get_ports *core_rst_n]
set_input_delay -clock apb_clk_outside -max 500 [get_ports *apb_rst_n]
set_input_delay -clock apb_clk_outside -min 0 [get_ports *apb_rst_n]
set_false_path -hold -from [get_ports {*core_rst_n *apb_rst_n}]

# Crossings between core_clk and apb_clk
# Every crossing passes a synchroniser or is qualified by one, as inside the
# block: bound to one core_clk period without clock latency, no hold
set core_clocks [get_clocks {core_clk core_clk_outside}]
set apb_clocks [get_clocks {apb_clk apb_clk_outside}]
set_max_delay 1000 -ignore_clock_latency -from $apb_clocks -to $core_clocks
set_false_path -hold -from $apb_clocks -to $core_clocks
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to $apb_clocks
set_false_path -hold -from $core_clocks -to $apb_clocks
