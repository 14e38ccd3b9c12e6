# ==============================================================================
# views_sdc.tcl           Mode constraints as written on the routed block
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode   $::env(RBT_VIEWS_MODE)
set corner $::env(RBT_VIEWS_CORNER)
read_process_libraries $corner
read_routed_block

# Mode constraints as the flow reads them
set ::clock_tree_built 1
read_sdc $::env(RBT_PROJECT)/constraints/rbt_$mode.sdc
sta::worst_slack_cmd max

write_sdc -no_timestamp -digits 4 $work/rbt_$mode.$corner.written.sdc

# ------------------------------------------------------------------------------
# Clock arrival at each reference pin
# ------------------------------------------------------------------------------

# A -max port delay counts from the late arrival at its reference pin and a
# -min delay from the early one. The slow corner gives the -max figures of
# the standalone SDC and the fast corner the -min figures.
set side [dict get {SS max FF min} $corner]
set channel [open $work/rbt_$mode.$corner.written.sdc]
set written [read $channel]
close $channel
set references [lsort -unique [regexp -all -inline -- \
  {-clock \[get_clocks \{\S+\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{[^\}]*\}\]} $written]]
if {![llength $references]} {
  error "no port delay with a reference pin in the written SDC"
}

# Arrival of each reference pin
set channel [open $work/rbt_$mode.$corner.reference.tsv w]
set done {}
foreach reference $references {
  regexp {get_clocks \{(\S+)\}.*get_pins \{([^\}]*)\}} $reference -> clock name
  if {[dict exists $done $clock,$name]} continue
  dict set done $clock,$name 1
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    error "no propagated $clock arrival at $name"
  }
  puts $channel [format "%s\t%s\t%s\t%.4f" $clock $name $side [tcl::mathfunc::$side {*}$arrivals]]
}
close $channel

# ------------------------------------------------------------------------------
# Port figures for the read-back check
# ------------------------------------------------------------------------------

set channel [open $work/rbt_$mode.$corner.ports.tsv w]
dict for {name figure} [port_figures $side] {
  puts $channel "$name\t$figure"
}
close $channel
