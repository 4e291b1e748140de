# Read back the abstract LEF of one level in OpenROAD, linked through the level's port wrapper

set level $::env(HANDOFF_LEVEL)
set failures {}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Every message of reading and linking fails the check, except that the abstract has no Liberty cell here.
sta::redirect_string_begin
set caught [catch {
  read_lef $::env(HANDOFF_LEF)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${level}_wrapper
} error]
set messages [sta::redirect_string_end]
if {$caught} {
  append messages "\n$error"
}
foreach line [split [string trim $messages] \n] {
  if {[string trim $line] ne "" && ![string match "*ODB-0227*" $line]
      && ![string match "*ORD-2011\] LEF master $level has no liberty cell.*" $line]} {
    lappend failures "reading: [string trim $line]"
  }
}

if {!$caught} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    lappend failures "$level is no BLOCK macro"
  } else {
    # pins
    set signal 0
    set supplies {}
    set layers {}
    foreach term [$master getMTerms] {
      set shapes 0
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          incr shapes
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
      if {!$shapes} {
        lappend failures "pin [$term getName] has no shape"
      }
      if {[$term getSigType] in {POWER GROUND}} {
        dict lappend supplies [$term getSigType] [$term getName]
      } else {
        incr signal
      }
    }
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type]} {
        lappend failures "no $type pin"
      }
    }
    # The models' read-back holds their supply pins to these.
    set listing [open $::env(HANDOFF_SUPPLIES) w]
    dict for {type names} $supplies {
      foreach name $names {
        puts $listing "$name $type"
      }
    }
    close $listing

    # connections through the wrapper
    set instance [$block findInst u_$level]
    foreach iterm [$instance getITerms] {
      set term [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" && [$term getSigType] ni {POWER GROUND}} {
        lappend failures "pin [$term getName] is no port of the netlist"
      }
    }
    set obstructions [llength [$master getObstructions]]
    puts [format "abstract %s: %.3f by %.3f um, %d signal pins, supplies %s, pins on %s, %d obstructions" $level \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signal $supplies \
      [lsort [dict keys $layers]] $obstructions]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "READBACK FAIL $level lef"
  exit 1
}
puts "READBACK PASS $level lef"
