# ==============================================================================
# grt.tcl                 Global route, antennas and routed timing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corner_stage shift_hold
set reports $stages/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every data port gets a buffer beside its pin, before global routing so
# that their nets are routed with the rest.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals on M2 to M7, as M1 stays inside the cells; the clock on M4 to M7.
# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# A quarter of every layer is held back for the detailed router, the
# platform's setting.
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Congestion does not stop the stage here: the database and its reports are
# written first, and the stage fails at its end while overflow remains. The
# tightest spots lie over the banks, where only M6 runs east-west between
# the power straps: ten iterations left three overflows on M4 and M6 over
# bank 2 (x 82 to 88, y 35), and thirty cleared them.
pin_access
tee -file $reports/grt_congestion.rpt [list \
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/grt_overflow.rpt -verbose]

proc total_overflow {file} {
  set channel [open $file]
  set overflow ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $channel
  return $overflow
}
set first_overflow [total_overflow $reports/grt_congestion.rpt]

estimate_parasitics -global_routing
report_stage grt_routed [list overflow $first_overflow]

# ------------------------------------------------------------------------------
# Early clock drivers on the global route
# ------------------------------------------------------------------------------

# The tree stage delays its early local drivers on the placement estimate,
# which reads the tree's wires in the bank array's row gap too kindly. On a
# global route of the tree of 8eefe2f, the group behind clkbuf_5_7_0 (in that
# gap) came 48 ps later than on the estimate and other groups 9 to 24 ps, so
# the registers spread over 74 ps (266.7 to 340.9 ps at SS) where the
# estimate read 62.6. Moving that buffer to its leaves put the long wire on
# the level above, which the global route made later still (411 ps). The
# late side is the congested gap's wiring, so the early side is brought up
# to it here, on the routed wires: each local driver whose registers see the
# core clock more than 10 ps before the mean gets a BUFx2 (about 17 ps at
# SS) in front of it, in up to two rounds, each routed incrementally.
proc local_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] || [string match *_group_* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}
proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set routed_delays 0
lassign [clock_arrivals core_clk slow] mean earliest latest
puts [format "GRT: core clock at SS on the global route: mean %.1f, earliest %.1f, latest %.1f, spread %.1f ps" \
  $mean $earliest $latest [expr {$latest - $earliest}]]
set clock_figures [list core_earliest_grt_ps $earliest core_latest_grt_ps $latest]
for {set round 0} {$round < 2} {incr round} {
  set early {}
  foreach driver [local_drivers] {
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    set times {}
    foreach iterm [load_pins [[$driver findITerm $output] getNet]] {
      set pin [get_pins -of_objects [sta::find_instance [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"]
      set time [clock_pin_arrival $pin core_clk slow]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] && [tcl::mathop::+ {*}$times] / [llength $times] < $mean - 10.0} {
      lappend early $driver
    }
  }
  if {![llength $early]} break
  global_route -start_incremental
  foreach driver $early {
    set input [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master routed_clock_delay_$routed_delays]
    set net [odb::dbNet_create $block routed_clock_delay_$routed_delays]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr routed_delays
  }
  detailed_placement
  tee -file $reports/grt_congestion.rpt -append [list \
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_overflow.rpt -verbose]
  # These edits were made outside the resizer, so the estimator still holds
  # their nets as changed, and the next repair stops on EST-0104 (first run
  # of this stage). The global-route estimate keeps that list; the placement
  # estimate clears it.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  lassign [clock_arrivals core_clk slow] mean earliest latest
  puts [format "GRT: round %d, %d drivers delayed; mean %.1f, earliest %.1f, latest %.1f, spread %.1f ps" \
    $round [llength $early] $mean $earliest $latest [expr {$latest - $earliest}]]
}
lappend clock_figures routed_clock_delays $routed_delays core_earliest_balanced_ps $earliest core_latest_balanced_ps $latest

# ------------------------------------------------------------------------------
# Repair with routed parasitics
# ------------------------------------------------------------------------------

# The global route's estimate reads the detailed route's extracted wires
# too kindly. Against the extraction of the last clean build (route stage
# of commit 41ce2f4), the estimate's wire capacitance was 14% short on
# nets above 5 fF (1.5% on smaller ones), and its total wire resistance
# 1 to 12% long. Setup that read +21.6 ps at SS on the estimate was
# -86.7 ps after detailed routing, on decode paths of fanout-10 buffer
# chains whose loads grew by a quarter; the repair's margin of 40 ps did
# not cover that. Setup is therefore repaired on an estimate with the
# signal layers' capacitance raised by the measured 15%, with their
# resistance as the platform states it; slews and loads too. Hold is
# repaired on the plain estimate, which is the pessimistic one for hold.
set wire_cap_scale 1.15
set wire_res_scale 1.0

# Scales the platform's signal-layer RC (M2 to M7) by the given factors.
proc set_signal_rc {cap_scale res_scale} {
  global platform
  set channel [open $platform/setRC.tcl]
  set layers 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      set_layer_rc -layer $layer -resistance [expr {$res * $res_scale}] -capacitance [expr {$cap * $cap_scale}]
      incr layers
    }
  }
  close $channel
  if {$layers != 6} {
    error "set_signal_rc found $layers of the six signal layers in the platform's setRC.tcl"
  }
}

# One repair session in the router's incremental mode, so that every net
# it changes is routed again (repairs outside that mode left 132 nets
# without guides, which the detailed router skipped without a word). The
# estimate is set up before the mode starts, since a change of RC inside
# it stops the next estimate on EST-0104.
proc repair_session {cap_scale res_scale body} {
  global reports
  set_signal_rc $cap_scale $res_scale
  estimate_parasitics -global_routing
  global_route -start_incremental
  uplevel 1 $body
  detailed_placement
  tee -file $reports/grt_congestion.rpt -append [list \
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_overflow.rpt -verbose]
  check_placement -verbose
}

proc setup_figure {label} {
  puts [format "GRT: %s, setup at SS %.2f ps, %d endpoints failing" $label \
    [sta::worst_slack -max -scene slow] [sta::endpoint_violation_count max]]
}

proc repair_all {} {
  global wire_cap_scale wire_res_scale
  repair_session $wire_cap_scale $wire_res_scale {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 30 -repair_tns 100
  }
  repair_session 1.0 1.0 {
    repair_timing -hold -hold_margin 15
  }
  repair_session $wire_cap_scale $wire_res_scale {
    repair_timing -setup -setup_margin 30 -repair_tns 100
  }
  estimate_parasitics -global_routing
  setup_figure "after repair, scaled wires"
  set_signal_rc 1.0 1.0
  estimate_parasitics -global_routing
  setup_figure "after repair, plain estimate"
}

repair_all

# The incremental pass routes only the changed nets around the others, and
# once left one overflow on M4 after 1,800 new buffers. Every net is then
# routed again from scratch. That moved hold at FF from +7 to -20 ps on
# short scan paths and doubled the slew misses at sign-off (318 pins), so
# slews, hold and setup are repaired once more on the new routes.
if {[total_overflow $reports/grt_congestion.rpt] ne "0"} {
  tee -file $reports/grt_congestion.rpt -append [list \
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/grt_overflow.rpt -verbose]
  repair_all
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rules, so the check is expected
# to find nothing; repair runs only on what it finds.
set antenna_nets [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antenna_nets} {
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  set antenna_nets [check_antennas -report_file $reports/grt_antennas.rpt]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_hold.rpt
set overflow [total_overflow $reports/grt_congestion.rpt]
set_signal_rc $wire_cap_scale $wire_res_scale
estimate_parasitics -global_routing
set scaled_wns [sta::worst_slack -max -scene slow]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/grt_setup_scaled.rpt
set_signal_rc 1.0 1.0
estimate_parasitics -global_routing
report_stage grt [concat [list overflow $overflow antenna_nets $antenna_nets setup_wns_slow_scaled_ps $scaled_wns] $clock_figures]

save_stage grt
if {$overflow ne "0"} {
  error "global route left an overflow of $overflow; see reports/grt_overflow.rpt"
}
