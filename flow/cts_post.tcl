set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SINGLE-LOAD STAGES
# The tree builder gives the register tree a root buffer of its own beside
# the H-tree root that it alone drives, and leaves such pairs in the gates'
# tree as well. A buffer whose only load is another buffer within 5 um adds
# a stage of delay and no drive, so it is removed.
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  if { ![regexp {^BUF} [[$load_inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$load_inst getLocation] load_x load_y
  if { abs($x - $load_x) + abs($y - $load_y) > 5 * $dbu } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  $load disconnect
  $load connect $input
  puts "cts_post: removed [$inst getName], [$load_inst getName] now on [$input getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# LEAF BUFFERS
# The last buffers of the tree drive the flops. Their input nets are the
# tree's last-but-one level, and the nets that feed their drivers the level
# above that.
set leaves {}
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [regexp {^SDF} [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves $inst
      break
    }
  }
}
puts "cts_post: [llength $leaves] leaf buffers drive flops"

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 922 "clock net [$net getName] has no driver"
}

set leaf_roots [dict create]
foreach leaf $leaves {
  dict set leaf_roots [$leaf getName] [clock_port [[$leaf findITerm A] getNet]]
}

# NEAREST FEEDING NET
# levels 1: the net into the nearest leaf buffer; 2: the net into the
# nearest buffer of the level above. No feeding net takes more than two added
# loads, to keep its slew near the tree's own.
set added_loads [dict create]
set max_added 2
proc feeding_net { x y root levels } {
  upvar added_loads added_loads leaves leaves leaf_roots leaf_roots max_added max_added
  set nearest ""
  set best_distance 0
  foreach leaf $leaves {
    if { [dict get $leaf_roots [$leaf getName]] != $root } {
      continue
    }
    set feed [[$leaf findITerm A] getNet]
    set tap $leaf
    if { $levels == 2 } {
      set tap [net_driver $feed]
      set feed [[$tap findITerm A] getNet]
    }
    if { [dict exists $added_loads [$feed getName]] && [dict get $added_loads [$feed getName]] >= $max_added } {
      continue
    }
    lassign [$tap getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == "" || $distance < $best_distance } {
      set nearest $feed
      set best_distance $distance
    }
  }
  if { $nearest == "" } {
    utl::error FLW 921 "no feeding net of $root near ($x $y)"
  }
  dict incr added_loads [$nearest getName]
  return $nearest
}

set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
proc place_near { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# MACRO CLOCK PINS
# Each macro pin (25 fF, about fifty flop clock pins) gets a leaf buffer of
# its own just outside the macro's pin edge, fed from the net into the
# nearest leaf's driver. Fed one level lower, the macros were the tree's
# latest sinks. The buffer stays LVT, which puts the macros near the
# registers' mean arrival.
set macro_buffers 0
foreach entry $::leaf_level_pins {
  lassign $entry inst_name pin root
  set inst [$block findInst $inst_name]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$macro_buffers"]
  set net [odb::dbNet_create $block "clk_macro_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [feeding_net $pin_x $pin_y $root 2]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$inst getBBox]
  if { abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) } {
    place_near $buffer [expr { [$macro_box xMin] - 2 * $dbu }] $pin_y
  } else {
    place_near $buffer [expr { [$macro_box xMax] + 1 * $dbu }] $pin_y
  }
  incr macro_buffers
}
puts "cts_post: $macro_buffers macro clock buffers on [dict size $added_loads] feeding nets"

# CLOCK GATE SIZES
# Each gate drives the tree builder's buffers of its bank. It gets the
# smallest ICG whose output slew at the slow corner stays within 40 ps.
estimate_parasitics -placement
set resized [dict create]
foreach gate [$block getInsts] {
  if { ![regexp {^ICGx} [[$gate getMaster] getName]] } {
    continue
  }
  set output [get_pins [$gate getName]/GCLK]
  foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC} {
    $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    if { [get_property $output slew_max_rise] <= 40 } {
      break
    }
  }
  dict incr resized $size
}
puts "cts_post: clock gate sizes $resized"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival only once the tree exists,
# so the flow SDC is read again here. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(WCB_FLOW_SDC)
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clock clk
report_tns
report_wns
report_worst_slack -min

if { [env_var_equals WCB_CTS_TREE_ONLY 1] } {
  return
}

# TIMING REPAIR
# The scan input paths alone take about 12,000 hold buffers, a fifth of the
# cells, which is the repair's default limit.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
