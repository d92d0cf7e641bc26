source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
read_db $env(ROUTE_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
set stage $env(STAGE_DIR)
set top $env(DESIGN_TOP)

# fill
# plain fillers of each threshold, matched to their neighbours' implant;
# decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_legal
check_supplies

# every site of every row is taken
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sites [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr sites [$box yMin] [expr {([$box xMax] - [$box xMin]) / $site_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr sites [$box yMin] [expr {-([$box xMax] - [$box xMin]) / $site_width}]
}
set free [tcl::mathop::+ {*}[dict values $sites]]
if {$free} {
  error "$free sites are left without a cell"
}
puts "rows filled"

# routed checks
# the checker also marks supply straps and the edges of its tiles, which
# sign-off leaves out, so its count is recorded and judged there
drt::check_drc -output_file $stage/final_drc.rpt
set channel [open $stage/final_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel

# a Verilog netlist keeps instances and nets in one name space, and a
# reader stops at a name that is both
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {
  if {![dict exists $nets [$inst getName]]} continue
  $inst getName
}]
if {[llength $clashes]} {
  error "[llength $clashes] instances share their names with nets: [lrange $clashes 0 9]"
}

# database, DEF and netlist before extraction, which drops the router's
# patches
write_db $stage/final.odb
write_def $stage/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage/$top.v
write_sdc $stage/$top.sdc

# parasitics
# the kit has one set of extraction rules, so every corner's SPEF holds the
# same values
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $stage/${top}_$corner.spef
}
read_spef -corner SS $stage/${top}_SS.spef
read_spef -corner FF $stage/${top}_FF.spef
report_stage final
set channel [open $stage/final.txt a]
puts $channel "checker_markers $markers"
close $channel
report_clock_skew -setup
report_clock_skew -hold
report_power -corner SS > $stage/power.rpt
