source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# ROUTED PARASITICS
# The platform has one set of extraction rules. The file is read into each
# corner on its own, since one read_spef for both left fast-corner hold off
# from sign-off's figures.
proc read_routed_parasitics { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack { stem } {
  upvar reports reports
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts [format "%s %s %s worst %.1f ps, total %.1f ps" $stem $corner $check $worst $total]
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stem}_hold.rpt
}

read_routed_parasitics $spef
report_slack 5_4_eco_before

# CELLS BEFORE REPAIR
# Every cell that repair adds, resizes or moves is found by comparing with
# this record, and only those cells' nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Fillers leave the rows so that hold buffers and larger cells find room.
# Cells that repair leaves alone are locked through legalisation, so only new
# and resized cells move.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -max_buffer_percent 2 -verbose

set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed cells added or resized"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"

global_route -end_incremental

# DETAILED ROUTE
# The stage's own arguments, as the flow's detailed route sets them.
set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $reports/5_4_eco_antennas.log

if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

read_routed_parasitics $spef
report_slack 5_4_eco_after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
