# ==============================================================================
# route.tcl               Fill and detailed route
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage grt
set reports $stages/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap and filler cells go in before routing, since the decaps carry M1
# shapes that a fill after routing would place against the router's wires.
# Each threshold voltage has its own fill, since a filler must match the
# implant of the cells beside it.
filler_placement {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The layers of global routing; no signal goes above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# The technology LEF states no antenna rules, so repair runs only on what
# the check finds, with another detailed route after it.
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_options
  set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
}

# Violations left by the router, one "violation type" record each
set violations 0
set channel [open $reports/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel

# The clock tree's group and delay buffers share their names with their
# output nets, which a SPEF cannot tell apart (STA-1652 on reading it back),
# and Verilog does not allow. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Route: $renamed nets renamed apart from their instances"

# The database is written before extraction, which drops the router's
# patches from it.
save_stage route

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

read_extracted_parasitics route
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/route_hold.rpt
report_stage route [list drc_violations $violations antenna_nets $antenna_nets]
