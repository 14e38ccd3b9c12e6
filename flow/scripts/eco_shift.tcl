# ==============================================================================
# eco_shift.tcl           Shift-mode hold repair on the routed database
# ==============================================================================

set eco_mode   shift
set eco_input  eco_func
set eco_output eco_shift
source [file join [file dirname [info script]] eco_round.tcl]
