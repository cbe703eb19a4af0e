# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, which has about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]

# MACRO CLOCK PINS
# The tree builder would give the ten macros a tree of their own together
# with the clock gates, apart from the registers they talk to. Their clock
# pins leave the clock net here, and flow/cts_post.tcl hangs them on the
# register tree's last level.
source [file join [file dirname [info script]] clock_port.tcl]

set ::leaf_level_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 920 "[$inst getName]/$pin has no clock net"
    }
    lappend ::leaf_level_pins [list [$inst getName] $pin [clock_port [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::leaf_level_pins] macro clock pins taken off the clock net"
