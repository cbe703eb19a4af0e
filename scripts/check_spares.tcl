# Usage: SPARE_CHECK_DB=6_final.odb SPARE_CHECK_GROUPS=60 SPARE_CHECK_CELLS=780 \
#          openroad -no_init -threads 4 -exit scripts/check_spares.tcl
# SPARE_CHECK_KINDS ("flop 120 clock_gate 60 ...") adds expected counts for each kind.
# SPARE_CHECK_REACH_UM can only tighten the reach. SPARE_CHECK_LAYERS (default M2-M7) are the
# signal layers of the pin access. SPARE_CHECK_DIR (default build/spare_check) gets the list of
# cells beyond the reach.

set reach_limit 25.0   ;# um, Manhattan, cell centre to spare centre

# Spare masters and their kinds. The tie cells are counted but have no reach.
set kinds {
  SDFHx1_ASAP7_75t_L  flop
  ICGx1_ASAP7_75t_L   clock_gate
  NAND2x1_ASAP7_75t_L nand2
  NOR2x1_ASAP7_75t_L  nor2
  AOI22x1_ASAP7_75t_L aoi22
  OAI22x1_ASAP7_75t_L oai22
  XOR2x1_ASAP7_75t_L  xor2
  INVx1_ASAP7_75t_L   inv
  BUFx4f_ASAP7_75t_L  buf
  TIEHIx1_ASAP7_75t_L tiehi
  TIELOx1_ASAP7_75t_L tielo
}
set reach_kinds {flop clock_gate nand2 nor2 aoi22 oai22 xor2 inv buf}
set low_only {flop clock_gate}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

set failures {}
set failed_rules {}
proc fail { rule text } {
  puts "FAIL $rule: $text"
  lappend ::failures $text
  if { $rule ni $::failed_rules } {
    lappend ::failed_rules $rule
  }
}
proc env_value { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] != "" } {
    return [string trim $::env($name)]
  }
  return $default
}

# INPUTS
set database [env_value SPARE_CHECK_DB]
if { $database == "" || ![file readable $database] } {
  puts "FAIL: SPARE_CHECK_DB is not set or not readable ($database)"
  exit 1
}
set expected {}
foreach {variable key} {SPARE_CHECK_GROUPS groups SPARE_CHECK_CELLS cells} {
  set value [env_value $variable]
  if { ![string is integer -strict $value] } {
    puts "FAIL: $variable is not set to a number ($value)"
    exit 1
  }
  dict set expected $key $value
}
set expected_kinds [env_value SPARE_CHECK_KINDS]
if { [catch { dict size $expected_kinds }] } {
  puts "FAIL: SPARE_CHECK_KINDS is not a list of kinds and counts ($expected_kinds)"
  exit 1
}
dict for {kind count} $expected_kinds {
  if { $kind ni [dict values $kinds] || ![string is integer -strict $count] } {
    puts "FAIL: SPARE_CHECK_KINDS names $kind $count, not a kind and a count"
    exit 1
  }
}
set value [env_value SPARE_CHECK_REACH_UM]
if { $value != "" } {
  if { ![string is double -strict $value] } {
    puts "FAIL: SPARE_CHECK_REACH_UM is not a number ($value)"
    exit 1
  } elseif { $value < $reach_limit } {
    puts "NOTE SPARE_CHECK_REACH_UM tightens the reach from $reach_limit to $value um for this run"
    set reach_limit $value
  }
}
set layers [env_value SPARE_CHECK_LAYERS M2-M7]
set out_dir [env_value SPARE_CHECK_DIR build/spare_check]
file mkdir $out_dir

if { [catch { read_db $database } message] } {
  puts "FAIL: cannot read $database: $message"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL: $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc logic_pins { inst } {
  return [lmap iterm [$inst getITerms] {
    expr { [$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm }
  }]
}

# SPARE CELLS
# Groups come from the names, kinds from the masters.
set spares {}
set group_of {}
set kind_of {}
set fill_pieces 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [regexp {^spare_fill_\d+$} $name] } {
    if { [[$inst getMaster] getType] != "CORE_SPACER" } {
      fail count "$name is a $master, not a fill cell"
    }
    incr fill_pieces
    continue
  }
  if { ![regexp {^spare_g(\d+)_} $name -> group] } {
    fail count "$name is named by no group"
    continue
  }
  if { ![regexp {_ASAP7_75t_L$} $master] } {
    fail count "$name is a $master, not LVT"
    continue
  }
  if { ![dict exists $kinds $master] } {
    fail count "$name is a $master, of no spare kind"
    continue
  }
  if { [$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM} } {
    fail count "$name is not placed"
  }
  lappend spares $inst
  dict set group_of $inst $group
  dict set kind_of $inst [dict get $kinds $master]
}

# COUNT
set kind_counts {}
foreach kind [dict values $kinds] {
  dict set kind_counts $kind 0
}
set group_ties {}
dict for {inst kind} $kind_of {
  dict incr kind_counts $kind
  if { $kind in {tiehi tielo} } {
    dict lappend group_ties "[dict get $group_of $inst] $kind" [$inst getName]
  }
}
dict for {key names} $group_ties {
  if { [llength $names] > 1 } {
    fail count "group [lindex $key 0] holds [llength $names] [lindex $key 1] cells ([join $names {, }])"
  }
}
set groups [llength [lsort -unique [dict values $group_of]]]
puts [format "%-11s %6s %9s" kind cells expected]
dict for {kind count} $kind_counts {
  set wanted [expr { [dict exists $expected_kinds $kind] ? [dict get $expected_kinds $kind] : "-" }]
  puts [format "%-11s %6d %9s" $kind $count $wanted]
  if { $wanted != "-" && $count != $wanted } {
    fail count "$count $kind spares, expected $wanted"
  }
}
puts "$groups groups, [llength $spares] spare cells, $fill_pieces fill pieces"
if { $groups != [dict get $expected groups] } {
  fail count "$groups spare groups, expected [dict get $expected groups]"
}
if { [llength $spares] != [dict get $expected cells] } {
  fail count "[llength $spares] spare cells, expected [dict get $expected cells]"
}

# REACH
# Nearest spare of each kind for every logic cell, found by searching square
# rings of bins around the cell's bin until no farther ring can hold a
# nearer spare.
set bin [expr { max(1, int($reach_limit * $dbu / 2)) }]
set die [$block getDieArea]
set bin_span [expr { max([$die dx], [$die dy]) / $bin + 1 }]
array set bins {}
dict for {inst kind} $kind_of {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend bins($kind,[expr { $x / $bin }],[expr { $y / $bin }]) $x $y
}
proc nearest { kind x y } {
  global bins bin bin_span
  set cell_x [expr { $x / $bin }]
  set cell_y [expr { $y / $bin }]
  set best ""
  for { set ring 0 } { $ring <= $bin_span } { incr ring } {
    for { set bx [expr { $cell_x - $ring }] } { $bx <= $cell_x + $ring } { incr bx } {
      set step [expr { abs($bx - $cell_x) == $ring ? 1 : 2 * $ring }]
      for { set by [expr { $cell_y - $ring }] } { $by <= $cell_y + $ring } { incr by $step } {
        if { ![info exists bins($kind,$bx,$by)] } {
          continue
        }
        foreach {sx sy} $bins($kind,$bx,$by) {
          set distance [expr { abs($sx - $x) + abs($sy - $y) }]
          if { $best == "" || $distance < $best } {
            set best $distance
          }
        }
      }
    }
    if { $best != "" && $best <= $ring * $bin } {
      break
    }
  }
  return $best
}

set reach_cells 0
set worst {}
set beyond {}
foreach kind $reach_kinds {
  dict set worst $kind {0 none}
  dict set beyond $kind 0
}
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match spare_* [$inst getName]] || ![string match CORE* [$master getType]] ||
       [$master getType] in $physical_types || [llength [logic_pins $inst]] == 0 } {
    continue
  }
  incr reach_cells
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach kind $reach_kinds {
    set distance [nearest $kind $x $y]
    if { $distance == "" } {
      continue
    }
    set distance [um $distance]
    if { $distance > [lindex [dict get $worst $kind] 0] } {
      dict set worst $kind [list $distance [$inst getName]]
    }
    if { $distance > $reach_limit } {
      dict incr beyond $kind
      lappend far [list [$inst getName] $kind $distance]
    }
  }
}
set far_file [file join $out_dir spare_reach.txt]
set channel [open $far_file w]
puts $channel "# cell kind distance_um (reach $reach_limit um)"
foreach entry [lsort -real -decreasing -index 2 $far] {
  puts $channel [format "%s %s %.2f" {*}$entry]
}
close $channel
puts ""
puts [format "%-11s %6s %10s  %s" kind beyond "worst um" "worst cell"]
foreach kind $reach_kinds {
  if { [dict get $kind_counts $kind] == 0 } {
    puts [format "%-11s %6s %10s  %s" $kind all - "no spare of this kind"]
    fail reach "no $kind spare, so all $reach_cells cells are beyond the reach"
    continue
  }
  lassign [dict get $worst $kind] distance cell
  puts [format "%-11s %6d %10.2f  %s" $kind [dict get $beyond $kind] $distance $cell]
  if { [dict get $beyond $kind] > 0 } {
    fail reach [format "%d cells beyond %.1f um from every %s spare, worst %.2f um at %s" \
      [dict get $beyond $kind] $reach_limit $kind $distance $cell]
  }
}
puts "$reach_cells logic cells measured, [llength $far] cell and kind pairs beyond the reach listed in $far_file"

# TIES
# Every input sits on a net that its own group's tie cell drives alone. The
# flops and clock gates sit on the low one.
set tie_errors 0
set tied_pins 0
dict for {inst kind} $kind_of {
  if { $kind in {tiehi tielo} } {
    continue
  }
  set group [dict get $group_of $inst]
  foreach iterm [logic_pins $inst] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set net [$iterm getNet]
    set problem ""
    if { $net == "NULL" } {
      set problem "is floating"
    } elseif { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      set problem "is on the supply net [$net getName]"
    } else {
      set drivers [lmap pin [$net getITerms] { expr { [$pin getIoType] == "OUTPUT" ? $pin : [continue] } }]
      set driver [lindex $drivers 0]
      set tie_kind [expr { [llength $drivers] == 1 && [dict exists $kind_of [$driver getInst]] ?
        [dict get $kind_of [$driver getInst]] : "" }]
      if { [llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || $tie_kind ni {tiehi tielo} ||
           [dict get $group_of [$driver getInst]] != $group } {
        set problem "is on [$net getName], which no tie cell of group $group drives alone"
      } elseif { [$net getName] != "spare_g${group}_[string range $tie_kind 3 end]" } {
        set problem "is on [$net getName], not named spare_g${group}_[string range $tie_kind 3 end]"
      } elseif { $kind in $low_only && $tie_kind != "tielo" } {
        set problem "is on [$net getName], a high tie, and a $kind input must be low"
      }
    }
    if { $problem != "" } {
      incr tie_errors
      fail ties "[pin_name $iterm] $problem"
    } else {
      incr tied_pins
    }
  }
}
puts "$tied_pins spare inputs on their group's tie nets, $tie_errors not"

# OPEN OUTPUTS
# Tie nets may reach only the inputs of their own group's spares.
set output_errors 0
set open_outputs 0
dict for {inst kind} $kind_of {
  set group [dict get $group_of $inst]
  foreach iterm [logic_pins $inst] {
    if { [$iterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$iterm getNet]
    if { $kind ni {tiehi tielo} } {
      if { $net != "NULL" } {
        incr output_errors
        fail outputs "[pin_name $iterm] drives [$net getName]"
      } else {
        incr open_outputs
      }
      continue
    }
    if { $net == "NULL" } {
      continue
    }
    set strays {}
    foreach pin [$net getITerms] {
      if { $pin == $iterm } {
        continue
      }
      set load [$pin getInst]
      if { [$pin getIoType] != "INPUT" || ![dict exists $group_of $load] ||
           [dict get $group_of $load] != $group || [dict get $kind_of $load] in {tiehi tielo} } {
        lappend strays [pin_name $pin]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend strays [$bterm getName]
    }
    if { [llength $strays] > 0 } {
      incr output_errors
      fail outputs "[$net getName] from [pin_name $iterm] reaches [llength $strays] pins outside\
        its group's spare inputs ([join [lrange $strays 0 2] {, }])"
    }
  }
}
puts "$open_outputs spare outputs open, $output_errors outputs or tie nets wrongly connected"

# PIN ACCESS
# The database keeps preferred access points only for connected pins, so an
# open output never has one. Each open pin of a spare goes onto a scratch net
# of its own, in memory only, and the detailed router's pin access runs again
# on the whole block. Its access points replace the stored ones.
set pins {}
set stored 0
foreach inst $spares {
  foreach iterm [logic_pins $inst] {
    lappend pins $iterm
    if { [llength [$iterm getPrefAccessPoints]] > 0 } {
      incr stored
    }
  }
}
puts "pin access: [llength $pins] spare pins, $stored with access points stored in the database"
set scratch 0
foreach iterm $pins {
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create $block spare_check_scratch_$scratch]
    incr scratch
  }
}
set with_access 0
set start [clock seconds]
if { [catch {
  set_routing_layers -signal $layers
  pin_access
} message] } {
  fail access "the router's pin access did not run: $message"
} else {
  set missing {}
  foreach iterm $pins {
    if { [llength [$iterm getPrefAccessPoints]] == 0 } {
      lappend missing [pin_name $iterm]
    }
  }
  set with_access [expr { [llength $pins] - [llength $missing] }]
  puts "pin access: $with_access of [llength $pins] spare pins with access points ($scratch open pins\
    on scratch nets, [expr { [clock seconds] - $start }] s)"
  foreach name $missing {
    fail access "$name has no access point in the router's pin access"
  }
}

# VERDICT
set summary [format "%d groups, %d spare cells, %d cell and kind pairs beyond %.1f um, %d tie and %d output\
  errors, %d of %d spare pins with access points" $groups [llength $spares] [llength $far] $reach_limit \
  $tie_errors $output_errors $with_access [llength $pins]]
if { [llength $failures] > 0 } {
  puts "FAIL: [join $failed_rules {, }]; $summary"
  exit 1
}
puts "PASS: $summary, every rule met"
exit 0
