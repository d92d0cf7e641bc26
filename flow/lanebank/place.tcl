source $env(FLOW_DIR)/common/load.tcl
source $env(FLOW_DIR)/common/checks.tcl
read_db $env(FLOORPLAN_DB)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)

# first placement, for the scan order
global_placement -density 0.60

# spare cells
# Three clusters go up the bank's central channel, between the SRAM stacks,
# and four over the lane logic north of them, about 30 to 40 um apart.
source $env(FLOW_DIR)/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]
set west_edge $core_left
set east_edge $core_right
set stack_top $core_bottom
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle} {
    set west_edge [expr {max($west_edge, double([$box xMax]) / $dbu)}]
  } else {
    set east_edge [expr {min($east_edge, double([$box xMin]) / $dbu)}]
  }
  set stack_top [expr {max($stack_top, double([$box yMax]) / $dbu)}]
}
set clock [[$block findBTerm clk] getNet]
set channel_x [expr {($west_edge + $east_edge) / 2}]
set spare_count 0
for {set index 0} {$index < 3} {incr index} {
  set y [expr {$core_bottom + ($index + 0.5) * ($stack_top - $core_bottom) / 3}]
  incr spare_count [insert_spare_cluster channel$index $spare_mix $channel_x $y $clock]
}
set width [expr {$core_right - $core_left}]
set index 0
foreach y [list [expr {$stack_top + ($core_top - $stack_top) / 4}] [expr {$stack_top + 3 * ($core_top - $stack_top) / 4}]] {
  foreach x [list [expr {$core_left + $width / 4}] [expr {$core_left + 3 * $width / 4}]] {
    incr spare_count [insert_spare_cluster lane$index $spare_mix $x $y $clock]
    incr index
  }
}
puts "spares: $spare_count cells in 7 clusters"

# scan chains, spare flip-flops included
source $env(FLOW_DIR)/common/scan_stitch.tcl

# timing-driven placement
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
global_connect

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
report_spares $env(STAGE_DIR)/spares.txt

# static drop at the slow corner, fed over the M6 pins
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

set stage $env(STAGE_DIR)
write_db $stage/place.odb
write_def $stage/place.def
write_verilog -remove_cells {TAPCELL*} $stage/place.v
