source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains are new nets, so the parasitics are estimated again before repair.
estimate_parasitics -placement
source [file join [file dirname [info script]] place_repair.tcl]
