source $env(FLOW_DIR)/common/decoder_wires.tcl
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routed length by layer and vias of a net
proc net_layers {net lengths_name vias_name} {
  upvar $lengths_name lengths
  upvar $vias_name vias
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "decoder layers: [$net getName] has no wire"
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
}

set report [open $env(REPORT_FILE) w]
foreach lane {3 7} {
  set lengths [dict create]
  set vias 0
  set nets [lane_nets $lane]
  foreach net $nets {
    net_layers $net lengths vias
  }
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set line [format "lane %d: %d nets, %.0f um" $lane [llength $nets] [expr {double($total) / $dbu}]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    append line [format ", %s %.1f%%" $layer [expr {100.0 * $length / $total}]]
  }
  append line ", $vias vias"
  puts $report $line
  puts $line
}
close $report
