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

# THRESHOLD VOLTAGE SWAPS
# Every cell keeps its footprint and its place, so the routed wires stay as
# they are. An incremental detailed route after buffer insertion left broken
# nets on this database (checkConnectivity), so the ECO changes no wire.
# Setup is repaired by the resizer's own swaps to a faster flavour. The
# global router's incremental mode stays open around the swaps, because its
# database callback crashes on a swapped cell otherwise.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose

proc worst_setup {} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr { min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]) }]
  }
  return $worst
}

proc slower_master { master } {
  set name [$master getName]
  foreach {faster slower} {_SL _L _L _R} {
    if { [string match *75t$faster $name] } {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $faster]]$slower]
    }
  }
  return NULL
}

# Hold is repaired on the worst path first: one cell of its data path at a
# time goes to the next slower flavour, and the swap is undone when setup
# falls below its margin anywhere.
set block [ord::get_db_block]
set swaps 0
set refused [dict create]
set setup_floor [expr { min([worst_setup], $::env(ECO_SETUP_MARGIN)) }]
for { set round 0 } { $round < 500 } { incr round } {
  set path [lindex [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN)] 0]
  if { $path == "" } {
    break
  }
  set swapped 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if { [regexp {^(SDF|DFF|ICG)} [$master getName]] || [dict exists $refused [$inst getName]] } {
      continue
    }
    set slower [slower_master $master]
    if { $slower == "NULL" } {
      continue
    }
    $inst swapMaster $slower
    if { [worst_setup] < $setup_floor } {
      $inst swapMaster $master
      dict set refused [$inst getName] 1
      continue
    }
    incr swaps
    set swapped 1
    puts "eco: [$inst getName] [$master getName] -> [$slower getName]"
    break
  }
  if { !$swapped } {
    puts "eco: no swap left for [get_full_name [get_property $path endpoint]]"
    break
  }
}
puts "eco: $swaps hold swaps"
global_route -end_incremental

report_slack 5_4_eco_after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
