# ----------------------------------------------------------------------------
# nlc_b2.toml : sign-off configuration of the two-branch top nlc_b2
# ----------------------------------------------------------------------------
# The partition nlc_branch is a hardened block, placed twice, and is timed
# here by its Liberty. Its own configuration is signoff/nlc_branch.toml.
include  = "signoff/nlc_b2.limits.toml"
design   = "designs/nlc_b2.json"
patience = 3

[files]
synth = "build/b2/synth/nlc.v"
def   = "build/b2/final/nlc.def"
gds   = "build/b2/final/nlc.gds"

[[macro]]
name  = "nlc_branch"
lef   = "build/branch/views/nlc_branch.lef"
gds   = "build/branch/views/nlc_branch.gds"
lib   = { slow = "build/branch/views/nlc_branch_SS.lib", typical = "build/branch/views/nlc_branch_TT.lib", fast = "build/branch/views/nlc_branch_FF.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nlc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nlc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/nlc_capture.sdc"]

# ----------------------------------------------------------------------------
# Test-mode port budget
# ----------------------------------------------------------------------------
# In shift and capture the fab domain runs on clk_shift, and the tester drives
# rst_fab_n like a scan input, so it takes the scan budget
[[timing.port]]
name     = "rst_fab_n"
modes    = ["shift", "capture"]
input_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Test-mode entries, first in their modes
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_acq_n"]
modes  = ["shift", "capture"]
reason = "in test mode rst_smp_n and rst_acq_n bypass their synchronizers and drive the domain resets, so that the tester controls reset; the tester drives each like a scan input and holds it still while the domain clock pulses in a capture, and set_max_delay bounds it to 6 ns, the rest of the clk_shift period after the 4 ns scan budget; rst_fab_n is a clocked input of clk_shift in these modes, as the fab domain runs on it"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en changes at the scan enables of the PLL domains only while the OCCs keep the PLL legs closed: the launch pulse comes at least ten PLL cycles after it falls, and the tester raises it only after the capture pulses; set_max_delay bounds the path and a testbench assertion checks the spacing; on the fab domain it is a clocked input of clk_shift"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "scan_out is read by the tester only while the chains shift, in shift mode, where the chain tail and the port share clk_shift; in functional and capture mode the tail register's clock reaches the port but nothing strobes it"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["g_branch[*].u_branch.scan_in"]
reason = "the top's scan inputs 0 to 19 reach only the chain heads inside the partition copies, which take them only while scan_en is high, in shift mode, where the port and the chains share clk_shift; in functional and capture mode scan_en is low at every clock edge that the heads see"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_acq_n", "rst_fab_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its domain, which asserts and releases synchronously"

# ----------------------------------------------------------------------------
# Register handshake, fab and smp
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_q*", "u_cdc.fab_ready_q*", "u_cdc.ack_q*", "u_cdc.armed*", "u_cdc.smp_ready_q*",
          "u_cdc.u_smp_ready_sync.second_stage*"]
reason = "four-phase request and acknowledge, the smp side's flag that it has seen the request fall, each side's reset state, and the fab side's view of the smp reset state, which the smp side waits for before it leaves its reset, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_write*", "u_cdc.held_addr*", "u_cdc.held_wdata*", "u_cdc.held_rdata*",
          "u_cdc.held_error*"]
reason = "held request and response words, loaded with the request or acknowledge and read only after its synchronized edge; set_max_delay of one clk_smp period keeps them ahead of it"

# ----------------------------------------------------------------------------
# OCC sequence and test pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme   = "synchroniser"
from     = ["u_occ_smp.done_q*"]
gated_by = ["test_mode"]
reason   = "the smp OCC's done flag starts the acq OCC's pulses through a two-flop synchronizer on clk_acq"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held by the tester for a whole test and low in functional operation; case analysis fixes it in every mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "an AHB-Lite slave with single word transfers needs neither burst, protection nor lock information, and NONSEQ and SEQ are served alike"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Benches, coverage and mutants
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "nlc_occ_tb"
files    = ["tb/nlc_occ_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

[[coverage.exclude]]
module = "nlc_cal_store"
text   = ["default: begin"]
reason = "default arm of a state machine whose unused codes no input reaches from reset"

[[coverage.exclude]]
module = "nlc_cdc_handshake"
text   = ["default: begin"]
reason = "default arm of a state machine whose unused codes no input reaches from reset"

[[coverage.exclude]]
module = "nlc_occ"
text   = ["default: begin"]
reason = "default arm of a state machine whose unused codes no input reaches from reset"

[[coverage.exclude]]
module = "nlc_sequencer"
text   = ["default: begin"]
reason = "default arm of a state machine whose unused codes no input reaches from reset"

