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
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set area [list 0 0 [expr { [$die xMax] / double($unit) }] [expr { [$die yMax] / double($unit) }]]
save_image -resolution 0.1 -area $area $::env(LAYOUT_PREFIX)_eco_cells.png

# AREA OF THE NEW CELLS
# A margin of 5 um on each side.
set margin [expr { 5 * $unit }]
set area [list [expr { ($x_min - $margin) / double($unit) }] [expr { ($y_min - $margin) / double($unit) }] \
  [expr { ($x_max + $margin) / double($unit) }] [expr { ($y_max + $margin) / double($unit) }]]
save_image -width 1600 -area $area $::env(LAYOUT_PREFIX)_eco_area.png
