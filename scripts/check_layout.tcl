# Usage: LAYOUT_CHECK_DB=6_final.odb openroad -no_init -exit scripts/check_layout.tcl
# LAYOUT_CHECK_SPEC (default doc/interface.rst) and LAYOUT_CHECK_RTL (default rtl/wcb.sv)
# give the ring stop's pin order.

set utilization_reference 54.0   ;# percent, the starting figure, printed only
set aspect_target 1.5
set aspect_tolerance 0.01
set corner_keepout 5.0           ;# um, clk lies within it at the south end of the west edge

set failures {}
proc judge { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
}
proc env_value { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# INPUTS
set database [env_value LAYOUT_CHECK_DB ""]
set spec_file [env_value LAYOUT_CHECK_SPEC doc/interface.rst]
set rtl_file [env_value LAYOUT_CHECK_RTL rtl/wcb.sv]
foreach file [list $database $spec_file $rtl_file] {
  if { $file == "" || ![file readable $file] } {
    puts "FAIL: cannot read '$file' (LAYOUT_CHECK_DB, _SPEC, _RTL)"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# UTILIZATION
# Logic cells, ties and macros over the core, as the starting figure is
# defined. Taps, endcaps, fill and decap are left out of it.
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
    BLOCK {
      set macro_area [expr { $macro_area + $area }]
    }
    CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {
      set tap_area [expr { $tap_area + $area }]
    }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $core_area <= 0 || $cells == 0 } {
  judge utilization 0 "core area $core_area um2, $cells logic cells"
} else {
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  puts [format "NOTE utilization: %.2f%% (%.1f um2 of cells and %.1f um2 of macros over a %.1f um2\
    core), %.2f%% with taps and endcaps; the plan starts at %.1f%% and sets no final limit" \
    $utilization $cell_area $macro_area $core_area \
    [expr { 100.0 * ($cell_area + $macro_area + $tap_area) / $core_area }] $utilization_reference]
}

# ASPECT RATIO
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr { $die_width / $die_height }]
judge aspect_ratio [expr { abs($aspect - $aspect_target) <= $aspect_tolerance && $die_width > $die_height }] \
  [format "die %.3f x %.3f um, %.4f:1 (target %.1f +- %.2f, long edges north and south)" \
    $die_width $die_height $aspect $aspect_target $aspect_tolerance]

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
proc pin_center { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set side_errors {}
set west_pins {}
set slave_top ""
set master_bottom ""
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  switch -regexp $name {
    {^ring_} { set wanted north }
    {^(s_axi|m_axi)_} { set wanted east }
    {^(apb_|scan_|pclk$|presetn$|rst_n$|clk$)} { set wanted west }
    default { set wanted "" }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend side_errors "$name has no pin shape"
    continue
  }
  set side [pin_side $bterm]
  if { $wanted == "" } {
    lappend side_errors "$name has no side in the specification"
  } elseif { $side != $wanted } {
    lappend side_errors "$name on {$side}, expected $wanted"
  }
  set y [lindex [pin_center $bterm] 1]
  if { $side == "west" } {
    dict set west_pins $name $y
  }
  if { [string match s_axi_* $name] && ($slave_top == "" || $y > $slave_top) } {
    set slave_top $y
  }
  if { [string match m_axi_* $name] && ($master_bottom == "" || $y < $master_bottom) } {
    set master_bottom $y
  }
}
if { $signal_pins == 0 } {
  lappend side_errors "no signal pins"
}
if { ![dict exists $west_pins clk] } {
  lappend side_errors "clk is not on the west edge"
} else {
  set clock_y [dict get $west_pins clk]
  set others [dict values [dict remove $west_pins clk]]
  if { [llength $others] > 0 && $clock_y >= [tcl::mathfunc::min {*}$others] } {
    lappend side_errors "clk is not the lowest pin of the west edge"
  }
  if { [um [expr { $clock_y - [$die yMin] }]] > $corner_keepout } {
    lappend side_errors [format "clk is %.2f um from the south edge, outside the %.1f um corner" \
      [um [expr { $clock_y - [$die yMin] }]] $corner_keepout]
  }
}
if { $slave_top == "" || $master_bottom == "" } {
  lappend side_errors "no AXI slave or master pins"
} elseif { $slave_top >= $master_bottom } {
  lappend side_errors "AXI slave pins reach [format %.2f [um $slave_top]] um, above the lowest\
    master pin at [format %.2f [um $master_bottom]] um"
}
judge pin_sides [expr { [llength $side_errors] == 0 }] \
  [expr { [llength $side_errors] == 0 ? "$signal_pins signal pins: ring north, AXI east with the\
    slave south of the master, APB, scan, resets and pclk west, clk at the southwest corner\
    [format %.2f [um [expr { $clock_y - [$die yMin] }]]] um from the south edge" : \
    [join [lrange $side_errors 0 9] "; "] }]

# RING STOP ORDER
# West to east: ingress, snoop, acknowledge, egress. Within a group the rows
# of the specification's port tables, every bus from bit 0. The acknowledge
# pair has no table, so its order comes from the RTL's declarations.
proc range_bits { name range } {
  if { ![regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> high low] } {
    return [list $name]
  }
  set result {}
  for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
    lappend result "${name}\[$bit\]"
  }
  return $result
}
set order_errors {}
set spec_ports {}
set source [open $spec_file r]
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*\* - ``(ring_\w+)(\[\d+:\d+\])?``} $line -> name range] &&
       ![dict exists $spec_ports $name] } {
    dict set spec_ports $name $range
  }
}
close $source
set rtl_ports {}
set source [open $rtl_file r]
foreach {- range name} [regexp -all -inline \
  {(?:input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(ring_\w+)} [read $source]] {
  dict set rtl_ports $name [string map {" " ""} $range]
}
close $source
if { [dict size $spec_ports] == 0 || [dict size $rtl_ports] == 0 } {
  lappend order_errors "[dict size $spec_ports] ring ports in the port tables of $spec_file,\
    [dict size $rtl_ports] declared in $rtl_file"
}
dict for {name range} $spec_ports {
  if { ![dict exists $rtl_ports $name] } {
    lappend order_errors "$name is in the port tables but not declared"
  } elseif { [dict get $rtl_ports $name] != $range } {
    lappend order_errors "$name is $range in the port tables, [dict get $rtl_ports $name] in the RTL"
  }
}
set ring_bits {}
foreach group {ring_in_ ring_snp_ ring_ack_ ring_out_} {
  set tabled [lsearch -all -inline -glob [dict keys $spec_ports] ${group}*]
  set declared [lsearch -all -inline -glob [dict keys $rtl_ports] ${group}*]
  if { [llength $tabled] > 0 } {
    foreach name $declared {
      if { $name ni $tabled } {
        lappend order_errors "$name is declared but in no port table"
      }
    }
    set names $tabled
  } else {
    set names $declared
    puts "NOTE ring_order: [join $declared {, }] in declaration order, no port table lists them"
  }
  foreach name $names {
    lappend ring_bits {*}[range_bits $name [dict get $rtl_ports $name]]
  }
}
set previous_x ""
set previous_name ""
foreach name $ring_bits {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    lappend order_errors "$name has no pin"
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
  lappend order_errors "$ring_pins ring pins in the layout, [llength $ring_bits] in the pin order"
}
judge ring_order [expr { [llength $order_errors] == 0 }] \
  [expr { [llength $order_errors] == 0 ? "[llength $ring_bits] ring pins west to east in the order\
    of the port tables" : [join [lrange $order_errors 0 9] "; "] }]

# ROUTING LAYERS
# Signal wires above M7 are a finding of the sign-off routing check, whose
# limits set the top layer, so they are not traced again here.
puts "NOTE routing layers: not checked here, the sign-off routing check holds signal nets to M7"

puts "[llength $failures] failed"
exit [expr { [llength $failures] > 0 }]
