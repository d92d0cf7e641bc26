source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
read_db $env(LAYOUT_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
foreach corner {SS FF} {
  read_spef -corner $corner $env(SPEF_STEM)_$corner.spef
}

set mode $env(MODE)
set stage $env(STAGE_DIR)
set top $env(DESIGN_TOP)
check_constraints $mode
write_sdc $stage/$top.$mode.sdc

# worst slack of each side and corner, and the limits that fail
set channel [open $stage/timing.$mode.txt w]
foreach corner {SS FF} {
  puts $channel "${mode}_setup_slack_${corner}_ps [corner_slack $corner max]"
  puts $channel "${mode}_hold_slack_${corner}_ps [corner_slack $corner min]"
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $stage/timing.$mode.$corner.max.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
    > $stage/timing.$mode.$corner.min.rpt
}
sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [regexp -all -line {VIOLATED} $text]
puts $channel "${mode}_electrical_violations $violations"
close $channel
set channel [open $stage/timing.$mode.electrical.rpt w]
puts $channel $text
close $channel
puts [string trimright [exec cat $stage/timing.$mode.txt]]
