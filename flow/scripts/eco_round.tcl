# ==============================================================================
# eco_round.tcl           One mode's repair round on the routed database
# ==============================================================================

# Sourced by eco_func.tcl and eco_shift.tcl, which set eco_mode, eco_input
# and eco_output. OpenSTA cannot hold two SDC modes in one session, so each
# mode has a round, and stage, of its own.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]

set reports $stages/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Sign-off times hold at TT as well as FF, so the rounds load all three.
proc read_eco_libraries {} {
  global platform
  source $platform/liberty_suppressions.tcl
  define_corners slow typical fast
  foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x28.lib
  }
}

# The previous stage's SPEF is read from its file.
proc read_round_parasitics {name} {
  global stages
  foreach corner {slow typical fast} {
    read_spef -corner $corner $stages/$name.spef
  }
}

proc extract_round_parasitics {name} {
  global platform stages
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stages/$name.spef
  read_round_parasitics $name
}

proc read_mode {} {
  global eco_mode platform
  set ::clock_tree_built 1
  if {$eco_mode eq "func"} {
    read_constraints
  } else {
    read_sdc $::env(RBT_PROJECT)/constraints/rbt_shift.sdc
    # A clock gate whose test enable is held at 1 passes no edge in OpenSTA,
    # so scan_en stays free and both D and SI paths are timed.
    unset_case_analysis [get_ports scan_en]
    source $platform/setRC.tcl
  }
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# Pins whose slew breaks its limit at SS on the extracted wires, from the
# check's own report
proc slew_violators {file} {
  tee -file $file -quiet {report_check_types -max_slew -max_capacitance -violators -scene slow}
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# The next stronger cell of a driver's family and threshold voltage, by the
# kit's names (BUFx2 to BUFx3, AND2x2 to AND2x4), with the same pins, or ""
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]*x)(\d+)(p\d+)?f?_ASAP7_75t_(L|SL|R)$} $name -> family drive fraction vt]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^${family}(\\d+)f?_ASAP7_75t_${vt}\$" $other_name -> other_drive]} continue
      if {$other_drive <= $drive || $other_drive >= $best_drive} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      if {![llength [get_lib_cells -quiet */$other_name]]} continue
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# Drivers of nets whose slew breaks the limit on the extracted wires are
# sized up one drive step at a time, a few passes over the check's report.
# Resized cells keep their nets, so only their own wires are routed again.
proc size_slew_drivers {passes} {
  global reports eco_output
  set block [ord::get_db_block]
  set sized 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers {}
    foreach pin_name [slew_violators $reports/${eco_output}_slew_pass.rpt] {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      # The clock tree is left as built.
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} break
    set step 0
    # The database instances are taken from the timer's, since a flop's
    # name with brackets was not found by name (four drivers in the build
    # of 2fcc9e0, whose 16 slew misses stayed).
    foreach inst $drivers {
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        puts "ECO: no stronger cell for [$inst getName] ([[$inst getMaster] getName])"
        continue
      }
      $inst swapMaster $master
      incr step
    }
    puts "ECO: slew pass $pass, [llength $drivers] drivers, $step sized up"
    incr sized $step
    if {!$step} break
  }
  return $sized
}

# A net whose far loads still break the slew limit after its driver has
# been sized is held back by its wire, not its driver: in the build of
# 8121b08 a BUFx2 fed ten AND2 inputs, six of them in a cluster 14 to 30 um
# west of it, and the farthest read 446 ps at SS on the route stage's wires with a
# BUFx2, 354 with a BUFx5, 324 with a BUFx12f and 317 with a BUFx24, while
# the driver's own output fell from 276 to 26 ps. Each such net gets one
# buffer in front of its failing loads, midway between the driver and their
# centroid, so that each half carries about half the wire.
proc buffer_slew_loads {} {
  global reports eco_output
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set loads {}
  foreach pin_name [slew_violators $reports/${eco_output}_slew_buffer.rpt] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    dict lappend loads [get_full_name $net] $pin
  }
  set added 0
  dict for {net_name pins} $loads {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "ECO: $net_name has [llength $driver] drivers, left for the check"
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / double([llength $pins])) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / double([llength $pins])) / 2.0 / $units}]
    incr added
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name slew_repeater_$added -net_name slew_repeater_net_$added
    puts [format "ECO: repeater %d on %s for %d loads at (%.2f, %.2f) um" \
      $added $net_name [llength $pins] $x $y]
  }
  return $added
}

proc round_figures {name} {
  global reports
  set figures {}
  foreach corner {slow typical fast} {
    lappend figures setup_wns_${corner}_ps [sta::worst_slack -max -scene $corner]
    lappend figures hold_wns_${corner}_ps [sta::worst_slack -min -scene $corner]
  }
  lappend figures hold_violations [sta::endpoint_violation_count min]
  lappend figures setup_violations [sta::endpoint_violation_count max]
  tee -file $reports/${name}_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -violators -scene slow}
  set slews 0
  set channel [open $reports/${name}_electrical.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr slews
    }
  }
  close $channel
  lappend figures electrical_violations $slews
  set channel [open $reports/$name.rpt w]
  foreach {figure value} $figures {
    set line [format "%-24s %12.2f" $figure $value]
    puts $channel $line
    puts "Figure: $line"
  }
  close $channel
  return $figures
}

# ------------------------------------------------------------------------------
# Routed database and extracted wires
# ------------------------------------------------------------------------------

# The resizer needs estimates set up and the global router's incremental
# mode on before it edits a routed database; without them a swap crashes in
# the router's callback. The incremental mode must start while the estimate
# matches the wire RC, or it stops on EST-0104 (inconsistent parasitics
# state).
read_eco_libraries
read_db $stages/$eco_input.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Fillers make room for new cells and go back after legalization.
remove_fillers
global_route -start_incremental
read_mode
set_repair_dont_use

# The placement estimate in the incremental mode comes before the extracted
# wires are read, as a swapped or inserted cell is estimated when the
# resizer edits it.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The SDC is read again on the extracted wires, since it measures the
# tree's mean arrival for the port budgets.
read_round_parasitics $eco_input
read_mode
round_figures ${eco_output}_before


# The core clock's spread is reported, not changed: balancing stages added
# here (1,423 BUFx2 in front of early drivers, build of 41ce2f4) left the
# incremental detailed route with 10,898 violations, mostly shorts on their
# nets, so the round no longer touches the tree.
if {$eco_mode eq "func"} {
  lassign [clock_arrivals core_clk slow] mean earliest latest
  puts [format "ECO: core clock at SS, mean %.1f, spread %.1f ps" $mean [expr {$latest - $earliest}]]
}

# Removing or cloning cells and swapping pins on the routed database
# stopped on GRT-0703 (no segment at the pin position), so setup is
# repaired by sizing, swaps and buffers alone, and hold after it.
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -skip_last_gasp
}
repair_timing -hold -hold_margin 5
mend_hold 3 2

# repair_design stops on EST-0104 (inconsistent parasitics state) with the
# extracted wires read, and on placement estimates it inserted 436 buffers
# in the build of 41ce2f4 while 59 slew misses stayed on the extracted
# wires, and setup fell from -86.7 to -115.8 ps. Slews and loads are
# therefore mended on the extracted wires, last, by sizing up the drivers
# of the failing nets, and then by a repeater in front of the loads that
# still fail; a setup repair after such a swap stopped on EST-0104.
if {$eco_mode eq "func"} {
  size_slew_drivers 3
  buffer_slew_loads
}

# ------------------------------------------------------------------------------
# Legalization with every other cell locked
# ------------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex $before($name) 0]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    $inst setPlacementStatus [lindex $before($name) 2]
    if {[$inst getLocation] ne [lindex $before($name) 1] && $inst ni $changed} {
      lappend changed $inst
    }
  }
}
check_placement -verbose
puts "ECO: [llength $changed] cells added, resized or moved in the $eco_mode round"

if {![llength $changed]} {
  # Nothing to route: the input stands as the round's database.
  file copy -force $stages/$eco_input.odb $stages/$eco_output.odb
  file copy -force $stages/$eco_input.spef $stages/$eco_output.spef
  puts "ECO: $eco_mode round changed nothing"
  return
}

filler_placement {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
puts "ECO: wires of [destroy_wires $touched] of [llength $touched] touched nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_output}_overflow.rpt -verbose

# A routed net whose wire ends on a pin's M2 shape exactly on the edge of a
# detailed-route worker tile stops the router on that pin (DRT-1231, "does
# not have access point") when the tile on the other side of the edge holds
# none of the pin's access points. On a routed database the first
# iteration's workers take up the existing wires, and a worker takes in
# every pin that a truncated wire end or a via in its tile touches, but
# only the access points that lie in its tile. The full route leaves such
# ends where its own first iteration split a net at a tile edge. The first
# iteration's tiles are seven global-routing cells square from the die's
# origin. On the route database of the build of cc8c6e6 this test named
# three scan-enable pins of SDFHx1 flops, the very three on which that
# build's functional round stopped in turn; each retry then took 15 to 20
# minutes.

# Wire points of a net as {layer x y}: segment ends without extension (the
# router's truncated ends on pins) and vias on both of their layers
proc wire_pin_points {net} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set last [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      set last [list $x $y]
      if {$extension == 0} {
        lappend points [list $layer $x $y]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend points [list [[$via getBottomLayer] getName] {*}$last] \
        [list [[$via getTopLayer] getName] {*}$last]
      set layer [[$decoder getLayer] getName]
    }
  }
  return $points
}

# Tiles whose closed range holds a coordinate
proc tiles_holding {edges value} {
  set found {}
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    if {$value >= [lindex $edges $k] && $value <= [lindex $edges [expr {$k + 1}]]} {
      lappend found $k
    }
  }
  return $found
}

proc tile_edges {lines size last} {
  set edges {}
  for {set i 0} {$i < [llength $lines]} {incr i $size} {
    lappend edges [lindex $lines $i]
  }
  if {[lindex $edges end] != $last} {
    lappend edges $last
  }
  return $edges
}

# Nets with a wire end or via on a pin's M2 shape on a tile edge, where a
# tile holding that point holds none of the pin's preferred access points.
# Only M2 shapes are reached away from an access point: no signal runs on
# M1, so M1 shapes are reached by vias at access points.
proc tile_edge_pin_nets {size} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [tile_edges [$grid getGridX] $size [$die xMax]]
  set ys [tile_edges [$grid getGridY] $size [$die yMax]]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set points ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      # A pin inside one tile has its access points in that tile.
      if {[llength [tiles_holding $xs [$box xMin]]] == 1
          && [tiles_holding $xs [$box xMin]] eq [tiles_holding $xs [$box xMax]]
          && [llength [tiles_holding $ys [$box yMin]]] == 1
          && [tiles_holding $ys [$box yMin]] eq [tiles_holding $ys [$box yMax]]} continue
      if {$points eq ""} {
        set points [wire_pin_points $net]
      }
      # Access points are held relative to the instance's lower-left corner.
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend access [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
      }
      set stuck 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M2"} continue
        foreach point $points {
          lassign $point point_layer x y
          if {$point_layer ne "M2" || $x < [$rect xMin] || $x > [$rect xMax]
              || $y < [$rect yMin] || $y > [$rect yMax]} continue
          if {[lsearch -exact $xs $x] < 0 && [lsearch -exact $ys $y] < 0} continue
          foreach kx [tiles_holding $xs $x] {
            foreach ky [tiles_holding $ys $y] {
              set held 0
              foreach spot $access {
                lassign $spot ax ay
                if {$ax >= [lindex $xs $kx] && $ax <= [lindex $xs [expr {$kx + 1}]]
                    && $ay >= [lindex $ys $ky] && $ay <= [lindex $ys [expr {$ky + 1}]]} {
                  set held 1
                  break
                }
              }
              if {!$held} {
                set stuck 1
              }
            }
          }
        }
      }
      if {$stuck} {
        puts "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is reached on a worker tile edge away from its access point ([$net getName])"
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

set edge_nets [tile_edge_pin_nets 7]
puts "ECO: wires of [destroy_wires $edge_nets] nets that reach a pin on a worker tile edge removed"

# The detailed router can stop on a pin without an access point (DRT-1231),
# on nets that were not touched. Those nets lose their wires too, and the
# route runs again.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_options [list -output_drc $reports/${eco_output}_drc.rpt -drc_report_iter_step 10 -verbose 1]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set log $reports/${eco_output}_route_$attempt.log
  if {![catch {tee -file $log [list detailed_route {*}$route_options]} message]} break
  set stuck {}
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/(\S+) does not have} $line -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        lappend stuck [[$inst findITerm $pin_name] getNet]
      }
    }
  }
  close $channel
  if {![llength $stuck]} {
    error "ECO: detailed route failed: $message"
  }
  puts "ECO: DRT-1231 on [llength $stuck] nets, their wires removed, route again"
  destroy_wires $stuck
}
if {$attempt == 4} {
  error "ECO: detailed route still stopped after four attempts"
}

set violations 0
set channel [open $reports/${eco_output}_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel

save_stage $eco_output

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

extract_round_parasitics $eco_output
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/${eco_output}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/${eco_output}_hold.rpt
round_figures $eco_output
puts "ECO: $eco_mode round, [llength $changed] cells changed, $violations routing violations"
if {$violations} {
  error "ECO: $violations routing violations after the $eco_mode round"
}
