# Functional modes: func runs clk at the requirements' 1000 ps; the 1.1 GHz
# speed grade's mode func1100 sets CLK_PERIOD_PS to 909. The budgets below
# follow the period as the plan, section Release 1.3, splits them.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set period $::env(CLK_PERIOD_PS)
} else {
  set period 1000
}
# a share of the period, rounded up to the whole ps
proc period_share {share period} {
  return [expr {int(ceil($share * $period - 1e-6))}]
}
# The decoder budgets are the top's (65% of the period) plus the top's wire
# and clock offsets, which do not scale with the clock: 160 ps on the inputs
# and 195 ps on dec_ready in both modes (1,000 ps: 810 and 845 ps; 909 ps:
# 751 and 786 ps). Offsets of 185 and 169 ps in func1100, taken from the
# first base's flat timing, left lane 7's decoder input 2.2 ps short in
# flat timing after the kit-update ECO (run r29), where these passed flat
# timing on the base and both ECO'd layouts (run r28); flat timing is the
# measure. Every other port has half the period.
set decoder_offset 160
set ready_offset 195
set decoder_budget [expr {[period_share 0.65 $period] + $decoder_offset}]
set ready_budget [expr {[period_share 0.65 $period] + $ready_offset}]
set half [period_share 0.5 $period]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, and the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]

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

# decoder stream, wired straight from the top's west-edge ports on M6
# The top delays every decoder input by at least 50 ps on its way here, with
# hold cells on the short western wires, so that no hold padding in the
# partition takes setup time from the long wires of the eastern lanes.
set decoder_inputs [get_ports {dec_valid dec_data[*] dec_tb[*] dec_index[*] dec_last}]
set_input_delay {*}$outside -max $decoder_budget $decoder_inputs
set_input_delay {*}$outside -min 50 $decoder_inputs
# The top clocks the partitions' registers up to 45 ps after its own port
# registers (flat timing, run r15), so dec_ready, which the top does not
# register, leaves later than the decoder budget assumes. Its output delay
# carries 35 ps of that offset, which the partition makes up with 25 ps of
# setup left; with all 45 ps it reached only 20 ps.
set_output_delay {*}$outside -max $ready_budget [get_ports dec_ready]
set_output_delay {*}$outside -min 0 [get_ports dec_ready]

# lane words to the crossbar
set word_outputs [get_ports {lw_valid lw_addr[*] lw_data[*] lw_kind[*] lw_split[*] lw_slot[*] lw_last}]
set_output_delay {*}$outside -max $half $word_outputs
set_output_delay {*}$outside -min 0 $word_outputs
set_input_delay {*}$outside -max $half [get_ports lw_credit]
set_input_delay {*}$outside -min 0 [get_ports lw_credit]

# block reports to the tracker
set report_outputs [get_ports {rep_valid rep_slot[*] rep_index[*] rep_words rep_discard rep_index_error rep_length_error rep_cb_ok rep_residue[*] rep_power[*]}]
set_output_delay {*}$outside -max $half $report_outputs
set_output_delay {*}$outside -min 0 $report_outputs
set_input_delay {*}$outside -max $half [get_ports rep_credit]
set_input_delay {*}$outside -min 0 [get_ports rep_credit]

# bank words from the crossbar and flush acknowledge
set bank_inputs [get_ports {bw_valid bw_row[*] bw_data[*] bw_kind[*] bw_split[*] bw_slot[*]}]
set_input_delay {*}$outside -max $half $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set bank_outputs [get_ports {bw_credit fack_valid fack_slot[*]}]
set_output_delay {*}$outside -max $half $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# read port
set_input_delay {*}$outside -max $half [get_ports {rd_valid rd_row[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rd_valid rd_row[*]}]
set_output_delay {*}$outside -max $half [get_ports {rdd_valid rdd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rdd_valid rdd_data[*]}]

# parameter broadcast
set broadcast_inputs [get_ports {prm_valid prm_op[*] prm_slot[*] prm_base[*] prm_count[*] prm_payload[*] prm_size[*] prm_crc16 prm_length[*]}]
set_input_delay {*}$outside -max $half $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# reset and lane enable from top registers
set_input_delay {*}$outside -max $half [get_ports {rst_n lane_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n lane_en}]

# scan ports, wired straight to the top's scan ports
# scan_en is held low above and constrains nothing here. Its delays serve
# the layout stages that free it to repair the hold of its SE and clock-gate
# ends, which the shift mode times from a least delay of 0.
set_input_delay {*}$outside -max $half [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $half [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
