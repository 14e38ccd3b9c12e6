# ==============================================================================
# views_common.tcl        Libraries and routed block for the hand-off views
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set input    $::env(RBT_VIEWS_INPUT)
set views    $::env(RBT_VIEWS)
set work     $views/work
file mkdir $work
set_thread_count $::env(RBT_VIEWS_THREADS)

# Standard cells of one process corner in LVT and SLVT, then the macros'
# typical views, which stand in at every corner. The standard cells come
# first so that the session works in ps and fF.
proc read_process_libraries {process} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
}

# The final database with the extraction that the final stage wrote from it
proc read_routed_block {} {
  global input
  read_db $input/final.odb
  read_spef $input/final.spef
}

# Signal ports in name order, clock ports left out
proc data_ports {direction} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  return [lsort -dictionary [lmap port $ports {get_full_name $port}]]
}

# The top-level pin of each port, by name
proc port_pins {} {
  set pins {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [sta::get_full_name $pin] $pin
  }
  $iterator finish
  return $pins
}

# Latest (max) or earliest (min) data arrival at a pin over both edges, in
# the session's unit, or "none"
proc pin_arrival {pin side} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
      }
      $paths finish
    }
  }
  if {![llength $arrivals]} {
    return none
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

# What a port's delay moves: the arrival at an input and the slack at an
# output, at the late side for setup or the early side for hold. An input's
# arrival settles every path from it, and OpenSTA's slack at an input whose
# paths end unconstrained depends on how its delay was written.
proc port_figures {side} {
  sta::worst_slack_cmd max
  set pins [port_pins]
  set figures {}
  foreach name [data_ports input] {
    dict set figures $name [pin_arrival [dict get $pins $name] $side]
  }
  foreach name [data_ports output] {
    dict set figures $name [get_property [get_ports $name] slack_$side]
  }
  return $figures
}

# ------------------------------------------------------------------------------
# Ports sampled for the timing-model check
# ------------------------------------------------------------------------------

# A few ports of each interface, each with its clock: west, south, east on
# core_clk and north on fabric_clk. disp_ready and l2_req_ready drive load
# enables and are the only inputs with logic ahead of their register.
set sample_inputs {
  cmd_valid          core_clk   west
  cmd_data[0]        core_clk   west
  cmd_data[127]      core_clk   west
  disp_ready         core_clk   west
  be_wn_valid        core_clk   south
  be_wn_data[13]     core_clk   south
  l2_req_ready       core_clk   south
  l2_ack_valid       core_clk   south
  l2_ack_data[0]     core_clk   south
  d2d_req_credit     core_clk   east
  d2d_ack0_valid     core_clk   east
  d2d_ack2_data[0]   core_clk   east
  ahb_hsel           fabric_clk north
  ahb_haddr[11]      fabric_clk north
  ahb_hwdata[0]      fabric_clk north
}
set sample_outputs {
  cmd_ready          core_clk   west
  disp_valid         core_clk   west
  disp_data[0]       core_clk   west
  be_wn_ready        core_clk   south
  l2_req_valid       core_clk   south
  l2_req_data[16]    core_clk   south
  l2_ack_ready       core_clk   south
  d2d_req_valid      core_clk   east
  d2d_req_data[0]    core_clk   east
  d2d_ack1_ready     core_clk   east
  ahb_hreadyout      fabric_clk north
  ahb_hrdata[31]     fabric_clk north
}

# Port delays of 0 from the clock edge at the port, 10 fF on every sampled
# output and no clock uncertainty, so that each figure below is the block's
# own: setup and hold of an input, and the latest and earliest clock to
# output.
proc constrain_samples {} {
  global sample_inputs sample_outputs
  set_clock_uncertainty 0 [all_clocks]
  foreach {name clock edge} $sample_inputs {
    set_input_delay 0 -clock $clock [get_ports $name]
  }
  foreach {name clock edge} $sample_outputs {
    set_output_delay 0 -clock $clock [get_ports $name]
    set_load -pin_load 10 [get_ports $name]
  }
}

# Rows of port, direction, edge, clock and four figures in ps: setup, hold
# (inputs) or latest, earliest clock to output (outputs). A port that no
# path reaches stops the check.
proc sample_figures {} {
  global sample_inputs sample_outputs
  set rows {}
  foreach {name clock edge} $sample_inputs {
    set period [get_property [get_clocks $clock] period]
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay $side -sort_by_slack -group_path_count 1]
      if {![llength $ends]} {
        error "no $side path from $name"
      }
      lappend slacks [get_property [lindex $ends 0] slack]
    }
    lassign $slacks setup_slack hold_slack
    lappend rows [list $name input $edge $clock [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
  }
  foreach {name clock edge} $sample_outputs {
    set period [get_property [get_clocks $clock] period]
    set setup_slack [get_property [get_ports $name] slack_max]
    set hold_slack  [get_property [get_ports $name] slack_min]
    if {abs($setup_slack) > 1e30 || abs($hold_slack) > 1e30} {
      error "no path to $name"
    }
    lappend rows [list $name output $edge $clock [expr {$period - $setup_slack}] $hold_slack]
  }
  return $rows
}

proc write_rows {path rows} {
  set channel [open $path w]
  foreach row $rows {
    lassign $row name direction edge clock late early
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $edge $clock $late $early]
  }
  close $channel
}
