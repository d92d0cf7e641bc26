source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
source $env(FLOW_DIR)/deseg/hold.tcl
source $env(FLOW_DIR)/common/decoder_wires.tcl
source $env(LAYOUT_HOOKS)
read_db $env(PLACE_DB)
read_constraints $env(SDC_FILE)
source $env(SETRC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7
set_decoder_wire_layers M5 M7
set_spine_layers M2 M5

# clock gates
# as in the partition, the wrapper's drive-1 gate would set much of the
# tree's latency, so each gate drives 4 in SLVT
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
    incr gates
  }
}
puts "clock gates sized: $gates"

# clock trees of clk and axi_clk
# The partitions stay on the clk tree as sinks. Their models give the
# latency inside them, which the tree allows for, so that their registers
# are clocked with the top's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
report_cts -out_file $env(STAGE_DIR)/cts.rpt
detailed_placement
global_connect

# constraints again, with the port budgets on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# axi_clk in step with clk
# The two clocks meet at the AXI boundary and reach their ports in phase,
# but the clk tree waits for the partitions' own trees and ends far later
# than the small axi_clk tree. A chain of tree buffers behind the axi_clk
# port makes up the difference at the slow corner; being of the same cells,
# it follows the clk tree at the fast corner too.
# mean arrival at a clock's flip-flops, the latest over the loaded corners,
# which is the slow one's
proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no flip-flops on $clock"
  }
  return [expr {$total / $count}]
}

set target [mean_clock_arrival clk]
set chain_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set port_net [[$block findBTerm axi_clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
set arrival [mean_clock_arrival axi_clk]
set step 0
set stages 0
while {$target - $arrival > $step / 2} {
  if {$stages == 60} {
    error "axi_clk is still [expr {$target - $arrival}] ps early after $stages buffers"
  }
  set buffer [odb::dbInst_create $block $chain_cell axi_clk_delay_$stages]
  set net [odb::dbNet_create $block axi_clk_delay_${stages}_out]
  $net setSigType CLOCK
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set before $arrival
  set arrival [mean_clock_arrival axi_clk]
  set step [expr {$arrival - $before}]
  incr stages
}
puts [format "axi_clk delayed by %d buffers: mean arrival %.1f ps against %.1f ps of clk" $stages $arrival $target]

# partitions clocked with the top's registers
# The tree builder balances a partition by the late clock-tree figure of its
# model, the arrival at its latest register, so its registers are clocked on
# average half the model's spread (late minus early figure) before the
# top's, and its port registers, which are among its first, earlier still.
# The builder also leaves the partitions' pins up to 25 ps apart. Each pin
# is delayed to one arrival at the slow corner, the pins' mean plus half
# the spread, by a chain of tree buffers, each of which then takes the
# drive and threshold that land the pin nearest that arrival. With the drive
# fixed at 4, the pins landed up to 9.4 ps from it, and lane 7's capture
# registers 9.4 ps ahead of the port registers' mean in flat timing.
proc clock_tree_figure {lib kind} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "no $kind clock tree path in $lib"
  }
  return $value
}
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
set partitions {}
set pin_target 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set lib [lsearch -inline -glob $env(LIB_FILES) "*/[$master getName]_SS.lib"]
  if {$lib eq ""} {
    error "no slow-corner model of [$master getName]"
  }
  set spread [expr {[clock_tree_figure $lib max] - [clock_tree_figure $lib min]}]
  set start [pin_arrival [$inst getName]/clk]
  set pin_target [expr {$pin_target + $start + $spread / 2}]
  lappend partitions $inst $start
}
if {![llength $partitions]} {
  error "no partition on the clock tree"
}
set pin_target [expr {$pin_target / ([llength $partitions] / 2)}]
set chain_flavours {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
foreach {inst start} $partitions {
  set pin [$inst findITerm clk]
  set name [$inst getName]/clk
  set arrival $start
  set step 0.0
  set chain {}
  while {$pin_target - $arrival > $step / 2} {
    if {[llength $chain] == 10} {
      error "$name arrives at $arrival ps, short of $pin_target ps, after 10 buffers"
    }
    set stage [llength $chain]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $chain_cell [$inst getName]_clock_delay_$stage]
    set out [odb::dbNet_create $block [$inst getName]_clock_delay_${stage}_out]
    $out setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $pin connect $out
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set before $arrival
    set arrival [pin_arrival $name]
    set step [expr {$arrival - $before}]
    lappend chain [$buffer getName]
  }
  foreach buffer $chain {
    set best {}
    foreach flavour $chain_flavours {
      replace_cell [get_cells $buffer] $flavour
      set miss [expr {abs($pin_target - [pin_arrival $name])}]
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $flavour $miss]
      }
    }
    replace_cell [get_cells $buffer] [lindex $best 0]
  }
  set arrival [pin_arrival $name]
  puts [format "%s delayed by %d buffers (%s), %.1f ps to %.1f ps against %.1f ps" $name [llength $chain] \
    [join [lmap buffer $chain {get_property [get_cells $buffer] ref_name}] " "] [expr {$arrival - $start}] $arrival $pin_target]
}

detailed_placement
global_connect
estimate_parasitics -placement
report_stage tree
report_clock_skew -setup
report_clock_skew -hold

# repair at both corners
repair_timing -setup
set hold_margin 10
repair_hold $hold_margin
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
write_db $env(STAGE_DIR)/cts.odb
