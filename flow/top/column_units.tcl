# Column of each unit of the top's logic, and the unit of every standard cell

# TOP_COLUMN_UNITS pairs an instance path with the lane whose column holds it. The longest listed path names a
# cell's unit, so u_arbiter.u_slice can be a unit inside u_arbiter, and a path may name a register
# (u_event_former.busy). Each lane's controllers are units of their own (gen_column[N].u_kernel_ctrl), held in
# column N when that column holds a listed unit, and any other module instance at the top is a unit that is only
# reported.
proc held_columns {} {
  return [lsort -integer -unique [dict values $::env(TOP_COLUMN_UNITS)]]
}

proc longest_path {name} {
  set found ""
  foreach path [dict keys $::env(TOP_COLUMN_UNITS)] {
    set next [string index $name [string length $path]]
    if {[string first $path $name] == 0 && $next in {"" . \[} && [string length $path] > [string length $found]} {
      set found $path
    }
  }
  return $found
}

proc unit_of_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(gen_column\[\d+\]\.u_\w+)\.} $name -> unit]} {
    return $unit
  }
  set unit [longest_path $name]
  if {$unit ne ""} {
    return $unit
  }
  set split [string first . $name]
  if {$split < 0} {
    return ""
  }
  return [string range $name 0 [expr {$split - 1}]]
}

proc column_of_unit {unit} {
  if {[regexp {^gen_column\[(\d+)\]} $unit -> lane] && $lane in [held_columns]} {
    return $lane
  }
  set path [longest_path $unit]
  if {$path eq ""} {
    return ""
  }
  return [dict get $::env(TOP_COLUMN_UNITS) $path]
}

proc most_common {labels} {
  set counts [dict create]
  foreach label $labels {
    dict incr counts $label
  }
  set best ""
  set most 0
  dict for {label count} $counts {
    if {$count > $most} {
      set best $label
      set most $count
    }
  }
  return $best
}

# Only registers keep their unit's path in the flat netlist. A cell without a path (a synthesized _123_, or a buffer
# that the flow added) takes the unit of its loads, wave by wave back from the registers, once every load among the
# movable cells has a unit and all of them stand in one column (or all in none): the most common of those units. A
# cell whose loads stand in different columns is a fan-out point, such as the configuration decoder's accepted
# trigger, which goes to all four kernel controllers. Labelled from its loads alone, it went to whichever column came
# first, there the eastmost, and every path through it crossed the die twice (run top-r14-grt5). Such cells take
# the most common unit of their labelled drivers instead, one wave at a time whenever no load-side wave is left, and
# the load-side waves resume after each. Nets of more than 32 pins, such as resets and configuration fan-outs, and
# the scan pins are passed over. Returns a dictionary from instance to unit.
proc signal_neighbours {inst own other} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm $own] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32 ||
        [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    foreach neighbour [$net getITerms] {
      if {[$neighbour $other] && [[$neighbour getMTerm] getName] ni {SI SE}} {
        lappend neighbours [$neighbour getInst]
      }
    }
  }
  return $neighbours
}

proc column_label {unit} {
  set lane [column_of_unit $unit]
  return [expr {$lane eq "" ? "free" : $lane}]
}

proc cell_units {block} {
  set cells {}
  set movable [dict create]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lappend cells $inst
    dict set movable $inst 1
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set units $inst $unit
    }
  }
  set loads [dict create]
  set drivers [dict create]
  foreach inst $cells {
    if {![dict exists $units $inst]} {
      dict set loads $inst [lmap cell [signal_neighbours $inst isOutputSignal isInputSignal] {
        if {[dict exists $movable $cell]} { set cell } else { continue }
      }]
      dict set drivers $inst [signal_neighbours $inst isInputSignal isOutputSignal]
    }
  }
  while 1 {
    # load side: every movable load labelled, all in one column
    set found {}
    dict for {inst cells_out} $loads {
      if {[dict exists $units $inst] || ![llength $cells_out]} {
        continue
      }
      set labels {}
      foreach cell $cells_out {
        if {![dict exists $units $cell]} {
          set labels {}
          break
        }
        lappend labels [dict get $units $cell]
      }
      if {[llength $labels] && [llength [lsort -unique [lmap label $labels {column_label $label}]]] == 1} {
        lappend found $inst [most_common $labels]
      }
    }
    if {![llength $found]} {
      # driver side, one wave
      dict for {inst cells_in} $drivers {
        if {[dict exists $units $inst]} {
          continue
        }
        set labels [lmap cell $cells_in {
          if {[dict exists $units $cell]} { dict get $units $cell } else { continue }
        }]
        if {[llength $labels]} {
          lappend found $inst [most_common $labels]
        }
      }
    }
    if {![llength $found]} {
      break
    }
    dict for {inst unit} $found {
      dict set units $inst $unit
    }
  }
  return $units
}

# x span of each lane's column, between its two macros
proc column_spans {block} {
  set spans [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {(\d+)} [$inst getName] -> lane]} {
      continue
    }
    if {$master eq "fakeram_256x128"} {
      dict set spans $lane x_min [[$inst getBBox] xMax]
    } elseif {$master eq "fakeram_256x64"} {
      dict set spans $lane x_max [[$inst getBBox] xMin]
    }
  }
  return $spans
}

# Each unit's synthesized cells, their bounding box and how many stand outside their column, one line a unit. The
# buffers that the flow added are counted apart, since they follow their nets across the die.
proc unit_boxes {block units} {
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set spans [column_spans $block]
  set rows [dict create]
  dict for {inst unit} $units {
    if {![dict exists $rows $unit]} {
      dict set rows $unit [list 0 0 0 {}]
    }
    lassign [dict get $rows $unit] count outside added box
    set name [string map {\\ ""} [$inst getName]]
    if {[string first . $name] < 0 && ![regexp {^_\d+_$} $name]} {
      dict set rows $unit [list $count $outside [incr added] $box]
      continue
    }
    set cell [$inst getBBox]
    set lane [column_of_unit $unit]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {$lane ne "" && ($x < [dict get $spans $lane x_min] || $x > [dict get $spans $lane x_max])} {
      incr outside
    }
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
    lassign $box x_min y_min x_max y_max
    set box [list [expr {min($x_min, [$cell xMin])}] [expr {min($y_min, [$cell yMin])}] \
      [expr {max($x_max, [$cell xMax])}] [expr {max($y_max, [$cell yMax])}]]
    dict set rows $unit [list [incr count] $outside $added $box]
  }
  set lines [list [format "%-28s %6s %6s %7s %6s  %s" unit column cells outside added "bounding box (um)"]]
  foreach unit [lsort [dict keys $rows]] {
    lassign [dict get $rows $unit] count outside added box
    set lane [column_of_unit $unit]
    set line [format "%-28s %6s %6d %7s %6d " $unit [expr {$lane eq "" ? "-" : $lane}] $count \
      [expr {$lane eq "" ? "-" : $outside}] $added]
    if {$count} {
      append line [format " %8.2f %8.2f %8.2f %8.2f" {*}[lmap value $box {expr {$value / $microns}}]]
    }
    lappend lines $line
  }
  set columns {}
  dict for {lane span} $spans {
    lappend columns [format "%d %.2f to %.2f" $lane [expr {[dict get $span x_min] / $microns}] \
      [expr {[dict get $span x_max] / $microns}]]
  }
  lappend lines "columns between their macros (um): [join $columns {, }]"
  return $lines
}
