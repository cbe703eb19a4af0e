# CLOCKS
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ORFS reads a copy of this file from its results folder, and runs from the checkout's root.
set common [file join [file dirname [info script]] wcb_common.sdc]
if {![file exists $common]} {
    set common constraints/wcb_common.sdc
}
source $common

# SCAN ENABLE
# The scan enable is left free here so that shift paths through the gated banks get hold repair. It is timed
# against both clocks, since its loads are in both domains, and the launch on one clock is cut from the capture
# on the other: the enable only changes with both clocks at the shift rate.
set_input_delay {*}$pclk_edge -max $pclk_scan -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_edge -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# The tester changes the enable only between shift and capture, so its tree to some 9,600 clk loads gets ten clk
# cycles, about one 10 ns shift period, and keeps its hold check at the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]

# SCAN INPUTS
# Sign-off read the hold of the scan inputs up to 8 ps below the flow's own
# figure, so the flow repairs them against a tester edge 15 ps earlier.
set_input_delay {*}$clk_edge -min -15 $clk_scan_in
set_input_delay {*}$pclk_edge -min -15 [get_ports {scan_in[15]}]

# RESETS
# The timer counts an input without a delay as unconstrained, so the flow gives both resets a zero delay. It
# counts from the ideal clock edge, with no reference pin, so that the shared bounds into the reset
# synchronizers stay as they are once the tree is built.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
