# One routed level at one corner, with that corner's extracted parasitics

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
if {$level ni {qrd_lane qrd_top}} {
  error "HANDOFF_LEVEL must be qrd_lane or qrd_top, not $level"
}
if {$corner ni {SS TT FF}} {
  error "HANDOFF_CORNER must be SS, TT or FF, not $corner"
}
set design_inputs [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)]
if {$level eq "qrd_top"} {
  lappend design_inputs $::env(HANDOFF_LANE_LIB)
}
foreach file $design_inputs {
  if {![file isfile $file] || ![file readable $file]} {
    error "input missing: $file"
  }
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $level"
}

# kit libraries of the corner, for every Vt that the level uses
# The kit's timing groups on output pins warn by the hundred, as in the flow, and are silenced the same way.
source [file join [file dirname [info script]] .. common timing_model.tcl]
suppress_message STA 1212
read_kit_libraries $block $corner

# macros
# The SRAMs have a typical view only, which serves every corner.
if {$level eq "qrd_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(HANDOFF_LANE_LIB)
}

read_spef $::env(HANDOFF_SPEF)
