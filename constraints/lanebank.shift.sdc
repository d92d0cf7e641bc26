# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# scan_en switches between the last shift edge and the capture edge, so the
# mode times it through its buffer tree to every SE pin and clock gate. It
# reaches this pin through the top's own tree, so it gets half the period,
# as the functional inputs do, where the top's port has 4000 ps.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, half the shift period on each side
set functional_inputs [get_ports {rst_n lane_en dec_valid dec_data[*] dec_tb[*] dec_index[*] dec_last lw_credit rep_credit bw_valid bw_row[*] bw_data[*] bw_kind[*] bw_split[*] bw_slot[*] rd_valid rd_row[*] prm_valid prm_op[*] prm_slot[*] prm_base[*] prm_count[*] prm_payload[*] prm_size[*] prm_crc16 prm_length[*]}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# the top's decoder wires and hold cells give at least 50 ps in every mode,
# as in the functional constraints
set decoder_inputs [get_ports {dec_valid dec_data[*] dec_tb[*] dec_index[*] dec_last}]
set_input_delay {*}$outside -min 50 $decoder_inputs
set functional_outputs [get_ports {dec_ready lw_valid lw_addr[*] lw_data[*] lw_kind[*] lw_split[*] lw_slot[*] lw_last rep_valid rep_slot[*] rep_index[*] rep_words rep_discard rep_index_error rep_length_error rep_cb_ok rep_residue[*] rep_power[*] bw_credit fack_valid fack_slot[*] rdd_valid rdd_data[*]}]
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
