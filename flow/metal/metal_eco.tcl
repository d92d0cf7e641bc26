source $env(FLOW_DIR)/common/corners.tcl
source $env(FLOW_DIR)/common/checks.tcl
source $env(FLOW_DIR)/common/reports.tcl
read_db $env(START_DB)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
source $env(SETRC_TCL)
set_wire_rc -clock -layer M5
set stage $env(STAGE_DIR)
set top $env(DESIGN_TOP)
set rules $env(RULES_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers M[$block getMinRoutingLayer]-M[$block getMaxRoutingLayer]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# supply grid
# The sign-off frozen check keeps the cells of the start but not its supply
# wiring, so the stage compares every shape and via of the supply nets with
# the start's itself.
proc supply_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}
set supply_start [supply_shapes $block]
if {![llength $supply_start]} {
  error "the start has no supply wiring"
}

# every cell of the start, fill included, which the change must leave as
# it is
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
}

# change list of the netlist difference: for each changed port, the
# registers that its data reads, and the cuts where one gate makes it
set classes [dict create]
set changes {}
set options [dict create]
set channel [open $env(CHANGES_FILE)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  switch [lindex $line 0] {
    class {
      dict set classes [lindex $line 1] [lindex $line 2]
    }
    change {
      lappend changes [lrange $line 1 end]
    }
    option {
      dict lappend options [lindex $line 1] [lrange $line 2 end]
    }
    default {
      error "change list: line not understood: $line"
    }
  }
}
close $channel
if {![llength $changes]} {
  error "the change list holds no change"
}

# spares
# A spare is found by its name, spare_<cluster>_<kind>_<n>, and its
# function by its cell. It is free while each input is on a tie-low net
# and its output drives nothing.
proc spare_function {master} {
  set functions {AND2 and2 OR2 or2 NAND2 nand2 NOR2 nor2 XOR2 xor2 BUF buffer INV inverter}
  if {[regexp {^([A-Z]+[0-9]?)x[0-9]+_ASAP7_75t_[A-Z]+$} $master -> kind] && [dict exists $functions $kind]} {
    return [dict get $functions $kind]
  }
  return ""
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

proc spare_free {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && ![tied_low [$term getNet]]} {
      return 0
    }
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
  incr spare_count
  set function [spare_function [[$inst getMaster] getName]]
  if {$function eq "" || ![spare_free $inst]} continue
  dict lappend free $function $inst
}
puts "spares: $spare_count, free by function: [dict map {function insts} $free {llength $insts}]"

# the nearest free spare of a function, by its summed distance to the
# points that it is wired to
proc nearest_spare {function points} {
  set best ""
  set best_distance ""
  if {[dict exists $::free $function]} {
    foreach inst [dict get $::free $function] {
      set distance 0
      foreach point $points {
        set distance [expr {$distance + [distance_um [center $inst] $point]}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  list $best $best_distance
}

proc take_spare {spare function} {
  dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $spare]
}

# connections
# spares are dont_touch, which the database enforces on their pins, so the
# mark is lifted for the rewiring and set again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc rewire {term net} {
  set inst [$term getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$term getNet]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {$net ne "NULL"} {
    $term connect $net
    touch $net
  }
  $inst setDoNotTouch $held
}

# a spare's output may sit on a net of its own, which goes once it is
# left empty
proc drive {term net} {
  set unused [$term getNet]
  rewire $term $net
  if {$unused ne "NULL" && ![llength [$unused getITerms]] && ![llength [$unused getBTerms]]} {
    dict unset ::touched [$unused getName]
    odb::dbNet_destroy $unused
  }
}

proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {($direction eq "input" && [$term isInputSignal]) || ($direction eq "output" && [$term isOutputSignal])} {
      lappend terms $term
    }
  }
  return $terms
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "net name $name is taken"
  }
  odb::dbNet_create $block $name
}

# slack of the changed ports before the change, on the same rules
proc read_extracted {} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::stage/metal.spef
  read_spef -corner SS $::stage/metal.spef
  read_spef -corner FF $::stage/metal.spef
}

proc port_slack {port} {
  get_property [get_ports $port] slack_max
}

read_extracted
set start_slack [dict create]
foreach change $changes {
  set port [lindex $change 0]
  dict set start_slack $port [port_slack $port]
}

global_route -start_incremental

# each changed port: the cut nearest the port for which a free spare of its
# gate is left, and of those spares the one that adds the least wire
# between the data net's driver and the cell that the cut takes off. The
# valid reaches the gate through fewer repeaters there than at a cut near
# the data's register, which lost the read-out ports 20 to 30 ps more in
# the first runs.
set used {}
set users [dict create]
foreach change $changes {
  lassign $change port registers
  set served {}
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      error "$port: no register $name"
    }
    lappend served $register
  }
  set best ""
  foreach option [lreverse [dict get $options $port]] {
    lassign $option gate cut_inst cut_pin data class
    set data_net [$block findNet $data]
    if {$data_net eq "NULL"} {
      error "$port: no net $data"
    }
    set from [center [[$data_net getFirstOutput] getInst]]
    if {$cut_inst ne ""} {
      set to [center [$block findInst $cut_inst]]
    } else {
      lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
      set to [list $port_x $port_y]
    }
    set spare [lindex [nearest_spare $gate [list $from $to]] 0]
    if {$spare ne ""} {
      set best [list $spare $option]
      break
    }
  }
  if {$best eq ""} {
    error "$port: no free spare for any of its cuts"
  }
  lassign $best spare option
  lassign $option gate cut_inst cut_pin data class
  take_spare $spare $gate
  set cut [expr {$cut_inst eq "" ? {} : [list $cut_inst $cut_pin]}]
  set data_net [$block findNet $data]
  set data_driver [[$data_net getFirstOutput] getInst]
  lassign [signal_terms $spare input] first second
  set output [lindex [signal_terms $spare output] 0]
  set out_net [new_net eco_[$spare getName]_y]
  drive $output $out_net
  if {[llength $cut]} {
    set load [[$block findInst [lindex $cut 0]] findITerm [lindex $cut 1]]
    if {[$load getNet] ne $data_net} {
      error "$port: [join $cut /] is not on $data"
    }
    rewire $load $out_net
    set port_cell [$load getInst]
  } else {
    # the port's own net: its driver moves to a net of its own, which the
    # spare reads, and the spare drives the port
    set driver [$data_net getFirstOutput]
    set port_cell [$driver getInst]
    set moved [new_net eco_[$spare getName]_a]
    rewire $driver $moved
    drive $output $data_net
    set out_net $data_net
    set data_net $moved
  }
  rewire $first $data_net
  dict lappend users $class [list $spare $second $port]
  lappend used [list $port $spare $gate $served $data_driver $port_cell $class]
}

# second inputs: of the nets that carry a class's function, the one whose
# driver is nearest the spares that read it
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set class_nets [dict create]
dict for {class readers} $users {
  set point [centroid [lmap reader $readers {lindex $reader 0}]]
  set best ""
  foreach name [dict get $classes $class] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "class $class: no net $name"
    }
    set distance [distance_um [center [[$net getFirstOutput] getInst]] $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach reader $readers {
    rewire [lindex $reader 1] $best
  }
  dict set class_nets $class $best
}

# for the frozen check's self-test only: one free spare moves by a site
if {[info exists env(MOVE_ONE_CELL)] && $env(MOVE_ONE_CELL)} {
  set inst [lindex [dict get $free and2] 0]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus FIRM
  foreach term [signal_terms $inst input] {
    touch [$term getNet]
  }
  puts "moved [$inst getName] by one site, for the frozen check's self-test"
}

# for the supply comparison's self-test only: one supply via or strap goes
if {[info exists env(CUT_SUPPLY)] && $env(CUT_SUPPLY)} {
  set wire [lindex [[$block findNet VSS] getSWires] 0]
  set box [lindex [$wire getWires] end]
  odb::dbSBox_destroy $box
  puts "one VSS shape taken off, for the supply comparison's self-test"
}

# routing of the touched nets only
proc route_touched {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets to route: [dict size $::touched]"
  global_route -end_incremental
  detailed_route -output_drc $::stage/metal_drc.rpt
}

route_touched
set rerouted [dict size $touched]
read_extracted

# A class's net takes a spare buffer only where its new load breaks a
# slew, capacitance or fanout limit, or leaves a path through it or its
# spares below the setup margin at SS.
set setup_margin 20
proc pin_slack {term} {
  set name [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
  set slack [get_property [get_pins $name] slack_max]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e9
  }
  return $slack
}

proc class_state {class} {
  set net [dict get $::class_nets $class]
  set worst [pin_slack [$net getFirstOutput]]
  foreach reader [dict get $::users $class] {
    set output [lindex [signal_terms [lindex $reader 0] output] 0]
    set worst [expr {min($worst, [pin_slack $output])}]
  }
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violations 0
  foreach term [$net getITerms] {
    set name [[$term getInst] getName]/[[$term getMTerm] getName]
    if {[string first $name $text] >= 0} {
      incr violations
    }
  }
  list $worst $violations
}

set buffers {}
set rebuffer {}
dict for {class readers} $users {
  lassign [class_state $class] worst violations
  set net [dict get $class_nets $class]
  puts [format "class %s on %s: %d spares, worst slack %.1f ps, %d electrical violations" $class [$net getName] \
    [llength $readers] $worst $violations]
  if {$worst < $setup_margin || $violations} {
    lappend rebuffer $class
  }
}
if {[llength $rebuffer]} {
  set touched [dict create]
  global_route -start_incremental
  foreach class $rebuffer {
    set readers [dict get $users $class]
    set net [dict get $class_nets $class]
    # the widest free buffer of the nearest cluster, since a port-side
    # cluster holds stronger buffers for this beside its plain ones
    set buffer [lindex [nearest_spare buffer [list [centroid [lmap reader $readers {lindex $reader 0}]]]] 0]
    if {$buffer eq ""} {
      error "class $class: no free spare buffer is left"
    }
    regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$buffer getName] -> prefix
    foreach inst [dict get $free buffer] {
      if {[string match ${prefix}_* [$inst getName]] && [[$inst getMaster] getWidth] > [[$buffer getMaster] getWidth]} {
        set buffer $inst
      }
    }
    take_spare $buffer buffer
    set buffered [new_net eco_[$buffer getName]_y]
    rewire [lindex [signal_terms $buffer input] 0] $net
    drive [lindex [signal_terms $buffer output] 0] $buffered
    foreach reader $readers {
      rewire [lindex $reader 1] $buffered
    }
    lappend buffers [list $class $buffer $net]
    puts "class $class takes spare buffer [$buffer getName]"
  }
  route_touched
  incr rerouted [dict size $touched]
  read_extracted
  foreach entry $buffers {
    lassign [class_state [lindex $entry 0]] worst violations
    puts [format "class %s buffered: worst slack %.1f ps, %d electrical violations" [lindex $entry 0] $worst $violations]
  }
}
file delete $stage/metal.spef

# changes against the start, fill included
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    dict incr counts resized
  } elseif {[dict get $start $name] ne [cell_state $inst]} {
    dict incr counts moved
  }
}
dict for {name state} $start {
  if {![dict exists $present $name]} {
    dict incr counts removed
  }
}
puts "cells against the start: $counts"

# only metal may change; the self-test's moved cell is the one exception
set changed [tcl::mathop::+ {*}[dict values $counts]]
if {$changed && !([info exists env(MOVE_ONE_CELL)] && $env(MOVE_ONE_CELL))} {
  error "the metal-only change added, removed, resized or moved $changed cells"
}

if {[supply_shapes $block] ne $supply_start} {
  error "the supply wiring differs from the start's"
}
puts "supply wiring unchanged: [llength $supply_start] shapes"

# routed checks
set channel [open $stage/metal_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
drt::check_drc -output_file $stage/final_drc.rpt
set channel [open $stage/final_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
check_constraints func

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
write_db $stage/final.odb
write_def $stage/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $stage/$top.v
write_sdc $stage/$top.sdc

# parasitics on the kit update's rules, the same values at every corner
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef $stage/${top}_$corner.spef
}
read_spef -corner SS $stage/${top}_SS.spef
read_spef -corner FF $stage/${top}_FF.spef
report_stage final

# spare use, with each spare's distance to the nearest register that its
# data input reads, to that input's driver, to the cell that it drives and
# to the port, and the port's slack at SS before and after
set channel [open $stage/spares.txt w]
puts $channel [format "%-12s %-22s %-8s %-6s %-18s %7s %7s %-46s %7s %-14s %7s %7s %7s %7s %7s" port spare cluster gate cell \
  x_um y_um nearest_register to_reg to_driver to_drv to_cell to_port before after]
foreach entry $used {
  lassign $entry port spare gate served data_driver port_cell class
  regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$spare getName] -> cluster
  set here [center $spare]
  lassign $here x y
  set register ""
  foreach inst $served {
    set distance [distance_um $here [center $inst]]
    if {$register eq "" || $distance < $register_distance} {
      set register $inst
      set register_distance $distance
    }
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found port_x port_y
  puts $channel [format "%-12s %-22s %-8s %-6s %-18s %7.2f %7.2f %-46s %7.1f %-14s %7.1f %7.1f %7.1f %7.1f %7.1f" $port \
    [$spare getName] $cluster $gate [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [string map {\\ ""} [$register getName]] $register_distance [$data_driver getName] [distance_um $here [center $data_driver]] \
    [distance_um $here [center $port_cell]] [distance_um $here [list $port_x $port_y]] [dict get $start_slack $port] \
    [port_slack $port]]
}
dict for {class net} $class_nets {
  set readers [dict get $users $class]
  set driver [[$net getFirstOutput] getInst]
  set point [centroid [lmap reader $readers {lindex $reader 0}]]
  puts $channel [format "second input of class %s: net %s from %s, %.1f um from its %d spares' centroid" $class \
    [$net getName] [$driver getName] [distance_um [center $driver] $point] [llength $readers]]
}
foreach entry $buffers {
  lassign $entry class buffer net
  regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$buffer getName] -> cluster
  puts $channel [format "buffer of class %s: %s (%s) in cluster %s, from net %s, %.1f um from its spares' centroid" $class \
    [$buffer getName] [[$buffer getMaster] getName] $cluster [$net getName] \
    [distance_um [center $buffer] [centroid [lmap reader [dict get $users $class] {lindex $reader 0}]]]]
}
close $channel

set channel [open $stage/final.txt a]
puts $channel "checker_markers $markers"
puts $channel "router_violations $violations"
puts $channel "nets_routed $rerouted"
puts $channel "spares_used [expr {[llength $used] + [llength $buffers]}]"
puts $channel "spare_gates [llength $used]"
puts $channel "spare_buffers [llength $buffers]"
dict for {kind count} $counts {
  puts $channel "cells_$kind $count"
}
close $channel
puts [string trimright [exec cat $stage/final.txt]]
puts [string trimright [exec cat $stage/spares.txt]]
