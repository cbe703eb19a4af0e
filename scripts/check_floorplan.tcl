# Usage: FLOORPLAN_CHECK_DB=PLACED.odb FLOORPLAN_CHECK_MAX_LAYER=M7 \
#        FLOORPLAN_CHECK_UTILIZATION_REPORT=2_0_starting_utilization.rpt \
#          openroad -no_init -exit scripts/check_floorplan.tcl
# FLOORPLAN_CHECK_RTL (default rtl/wcb.sv) gives the ring stop's pin order.

foreach variable {FLOORPLAN_CHECK_DB FLOORPLAN_CHECK_MAX_LAYER FLOORPLAN_CHECK_UTILIZATION_REPORT} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set rtl_file [expr { [info exists ::env(FLOORPLAN_CHECK_RTL)] ? \
  $::env(FLOORPLAN_CHECK_RTL) : "rtl/wcb.sv" }]
if { ![file readable $::env(FLOORPLAN_CHECK_DB)] } {
  puts "FAIL: cannot read $::env(FLOORPLAN_CHECK_DB)"
  exit 1
}
read_db $::env(FLOORPLAN_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc judge { name ok detail } {
  global passed failed
  if { $ok } {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}
proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# TARGETS
set utilization_target 54.0
set utilization_tolerance 0.5   ;# points
set aspect_target 1.5
set aspect_tolerance 0.01
set channel_target 10.0
set channel_tolerance 0.5
set halo_min 2.0

# ASPECT RATIO
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_width / $die_height }]
judge aspect_ratio [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] \
  [format "die %.3f x %.3f um, %.4f:1 (target %.1f +- %.2f, long edges north and south)" \
    $die_width $die_height $aspect $aspect_target $aspect_tolerance]

# UTILIZATION
# The starting utilization is defined after the scan swap and before any
# repair, which is where the floorplan's report takes it. The placed design
# must have the same core, and its own figure is printed beside it.
set utilization_errors {}
set starting ""
set report_core ""
if { ![file readable $::env(FLOORPLAN_CHECK_UTILIZATION_REPORT)] } {
  lappend utilization_errors "cannot read $::env(FLOORPLAN_CHECK_UTILIZATION_REPORT)"
} else {
  set report [open $::env(FLOORPLAN_CHECK_UTILIZATION_REPORT) r]
  foreach line [split [read $report] "\n"] {
    regexp {^starting utilization\s+([\d.]+) %$} $line -> starting
    regexp {^core area\s+([\d.]+) um2$} $line -> report_core
  }
  close $report
  if { $starting == "" || $report_core == "" } {
    lappend utilization_errors "no starting utilization or core area in the utilization report"
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $report_core != "" && abs($report_core - $core_area) > 0.01 } {
  lappend utilization_errors [format "placed core %.2f um2, utilization report %.2f um2" \
    $core_area $report_core]
}
if { $starting != "" && abs($starting - $utilization_target) > $utilization_tolerance } {
  lappend utilization_errors [format "starting utilization %.2f%%" $starting]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr { $placed_area + double([[$inst getMaster] getArea]) / ($dbu * $dbu) }]
}
judge utilization [expr { [llength $utilization_errors] == 0 }] \
  [expr { [llength $utilization_errors] == 0 ? [format "starting %.2f%% (target %.1f +- %.1f)\
    on a %.1f um2 core; placed design with taps and port buffers %.2f%%" $starting \
    $utilization_target $utilization_tolerance $core_area \
    [expr { 100.0 * $placed_area / $core_area }]] : [join $utilization_errors "; "] }]

# MACROS
set macros {}
set withdrawn 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeregfile_64x64" } {
    dict set macros [string map {/ . \\ {}} [$inst getName]] $inst
  } elseif { [regexp {^fake(ram|regfile)} $master] } {
    incr withdrawn
  }
}
set loaded_withdrawn 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getName] == "fakeregfile_128x64" } {
      incr loaded_withdrawn
    }
  }
}
judge macro_count [expr { [dict size $macros] == 10 && $withdrawn == 0 && $loaded_withdrawn == 0 }] \
  "[dict size $macros] fakeregfile_64x64, $withdrawn other memory instances,\
    fakeregfile_128x64 view loaded $loaded_withdrawn times"

# Pins of a placed macro: which edge of its outline they lie on.
proc pin_edge { inst } {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr { $sum + ([$pin xMin] + [$pin xMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    return none
  }
  set center [expr { $sum / $count }]
  if { abs($center - [$box xMin]) < abs($center - [$box xMax]) } {
    return west
  }
  return east
}

set pairs {
  {u_line_buffer.u_mask.u_macro       u_release.u_order.u_macro}
  {u_line_buffer.u_data_b0_l0.u_macro u_line_buffer.u_data_b1_l0.u_macro}
  {u_line_buffer.u_data_b0_l1.u_macro u_line_buffer.u_data_b1_l1.u_macro}
  {u_line_buffer.u_data_b0_l2.u_macro u_line_buffer.u_data_b1_l2.u_macro}
  {u_line_buffer.u_data_b0_l3.u_macro u_line_buffer.u_data_b1_l3.u_macro}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set previous_east ""
set row_errors {}
foreach pair $pairs {
  lassign $pair west_name east_name
  if { ![dict exists $macros $west_name] || ![dict exists $macros $east_name] } {
    lappend row_errors "pair $west_name / $east_name incomplete"
    continue
  }
  set west [dict get $macros $west_name]
  set east [dict get $macros $east_name]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [um [expr { [$east_box xMin] - [$west_box xMax] }]]
  if { [pin_edge $west] != "east" || [pin_edge $east] != "west" } {
    lappend row_errors "$west_name pins [pin_edge $west], $east_name pins [pin_edge $east]:\
      not face to face"
  }
  if { abs($channel - $channel_target) > $channel_tolerance } {
    lappend row_errors [format "%s channel %.2f um" $west_name $channel]
  }
  if { $previous_east != "" && [$west_box xMin] <= [$previous_east xMax] } {
    lappend row_errors "$west_name is not east of the pair before it"
  }
  set previous_east $east_box
  foreach inst [list $west $east] {
    set box [$inst getBBox]
    if { [$box yMin] != [$core yMin] } {
      lappend row_errors "[$inst getName] is not flush with the south core edge"
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend row_errors "[$inst getName] lies outside the core"
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      lappend row_errors "[$inst getName] is off the site grid"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend row_errors "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
}
judge macro_orientation [expr { [llength $row_errors] == 0 }] \
  [expr { [llength $row_errors] == 0 ? "five face-to-face pairs on the south edge, mask and\
    order west, lanes 0 to 3 eastward" : [join $row_errors "; "] }]

# KEEP-OUTS
# Every macro carries its halo, no row enters it, and no placed cell's centre
# lies in it.
set keepout_errors {}
set cells_in_halo 0
set keepouts {}
foreach {name inst} $macros {
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    lappend keepout_errors "$name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if { [um [$halo $side]] < $halo_min } {
      lappend keepout_errors "$name halo $side [um [$halo $side]] um"
    }
  }
  set box [$inst getBBox]
  set keepout [list [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
    [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  lassign $keepout lx ly ux uy
  dict set keepouts $name $keepout
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $ux && [$row_box xMax] > $lx &&
         [$row_box yMin] < $uy && [$row_box yMax] > $ly } {
      lappend keepout_errors "row [$row getName] enters the keep-out of $name"
    }
  }
}
# Cells only count once they are legalized: after global placement alone a
# few sit over the macros until detailed placement moves them.
set legal 1
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $row_ys [$box yMin]] || ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    set legal 0
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict for {name keepout} $keepouts {
    lassign $keepout lx ly ux uy
    if { $x > $lx && $x < $ux && $y > $ly && $y < $uy } {
      incr cells_in_halo
      break
    }
  }
}
if { $cells_in_halo > 0 && $legal } {
  lappend keepout_errors "$cells_in_halo cells centred in a macro keep-out"
}
judge macro_keepouts [expr { [llength $keepout_errors] == 0 }] \
  [expr { [llength $keepout_errors] == 0 ? "halo of at least $halo_min um on every macro,\
    no rows inside" : [join [lrange $keepout_errors 0 9] "; "] }]
if { !$legal } {
  puts "NOTE macro_keepouts: placement not legalized yet, $cells_in_halo cells centred in\
    keep-outs are left to detailed placement"
}

# PIN SIDES
proc pin_side { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } { lappend sides north }
      if { [$box yMin] == [$die yMin] } { lappend sides south }
      if { [$box xMax] == [$die xMax] } { lappend sides east }
      if { [$box xMin] == [$die xMin] } { lappend sides west }
    }
  }
  return [lsort -unique $sides]
}
proc pin_layer { bterm } {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
proc pin_center { bterm } {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set side_errors {}
set lowest_west ""
set clock_y ""
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  switch -regexp $name {
    {^ring_} { set wanted north }
    {^(s_axi|m_axi)_} { set wanted east }
    {^(apb_|scan_|pclk$|presetn$|rst_n$|clk$)} { set wanted west }
    default { set wanted "" }
  }
  set side [pin_side $bterm]
  if { $wanted == "" } {
    lappend side_errors "$name has no side in the specification"
  } elseif { $side != $wanted } {
    lappend side_errors "$name on {$side}, expected $wanted"
  }
  if { $side == "west" } {
    set y [lindex [pin_center $bterm] 1]
    if { $name == "clk" } {
      set clock_y $y
    } elseif { $lowest_west == "" || $y < $lowest_west } {
      set lowest_west $y
    }
  }
}
if { $clock_y == "" || ($lowest_west != "" && $clock_y >= $lowest_west) } {
  lappend side_errors "clk is not the lowest pin of the west edge"
}
judge pin_sides [expr { [llength $side_errors] == 0 }] \
  [expr { [llength $side_errors] == 0 ? "ring north, AXI east, APB, scan and resets west,\
    clk lowest on the west edge at [format %.2f [um $clock_y]] um" : \
    [join [lrange $side_errors 0 9] "; "] }]

# RING STOP ORDER
# From the port declarations: group by group (ingress, snoop, acknowledge,
# egress), each group in declaration order, every bus LSB first, west to east.
set ring_bits {}
if { [file readable $rtl_file] } {
  set source [open $rtl_file r]
  set text [read $source]
  close $source
  set declarations {}
  foreach {- range name} [regexp -all -inline \
    {(?:input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(ring_\w+)} $text] {
    lappend declarations [list $name $range]
  }
  foreach group {ring_in_ ring_snp_ ring_ack_ ring_out_} {
    foreach declaration $declarations {
      lassign $declaration name range
      if { [string first $group $name] != 0 } {
        continue
      }
      if { [regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> high low] } {
        for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
          lappend ring_bits "${name}\[$bit\]"
        }
      } else {
        lappend ring_bits $name
      }
    }
  }
}
set order_errors {}
if { [llength $ring_bits] == 0 } {
  lappend order_errors "no ring port declarations read from $rtl_file"
}
set previous_x ""
set previous_name ""
foreach name $ring_bits {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    lappend order_errors "$name is declared but has no pin"
    continue
  }
  set x [lindex [pin_center $bterm] 0]
  if { $previous_x != "" && $x <= $previous_x } {
    lappend order_errors "$name is not east of $previous_name"
  }
  set previous_x $x
  set previous_name $name
}
set ring_pins [llength [lsearch -all -regexp [lmap b [$block getBTerms] { $b getName }] {^ring_}]]
if { $ring_pins != [llength $ring_bits] } {
  lappend order_errors "$ring_pins ring pins in the layout, [llength $ring_bits] declared"
}
judge ring_order [expr { [llength $order_errors] == 0 }] \
  [expr { [llength $order_errors] == 0 ? "[llength $ring_bits] ring pins in the declared order\
    of $rtl_file" : [join [lrange $order_errors 0 9] "; "] }]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set max_layer [$tech findLayer $::env(FLOORPLAN_CHECK_MAX_LAYER)]
set layer_errors {}
if { $::env(FLOORPLAN_CHECK_MAX_LAYER) != "M7" } {
  lappend layer_errors "MAX_ROUTING_LAYER is $::env(FLOORPLAN_CHECK_MAX_LAYER), expected M7"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set layers [pin_layer $bterm]
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_layers {*}$layers
    continue
  }
  foreach layer $layers {
    if { [[$tech findLayer $layer] getRoutingLevel] > 7 } {
      lappend layer_errors "signal pin [$bterm getName] on $layer"
    }
  }
}
if { [lsort -unique $supply_layers] != "M9" } {
  lappend layer_errors "supply pins on {[lsort -unique $supply_layers]}, expected M9"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  lappend layer_errors "signal net [$net getName] is already routed"
  break
}
judge routing_layers [expr { [llength $layer_errors] == 0 }] \
  [expr { [llength $layer_errors] == 0 ? "MAX_ROUTING_LAYER M7, signal pins on M1 to M7,\
    supply pins on M9" : [join [lrange $layer_errors 0 9] "; "] }]

# SCAN
# Every flop is a scan flop with SE on scan_en, and sits on exactly one of the
# 16 chains from scan_in[i] to scan_out[i]: chains 0 to 14 on clk and 15 on
# pclk, none ending on a synchronizer's first stage.
# Source of a net through buffers: a port name, or the driving instance pin.
proc source_of { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc driver_port { net } {
  set source [source_of $net]
  if { [string match "_*" $source] } {
    return ""
  }
  return $source
}
set scan_flops 0
set scan_errors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend scan_errors "[$inst getName] is a $master"
    continue
  }
  if { [regexp {^SDF[HL]x} $master] } {
    incr scan_flops
    if { [driver_port [[$inst findITerm SE] getNet]] != "scan_en" } {
      lappend scan_errors "[$inst getName] SE is not driven from scan_en"
    }
    if { [[$inst findITerm SI] getNet] == "NULL" } {
      lappend scan_errors "[$inst getName] SI is floating"
    }
  }
  if { [regexp {^ICGx} $master] } {
    if { [driver_port [[$inst findITerm SE] getNet]] != "scan_en" } {
      lappend scan_errors "clock gate [$inst getName] SE is not driven from scan_en"
    }
  }
}
if { $scan_flops == 0 } {
  lappend scan_errors "no scan flops"
}
judge scan_flops [expr { [llength $scan_errors] == 0 }] \
  [expr { [llength $scan_errors] == 0 ? "$scan_flops scan flops, no other flop; SE from\
    scan_en on every flop and clock gate" : [join [lrange $scan_errors 0 9] "; "] }]
source [file join [file dirname [info script]] .. flow clock_port.tcl]

# Scan inputs and output ports that a net reaches through buffers.
proc chain_loads { net } {
  set scan_inputs {}
  set ports {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        lappend scan_inputs $iterm
      } elseif { $pin == "A" && [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $scan_inputs $ports]
}

set chain_errors {}
set on_chain [dict create]
set lengths {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set clock [expr { $chain < 15 ? "clk" : "pclk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    lassign [chain_loads $net] scan_inputs ports
    if { [llength $scan_inputs] + [llength $ports] != 1 } {
      lappend chain_errors "chain $chain forks or stops after [expr { $last == "" ? "scan_in" : [$last getName] }]"
      break
    }
    if { [llength $ports] == 1 } {
      if { [lindex $ports 0] != "scan_out\[$chain\]" } {
        lappend chain_errors "chain $chain ends on $ports"
      }
      break
    }
    set last [[lindex $scan_inputs 0] getInst]
    if { [dict exists $on_chain [$last getName]] } {
      lappend chain_errors "chain $chain meets [$last getName] a second time"
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set flop_clock [clock_port [[$last findITerm CLK] getNet]]
    if { $flop_clock != $clock } {
      lappend chain_errors "chain $chain holds [$last getName] on $flop_clock"
    }
    set net [[$last findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend chain_errors "chain $chain stops at [$last getName], QN open"
      break
    }
  }
  if { $last != "" && [regexp {(sync|release)_stage1} [$last getName]] } {
    lappend chain_errors "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
}
set missing [expr { $scan_flops - [dict size $on_chain] }]
if { $missing != 0 } {
  lappend chain_errors "$missing of $scan_flops scan flops on no chain"
}
judge scan_chains [expr { [llength $chain_errors] == 0 }] \
  [expr { [llength $chain_errors] == 0 ? "16 chains of $lengths flops" : [join [lrange $chain_errors 0 9] "; "] }]

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
