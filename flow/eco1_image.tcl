# Pictures of the ECO's routed database with the new cells highlighted: the
# whole block, and the area that holds the new cells. Run under openroad -gui
# with an offscreen Qt.
foreach variable {LAYOUT_DB LAYOUT_PREFIX ECO1_CELLS} {
  if { ![info exists ::env($variable)] } {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [[$block getTech] getDbUnitsPerMicron]

# NEW CELLS
set x_min 1e30
set y_min 1e30
set x_max -1e30
set y_max -1e30
set count 0
set eco_insts {}
set file [open $::env(ECO1_CELLS)]
foreach line [split [read $file] \n] {
  set name [lindex $line 0]
  if { $name eq "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts "ERROR: $name is not in the database"
    exit 1
  }
  gui::highlight_inst $name 0
  lappend eco_insts $inst
  set box [$inst getBBox]
  set x_min [expr { min($x_min, [$box xMin]) }]
  set y_min [expr { min($y_min, [$box yMin]) }]
  set x_max [expr { max($x_max, [$box xMax]) }]
  set y_max [expr { max($y_max, [$box yMax]) }]
  incr count
}
close $file
if { $count == 0 } {
  puts "ERROR: no cell listed in $::env(ECO1_CELLS)"
  exit 1
}
puts "highlighted $count cells"

# WHOLE BLOCK
# Cells only, no wires, so that the highlighted cells stand out.
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set area [list 0 0 [expr { [$die xMax] / double($unit) }] [expr { [$die yMax] / double($unit) }]]
save_image -resolution 0.1 -area $area $::env(LAYOUT_PREFIX)_eco_cells.png

# GROUPS OF NEW CELLS
# Cells within 20 um of each other form a group, drawn with a margin of
# 4 um.
set groups {}
foreach inst $eco_insts {
  set box [$inst getBBox]
  set placed 0
  for { set i 0 } { $i < [llength $groups] } { incr i } {
    lassign [lindex $groups $i] gx0 gy0 gx1 gy1
    if { [$box xMin] < $gx1 + 20 * $unit && [$box xMax] > $gx0 - 20 * $unit &&
         [$box yMin] < $gy1 + 20 * $unit && [$box yMax] > $gy0 - 20 * $unit } {
      lset groups $i [list [expr { min($gx0, [$box xMin]) }] [expr { min($gy0, [$box yMin]) }] \
        [expr { max($gx1, [$box xMax]) }] [expr { max($gy1, [$box yMax]) }]]
      set placed 1
      break
    }
  }
  if { !$placed } {
    lappend groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr { 4 * $unit }]
set index 0
foreach group $groups {
  lassign $group gx0 gy0 gx1 gy1
  set area [list [expr { ($gx0 - $margin) / double($unit) }] [expr { ($gy0 - $margin) / double($unit) }] \
    [expr { ($gx1 + $margin) / double($unit) }] [expr { ($gy1 + $margin) / double($unit) }]]
  puts "group $index: $area um"
  save_image -width 1200 -area $area $::env(LAYOUT_PREFIX)_eco_group$index.png
  incr index
}
