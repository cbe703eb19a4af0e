set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stem 6_0_eco1

set step_start [clock seconds]
set step_times {}
proc step_done { name } {
  global step_start step_times
  set now [clock seconds]
  lappend step_times $name [expr { $now - $step_start }]
  puts "eco1: $name done in [expr { $now - $step_start }] s"
  set step_start $now
}

# START DATABASE
# Liberty, parasitics and constraints are read as flow/eco.tcl reads them, the
# extracted file once into each corner.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO1_START_DB)

# The changed nets get placement estimates later on. The estimator crashes on
# a single net until it has made one full estimate, so every net is estimated
# here and the extracted parasitics then replace the estimates. Clock nets are
# estimated on M5, as in flow/cts_pre.tcl.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_START_SPEF)
}
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
step_done load

# TIMING HELPERS
proc worst_slack { min_max } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

proc path_slack_corner { pins corner min_max } {
  set worst 1e30
  foreach path [find_timing_paths -through $pins -path_delay $min_max -scenes $corner] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

proc path_slack { pins min_max } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr { min($worst, [path_slack_corner $pins $corner $min_max]) }]
  }
  return $worst
}

proc report_timing_stage { label pins } {
  global reports stem
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set local ""
      if { [llength $pins] > 0 } {
        set local [format ", through the change and its neighbours %.2f ps" [path_slack_corner $pins $corner $min_max]]
        report_checks -through $pins -path_delay $min_max -scenes $corner -group_path_count 5 \
          -fields {slew cap fanout} -digits 2 > $reports/${stem}_${label}_${corner}_${check}.rpt
      } else {
        report_checks -path_delay $min_max -scenes $corner -group_path_count 5 \
          -fields {slew cap fanout} -digits 2 > $reports/${stem}_${label}_${corner}_${check}.rpt
      }
      puts [format "eco1: %s %s %s worst %.2f ps%s" $label $corner $check $slack $local]
    }
  }
}

# START FIGURES
report_timing_stage start {}
set start_setup [worst_slack max]
set start_hold [worst_slack min]
step_done start_timing

# SNAPSHOT
# Pins and wires of every net, and the place of every cell, so that the
# changed nets, the rerouted wires and any moved cell can be counted later.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  return "[$wire length] [$wire count]"
}

set start_pins [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set start_pins [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_key $net]
}

set start_places [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if { [$master getType] == "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    dict set start_places [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
  }
}
step_done snapshot

# FILLERS AND DECAPS OFF
# Detailed routing ran without them in the flow, and put back after the route
# they are the same cells in the same sites. Only those under a new cell stay
# out.
remove_fillers
puts "eco1: [llength $fillers] filler and decap cells lifted"

# NETLIST EDIT
global_route -start_incremental

# The edit is sourced inside a procedure, so that its own variables (cell,
# net) stay apart from this script's.
proc run_edit { path } {
  source $path
}
set ::eco_removed 0
run_edit $::env(ECO1_EDIT_TCL)
foreach variable {eco_new_insts eco_touched_nets} {
  if { ![info exists ::$variable] } {
    utl::error FLW 930 "the edit set no ::$variable"
  }
}
set new_insts $::eco_new_insts
global_connect

# CHANGED NETS
# The edit's list is checked against the pins: a clock or scan enable net
# that gained a pin is a changed net too.
proc changed_nets { block start_pins } {
  set changed {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net] } {
      lappend changed $name
    }
  }
  return $changed
}

set touched [changed_nets $block $start_pins]
foreach net $::eco_touched_nets {
  if { [lsearch -exact $touched [$net getName]] < 0 && [$block findNet [$net getName]] != "NULL" } {
    lappend touched [$net getName]
  }
}
set unlisted {}
foreach name $touched {
  set listed 0
  foreach net $::eco_touched_nets {
    if { [$net getName] eq $name } {
      set listed 1
    }
  }
  if { !$listed } {
    lappend unlisted $name
  }
}
puts "eco1: [llength $new_insts] cells added, $::eco_removed removed, [llength $touched] nets changed"
if { [llength $unlisted] > 0 } {
  puts "eco1: changed nets missing from the edit's list: $unlisted"
}
step_done edit

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the centres of its nets, every net
# counted once, so that a wide clock or scan enable net does not pull it away
# from its data pins. A cell whose nets have no placed cell yet waits for the
# next pass.
proc net_centre { net skip } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $skip || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc place_at_centres { insts } {
  set waiting $insts
  for { set pass 0 } { $pass < 10 && [llength $waiting] > 0 } { incr pass } {
    set next {}
    foreach inst $waiting {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] } {
          continue
        }
        set centre [net_centre $net $inst]
        if { $centre ne {} } {
          set x [expr { $x + [lindex $centre 0] }]
          set y [expr { $y + [lindex $centre 1] }]
          incr count
        }
      }
      if { $count == 0 } {
        lappend next $inst
        continue
      }
      set master [$inst getMaster]
      $inst setOrient R0
      $inst setLocation [expr { $x / $count - [$master getWidth] / 2 }] \
        [expr { $y / $count - [$master getHeight] / 2 }]
      $inst setPlacementStatus PLACED
    }
    set waiting $next
  }
  if { [llength $waiting] > 0 } {
    utl::error FLW 931 "no placed neighbour for [lmap inst $waiting { $inst getName }]"
  }
}

# Every other cell is LOCKED while the legalizer runs, so that only the new
# cells move, and gets its own status back afterwards.
proc legalize_new { block insts } {
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $insts $inst] >= 0 } {
      continue
    }
    set status [$inst getPlacementStatus]
    if { $status == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch { detailed_placement } message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    utl::error FLW 932 "legalization of the new cells failed: $message"
  }
  check_placement -verbose
}

place_at_centres $new_insts
legalize_new $block $new_insts
foreach inst $new_insts {
  puts "eco1: [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation] [$inst getOrient]"
}
step_done placement

# TIMING BEFORE ROUTING
# The changed nets get placement estimates, every other net keeps its
# extracted parasitics. A path through a new cell that falls below release
# 1.0's worst margin is mended on the new cells only: a faster flavour for
# setup, a delay buffer ahead of the endpoint for hold, put in by odb since
# insert_buffer stops on the estimator's state (EST-0104). Paths that only pass
# a changed net are reported with the neighbours. A large net that gained or
# lost one pin reads a few ps worse on its estimate than on its extraction,
# and no new cell could mend that.
proc cell_pins { insts } {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc eco_pins { block insts nets } {
  set pins [cell_pins $insts]
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [lsort -unique $pins]
}

proc estimate_nets { block nets } {
  foreach name $nets {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

proc faster_master { master } {
  set name [$master getName]
  foreach {from to} {_R _L _L _SL} {
    if { [string match *75t$from $name] } {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

set setup_floor $start_setup
set hold_floor $start_hold
set mends {}
set hold_buffers {}
for { set round 0 } { $round < 10 } { incr round } {
  estimate_nets $block $touched
  set pins [cell_pins $new_insts]
  set setup [path_slack $pins max]
  set hold [path_slack $pins min]
  puts [format "eco1: round %d through the new cells: setup %.2f ps (floor %.2f), hold %.2f ps (floor %.2f)" \
    $round $setup $setup_floor $hold $hold_floor]
  if { $setup >= $setup_floor && $hold >= $hold_floor } {
    break
  }
  set mended 0
  if { $setup < $setup_floor } {
    set path [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [lsearch -exact $new_insts $inst] < 0 || [lsearch -exact $hold_buffers $inst] >= 0 } {
        continue
      }
      set next [faster_master [$inst getMaster]]
      if { $next != "NULL" } {
        lappend mends "[$inst getName] [[$inst getMaster] getName] -> [$next getName]"
        $inst swapMaster $next
        set mended 1
        break
      }
    }
  }
  if { !$mended && $hold < $hold_floor } {
    set path [lindex [find_timing_paths -through $pins -path_delay min -sort_by_slack] 0]
    set endpoint [get_property $path endpoint]
    set load [sta::sta_to_db_pin $endpoint]
    if { $load == "NULL" } {
      puts "eco1: hold path ends at port [get_full_name $endpoint], left as it is"
      break
    }
    set name eco1_hold_[llength $hold_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
    lappend hold_buffers $buffer
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$load getNet]
    $load disconnect
    $load connect $net
    [$buffer findITerm Y] connect $net
    global_connect
    lappend new_insts $buffer
    lappend mends "$name ahead of [get_full_name $endpoint]"
    place_at_centres [list $buffer]
    legalize_new $block $new_insts
    set touched [lsort -unique [concat $touched [changed_nets $block $start_pins]]]
    set mended 1
  }
  if { !$mended } {
    puts "eco1: no new cell left to change on the worst path"
    break
  }
}
foreach mend $mends {
  puts "eco1: timing change $mend"
}
set pins [eco_pins $block $new_insts $touched]
report_timing_stage placed $pins
set placed_setup [worst_slack max]
set placed_hold [worst_slack min]
step_done placed_timing

# GLOBAL ROUTE OF THE CHANGED NETS
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt
step_done global_route

# SCAN ENABLE NETS
# With the release wires in place, the detailed route stopped late in its
# first pass on the SE pin of an unchanged scan flop (DRT-1231), a different
# one in each of four attempts. The router joins an unchanged net's pins
# where its old wires meet them, and there the SE pins had no access point.
# Every net that reaches an SE pin therefore loses its wires and is routed
# again. One pin of each is connected again inside an incremental global
# route, so that the router gives the net new guides.
proc reroute_nets { block names } {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

set access_nets {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if { $net == "NULL" } {
    continue
  }
  set name [$net getName]
  if { [lsearch -exact $touched $name] < 0 && ![dict exists $access_nets $name] } {
    dict set access_nets $name 1
  }
}
set access_nets [dict keys $access_nets]
puts "eco1: [llength $access_nets] scan enable nets lose their wires"
reroute_nets $block $access_nets
step_done scan_enable_nets

# DETAILED ROUTE
# Should the route still stop on a pin without an access point (DRT-1231),
# that net is routed again too.
set_thread_count $::env(NUM_CORES)
set route_command [list detailed_route -output_drc $reports/${stem}_drc.rpt -droute_end_iter 64 -verbose 1]
set destroyed {}
set routed 0
for { set attempt 0 } { $attempt < 12 && !$routed } { incr attempt } {
  if { ![catch { tee -variable route_log $route_command } message] } {
    set routed 1
    continue
  }
  set failures [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) } $route_log]
  if { [llength $failures] == 0 } {
    utl::error FLW 933 "detailed route failed: $message"
  }
  foreach {match inst_name pin_name} $failures {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 936 "DRT-1231 names $inst_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { [lsearch -exact $destroyed [$net getName]] >= 0 } {
      utl::error FLW 934 "[$net getName] still has no access at $inst_name/$pin_name"
    }
    lappend destroyed [$net getName]
    puts "eco1: DRT-1231 at $inst_name/$pin_name, wires of [$net getName] removed"
  }
  reroute_nets $block [lrange $destroyed end-[expr { [llength $failures] / 3 - 1 }] end]
}
if { !$routed } {
  utl::error FLW 938 "detailed route still stops after $attempt attempts"
}
set violations [detailed_route_num_drvs]
step_done detailed_route

# ROUTING CHECKS
set antenna_nets [check_antennas -report_file $reports/${stem}_antennas.log]
for { set repair 0 } { $antenna_nets > 0 && $repair < 3 } { incr repair } {
  repair_antennas
  {*}$route_command
  set violations [detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $reports/${stem}_antennas.log]
}
set opens {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend opens [$net getName]
  }
}
puts "eco1: $violations routing violations, $antenna_nets antenna nets, [llength $opens] unrouted nets"
if { $violations > 0 || $antenna_nets > 0 || [llength $opens] > 0 } {
  utl::error FLW 935 "routing is not clean: $violations violations, $antenna_nets antenna nets, unrouted $opens"
}

set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_key $net] } {
    lappend rerouted $name
  }
}
step_done routing_checks

# FILLERS AND DECAPS BACK
# The lifted cells go back where they were, except those under a new cell.
# The sites left over, and those of removed cells, are filled from the
# platform's fill list in the flavour of the cell that stood there. This is
# done here and not by filler_placement, which ignores the fill already in
# the rows and placed 80,064 cells on top of it (DPL-0033).
set new_spans [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc flavour { master_name } {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
  return $flavour
}

set gaps {}
set removed_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr { $x + [$master getWidth] }]
  set covered 0
  if { [dict exists $new_spans $y] } {
    foreach span [dict get $new_spans $y] {
      if { $x < [lindex $span 1] && $x_max > [lindex $span 0] } {
        set covered 1
      }
    }
  }
  if { $covered } {
    lappend removed_fillers $name
    lappend gaps [list $x $x_max $y $orient [flavour $master_name]]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
dict for {name place} $start_places {
  if { [$block findInst $name] != "NULL" } {
    continue
  }
  lassign $place master_name x y
  set x_max [expr { $x + [[$db findMaster $master_name] getWidth] }]
  lappend gaps [list $x $x_max $y [dict get $row_orients $y] [flavour $master_name]]
}

set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  dict lappend fill_masters [flavour $name] [list [$master getWidth] $master]
}
dict for {name masters} $fill_masters {
  dict set fill_masters $name [lsort -integer -decreasing -index 0 $masters]
}

set added_fillers {}
foreach gap $gaps {
  lassign $gap x_min x_max y orient name
  set pieces [list [list $x_min $x_max]]
  if { [dict exists $new_spans $y] } {
    foreach span [dict get $new_spans $y] {
      set cut {}
      foreach piece $pieces {
        lassign $piece a b
        lassign $span c d
        if { $d <= $a || $c >= $b } {
          lappend cut $piece
          continue
        }
        if { $a < $c } {
          lappend cut [list $a $c]
        }
        if { $d < $b } {
          lappend cut [list $d $b]
        }
      }
      set pieces $cut
    }
  }
  foreach piece $pieces {
    lassign $piece x piece_end
    while { $x < $piece_end } {
      set placed 0
      foreach candidate [dict get $fill_masters $name] {
        lassign $candidate width master
        if { $x + $width <= $piece_end } {
          set inst [odb::dbInst_create $block $master ECO1_FILLER_[llength $added_fillers]]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          lappend added_fillers [$inst getName]
          incr x $width
          set placed 1
          break
        }
      }
      if { !$placed } {
        utl::error FLW 937 "no fill cell fits [expr { $piece_end - $x }] dbu at $x $y"
      }
    }
  }
}
global_connect
check_placement -verbose
step_done fill

# FROZEN PLACEMENT
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  set place [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if { [dict get $start_places $name] ne $place } {
    lappend moved $name
  }
}
puts "eco1: [llength $moved] start cells moved or changed: $moved"

# RESULTS
write_db $results/6_1_fill.odb
set file [open $reports/${stem}_cells.txt w]
foreach inst $new_insts {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
file copy -force $::env(ECO1_SDC) $results/6_1_fill.sdc
file copy -force $::env(ECO1_SDC) $results/5_route.sdc
step_done write

# TIMING AFTER ROUTING
# Extraction drops the router's patches from the wires in memory, so it runs
# only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${stem}.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/${stem}.spef
}
report_timing_stage routed $pins
set routed_setup [worst_slack max]
set routed_hold [worst_slack min]
step_done routed_timing

# SUMMARY
set summary [list \
  "cells added            [llength $new_insts]" \
  "cells removed          $::eco_removed" \
  "fillers/decaps lifted  [llength $fillers], put back unchanged [expr { [llength $fillers] - [llength $removed_fillers] }]" \
  "fillers/decaps removed [llength $removed_fillers] ([join $removed_fillers { }])" \
  "fillers/decaps added   [llength $added_fillers]" \
  "nets changed           [llength $touched]" \
  "nets rerouted          [llength $rerouted]" \
  "scan enable nets       [llength $access_nets]" \
  "DRT-1231 reroutes      [llength $destroyed] ([join $destroyed { }])" \
  "start cells moved      [llength $moved]" \
  "routing violations     $violations, antenna nets $antenna_nets" \
  [format "worst setup            start %.2f ps, placed %.2f ps, routed %.2f ps" $start_setup $placed_setup $routed_setup] \
  [format "worst hold             start %.2f ps, placed %.2f ps, routed %.2f ps" $start_hold $placed_hold $routed_hold]]
foreach mend $mends {
  lappend summary "timing change          $mend"
}
foreach {name seconds} $step_times {
  lappend summary [format "step %-17s %d s" $name $seconds]
}
set file [open $reports/${stem}_summary.rpt w]
foreach line $summary {
  puts "eco1: $line"
  puts $file $line
}
puts $file "nets rerouted: $rerouted"
close $file
