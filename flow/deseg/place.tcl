source $env(FLOW_DIR)/common/load.tcl
source $env(FLOW_DIR)/common/checks.tcl
read_db $env(FLOORPLAN_DB)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)
set_routing_layers -signal M2-M7 -clock M2-M7

# first placement, for the scan order
global_placement -density 0.60
source $env(FLOW_DIR)/deseg/scan_chains.tcl

# timing-driven placement
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports

# input buffers kept
# Timing repair removes buffers it finds of no use, once also an input's own
# (sts_ready), which left the port on logic. The nets of the data inputs are
# held, so that each keeps its buffer; the clocks and scan_en get trees, and
# the outputs are left free for the hold delays of the AXI outputs.
foreach port [get_ports * -filter "direction == input"] {
  if {[get_name $port] in {clk axi_clk scan_en}} continue
  set_dont_touch [get_nets -of_objects $port]
}
repair_design
repair_timing -setup
detailed_placement
global_connect

# crossbar position
# Reported, not forced: a region that held the crossbar's cells to the
# middle of the spine packed them against its edges, overflowed M2, M4 and
# M6 there and lost about 150 ps after global routing. Left free, the
# timing-driven placer puts the crossbar a little west of the centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
foreach inst [$block getInsts] {
  if {[string match u_xbar.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {![llength $xs]} {
  error "no crossbar cells found"
}
set xs [lsort -real $xs]
set count [llength $xs]
set die [$block getDieArea]
puts [format "crossbar: %d cells, mean x %.1f um, 10%% to 90%% of them from %.1f to %.1f um, die centre %.1f um" \
  $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [lindex $xs [expr {$count / 10}]] \
  [lindex $xs [expr {$count * 9 / 10}]] [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]]

# checks
check_legal
check_supplies
check_constraints func
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $env(STAGE_DIR)/func.max.rpt
report_design_area

set stage $env(STAGE_DIR)
write_db $stage/place.odb
write_def $stage/place.def
write_verilog -remove_cells {TAPCELL*} $stage/place.v
