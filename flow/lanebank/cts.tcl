source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
read_db $env(PLACE_DB)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)
set block [ord::get_db_block]

# SRAM clock gates beside the macros
# Each SRAM is clocked through a gate of its own. The gate is set on the
# row beside the macro's clock pin, so that the gated net is a short stub,
# and its clock pin leaves the clock net now. The tree builder gives macros
# and their gates a tree of their own, which clocks them far from the
# registers, so the gates are hung on the register tree once it is built.
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_clock [$inst findITerm clk]
  set gate [[[$macro_clock getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lassign [$macro_clock getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set gap [expr {round(2.5 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set gate_x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
  } else {
    set gate_x [expr {[$box xMax] + $gap}]
  }
  set gate_y [expr {$pin_y - ($pin_y - $row_origin) % $row_height}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set pin [$gate findITerm CLK]
  lappend gate_pins $pin
  $pin disconnect
}
if {[llength $gate_pins] != 4} {
  error "expected 4 SRAM clock gates, found [llength $gate_pins]"
}

# clock gates
# Synthesis keeps the wrapper's drive-1 gate, which leads most registers
# and sets much of the tree's latency. The 5% derate on a long tree closes
# the window of the decoder inputs, so each gate is sized up to drive 4 in
# SLVT before the tree is built.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
    incr gates
  }
}
puts "clock gates sized: $gates"

# clock tree
# clock wires are estimated on M5, where the tree is routed, in place of
# the platform's far higher average, and the tree is built in SLVT
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
report_cts -out_file $env(STAGE_DIR)/cts.rpt

# SRAM clock gates on the register tree
# Each gate gets a buffer of its own beside the nearest leaf buffer of the
# tree, on the same parent net, so that the SRAM is clocked with the
# registers around it without loading their leaf. Only leaves that reach
# the clock port through buffers alone qualify.
set leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set flops 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isInputSignal] && [string match BUF* $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  error "the clock tree has no leaf buffers"
}
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach pin $gate_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $leaf
    }
  }
  set name [string map {. _} [[$pin getInst] getName]]_clock
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$chosen getLocation]
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/CLK beside [$chosen getName]"
}

# dec_ready register one tree level up
# dec_ready crosses the die back to the decoder, and at the top its budget
# is the tightest after the decoder inputs', which gain when the partition
# is clocked later. Its register's own input has over 100 ps to spare, so
# the register is moved from its leaf buffer onto that buffer's input net,
# which clocks it about one buffer delay earlier.
set term [[[$block findBTerm dec_ready] getNet] getFirstOutput]
while {![string match SDF* [[[$term getInst] getMaster] getName]]} {
  set inst [$term getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    error "dec_ready is driven through [$inst getName], not through buffers from a register"
  }
  set term [[[$inst findITerm A] getNet] getFirstOutput]
}
set ready_register [$term getInst]
set ready_clock [$ready_register findITerm CLK]
set leaf [[[$ready_clock getNet] getFirstOutput] getInst]
if {![string match BUF* [[$leaf getMaster] getName]]} {
  error "[$ready_register getName] is clocked by [$leaf getName], not by a tree buffer"
}
$ready_clock disconnect
$ready_clock connect [[$leaf findITerm A] getNet]
puts "[$ready_register getName] moved from [$leaf getName] to its input net"
detailed_placement
global_connect

# constraints again, with the port budgets on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree

# repair at both corners
# every SRAM input asks 50 ps of hold at every corner, which repair pads
# with delay cells; hold keeps a margin for the routes and for the top
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# hold at the decoder inputs
# They have 128 ps inside the partition at 909 ps, and the derated tree leaves them
# a narrow window between setup at SS and hold at FF. Their hold delay is
# built from SLVT buffers alone, whose delay grows about 1.6 times from FF
# to SS against 2.2 times in RVT, so the padding that FF needs costs the
# least setup at SS. Hold is met first, since a hold miss is a fault at
# any clock.
set slower_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set_dont_use $slower_buffers
repair_timing -hold -allow_setup_violations
unset_dont_use $slower_buffers
repair_timing -setup
detailed_placement
global_connect

# checks
check_legal
check_supplies
check_constraints func
report_clock_skew -setup
report_clock_skew -hold
report_stage cts
report_sram_clocks cts
write_db $env(STAGE_DIR)/cts.odb
