# Usage: CLOCK_CHECK_DB=6_final.odb CLOCK_CHECK_SPEF=6_final.spef \
#        CLOCK_CHECK_LIBS_SLOW="..." CLOCK_CHECK_LIBS_FAST="..." CLOCK_CHECK_LIBS_TYPICAL="..." \
#          openroad -no_init -exit scripts/check_clock.tcl
# CLOCK_CHECK_SPEF_SLOW, _FAST, _TYPICAL replace CLOCK_CHECK_SPEF for one corner. Without any
# SPEF an unrouted database gets placement estimates from CLOCK_CHECK_RC (setRC.tcl).
# CLOCK_CHECK_INSERTION_PS and CLOCK_CHECK_SKEW_PS can only tighten the limits.
# CLOCK_CHECK_SDC_FUNC and _SHIFT replace the committed mode SDC files.
# CLOCK_CHECK_DIR (default build/clock_check) keeps one log for each corner and mode.

# LIMITS
set insertion_limit 350.0   ;# ps, latest arrival at a register or macro clock pin
set skew_limit 80.0         ;# ps, latest minus earliest arrival of one clock
set port_share 0.05         ;# of the period, port registers from the mean, printed only

proc env_value { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] != "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set corners {slow SS fast FF typical TT}
set modes [list func [env_value CLOCK_CHECK_SDC_FUNC constraints/wcb_func.sdc] \
  shift [env_value CLOCK_CHECK_SDC_SHIFT constraints/wcb_shift.sdc]]
set port_patterns {ring_* s_axi_* m_axi_* apb_*}
set macro_master fakeregfile_64x64
set macro_clock_pins {rclk wclk}

proc spef_for { corner } {
  return [env_value CLOCK_CHECK_SPEF_[string toupper $corner] [env_value CLOCK_CHECK_SPEF]]
}

if { [env_value CLOCK_CHECK_RUN] != "" } {
  # ONE CORNER AND MODE
  # Child session: prints FIGURES lines, ERROR lines and DONE, and judges nothing.
  lassign $::env(CLOCK_CHECK_RUN) corner mode
  set sdc [dict get $modes $mode]
  set spef [spef_for $corner]
  set errors {}
  proc error_line { text } {
    puts "ERROR $text"
    lappend ::errors $text
  }

  foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_CHECK_DB)
  set block [ord::get_db_block]
  set ps [expr { [sta::time_ui_sta 1.0] / 1e-12 }]

  # Placement estimates would ignore the routed wires, so a routed database
  # without SPEF stops here.
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  if { $spef == "" && $routed } {
    error_line "the database is routed and no SPEF was given"
    puts "DONE $corner $mode"
    exit 1
  }

  # SDC SLEW LIMITS
  # set_max_transition reaches the timer through these two commands, so
  # their calls show which limits the SDC sets on clock paths.
  set clock_slew_limits {}
  set design_slew_limits {}
  rename ::sta::set_slew_limit_clk ::sta::clock_check_slew_limit_clk
  proc ::sta::set_slew_limit_clk { clock rise_fall path_type min_max slew } {
    if { $path_type == "clk" } {
      lappend ::clock_slew_limits [list [sta::get_name $clock] $slew]
    }
    ::sta::clock_check_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
  }
  rename ::sta::set_slew_limit_cell ::sta::clock_check_slew_limit_cell
  proc ::sta::set_slew_limit_cell { cell min_max slew } {
    lappend ::design_slew_limits $slew
    ::sta::clock_check_slew_limit_cell $cell $min_max $slew
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set unannotated {}
  if { $spef != "" } {
    read_spef $spef
    puts "NOTE parasitics from $spef"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [split [sta::redirect_string_end] "\n"] {
      if { [regexp {^\s+(\S+)$} $line -> name] } {
        dict set unannotated $name 1
      }
    }
  } else {
    source $::env(CLOCK_CHECK_RC)
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement with $::env(CLOCK_CHECK_RC), not extracted"
  }
  foreach limit $clock_slew_limits {
    puts "SLEW_LIMIT clock [lindex $limit 0] [format %.1f [expr { [lindex $limit 1] / 1e-12 }]]"
  }
  foreach limit $design_slew_limits {
    puts "SLEW_LIMIT design [format %.1f [expr { $limit / 1e-12 }]]"
  }

  # SINKS
  # Register and macro clock pins reached from each clock's source, and
  # every pin of the tree between them.
  proc pin_master { pin } {
    return [get_property [get_cells -of_objects $pin] ref_name]
  }
  # Unused spares: every input on a net that only a tie cell drives and the
  # output open or without a load. Any other connection makes the spare an
  # ordinary register or clock gate.
  proc unused_spare { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$iterm getIoType] == "OUTPUT" } {
        if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
          return 0
        }
        continue
      }
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 } {
        return 0
      }
      set drivers 0
      foreach pin [$net getITerms] {
        if { [$pin getIoType] == "OUTPUT" } {
          if { [[[$pin getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} } {
            return 0
          }
          incr drivers
        }
      }
      if { $drivers == 0 } {
        return 0
      }
    }
    return 1
  }
  set register_total 0
  set macro_total 0
  set gate_total 0
  set spare_registers 0
  set spare_gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      if { [unused_spare $inst] } {
        incr spare_registers
      } else {
        incr register_total
      }
    } elseif { [regexp {^ICG} $master] } {
      if { [unused_spare $inst] } {
        incr spare_gates
      } else {
        incr gate_total
      }
    } elseif { $master == $macro_master } {
      incr macro_total [llength $macro_clock_pins]
    }
  }
  puts "NOTE $spare_registers unused spare flops and $spare_gates unused spare clock gates counted apart"
  set sinks {}
  set tree {}
  set clock_of {}
  set gates_reached {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set sinks $name {}
    dict set tree $name {}
    set sources [get_property $clock sources]
    if { [llength $sources] == 0 } {
      error_line "clock $name has no source"
      continue
    }
    foreach pin [get_fanout -from $sources -flat] {
      if { [get_property $pin is_port] } {
        continue
      }
      dict lappend tree $name $pin
      set master [pin_master $pin]
      set port [get_property $pin lib_pin_name]
      if { ([regexp {^(SDF|DFF)} $master] && $port == "CLK") ||
           ($master == $macro_master && $port in $macro_clock_pins) } {
        dict lappend sinks $name $pin
        dict set clock_of [get_full_name $pin] $name
      } elseif { [regexp {^ICG} $master] && $port == "CLK" } {
        dict set gates_reached [get_full_name $pin] $name
      }
    }
  }
  # A tree net that the SPEF leaves out would be timed with no wire at all.
  # The tree builder's dummy loads drive nets without a load, which carry no
  # wire and need none.
  set bare {}
  dict for {name pins} $tree {
    foreach pin [concat [get_property [get_clocks $name] sources] $pins] {
      if { ![dict exists $unannotated [get_full_name $pin]] } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
           && [llength [get_ports -quiet -of_objects $net]] == 0 } {
        continue
      }
      lappend bare [get_full_name $pin]
    }
  }
  if { [llength $bare] > 0 } {
    error_line "[llength $bare] clock tree drivers have no parasitics in $spef\
      ([join [lrange $bare 0 2] {, }] ...)"
  }

  set reached [dict size $clock_of]
  if { $reached != $register_total + $macro_total } {
    error_line "$reached register and macro clock pins reached by a clock, the design has\
      $register_total register and $macro_total macro clock pins"
  }
  if { [dict size $gates_reached] != $gate_total } {
    error_line "[dict size $gates_reached] clock gate clock pins reached by a clock, the design has\
      $gate_total clock gates"
  }

  # ARRIVALS
  # Late arrivals as the setup check sees them, with the SDC's 5% derate.
  proc arrival { pin } {
    set value [get_property $pin arrival_max_rise]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
      return ""
    }
    return [expr { $value * $::ps }]
  }
  proc spread { pins { report 1 } } {
    set latest ""
    set earliest ""
    set missing {}
    foreach pin $pins {
      set time [arrival $pin]
      if { $time == "" } {
        lappend missing [get_full_name $pin]
        continue
      }
      if { $latest == "" || $time > [lindex $latest 0] } {
        set latest [list $time [get_full_name $pin]]
      }
      if { $earliest == "" || $time < [lindex $earliest 0] } {
        set earliest [list $time [get_full_name $pin]]
      }
    }
    if { $report && [llength $missing] > 0 } {
      error_line "[llength $missing] of [llength $pins] clock pins have no rising clock arrival\
        ([join [lrange $missing 0 2] {, }] ...)"
    }
    return [list $latest $earliest]
  }

  # PORT REGISTERS
  set port_registers {}
  foreach pattern $port_patterns {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set ends {}
    if { [llength $inputs] > 0 } {
      lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if { [llength $outputs] > 0 } {
      lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $ends {
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -of_objects $cell] {
        set key [get_full_name $clock_pin]
        if { [dict exists $clock_of $key] } {
          dict set port_registers [dict get $clock_of $key] $key $clock_pin
        }
      }
    }
  }

  # FIGURES
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [dict get $sinks $name]
    if { [llength $pins] == 0 } {
      error_line "clock $name reaches no register or macro clock pin"
      continue
    }
    lassign [spread $pins] latest earliest
    if { $latest == "" } {
      continue
    }
    set registers 0
    set sum 0.0
    foreach pin $pins {
      if { [get_property $pin lib_pin_name] == "CLK" && [arrival $pin] != "" } {
        set sum [expr { $sum + [arrival $pin] }]
        incr registers
      }
    }
    set mean [expr { $registers > 0 ? $sum / $registers : 0.0 }]
    set offset ""
    set count 0
    if { [dict exists $port_registers $name] } {
      dict for {key pin} [dict get $port_registers $name] {
        set time [arrival $pin]
        if { $time == "" } {
          continue
        }
        incr count
        if { $offset == "" || abs($time - $mean) > abs([lindex $offset 0]) } {
          set offset [list [expr { $time - $mean }] $key]
        }
      }
    }
    if { $count == 0 } {
      error_line "no register of clock $name launches or captures at $port_patterns"
      set offset {0.0 none}
    }
    set slew {0.0 none}
    set sink_slew {0.0 none}
    foreach pin [dict get $tree $name] {
      set value [expr { [get_property $pin slew_max] * $ps }]
      if { $value > [lindex $slew 0] } {
        set slew [list $value [get_full_name $pin]]
      }
      if { [dict exists $clock_of [get_full_name $pin]] && $value > [lindex $sink_slew 0] } {
        set sink_slew [list $value [get_full_name $pin]]
      }
    }
    dict set figures $name [dict create corner $corner mode $mode clock $name \
      period [expr { [get_property $clock period] * $ps }] \
      sinks [llength $pins] registers $registers \
      insertion [lindex $latest 0] insertion_pin [lindex $latest 1] \
      earliest [lindex $earliest 0] earliest_pin [lindex $earliest 1] \
      skew [expr { [lindex $latest 0] - [lindex $earliest 0] }] \
      mean $mean port_registers $count \
      port_offset [lindex $offset 0] port_offset_pin [lindex $offset 1] \
      slew [lindex $slew 0] slew_pin [lindex $slew 1] \
      sink_slew [lindex $sink_slew 0] sink_slew_pin [lindex $sink_slew 1]]
  }

  # NOMINAL ARRIVALS
  # The same pins with the derates set to 1, printed beside the judged figures.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  dict for {name values} $figures {
    lassign [spread [dict get $sinks $name] 0] latest earliest
    dict set figures $name nominal_insertion [lindex $latest 0]
    dict set figures $name nominal_skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
  }

  dict for {name values} $figures {
    puts "FIGURES $values"
  }
  puts "DONE $corner $mode"
  exit [expr { [llength $errors] > 0 }]
}

# INPUTS
set failures {}
proc fail { text } {
  puts "FAIL: $text"
  lappend ::failures $text
}

set database [env_value CLOCK_CHECK_DB]
if { $database == "" || ![file readable $database] } {
  puts "FAIL: CLOCK_CHECK_DB is not set or not readable ($database)"
  exit 1
}
foreach {mode sdc} $modes {
  if { ![file readable $sdc] } {
    fail "cannot read $sdc"
  }
}
set libraries {}
foreach {corner tag} $corners {
  set variable CLOCK_CHECK_LIBS_[string toupper $corner]
  set list [env_value $variable]
  if { $list == "" } {
    fail "$variable is not set"
    continue
  }
  set macro_lib 0
  foreach lib $list {
    if { ![file readable $lib] } {
      fail "$variable: cannot read $lib"
    } elseif { [string match "*/$macro_master.lib" $lib] } {
      incr macro_lib
    } elseif { ![string match "*_${tag}_*" [file tail $lib]] } {
      fail "$variable: $lib is not a $tag library"
    }
  }
  if { $macro_lib != 1 } {
    fail "$variable lists the $macro_master Liberty $macro_lib times"
  }
  dict set libraries $corner $list
  set spef [spef_for $corner]
  if { $spef != "" && ![file readable $spef] } {
    fail "cannot read SPEF $spef for the $corner corner"
  }
  if { $spef == "" && ![file readable [env_value CLOCK_CHECK_RC]] } {
    fail "no SPEF for the $corner corner and CLOCK_CHECK_RC is not readable"
  }
}
foreach {variable limit} {CLOCK_CHECK_INSERTION_PS insertion_limit CLOCK_CHECK_SKEW_PS skew_limit} {
  set value [env_value $variable]
  if { $value == "" } {
    continue
  }
  if { ![string is double -strict $value] } {
    fail "$variable is not a number ($value)"
  } elseif { $value < [set $limit] } {
    puts "NOTE $variable tightens the limit from [set $limit] to $value ps for this run"
    set $limit $value
  }
}
if { [llength $failures] > 0 } {
  exit 1
}

# ONE SESSION FOR EACH CORNER AND MODE
# A second SDC in one session would replace input delays that carry a
# reference pin, which the sign-off SDC helper refuses, so every mode gets a
# fresh session as well.
set log_dir [env_value CLOCK_CHECK_DIR build/clock_check]
file mkdir $log_dir
set openroad [env_value OPENROAD openroad]
set threads [expr { min(2, [env_value CLOCK_CHECK_THREADS 2]) }]
set timeout [env_value CLOCK_CHECK_TIMEOUT 1800]
set results {}
set slew_limits {}
foreach {corner tag} $corners {
  foreach {mode sdc} $modes {
    set log [file join $log_dir clock_${corner}_$mode.log]
    set ::env(CLOCK_CHECK_RUN) [list $corner $mode]
    set ::env(CLOCK_CHECK_LIBS) [dict get $libraries $corner]
    set start [clock seconds]
    set status [catch { exec timeout $timeout $openroad -no_init -no_splash -threads $threads \
      -exit [info script] > $log 2>@1 } message options]
    set code 0
    if { $status } {
      set code [lindex [dict get $options -errorcode] end]
    }
    set done 0
    set session_errors 0
    set channel [open $log r]
    while { [gets $channel line] >= 0 } {
      if { [regexp {^FIGURES (.*)$} $line -> values] } {
        lappend results $values
      } elseif { [regexp {^ERROR (.*)$} $line -> text] } {
        fail "$corner $mode: $text"
        incr session_errors
      } elseif { [regexp {^SLEW_LIMIT (.*)$} $line -> text] } {
        dict set slew_limits "$mode $text" 1
      } elseif { [regexp {^NOTE (.*)$} $line -> text] && $corner == "slow" && $mode == "func" } {
        puts "NOTE $text"
      } elseif { $line == "DONE $corner $mode" } {
        set done 1
      }
    }
    close $channel
    puts [format "%-8s %-6s session %3d s, log %s" $corner $mode \
      [expr { [clock seconds] - $start }] $log]
    if { $code == 124 } {
      fail "$corner $mode: timed out after $timeout s"
    } elseif { !$done } {
      fail "$corner $mode: session ended early (exit $code), see $log"
    } elseif { $code != 0 && $session_errors == 0 } {
      fail "$corner $mode: session exit $code, see $log"
    }
  }
}
unset ::env(CLOCK_CHECK_RUN)

# TABLE
# Arrivals are the late ones, as the setup check sees them. The nominal
# columns are the same pins with the derates set to 1.
puts ""
puts [format "%-8s %-6s %-5s %6s %10s %6s %10s %8s %6s %14s %6s %6s" corner mode clock sinks \
  insertion skew "nominal" "nominal" port "port offset" "tree" "sink"]
puts [format "%-8s %-6s %-5s %6s %10s %6s %10s %8s %6s %14s %6s %6s" "" "" "" "" \
  "ps" "ps" "insertion" "skew" regs "ps (5% ref)" slew slew]
foreach values $results {
  dict with values {
    puts [format "%-8s %-6s %-5s %6d %10.1f %6.1f %10.1f %8.1f %6d %7.1f (%4.0f) %6.1f %6.1f" \
      $corner $mode $clock $sinks $insertion $skew $nominal_insertion $nominal_skew \
      $port_registers $port_offset [expr { $port_share * $period }] $slew $sink_slew]
  }
}
puts ""

# JUDGEMENT
set expected [expr { [dict size $corners] * [dict size $modes] }]
set sessions [llength [lsort -unique [lmap values $results { list [dict get $values corner] \
  [dict get $values mode] }]]]
if { $sessions != $expected } {
  fail "figures from $sessions of $expected corner and mode sessions"
}
foreach values $results {
  dict with values {
    set where "$corner $mode $clock"
    if { $insertion > $insertion_limit } {
      fail [format "%s insertion %.1f ps over %.1f ps at %s" $where $insertion \
        $insertion_limit $insertion_pin]
    }
    if { $skew > $skew_limit } {
      fail [format "%s skew %.1f ps over %.1f ps (%s %.1f, %s %.1f)" $where $skew $skew_limit \
        $insertion_pin $insertion $earliest_pin $earliest]
    }
  }
}
set worst_offset {}
set worst_slew {}
foreach values $results {
  dict with values {
    set key [list $clock $mode]
    if { ![dict exists $worst_offset $key] ||
         abs($port_offset) > abs([lindex [dict get $worst_offset $key] 0]) } {
      dict set worst_offset $key [list $port_offset $port_offset_pin $corner $period]
    }
    if { ![dict exists $worst_slew $corner] || $sink_slew > [lindex [dict get $worst_slew $corner] 0] } {
      dict set worst_slew $corner [list $sink_slew $sink_slew_pin $slew $slew_pin]
    }
  }
}
dict for {key worst} $worst_offset {
  lassign $key clock mode
  lassign $worst offset pin corner period
  puts [format "NOTE port registers of %s in %s: worst %+.1f ps from the mean at %s (%s),\
    reference %.1f ps; not judged here, the sign-off clocks check judges it" \
    $clock $mode $offset $pin $corner [expr { $port_share * $period }]]
}
if { [dict size $slew_limits] == 0 } {
  puts "NOTE the SDC sets no set_max_transition on clock paths, so no SDC limit applies and clock\
    slew was not judged"
} else {
  puts "NOTE SDC slew limits [join [dict keys $slew_limits] {; }] (ps); not judged here, the sign-off\
    electrical check judges them"
}
dict for {corner worst} $worst_slew {
  lassign $worst sink_slew sink_pin slew slew_pin
  puts [format "NOTE %s clock slew: %.1f ps at %s (worst clock pin of a register or macro), %.1f ps\
    at %s (worst tree pin)" $corner $sink_slew $sink_pin $slew $slew_pin]
}

if { [llength $failures] > 0 } {
  puts "check_clock: [llength $failures] failed (insertion limit $insertion_limit ps, skew limit\
    $skew_limit ps)"
  exit 1
}
puts "PASS: insertion at most $insertion_limit ps and skew at most $skew_limit ps for every clock,\
  corner and mode"
exit 0
