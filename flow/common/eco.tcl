source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
source $env(FLOW_DIR)/common/decoder_wires.tcl
source $env(LAYOUT_HOOKS)
read_db $env(BASE_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
set_wire_rc -clock -layer M5
set stage $env(STAGE_DIR)
set top $env(DESIGN_TOP)
set rules $env(RULES_FILE)
set block [ord::get_db_block]
set layers M[$block getMinRoutingLayer]-M[$block getMaxRoutingLayer]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# spare cells
# none is swapped, resized or removed; the flip-flops are held too, since
# their clock tree is built
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "spare cells held: $spares"

# decoder wires
# The slew buffers that the repair puts on the top's long decoder wires
# split them into new nets, which the router would take on any layer. The
# range is set on every net of the wires before each repair and each
# routing, traced again from the ports, so that the new nets keep M5 to M7.
proc hold_decoder_wires {} {
  if {$::top eq "deseg"} {
    set_decoder_wire_layers M5 M7
    set_spine_layers M2 M5
  }
}
hold_decoder_wires

# base layout on the updated extraction rules
# one set of rules serves both corners, and each corner reads the file on
# its own, as in the finishing stage
proc read_extracted {file} {
  write_spef $file
  read_spef -corner SS $file
  read_spef -corner FF $file
}
extract_parasitics -ext_model_file $rules
read_extracted $stage/eco.spef
report_stage base
if {$top eq "deseg"} {
  decoder_lead_budget 1
}

# banned cells
# the kit update's part of the list is what the base list lacks
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lmap line $lines {string trim $line}]
}
set base_list [read_lines $env(BASE_DONT_USE_FILE)]
set banned {}
foreach line [read_lines $env(DONT_USE_FILE)] {
  if {$line ni $base_list} {
    lappend banned $line
  }
}
if {![llength $banned]} {
  error "the kit update bans no cell"
}

# cells and net pins of the layout
# A kit cell's flavours differ only in their implant, so a change of
# threshold leaves its wires as they are.
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] {
    set inst [$term getInst]
    list [$inst getName] [[$term getMTerm] getName] [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]
  }]
}

proc layout_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  list $cells $nets
}

# placement and routing of the changes
# Unchanged cells are locked while the changed ones are legalized, so that
# only new, resized and moved cells move. The wires of every net whose pins
# changed or moved are taken off and routed again.
proc route_changes {block state stage} {
  lassign $state cells nets
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[dict get $cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets to route: $rerouted"
  hold_decoder_wires
  global_route -end_incremental
  global_connect

  # The router can stop with DRT-1231, a pin without access, on nets that
  # were not touched, and its error names none of them. Every signal wire
  # is then taken off, the global routes are kept, and it runs again.
  if {![catch {detailed_route -output_drc $stage/eco_drc.rpt} message]} {
    return $rerouted
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set nets [lmap net [$block getNets] {if {[$net isSpecial]} continue; set net}]
  puts "DRT-1231: the wires of all [llength $nets] signal nets taken off, routing again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $stage/eco_drc.rpt
  return [llength $nets]
}

remove_fillers
set base [layout_state $block]
set state $base
global_route -start_incremental

# flip-flops
# Each banned drive-1 flip-flop takes the RVT cell of its function, which
# has the same footprint and pins. One whose paths are then left with less
# than 20 ps takes the drive-2 cell of its own threshold instead, which is
# one site wider, so that the swaps leave the slack to the wires.
set flop_margin 20
set db [ord::get_db]
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {[regexp {^((?:DFF|SDF)[A-Za-z]*)x1_ASAP7_75t_(L|SL)$} $master -> function flavour]} {
    set cell ${function}x1_ASAP7_75t_R
    if {$cell in $banned || [$db findMaster $cell] eq "NULL"} {
      error "no allowed flip-flop for $master"
    }
    $inst swapMaster [$db findMaster $cell]
    lappend flops [list $inst ${function}x2_ASAP7_75t_$flavour]
  } elseif {[regexp {^(AOI|OAI)(211|221)x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master -> kind groups flavour]} {
    lappend gates [list $inst $kind $groups $flavour]
  } else {
    error "no allowed replacement for $master of [$inst getName]"
  }
}

set upsized 0
foreach entry $flops {
  lassign $entry inst wider
  set name [$inst getName]
  set slack INF
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      set value [get_property [get_pins $name/[[$term getMTerm] getName]] slack_max]
      if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
        set slack $value
      }
    }
  }
  if {$slack < $flop_margin} {
    if {$wider in $banned || [$db findMaster $wider] eq "NULL"} {
      error "no allowed drive-2 flip-flop for $name"
    }
    $inst swapMaster [$db findMaster $wider]
    incr upsized
  }
}
puts "banned flip-flops: [llength $flops], [expr {[llength $flops] - $upsized}] to RVT, $upsized to drive 2"

# three-high gates
# An AOI211 or AOI221 becomes the AO21 or AO22 of its AND groups and a NOR2
# with the single input, and an OAI211 or OAI221 the OA21 or OA22 and a
# NAND2; every cell then has two transistors in series at most. The NOR2
# or NAND2 keeps the gate's name and output, and stands beside the new cell
# in the gate's own site span. Of the AOI211's two single inputs, the one
# with less setup slack goes to the NOR2.
proc kit_cell {names flavour} {
  foreach name $names {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
    if {$master ne "NULL" && [$master getName] ni $::banned} {
      return $master
    }
  }
  error "no allowed cell among $names in flavour $flavour"
}

foreach entry $gates {
  lassign $entry inst kind groups flavour
  set name [$inst getName]
  set pins {A1 A1 A2 A2 B1 B1 B2 B2}
  set single C
  if {$groups eq "211"} {
    set pins {A1 A1 A2 A2}
    set direct C
    if {[get_property [get_pins $name/B] slack_max] < [get_property [get_pins $name/C] slack_max]} {
      set direct B
    }
    lappend pins B [expr {$direct eq "B" ? "C" : "B"}]
    set single $direct
  }
  set inner [expr {$kind eq "AOI" ? "AO" : "OA"}][string range $groups 0 end-1]
  set inner_master [kit_cell [list ${inner}x1 ${inner}x2] $flavour]
  set outer_master [kit_cell [expr {$kind eq "AOI" ? {NOR2x1 NOR2x2} : {NAND2x1 NAND2x2}}] $flavour]

  set nets [dict create]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $outer_master $name]
  set part [odb::dbInst_create $block $inner_master ${name}_split]
  set between [odb::dbNet_create $block ${name}_split_y]
  foreach {pin from} $pins {
    [$part findITerm $pin] connect [dict get $nets $from]
  }
  [$part findITerm Y] connect $between
  [$inst findITerm A] connect $between
  [$inst findITerm B] connect [dict get $nets $single]
  [$inst findITerm Y] connect [dict get $nets Y]
  foreach cell [list $part $inst] x [list [lindex $origin 0] [expr {[lindex $origin 0] + [$inner_master getWidth]}]] {
    $cell setOrient $orient
    $cell setLocation $x [lindex $origin 1]
    $cell setPlacementStatus PLACED
  }
}
puts "banned gates split: [llength $gates]"
global_connect

# repair
# Timing repair runs only where a side misses its margin, since the repair
# also pads hold ends that it finds narrow, which an ECO leaves alone.
# scan_en is a constant in the functional constraints, so it is freed for
# the design rules and for hold, which then covers the shift paths too.
proc worst_slack {side} {
  tcl::mathfunc::min [corner_slack SS $side] [corner_slack FF $side]
}

proc repair_margins {setup_margin hold_margin} {
  if {[worst_slack max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  if {[worst_slack min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# The slew repair on the new wire loads put single buffers on two long
# decoder wires of the top, which took their setup from +45 to +7 ps while
# the 4 ps margin left them alone, so setup is repaired to 20 ps.
set setup_margin 20
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_design
repair_margins -INF $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_margins $setup_margin $hold_margin

# decoder wires of the top
# The slew repair also splits the decoder wires of lanes 3 and 7 with
# single buffers, which the restricted repair above leaves 20 ps short of
# flat timing's figure, since the partition's model reads those inputs up
# to 15 ps better than flat timing. The top, whose changes the 6% limit does
# not bound, is repaired to 35 ps with every move of the repair allowed.
if {$top eq "deseg" && [worst_slack max] < 35} {
  repair_timing -setup -setup_margin 35 -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
}
set rerouted [route_changes $block $state $stage]

# repair on the extracted wires
# at most two more rounds, each on the nets that the round before changed
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $rules
  read_extracted $stage/eco.spef
  set setup [worst_slack max]
  set hold [worst_slack min]
  puts "extracted round $round: setup $setup ps, hold $hold ps"
  if {($setup >= 0 && $hold >= 0) || $round == 3} break
  set state [layout_state $block]
  global_route -start_incremental
  repair_margins $setup_margin $hold_margin
  incr rerouted [route_changes $block $state $stage]
}
file delete $stage/eco.spef

# fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_legal
check_supplies

# every site of every row is taken
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sites [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr sites [$box yMin] [expr {([$box xMax] - [$box xMin]) / $site_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr sites [$box yMin] [expr {-([$box xMax] - [$box xMin]) / $site_width}]
}
set free [tcl::mathop::+ {*}[dict values $sites]]
if {$free} {
  error "$free sites are left without a cell"
}
puts "rows filled"

# routed checks
# the router's own count of what it left, and the checker's markers, which
# include supply straps and tile edges and are judged at sign-off
set channel [open $stage/eco_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
drt::check_drc -output_file $stage/final_drc.rpt
set channel [open $stage/final_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
check_constraints func

# a Verilog netlist keeps instances and nets in one name space
set names [dict create]
foreach net [$block getNets] {
  dict set names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] {
  if {![dict exists $names [$inst getName]]} continue
  $inst getName
}]
if {[llength $clashes]} {
  error "[llength $clashes] instances share their names with nets: [lrange $clashes 0 9]"
}

# database, DEF and netlist before extraction, which drops the router's
# patches
if {$top eq "deseg"} {
  decoder_lead_budget 0
}
write_db $stage/final.odb
write_def $stage/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage/$top.v
write_sdc $stage/$top.sdc

# parasitics on the updated rules, the same values at every corner
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef $stage/${top}_$corner.spef
}
read_spef -corner SS $stage/${top}_SS.spef
read_spef -corner FF $stage/${top}_FF.spef
report_stage final

# changes against the base, fill left out
lassign $base cells
set counts [dict create swapped 0 added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  dict set present $name 1
  if {![dict exists $cells $name]} {
    if {![regexp {_split$} $name]} {
      dict incr counts added
    }
  } elseif {[lindex [dict get $cells $name] 0] in $banned} {
    dict incr counts swapped
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    dict incr counts resized
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    dict incr counts moved
  }
}
dict for {name cell} $cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
set channel [open $stage/final.txt a]
puts $channel "checker_markers $markers"
puts $channel "router_violations $violations"
puts $channel "extracted_rounds $round"
puts $channel "nets_routed $rerouted"
dict for {kind count} $counts {
  puts $channel "cells_$kind $count"
}
close $channel
puts [string trimright [exec cat $stage/final.txt]]
report_clock_skew -setup
report_clock_skew -hold
