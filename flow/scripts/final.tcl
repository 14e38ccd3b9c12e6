# ==============================================================================
# final.tcl               Final database, DEF, netlist and GDS
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage eco
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Cells added since the power stage (tree, repair, fill) join VDD and VSS.
global_connect

# The platform gives M8 and M9 no resistance, which stops a drop analysis
# of this database (PSM-0021); the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# The clock tree's delay buffers and their output nets share names
# (clock_delay_N), which Verilog does not allow: Yosys and Verilator refuse
# the written netlist. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Final: $renamed nets renamed apart from their instances"

# A net that keeps a port's name after the port has moved to another net
# is written by write_verilog as that port's bit, which joins the two nets.
# Scan restitching leaves such nets: the old chain end's functional net
# stays named scan_out[N] when scan_out[N] moves to the new chain end, and
# in the build of 2fcc9e0 six of them reached the netlist, where they
# drove the ports against the new chain ends and fed wrong values to 49
# registers and one macro input (sign-off's structure, equiv and gatesim).
# Restitching now renames the old chain ends itself (flow/scripts/restitch.tcl);
# this pass stays as a guard for any other stage that leaves such a net, and
# the stage log gives its count. Such nets take the port's name with the
# brackets spelled out.
set port_clashes 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name "[string map {[ _ ] {}} [$net getName]]_net"
  if {[$block findNet $name] ne "NULL"} {
    error "final: cannot rename [$net getName] to $name, which exists"
  }
  $net rename $name
  incr port_clashes
}
puts "Final: $port_clashes nets renamed apart from ports that they no longer reach"

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

save_stage final
write_def $stages/final.def

# Fill, decap and tap cells have no function and leave the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $stages/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads the LEFs named in the technology file relative to the DEF's
# folder, and a missing LEF costs the GDS its vias with only a warning. A
# copy of the platform's .lyt is written beside the DEF with paths counted
# from there.
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x28.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $stages/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $stages

# The fakeram macros have no layout in the kit and stay empty cells.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
file delete -force $stages/final.gds
puts [exec klayout -zz \
  -rd design_name=rbt \
  -rd in_def=$stages/final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$stages/final.gds \
  -rd tech_file=$stages/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
if {![file exists $stages/final.gds]} {
  error "KLayout wrote no final.gds"
}

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

read_extracted_parasitics final
set reports $stages/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/final_hold.rpt
report_stage final
