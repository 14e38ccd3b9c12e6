# ==============================================================================
# check_floorplan.tcl     Floorplan and scan targets of a placed database
# ==============================================================================
# openroad -exit -no_init -db build/stages/detail.odb scripts/check_floorplan.tcl

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no placed database is loaded (give it with -db)"
  exit 1
}
set project [file normalize [file dirname [info script]]/..]
set stages  [expr {[info exists ::env(RBT_STAGES)] ? $::env(RBT_STAGES) : "$project/build/stages"}]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set halo        2.0

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {$die_width / $die_height}]
check [expr {abs($ratio - 1.4) <= 0.005}] [format "outline %.3f x %.3f um, ratio %.4f (1.4)" $die_width $die_height $ratio]

# The flow sizes the core from the synthesized area at 52%
set floorplan_script [open $project/flow/scripts/floorplan.tcl]
set text [read $floorplan_script]
close $floorplan_script
set setting [expr {[regexp {set utilization\s+([0-9.]+)} $text -> value] ? $value : "none"}]
check [expr {$setting eq "0.52"}] "flow starting utilization setting $setting (0.52)"

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= 0.50 && $utilization <= 0.70}] \
  [format "placed utilization %.1f%% of the core (52%% at the start, at most 70%%)" [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Macros: orientation, bank array, keep-outs
# ------------------------------------------------------------------------------

set banks   {}
set records {}
foreach inst $macros {
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "macro [$inst getName] orientation $orient (R0 or MY)"
  set box [$inst getBBox]
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "macro [$inst getName] inside the core"
  switch -- [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeram7_64x28 { lappend records $inst }
  }
}
check [expr {[llength $banks] == 8 && [llength $records] == 4}] \
  "[llength $banks] fakeram_256x64 banks (8), [llength $records] fakeram7_64x28 record memories (4)"

# Two rows of four banks: mirrored west and plain east bank of each pair face
# a 16 um channel, pairs stand back to back 4 um apart, rows 8 um apart.
set rows [dict create]
foreach bank $banks {
  dict lappend rows [[$bank getBBox] yMin] $bank
}
set row_bottoms [lsort -integer [dict keys $rows]]
check [expr {[llength $row_bottoms] == 2}] "banks stand in [llength $row_bottoms] rows (2)"
set channels {}
foreach bottom $row_bottoms {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
  if {[llength $row] != 4} {
    check 0 "row at y [format %.3f [um $bottom]] holds [llength $row] banks (4)"
    continue
  }
  set orients [lmap bank $row {$bank getOrient}]
  check [expr {$orients eq {MY R0 MY R0}}] "row at y [format %.3f [um $bottom]] orientations $orients (MY R0 MY R0)"
  foreach {west east} {0 1 2 3} {
    set west_box [[lindex $row $west] getBBox]
    set east_box [[lindex $row $east] getBBox]
    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check [expr {$gap >= 16.0 && $gap <= 16.1}] [format "pair channel %.3f um (16)" $gap]
    lappend channels [list [expr {[um [$west_box xMax]] + $halo}] [um [$west_box yMin]] \
                           [expr {[um [$east_box xMin]] - $halo}] [um [$west_box yMax]]]
  }
  set back [um [expr {[[[lindex $row 2] getBBox] xMin] - [[[lindex $row 1] getBBox] xMax]}]]
  check [expr {$back >= 4.0 && $back <= 4.1}] [format "pair backs %.3f um apart (4)" $back]
}
if {[llength $row_bottoms] == 2} {
  set lower [lindex [dict get $rows [lindex $row_bottoms 0]] 0]
  set gap [um [expr {[lindex $row_bottoms 1] - [[$lower getBBox] yMax]}]]
  check [expr {$gap >= 8.0 && $gap <= 8.1}] [format "bank rows %.3f um apart (8)" $gap]
}

foreach record $records {
  check [expr {[$record getOrient] eq "MY" && [um [[$record getBBox] xMax]] <= [um [$core xMin]] + 22.0}] \
    "record memory [$record getName] in the west strip with pins facing east"
}

# No cell inside a halo, no two macros' halos overlapping
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside a macro halo of $halo um"

set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set gap_x [expr {max([[$b getBBox] xMin] - [[$a getBBox] xMax], [[$a getBBox] xMin] - [[$b getBBox] xMax])}]
    set gap_y [expr {max([[$b getBBox] yMin] - [[$a getBBox] yMax], [[$a getBBox] yMin] - [[$b getBBox] yMax])}]
    if {max($gap_x, $gap_y) < round(2 * $halo * [$block getDbUnitsPerMicron])} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "$overlaps macro pairs closer than two halos"

# ------------------------------------------------------------------------------
# Channel utilization (placeable part of each pair channel)
# ------------------------------------------------------------------------------

set channel_limit 0.70
foreach channel $channels {
  lassign $channel left bottom right top
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      set used [expr {$used + [area_um2 $master]}]
    }
  }
  set fill [expr {$used / (($right - $left) * ($top - $bottom))}]
  check [expr {$fill <= $channel_limit}] [format "channel at (%.1f, %.1f) %.1f%% full (at most %.0f%%)" \
    $left $bottom [expr {100 * $fill}] [expr {100 * $channel_limit}]]
}

# ------------------------------------------------------------------------------
# Hot spot density
# ------------------------------------------------------------------------------

set keep_out 0.0
foreach macro $macros {
  set master [$macro getMaster]
  set keep_out [expr {$keep_out + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
}
set average [expr {$cell_area / ($core_area - $keep_out)}]
set region [$block findRegion hot_spot]
if {$region eq "NULL"} {
  check 0 "hot spot region present"
} else {
  # The region is two boxes, below and above the band that carries the row
  # gap across the east region; the density is taken over both.
  set boxes [$region getBoundaries]
  set used 0.0
  set region_area 0.0
  foreach box $boxes {
    set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set used [expr {$used + [area_um2 $master]}]
        break
      }
    }
  }
  set density [expr {$used / $region_area}]
  check [expr {$density <= $average + 0.01}] [format "hot spot density %.1f%%, average outside macros %.1f%%" \
    [expr {100 * $density}] [expr {100 * $average}]]
}

# ------------------------------------------------------------------------------
# Pins and routing layers
# ------------------------------------------------------------------------------

proc expected_side {name} {
  foreach {pattern side} {
    cmd_*  west  disp_* west
    be_*   south l2_*   south
    d2d_*  east
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return north
}

set tech [[ord::get_db] getTech]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side unknown
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {$side ne [expected_side $name]} {
        lappend misplaced "$name ($side)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins $name
      }
    }
  }
}
check [expr {![llength $misplaced]}] "pins on their edges; misplaced: [lrange $misplaced 0 9]"
check [expr {![llength $high_pins]}] "pins on M7 or below; above: [lrange $high_pins 0 9]"

set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name  [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
check [expr {$top_name eq "M7" && [$block getMinRoutingLayer] >= 1}] "signal routing layers up to $top_name (M7)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# The next scan input on a net: a scan flop's SI or the lockup latch's D,
# looked for behind any buffers that repair has added
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set found [scan_load [[$inst findITerm Y] getNet]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# The net that reaches a port, through buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    check 0 "chain $chain: no scan_in port"
    continue
  }
  set net [$port getNet]
  set flops 0
  set latches 0
  set domains {}
  set ok 1
  while {1} {
    set load [scan_load $net]
    if {$load eq ""} break
    set inst [$load getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      lappend domains latch
    } else {
      incr flops
      lappend domains [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm QN] getNet]
    }
    if {$flops > 100000} {
      set ok 0
      break
    }
  }
  set ends [reaches_port $net "scan_out\[$chain\]"]
  check [expr {$ok && $ends}] "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $flops flops"

  # Domains run core, then at most one lockup latch and the fabric tail
  set pattern [regsub -all {(core_clk )+} "[join $domains " "] " "C "]
  set pattern [regsub -all {(fabric_clk )+} $pattern "F "]
  set pattern [string trim $pattern]
  check [expr {$pattern in {C {C latch F}}}] "chain $chain domain order: $pattern"
  lappend lengths $flops
  incr chained $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# Unscanned flops: only those with an asynchronous clear (reset synchronizers,
# AHB early capture) and the synchronizers' first stages
set unscanned {}
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  lappend unscanned [$inst getName]
  if {![string match DFFASR* $master] && ![string match {*_sync.capture_q*} [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
check [expr {![llength $stray]}] "[llength $unscanned] flops not scanned, all asynchronous or synchronizer first stages; others: [lrange $stray 0 9]"

# Synchronizer first stages sample the other domain and stay out of scan
set first_stages {}
set scanned_first {}
foreach inst [$block getInsts] {
  if {![string match {*_sync.capture_q*} [$inst getName]]} continue
  lappend first_stages [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scanned_first [$inst getName]
  }
}
check [expr {[llength $first_stages] == 5 && ![llength $scanned_first]}] \
  "[llength $first_stages] synchronizer first stages (5), scanned: [lrange $scanned_first 0 9]"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {[llength $lengths] == 8 && $spread <= 1}] "8 chains balanced within one flop: $lengths"
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# A checkerboard on a 50 um grid centred on the die: the nearest bump of the
# other rail is 50 um away, and no bump of the same rail is nearer than 70 um.
set bumps {}
foreach net {VDD VSS} {
  if {![file exists $stages/$net.vsrc]} {
    check 0 "bump file $stages/$net.vsrc"
    continue
  }
  set channel [open $stages/$net.vsrc]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] x y
    lappend bumps [list $net $x $y]
  }
  close $channel
}
set pitch_ok [expr {[llength $bumps] >= 2}]
set sum_x 0.0
set sum_y 0.0
foreach a $bumps {
  lassign $a net x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  set other 1e9
  set same  1e9
  foreach b $bumps {
    if {$a eq $b} continue
    set distance [expr {hypot([lindex $b 1] - $x, [lindex $b 2] - $y)}]
    if {[lindex $b 0] eq $net} {
      set same [expr {min($same, $distance)}]
    } else {
      set other [expr {min($other, $distance)}]
    }
  }
  if {abs($other - 50.0) > 0.01 || $same < 70.0} {
    set pitch_ok 0
  }
}
check $pitch_ok "[llength $bumps] bumps, VDD and VSS alternating at 50 um"
if {[llength $bumps]} {
  set off_x [expr {$sum_x / [llength $bumps] - $die_width / 2.0}]
  set off_y [expr {$sum_y / [llength $bumps] - $die_height / 2.0}]
  check [expr {abs($off_x) < 0.01 && abs($off_y) < 0.01}] [format "bump grid centred on the die (off by %.3f, %.3f um)" $off_x $off_y]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
