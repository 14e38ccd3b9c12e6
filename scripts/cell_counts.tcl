# ==============================================================================
# cell_counts.tcl         Cell counts of the synthesized and final netlists
# ==============================================================================
# openroad -exit -no_init -threads 1 scripts/cell_counts.tcl
# (RBT_STAGES names the stage folder, build/stages by default)

set stages [expr {[info exists ::env(RBT_STAGES)] ? $::env(RBT_STAGES) : "build/stages"}]
set synth_file $stages/rbt_synth.v
set final_file $stages/final.odb
foreach file [list $synth_file $final_file] {
  if {![file exists $file]} {
    puts "Error: missing $file"
    exit 1
  }
}

read_db $final_file
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

# The netlist is one flat module, one instance per statement. Every master
# must be known to the final database, so a line read wrongly stops here.
set synth_names [dict create]
set synth_total 0
set synth_macros 0
set synth_buffers 0
set synth_ties 0
set synth_flops 0
set channel [open $synth_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name name]} continue
  if {$master_name in {module input output inout wire assign}} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "Error: $synth_file: unknown master $master_name in: $line"
    exit 1
  }
  dict set synth_names [string map {\\ {}} $name] 1
  if {[$master isBlock]} {
    incr synth_macros
    continue
  }
  incr synth_total
  if {[string match BUF* $master_name]} {
    incr synth_buffers
  } elseif {[string match TIE* $master_name]} {
    incr synth_ties
  } elseif {[regexp {^(S?DFF|SDF)} $master_name]} {
    incr synth_flops
  }
}
close $channel
if {$synth_total == 0} {
  puts "Error: no cell read from $synth_file"
  exit 1
}

# ------------------------------------------------------------------------------
# Final database by the names the flow gives
# ------------------------------------------------------------------------------

# Name patterns of the cells that each stage adds, in the order tried
set patterns {
  clock_tree   {^clkbuf_}                          "tree buffers (clock_tree_synthesis)"
  clock_tree   {^clkload[0-9]+$}                   "tree dummy loads (clock_tree_synthesis)"
  clock_tree   {^(core|fabric)_clk_group_[0-9]+$}  "local drivers (cts.tcl)"
  clock_tree   {_part[0-9]+$}                      "clock gate copies (cts.tcl)"
  clock_tree   {^sram_clock_[0-9]+$}               "SRAM clock buffers (cts.tcl)"
  clock_tree   {^(core|fabric)_clk_root$}          "root buffers (cts.tcl)"
  clock_tree   {^clock_delay_[0-9]+$}              "early-driver delays (cts.tcl)"
  clock_tree   {^routed_clock_delay_[0-9]+$}       "early-driver delays on the global route (grt.tcl)"
  clock_tree   {^fabric_clk_delay_[0-9]+$}         "fabric tree delays (cts.tcl)"
  hold         {^hold[0-9]+$}                      "repair_timing -hold (cts, shift_hold, grt)"
  hold         {^hold_mend_[0-9]+$}                "endpoint mending (hold.tcl)"
  ports        {^(input|output)[0-9]+$}            "buffer_ports (grt.tcl)"
  repair       {^(wire|load_slew|max_cap|max_length|split|rebuffer|clone|gate_clone)[0-9]+$} \
                                                   "repair_design and repair_timing"
  repair       {^slew_repeater_[0-9]+$}            "slew repeaters (eco_round.tcl)"
  scan         {^scan_lockup$}                     "lockup latch (chains.tcl)"
}

set groups {logic clock_tree hold ports repair scan taps fill macros unknown}
foreach group $groups {
  set count($group) 0
  set area($group) 0.0
}
set detail [dict create]
set unknown_names {}
set synth_kept 0
set fill_decap 0
set final_flops 0
set final_buffers 0
set final_ties 0
set micron [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type   [$master getType]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]

  set group ""
  set how ""
  if {[$master isBlock]} {
    set group macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set group taps
    set how [expr {[string match PHY_EDGE_ROW_* $name] ? "row ends (tapcell -endcap_master)" : "taps every 25 um (tapcell)"}]
  } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
    set group fill
    set how [expr {[string match DECAP* $master_name] ? "decap (filler_placement)" : "filler (filler_placement)"}]
  } elseif {[dict exists $synth_names $name]} {
    set group logic
    set how "synthesized, name kept"
    incr synth_kept
  } elseif {[string match TIE* $master_name]} {
    set group logic
    set how "tie copies (repair_tie_fanout)"
  } else {
    foreach {candidate pattern text} $patterns {
      if {[regexp $pattern $name]} {
        set group $candidate
        set how $text
        break
      }
    }
  }
  if {$group eq ""} {
    set group unknown
    if {[llength $unknown_names] < 10} {
      lappend unknown_names "$name ($master_name)"
    }
  }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
  if {$how ne ""} {
    dict incr detail "$group|$how"
  }
  if {$group eq "logic"} {
    if {[regexp {^(S?DFF|SDF)} $master_name]} {
      incr final_flops
    } elseif {[string match BUF* $master_name]} {
      incr final_buffers
    } elseif {[string match TIE* $master_name]} {
      incr final_ties
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set titles {
  logic      "logic from synthesis"
  clock_tree "clock tree"
  hold       "hold buffers"
  ports      "port buffers"
  repair     "slew, load and setup buffers"
  scan       "scan lockup latch"
  taps       "taps"
  fill       "fill and decap"
  macros     "SRAM macros"
  unknown    "not classified"
}

puts ""
puts "Synthesized netlist $synth_file"
puts [format "  %-44s %8d" "standard cells (synth_cells)" $synth_total]
puts [format "  %-44s %8d" "logic cells, buffers and ties aside" [expr {$synth_total - $synth_buffers - $synth_ties}]]
puts [format "  %-44s %8d" "  of which flops" $synth_flops]
puts [format "  %-44s %8d" "buffers" $synth_buffers]
puts [format "  %-44s %8d" "ties" $synth_ties]
puts [format "  %-44s %8d" "macros" $synth_macros]
puts ""
puts "Final database $final_file"
puts [format "  %-44s %8s %10s" "group" "cells" "area um2"]
set standard 0
set standard_area 0.0
foreach group $groups {
  puts [format "  %-44s %8d %10.1f" [dict get $titles $group] $count($group) $area($group)]
  foreach key [lsort [dict keys $detail "$group|*"]] {
    puts [format "      %-40s %8d" [lindex [split $key |] 1] [dict get $detail $key]]
  }
  if {$group ni {taps fill macros}} {
    incr standard $count($group)
    set standard_area [expr {$standard_area + $area($group)}]
  }
}
puts [format "  %-44s %8d %10.1f" "standard cells, taps and fill aside" $standard $standard_area]
puts [format "  %-44s %8d" "  logic flops" $final_flops]
puts [format "  %-44s %8d" "  logic buffers and ties" [expr {$final_buffers + $final_ties}]]
puts [format "  %-44s %8d" "synthesized cells no longer present" [expr {$synth_total - $synth_kept}]]

if {$count(unknown)} {
  puts "Error: $count(unknown) cells match no pattern of the flow, for example: [join $unknown_names {, }]"
  exit 1
}
