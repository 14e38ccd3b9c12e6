# ==============================================================================
# cts.tcl                 Clock trees and repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $stages/detail.odb
read_constraints
set_repair_dont_use
set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_near {inst iterms} {
  $inst setLocation {*}[centre $iterms]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The macros' clock pins leave the net before the tree is built, and each
# macro remembers its input registers, whose branch will clock it.
set macros [concat [macros_of fakeram_256x64] [macros_of fakeram7_64x28]]
set macro_registers [dict create]
foreach macro $macros {
  set registers {}
  foreach pin [get_pins -of_objects [sta::find_instance [$macro getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set iterm [sta::sta_to_db_pin $start]
      if {$iterm ne "NULL" && [$iterm getInst] ne $macro} {
        lappend registers [$iterm getInst]
      }
    }
  }
  if {![llength $registers]} {
    error "no input register found for [$macro getName]"
  }
  dict set macro_registers $macro [lsort -unique $registers]
  [$macro findITerm clk] disconnect
}

# ------------------------------------------------------------------------------
# Local clock drivers
# ------------------------------------------------------------------------------

# The tree builder balances gated against ungated registers poorly (about
# 200 ps of skew here), so every register gets a local driver first: its
# clock gate, or a buffer where it has none. A driver serves at most 16
# registers within 20 um, and the tree then balances the drivers alone.
# ICGx3 and BUFx6f take about the same delay at that load.
set group_size 16
set group_span [dbu 20.0]

proc split_sinks {sinks} {
  global group_size group_span
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $group_size && max($dx, $dy) <= $group_span)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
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

# Clock gates: the first part keeps the gate, each other part gets a copy
# with the same clock, enable and test enable.
set gate_master [$db findMaster ICGx3_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set parts [split_sinks [load_pins $gated_net]]
  place_near $gate [lindex $parts 0]
  set index 1
  foreach part [lrange $parts 1 end] {
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_part$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $copy $part
    incr index
    incr copies
  }
}
puts "CTS: [llength $gates] clock gates, $copies copies added"

# Registers straight on a clock port
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
foreach port {core_clk fabric_clk} {
  set root [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [load_pins $root] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set index 0
  foreach part [split_sinks $registers] {
    set buffer [odb::dbInst_create $block $buffer_master ${port}_group_$index]
    set net [odb::dbNet_create $block ${port}_group_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    place_near $buffer $part
    incr index
  }
  puts "CTS: $port, [llength $registers] registers behind $index buffers"
}

detailed_placement

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# tree runs on M5 and above, so its buffers are spaced for M5.
set_wire_rc -clock -layer M5

# Only the port nets are listed, so the local nets get no tree of their own,
# and no separate macro tree is built for the drivers.
clock_tree_synthesis \
  -clk_nets {core_clk fabric_clk} \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Tree buffers out of the channels and the hot spot
# ------------------------------------------------------------------------------

# The floorplan keeps tree buffers above the leaf level out of the bank
# pairs' channels and the hot-spot region. Blockages during the tree build
# doubled the skew, as they push the leaf buffers out too, so only those
# buffers are moved afterwards. Moving one to the nearest edge of a 42 um
# channel once put a level-3 buffer below the channel while its parent and
# children sat in the row gap above: 96 um of detour and 35 ps late at SS
# on 677 registers. Each buffer therefore goes to the point just outside
# the area, off the macros, that is nearest to the pins it connects.
set keep_out {}
set banks [macros_of fakeram_256x64]
foreach {west east} $banks {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend keep_out [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
}
foreach box [[$block findRegion hot_spot] getBoundaries] {
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_boxes [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - [dbu 2.0]}] [expr {[$box yMin] - [dbu 2.0]}] \
    [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMax] + [dbu 2.0]}]
}]
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc upper_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Pins on the buffer's input and output nets, other than its own
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [[$other getInst] getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}

# The point just outside a keep-out area, off the macros and inside the core,
# with the least summed distance to the given points
proc best_point_outside {box points} {
  global keep_out macro_boxes
  set core [[ord::get_db_block] getCoreArea]
  set step [dbu 3.0]
  lassign $box left bottom right top

  # Candidates every 2 um along a ring 3 um outside the area
  set candidates {}
  for {set cx [expr {$left - $step}]} {$cx <= $right + $step} {incr cx [dbu 2.0]} {
    lappend candidates [list $cx [expr {$bottom - $step}]] [list $cx [expr {$top + $step}]]
  }
  for {set cy [expr {$bottom - $step}]} {$cy <= $top + $step} {incr cy [dbu 2.0]} {
    lappend candidates [list [expr {$left - $step}] $cy] [list [expr {$right + $step}] $cy]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {[inside $cx $cy [concat $keep_out $macro_boxes]]} continue
    if {$cx < [$core xMin] || $cx >= [$core xMax] || $cy < [$core yMin] || $cy >= [$core yMax]} continue
    set length 0
    foreach point $points {
      lassign $point px py
      incr length [expr {abs($cx - $px) + abs($cy - $py)}]
    }
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

# Each moved buffer is kept with the area that it was moved out of.
set moved_buffers {}
proc move_out_of_keep_out {} {
  global keep_out moved_buffers
  set moved 0
  foreach inst [upper_tree_buffers] {
    lassign [$inst getLocation] x y
    set box ""
    foreach candidate_box $keep_out {
      if {[inside $x $y [list $candidate_box]]} {
        set box $candidate_box
        break
      }
    }
    if {$box eq ""} continue
    set best [best_point_outside $box [neighbour_points $inst]]
    if {![llength $best]} {
      puts "CTS: no place outside the keep-out area for [$inst getName]"
      continue
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
    lappend moved_buffers [list $inst $box]
    incr moved
  }
  return $moved
}

puts "CTS: [move_out_of_keep_out] tree buffers moved out of the channels and the hot spot"

# ------------------------------------------------------------------------------
# Moved tree buffers split by side
# ------------------------------------------------------------------------------

# A buffer moved out of an area goes to the side where the sum of its pins'
# distances is least, and its loads on the far side then hang on one long
# wire. In the build of a20a632 the four level-5 buffers that went to the
# south strip under the hot spot drove 19 to 24 leaf buffers up to 50 um
# into it, and their registers were the latest of the tree (up to 370 ps at
# SS against a mean of 300, 90 ps from their input to the leaf buffers').
# Each moved buffer of the last level with leaves more than 30 um away
# gets a copy on the same input net, just outside the same area nearest to
# those leaves and to the input's driver, and each leaf then takes the nearer
# of the two. Copies at the upper levels loaded the nets above them and made
# every branch about 15 ps later, so those levels are left whole.
set split_reach [dbu 30.0]
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {}
}

set splits 0
foreach entry $moved_buffers {
  lassign $entry inst box
  set here [$inst getLocation]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [load_pins $output_net]
  set upper 0
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
      incr upper
    }
  }
  if {$upper} continue
  set far {}
  foreach iterm $loads {
    if {[manhattan $here [[$iterm getInst] getLocation]] > $split_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] < 2} continue

  # Where most loads are far, the point nearest to all of them is the
  # buffer's own (clkbuf_5_23_0 in the build of 29ab5cc: 23 leaves 26 to
  # 60 um away, left whole). The copy then serves the farther half.
  if {[llength $far] > [llength $loads] / 2} {
    set keyed [lmap iterm $loads {list [manhattan $here [[$iterm getInst] getLocation]] $iterm}]
    set sorted [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
    set far [lrange $sorted 0 [expr {[llength $loads] / 2 - 1}]]
  }

  # Place the copy for the far loads, then give each load the nearer buffer
  # and place the copy once more for the loads that it keeps.
  set group $far
  set there {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set points [lmap iterm $group {[$iterm getInst] getLocation}]
    lappend points [driver_point $input_net]
    set there [best_point_outside $box $points]
    if {![llength $there]} break
    set group {}
    foreach iterm $loads {
      set point [[$iterm getInst] getLocation]
      if {[manhattan $there $point] < [manhattan $here $point]} {
        lappend group $iterm
      }
    }
    if {[llength $group] < 2} break
  }
  if {![llength $there] || [llength $group] < 2 || [llength $group] == [llength $loads]
      || [manhattan $there $here] < [dbu 20.0]} {
    puts "CTS: [$inst getName] not split: no place outside 20 um or more nearer its far loads"
    continue
  }

  set name "[$inst getName]_split"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  if {[$output_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$output_net getNonDefaultRule]
  }
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}$there
  $copy setPlacementStatus PLACED
  puts [format "CTS: %s split: %d of %d loads to a copy at (%.1f, %.1f), the rest at (%.1f, %.1f)" \
    [$inst getName] [llength $group] [llength $loads] \
    [um [lindex $there 0]] [um [lindex $there 1]] [um [lindex $here 0]] [um [lindex $here 1]]]
  incr splits
}
puts "CTS: $splits moved tree buffers split"

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# A macro's clock pin loads as much as 50 registers (25 fF), so each macro
# gets a BUFx12 of its own beside its clock pin. It was fed from the net that
# feeds most of the macro's input registers' drivers, so that the macro is
# clocked with them. Those drivers stood 7 to 85 um from the pin, and that
# wire hung on a leaf buffer (BUFx8): the SRAM pins were then the latest of
# the tree, 294 to 328 ps at SS on the placement estimate against a register
# mean of 286 and a latest register of 315. A BUFx12 beside the driver with
# the long wire to the pin on its output was later still (323 to 363 ps), as
# the pin's 25 fF then sits at the wire's far end. The buffer therefore
# stays beside the pin and is fed from the nearest of its input registers'
# feed nets, or, where that net's driver is more than 20 um away, from the
# core tree's nearest leaf net.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        if {[$driver findITerm $pin] ne "NULL"} {
          return [[$driver findITerm $pin] getNet]
        }
      }
    }
  }
  return NULL
}

# The net of the list whose driver is nearest to the point, and that distance
proc nearest_feed {nets point} {
  set best {}
  foreach net $nets {
    set there [driver_point $net]
    if {![llength $there]} continue
    set length [manhattan $there $point]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $net]
    }
  }
  return $best
}

set core_leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk [$inst getName]]} {
    lappend core_leaf_nets [[$inst findITerm Y] getNet]
  }
}
set feed_reach [dbu 20.0]

set sram_master [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {macro registers} $macro_registers {
  set feeds {}
  foreach register $registers {
    set feed [driver_input [[$register findITerm CLK] getNet]]
    if {$feed ne "NULL" && $feed ni $feeds} {
      lappend feeds $feed
    }
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_point [list [$pin_box xCenter] [$pin_box yCenter]]
  lassign [nearest_feed $feeds $pin_point] length feed
  set source "input registers' feed"
  if {$feed eq "" || $length > $feed_reach} {
    lassign [nearest_feed $core_leaf_nets $pin_point] length feed
    set source "nearest leaf net"
  }
  if {$feed eq ""} {
    error "no clock feed found for [$macro getName]"
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $buffer setLocation {*}$pin_point
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %-44s sram_clock_%d from %s, %s, driver %.1f um away" \
    [$macro getName] $index [$feed getName] $source [um $length]]
  incr index
}

# ------------------------------------------------------------------------------
# Root buffers at the clock pins
# ------------------------------------------------------------------------------

# The tree's root sits at the centre of its sinks, about 65 um from the pin,
# and the port's weak driver would charge that wire. A BUFx12 beside each
# clock pin in the north strip drives it instead.
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set trunk [odb::dbNet_create $block ${port}_root]
  $trunk setSigType CLOCK
  foreach iterm [load_pins $port_net] {
    $iterm disconnect
    $iterm connect $trunk
  }
  set buffer [odb::dbInst_create $block $sram_master ${port}_root]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $trunk
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xCenter] [expr {[$pin_box yCenter] - [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
}

detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Early drivers
# ------------------------------------------------------------------------------

# A few drivers land one tree level higher than the rest. Each driver whose
# registers see the core clock more than 15 ps before the mean gets a
# BUFx2 in front of it, in up to three rounds.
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

set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_arrivals core_clk slow] mean
  set late {}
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
    if {![llength $times] || [tcl::mathop::+ {*}$times] / [llength $times] > $mean - 15.0} continue

    set input [$driver findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
    set net [odb::dbNet_create $block clock_delay_$delays]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr delays
    lappend late [$driver getName]
  }
  puts [format "CTS: round %d, mean %.1f ps, %d drivers delayed" $round $mean [llength $late]]
  if {![llength $late]} break
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Fabric tree delayed to the core tree's insertion
# ------------------------------------------------------------------------------

# The fabric tree serves few registers and is about 140 ps shorter than the
# core tree. In shift mode both carry scan_clk, and every path between them
# would pay for that skew with hold buffers. BUFx2 stages in front of the
# fabric root buffer, in the north strip, bring its mean arrival to within
# 10 ps of the core's at the slow corner.
proc fabric_gap {} {
  lassign [clock_arrivals core_clk slow] core_mean
  lassign [clock_arrivals fabric_clk slow] fabric_mean
  return [list [expr {$core_mean - $fabric_mean}] $core_mean $fabric_mean]
}

set fabric_root [$block findInst fabric_clk_root]
set fabric_delays 0
proc add_fabric_delay {} {
  global block db fabric_root fabric_delays delay_master
  set input [$fabric_root findITerm A]
  set buffer [odb::dbInst_create $block $delay_master fabric_clk_delay_$fabric_delays]
  set net [odb::dbNet_create $block fabric_clk_delay_$fabric_delays]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$fabric_root getLocation]
  $buffer setPlacementStatus PLACED
  incr fabric_delays
}

# The newest stage feeds the root buffer directly; removing it joins the
# root to that stage's input again.
proc remove_fabric_delay {} {
  global block fabric_root fabric_delays
  incr fabric_delays -1
  set buffer [$block findInst fabric_clk_delay_$fabric_delays]
  set net [$block findNet fabric_clk_delay_$fabric_delays]
  set feed [[$buffer findITerm A] getNet]
  set input [$fabric_root findITerm A]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $feed
}

lassign [fabric_gap] gap core_mean fabric_mean
puts [format "CTS: fabric tree %.1f ps before the core tree (core %.1f, fabric %.1f)" $gap $core_mean $fabric_mean]
set stage_delay 0.0
for {set round 0} {$round < 6 && ($gap > 10.0 || $gap < -10.0)} {incr round} {
  # The first stage measures a stage's delay, the rest close the gap. A
  # stage measured on the first one can differ from the later ones by a ps,
  # and eight stages then overshoot by one: that one is taken off again.
  set count [expr {$stage_delay > 0 ? max(1, int(round(abs($gap) / $stage_delay))) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    if {$gap > 0} {
      add_fabric_delay
    } else {
      remove_fabric_delay
    }
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [fabric_gap] new_gap core_mean fabric_mean
  set stage_delay [expr {abs($gap - $new_gap) / $count}]
  set gap $new_gap
  puts [format "CTS: %d fabric delay stages, gap %.1f ps, %.1f ps a stage" $fabric_delays $gap $stage_delay]
}
if {$gap < -10.0 || $gap > 10.0} {
  error [format "CTS: fabric tree %.1f ps off the core tree after %d delay stages" $gap $fabric_delays]
}

# ------------------------------------------------------------------------------
# Scan chains by local clock driver
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] restitch.tcl]
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Reading the SDC again moves the port budgets to the tree's mean arrival.
# It also restores the platform's clock wire estimate, which is set back.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks {core_clk fabric_clk}
report_stage cts_tree

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

# Hold is repaired with 15 ps to spare, because signoff's extracted wires and
# its one-corner sessions differ from these estimates by a few ps.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_cts

# Tree buffers that legalization or repair put back into a channel or the
# hot spot are moved out once more.
set moved_again [move_out_of_keep_out]
if {$moved_again} {
  puts "CTS: $moved_again tree buffers moved out again"
  detailed_placement
  estimate_parasitics -placement
}

# Tree buffers left in the channels or the hot spot
set misplaced 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach box $keep_out {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr misplaced
      puts "CTS: tree buffer [$inst getName] in a channel or the hot spot"
      break
    }
  }
}
report_clock_latency -clocks core_clk -scenes slow
report_clock_latency -clocks core_clk -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_stage cts [list tree_buffers_in_keep_out $misplaced fabric_delay_stages $fabric_delays split_tree_buffers $splits]

if {$misplaced} {
  error "CTS: $misplaced tree buffers in a channel or the hot spot"
}
save_stage cts
