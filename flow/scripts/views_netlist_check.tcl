# ==============================================================================
# views_netlist_check.tcl Instance counts of the netlists against the database
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

read_db $input/final.odb
set block [ord::get_db_block]

set all      0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr all
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
  }
}

set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] 1
  }
}

# An instance line starts with a master's name, then the instance's name.
proc count_instances {path masters} {
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s+\(} $line -> master] && [dict exists $masters $master]} {
      incr count
    }
  }
  close $channel
  return $count
}

set functional [expr {[info exists ::env(RBT_VIEWS_FUNCTIONAL)] ? $::env(RBT_VIEWS_FUNCTIONAL) : "$views/rbt.v"}]
set complete   [expr {[info exists ::env(RBT_VIEWS_PHYSICAL)] ? $::env(RBT_VIEWS_PHYSICAL) : "$views/rbt_physical.v"}]
foreach {path count} [list $functional [expr {$all - $physical}] $complete $all] {
  set found [count_instances $path $masters]
  if {$found != $count} {
    error "$path holds $found instances, the database $count"
  }
  puts "Views: $path holds $found instances"
}
