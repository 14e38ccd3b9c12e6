# ==============================================================================
# eco_func.tcl            Functional-mode repair on the routed database
# ==============================================================================

set eco_mode   func
set eco_input  route
set eco_output eco_func
source [file join [file dirname [info script]] eco_round.tcl]
