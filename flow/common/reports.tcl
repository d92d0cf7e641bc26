# worst slack of one side at one corner over all path groups, in ps
proc corner_slack {corner side} {
  sta::with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 1}
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} {
    error "no $side slack at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

# slack at both corners, negative sums and area of a stage,
# one figure a line, and the worst paths beside them
proc report_stage {name} {
  set stage $::env(STAGE_DIR)
  set channel [open $stage/$name.txt w]
  foreach corner {SS FF} {
    puts $channel "setup_slack_${corner}_ps [corner_slack $corner max]"
    puts $channel "hold_slack_${corner}_ps [corner_slack $corner min]"
  }
  sta::with_output_to_variable text {report_tns -max -digits 1}
  puts $channel "setup_tns_ps [lindex $text end]"
  sta::with_output_to_variable text {report_tns -min -digits 1}
  puts $channel "hold_tns_ps [lindex $text end]"
  sta::with_output_to_variable text {report_design_area}
  regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $text -> area utilization
  puts $channel "cell_area_um2 $area"
  puts $channel "utilization_pct $utilization"
  puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
  close $channel
  puts "$name:"
  puts [string trimright [exec cat $stage/$name.txt]]

  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
      > $stage/$name.$corner.max.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
      > $stage/$name.$corner.min.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/$name.electrical.rpt
}

# SRAM clock gates: place, latency against the bank's registers at the slow
# corner, and worst hold at the macro inputs over both corners
proc report_sram_clocks {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet u_bank_ctrl.*/CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    error "no bank register clock pins found"
  }
  set registers [expr {$total / $count}]
  set channel [open $::env(STAGE_DIR)/$name.sram_clocks.txt w]
  puts $channel [format "bank_registers %d mean_arrival_ps %.1f" $count $registers]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getName]
    set macro_clock [$inst findITerm clk]
    set gate [[[$macro_clock getNet] getFirstOutput] getInst]
    lassign [$macro_clock getAvgXY] found pin_x pin_y
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set macro_arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    set hold ""
    foreach pin [get_pins $macro/*] {
      if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    puts $channel [format "%s gate %s %s distance_um %.1f gate_clock_ps %.1f macro_clock_ps %.1f against_registers_ps %+.1f input_hold_ps %.1f" \
      $macro [$gate getName] [[$gate getMaster] getName] $distance $gate_arrival $macro_arrival \
      [expr {$macro_arrival - $registers}] $hold]
  }
  close $channel
  puts [string trimright [exec cat $::env(STAGE_DIR)/$name.sram_clocks.txt]]
}
