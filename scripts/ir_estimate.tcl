# Static drop estimate of one supply net, for designing the power grid. It is
# not the sign-off figure: sign-off's ir check judges the design.
#
# Reads the database IR_DB, the instance powers written by a sign-off power run
# (IR_WATTS, a Tcl list of instance and watts), the feed points (IR_SOURCES, a
# Tcl list of layer and box in database units) and the sheet and via
# resistances (IR_OHMS, a Tcl list of layer and ohms). Layers named in IR_IDEAL
# get a resistance of 1e-6 ohm, to split the drop by layer. With IR_GRID set,
# the supply wires are replaced by that power-grid script and the database is
# written to IR_GRID_DB, so that a candidate grid is judged on the same
# placement and power.
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  foreach supply {VDD VSS} {
    set n [$block findNet $supply]
    foreach sw [$n getSWires] { odb::dbSWire_destroy $sw }
  }
  source $::env(IR_GRID)
  pdngen
  write_db $::env(IR_GRID_DB)
  puts "ir_estimate: grid written"
  exit 0
}

foreach name {IR_NET IR_WATTS IR_SOURCES IR_OHMS IR_OUT} {
  if {![info exists ::env($name)]} { puts "Error: $name is not set"; exit 1 }
}

source $::env(IR_OHMS)
source $::env(IR_WATTS)
source $::env(IR_SOURCES)
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
dict for {layer ohms} $ohms {
  if {[lsearch -exact $ideal $layer] >= 0} { set ohms 1e-6 }
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set found 0
set given 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set given [expr {$given + [dict get $watts $name]}]
    incr found
  }
}
puts [format "ir_estimate: %.3f mW given to %d of %d instances" [expr {$given * 1e3}] $found [dict size $watts]]

# The net is fed only at the feed points: its block pins become plain wires.
set net [$block findNet $::env(IR_NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
set pin [odb::dbBPin_create $port]
foreach source [dict get $sources $::env(IR_NET)] {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
puts "ir_estimate: done"
