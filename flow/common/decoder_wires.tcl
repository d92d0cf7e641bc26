# decoder wires
# The long decoder-stream nets, from the west-edge dec_ ports to each
# partition's decoder pins, are traced through the repeaters between them:
# forward from an input port, backward from dec_ready. Other logic on the
# way ends the trace.
proc repeater {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

proc decoder_wire_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set ports 0
  foreach port [$block getBTerms] {
    if {![string match dec_* [$port getName]]} continue
    incr ports
    set forward [expr {[$port getIoType] eq "INPUT"}]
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
  }
  if {!$ports} {
    error "decoder wires: no dec_ ports"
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
