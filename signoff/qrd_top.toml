include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"

[vars]
top = "build/top/results/asap7/qrd_top/base"
# The routed top after the ECO stage on its SRAM clock offsets (flow/top/eco.mk)
final = "build/top/results/asap7/qrd_top/eco"
lane = "build/lane/views/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]

# Macros
# The kit's fakeram model ORs a write into the old word and drives X when ce_in is low, so ours stand in for it.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# The four lanes are one hardened block, timed here by the Liberty that its own flow writes for each corner.
[[macro]]
name = "qrd_lane"
lef = "$lane/qrd_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/qrd_lane_slow.lib", typical = "$lane/qrd_lane_typical.lib", fast = "$lane/qrd_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are swapped in and stitched by the layout flow, and its scan outputs are tied low in the RTL"

# Crossings
# The converter resets only pass through to the lanes, whose own runs judge their synchronizers. In test mode the
# reset synchronizer passes core_rst_n straight to the registers, so shift has an entry of its own.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode drives the reset from the pin, and the tester holds it while shifting"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func"]
reason = "each lane releases its core reset through its own two-flop synchronizer, which the lane's own run judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the top's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["adc_rst_n*"]
to = ["u_lane*.adc_rst_n"]
modes = ["func"]
reason = "each converter reset passes straight to its lane, which releases it through its own two-flop synchronizer on adc_clk; the lane's own run judges it"

# Port budgets beyond the specification's
# The scan ports are idle in functional use and get the sequencer's budget. In shift the functional ports are
# idle and get the chains' budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "outcome_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Event latency with a READBACK under way at the worst converter phase, and with SCORES packets held back behind
# ERROR bursts while the converter words age by 2.9 ns
[[extra_bench]]
top = "qrd_readback_latency_tb"
files = ["tests/qrd_readback_latency_tb.sv"]
plusargs = ["+limit_ns=28", "+test=scores_hold +late=0"]

# Core resets with no core_clk edge inside them, and core resets in test mode
[[extra_bench]]
top = "qrd_reset_edge_tb"
files = ["tests/qrd_reset_edge_tb.sv"]
plusargs = ["+seed=1"]
