# decoder wires
# The long decoder-stream nets, from the west-edge dec_ ports to each
# partition's decoder pins, are traced through the repeaters between them:
# forward from an input port, backward from dec_ready. Other logic on the
# way ends the trace.
proc repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

# one port's nets, up to the partition pins
proc decoder_port_nets {port} {
  set forward [expr {[$port getIoType] eq "INPUT"}]
  set found [dict create]
  set frontier [list [$port getNet]]
  set reached 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
      dict set found [$net getName] $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          incr reached
          continue
        }
        if {![repeater $master]} continue
        if {$forward && [$term isInputSignal]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next [$other getNet]
            }
          }
        } elseif {!$forward && [$term isOutputSignal]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {!$reached} {
    error "decoder wires: [$port getName] reaches no partition pin"
  }
  dict values $found
}

proc decoder_wire_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach port [$block getBTerms] {
    if {![string match dec_* [$port getName]]} continue
    foreach net [decoder_port_nets $port] {
      dict set found [$net getName] $net
    }
  }
  if {![dict size $found]} {
    error "decoder wires: no dec_ ports"
  }
  dict values $found
}

# the nets of one lane's decoder stream
proc lane_nets {lane} {
  set found [dict create]
  foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^dec_([a-z]+)\[(\d+)\]$} [$port getName] -> field bit]} continue
    set width [dict get {valid 1 ready 1 last 1 data 64 tb 4 index 6} $field]
    if {$bit / $width != $lane} continue
    foreach net [decoder_port_nets $port] {
      dict set found [$net getName] $net
    }
  }
  if {![dict size $found]} {
    error "decoder wires: no nets of lane $lane"
  }
  dict values $found
}

# the layer range goes on every net of the wires, and the report gives the
# count by lane
proc set_decoder_wire_layers {bottom top} {
  set nets [decoder_wire_nets]
  set_net_layer_range $nets $bottom $top
  puts "decoder wires: [llength $nets] nets on $bottom to $top"
  return [llength $nets]
}

# the rest of the spine on M2 to M5
# With the decoder wires on M6 as the spine's only horizontal layer among
# M5 to M7, the other east-west nets that also took M6 left it overflowed in
# the western spine, and the decoder wires detoured over M7 through a
# hundred vias each. Every other signal net longer than 20 um, but for the
# clocks and the nets of ports, which reach the edges on M6 and M7, is kept
# to M2 to M5, so that its east-west runs take M4.
proc set_spine_layers {bottom top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decoder [dict create]
  foreach net [decoder_wire_nets] {
    dict set decoder [$net getName] 1
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[dict exists $decoder [$net getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] < 20 * $dbu && [$box dy] < 20 * $dbu} continue
    lappend nets $net
  }
  set_net_layer_range $nets $bottom $top
  puts "spine nets: [llength $nets] nets on $bottom to $top"
}

# decoder inputs repaired without the partitions' lead
# The top's clock tree clocks some partitions later than its own registers
# (the property decoder_lead_ps on the partition, in ps), which the top's
# timing counts in full. Flat timing counts its budget from the mean of all
# registers, the partitions' included, and sees only part of that lead. The
# repair therefore takes each lane's decoder inputs with their budget raised
# by the lead, and extra 0 puts back the constraints' budget.
proc decoder_lead_budget {extra} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks clk] period]
  set budget [expr {int(ceil(0.65 * $period - 1e-6))}]
  set reference [at_mean_arrival clk]
  set raised 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    if {![regexp {^dec_([a-z]+)\[(\d+)\]$} [$port getName] -> field bit]} continue
    set width [dict get {valid 1 last 1 data 64 tb 4 index 6} $field]
    set inst [$block findInst u_lanebank[expr {$bit / $width}]]
    if {$inst eq "NULL"} {
      error "decoder wires: no partition for [$port getName]"
    }
    set lead 0.0
    set property [odb::dbDoubleProperty_find $inst decoder_lead_ps]
    if {$property ne "NULL"} {
      set lead [$property getValue]
    }
    if {$lead <= 0.0} continue
    set name [string map [list \[ \\\[ \] \\\]] [$port getName]]
    set_input_delay {*}$reference -max [expr {$budget + $extra * $lead}] [get_ports $name]
    incr raised
  }
  puts "decoder inputs with a lead: $raised, budget raised by [expr {$extra ? {the lead} : {nothing}}]"
}
