# A gate-level patch that names the Q pin of a flop that has QN only, for the patch step's bad case

set flops {}
foreach cell [get_cells -filter "ref_name =~ DFFHQN*"] {
  set name [get_full_name $cell]
  if {[string first {[} $name] < 0} {
    lappend flops $name
  }
}
if {![llength $flops]} {
  error "no DFFHQN flop without an index in its name"
}
set flop [lindex [lsort $flops] 0]

# The flop's own output is found, and the pin that it lacks stops the patch.
set flop_n [patch_net $flop/QN]
set missing_n [patch_net $flop/Q]
make_instance eco_bad_buffer BUFx2_ASAP7_75t_L
connect_pin $missing_n eco_bad_buffer/A
