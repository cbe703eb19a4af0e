# Pictures of a placed or routed database: the layout, the cell density and
# the routing congestion. Run under openroad -gui with an offscreen Qt.
foreach variable {LAYOUT_DB LAYOUT_PREFIX} {
  if { ![info exists ::env($variable)] } {
    puts "ERROR: $variable is not set"
    exit 1
  }
}
read_db $::env(LAYOUT_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr { [$die xMax] / 1000.0 }] [expr { [$die yMax] / 1000.0 }]]
set routed [expr { [info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED) == 1 }]

# LAYOUT
# A placed design shows its cells under the M9 supply straps, a routed one
# its signal layers as well.
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
if { $routed } {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/*" visible true
save_image -resolution 0.2 -area $area $::env(LAYOUT_PREFIX)_layout.png

# DENSITY AND CONGESTION
# The global router fills the congestion map again from the database's
# cells, with the flow's layer range and adjustment.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible true
set heat_maps {{Placement Density} density {Estimated Congestion (RUDY)} congestion}
if { $routed } {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M4-M7 -signal M2-M7
  global_route -congestion_iterations 50 -allow_congestion
  set heat_maps {{Placement Density} density {Routing Congestion} congestion}
}
foreach {heat_map name} $heat_maps {
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Heat Maps/$heat_map" visible true
  save_image -resolution 0.2 -area $area $::env(LAYOUT_PREFIX)_$name.png
}
