# ----------------------------------------------------------------------------
# nlc_branch.toml : sign-off configuration of the partition nlc_branch
# ----------------------------------------------------------------------------
include  = "signoff/nlc_branch.limits.toml"
design   = "designs/nlc_branch.json"
patience = 3

[files]
synth = "build/branch/synth/nlc_branch.v"
def   = "build/branch/final/nlc_branch.def"
gds   = "build/branch/final/nlc_branch.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/branch/nlc_branch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/branch/nlc_branch_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/branch/nlc_branch_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets from the top's placement
# ----------------------------------------------------------------------------
# Every data and control port is registered inside the partition. An input
# arrives within 300 ps of the mean clock arrival (a top register's clock to
# output and up to 100 um of transport), and an output must reach its pin
# 350 ps before the next edge. Seremban-NLC Specification, section Partition
# ports, derives both.
[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "in_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "rst_n"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "adapt_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "state_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "cal_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "est_*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.350]

# Every pin is driven and loaded by the top's cells alike in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en changes only while the top's smp OCC keeps the PLL leg closed: the launch pulse comes at least ten PLL cycles after it falls, and the tester raises it only after the capture pulses; set_max_delay bounds the path and a testbench assertion checks the spacing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "nlc_adapt"
text   = ["end else if (fir_shifted < -15'sd8192) begin"]
reason = "no 12-bit samples and taps reach the lower filter limit: four products of at least -2048 * 2047 give y of at least -8188"

[[coverage.exclude]]
module = "nlc_adapt"
text   = ["if (slope_run > 21'sd131071) begin", "end else if (slope_run < -21'sd131072) begin",
          "if (intercept_rounded > 20'sd262143) begin", "end else if (intercept_rounded < -20'sd262144) begin",
          "if (slot_pending && (slope_clipped || intercept_clipped)) begin"]
reason = "the converter clamps its inputs to the canonical range first, which bounds the slopes by 73,727 and the intercepts by 163,840 (Seremban-NLC Specification, section Converter), inside 18 and 19 bits, so no input saturates them"
