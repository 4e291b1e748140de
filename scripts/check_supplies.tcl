# Supply nets and placement of a placed database, which the stock flow does not check
# openroad -exit -no_splash scripts/check_supplies.tcl with CHECK_DB set
read_db $::env(CHECK_DB)

set failed 0
set supplies 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "FAIL supply [$net getName]: $message"
    set failed 1
  } else {
    puts "PASS supply [$net getName]"
  }
}

# A database without supply nets has nothing connected, so it fails too.
if {$supplies == 0} {
  puts "FAIL supply: no supply net"
  set failed 1
}

if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  set failed 1
} else {
  puts "PASS placement"
}

exit $failed
