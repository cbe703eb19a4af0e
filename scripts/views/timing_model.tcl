foreach variable {VIEWS_SDC VIEWS_CORNER VIEWS_OUTPUT} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
source [file join [file dirname [info script]] load.tcl]

# CONSTRAINTS
# The port delays count from the registers' mean clock arrival, which the
# constraints measure on the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name wcb_$::env(VIEWS_CORNER) -cell_name wcb $::env(VIEWS_OUTPUT).new
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
