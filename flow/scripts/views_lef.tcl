# ==============================================================================
# views_lef.tcl           Abstract of the routed block
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

read_db $input/final.odb

# OpenROAD's abstract is corrected by views_lef.py: it gives VDD and VSS
# every shape of the grid from M1 to M9, and obstructions on the threshold
# implant layers as well as the metals.
write_abstract_lef -bloat_occupied_layers $work/rbt.abstract.lef
