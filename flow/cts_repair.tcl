# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that it is clocked like that leaf's registers.
set block [ord::get_db_block]

proc is_register_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]}
}

# Leaf buffers: upright cells of the tree, reached from the clock port through buffers and
# inverters only, whose outputs reach register clock pins.
proc leaf_buffers {port} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "A"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            set output [$inst findITerm Y]
            set out_net [$output getNet]
            if {$out_net eq "NULL"} continue
            set out_inverted [expr {[string match *INV* $master] ? !$inverted : $inverted}]
            set drives_registers 0
            foreach load [$out_net getITerms] {
                if {[is_register_clock $load]} { set drives_registers 1; break }
            }
            if {$drives_registers && !$out_inverted} { lappend leaves $inst }
            lappend queue [list $out_net $out_inverted]
        }
    }
    return $leaves
}

set leaves [leaf_buffers clk]
if {![llength $leaves]} { error "the clk tree has no leaf buffers" }

set count 0
set by_macro [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend by_macro $inst_name $pin
}
dict for {inst_name pins} $by_macro {
    set macro [$block findInst $inst_name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best} { set best $distance; set nearest $leaf }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [$macro findITerm $pin] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "macro clock: $inst_name on a copy of [$nearest getName], [expr {$best / 1000.0}] um away"
    incr count
}
global_connect

# CONSTRAINTS ON THE TREE
# Port budgets now count from the registers' mean clock arrival, which the constraints take
# from the tree once it is marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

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
