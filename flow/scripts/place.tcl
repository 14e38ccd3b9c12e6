# ==============================================================================
# place.tcl               Hot-spot region and global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage scan
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Average density outside the macros
# ------------------------------------------------------------------------------

set halo       2.0
set cell_area  0.0
set keep_out   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set keep_out [expr {$keep_out + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keep_out}]
set average   [expr {$cell_area / $free_area}]
puts [format "Place: cells %.1f um2 over %.1f um2 outside the macros, average density %.3f" \
  $cell_area $free_area $average]

# ------------------------------------------------------------------------------
# Scoreboard, matcher and age arbiter
# ------------------------------------------------------------------------------

# The busiest and densest logic of the block draws the most current, so it is
# held in the east region between a VDD and a VSS bump, at no more than the
# average density.
set hot_prefixes {}
set channel [open $stages/instances.txt]
while {[gets $channel line] >= 0} {
  lassign $line module path
  if {$module eq "rbt_scoreboard"} {
    lappend hot_prefixes [string map {[ \\[ ] \\]} $path].
  }
}
close $channel
set hot_cells {}
set hot_area  0.0
foreach inst [$block getInsts] {
  foreach prefix $hot_prefixes {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend hot_cells $inst
      set master [$inst getMaster]
      set hot_area [expr {$hot_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}
if {![llength $hot_cells]} {
  error "no cell of rbt_scoreboard found (instances: $hot_prefixes)"
}

# Flat synthesis names only the flops. The matcher, age matrix and next-state
# logic are the combinational fan-in of their data pins, and join the region
# too: with the flops alone inside it, every one of their nets crossed its
# edge, and global routing overflowed along the region's boundary.
set data_pins {}
foreach inst $hot_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend data_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set flop_count [llength $hot_cells]
foreach cell [get_fanin -to $data_pins -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  # The fan-in reaches the top cell through test_mode, which is not held at
  # a constant in the flow.
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
  lappend hot_cells $inst
  set hot_area [expr {$hot_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cone_count [expr {[llength $hot_cells] - $flop_count}]

# The debug view (rbt_regs) muxes every entry's fields into a few capture
# registers. Placed away from the scoreboard, that mux drew some 2,600 nets
# across the last bank column, where only M6 runs east to west, and global
# routing overflowed there. The mux and its capture registers join the hot
# spot, so that only the captured fields leave it.
set view_pins {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend view_pins [sta::find_pin "[$inst getName]/D"]
  }
}
set view_cone [dict create]
foreach cell [get_fanin -to $view_pins -flat -only_cells] {
  dict set view_cone [get_full_name $cell] 1
}
set flop_outputs [lmap inst [lrange $hot_cells 0 [expr {$flop_count - 1}]] {sta::find_pin "[$inst getName]/QN"}]
set in_hot [dict create]
foreach inst $hot_cells {
  dict set in_hot [$inst getName] 1
}
set view_count 0
foreach cell [get_fanout -from $flop_outputs -flat -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $in_hot $name]} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]]} continue
  set capture [expr {[string match u_regs.* $name] && [regexp {^SDF} [$master getName]]}]
  if {!$capture && ![dict exists $view_cone $name]} continue
  if {!$capture && [regexp {^(SDF|DFF)} [$master getName]]} continue
  lappend hot_cells $inst
  dict set in_hot $name 1
  set hot_area [expr {$hot_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr view_count
}
puts [format "Place: hot spot %d flops, %d cells of their fan-in, %d of the debug view" \
  $flop_count $cone_count $view_count]

# East region: east of the bank array and its halo
set east_left 0.0
foreach inst [macros_of fakeram_256x64] {
  set east_left [expr {max($east_left, [um [[$inst getBBox] xMax]] + $halo)}]
}
set east_right [um [$core xMax]]

# Bumps from the power stage; the hot spot centres on the midpoint of the
# adjacent VDD and VSS pair nearest the middle of the east region.
proc read_pads {file} {
  set pads {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lappend pads [lrange [split $line ,] 0 1]
  }
  close $channel
  return $pads
}
set east_middle [list [expr {($east_left + $east_right) / 2.0}] [expr {[um [$core yMin]] + [um [$core dy]] / 2.0}]]
set best {}
foreach vdd [read_pads $stages/VDD.vsrc] {
  foreach vss [read_pads $stages/VSS.vsrc] {
    lassign $vdd x0 y0
    lassign $vss x1 y1
    if {abs(hypot($x1 - $x0, $y1 - $y0) - 50.0) > 0.01} continue
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set distance [expr {hypot($x - [lindex $east_middle 0], $y - [lindex $east_middle 1])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
}
if {![llength $best]} {
  error "no VDD and VSS bumps are 50 um apart"
}
lassign $best distance centre_x centre_y

# The region spans the east region and holds as much area as the average
# density needs. It is exclusive, so the hot spot holds its own cells alone
# and at that density.
set target_density 0.60
set region_width  [expr {$east_right - $east_left}]
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
# Taps stand in the region too, at their share of the free area.
set region_height [expr {$hot_area / ($average - $tap_area / $free_area) / $region_width}]

# The clock tree's branches run along the north and south strips and the row
# gap between the bank rows, and no tree buffer above the leaf level stands
# in the hot spot. One region as tall as the east region left the strips as
# the only places for those buffers east of the banks, and their leaf
# buffers up to 60 um into the region were the latest of the tree. The row
# gap therefore runs on across the east region as a band outside the hot
# spot, which is split into a box below the band and one above it, with the
# same area in all.
set lower_row_top  ""
set upper_row_base ""
set bank_bases [lsort -real -unique [lmap inst [macros_of fakeram_256x64] {um [[$inst getBBox] yMin]}]]
set row_split  [expr {([lindex $bank_bases 0] + [lindex $bank_bases end]) / 2.0}]
foreach inst [macros_of fakeram_256x64] {
  set box [$inst getBBox]
  if {[um [$box yMin]] < $row_split} {
    set top [um [$box yMax]]
    set lower_row_top [expr {$lower_row_top eq "" ? $top : max($lower_row_top, $top)}]
  } else {
    set base [um [$box yMin]]
    set upper_row_base [expr {$upper_row_base eq "" ? $base : min($upper_row_base, $base)}]
  }
}
if {$lower_row_top eq "" || $upper_row_base eq "" || $upper_row_base <= $lower_row_top} {
  error "no row gap between the bank rows (lower top $lower_row_top, upper base $upper_row_base)"
}
set band_bottom $lower_row_top
set band_top    $upper_row_base
set span [expr {$region_height + $band_top - $band_bottom}]
set region_bottom [expr {max([um [$core yMin]], $centre_y - $span / 2.0)}]
set region_top    [expr {min([um [$core yMax]], $region_bottom + $span)}]
set region_bottom [expr {$region_top - $span}]
if {$region_bottom >= $band_bottom || $region_top <= $band_top} {
  error [format "hot spot (%.2f to %.2f) does not reach past the row gap (%.2f to %.2f)" \
    $region_bottom $region_top $band_bottom $band_top]
}

set region [odb::dbRegion_create $block hot_spot]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $east_left] [dbu $region_bottom] [dbu $east_right] [dbu $band_bottom]
odb::dbBox_create $region [dbu $east_left] [dbu $band_top] [dbu $east_right] [dbu $region_top]
set group [odb::dbGroup_create $region hot_spot]
foreach inst $hot_cells {
  $group addInst $inst
}
puts [format "Place: hot spot %d cells, %.1f um2, region (%.2f %.2f) (%.2f %.2f) and (%.2f %.2f) (%.2f %.2f) about bumps' midpoint (%.2f, %.2f)" \
  [llength $hot_cells] $hot_area $east_left $region_bottom $east_right $band_bottom \
  $east_left $band_top $east_right $region_top $centre_x $centre_y]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The band is kept free of cells during global placement. Left open, it drew
# the cells that talk to both boxes and was packed at 92 to 101% in 5 um bins
# along its length (build of 813179a, against at most 89% anywhere in the
# build of 29ab5cc); the detailed router then still had 13,759 violations
# after its third pass, and that run was stopped. The blockage is removed
# with the fence, so that tree and repair buffers can stand in the band.
set band_blockage [odb::dbBlockage_create $block [dbu $east_left] [dbu $band_bottom] [dbu $east_right] [dbu $band_top]]

global_placement -timing_driven -density $target_density -skip_io

odb::dbBlockage_destroy $band_blockage

# The fence has served. Repair buffers join no group, so its members are
# released and the region left open before they are placed, rather than
# pushing them out of the hot spot. The region stays as the hot spot's record.
odb::dbGroup_destroy $group
$region setRegionType INCLUSIVE

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
