# spare cells
# Each cluster gets its own tie-low cell, which holds every spare input.
# Combinational spares are LVT for speed at the slow corner; the flip-flops
# are RVT of drive 1, which the kit update does not ban and which do not
# count as SLVT. A cluster is placed on free sites around its point and
# made FIRM, so that placement, legalization and fill go round it.
set spare_mix {
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L nor2 2
  AND2x2_ASAP7_75t_L and2 2
  OR2x2_ASAP7_75t_L or2 2
  INVx2_ASAP7_75t_L inv 2
  BUFx2_ASAP7_75t_L buf 2
  XOR2x1_ASAP7_75t_L xor2 1
  AO21x1_ASAP7_75t_L ao21 1
  OA21x2_ASAP7_75t_L oa21 1
  AOI21x1_ASAP7_75t_L aoi21 1
  OAI21x1_ASAP7_75t_L oai21 1
  SDFHx1_ASAP7_75t_R flop 2
}

# a port-side cluster serves a fix across one 32-bit field
set spare_port_mix [concat $spare_mix {
  AND2x2_ASAP7_75t_L and2 30
  BUFx4_ASAP7_75t_L buf 2
}]

# sites that no fixed cell, macro halo or blockage takes, by row
proc spare_obstacles {block} {
  set boxes {}
  set halo [expr {round(2.5 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_site_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Cells go into the rows nearest the point, in runs of at most 6 um with one
# free site between cells, so that the cluster stays within a few microns
# and every pin can still be reached.
proc spare_place {block insts x y} {
  set dbu [$block getDbUnitsPerMicron]
  set run_limit [expr {round(6.0 * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set pending $insts
  foreach entry $rows {
    if {![llength $pending]} break
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set first [expr {$origin + (($x - $run_limit / 2 - $origin) / $site) * $site}]
    if {$first < $origin} {
      set first $origin
    }
    set cursor $first
    while {[llength $pending] && $cursor - $first < $run_limit} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > [$box xMax]} break
      if {[spare_site_free $::spare_boxes $cursor [$box yMin] [expr {$cursor + $width}] [$box yMax]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::spare_boxes [list $cursor [$box yMin] [expr {$cursor + $width}] [$box yMax]]
        set pending [lrange $pending 1 end]
        set cursor [expr {$cursor + $width + $site}]
      } else {
        set cursor [expr {$cursor + $site}]
      }
    }
  }
  if {[llength $pending]} {
    error "spares: [llength $pending] cells found no free site near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
}

# points are in microns; clock is the net of the registers beside them
proc insert_spare_cluster {name mix x y clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "spares: scan_en has no net"
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tielo]
  set low [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $low
  set insts [list $tie]
  set numbers [dict create]

  foreach {cell kind count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$number]
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK {$term connect $clock}
          SE {$term connect $scan_enable}
          default {$term connect $low}
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
  }
  $tie setDoNotTouch 1
  spare_place $block $insts [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return [llength $insts]
}

# the cells that drive the given output ports, behind any buffers and
# inverters: the output registers, or the last logic before a port
proc port_drivers {ports} {
  set found {}
  foreach port $ports {
    set net [$port getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} break
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend found $driver
        break
      }
      set net "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    }
  }
  lsort -unique $found
}

proc center_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $insts]
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# counts and utilization, with and without the spares
proc report_spares {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_count 0
  set spare_area 0.0
  set cell_count 0
  set cell_area 0.0
  set macro_area 0.0
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
      dict incr kinds [$master getName]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open $file w]
  puts $channel [format "spare cells %d, %.1f um2, %.2f%% of %d instances" $spare_count $spare_area \
    [expr {100.0 * $spare_count / ($spare_count + $cell_count)}] [expr {$spare_count + $cell_count}]]
  puts $channel [format "function cells %d, %.1f um2" $cell_count $cell_area]
  puts $channel [format "utilization %.2f%% with spares, %.2f%% without (cells and macros over the core)" \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $channel [format "spares take %.2f%% of the row area" [expr {100.0 * $spare_area / $row_area}]]
  dict for {cell count} $kinds {
    puts $channel "  $cell $count"
  }
  close $channel
  return $spare_count
}

set spare_boxes [spare_obstacles [ord::get_db_block]]
