# INPUTS
foreach variable {READBACK_VIEWS READBACK_PLATFORM READBACK_CORNER READBACK_OUT} {
  if { ![info exists ::env($variable)] } {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
set views $::env(READBACK_VIEWS)
set platform $::env(READBACK_PLATFORM)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set work [file dirname [file normalize $out]]
set mode model
if { [info exists ::env(READBACK_MODE)] } {
  set mode $::env(READBACK_MODE)
}
set output_load 10
if { [info exists ::env(READBACK_LOAD)] } {
  set output_load $::env(READBACK_LOAD)
}
set ports {ring_in_valid ring_in_data[0] ring_out_valid s_axi_awvalid s_axi_wdata[0] s_axi_bvalid
  m_axi_awvalid m_axi_wready apb_psel apb_prdata[0] scan_in[0] scan_out[0] scan_in[15]}
# READBACK_PORTS names the ports, or is 'all' for every port but the clocks,
# the resets and scan_en. With 'all', a port without any arc (a constant
# output or an unread input) gets a row of dashes, so that the comparison
# with the other side still sees it; a port named one by one must be timed.
set all_ports 0
if { [info exists ::env(READBACK_PORTS)] } {
  set ports $::env(READBACK_PORTS)
  if { $ports == "all" } {
    set all_ports 1
  }
}
set untimed_ports {clk pclk rst_n presetn scan_en}
array set kit_corner {slow SS typical TT fast FF}
if { ![info exists kit_corner($corner)] } {
  puts "ERROR: READBACK_CORNER is slow, typical or fast, not '$corner'"
  exit 1
}
if { $mode ni {model block} } {
  puts "ERROR: READBACK_MODE is model or block, not '$mode'"
  exit 1
}
file mkdir $work
set failures 0

proc clock_of_port {port} {
  if { [string match apb_* $port] || $port in {scan_in[15] scan_out[15] presetn pclk} } {
    return pclk
  }
  return clk
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Figures of the worst path of a query, taken at once because the next
# query frees the path ends of this one. Empty when no path is found.
proc worst_path {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return {}
  }
  set path_end [lindex $path_ends 0]
  return [dict create \
    check [$path_end is_check] \
    arrival [$path_end data_arrival_time] \
    clock_delay [$path_end target_clk_delay] \
    margin [$path_end margin]]
}

if { $mode == "model" } {
  # ABSTRACT
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/wcb.lef
  set db [ord::get_db]
  set master [$db findMaster wcb]
  if { $master == "NULL" || $master == "" } {
    puts "ERROR: $views/wcb.lef has no macro wcb"
    exit 1
  }
  set microns [[$db getTech] getDbUnitsPerMicron]
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins $mterm
    }
  }
  puts [format "abstract: macro wcb %.3f x %.3f um, %d signal pins, %d supply pins (%s)" \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
    [llength $signal_pins] [llength $supply_pins] [join [lsort $supply_pins] " "]]
  if { [llength $signal_pins] == 0 || [llength $supply_pins] == 0 } {
    puts "ERROR: macro wcb lacks signal or supply pins"
    exit 1
  }

  # TOP NETLIST
  # Bus bits of the abstract become one bus port of the top each, so the
  # instance connects by whole bus as the block's own netlist declares it.
  array set bus_low {}
  array set bus_high {}
  array set direction {}
  foreach mterm $signal_pins {
    set name [$mterm getName]
    set bit ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
    set direction($name) [string tolower [$mterm getIoType]]
    if { $bit != "" } {
      if { ![info exists bus_low($name)] || $bit < $bus_low($name) } {
        set bus_low($name) $bit
      }
      if { ![info exists bus_high($name)] || $bit > $bus_high($name) } {
        set bus_high($name) $bit
      }
    }
  }
  set names [lsort [array names direction]]
  set top_file $work/wcb_top_$corner.v
  set stream [open $top_file w]
  puts $stream "module wcb_top ([join $names {, }]);"
  foreach name $names {
    if { [info exists bus_high($name)] } {
      puts $stream "  $direction($name) \[$bus_high($name):$bus_low($name)\] $name;"
    } else {
      puts $stream "  $direction($name) $name;"
    }
  }
  set connections {}
  foreach name $names {
    lappend connections "    .$name\($name\)"
  }
  puts $stream "  wcb u_wcb (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream

  # TIMING MODEL
  set library_file $views/wcb_$corner.lib
  read_liberty $library_file
  set cell [lindex [get_lib_cells -quiet wcb_$corner/wcb] 0]
  if { $cell == "" } {
    puts "ERROR: $library_file has no cell wcb_$corner/wcb"
    exit 1
  }
  read_verilog $top_file
  link_design wcb_top
  set instance u_wcb/
} else {
  # BLOCK NETLIST AND LIBRARIES
  # The corner's cells at all three thresholds and the register file's
  # typical view, as the models were written from.
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  source $platform/liberty_suppressions.tcl
  foreach threshold {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${threshold}_$kit_corner($corner)_nldm_2*.lib*]] {
      read_liberty $library
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_verilog $views/wcb.v
  link_design wcb
  read_spef $views/wcb.spef
  report_parasitic_annotation
  set instance ""
}

# CONSTRAINTS
# Clocks are propagated on both sides. With ideal clocks OpenSTA takes the
# model's clock tree path off every arc, which is not the block's own timing.
# Every port gets zero delay against both clocks and the clocks are
# asynchronous, so each figure comes from a rising edge at time zero and a
# port timed against the wrong clock shows as a row of its own.
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
if { $mode == "block" } {
  set_case_analysis 0 [get_ports scan_en]
}
foreach clock {clk pclk} {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load $output_load [all_outputs]
set_false_path -from [all_inputs] -to [all_outputs]

# FIGURES
if { $all_ports } {
  set ports {}
  foreach top_port [get_ports *] {
    set name [get_full_name $top_port]
    if { $name ni $untimed_ports } {
      lappend ports $name
    }
  }
  set ports [lsort -dictionary $ports]
  puts "ports: [llength $ports]"
}
set rows {}
set untimed 0
foreach port $ports {
  if { $mode == "model" && [$cell find_liberty_port $port] == "NULL" } {
    puts "skip: $port is not a pin of wcb_$corner/wcb"
    continue
  }
  set top_port [get_ports -quiet $port]
  if { $top_port == "" } {
    puts "skip: $port is not a port of the linked design"
    continue
  }
  set port_direction [get_property $top_port direction]
  set expected_clock [clock_of_port $port]
  set found 0
  foreach clock {clk pclk} {
    if { $port_direction == "input" } {
      set setup_end [worst_path -from $top_port -to [get_clocks $clock] -path_delay max]
      set hold_end [worst_path -from $top_port -to [get_clocks $clock] -path_delay min]
      if { $setup_end == {} && $hold_end == {} } {
        continue
      }
      set found 1
      # Requirements at the pin against the clock edge at the clock pin: the data
      # path delay and check margin, less the capture clock latency.
      set setup -
      set hold -
      if { $setup_end == {} || ![dict get $setup_end check] } {
        puts "ERROR: $port has no setup check against $clock"
        incr failures
      } else {
        dict with setup_end {
          set setup [ps [expr {$arrival - $clock_delay + $margin}]]
        }
      }
      if { $hold_end == {} || ![dict get $hold_end check] } {
        puts "ERROR: $port has no hold check against $clock"
        incr failures
      } else {
        dict with hold_end {
          set hold [ps [expr {$clock_delay + $margin - $arrival}]]
        }
      }
      lappend rows [list $port $clock $setup $hold - -]
    } else {
      set late_end [worst_path -from [get_clocks $clock] -to $top_port -path_delay max]
      set early_end [worst_path -from [get_clocks $clock] -to $top_port -path_delay min]
      if { $late_end == {} && $early_end == {} } {
        continue
      }
      set found 1
      set late -
      set early -
      foreach {path_end variable} [list $late_end late $early_end early] {
        if { $path_end == {} } {
          puts "ERROR: $port has no $variable clock to output from $clock"
          incr failures
          continue
        }
        set $variable [ps [dict get $path_end arrival]]
      }
      lappend rows [list $port $clock - - $late $early]
    }
    if { $clock != $expected_clock } {
      puts "ERROR: $port is timed against $clock, its interface runs on $expected_clock"
      incr failures
    }
  }
  if { !$found && $all_ports } {
    lappend rows [list $port - - - - -]
    incr untimed
  } elseif { !$found } {
    puts "ERROR: $port has no timing arc to or from clk or pclk"
    incr failures
  }
}

# REPORT
set stream [open $out w]
puts $stream "# wcb $mode, corner $corner, output load $output_load fF, worst of rise and fall"
if { $all_ports } {
  puts $stream "# every port but [join $untimed_ports {, }]; $untimed without any arc, shown with dashes"
}
puts $stream [format "%-16s %-5s %9s %9s %14s %18s" port clock setup_ps hold_ps clk_to_out_ps clk_to_out_min_ps]
foreach row $rows {
  puts $stream [format "%-16s %-5s %9s %9s %14s %18s" {*}$row]
}
close $stream
puts [read [open $out]]

if { $failures > 0 || [llength $rows] == 0 } {
  puts "ERROR: $failures figure(s) could not be read"
  exit 1
}
