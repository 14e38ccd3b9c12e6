# ==============================================================================
# shift_hold.tcl          Shift-mode hold repair after the clock tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold.tcl]

set reports $stages/reports
file mkdir $reports

# In shift mode one clock, scan_clk, drives both trees. The tree stage
# delays the fabric root until the fabric tree's mean arrival is within
# 10 ps of the core tree's at SS, but single registers of the two trees
# still differ by up to the trees' spread, so a few paths can miss hold in
# this mode alone: the bridge's crossings, which the functional mode leaves
# asynchronous, and the reset ports' removal checks, timed here against
# scan_clk. The functional constraints cannot show these misses, so this
# session reads the shift constraints alone: OpenSTA cannot switch modes
# within a session. The margin is the functional repair's, since most paths
# are timed in both modes and a larger one here buffers thousands of them.
read_corner_libraries
read_db $stages/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(RBT_PROJECT)/constraints/rbt_shift.sdc
set_wire_rc -clock -layer M5

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which would leave the bridge's held-bus registers untimed here
# while sign-off times them (-80 ps at SS). scan_en is left free instead, so
# the gates pass the clock and both D and SI paths are timed.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_repair_dont_use

report_checks -path_delay min -scenes slow -group_path_count 10 -fields {fanout cap slew} > $reports/shift_hold_before_paths.rpt
report_stage shift_hold_before

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

repair_timing -hold -hold_margin 15
mend_hold 4
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay min -scenes slow -group_path_count 10 -fields {fanout cap slew} > $reports/shift_hold_slow_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} > $reports/shift_hold_fast_paths.rpt
report_stage shift_hold

save_stage shift_hold
