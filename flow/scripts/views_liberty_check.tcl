# ==============================================================================
# views_liberty_check.tcl Timing model under a top, sampled ports
# ==============================================================================

source [file join [file dirname [info script]] views_common.tcl]

# The block as a top reads it: the technology, the abstract and the model
set corner $::env(RBT_VIEWS_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/rbt.lef
set model [expr {[info exists ::env(RBT_VIEWS_LIB)] ? $::env(RBT_VIEWS_LIB) : "$views/rbt_$corner.lib"}]
set tag   [expr {[info exists ::env(RBT_VIEWS_TAG)] ? $::env(RBT_VIEWS_TAG) : "model"}]
tee -variable messages [list read_liberty $model]
read_verilog $work/rbt_model_top.v
tee -variable linked {link_design rbt_model_top}
append messages $linked
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
  error "reading $model under the top gave:\n$messages"
}

# Clocks at the block's pins
create_clock -name core_clk   -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

# Propagated clocks, as at a top after its tree. With ideal clocks OpenSTA
# takes the ideal latency to be the arrival at the block's own registers
# and moves the pin earlier by the model's clock tree path.
set_propagated_clock [all_clocks]

# Figures without OCV
constrain_samples
write_rows $work/rbt_$corner.$tag.tsv [sample_figures]

# The block's OCV applied to the instance, as a top would
set_timing_derate -early 0.95
set_timing_derate -late  1.05
write_rows $work/rbt_$corner.${tag}_ocv.tsv [sample_figures]
