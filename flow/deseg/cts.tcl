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

# partitions clocked after the top's registers
# The tree builder balances a partition by the late clock-tree figure of its
# model, the arrival at its latest register or SRAM, and leaves the pins up
# to 25 ps apart and some 10 ps either side of that balance from one
# placement to the next. Each pin is therefore delayed by a chain of tree
# buffers to one arrival at the slow corner, which clocks the partition's
# flip-flops, on the mean latency that its own views session measured, with
# the top's flip-flops. Each chain buffer then takes the drive and threshold
# that land the pin nearest its arrival.
# The decoder inputs' budget runs from a top register's late arrival to the
# partition's early one, and the 5% derate on both sides of some 400 ps of
# tree takes about 40 ps from it, with no common path credited. Where a
# partition's decoder inputs have hold to spare at FF, which the long wires
# to the eastern partitions give, its pin is aimed up to 18 ps later. Where
# they lack it, on the short western wires, it is aimed up to 15 ps earlier,
# which saves hold padding that costs about twice its delay in setup at SS.
# Flat timing counts the budget from the mean of all registers, so a lead
# that most partitions took would move its reference with them. Beyond
# those bounds the port registers of both levels left the 30 ps skew target
# flat (47.6 ps with 18 ps and 32 ps, run r32). The partitions' outputs to
# the top keep 45 ps or more, dec_ready's register being clocked a tree
# level early in the partition.
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc block_clock_latency {lib clock} {
  set file [string map {_SS.lib _clock.txt} $lib]
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "no latency of $clock in $file"
}

# buffers ahead of a partition's clock pin until it lands within half a step
proc delay_clock_pin {inst target} {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set name [$inst getName]/clk
  set arrival [pin_arrival $name]
  set step 0.0
  set added {}
  while {$target - $arrival > $step / 2} {
    set stage 0
    while {[$block findInst [$inst getName]_clock_delay_$stage] ne "NULL"} {
      incr stage
    }
    if {$stage == 10} {
      error "$name arrives at $arrival ps, short of $target ps, after 10 buffers"
    }
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] [$inst getName]_clock_delay_$stage]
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
    lappend added [$buffer getName]
  }
  return $added
}

# the chain's last buffers taken out again while the pin lands late
proc undelay_clock_pin {inst target chain} {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set name [$inst getName]/clk
  while {[llength $chain]} {
    set buffer [$block findInst [lindex $chain end]]
    set out [[$buffer findITerm Y] getNet]
    set in [[$buffer findITerm A] getNet]
    set arrival [pin_arrival $name]
    $pin disconnect
    $pin connect $in
    estimate_parasitics -placement
    set earlier [pin_arrival $name]
    if {$earlier < $target && $target - $earlier > $arrival - $target} {
      $pin disconnect
      $pin connect $out
      estimate_parasitics -placement
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    set chain [lrange $chain 0 end-1]
  }
  return $chain
}

# worst hold slack at FF over a partition's decoder inputs
proc decoder_input_hold {inst} {
  set pins [get_pins -quiet [$inst getName]/dec_* -filter "direction == input"]
  if {![llength $pins]} {
    error "[$inst getName] has no decoder input pins"
  }
  set paths [find_timing_paths -to $pins -path_delay min -scenes FF -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no hold path to the decoder inputs of [$inst getName]"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set decoder_lead 18.0
set decoder_lag 15.0
set hold_keep 15.0
set fast_share 0.7
set top_arrival [mean_clock_arrival clk]
set chain_flavours {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set lib [lsearch -inline -glob $env(LIB_FILES) "*/[$master getName]_SS.lib"]
  if {$lib eq ""} {
    error "no slow-corner model of [$master getName]"
  }
  incr partitions
  set name [$inst getName]/clk
  set start [pin_arrival $name]
  set target [expr {$top_arrival - [block_clock_latency $lib clk]}]
  set chain [delay_clock_pin $inst $target]

  # the lead that the decoder inputs' hold allows, the chain's delay at FF
  # taken as at most 0.7 of that at SS
  set hold [decoder_input_hold $inst]
  set lead [expr {max(-$decoder_lag, min($decoder_lead, ($hold - $hold_keep) / $fast_share))}]
  set target [expr {$target + $lead}]
  odb::dbDoubleProperty_create $inst decoder_lead_ps $lead
  if {$lead < 0} {
    set chain [undelay_clock_pin $inst $target $chain]
  } else {
    lappend chain {*}[delay_clock_pin $inst $target]
  }

  foreach buffer $chain {
    set best {}
    foreach flavour $chain_flavours {
      replace_cell [get_cells $buffer] $flavour
      set miss [expr {abs($target - [pin_arrival $name])}]
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $flavour $miss]
      }
    }
    replace_cell [get_cells $buffer] [lindex $best 0]
  }
  set arrival [pin_arrival $name]
  puts [format "%s delayed by %d buffers (%s), %.1f ps to %.1f ps against %.1f ps, a lead of %.1f ps with %.1f ps of decoder input hold at FF" \
    $name [llength $chain] [join [lmap buffer $chain {get_property [get_cells $buffer] ref_name}] " "] \
    [expr {$arrival - $start}] $arrival $target $lead $hold]
}
if {!$partitions} {
  error "no partition on the clock tree"
}

detailed_placement
global_connect
estimate_parasitics -placement
report_stage tree
report_clock_skew -setup
report_clock_skew -hold

# decoder input port buffers in SLVT
# The placement's port buffers are regular-threshold BUFx2 cells, about
# 40 ps at SS, and the repair leaves them alone since the port nets are
# held. On the decoder inputs, where setup at SS is short, each takes the
# SLVT cell of its drive.
set swapped 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![string match dec_* [$port getName]]} continue
  foreach term [[$port getNet] getITerms] {
    set inst [$term getInst]
    if {[regexp {^(BUFx\d+f?_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] ${stem}SL
      $inst setDoNotTouch $held
      incr swapped
    }
  }
}
puts "decoder input port buffers made SLVT: $swapped"

# repair at both corners
decoder_lead_budget 1
repair_timing -setup
set hold_margin 10
repair_hold $hold_margin
repair_timing -setup
detailed_placement
global_connect
decoder_lead_budget 0

# checks
check_legal
check_supplies
check_constraints func
report_clock_skew -setup
report_clock_skew -hold
report_stage cts
write_db $env(STAGE_DIR)/cts.odb
