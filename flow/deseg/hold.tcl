# hold repair in two-fin SLVT buffers
# Left to itself the repair delays a path with BUFx4 cells, which give about
# 17 ps at FF for 42 ps at SS. BUFx2 gives about 13.5 ps for 30 ps, so the
# same hold costs a tenth less setup and overshoots by less. The decoder
# inputs, which need about 60 ps of hold delay at FF, lost 30 to 45 ps of
# setup to the wider cells. The RVT and LVT buffers slow down more from FF
# to SS than the SLVT ones, so with spares and the decoder wires on M6 the
# short decoder paths of lanes 0 and 4 were left with 4 to 16 ps of setup
# by their RVT hold buffers (run r24); the repair takes SLVT ones, as the
# partition's does at its decoder inputs.
proc repair_hold {margin} {
  set wide [get_lib_cells -quiet {*/BUFx3* */BUFx4* */BUFx5* */BUFx6* */BUFx8* */BUFx10* */BUFx12* */BUFx16* */BUFx24* \
    */BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  if {![llength $wide]} {
    error "no buffer wider than BUFx2 in the libraries"
  }
  set_dont_use $wide
  repair_timing -hold -hold_margin $margin

  # The repair still takes some regular and low-threshold buffers, and the
  # decoder inputs of the western lanes took chains of them (run r32). Each
  # becomes SLVT at its drive, and hold is repaired once more.
  set swapped 0
  foreach inst [get_cells -quiet hold*] {
    if {[regexp {^(BUFx\d+f?_ASAP7_75t_)(R|L)$} [get_property $inst ref_name] -> stem]} {
      replace_cell $inst ${stem}SL
      incr swapped
    }
  }
  puts "hold buffers made SLVT: $swapped"
  if {$swapped} {
    repair_timing -hold -hold_margin $margin
  }
  unset_dont_use $wide
  set channel [open $::env(DONT_USE_FILE)]
  set_dont_use [read $channel]
  close $channel
}

proc worst_through {pin side scene} {
  set paths [find_timing_paths -through $pin -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# smaller hold buffers on paths short of the setup target
# Setup repair upsizes hold buffers on some paths. Each wide hold buffer on a
# path below the target is made a BUFx2 of its threshold, and put back where
# hold at SS or FF would fall below the margin.
proc trim_hold_buffers {setup_target hold_margin} {
  set candidates [dict create]
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_target]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match hold* $name] && [regexp {^BUFx([3-9]|[1-9][0-9])[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        dict set candidates $name [list $master $vt]
      }
    }
  }
  set kept 0
  set resized 0
  dict for {name info} $candidates {
    lassign $info master vt
    set inst [get_cells $name]
    set output [get_pins $name/Y]
    replace_cell $inst BUFx2_ASAP7_75t_$vt
    if {[worst_through $output min FF] < $hold_margin || [worst_through $output min SS] < $hold_margin} {
      replace_cell $inst $master
      incr kept
    } else {
      incr resized
    }
  }
  puts "hold buffers on [llength $paths] paths below $setup_target ps: $resized made BUFx2, $kept kept"
}

# hold at the AXI outputs
# An output's budget counts from a register's clock pin, and the router's
# timer credits the 80 ps skew window of axi_clk on the way to that pin as
# common clock, where sign-off does not. Each port whose hold less that
# window falls below the margin gets the regular threshold on the buffers and
# inverters of its path, which keeps their footprint and routes, and a
# regular BUFx2 in front of the port where that is not enough.
proc output_hold {port window} {
  set paths [find_timing_paths -to $port -path_delay min -scenes FF]
  if {![llength $paths]} {
    error "no hold path to [get_full_name $port]"
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack] - $window}] $path]
}

proc worst_output_hold {ports window} {
  set worst 1e9
  foreach port $ports {
    set worst [expr {min($worst, [lindex [output_hold $port $window] 0])}]
  }
  return $worst
}

proc delay_output_port {name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on port $name"
  }
  set index 0
  while {[$block findInst ${name}_hold_$index] ne "NULL"} {
    incr index
  }
  regsub -all {[][]} ${name}_hold_$index _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $base]
  set net [odb::dbNet_create $block ${base}_in]
  $driver disconnect
  $driver connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

proc slow_output_ports {ports window margin} {
  set swapped 0
  set delayed 0
  foreach port $ports {
    lassign [output_hold $port $window] slack path
    if {$slack >= $margin} continue
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_property $pin instance]
      if {[regexp {^((BUF|INV)[^_]*_ASAP7_75t_)(L|SL)$} [get_property $inst ref_name] -> stem]} {
        replace_cell $inst ${stem}R
        incr swapped
      }
    }
    if {[lindex [output_hold $port $window] 0] < $margin} {
      delay_output_port [get_full_name $port]
      incr delayed
    }
  }
  puts [format "output hold less the %.0f ps window: %d cells made regular, %d ports delayed" $window $swapped $delayed]
}
