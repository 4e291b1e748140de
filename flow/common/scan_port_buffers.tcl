# Port buffers on scan_en and scan_mode

# The functional constraints hold both ports by case analysis, so buffer_ports gave them no buffer. Each gets a
# buffer of the kind that buffer_ports put on the other ports, just inside its pin.

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# buffer_ports' own buffer, as found on the output ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set port_buffer [[[$net getFirstOutput] getInst] getMaster]
  if {[string match BUF* [$port_buffer getName]]} break
}

foreach port {scan_en scan_mode} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -net $port -buffer_cell [$port_buffer getName] -buffer_name ${port}_buffer \
    -net_name ${port}_buffered \
    -location [list [expr {[$pin_box xMin] / $microns}] [expr {[$pin_box yMin] / $microns - 1.0}]]
}
