# Port buffers for scan_en and scan_mode, and scan_en freed for its tree

source [file normalize [file dirname [info script]]/../common/scan_port_buffers.tcl]

# scan_en reaches every scan flop, and repair_design would leave it unbuffered under the case analysis. It is freed
# for this session so that repair_design builds its tree.
unset_case_analysis [get_ports scan_en]
