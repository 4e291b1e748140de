# The platform estimates clock wires at 51 ohm/um, while M5, where the tree is routed, has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on its macro tree with the lanes and clock them long before the registers.
# Their clock pins are taken off here, and the clock tree hook joins them to the register tree with the planned
# offset. The gated net that fed each pin is kept by name.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
puts "Detached the clock pins of [expr {[llength $::sram_clock_nets] / 2}] SRAMs"
