include = "signoff/qrd_lane.limits.toml"
design = "designs/qrd_lane.json"

[vars]
lane = "build/lane/results/asap7/qrd_lane/base"

[files]
synth = "$lane/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qrd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_lane_shift.sdc"]

# Macros of the top's RTL, which the lane's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# Port budgets at the lane's pins
# The kernel word comes from the top's macro through about 60 ps of wire, the control and configuration from top
# registers, and the results go to top registers. The converter window at the top's pins loses 50 ps on each side to
# the top's data and clock wires.
[[timing.port]]
name = "kernel_data*"
input_ns = [0.1, 0.33]

[[timing.port]]
name = "ctl_*"
input_ns = [0.03, 0.2]

[[timing.port]]
name = "cfg_*"
input_ns = [0.03, 0.2]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.27]

[[timing.port]]
name = "adc_data*"
input_ns = [0.15, 0.95]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.03, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the five chains after global placement, and the RTL ties the scan outputs low"

# Crossings
# In test mode both reset synchronizers pass their pins straight through, so shift has an entry of its own.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "test mode drives each reset from its pin, and the tester holds both while shifting"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "each is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset.stage2_q"]
reason = "the converter domain's synchronized reset also holds the capture FIFO's read side through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.reset_request_q", "u_capture.reset_ack_q"]
reason = "four-phase handshake that resets the capture FIFO's write side after a core reset. The request, a core_clk register that a core reset raises and only the acknowledge lowers, crosses a two-flop synchronizer on adc_clk. The acknowledge, an adc_clk register that follows the synchronized request one edge later, comes back through one on core_clk. Both are levels and the read side waits for the acknowledge to fall, so a sample that resolves an edge late only delays the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray_q", "u_capture.read_gray_q", "u_capture.write_pointer_q[3]", "u_capture.read_pointer_q[3]"]
reason = "Gray-coded FIFO pointers, one bit changing a step, through two-flop synchronizers. A Gray pointer's top bit equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_mem"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

# The lane alone, for window control that the top never drives
[[extra_bench]]
top = "qrd_lane_tb"
files = ["tests/qrd_lane_tb.sv"]
plusargs = ["+test=readout", "+test=gating", "+test=control"]

# Score shift and saturation at every score shift, on the lane alone
[[extra_bench]]
top = "qrd_lane_score_tb"
files = ["tests/qrd_lane_score_tb.sv"]
plusargs = ["+test=saturation"]
