source $env(FLOW_DIR)/checks/flat_timing.tcl

# decoder streams of lanes 3 and 7, or of the lanes that DECODER_LANES names
# Inputs run from the top's dec_* ports through the partition's pins to its
# registers, dec_ready runs back. The top's share of an input path runs
# from the port to the first cell inside the partition, since a path holds
# no hierarchical pin.
proc worst_path {delay through ends} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $through {*}$ends -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "flat timing: no $delay path through [get_full_name [lindex $through 0]]"
  }
  return $worst
}

# delay from the port to the first pin inside the partition
proc top_share {path lane} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  foreach point $points {
    if {[string match u_lanebank$lane/* [get_full_name [get_property $point pin]]]} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  error "flat timing: a decoder path of lane $lane never enters the partition"
}

set delays [expr {$env(ROLE) eq "slow" ? {max min} : {min}}]
set summary [open $env(SUMMARY) a]
set lanes {3 7}
if {[info exists env(DECODER_LANES)]} {
  set lanes $env(DECODER_LANES)
}
foreach lane $lanes {
  set inputs [get_pins -filter "direction == input" u_lanebank$lane/dec_*]
  set outputs [get_pins -filter "direction == output" u_lanebank$lane/dec_*]
  if {![llength $inputs] || ![llength $outputs]} {
    error "flat timing: no decoder pins on u_lanebank$lane"
  }
  foreach delay $delays {
    set check [dict get {max setup min hold} $delay]
    set path [worst_path $delay $inputs [list -from [all_inputs]]]
    puts $summary [format "dec_lane${lane}_in_${check}_slack_ps %.1f" [get_property $path slack]]
    if {$delay eq "max"} {
      puts $summary [format "dec_lane${lane}_in_top_ps %.1f" [top_share $path $lane]]
      set longest 0.0
      foreach pin $inputs {
        set longest [expr {max($longest, [top_share [worst_path max $pin [list -from [all_inputs]]] $lane])}]
      }
      puts $summary [format "dec_lane${lane}_in_top_longest_ps %.1f" $longest]
    }
    set path [worst_path $delay $outputs [list -to [all_outputs]]]
    puts $summary [format "dec_lane${lane}_out_${check}_slack_ps %.1f" [get_property $path slack]]
    report_checks -path_delay $delay -through $inputs -from [all_inputs] -format full_clock_expanded -fields input_pins -digits 1 \
      > $env(REPORT_DIR)/deseg.$corner.dec$lane.in.$check.rpt
    report_checks -path_delay $delay -through $outputs -to [all_outputs] -fields input_pins -digits 1 \
      > $env(REPORT_DIR)/deseg.$corner.dec$lane.out.$check.rpt
  }
}
close $summary

# every endpoint's worst slack, to compare the kit update's with the base's
foreach delay $delays {
  report_checks -path_delay $delay -format end -group_path_count 10000000 -endpoint_path_count 1 -digits 1 \
    > $env(REPORT_DIR)/deseg.$corner.ends.$delay.rpt
}

# every endpoint with its startpoint, where ENDPOINTS_FILE asks for them
if {[info exists env(ENDPOINTS_FILE)]} {
  source $env(FLOW_DIR)/grade/endpoints.tcl
  puts "flat timing: [write_endpoints $env(ENDPOINTS_FILE) $env(ROLE) $env(ENDPOINT_LIMIT_PS)] endpoints listed"
}
