# Usage: tclsh flow/macro_power_view.tcl IN.lib OUT.lib
# The kit's register-file view carries placeholder power (about 5.9 mW a macro
# at the workload, nearly all of it clock-pin energy). The specification takes
# each macro as 1.5 mW at full rate, which the sign-off limits add as
# power.macro_mw, so the sign-off view keeps the timing and drops the view's
# own internal and leakage power.
lassign $argv input output
set in [open $input]
set lines [split [read $in] "\n"]
close $in

set kept {}
set depth 0
set removed 0
foreach line $lines {
  if { $depth > 0 } {
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    continue
  }
  if { [regexp {^\s*internal_power\s*\(} $line] } {
    set depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    incr removed
    continue
  }
  regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10} line
  lappend kept $line
}

if { $removed == 0 } {
  puts stderr "macro_power_view: no internal_power group in $input"
  exit 1
}
file mkdir [file dirname $output]
set out [open $output w]
puts -nonewline $out [join $kept "\n"]
close $out
puts "macro_power_view: $removed internal_power groups removed, $output"
