source $env(FLOW_DIR)/common/load.tcl
source $env(FLOW_DIR)/common/checks.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN_TOP)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# Fixed at RTL freeze: the synthesized area, macros included, at 53% gives
# 1,342 sites by 484 rows in the plan's shape of 75 by 135 um. The area is
# still summed, for the utilization that the run reports.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {1342 * $site_width}]
set core_height [expr {484 * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.3f" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
# two stacks of two SRAMs stand in the southern corners, away from the pin
# edge; every SRAM pin is on the macro's west side in R0, so the western
# stack is mirrored and both pin sides face the central channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected four SRAM macros, found [llength $macros]: $macros"
}
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set sram [[$block findInst [lindex $macros 0]] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
# the upper SRAM of a stack stands two M4 pitches above the lower one, since
# the wide wires at its lowest pins need 0.072 um to the lower one's obstruction
set stack_gap 0.096
foreach name $macros side {west west east east} level {0 1 0 1} {
  set y [expr {$core_bottom + $level * ($sram_height + $stack_gap)}]
  if {$side eq "west"} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}
set channel [expr {$core_right - $core_left - 2 * $sram_width}]
puts [format "central channel %.3f um" $channel]
if {$channel < 30.0} {
  error "the central channel is too narrow for the bank logic"
}

# halos and keep-outs
# each SRAM gets a 2 um halo without rows, and beside each stack, on the pin
# side, a 4 um strip past the endcaps is kept free for the wires of its 141
# pins; the strip is a soft blockage, since a partial one over the fixed
# taps fails check_placement
set halo 2.0
set strip 4.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach name $macros {
  odb::dbBox_create [$block findInst $name] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
set endcap [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]) / $dbu}]
foreach stack [list [lrange $macros 0 1] [lrange $macros 2 3]] {
  set lower [[$block findInst [lindex $stack 0]] getBBox]
  set upper [[$block findInst [lindex $stack 1]] getBBox]
  set bottom [expr {double([$lower yMin]) / $dbu}]
  set top [expr {double([$upper yMax]) / $dbu + $halo}]
  if {[[$block findInst [lindex $stack 0]] getOrient] eq "MY"} {
    set row_end [expr {double([$lower xMax]) / $dbu + $halo}]
    set row_end [expr {$core_left + ceil(($row_end - $core_left) / $site_width - 0.001) * $site_width}]
    set left [expr {$row_end + $endcap}]
  } else {
    set row_end [expr {double([$lower xMin]) / $dbu - $halo}]
    set row_end [expr {$core_left + floor(($row_end - $core_left) / $site_width + 0.001) * $site_width}]
    set left [expr {$row_end - $endcap - $strip}]
  }
  create_blockage -region [list $left $bottom [expr {$left + $strip}] $top] -soft
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins
# every signal pin is on the north edge, which faces the top's spine, on
# M5 between the top's M4 and M6 routes; the decoder stream takes the west
# end, nearest the top's decoder ports, then come the lane's crossbar words
# and reports, the clock and controls at the middle, the bank words, the
# read port and the parameter broadcast, each by its share of the pins
set groups [list \
  [get_ports {dec_*}] \
  [get_ports {lw_*}] \
  [get_ports {rep_*}] \
  [get_ports {clk rst_n lane_en scan_*}] \
  [get_ports {bw_* fack_*}] \
  [get_ports {rd_* rdd_*}] \
  [get_ports {prm_*}]]
set grouped 0
foreach group $groups {
  incr grouped [llength $group]
}
if {$grouped != [llength [get_ports *]]} {
  error "pin groups hold $grouped of [llength [get_ports *]] ports"
}
set edge_start [expr {$core_left + 1.0}]
set edge_length [expr {$core_width - 2.0}]
set position $edge_start
foreach group $groups {
  set length [expr {$edge_length * [llength $group] / $grouped}]
  set names [lmap port $group {get_name $port}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $position [expr {$position + $length}]] -pin_names $names
  set position [expr {$position + $length}]
}
place_pins -hor_layers M4 -ver_layers M5

# ties
insert_tiecells TIELOx1_ASAP7_75t_R/L
insert_tiecells TIEHIx1_ASAP7_75t_R/H

# power grid
# M1 and M2 rails, M5 and M6 straps at twice the stock density for the
# 0.8% drop allowed inside the partition, and M6 pins for the top; the
# SRAMs' M4 rails join the M5 straps that cross them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stacked SRAMs abut, so their grids take no halo above and below,
# where each would trim the other's straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $halo 0 $halo 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# scan flip-flops
source $env(FLOW_DIR)/common/scan_swap.tcl
global_connect

# checks
check_macros
check_supplies -floorplanning
set stage $env(STAGE_DIR)
set settings [open $stage/floorplan.txt w]
puts $settings "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $settings "cell_area_um2 [format %.3f $cell_area]"
puts $settings "macro_area_um2 [format %.3f $macro_area]"
puts $settings "core_width_um [format %.3f $core_width]"
puts $settings "core_height_um [format %.3f $core_height]"
puts $settings "macro_halo_um $halo"
puts $settings "routing_layers M[$block getMinRoutingLayer]-M[$block getMaxRoutingLayer]"
close $settings
write_db $stage/floorplan.odb
write_def $stage/floorplan.def
