source $env(FLOW_DIR)/common/load.tcl
source $env(FLOW_DIR)/common/checks.tcl
read_db $env(LAYOUT_DB)

# the routed block is timed on its built tree, with the extracted wires
# of this corner
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
read_spef $env(SPEF_FILE)

set top $env(DESIGN_TOP)
set corner $env(CORNER)
write_timing_model -library_name ${top}_$corner -cell_name $top $env(STAGE_DIR)/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(STAGE_DIR)/$top.lef
}

# mean clock arrival at the registers, late at SS, at which the parent's
# clock tree aims the block's clock pin
if {$corner eq "SS"} {
  set channel [open $env(STAGE_DIR)/${top}_clock.txt w]
  foreach clock [all_clocks] {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {!$count} {
      error "no flip-flops on [get_name $clock]"
    }
    puts $channel [format "%s %.1f %d" [get_name $clock] [expr {$total / $count}] $count]
  }
  close $channel
}
