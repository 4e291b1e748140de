# Scan flops: every DFFHQN flop becomes the SDFH flop of the same drive and Vt, with SE on scan_en. SI stays open
# until the chains are stitched after global placement. The reset synchronizers are DFFASRHQN flops, which have no
# scan twin, so they stay out of the chains.

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name with its nets.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
set swapped 0
foreach flop $flops {
  lassign $flop inst twin_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops."
