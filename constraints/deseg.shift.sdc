create_clock -name clk -period 10000 [get_ports clk]

# in shift both clocks run at 100 MHz in phase and are timed together; axi_clk
# is a clock of its own, as in function, so that it can carry the port skew
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# the integrator may deliver axi_clk up to 40 ps before or after the clk edge
# that it coincides with; that skew is source latency on top of the uncertainty
set_clock_latency -source -early -40 [get_clocks axi_clk]
set_clock_latency -source -late 40 [get_clocks axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan chains of the clk domain
# scan_en is left free, since it switches between the last shift edge and
# the capture edge, so its tree to the top's SE pins and clock gates is timed
# here; each partition times its own tree from its pin
set inputs [get_ports {scan_en scan_in[16:0]}]
set outputs [get_ports {scan_out[16:0]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chain of the axi_clk domain
set inputs [get_ports {scan_in[17]}]
set outputs [get_ports {scan_out[17]}]
set_input_delay {*}$axi -max 4000 $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max 4000 $outputs
set_output_delay {*}$axi -min 0 $outputs

# functional ports of the clk domain
set inputs [get_ports -filter "direction == input" {dec_* desc_* sts_* ro_* rst_n}]
set outputs [get_ports -filter "direction == output" {dec_* desc_* sts_* ro_*}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# functional ports of the axi_clk domain
set inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 500 $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max 500 $outputs
set_output_delay {*}$axi -min 0 $outputs
