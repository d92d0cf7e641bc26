# Functional modes: func runs clk at the requirements' 1000 ps; the 1.1 GHz
# speed grade's mode func1100 sets CLK_PERIOD_PS to 909. axi_clk has twice
# the period, and each port budget keeps its share of its clock's period.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set period $::env(CLK_PERIOD_PS)
} else {
  set period 1000
}
# a share of the period, rounded up to the whole ps
proc period_share {share period} {
  return [expr {int(ceil($share * $period - 1e-6))}]
}

create_clock -name clk -period $period [get_ports clk]

# axi_clk is divided by two from clk outside the block and arrives on its own
# port, each rising edge on one of clk's. It is declared as a clock of its own
# in that phase, and the two are timed together, so no path between them is
# asynchronous. A generated clock cannot carry the port skew below, because
# a source latency set on it replaces the one measured from its master.
create_clock -name axi_clk -period [expr {2 * $period}] [get_ports axi_clk]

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

# scan_en is low in functional operation, so scan multiplexers and clock gate
# test enables are held in their functional state
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# decoder streams
set inputs [get_ports -filter "direction == input" dec_*]
set outputs [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core -max [period_share 0.65 $period] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [period_share 0.65 $period] $outputs
set_output_delay {*}$core -min 0 $outputs

# descriptor
set inputs [get_ports -filter "direction == input" desc_*]
set outputs [get_ports -filter "direction == output" desc_*]
set_input_delay {*}$core -max [period_share 0.4 $period] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [period_share 0.4 $period] $outputs
set_output_delay {*}$core -min 0 $outputs

# status
set inputs [get_ports -filter "direction == input" sts_*]
set outputs [get_ports -filter "direction == output" sts_*]
set_input_delay {*}$core -max [period_share 0.4 $period] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [period_share 0.4 $period] $outputs
set_output_delay {*}$core -min 0 $outputs

# read-out
set inputs [get_ports -filter "direction == input" ro_*]
set outputs [get_ports -filter "direction == output" ro_*]
set_input_delay {*}$core -max [period_share 0.45 $period] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [period_share 0.45 $period] $outputs
set_output_delay {*}$core -min 0 $outputs

# core reset and the scan ports of the clk chains
set inputs [get_ports {rst_n scan_en scan_in[16:0]}]
set outputs [get_ports {scan_out[16:0]}]
set_input_delay {*}$core -max [period_share 0.5 $period] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [period_share 0.5 $period] $outputs
set_output_delay {*}$core -min 0 $outputs

# axi4-lite, its reset and the axi_clk chain
set inputs [get_ports -filter "direction == input" s_axi_*]
set outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max $period $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max $period $outputs
set_output_delay {*}$axi -min 0 $outputs
set inputs [get_ports {axi_rst_n scan_in[17]}]
set outputs [get_ports {scan_out[17]}]
set_input_delay {*}$axi -max [period_share 0.5 $period] $inputs
set_input_delay {*}$axi -min 0 $inputs
set_output_delay {*}$axi -max [period_share 0.5 $period] $outputs
set_output_delay {*}$axi -min 0 $outputs
