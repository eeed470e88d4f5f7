# Top-level second repair pass on the first pass's routed result

set ::env(TOP_ECO_PASS) 2
source [file dirname [info script]]/eco.tcl
