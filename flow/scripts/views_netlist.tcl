# ==============================================================================
# views_netlist.tcl       Final netlists with and without physical cells
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

read_db $input/final.odb
set block [ord::get_db_block]

# Fill, decap and tap masters
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

# Functional netlist
write_verilog -remove_cells $physical $views/rbt.v

# The database has no supply ports, since the grid is fed at the bumps. The
# physical netlist gets them, as in the abstract, in this session only.
foreach {net type} {VDD POWER VSS GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType $type
}
write_verilog -include_pwr_gnd $views/rbt_physical.v
