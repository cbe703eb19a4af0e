foreach variable {VIEWS_MODE_SDC VIEWS_OUTPUT} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# The reference pins of the port delays are chosen here, on the built tree,
# and the written file names them.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUTPUT).new
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
