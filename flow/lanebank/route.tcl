source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
read_db $env(CTS_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
set_wire_rc -clock -layer M5
set stage $env(STAGE_DIR)

# M4 tracks on the SRAM pins
# The router enters an M4 pin only from a track. The SRAMs stand 1.08 um
# above the die's edge, which puts their pins halfway between the kit's
# horizontal M4 tracks, so those tracks are laid through the pins instead.
# M4 carries no standard cell pin and no supply strap, so nothing else
# depends on where they lie.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] || [$term isOutputSignal]} {
        lappend sram_pins $term
      }
    }
  }
}
set grid [$block findTrackGrid $m4]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set y_origin [expr {[lindex [[lindex $sram_pins 0] getAvgXY] 2] % $y_step}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m4]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $y_origin [expr {([[$block getDieArea] yMax] - $y_origin) / $y_step + 1}] $y_step
foreach term $sram_pins {
  if {([lindex [$term getAvgXY] 2] - $y_origin) % $y_step} {
    error "[[$term getInst] getName]/[[$term getMTerm] getName] is off the M4 tracks"
  }
}
puts "M4 tracks from y $y_origin, step $y_step, on [llength $sram_pins] SRAM pins"

# global route
# it stops with an error on any overflow that its rounds cannot remove
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $stage/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# repair on the global routes
# scan_en is a constant in the functional constraints, so its buffer tree
# gets no slew or hold repair there; both are repaired with the port left
# free, since the shift mode times it
global_route -start_incremental
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# hold at the decoder inputs in SLVT buffers, as after the tree
set slower_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set_dont_use $slower_buffers
repair_timing -hold -allow_setup_violations
unset_dont_use $slower_buffers

# setup margin for the kit update, whose wire capacitance costs a partition
# endpoint up to 13.6 ps (run r13); the target at sign-off is 25 ps
repair_timing -setup -setup_margin 25
detailed_placement
global_route -end_incremental
global_connect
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
write_db $stage/route.odb

# timing on the extracted wires
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stage/route.spef
read_spef $stage/route.spef
report_stage routed
