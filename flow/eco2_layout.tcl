set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stem 6_0_eco2

set step_start [clock seconds]
set step_times {}
proc step_done { name } {
  global step_start step_times
  set now [clock seconds]
  lappend step_times $name [expr { $now - $step_start }]
  puts "eco2: $name done in [expr { $now - $step_start }] s"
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
read_db $::env(ECO2_START_DB)

# The changed nets get placement estimates later on. The estimator crashes on
# a single net until it has made one full estimate, so every net is estimated
# here and the extracted parasitics then replace the estimates. Clock nets are
# estimated on M5, as in flow/cts_pre.tcl.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO2_START_SPEF)
}
read_sdc $::env(ECO2_SDC)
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

proc report_timing_stage { label } {
  global reports stem
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      report_checks -path_delay $min_max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} -digits 2 > $reports/${stem}_${label}_${corner}_${check}.rpt
      puts [format "eco2: %s %s %s worst %.2f ps" $label $corner $check $slack]
    }
  }
}

# START FIGURES
report_timing_stage start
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
# They go back where they were after the route, except those under a spare.
remove_fillers
puts "eco2: [llength $fillers] filler and decap cells lifted"
global_route -start_incremental
step_done fillers_off

# SPARE GROUPS
# Each group holds two scan flops, a clock gate, five gate types, two
# inverters, a buffer and a tie cell of each level, all LVT. The flops and
# the clock gate rest on the low tie, so that their clock pins never see an
# edge. The gates are split between the two ties to keep each tie net near
# 15 pins. Outputs stay open.
set group_cells {
  flop0 SDFHx1 lo
  flop1 SDFHx1 lo
  icg   ICGx1  lo
  nand2 NAND2x1 lo
  aoi22 AOI22x1 lo
  nor2  NOR2x1 hi
  oai22 OAI22x1 hi
  xor2  XOR2x1 hi
  inv0  INVx1 hi
  inv1  INVx1 hi
  buf   BUFx4f hi
}

set spare_insts {}
set tie_nets {}
set group_points {}

proc add_group { block group x y } {
  global group_cells spare_insts tie_nets group_points
  set db [ord::get_db]
  set insts {}
  set nets [dict create]
  foreach level {hi lo} master {TIEHIx1 TIELOx1} pin {H L} {
    set net [odb::dbNet_create $block ${group}_$level]
    set tie [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${group}_tie$level]
    [$tie findITerm $pin] connect $net
    dict set nets $level $net
    lappend insts $tie
    lappend tie_nets [$net getName]
  }
  foreach {kind master level} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${group}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
        $iterm connect [dict get $nets $level]
      }
    }
    lappend insts $inst
  }
  foreach inst $insts {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
  lappend spare_insts {*}$insts
  lappend group_points [list $group $x $y]
}

# Group points. A grid of about 18 um covers the rows north of the macro
# row. In the macro row, every gap wide enough for rows (the channels
# between a pair's pin edges, the gaps between pair backs and the west clock
# strip) gets a group at half the macro height, since the cells at the
# south end of a gap are about 45 um from the grid.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set macros [lsort -integer -index 0 $macros]
set macro_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 2 }]]
set halo [expr { 2 * $dbu }]
set pitch [expr { 18 * $dbu }]

set grid_y0 [expr { $macro_top + $halo }]
set width [expr { [$core xMax] - [$core xMin] }]
set height [expr { [$core yMax] - $grid_y0 }]
set columns [expr { int(ceil(double($width) / $pitch)) }]
set rows [expr { int(ceil(double($height) / $pitch)) }]
set group 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + int(($column + 0.5) * $width / $columns) }]
    set y [expr { $grid_y0 + int(($row + 0.5) * $height / $rows) }]
    add_group $block [format spare_g%02d $group] $x $y
    incr group
  }
}
puts "eco2: grid of $columns by $rows groups, [format %.2f [expr { $width / double($columns * $dbu) }]] by [format %.2f [expr { $height / double($rows * $dbu) }]] um"

set left [list [$core xMin] [$core xMin] [$core yMin] NONE]
foreach right [concat $macros [list [list [$core xMax] [$core xMax] [$core yMin] NONE]]] {
  set gap_min [expr { [lindex $left 1] + ([lindex $left 3] eq "NONE" ? 0 : $halo) }]
  set gap_max [expr { [lindex $right 0] - ([lindex $right 3] eq "NONE" ? 0 : $halo) }]
  if { $gap_max - $gap_min >= 4 * $dbu } {
    set x [expr { ($gap_min + $gap_max) / 2 }]
    set y [expr { ([$core yMin] + $macro_top) / 2 }]
    add_group $block [format spare_g%02d $group] $x $y
    incr group
  }
  set left $right
}
global_connect
puts "eco2: $group groups, [llength $spare_insts] cells"

# Every other cell is LOCKED while the legalizer runs, so that only the
# spares move into free sites, and gets its own status back afterwards.
proc legalize_new { block insts } {
  set held {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $insts $inst] >= 0 } {
      continue
    }
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch { detailed_placement } message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    utl::error FLW 952 "legalization of the spare cells failed: $message"
  }
  check_placement -verbose
}

legalize_new $block $spare_insts

# Spread of each group: the farthest cell centre from its point.
set worst_spread 0
foreach point $group_points {
  lassign $point name x y
  set spread 0
  foreach inst $spare_insts {
    if { ![string match ${name}_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    set spread [expr { max($spread, $distance) }]
  }
  puts [format "eco2: %s at %.2f %.2f um, spread %.2f um" $name [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }] [expr { $spread / double($dbu) }]]
  set worst_spread [expr { max($worst_spread, $spread) }]
}
set worst_spread [expr { $worst_spread / double($dbu) }]
write_db $results/${stem}_placed.odb
write_verilog $results/${stem}_placed.v
step_done spares

# GLOBAL ROUTE OF THE TIE NETS
global_route -end_incremental -congestion_report_file $reports/${stem}_congestion.rpt
set touched $tie_nets
step_done global_route
if { [info exists ::env(ECO2_STOP)] && $::env(ECO2_STOP) eq "global_route" } {
  write_db $results/${stem}_grt.odb
  puts "eco2: stopped after global route"
  exit
}

# SCAN ENABLE NETS
# In release 1.1's ECO, the detailed route stopped late in its first pass on
# the SE pin of an unchanged scan flop (DRT-1231), a different one in each of
# four attempts. The router joins an unchanged net's pins where its old wires
# meet them, and there the SE pins had no access point. Every net that
# reaches an SE pin therefore loses its wires here too and is routed again.
# One pin of each is connected again inside an incremental global route, so
# that the router gives the net new guides.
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
puts "eco2: [llength $access_nets] scan enable nets lose their wires"
reroute_nets $block $access_nets

# Nets that stopped an earlier run of this stage with DRT-1231
set destroyed {}
if { [file exists $::env(ECO2_ACCESS_NETS)] } {
  set file [open $::env(ECO2_ACCESS_NETS)]
  set destroyed [lsort -unique [split [string trim [read $file]]]]
  close $file
}
if { [llength $destroyed] > 0 } {
  puts "eco2: [llength $destroyed] nets from earlier DRT-1231 stops lose their wires: $destroyed"
  reroute_nets $block $destroyed
}
step_done scan_enable_nets

# DETAILED ROUTE
# Should the route stop on a pin without an access point (DRT-1231), the
# pin's net is added to the list in ECO2_ACCESS_NETS and the stage stops.
# The Makefile then runs it again from the start database, with that net's
# wires removed before the route. A second route in the same session
# started from 26,383 violations and stalled at 1,335.
set_thread_count $::env(NUM_CORES)
set route_command [list detailed_route -output_drc $reports/${stem}_drc.rpt -droute_end_iter 64 -verbose 1]
if { [catch { tee -variable route_log $route_command } message] } {
  set failures [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) } $route_log]
  if { [llength $failures] == 0 } {
    utl::error FLW 953 "detailed route failed: $message"
  }
  set file [open $::env(ECO2_ACCESS_NETS) a]
  foreach {match inst_name pin_name} $failures {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 956 "DRT-1231 names $inst_name, which is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { [lsearch -exact $destroyed [$net getName]] >= 0 } {
      utl::error FLW 954 "[$net getName] still has no access at $inst_name/$pin_name"
    }
    puts $file [$net getName]
    puts "eco2: DRT-1231 at $inst_name/$pin_name, [$net getName] is routed again in the next run"
  }
  close $file
  utl::error FLW 958 "detailed route stopped on DRT-1231"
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
puts "eco2: $violations routing violations, $antenna_nets antenna nets, [llength $opens] unrouted nets"
if { $violations > 0 || $antenna_nets > 0 || [llength $opens] > 0 } {
  utl::error FLW 955 "routing is not clean: $violations violations, $antenna_nets antenna nets, unrouted $opens"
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

# Rerouted nets by cause: the new tie nets, the scan enable nets whose wires
# were removed on purpose, those removed after DRT-1231, and the rest, which
# the router moved aside.
set reroute_classes [dict create tie 0 scan_enable 0 drt_1231 0 moved 0]
foreach name $rerouted {
  if { [lsearch -exact $tie_nets $name] >= 0 } {
    dict incr reroute_classes tie
  } elseif { [lsearch -exact $destroyed $name] >= 0 } {
    dict incr reroute_classes drt_1231
  } elseif { [lsearch -exact $access_nets $name] >= 0 } {
    dict incr reroute_classes scan_enable
  } else {
    dict incr reroute_classes moved
  }
}
set new_insts $spare_insts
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
          set inst [odb::dbInst_create $block $master spare_fill_[llength $added_fillers]]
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
        utl::error FLW 957 "no fill cell fits [expr { $piece_end - $x }] dbu at $x $y"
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
puts "eco2: [llength $moved] start cells moved or changed: $moved"

# RESULTS
write_db $results/6_1_fill.odb
set file [open $reports/${stem}_cells.txt w]
foreach inst $spare_insts {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
file copy -force $::env(ECO2_SDC) $results/6_1_fill.sdc
file copy -force $::env(ECO2_SDC) $results/5_route.sdc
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
report_timing_stage routed
set routed_setup [worst_slack max]
set routed_hold [worst_slack min]
step_done routed_timing

# SUMMARY
set summary [list \
  "spare groups           [llength $group_points]" \
  "cells added            [llength $spare_insts]" \
  "worst group spread     [format %.2f $worst_spread] um" \
  "fillers/decaps lifted  [llength $fillers], put back unchanged [expr { [llength $fillers] - [llength $removed_fillers] }]" \
  "fillers/decaps removed [llength $removed_fillers]" \
  "fillers/decaps added   [llength $added_fillers]" \
  "tie nets               [llength $tie_nets]" \
  "nets rerouted          [llength $rerouted]" \
  "  new tie nets         [dict get $reroute_classes tie]" \
  "  scan enable nets     [dict get $reroute_classes scan_enable]" \
  "  DRT-1231 reroutes    [dict get $reroute_classes drt_1231] ([join $destroyed { }])" \
  "  moved by the router  [dict get $reroute_classes moved]" \
  "start cells moved      [llength $moved]" \
  "routing violations     $violations, antenna nets $antenna_nets" \
  [format "worst setup            start %.2f ps, routed %.2f ps" $start_setup $routed_setup] \
  [format "worst hold             start %.2f ps, routed %.2f ps" $start_hold $routed_hold]]
foreach {name seconds} $step_times {
  lappend summary [format "step %-17s %d s" $name $seconds]
}
set file [open $reports/${stem}_summary.rpt w]
foreach line $summary {
  puts "eco2: $line"
  puts $file $line
}
puts $file "nets rerouted: $rerouted"
close $file
