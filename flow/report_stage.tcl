# Timing of a stage's database at one corner, as sign-off reads it, with the
# flow's SDC and its derates. REPORT_SPEF gives extracted parasitics; without
# it they are estimated from placement. With REPORT_TREE set to 1 the SDC is
# read with the clock tree built and clocks are propagated.
foreach variable {REPORT_DB REPORT_SDC REPORT_LIBS REPORT_FILE PLATFORM_DIR} {
  if { ![info exists ::env($variable)] } {
    puts "ERROR: $variable is not set"
    exit 1
  }
}

# LOAD
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
set tree_built [expr { [info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE) == 1 }]
if { $tree_built } {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT_FILE)
tee -quiet -file $report { report_design_area }

# CELLS AND THRESHOLD VOLTAGES
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr total
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  }
}
set summary [open $report a]
puts $summary [format "standard cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr { 100.0 * [dict get $counts L] / $total }] \
  [expr { 100.0 * [dict get $counts R] / $total }] \
  [expr { 100.0 * [dict get $counts SL] / $total }]]
close $summary

# SLACK
tee -quiet -append -file $report { report_tns -digits 1 }
tee -quiet -append -file $report { report_wns -digits 1 }
tee -quiet -append -file $report { report_worst_slack -min -digits 1 }
tee -quiet -append -file $report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Violating endpoints by start and end unit, worst first.
proc unit_of { name } {
  if { [regexp {^(u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  regsub {\[.*|_reg.*} $name {} name
  return "top:$name"
}
set groups [dict create]
foreach {kind delay} {setup max hold min} {
set groups [dict create]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 0.0 $slack $start $end]
  }
  lassign [dict get $groups $key] count total_slack worst worst_start worst_end
  incr count
  set total_slack [expr { $total_slack + $slack }]
  if { $slack < $worst } {
    lassign [list $slack $start $end] worst worst_start worst_end
  }
  dict set groups $key [list $count $total_slack $worst $worst_start $worst_end]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
set summary [open $report a]
puts $summary "\n$kind: violating endpoints by unit (count, TNS, WNS, worst path)"
foreach row [lsort -real -index 3 $rows] {
  lassign $row key count total_slack worst start end
  puts $summary [format "%-40s %6d %10.1f %8.1f  %s -> %s" $key $count $total_slack $worst \
    $start $end]
}
close $summary
}

# WORST PATHS
tee -quiet -append -file $report {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
tee -quiet -append -file $report {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
}
tee -quiet -append -file $report {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
tee -quiet -append -file $report {
  report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
}
