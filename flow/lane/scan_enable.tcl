# The functional constraints hold scan_en and scan_mode by case analysis, so buffer_ports gave them no port buffer
# and repair_design would leave scan_en, which reaches every scan flop, unbuffered. Each gets a port buffer of the
# kind that the other inputs have, and scan_en is freed for this session so that repair_design builds its tree.

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set port_buffer [[[lindex [[[$block findBTerm cfg_valid] getNet] getITerms] 0] getInst] getMaster]
foreach port {scan_en scan_mode} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -net $port -buffer_cell [$port_buffer getName] -buffer_name ${port}_buffer \
    -net_name ${port}_buffered \
    -location [list [expr {[$pin_box xMin] / $microns}] [expr {[$pin_box yMin] / $microns - 1.0}]]
}
unset_case_analysis [get_ports scan_en]
