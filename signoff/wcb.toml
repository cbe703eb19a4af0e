include = "signoff/wcb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wcb/base/6_final.odb"
gds = "build/flow/results/asap7/wcb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcb_shift.sdc"]

# PORT BUDGETS
# The scan ports leave the tester 30% of their chain clock's period each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 30]
output_pct = [0, 30]

# Shift mode keeps the functional budgets of the specification, and the
# shortest of them stands for every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = "build/platform/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# CROSSINGS
# Register names are those of the flat netlist, with the _reg suffix that
# synthesis gives every flop.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_word_held*"]
reason = "configuration word, held in pclk while its request toggle is in flight; every bit has its own two-flop synchronizer, and clk loads the word one cycle after it sees the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req_toggle*", "u_apb_regs.snap_req_toggle*"]
reason = "request toggles of the configuration and snapshot handshakes, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_ack_toggle*", "u_apb_regs.snap_ack_toggle*", "u_apb_regs.clk_run_q*"]
reason = "acknowledge toggles of both handshakes, and the flag that the clk domain is out of reset, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_word_held*"]
reason = "status and counter snapshot, held in clk until the next request; every bit has its own two-flop synchronizer, and pclk loads the word one cycle after it sees the acknowledge"

# The resets are judged in func only. Shift mode holds every scan enable at 1,
# so its crossings are not searched and a shift entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset of the ring stop, asynchronous, into its two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous, into its two-flop reset synchronizer on pclk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the 16 chains are stitched after global placement; functional mode holds the scan enable low"

# POWER
# Each rail has a bump every 43.2 um across and 54 um up, with the VSS array
# offset by half a pitch both ways. A bump sits on one of its rail's M9
# straps, and stands here as three points along that strap under its 16 um pad.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 9.326, 4.0], ["M9", 9.326, 10.0], ["M9", 9.326, 16.0],
  ["M9", 52.526, 4.0], ["M9", 52.526, 10.0], ["M9", 52.526, 16.0],
  ["M9", 95.726, 4.0], ["M9", 95.726, 10.0], ["M9", 95.726, 16.0],
  ["M9", 138.926, 4.0], ["M9", 138.926, 10.0], ["M9", 138.926, 16.0],
  ["M9", 182.126, 4.0], ["M9", 182.126, 10.0], ["M9", 182.126, 16.0],
  ["M9", 9.326, 58.0], ["M9", 9.326, 64.0], ["M9", 9.326, 70.0],
  ["M9", 52.526, 58.0], ["M9", 52.526, 64.0], ["M9", 52.526, 70.0],
  ["M9", 95.726, 58.0], ["M9", 95.726, 64.0], ["M9", 95.726, 70.0],
  ["M9", 138.926, 58.0], ["M9", 138.926, 64.0], ["M9", 138.926, 70.0],
  ["M9", 182.126, 58.0], ["M9", 182.126, 64.0], ["M9", 182.126, 70.0],
  ["M9", 9.326, 112.0], ["M9", 9.326, 118.0], ["M9", 9.326, 124.0],
  ["M9", 52.526, 112.0], ["M9", 52.526, 118.0], ["M9", 52.526, 124.0],
  ["M9", 95.726, 112.0], ["M9", 95.726, 118.0], ["M9", 95.726, 124.0],
  ["M9", 138.926, 112.0], ["M9", 138.926, 118.0], ["M9", 138.926, 124.0],
  ["M9", 182.126, 112.0], ["M9", 182.126, 118.0], ["M9", 182.126, 124.0],
]
sources.VSS = [
  ["M9", 27.326, 31.0], ["M9", 27.326, 37.0], ["M9", 27.326, 43.0],
  ["M9", 70.526, 31.0], ["M9", 70.526, 37.0], ["M9", 70.526, 43.0],
  ["M9", 113.726, 31.0], ["M9", 113.726, 37.0], ["M9", 113.726, 43.0],
  ["M9", 156.926, 31.0], ["M9", 156.926, 37.0], ["M9", 156.926, 43.0],
  ["M9", 27.326, 85.0], ["M9", 27.326, 91.0], ["M9", 27.326, 97.0],
  ["M9", 70.526, 85.0], ["M9", 70.526, 91.0], ["M9", 70.526, 97.0],
  ["M9", 113.726, 85.0], ["M9", 113.726, 91.0], ["M9", 113.726, 97.0],
  ["M9", 156.926, 85.0], ["M9", 156.926, 91.0], ["M9", 156.926, 97.0],
]
