# Usage: CELLS_CHECK_DB=6_final.odb CELLS_CHECK_NETLIST=6_final.v \
#          openroad -no_init -exit scripts/check_cells.tcl
# CELLS_CHECK_NETLIST is optional. CELLS_CHECK_SLVT_PCT can only tighten the SLVT limit.

set slvt_limit 28.0   ;# percent of counted cells
set macro_master fakeregfile_64x64
set macro_count 10
set withdrawn_master fakeregfile_128x64

# The SLVT share counts logic cells and ties only, not fill, decap, taps,
# endcaps or macros.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}

set failures {}
proc fail { text } {
  puts "FAIL: $text"
  lappend ::failures $text
}

# INPUTS
if { ![info exists ::env(CELLS_CHECK_DB)] || ![file readable $::env(CELLS_CHECK_DB)] } {
  puts "FAIL: CELLS_CHECK_DB is not set or not readable"
  exit 1
}
set netlist ""
if { [info exists ::env(CELLS_CHECK_NETLIST)] && $::env(CELLS_CHECK_NETLIST) != "" } {
  set netlist $::env(CELLS_CHECK_NETLIST)
  if { ![file readable $netlist] } {
    fail "cannot read $netlist"
    set netlist ""
  }
}
if { [info exists ::env(CELLS_CHECK_SLVT_PCT)] && $::env(CELLS_CHECK_SLVT_PCT) != "" } {
  set value $::env(CELLS_CHECK_SLVT_PCT)
  if { ![string is double -strict $value] } {
    fail "CELLS_CHECK_SLVT_PCT is not a number ($value)"
  } elseif { $value < $slvt_limit } {
    puts "NOTE CELLS_CHECK_SLVT_PCT tightens the SLVT limit from $slvt_limit to $value% for this run"
    set slvt_limit $value
  }
}
read_db $::env(CELLS_CHECK_DB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $::env(CELLS_CHECK_DB) holds no block"
  exit 1
}

# UNUSED SPARES
# A logic cell with every input on a net that only tie cells drive and every
# output open is an unused spare, and a tie cell that feeds only such cells
# is one of their ties. They are counted apart from the share, so that spare
# cells cannot dilute it. A spare with any other connection is an ordinary
# cell.
set ties {}
set tie_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} } {
    lappend ties $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
        dict set tie_nets [$iterm getNet] 1
      }
    }
  }
}
foreach net [dict keys $tie_nets] {
  set tied [expr { [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] == 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" &&
         [[[$iterm getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} } {
      set tied 0
    }
  }
  if { !$tied } {
    dict unset tie_nets $net
  }
}
proc unused_spare { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return 0
      }
    } elseif { $net == "NULL" || ![dict exists $::tie_nets $net] } {
      return 0
    }
  }
  return 1
}
set spares {}
dict for {net -} $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] == "INPUT" && [[$inst getMaster] getType] == "CORE" && [unused_spare $inst] } {
      dict set spares $inst 1
    }
  }
}
set spare_ties 0
foreach inst $ties {
  set loads 0
  set feeds_spares 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] != "OUTPUT" || $net == "NULL" } {
      continue
    }
    set feeds_spares [expr { $feeds_spares && [llength [$net getBTerms]] == 0 }]
    foreach load [$net getITerms] {
      if { $load != $iterm } {
        incr loads
        set feeds_spares [expr { $feeds_spares && [dict exists $spares [$load getInst]] }]
      }
    }
  }
  if { $loads > 0 && $feeds_spares } {
    dict set spares $inst 1
    incr spare_ties
  }
}

# THRESHOLD VOLTAGES
set types {}
set flavours {}
set counted 0
set macros {}
set other_blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  dict incr types $type
  if { $type == "BLOCK" } {
    dict lappend macros $name [string map {/ . \\ {}} [$inst getName]]
    continue
  }
  if { $type ni $counted_types || [dict exists $spares $inst] } {
    continue
  }
  incr counted
  if { [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour] } {
    dict incr flavours $flavour
  } else {
    dict incr flavours unknown
    if { [dict get $flavours unknown] <= 5 } {
      fail "[$inst getName] is a $name, of no known threshold voltage"
    }
  }
}
puts "instances by LEF class: [join [lmap {type count} $types { list $type $count }] {, }]"
puts "counted ([join $counted_types {, }]): $counted;\
  [join [lmap {flavour count} $flavours { list $flavour $count }] {, }]"
puts "unused spares counted apart: [expr { [dict size $spares] - $spare_ties }] cells and $spare_ties tie cells"
set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
if { $counted == 0 } {
  fail "no logic cells counted"
} else {
  set share [expr { 100.0 * $slvt / $counted }]
  set line [format "SLVT %d of %d counted cells, %.2f%% (limit %.1f%%)" $slvt $counted $share $slvt_limit]
  if { $share > $slvt_limit } {
    fail $line
  } else {
    puts "PASS: $line"
  }
}

# MACROS
set found [expr { [dict exists $macros $macro_master] ? [dict get $macros $macro_master] : {} }]
set withdrawn [expr { [dict exists $macros $withdrawn_master] ? [dict get $macros $withdrawn_master] : {} }]
dict for {name instances} $macros {
  if { $name ni [list $macro_master $withdrawn_master] } {
    fail "[llength $instances] instances of the block $name ([lindex $instances 0] ...)"
  }
}
set loaded 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getName] == $withdrawn_master } {
      incr loaded
    }
  }
}
set line "database: [llength $found] $macro_master, [llength $withdrawn] $withdrawn_master,\
  $withdrawn_master view loaded $loaded times"
if { [llength $found] != $macro_count || [llength $withdrawn] > 0 || $loaded > 0 } {
  fail "$line (expected $macro_count, 0, 0)"
} else {
  puts "PASS: $line"
}

# NETLIST
# Instance lines of the written netlist, as the next tools will read it.
if { $netlist != "" } {
  set netlist_found {}
  set netlist_withdrawn 0
  set channel [open $netlist r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*module\s+(fake\w+)} $line -> name] } {
      fail "$netlist defines module $name"
    } elseif { [regexp {^\s*(fake(?:ram|regfile)\w*)\s+(\S+)} $line -> name instance] } {
      if { $name == $macro_master } {
        lappend netlist_found [string map {\\ {}} $instance]
      } elseif { $name == $withdrawn_master } {
        incr netlist_withdrawn
      } else {
        fail "$netlist instantiates $name as $instance"
      }
    }
  }
  close $channel
  set line "netlist: [llength $netlist_found] $macro_master, $netlist_withdrawn $withdrawn_master"
  if { [llength $netlist_found] != $macro_count || $netlist_withdrawn > 0 } {
    fail "$line (expected $macro_count, 0)"
  } elseif { [lsort $netlist_found] != [lsort $found] } {
    fail "$line, but not the instances of the database"
  } else {
    puts "PASS: $line, the same instances as the database"
  }
} else {
  puts "NOTE no netlist given, macros counted in the database only"
}

if { [llength $failures] > 0 } {
  puts "check_cells: [llength $failures] failed"
  exit 1
}
exit 0
