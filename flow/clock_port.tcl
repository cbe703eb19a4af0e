# CLOCK PORT OF A NET
# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it. Returns an empty string for a net that no port drives.
proc clock_port { net } {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}
           && [$input getNet] != "NULL" } {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}
