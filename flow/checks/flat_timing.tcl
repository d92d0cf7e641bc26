set corner $env(CORNER)
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}

# the hardened blocks' netlists under the top's, linked from Liberty alone
foreach netlist $env(NETLISTS) {
  read_verilog $netlist
}
link_design $env(DESIGN_TOP)

set ::clock_tree_built $env(CLOCK_TREE)
read_sdc $env(SDC_FILE)

# The SRAM has a typical view only. The partition's constraints derate it by
# 10% either way, and the top's name no SRAM, so flat timing adds the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# parasitics, each block's file on every instance of it
if {![file exists $env(TOP_SPEF)]} {
  error "flat timing: no parasitics file $env(TOP_SPEF)"
}
read_spef $env(TOP_SPEF)
foreach {block spef} $env(BLOCK_SPEFS) {
  if {![file exists $spef]} {
    error "flat timing: no parasitics file $spef"
  }
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    error "flat timing: no instance of $block"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
  puts "flat timing: [llength $instances] instances of $block annotated from $spef"
}

# A driver without parasitics counts only where its net has loads and is not
# held constant: unused inputs, spare adder outputs and tie nets are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  set constant 0
  if {[llength $driver]} {
    set constant [expr {[sta::pin_sim_logic_value $driver] in {0 1}}]
  } else {
    set driver [get_ports -quiet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {![llength $driver]} {
    error "flat timing: driver $name of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $constant} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs]} {
    incr unannotated
    puts "flat timing: no parasitics on the loaded net of $name"
  }
}
puts "flat timing: $unannotated loaded nets without parasitics"

# slack, setup at the slow corner only
set summary [open $env(SUMMARY) w]
puts $summary "corner $corner"
puts $summary "role $env(ROLE)"
puts $summary "parasitics $env(PARASITICS)"
puts $summary "unannotated_nets $unannotated"
puts $summary [format "period_ps %.1f" [get_property [get_clocks clk] period]]
if {$env(ROLE) eq "slow"} {
  puts $summary [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  # worst setup slack from register to register of clk, whose required
  # times all move with clk's period; port paths keep a share of it
  set paths [find_timing_paths -path_delay max -from [all_registers -clock clk -edge_triggered -clock_pins] \
    -to [all_registers -clock clk -edge_triggered -data_pins] -group_path_count 1]
  if {![llength $paths]} {
    error "flat timing: no path between registers of clk"
  }
  set slacks [lmap path $paths {get_property $path slack}]
  puts $summary [format "reg_setup_slack_ps %.1f" [tcl::mathfunc::min {*}$slacks]]
}
puts $summary [format "hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# Clock arrival at the registers on port paths, by clock, once a tree is
# built: registers that take an input, or launch an output, in this mode.
# Clock gates that an input enables are not registers and are left out.
if {$::clock_tree_built} {
  set arrivals [dict create]
  set ends [find_timing_paths -from [all_inputs -no_clocks] -endpoint_path_count 1 -group_path_count 10000000]
  foreach end $ends {
    set pin [get_property $end endpoint_clock_pin]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      dict set arrivals [get_name [get_property $end endpoint_clock]] [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  set ends [find_timing_paths -to [all_outputs] -endpoint_path_count 1000 -unique_paths_to_endpoint -group_path_count 10000000]
  foreach end $ends {
    set pin [get_property $end startpoint]
    if {[get_pins -quiet $pin] ne "" && [get_property $pin is_register_clock]} {
      dict set arrivals [get_name [get_property $end startpoint_clock]] [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "flat timing: no register on a port path"
  }
  set listing [open $env(REPORT_DIR)/port_clocks.$env(DESIGN_TOP).$corner.txt w]
  dict for {clock pins} $arrivals {
    dict for {pin arrival} $pins {
      puts $listing [format "%s %.1f %s" $clock $arrival $pin]
    }
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
    puts $summary "port_registers_$clock [llength $values]"
    puts $summary [format "port_insertion_${clock}_ps %.1f" $mean]
    puts $summary [format "port_skew_${clock}_ps %.1f" $spread]
  }
  close $listing
}
close $summary

report_checks -path_delay max -group_path_count 10 -digits 1 > $env(REPORT_DIR)/$env(DESIGN_TOP).$corner.max.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $env(REPORT_DIR)/$env(DESIGN_TOP).$corner.min.rpt
