foreach variable {VIEWS_DB VIEWS_OUTPUT} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set output $::env(VIEWS_OUTPUT)

# ABSTRACT
# Each layer is blocked over the extent that it occupies, so the top routes
# nothing across the block and reaches the pins from its edge.
write_abstract_lef -bloat_occupied_layers $output.new

# PIN LAYERS
# Signal pins stand on M4 to M6 and the supply pins on M9. The abstract must
# give every pin exactly the layers that the database gives it.
set allowed {SIGNAL {M4 M5 M6} CLOCK {M4 M5 M6} POWER {M9} GROUND {M9}}
set expected [dict create]
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if { ![dict exists $allowed $type] } {
    error "[$bterm getName] is a $type pin"
  }
  foreach layer $layers {
    if { $layer ni [dict get $allowed $type] } {
      error "[$bterm getName] ($type) stands on $layer in the database"
    }
  }
  dict set expected [$bterm getName] $layers
}

set channel [open $output.new]
set found [dict create]
set pin ""
set in_port 0
while { [gets $channel line] >= 0 } {
  if { [regexp {^  PIN (\S+)} $line -> pin] } {
    dict set found $pin {}
  } elseif { [regexp {^  END (\S+)} $line -> name] && $name == $pin } {
    set pin ""
  } elseif { $pin != "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
    dict lappend found $pin $layer
  }
}
close $channel

set mismatches 0
dict for {name layers} $expected {
  if { ![dict exists $found $name] } {
    puts "abstract: pin $name is missing"
    incr mismatches
  } elseif { [lsort -unique [dict get $found $name]] != $layers } {
    puts "abstract: pin $name on [lsort -unique [dict get $found $name]], database $layers"
    incr mismatches
  }
}
if { [dict size $found] != [dict size $expected] } {
  puts "abstract: [dict size $found] pins, database [dict size $expected]"
  incr mismatches
}
if { $mismatches > 0 } {
  error "abstract: $mismatches pin mismatches in $output.new"
}
puts "abstract: [dict size $found] pins on the database's layers"
file rename -force $output.new $output
