# Equivalence of a qrd_top netlist (gate) with the flow's synthesis of rtl/ or of an ECO's patched copy (gold)
# The build fills in the netlists and the libraries. The lanes, SRAMs and clock gates are black boxes, and scan stays
# in functional mode. scan_out is not compared, because the layout's chains drive the bits that the RTL ties low.

[options]
splitnets on
insbuf off

[gold]
read_liberty -ignore_miss_func @LIBERTY@
read_liberty -lib @MACROS@
read_verilog -lib @BLACKBOXES@
read_verilog @GOLD@
hierarchy -top qrd_top -purge_lib
flatten
opt_clean
delete -port qrd_top/scan_mode qrd_top/scan_en qrd_top/scan_out
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
expose -evert t:qrd_lane t:fakeram_* t:ICG*
hierarchy -top qrd_top -purge_lib
opt_clean
rename -hide w:* x:* %d w:*.IQN %d
rename -hide c:*
insbuf
setattr -set keep 1 t:$_BUF_

[gate]
read_liberty -ignore_miss_func @LIBERTY@
read_liberty -lib @MACROS@
read_verilog -lib @BLACKBOXES@
read_verilog @GATE@
hierarchy -top qrd_top -purge_lib
flatten
opt_clean
delete -port qrd_top/scan_mode qrd_top/scan_en qrd_top/scan_out
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
expose -evert t:qrd_lane t:fakeram_* t:ICG*
hierarchy -top qrd_top -purge_lib
opt_clean
rename -hide w:* x:* %d w:*.IQN %d
rename -hide c:*
insbuf
setattr -set keep 1 t:$_BUF_

# Only ports, the registers' state and the black boxes' pins, which expose turns into ports, are matched. Every other
# name is hidden in both netlists, because the synthesis tool's own names (_123_) mean different nets in each and
# eqy would otherwise cut the partitions there. A kept buffer stands between each black-box input and the logic, so
# that a register which reads its own output (an SRAM address counter) is not cut at the SRAM's pin in one netlist
# only. The sat strategy passed a netlist that was not equivalent (release 1.2's against the RTL of release 1.3), so
# the proof runs on sby.
[match *]
nodefault
gold-match core_*
gold-match adc_*
gold-match seq_*
gold-match dec_*
gold-match outcome_*
gold-match scan_clk
gold-match scan_in*
gold-match /.*\.IQN/
gold-match /u_lane[0-3]\.[a-z_]+(\[[0-9]+\])?/
gold-match /u_(kernel|history)_ram[0-9]\.(u_ram|u_clock_gate\.u_icg)\.[a-zA-Z_]+(\[[0-9]+\])?/

[strategy sby]
use sby
engine smtbmc yices
depth 5
