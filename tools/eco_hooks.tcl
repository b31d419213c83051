# The router's own steps in the revision B ECO, read by eco/scripts/eco.tcl

# Opens, dead ends and rings of the wiring, by metal alone
proc wiring_faults {} {
    return [check_wiring]
}
