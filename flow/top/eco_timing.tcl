# Setup or hold of the routed top at one corner in one mode, for eco_setup.tcl
# openroad -exit flow/top/eco_timing.tcl with ECO_CORNER (SS or FF), ECO_MODE (func or shift), ECO_CHECK (max or
# min), ECO_TARGET (ps), ECO_DB, ECO_SPEF and ECO_TIMING set. It writes a Tcl file that sets timing(CORNER,MODE,CHECK)
# to a dict: the worst slack (ps), the number of endpoints, and for each endpoint under the target its slack and the
# combinational cells of its worst path, from the start.

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set check $::env(ECO_CHECK)
set target $::env(ECO_TARGET)
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set liberty_dir $platform/lib/NLDM
set lane_lib $::env(LANE_VIEWS)/qrd_lane_[dict get {SS slow FF fast} $corner].lib
foreach file [list $::env(ECO_DB) $::env(ECO_SPEF) $lane_lib $project/constraints/qrd_top_$mode.sdc] {
  if {![file isfile $file]} {
    error "input missing: $file"
  }
}

# libraries
suppress_msg 1212
foreach vt {L R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x128.lib
read_liberty $liberty_dir/fakeram_256x64.lib
read_liberty $lane_lib

# design
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $project/constraints/qrd_top_$mode.sdc
read_spef $::env(ECO_SPEF)

# paths
# Slacks are in ps, the SDC's unit. A path's pins, taken from its start, run through the launch clock tree, so its
# data part starts after the last output of a register, latch, clock gate, SRAM or lane, and only the kit's
# combinational cells there are listed. The clock trees' cells are never listed.
proc launching {master} {
  return [expr {![regexp {_ASAP7_75t_[RLS]+$} $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]}]
}

set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $target]
set below {}
foreach end $ends {
  set path [$end path]
  set cells {}
  foreach pin [lreverse [$path pins]] {
    if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[launching $master]} {
      set cells {}
    } else {
      lappend cells [list [get_full_name $inst] $master]
    }
  }
  lappend below [list [get_full_name [$path pin]] [format %.2f [expr {[$end slack] * 1e12}]] $cells]
}

# A search frees the paths of the one before, so the worst slack is found after the endpoints are listed.
set all [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set worst_slack [expr {[llength $all] ? [format %.2f [expr {[[lindex $all 0] slack] * 1e12}]] : "none"}]

set out [open $::env(ECO_TIMING) w]
puts $out [list set timing($corner,$mode,$check) [dict create worst $worst_slack below $below]]
close $out
