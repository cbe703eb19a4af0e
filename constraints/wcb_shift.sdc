# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# SCAN SHIFT
# Shift mode holds every scan flop's SE high, so each flop takes its scan input. The case is set on the flops'
# pins and not on the scan_en port, because a constant 1 on a clock gate's SE makes the timer drop the gate's
# rising CLK to GCLK arc and leaves the banks behind it unclocked. The gates' test enables stay on scan_en, which
# is timed as an input.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "direction == input && name == SE"]

source [file join [file dirname [info script]] wcb_common.sdc]
