# scan chains of the top
# Chain 16 holds the top's clk flip-flops and chain 17 its axi_clk ones, so
# no chain changes clock. Each chain runs west along the southern half of
# the spine and back east along the northern half, in columns that it takes
# down and up in turn, so that it starts and ends at the east edge by the
# scan pins. SDFH has QN only, so every stage inverts: a chain of odd length
# ends in an inverter, and scan_out then repeats scan_in unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# flip-flops by clock
set chains [dict create 16 {} 17 {}]
set domains [dict create 16 clk 17 axi_clk]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
dict for {index clock} $domains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    dict lappend chains $index [list $inst $x $y]
  }
}
set found [expr {[llength [dict get $chains 16]] + [llength [dict get $chains 17]]}]
if {$found != $total} {
  error "scan: $found of $total scan flip-flops belong to clk or axi_clk alone"
}

set column_width [expr {round(12.0 * $dbu)}]
set report [open $env(STAGE_DIR)/scan_chains.txt w]
dict for {index flops} $chains {
  if {[llength $flops] < 2} {
    error "scan: chain $index has [llength $flops] flip-flops"
  }

  # order
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set ordered {}
  foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] direction {-1 1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set column [expr {$direction * ($x / $column_width)}]
      set along [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $column $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend ordered {*}[lmap entry $keyed {lindex $entry 2}]
  }

  # stitch
  set previous [port_net $block scan_in\[$index\]]
  set length 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    incr length
    puts $report "chain $index stage $length [expr {$length % 2 ? "inverted" : "true"}] [$inst getName]"
  }

  # The RTL ties scan_out low through a buffer; that constant goes.
  set out [port_net $block scan_out\[$index\]]
  while {1} {
    set driver ""
    foreach term [$out getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $master]} {
      error "scan_out\[$index\] is driven by $master, not by a constant"
    }
    set input ""
    if {[regexp {^(BUF|INV)} $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if {$input eq "" || [llength [$input getITerms]] > 0} break
    odb::dbNet_destroy $input
  }

  set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set tail [odb::dbInst_create $block [$db findMaster $cell] scan_out_driver_$index]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out
  puts $report "chain $index length $length ends in $cell"
  puts "scan chain $index ([dict get $domains $index]): $length flip-flops"
}
close $report

# scan_en buffer tree
# The top's scan flip-flops, clock gates and the eight partitions share
# scan_en. Sinks are split at the median of the longer side until a buffer
# drives at most 24 of them; the buffers are grouped the same way, 12 at a
# time, up to one root at the port.
proc split_sinks {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  concat [split_sinks [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $points $half end] $limit]
}

set enable [port_net $block scan_en]
set sinks {}
foreach term [$enable getITerms] {
  if {[$term isInputSignal]} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$term getBBox]
      lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lassign [center $inst] x y
      lappend sinks [list $term $x $y]
    }
  }
}
set level 0
set limit 24
while {1} {
  set groups [split_sinks $sinks $limit]
  set drivers {}
  set number 0
  foreach group $groups {
    set name scan_en_tree_${level}_$number
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink term x y
      $term disconnect
      $term connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr number
  }
  puts "scan_en tree level $level: $number buffers"
  set sinks $drivers
  set limit 12
  incr level
  if {[llength $sinks] == 1} break
}
[lindex $sinks 0 0] connect $enable
