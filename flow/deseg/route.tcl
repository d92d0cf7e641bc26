source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
source $env(FLOW_DIR)/deseg/hold.tcl
source $env(FLOW_DIR)/common/decoder_wires.tcl
source $env(LAYOUT_HOOKS)
read_db $env(CTS_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
set_wire_rc -clock -layer M5
set stage $env(STAGE_DIR)

# global route
# M7 is the top's only layer over the partitions; it stops with an error on
# any overflow that its rounds cannot remove
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_decoder_wire_layers M5 M7
set_spine_layers M2 M5
global_route -congestion_report_file $stage/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# status outputs repaired with a margin
# Flat timing counts a port's budget from the mean clock arrival at every
# register, the partitions' included, and its OCV on clock paths that share
# little with a top output's launch reads the status outputs up to 60 ps
# worse than the top's own timing does. A later metal-only fix adds a gate
# there. Their budget, 40% of the period as in the constraints, therefore
# gets 60 ps more for the repair on the global routes, and none from the
# detailed routes on, whose rounds would otherwise pad the decoder inputs'
# hold again each time.
proc status_budget {margin} {
  set budget [expr {int(ceil(0.4 * [get_property [get_clocks clk] period] - 1e-6))}]
  set_output_delay {*}[at_mean_arrival clk] -max [expr {$budget + $margin}] [get_ports -filter "direction == output" sts_*]
}
status_budget 60
decoder_lead_budget 1

# repair on the global routes
# scan_en is a constant in the functional constraints, so its buffer tree
# gets no slew or hold repair there; both are repaired with the port left
# free, since the shift mode times it
global_route -start_incremental
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_design
repair_hold $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold $hold_margin
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
slow_output_ports $axi_outputs 80 12

# setup margin for the kit update
# The update's wire capacitance costs a top endpoint up to 22.8 ps, and one
# timed flat up to 24.4 ps (run r13), so sign-off needs 32.8 ps at the top
# and 34.4 ps flat. Global routes read up to 30 ps worse than the extracted
# detailed routes on the long decoder wires, and the partition's timing model
# reads its decoder ports about 4 ps better than flat timing does, so paths
# are repaired to 45 ps here and again in each round after detailed routing
# that leaves less than 40 ps.
set setup_target 45
repair_timing -setup -setup_margin $setup_target -repair_tns 100
trim_hold_buffers $setup_target 8
repair_timing -setup -setup_margin $setup_target -repair_tns 100
detailed_placement
set_decoder_wire_layers M5 M7
set_spine_layers M2 M5
global_route -end_incremental
global_connect
status_budget 0
estimate_parasitics -global_routing
check_legal
report_stage groute_repaired

# antennas
# the kit states no antenna rules, so the check is kept to see that it
# stays so, and a violation stops the run
set antennas [check_antennas]
if {$antennas} {
  error "$antennas antenna violations on the global routes"
}

# detailed route
detailed_route -output_drc $stage/route_drc.rpt
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stage/route.spef
read_spef $stage/route.spef
report_stage detailed

# repair on the extracted wires
# Hold at the AXI inputs, which see the 80 ps port skew of axi_clk, moves by
# up to 25 ps from the global to the detailed routes, so hold and setup are
# repaired on the extracted wires with a margin and the changed nets are
# routed again, for at most three rounds. Each round is timed on the written
# parasitics, which read up to 25 ps worse at those inputs than the
# extractor's own figures in the same session.
for {set round 1} {$round <= 3} {incr round} {
  set setup [corner_slack SS max]
  set hold [corner_slack FF min]
  set output_hold [worst_output_hold $axi_outputs 80]
  puts "extracted round $round: setup $setup ps at SS, hold $hold ps at FF, $output_hold ps at the AXI outputs"
  if {$setup >= 40 && $hold >= 7 && $output_hold >= 8} break
  global_route -start_incremental
  if {$setup < 40} {
    repair_timing -setup -setup_margin $setup_target -repair_tns 100
  }
  repair_hold 10
  slow_output_ports $axi_outputs 80 12
  detailed_placement
  set_decoder_wire_layers M5 M7
  set_spine_layers M2 M5
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $stage/route_drc.rpt
  extract_parasitics -ext_model_file $rules
  write_spef $stage/route.spef
  read_spef $stage/route.spef
}
decoder_lead_budget 0
write_db $stage/route.odb
report_stage routed
