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
# The view is the kit's without its placeholder power (flow/macro_power_view.tcl),
# so that each macro draws the specification's 1.5 mW of power.macro_mw.
[[macro]]
name = "fakeregfile_64x64"
lef = "build/platform/asap7/lef/fakeregfile_64x64.lef"
lib = "build/signoff_views/fakeregfile_64x64.lib"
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
from = ["u_apb_regs.cfg_ack_toggle*", "u_apb_regs.snap_ack_toggle*", "m_axi_bready_reg"]
reason = "acknowledge toggles of both handshakes, and the flag that the clk domain is out of reset, clk to pclk; synthesis merges that flag with the m_axi_bready register, which is also set one cycle after the clk reset ends, so the flag crosses from m_axi_bready_reg"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awprot", "m_axi_awcache", "m_axi_awburst", "m_axi_awsize", "m_axi_awlen[1]", "m_axi_awlen[2]",
  "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every MMIO burst is INCR of 32-byte beats, non-cacheable and unprivileged, one or two beats long and 32-byte aligned (interface specification, section AXI4 master)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low bit of BRESP is always 0"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]",
  "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the APB map defines these read bits in any word, so they read as 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed and no writable field lies above bit 15"

[[allow]]
what = "unread_input"
names = ["s_axi_wlast"]
reason = "the slave counts W beats from AWLEN and does not check WLAST (interface specification, section AXI4 slave)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the 16 chains are stitched after global placement; functional mode holds the scan enable low"

# POWER
# Each rail has a bump every 43.2 um across and 54 um up, and the VSS array
# lies 18 um east and 27 um north of the VDD array. A bump sits on one of its
# rail's M9 straps, and stands here as three points 6 um apart along that
# strap under its pad. The VDD straps end at 121.5 um, so the top row's last
# point stands at 121.4 um, and the VDD column at 182.1 um lies past the last
# VDD strap (174.9 um) and has no bump.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 9.326, 4.0], ["M9", 9.326, 10.0], ["M9", 9.326, 16.0],
  ["M9", 52.526, 4.0], ["M9", 52.526, 10.0], ["M9", 52.526, 16.0],
  ["M9", 95.726, 4.0], ["M9", 95.726, 10.0], ["M9", 95.726, 16.0],
  ["M9", 138.926, 4.0], ["M9", 138.926, 10.0], ["M9", 138.926, 16.0],
  ["M9", 9.326, 58.0], ["M9", 9.326, 64.0], ["M9", 9.326, 70.0],
  ["M9", 52.526, 58.0], ["M9", 52.526, 64.0], ["M9", 52.526, 70.0],
  ["M9", 95.726, 58.0], ["M9", 95.726, 64.0], ["M9", 95.726, 70.0],
  ["M9", 138.926, 58.0], ["M9", 138.926, 64.0], ["M9", 138.926, 70.0],
  ["M9", 9.326, 112.0], ["M9", 9.326, 118.0], ["M9", 9.326, 121.4],
  ["M9", 52.526, 112.0], ["M9", 52.526, 118.0], ["M9", 52.526, 121.4],
  ["M9", 95.726, 112.0], ["M9", 95.726, 118.0], ["M9", 95.726, 121.4],
  ["M9", 138.926, 112.0], ["M9", 138.926, 118.0], ["M9", 138.926, 121.4],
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
