# ==============================================================================
# eco.tcl                 Threshold-voltage swaps on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set reports $stages/reports
file mkdir $reports

# LVT and SLVT cells share their layout, so a swap between them needs no new
# wires. Setup left by the change from global-route estimates to extracted
# wires is repaired here with swaps alone; any other move would need an
# incremental detailed route.
# The resizer needs estimates set up, and the global router's incremental
# mode, before it swaps a cell on a routed database (a swap without them
# crashes in the router's callback). It re-estimates the nets of each
# swapped cell, so the extracted wires are read again for the reports.
read_corner_libraries
read_db $stages/eco_shift.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
global_route -start_incremental
foreach corner {slow fast} {
  read_spef -corner $corner $stages/eco_shift.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_repair_dont_use
report_stage eco_start

# ------------------------------------------------------------------------------
# Setup repair by swaps
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}
set routed_count [llength [$block getInsts]]

# Flops stay LVT: a faster launch on a short scan path cost 2.5 ps of hold.
set_dont_use [get_lib_cells *DF*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp

# Anything but a swap between the two flavours of one cell would leave the
# wires wrong, so the stage stops on it.
if {[llength [$block getInsts]] != $routed_count} {
  error "the repair added or removed cells"
}
set swapped 0
foreach inst [$block getInsts] {
  set before $routed_master([$inst getName])
  set after [[$inst getMaster] getName]
  if {$after eq $before} continue
  regsub {_ASAP7_75t_S?L$} $before {} before_base
  regsub {_ASAP7_75t_S?L$} $after {} after_base
  if {$before_base ne $after_base} {
    error "[$inst getName] changed from $before to $after"
  }
  incr swapped
}
puts "ECO: $swapped cells swapped between LVT and SLVT"
foreach corner {slow fast} {
  read_spef -corner $corner $stages/eco_shift.spef
}

# ------------------------------------------------------------------------------
# Slew misses left by the repair rounds
# ------------------------------------------------------------------------------

# A net that the functional round routes again can read a few ps over the
# slew limit on the next extraction: in the build of 81ffeb2, two port
# buffers and the two far loads of a BUFx3 read up to 4.4 ps over at SS. The
# driver of each such net takes its SLVT twin, which shares the layout, and
# that brought all four at least 11 ps under the limit. Flops stay LVT.
set slew_swapped 0
set slew_report $reports/eco_slew_before.rpt
tee -file $slew_report -quiet {report_check_types -max_slew -violators -scene slow}
set slew_drivers {}
set channel [open $slew_report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend slew_drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
}
close $channel
foreach inst [lsort -unique $slew_drivers] {
  set master_name [[$inst getMaster] getName]
  if {[string match DF* $master_name] || ![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
  $inst swapMaster $twin
  incr slew_swapped
}
puts "ECO: $slew_swapped slew drivers swapped to SLVT"
foreach corner {slow fast} {
  read_spef -corner $corner $stages/eco_shift.spef
}

# ------------------------------------------------------------------------------
# Late clock sinks
# ------------------------------------------------------------------------------

# The clock tree may reach a register at most 350 ps after the root at SS,
# late derate included. In the build of 85edb51 it reached 85 registers
# later than that, up to 356 ps, behind 35 clock gates whose own clock came
# at 303 to 311 ps. The clock gate or buffer that drives each register later
# than 345 ps, and the cell that drives its clock input, take their SLVT
# twins. Their registers then launch earlier, so the swaps are taken back if
# hold at FF falls below 2 ps.
proc late_clock_sinks {limit} {
  set late {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time > $limit} {
      lappend late $pin
    }
  }
  return $late
}

proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

set clock_cells {}
foreach pin [late_clock_sinks 345.0] {
  set cell [clock_driver $pin]
  if {$cell eq ""} continue
  lappend clock_cells [sta::sta_to_db_inst $cell]
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if {![get_property $input is_clock]} continue
    set feed [clock_driver $input]
    if {$feed ne ""} {
      lappend clock_cells [sta::sta_to_db_inst $feed]
    }
  }
}
set clock_before {}
foreach inst [lsort -unique $clock_cells] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} continue
  lappend clock_before $inst [$inst getMaster]
  $inst swapMaster $twin
}
foreach corner {slow fast} {
  read_spef -corner $corner $stages/eco_shift.spef
}
set clock_swapped [expr {[llength $clock_before] / 2}]
set clock_late_left [llength [late_clock_sinks 350.0]]
set hold_after [sta::worst_slack -min -scene fast]
puts [format "ECO: %d clock cells swapped to SLVT, %d registers later than 350 ps, hold at FF %.2f ps" \
  $clock_swapped $clock_late_left $hold_after]
if {$hold_after < 2.0} {
  foreach {inst master} $clock_before {
    $inst swapMaster $master
  }
  puts "ECO: clock swaps taken back, since hold at FF fell below 2 ps"
  set clock_swapped 0
  foreach corner {slow fast} {
    read_spef -corner $corner $stages/eco_shift.spef
  }
}

# The router's incremental mode removed the wires of every swapped cell's
# nets in this session, so the swaps are applied to the routed database in
# a plain session of their own, and that is the stage's database.
save_stage eco_swaps
exec openroad -python -exit [file join [file dirname [info script]] eco_apply.py] \
  $stages/eco_shift.odb $stages/eco_swaps.odb $stages/eco.odb >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators -scene slow > $reports/eco_electrical.rpt
report_stage eco [list swapped $swapped slew_swapped $slew_swapped clock_swapped $clock_swapped]
