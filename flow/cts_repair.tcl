set block [ord::get_db_block]

# CONSTRAINTS ON THE TREE
# Port budgets now count from the registers' mean clock arrival, which the constraints take
# from the tree once it is marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] scan_reorder.tcl]

# AXI TREE BALANCE
# The AXI tree is far smaller than the core clock's and reaches its registers over 100 ps
# earlier, which costs hold on every path from the AXI registers into the core. A chain of
# buffers at its root brings its mean arrival at the slow corner to the core clock's.
set port [$block findBTerm axi_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 1000}]
set root_net [$port getNet]
set root_master [[[lindex [$root_net getITerms] 0] getInst] getMaster]
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set step 0
while {$step < 16} {
    set loads [$root_net getITerms]
    set buffer [odb::dbInst_create $block $root_master "axi_clock_delay_$step"]
    set net [odb::dbNet_create $block "axi_clock_delayed_$step"]
    $net setSigType CLOCK
    foreach iterm $loads { $iterm disconnect; $iterm connect $net }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    incr step
    puts [format "axi_clk delay buffer %d: gap %.1f ps to clk" $step $new_gap]
    if {$new_gap < ($gap - $new_gap) / 2} break
    set gap $new_gap
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "mean clock arrival at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}

# TIMING REPAIR
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
