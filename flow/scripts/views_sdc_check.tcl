# ==============================================================================
# views_sdc_check.tcl     Read-back of a standalone SDC in a fresh session
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

set mode   $::env(RBT_VIEWS_MODE)
set corner $::env(RBT_VIEWS_CORNER)

# The file must read without a warning or an error, and with nothing
# sourced from outside it.
set sdc [expr {[info exists ::env(RBT_VIEWS_SDC)] ? $::env(RBT_VIEWS_SDC) : "$views/rbt_$mode.sdc"}]
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|read_sdc)\s} $text]} {
  error "$sdc reads another file"
}

# Routed block
read_process_libraries $corner
read_routed_block

tee -variable messages [list read_sdc $sdc]
set complaints [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
if {[llength $complaints]} {
  error "reading $sdc gave:\n[join $complaints \n]"
}
puts "Views: $sdc read without a warning"

# ------------------------------------------------------------------------------
# Port figures against the project's SDC
# ------------------------------------------------------------------------------

# The slow session compares the late side (setup) and the fast one the early
# side (hold), since the -max delays hold the slow corner's arrivals and the
# -min delays the fast corner's.
set side [dict get {SS max FF min} $corner]

# Figures of the project's SDC
set expected {}
set channel [open $work/rbt_$mode.$corner.ports.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name figure
  dict set expected $name $figure
}
close $channel

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Figures of the standalone SDC
set compared 0
set untimed  0
set worst    0.0
set misses   {}
dict for {name after} [port_figures $side] {
  if {![dict exists $expected $name]} {
    lappend misses "$name: no figure from the project's SDC"
    continue
  }
  set before [dict get $expected $name]
  dict unset expected $name
  if {![finite $before] || ![finite $after]} {
    if {$before ne $after} {
      lappend misses "$name: $after against $before"
    } else {
      incr untimed
    }
    continue
  }
  set difference [expr {abs($after - $before)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > 0.01} {
    lappend misses [format "%s: %.3f ps against %.3f ps" $name $after $before]
  }
  incr compared
}
foreach name [dict keys $expected] {
  lappend misses "$name: missing from the standalone session"
}
if {$compared == 0 || [llength $misses]} {
  error "rbt_$mode.sdc at $corner: $compared ports agree, [llength $misses] differ:\n[join [lrange $misses 0 19] \n]"
}
puts [format "Views: rbt_%s.sdc at %s: %d ports within %.4f ps of the project's SDC (%s input arrival, output slack), %d untimed in both" \
  $mode $corner $compared $worst $side $untimed]
