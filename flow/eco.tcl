# A plain openroad session under the flow's environment. The flow's own
# load_design leaves a global-router callback that crashes on a swapped cell,
# and with the router's incremental mode open instead, its end removed the
# detailed wires of every swapped cell's nets.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/5_3_fillcell.odb

# ROUTED PARASITICS
# flow/eco_extract.tcl extracts in a session of its own. The file is read
# into each corner on its own, since one read_spef for both left fast-corner
# hold off from sign-off's figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}

# CONSTRAINTS
# The flow SDC is read after the parasitics, so that the port delays count
# from the mean clock arrival of the routed tree, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(WCB_FLOW_SDC)
set_propagated_clock [all_clocks]

# The scan enable's hold is reported before the swaps and then left out.
# Sign-off holds scan_en constant in both modes, its tree has no slower flavour
# to take, and its miss would otherwise set the floor for every setup swap.
report_checks -path_delay min -from [get_ports scan_en] -digits 1 > $::env(REPORTS_DIR)/5_4_eco_scan_en_hold.rpt
set_false_path -hold -from [get_ports scan_en]

proc worst { min_max } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
    set worst [expr { min($worst, [sta::time_sta_ui $slack]) }]
  }
  return $worst
}

proc report_slack { stem } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      puts [format "%s %s %s worst %.1f ps, total %.1f ps" $stem $corner $check $slack $total]
    }
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stem}_hold.rpt
}

report_slack 5_4_eco_before

# THRESHOLD VOLTAGE SWAPS
# Every cell keeps its footprint and its place, so the routed wires stay as
# they are. An incremental detailed route after buffer insertion broke nets
# on this database (checkConnectivity), so the ECO changes no wire. On the
# worst path, one data-path cell at a time goes to the next flavour, faster
# for setup and slower for hold. A swap is undone when the other check falls
# below its margin anywhere, or below its slack before the ECO if that was
# already less.
proc next_master { master direction } {
  set name [$master getName]
  if { $direction == "faster" } {
    set steps {_R _L _L _SL}
  } else {
    set steps {_SL _L _L _R}
  }
  foreach {from to} $steps {
    if { [string match *75t$from $name] } {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

proc repair { min_max margin other other_margin direction } {
  set block [ord::get_db_block]
  set floor [expr { min([worst $other], $other_margin) }]
  set swaps 0
  set refused [dict create]
  set stuck [dict create]
  for { set round 0 } { $round < 500 } { incr round } {
    set path ""
    foreach candidate [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      if { ![dict exists $stuck [get_full_name [get_property $candidate endpoint]]] } {
        set path $candidate
        break
      }
    }
    if { $path == "" } {
      break
    }
    set swapped 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if { [regexp {^(SDF|DFF|ICG)} [$master getName]] || [dict exists $refused [$inst getName]] } {
        continue
      }
      set next [next_master $master $direction]
      if { $next == "NULL" } {
        continue
      }
      $inst swapMaster $next
      if { [worst $other] < $floor } {
        $inst swapMaster $master
        dict set refused [$inst getName] 1
        continue
      }
      incr swaps
      set swapped 1
      puts "eco: [$inst getName] [$master getName] -> [$next getName]"
      break
    }
    # A path with nothing left to swap is set aside, and the next one is taken.
    if { !$swapped } {
      set endpoint [get_full_name [get_property $path endpoint]]
      puts "eco: no $direction flavour left on the path to $endpoint"
      dict set stuck $endpoint 1
    }
  }
  puts "eco: $swaps swaps to a $direction flavour"
}

repair max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN) faster
repair min $::env(ECO_HOLD_MARGIN) max $::env(ECO_SETUP_MARGIN) slower

report_slack 5_4_eco_after

write_db $results/5_route.odb
file copy -force $results/5_1_grt.sdc $results/5_route.sdc
