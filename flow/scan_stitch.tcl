# Scan chains are stitched by placement once global placement has given every
# flop its place, so that each chain runs as a short snake.
source [file join [file dirname [info script]] clock_port.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 15

# SCAN UNITS
# A synchronizer's first stage is always followed by its second stage, so
# that no chain ends on a first stage and the first stage's output feeds only
# its own second stage.
set units [dict create clk {} pclk {}]
set flops [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] $inst
  }
}
dict for {name inst} $flops {
  if { [regexp {(sync|release)_stage2} $name] } {
    continue
  }
  set members [list $inst]
  if { [regexp {(sync|release)_stage1} $name] } {
    regsub {(sync|release)_stage1} $name {\1_stage2} second
    if { ![dict exists $flops $second] } {
      utl::error FLW 930 "synchronizer $name has no second stage $second"
    }
    lappend members [dict get $flops $second]
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $units $port] } {
    utl::error FLW 931 "flop $name is clocked from '$port', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend units $port [list $x $y $members]
}

# CHAIN ORDER
# clk units are cut into equal horizontal bands, one a chain. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so it starts and ends near the scan ports on the west edge. pclk has one
# chain of its own.
proc snake { band } {
  set band [lsort -integer -index 1 $band]
  set half [expr { [llength $band] / 2 }]
  set out [lsort -integer -index 0 [lrange $band 0 [expr { $half - 1 }]]]
  set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
  return [concat $out $back]
}

set chains {}
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set count [llength $clk_units]
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set first [expr { $chain * $count / $clk_chains }]
  set last [expr { ($chain + 1) * $count / $clk_chains - 1 }]
  lappend chains [list clk [snake [lrange $clk_units $first $last]]]
}
lappend chains [list pclk [snake [dict get $units pclk]]]

# STITCHING
# Each scan input and output gets a buffer beside its port, and detailed
# placement legalizes them. The scan outputs were tied low until now: the
# tie cells and their port buffers are removed.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/3_3_scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s  %-50s %s" chain clock flops first last]

proc port_buffer { block master bterm name } {
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$core xMin] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set removed 0
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  lassign [lindex $chains $chain] clock chain_units
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [port_buffer $block $buffer_master $scan_in "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm Y] connect $previous

  set length 0
  foreach unit $chain_units {
    foreach flop [lindex $unit 2] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr length]_qn"]
        $output connect $previous
      } else {
        incr length
      }
    }
  }

  # Old driver of the output port, and the cells behind it that then drive
  # nothing.
  set port_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  while { [llength $drivers] > 0 } {
    set inst [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
        set used 1
      }
    }
    if { $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" } {
        $iterm disconnect
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] } {
            lappend drivers [$driver getInst]
          }
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }

  set buffer [port_buffer $block $buffer_master $scan_out "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  set first_flop [lindex [lindex [lindex $chain_units 0] 2] 0]
  set last_flop [lindex [lindex [lindex $chain_units end] 2] end]
  puts $report [format "%-6d %-5s %6d  %-50s %s" $chain $clock $length \
    [$first_flop getName] [$last_flop getName]]
}
close $report
puts "scan_stitch: [llength $chains] chains, $removed tie and port cells removed"
puts [exec cat $::env(REPORTS_DIR)/3_3_scan_chains.rpt]

# Nets left without any connection are removed.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
