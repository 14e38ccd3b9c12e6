# ==============================================================================
# scan.tcl                Scan flop swap and clock gate test enables
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage power
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops kept out of the chains
# ------------------------------------------------------------------------------

# Flops with an asynchronous clear (the reset synchronizers and the AHB early
# capture flop) have no scan twin and stay as they are. The first stage of a
# crossing synchronizer, rbt_sync's capture_q, samples the other clock domain
# and is not scanned either. Its later stages (stage_q) are scan flops.
proc is_first_stage {inst} {
  return [regexp {_sync\.capture_q} [string map {\\ {}} [$inst getName]]]
}

# ------------------------------------------------------------------------------
# Swap DFFHQN to SDFH
# ------------------------------------------------------------------------------

# SDFH has the DFFHQN pins plus SE and SI, so the instance is rebuilt under its
# own name with the same connections. SI is joined by the chain stage.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  if {[is_first_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped to SDFH"
foreach name [lsort $kept] {
  puts "Scan: synchronizer first stage not scanned: $name"
}
foreach inst [$block getInsts] {
  if {[string match DFFASR* [[$inst getMaster] getName]]} {
    puts "Scan: asynchronous flop not scanned: [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------------------

# Synthesis tied the SE pin of every inferred clock gate low; scan_en opens
# them all during shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "Scan: $gates clock gate test enables moved to scan_en"

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
save_stage scan
