# The synthesized netlist with a gate-level patch
# sta -exit flow/top/fix_netlist.tcl, with ECO_NETLIST_IN, ECO_NETLIST_OUT, ECO_PATCH and PLATFORM_DIR set

foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_verilog $::env(ECO_NETLIST_IN)
link_design qrd_top

source [file dirname [file normalize [info script]]]/fix_patch.tcl
if {![llength [patch_apply $::env(ECO_PATCH)]]} {
  error "patch: $::env(ECO_PATCH) added no cell"
}
write_verilog $::env(ECO_NETLIST_OUT)
