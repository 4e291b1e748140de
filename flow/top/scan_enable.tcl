# Port buffers and trees for scan_en and scan_mode

source [file normalize [file dirname [info script]]/../common/scan_port_buffers.tcl]

# repair_design would leave both ports unbuffered under the case analysis, although scan_en reaches every scan flop
# and clock gate and scan_mode every clock mux in the converter band. Both are freed for this session so that
# repair_design builds their trees.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan enable tree
# scan_en reaches every scan flop and clock gate of the top, spread over the whole die, and the functional repair
# leaves it alone. Its loads are gathered into tiles of TILE um with at most FANOUT loads, each with a buffer at its
# middle, and the tile buffers in turn into tiles three times as wide, before repair_design sizes the rest with
# scan_en free.
proc scan_enable_level {net cell tile fanout level} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {key members} $groups {
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set chunk [lrange $members $start [expr {$start + $fanout - 1}]]
      if {[llength $chunk] < 2} {
        continue
      }
      set pins [lmap member $chunk {
        set iterm [lindex $member 0]
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 1}]] / [llength $chunk] / double($microns)}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $chunk {lindex $member 2}]] / [llength $chunk] / double($microns)}]
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location [list $x $y] \
        -buffer_name scan_en_tree_${level}_$count -net_name scan_en_tree_${level}_$count
      incr count
    }
  }
  return $count
}
set port_load [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set scan_en_net [[[$port_load getInst] findITerm Y] getNet]
set tile [expr {round(24 * $microns)}]
set leaves [scan_enable_level $scan_en_net BUFx4f_ASAP7_75t_R $tile 24 0]
set branches [scan_enable_level $scan_en_net BUFx12f_ASAP7_75t_R [expr {3 * $tile}] 16 1]
puts "scan_en tree: $leaves tile buffers under $branches branch buffers"
