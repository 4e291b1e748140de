# Read-back in OpenSTA of a level's model against its ports, or of its netlist, SPEF and one mode's SDC

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set check $::env(HANDOFF_CHECK)
set platform $::env(PLATFORM_DIR)
set failures {}

# Every message of a reader fails the check, since a name that matches nothing only warns.
proc read_quietly {what script} {
  global failures
  sta::redirect_string_begin
  set caught [catch {uplevel #0 $script} error]
  set messages [sta::redirect_string_end]
  if {$caught} {
    append messages "\n$error"
  }
  foreach line [split [string trim $messages] \n] {
    if {[string trim $line] ne ""} {
      lappend failures "$what: [string trim $line]"
    }
  }
  return [expr {!$caught}]
}

if {$check eq "model"} {
  # model against the port wrapper
  set wrapper_file $::env(HANDOFF_WRAPPER)
  read_quietly "reading $::env(HANDOFF_LIB)" {read_liberty $::env(HANDOFF_LIB)}
  read_quietly "reading the wrapper" {read_verilog $wrapper_file}
  if {[read_quietly "linking ${level}_wrapper" {link_design ${level}_wrapper}]} {
    set supplies {}
    set wrapper [open $wrapper_file]
    regexp -line {^// Supply ports, left open: (.*)$} [read $wrapper] -> supplies
    close $wrapper
    set instance u_$level
    if {[get_property [get_cells $instance] ref_name] ne $level} {
      lappend failures "$instance is not linked to the model's $level"
    }
    set pins 0
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        if {$name ni $supplies} {
          lappend failures "model pin $name is no port of $level"
        }
        continue
      }
      incr pins
      if {[get_property $pin direction] ne [get_property $port direction]} {
        lappend failures "model pin $name is [get_property $pin direction], port $name is [get_property $port direction]"
      }
    }
    set cell [get_lib_cells */$level]
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} {
      lappend failures "the model of $level has no timing arcs"
    }

    # supply pins against the abstract's
    set abstract_supplies {}
    set listing [open $::env(HANDOFF_SUPPLIES)]
    foreach {name use} [read $listing] {
      dict set abstract_supplies $name [dict get {POWER power GROUND ground} $use]
    }
    close $listing
    set model_supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_pwr_gnd]} {
        dict set model_supplies [$port name] [get_property $port direction]
      }
    }
    $ports finish
    dict for {name use} $abstract_supplies {
      if {![dict exists $model_supplies $name]} {
        lappend failures "supply $name is a $use pin of the abstract but no power or ground pin of the model"
      } elseif {[set found [dict get $model_supplies $name]] ne $use} {
        lappend failures "supply $name is a $use pin of the abstract but a $found pin of the model"
      }
    }
    dict for {name use} $model_supplies {
      if {![dict exists $abstract_supplies $name]} {
        lappend failures "model $use pin $name is no supply pin of the abstract"
      }
    }

    # related supplies of every signal pin
    # OpenSTA keeps no related supply that Tcl can read, so the pin groups of the file are read here.
    set file [open $::env(HANDOFF_LIB)]
    set text [read $file]
    close $file
    set related 0
    set groups [regexp -all -inline {\n +pin\("([^"]+)"\) \{((?:\n +[a-z_]+ : [^;\n]*;)*)} $text]
    if {[llength $groups] / 3 != [regexp -all {\n +pin\(} $text]} {
      lappend failures "[regexp -all {\n +pin\(} $text] pin groups in the file, [expr {[llength $groups] / 3}] read"
    }
    foreach {-> name attributes} $groups {
      set supplies_of_pin {}
      foreach {attribute type} {related_power_pin power related_ground_pin ground} {
        if {![regexp "\n +$attribute : (\\S+);" $attributes -> supply]} {
          lappend failures "signal pin $name has no $attribute"
        } elseif {![dict exists $model_supplies $supply] || [dict get $model_supplies $supply] ne $type} {
          lappend failures "signal pin $name has $attribute $supply, which is no $type pin of the model"
        } else {
          lappend supplies_of_pin $supply
        }
      }
      if {[llength $supplies_of_pin] == 2} {
        incr related
      }
    }
    if {!$related} {
      lappend failures "no signal pin of the model is related to its supplies"
    }

    # clocks of the mode
    # The model's clock pins are the sources of the clocks of its mode's hand-off constraints, and every scan port
    # has its arcs to them.
    set file [open $::env(HANDOFF_SDC)]
    set sdc_clocks [regexp -all -inline -line {^create_clock .*\[get_ports \{?([^\}\]]+)\}?\]} [read $file]]
    close $file
    set mode_clocks [lsort -unique [lmap {-> port} $sdc_clocks {set port}]]
    set model_clocks {}
    set scan_arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set role [$arc_set role]
      if {$from ne "NULL" && $role in {setup hold {Reg Clk to Q}}} {
        dict set model_clocks [$from name] 1
        dict set scan_arcs [[$arc_set to] name] $role 1
      }
    }
    set model_clocks [lsort [dict keys $model_clocks]]
    if {$model_clocks ne $mode_clocks} {
      lappend failures "the model's arcs start from $model_clocks, the clocks of [file tail $::env(HANDOFF_SDC)] from\
        $mode_clocks"
    }
    set chain_pins 0
    foreach port [get_ports {scan_in* scan_out*}] {
      set name [get_full_name $port]
      set needed [expr {[get_property $port direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
      foreach role $needed {
        if {![dict exists $scan_arcs $name $role]} {
          lappend failures "scan pin $name has no $role arc"
        }
      }
      incr chain_pins
    }

    # clock latency against flat timing
    # The wrapper drives each clock pin straight from its port, so the latency is the model's own clock tree arcs.
    set latencies 0
    if {[info exists ::env(HANDOFF_LATENCY)]} {
      set flat {}
      set table [open $::env(HANDOFF_LATENCY)]
      foreach row [lrange [split [string trim [read $table]] \n] 1 end] {
        lassign [split $row \t] pin group count min_rise min_fall max_rise max_fall
        if {$group eq "registers"} {
          dict set flat $pin [list $min_rise $max_rise $min_fall $max_fall]
        }
      }
      close $table
      foreach pin $mode_clocks {
        create_clock -name $pin -period 1000 [get_ports $pin]
      }
      set_propagated_clock [all_clocks]
      foreach pin $mode_clocks {
        with_output_to_variable report [list report_clock_latency -include_internal_latency -clocks $pin -digits 4]
        set reported {}
        set edge ""
        foreach line [split $report \n] {
          regexp {^(rise|fall) -> } $line -> edge
          if {[regexp {^ *(\S+) +(\S+) internal clock latency$} $line -> early late]} {
            dict set reported $edge [list $early $late]
          }
        }
        set model {}
        foreach edge {rise fall} {
          if {[dict exists $reported $edge]} {
            lappend model {*}[dict get $reported $edge]
          }
        }
        if {![dict exists $flat $pin]} {
          lappend failures "flat timing gives no latency for $pin"
        } elseif {[llength $model] != 4} {
          lappend failures "the model gives no clock tree latency for $pin"
        } else {
          foreach value $model reference [dict get $flat $pin] what {{min rise} {max rise} {min fall} {max fall}} {
            if {abs($value - $reference) > 0.01} {
              lappend failures "$pin $what latency $value ps in the model, $reference ps in flat timing"
            }
          }
          incr latencies
        }
      }
    }
    puts "model $::env(HANDOFF_LIB): $pins pins matched to ports, $arcs timing arcs,\
      supplies $model_supplies, $related signal pins related to them, clocks $model_clocks,\
      $chain_pins scan pins with their arcs, $latencies clock latencies matched to flat timing"
  }
} else {
  # kit and macro libraries of the corner
  suppress_msg 1212
  set kit_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt {L R SL} {
    dict for {group date} $kit_libs {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date
    }
  }
  if {$level eq "qrd_top"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_quietly "reading $::env(HANDOFF_LANE_LIB)" {read_liberty $::env(HANDOFF_LANE_LIB)}
  }

  # netlist and parasitics
  # Without black boxes any cell or module that is not found stops the link, and a port that a cell lacks warns.
  read_quietly "reading $::env(HANDOFF_NETLIST)" {read_verilog $::env(HANDOFF_NETLIST)}
  set linked [read_quietly "linking $level" {link_design -no_black_boxes $level}]
  if {$linked} {
    read_quietly "reading $::env(HANDOFF_SPEF)" {read_spef $::env(HANDOFF_SPEF)}
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    # Outputs that drive nothing (the clock tree's dummy loads) have no net to annotate.
    set floating 0
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count] && $count} {
        lappend failures "$count drivers are partially annotated"
      }
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set net [[get_pins $name] net]
      if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr floating
      } else {
        lappend failures "$name drives a loaded net without parasitics"
      }
    }

    # constraints
    read_quietly "reading $::env(HANDOFF_SDC)" {read_sdc $::env(HANDOFF_SDC)}
    set sources [lsearch -all -inline -regexp [info commands] {^(at_mean_arrival|mean_clock_arrival)$}]
    if {[llength $sources]} {
      lappend failures "reading $::env(HANDOFF_SDC) defined [join $sources {, }]"
    }

    # slacks against the project's constraints
    source [file join [file dirname [info script]] slacks.tcl]
    set slacks $::env(HANDOFF_SLACKS)
    write_port_slacks $slacks.readback
    # A port of the database that the netlist leaves out (the supplies) may only lack timed paths.
    set expected {}
    set reference [open $slacks]
    foreach row [split [string trim [read $reference]] \n] {
      set fields [split $row \t]
      dict set expected [lrange $fields 0 1] [lrange $fields 2 3]
    }
    close $reference
    set found {}
    set readback [open $slacks.readback]
    foreach row [split [string trim [read $readback]] \n] {
      set fields [split $row \t]
      dict set found [lrange $fields 0 1] [lrange $fields 2 3]
    }
    close $readback
    set differing 0
    dict for {key want} $expected {
      set got {- -}
      if {[dict exists $found $key]} {
        set got [dict get $found $key]
      }
      foreach side {max min} value $want result $got {
        if {($value eq "-") != ($result eq "-") || ($value ne "-" && abs($value - $result) > 0.01)} {
          incr differing
          if {$differing <= 10} {
            lappend failures "[join $key] $side slack $result ps, $value ps with the project's constraints"
          }
        }
      }
    }
    foreach key [dict keys $found] {
      if {![dict exists $expected $key]} {
        incr differing
        lappend failures "[join $key] has slacks here but not with the project's constraints"
      }
    }
    puts "design $level with [file tail $::env(HANDOFF_SDC)]: [dict size $expected] port and group slacks compared,\
      $differing differ;\
      $floating outputs that drive nothing have no parasitics"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "READBACK FAIL $level $check $corner"
  exit 1
}
puts "READBACK PASS $level $check $corner"
