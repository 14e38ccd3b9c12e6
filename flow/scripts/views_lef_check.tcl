# ==============================================================================
# views_lef_check.tcl     Block abstract against the routed database
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

# Database and abstract in one session
read_db $input/final.odb
set block [ord::get_db_block]
set lef  [expr {[info exists ::env(RBT_VIEWS_LEF)] ? $::env(RBT_VIEWS_LEF) : "$views/rbt.lef"}]
read_lef -library $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library getName] eq [file rootname [file tail $lef]]} {
    set master [$library findMaster rbt]
  }
}
if {$master in {"" NULL}} {
  error "$lef holds no macro rbt"
}

# Faults and their print
set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc box_text {box} {
  return [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault "die does not start at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [um [$master getWidth]] by [um [$master getHeight]] against the die's [um [$die dx]] by [um [$die dy]]"
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "no pin $name"
    continue
  }
  incr signals
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault "$name is [$mterm getIoType], the block's port [$bterm getIoType]"
  }
  set use [expr {$name in {core_clk fabric_clk} ? "CLOCK" : "SIGNAL"}]
  if {[$mterm getSigType] ne $use} {
    fault "$name is USE [$mterm getSigType], not $use"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [box_text $box]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [box_text $box]
    }
  }
  if {[lsort $found] ne [lsort $expected]} {
    fault "$name at {[lsort $found]}, the block's port at {[lsort $expected]}"
  }
}
set mterms [llength [$master getMTerms]]
if {$mterms != $signals + 2} {
  fault "$mterms pins for $signals ports and two supplies"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# Every pin shape lies on an M9 strap of its net, and every feed point of
# the power stage lies in a pin shape.
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fault "no pin $net"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fault "$net is USE [$mterm getSigType], not $use"
  }

  # M9 straps of the net
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Pin shapes on the straps
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fault "$net has a shape off M9: [box_text $box]"
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $shape
      set on_strap 0
      foreach strap $straps {
        lassign $strap left bottom right top
        if {[lindex $shape 0] >= $left && [lindex $shape 1] >= $bottom && [lindex $shape 2] <= $right && [lindex $shape 3] <= $top} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        fault "$net shape [box_text $box] is on no M9 strap of $net"
      }
    }
  }

  # Feed points of the power stage
  set channel [open $input/$net.feeds]
  set feeds [split [string trim [read $channel]] \n]
  close $channel
  set covered 0
  foreach feed $feeds {
    lassign [split $feed ,] x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    foreach shape $shapes {
      lassign $shape left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        incr covered
        break
      }
    }
  }
  if {$covered != [llength $feeds] || ![llength $feeds]} {
    fault "$net covers $covered of [llength $feeds] feed points"
  }
  puts "Views: $net [llength $shapes] shapes on M9 over [llength $feeds] feed points"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
    fault "obstruction on $layer"
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    fault "no obstruction over the whole block on $layer"
  }
}

if {[llength $faults]} {
  error "$lef: [llength $faults] faults:\n[join [lrange $faults 0 29] \n]"
}
puts "Views: $lef matches the database: $signals signal pins, VDD and VSS on M9, obstructions on M1 to M9"
