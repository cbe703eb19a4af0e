foreach variable {VIEWS_DB VIEWS_LIBS VIEWS_PARASITICS PLATFORM_DIR} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
if { [llength $::env(VIEWS_LIBS)] == 0 } {
  error "VIEWS_LIBS names no Liberty file"
}

# LIBRARIES AND DATABASE
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# PARASITICS
# A database that is not yet routed can be read with placement parasitics
# for a trial, but only when asked for by name.
if { $::env(VIEWS_PARASITICS) == "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif { [file isfile $::env(VIEWS_PARASITICS)] } {
  read_spef $::env(VIEWS_PARASITICS)
  report_parasitic_annotation
} else {
  error "no parasitics file $::env(VIEWS_PARASITICS)"
}
