foreach variable {VIEWS_DB VIEWS_OUTPUT VIEWS_SUPPLY_PINS} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set"
  }
}
read_db $::env(VIEWS_DB)

# NETLIST
# Without supply pins the netlist leaves out the cells that have no signal
# pin (taps, fill and decap). With them it keeps every cell, as the layout has it.
if { $::env(VIEWS_SUPPLY_PINS) } {
  write_verilog -include_pwr_gnd $::env(VIEWS_OUTPUT).new
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set signal 1
          break
        }
      }
      if { !$signal } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_OUTPUT).new
}
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
