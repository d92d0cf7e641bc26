lassign $argv lib_dir setrc rcx base_list out

# cell names of the installed kit
set files [glob -nocomplain -directory $lib_dir asap7sc7p5t_*_SS_nldm_*.lib*]
if {![llength $files]} {
  error "kit update: no slow-corner Liberty file of the cells in $lib_dir"
}
set cells {}
foreach file $files {
  if {[string match *.gz $file]} {
    set channel [open "|gzip -dc $file"]
  } else {
    set channel [open $file]
  }
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)} [read $channel]] {
    lappend cells $name
  }
  close $channel
}
set cells [lsort -unique $cells]
if {![llength $cells]} {
  error "kit update: no cell in the Liberty files of $lib_dir"
}

# Series stack of an inverting gate: the pull-down network puts the inputs
# of an AND in series, the pull-up network those of an OR. An expression is
# x for a single input, or an operator (and, or) followed by its operands.
proc stack {expression network} {
  if {$expression eq "x"} {
    return 1
  }
  set depths [lmap operand [lrange $expression 1 end] {stack $operand $network}]
  if {([lindex $expression 0] eq "and") == ($network eq "down")} {
    return [tcl::mathop::+ {*}$depths]
  }
  return [tcl::mathfunc::max {*}$depths]
}

proc gate {operator inputs} {
  if {$inputs == 1} {
    return x
  }
  return [list $operator {*}[lrepeat $inputs x]]
}

# Inverting compound gates, from their names: AOI and OAI give one digit a
# group of inputs (AOI211 is !(A1 A2 + B + C)), and names such as A2O1A1I
# apply each operator in turn to the term so far and as many new inputs
# (!(((A1 A2) + B) C)).
set operators {A and O or}
set banned [dict create]
set families [dict create]
foreach cell $cells {
  set expression ""
  if {[regexp {^(AOI|OAI)([1-9]+)x[0-9p]+_ASAP7_75t_[A-Z]+$} $cell -> kind groups]} {
    set outer [expr {$kind eq "AOI" ? "or" : "and"}]
    set inner [expr {$kind eq "AOI" ? "and" : "or"}]
    set expression [list $outer {*}[lmap inputs [split $groups ""] {gate $inner $inputs}]]
    dict set families $kind 1
  } elseif {[regexp {^((?:[AO][1-9])+)Ix[0-9p]+_ASAP7_75t_[A-Z]+$} $cell -> terms]} {
    foreach {term letter inputs} [regexp -all -inline {([AO])([1-9])} $terms] {
      set operator [dict get $operators $letter]
      if {$expression eq ""} {
        set expression [gate $operator $inputs]
      } else {
        set expression [list $operator $expression {*}[lrepeat $inputs x]]
      }
    }
    dict set families compound 1
  } elseif {[regexp {^(AOI|OAI|[AO][0-9])} $cell]} {
    error "kit update: cell name $cell not understood"
  }
  if {$expression ne "" && max([stack $expression down], [stack $expression up]) >= 3} {
    dict set banned $cell "three-high stack"
  }

  # drive-1 flip-flops of the two fast flavours, scan flip-flops included
  if {[regexp {^(DFF|SDF)[A-Za-z0-9]*x1_ASAP7_75t_(L|SL)$} $cell]} {
    dict set banned $cell "drive-1 flip-flop"
    dict set families flip-flop 1
  }
}
foreach family {AOI OAI compound flip-flop} {
  if {![dict exists $families $family]} {
    error "kit update: no $family cell among the [llength $cells] cells of $lib_dir"
  }
}

# banned cells by reason and function, with their drives and flavours
foreach reason {"drive-1 flip-flop" "three-high stack"} {
  set drives [dict create]
  set flavours [dict create]
  set count 0
  dict for {cell why} $banned {
    if {$why ne $reason} continue
    regexp {^(.*?)(x[0-9p]+)_ASAP7_75t_([A-Z]+)$} $cell -> function drive flavour
    dict lappend drives $function $drive
    dict lappend flavours $function $flavour
    incr count
  }
  puts "kit update: $count cells banned for a $reason, [dict size $drives] functions"
  dict for {function list} $drives {
    puts "  $function: [lsort -unique $list], [lsort -unique [dict get $flavours $function]]"
  }
}

set channel [open $base_list]
set base [string trim [read $channel]]
close $channel
set channel [open $out/dont_use.txt w]
puts $channel $base
puts $channel [join [lsort [dict keys $banned]] \n]
close $channel
puts "kit update: [dict size $banned] cells banned"

# wire capacitance
# M1 to M3 gain 8% and M4 to M7 5%; the signal and clock values of
# set_wire_rc are means over the routing layers, so they gain the mean of
# the layers' gains, weighted by capacitance over M2 to M7
set factors {M1 1.08 M2 1.08 M3 1.08 M4 1.05 M5 1.05 M6 1.05 M7 1.05}
set channel [open $setrc]
set lines [split [read $channel] \n]
close $channel
set before 0.0
set after 0.0
foreach line $lines {
  if {[regexp {^set_layer_rc -layer (M[2-7]) .*-capacitance ([0-9.eE+-]+)} $line -> layer value]} {
    set before [expr {$before + $value}]
    set after [expr {$after + $value * [dict get $factors $layer]}]
  }
}
if {$before == 0.0} {
  error "no layer capacitance in $setrc"
}
set mean [expr {$after / $before}]
set derived {}
foreach line $lines {
  set factor 1.0
  if {[regexp {^set_layer_rc -layer (M[0-9]+) } $line -> layer] && [dict exists $factors $layer]} {
    set factor [dict get $factors $layer]
  } elseif {[regexp {^set_wire_rc } $line]} {
    set factor $mean
  }
  if {$factor != 1.0 && [regexp {^(.*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
    set line "$head[format %.6E [expr {$value * $factor}]]$tail"
  }
  lappend derived $line
}
set channel [open $out/setRC.tcl w]
puts -nonewline $channel [join $derived \n]
close $channel
puts [format "kit update: wire capacitance of set_wire_rc times %.4f" $mean]

# extraction rules
# Metal N is the Nth routing layer. A table row holds the spacing, the
# coupling and fringe capacitance, and the resistance; the rows of a
# RESOVER table hold spacings and resistance only, and stay as they are.
# Every capacitance of a table takes the factor of the table's own metal,
# also where it couples to a layer with another factor, so that each wire's
# total rises by its own layer's share.
set channel [open $rcx]
set lines [split [read $channel] \n]
close $channel
set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set tables [dict create]
set derived {}
set metal ""
set table ""
set index 0
foreach line $lines {
  incr index
  set words [regexp -all -inline {\S+} $line]
  set text [join $words]
  if {$metal ne ""} {
    if {$text eq "END DIST"} {
      if {$rows != $count} {
        error "kit update: $rcx line $index: table of $count rows ends after $rows"
      }
      if {$factor != 1.0 && $rows} {
        dict incr tables M$metal
      }
      set metal ""
    } elseif {[regexp "^$number $number $number $number\$" $text]} {
      lassign $words spacing coupling fringe resistance
      if {$kind ne "RESOVER" && $factor != 1.0} {
        set line [format "%s %.6g %.6g %s" $spacing [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      }
      incr rows
    } else {
      error "kit update: $rcx line $index not understood: $line"
    }
  } elseif {[regexp {^DIST count ([0-9]+) width [0-9.]+$} $text -> count]} {
    if {$table eq ""} {
      error "kit update: $rcx line $index: table without a title"
    }
    lassign $table metal kind
    set factor 1.0
    if {[dict exists $factors M$metal]} {
      set factor [dict get $factors M$metal]
    }
    set rows 0
    set table ""
  } elseif {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: ([0-9]+)(?: UNDER [0-9]+)?)?$} $text -> level kind over]} {
    set table [expr {$over eq "" ? "" : [list $level $kind]}]
  } elseif {[regexp {^Metal [0-9]+ OVERUNDER$|^WIDTH Table [0-9]+ entries:( [0-9.]+)*$} $text]} {
    set table ""
  } elseif {!([llength $words] == 0
      || [regexp {^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount [0-9]+|DensityRate( [0-9.]+)+|(END )?DensityModel [0-9]+)$} $text])} {
    error "kit update: $rcx line $index not understood: $line"
  }
  lappend derived $line
}
if {$metal ne ""} {
  error "kit update: $rcx ends inside a table of Metal $metal"
}
foreach layer [dict keys $factors] {
  if {![dict exists $tables $layer]} {
    error "kit update: no capacitance table of $layer in $rcx"
  }
  puts "kit update: $layer capacitance times [dict get $factors $layer] in [dict get $tables $layer] tables"
}
set channel [open $out/rcx_patterns.rules w]
puts -nonewline $channel [join $derived \n]
close $channel
