source $env(FLOW_DIR)/common/load.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/decoder_wires.tcl
source $env(LAYOUT_HOOKS)
read_db $env(FLOORPLAN_DB)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)
set_routing_layers -signal M2-M7 -clock M2-M7

# first placement, for the scan order
global_placement -density 0.60

# spare cells
# Clusters stand along the spine at a 40 um pitch, in two staggered lines at
# a quarter and three quarters of its height. One more stands beside each
# output interface and beside the control registers, where late fixes to
# what the ports show land, with the AXI cluster's flip-flops on axi_clk.
source $env(FLOW_DIR)/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 1e9
set spine_top 0
set spine_left 1e9
set spine_right 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, double([$box yMin]) / $dbu)}]
  set spine_top [expr {max($spine_top, double([$box yMax]) / $dbu)}]
  set spine_left [expr {min($spine_left, double([$box xMin]) / $dbu)}]
  set spine_right [expr {max($spine_right, double([$box xMax]) / $dbu)}]
}
set clock [[$block findBTerm clk] getNet]
set axi_clock [[$block findBTerm axi_clk] getNet]
set spare_count 0
set clusters 0
foreach line {0 1} {
  set y [expr {$spine_bottom + (2 * $line + 1) * ($spine_top - $spine_bottom) / 4}]
  for {set x [expr {$spine_left + 20 + 20 * $line}]} {$x < $spine_right - 10} {set x [expr {$x + 40}]} {
    incr spare_count [insert_spare_cluster [format spine%02d $clusters] $spare_mix $x $y $clock]
    incr clusters
  }
}

# An output interface's cluster stands where its outputs leave the rows
# for their pins, by the port buffers, where a fix cuts in: the read-out's
# at the spine's east end, the others under the north edge. Its drivers lie
# behind that, up to 90 um for the read-out's registers. The control
# registers' cluster stands at their centre.
proc output_ports {pattern} {
  lmap port [get_ports $pattern -filter "direction == output"] {[ord::get_db_block] findBTerm [get_name $port]}
}
proc pin_center {ports} {
  set sum_x 0.0
  set sum_y 0.0
  foreach port $ports {
    set box [[lindex [$port getBPins] 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$sum_x / [llength $ports] / $dbu}] [expr {$sum_y / [llength $ports] / $dbu}]
}
set edge_margin 6.0
foreach {name pattern} {readout ro_* status sts_* descriptor desc_* axi s_axi_*} {
  set ports [output_ports $pattern]
  set drivers [port_drivers $ports]
  if {![llength $ports] || ![llength $drivers]} {
    error "spares: no outputs or drivers found for the $name cluster"
  }
  lassign [pin_center $ports] x y
  set x [expr {min(max($x, $spine_left + $edge_margin), $spine_right - $edge_margin)}]
  set y [expr {min(max($y, $spine_bottom + $edge_margin), $spine_top - $edge_margin)}]
  lassign [center_of $drivers] driver_x driver_y
  set net [expr {$name eq "axi" ? $axi_clock : $clock}]
  incr spare_count [insert_spare_cluster $name $spare_port_mix $x $y $net]
  incr clusters
  puts [format "spares: %s cluster at %.1f %.1f um, %d drivers centred %.1f um away" $name $x $y \
    [llength $drivers] [expr {hypot($x - $driver_x, $y - $driver_y)}]]
}
set control {}
foreach inst [$block getInsts] {
  if {[string match u_axil_regs.u_registers.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend control $inst
  }
}
if {![llength $control]} {
  error "spares: no control registers found"
}
lassign [center_of $control] x y
incr spare_count [insert_spare_cluster control $spare_port_mix $x $y $clock]
incr clusters
puts [format "spares: control cluster at %.1f %.1f um, beside %d registers" $x $y [llength $control]]
puts "spares: $spare_count cells in $clusters clusters"

# scan chains, spare flip-flops included
source $env(FLOW_DIR)/deseg/scan_chains.tcl

# timing-driven placement
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
buffer_ports

# decoder wires on M5 to M7
# The long decoder-stream wires cross up to 270 um of spine and need M6 to
# meet their budget, so they get the range before repair puts repeaters on
# them; the repeaters' nets take it over.
set_decoder_wire_layers M5 M7
set_spine_layers M2 M5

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

# input buffers at their pins
# Repair leaves an input's buffer where its estimate put it, on the decoder
# wires up to 230 um east of the pin, and the held port net then ran
# unbuffered across the spine with 170 ps of slew at lane 7. Each input's
# buffer is moved to the rows' nearest point to its pin and held, and the
# wire behind it is repaired again.
set rows_box [odb::Rect]
set first 1
foreach row [$block getRows] {
  if {$first} {
    set rows_box [$row getBBox]
    set first 0
  } else {
    $rows_box merge [$row getBBox]
  }
}
set moved 0
foreach port [get_ports * -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk axi_clk scan_en}} continue
  set bterm [$block findBTerm $name]
  set sinks [$bterm getNet]
  set sinks [$sinks getITerms]
  if {![llength $sinks]} continue
  if {[llength $sinks] != 1} {
    error "input $name drives [llength $sinks] pins, not its one buffer"
  }
  set buffer [[lindex $sinks 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "input $name drives [[$buffer getMaster] getName], not a buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$rows_box xMin]), [$rows_box xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$rows_box yMin]), [$rows_box yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setDoNotTouch 1
  incr moved
}
puts "input buffers moved to their pins: $moved"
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
report_spares $env(STAGE_DIR)/spares.txt

set stage $env(STAGE_DIR)
write_db $stage/place.odb
write_def $stage/place.def
write_verilog -remove_cells {TAPCELL*} $stage/place.v
