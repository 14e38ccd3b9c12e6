# ==============================================================================
# restitch.tcl            Scan chains reordered by local clock driver
# ==============================================================================

# Sourced by cts.tcl once the tree is built and before timing repair. Chains
# stitched by placement alone cross between local clock drivers, and each
# such Q to SI hop carries the drivers' skew, which hold repair then pays for
# with buffers. Here consecutive flops share a driver wherever the balance
# allows.

set chain_count 8

# ------------------------------------------------------------------------------
# Scan flops by clock domain and local driver
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock port behind a net, through the tree, the gates and the delays
proc port_behind {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set groups [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [driver_of $clock_net]
  if {$driver eq "NULL"} {
    error "restitch: scan flop [$inst getName] has an undriven clock"
  }
  set port [port_behind $clock_net]
  if {$port ni {core_clk fabric_clk}} {
    error "restitch: scan flop [$inst getName] is not clocked from a clock port"
  }
  dict lappend groups [list $port [$driver getName]] $inst
  dict set domain_of [$driver getName] $port
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Drivers in a serpentine over bands of 20 um, south to north, alternating
# direction, and each driver's flops in the band's direction
set driver_band 20.0
proc chain_order {groups port} {
  global driver_band block
  set keyed {}
  dict for {key flops} $groups {
    lassign $key group_port driver_name
    if {$group_port ne $port} continue
    lassign [[$block findInst $driver_name] getLocation] x y
    set band [expr {int([um $y] / $driver_band)}]
    set direction [expr {$band % 2 ? -1 : 1}]
    lappend keyed [list $band [expr {$direction * [um $x]}] $driver_name $direction $flops]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lassign $entry band along driver_name direction flops
    set members [lmap inst $flops {
      list [expr {$direction * [um [lindex [$inst getLocation] 0]]}] [$inst getName] $inst
    }]
    foreach member [lsort -index 0 -real [lsort -index 1 $members]] {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}
set core_order   [chain_order $groups core_clk]
set fabric_order [chain_order $groups fabric_clk]

# The last chain ends on the AHB state register, so that the flop that
# scan_out[7] crosses from does not depend on placement.
set tail_index [lsearch -glob [lmap inst $fabric_order {string map {\\ {}} [$inst getName]}] {u_ahb.state_q\[0\]*}]
if {$tail_index < 0} {
  error "restitch: no scan flop u_ahb.state_q\[0\] on the fabric clock"
}
set tail [lindex $fabric_order $tail_index]
set fabric_order [concat [lreplace $fabric_order $tail_index $tail_index] [list $tail]]

# Chains balanced to within one flop, the fabric flops at the tail of the
# last one behind the lockup latch
set total [expr {[llength $core_order] + [llength $fabric_order]}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {$chain == $chain_count - 1} {
    set length [expr {$length - [llength $fabric_order]}]
  }
  lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}

# No chain may end on a synchronizer's stage, since scan_out would then be
# a second path out of the synchronizer. Its first stage is not scanned, so
# only the later ones can come last.
proc sync_stage {inst} {
  return [regexp {_sync\.(capture_q|stage_q)} [string map {\\ {}} [$inst getName]]]
}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set flops [lindex $chains $chain]
  if {[sync_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    lset chains $chain $flops
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# Old scan connections off, and buffers that served only them removed
set old_nets {}
set renamed_ends 0
foreach flops [concat $chains [list $fabric_order]] {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
    }
    $si disconnect
  }
}
set latch [$block findInst scan_lockup]
if {$latch eq "NULL"} {
  error "restitch: no lockup latch scan_lockup"
}
lappend old_nets [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "restitch: scan_out\[$chain\] is not connected"
  }
  lappend old_nets $net
  $port disconnect
  # The old chain end's net keeps its functional loads. Left with the port's
  # name, write_verilog would write it as the port's bit and join it to the
  # new chain end, so it takes the name with the brackets spelled out.
  if {[$net getName] eq [$port getName]} {
    set name "scan_out_${chain}_net"
    if {[$block findNet $name] ne "NULL"} {
      error "restitch: cannot rename [$net getName] to $name, which exists"
    }
    $net rename $name
    if {[$net getName] ne $name} {
      error "restitch: renaming [$port getName]'s old net to $name failed"
    }
    incr renamed_ends
  }
}
puts "Restitch: $renamed_ends old chain-end nets renamed apart from their scan_out ports"

set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend old_nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

set report [open $stages/scan_chains.txt w]
puts $report "# Generated by flow/scripts/restitch.tcl: scan_in, the cells in shift order, scan_out."
puts $report "# SDFH has only QN, so each flop inverts the shifted bit; the lockup latch does not."
set hops 0
set shared 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  puts $report "chain $chain scan_in\[$chain\]"
  set count 0
  set previous ""
  foreach inst [expr {$chain == $chain_count - 1 ? [concat $flops [list $latch] $fabric_order] : $flops}] {
    if {$inst eq $latch} {
      [$latch findITerm D] connect $net
      set net [[$latch findITerm Q] getNet]
      puts $report "  scan_lockup"
      set previous ""
      continue
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "  [string map {\\ {}} [$inst getName]]"
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$previous ne ""} {
      incr hops
      if {$driver eq $previous} {
        incr shared
      }
    }
    set previous $driver
    incr count
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts $report "  scan_out\[$chain\]"
  puts "Restitch: chain $chain has $count flops"
}
close $report
puts [format "Restitch: %d of %d flop-to-flop hops share a local clock driver, %d old scan buffers removed" \
  $shared $hops $removed]
