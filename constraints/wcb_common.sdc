# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register-file macro has a typical view only, so its arcs carry 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK REFERENCE
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# RING, CLK
set ring_inputs [get_ports ring_* -filter "direction == input"]
set ring_outputs [get_ports ring_* -filter "direction == output"]
set_input_delay {*}$clk_edge -max 375 $ring_inputs
set_input_delay {*}$clk_edge -min 0 $ring_inputs
set_output_delay {*}$clk_edge -max 375 $ring_outputs
set_output_delay {*}$clk_edge -min 0 $ring_outputs

# AXI SLAVE AND MASTER, CLK
set axi_inputs [get_ports {s_axi_* m_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* m_axi_*} -filter "direction == output"]
set_input_delay {*}$clk_edge -max 470 $axi_inputs
set_input_delay {*}$clk_edge -min 0 $axi_inputs
set_output_delay {*}$clk_edge -max 470 $axi_outputs
set_output_delay {*}$clk_edge -min 0 $axi_outputs

# APB, PCLK
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$pclk_edge -max 4000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 4000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# SCAN
# The tester's share is 30% of the chain clock's period each way. Chains 0 to 14 run on clk and chain 15 on pclk.
set clk_scan [expr {0.3 * [get_property [get_clocks clk] period]}]
set pclk_scan [expr {0.3 * [get_property [get_clocks pclk] period]}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max $clk_scan [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$clk_edge -min 0 [concat $clk_scan_in [get_ports scan_en]]
set_output_delay {*}$clk_edge -max $clk_scan $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$pclk_edge -max $pclk_scan [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_edge -max $pclk_scan [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn are asynchronous and feed only their two-flop reset synchronizers, so they get no input delay.
# The bound keeps each wire short of one period of its own clock, and the hold check is dropped because the
# synchronizer takes the metastability.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 700
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 3000
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Every bit that crosses between clk and pclk enters the D pin of a two-flop synchronizer's first stage. The
# stage's scan input comes from a flop of its own clock on the chain, so it is timed as any other shift path.
set sync_inputs [get_pins {*sync_stage1*/D}]

# pclk to clk: the configuration word with its request toggle, and the snapshot request toggle. The clk side loads
# the word one cycle after it sees the toggle, so word and toggle must land within one clk period of each other.
# 700 ps leaves 237 ps of the 937.5 ps period for clock skew at both ends and the first stage's setup time. Hold is
# moot across a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to $sync_inputs 700
set_false_path -hold -from [get_clocks pclk] -to $sync_inputs

# clk to pclk: the status and counter snapshot with its acknowledge toggle, the configuration acknowledge and the
# flag that clk is out of reset. The pclk side loads the snapshot one cycle after it sees the acknowledge, and 3 ns
# keeps every bit well inside one 10 ns pclk period. Hold is moot across a synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $sync_inputs 3000
set_false_path -hold -from [get_clocks clk] -to $sync_inputs
