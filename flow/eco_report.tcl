# Timing of a routed database as sign-off reads functional mode: one corner a session (ECO_CORNER,
# slow or fast), the extracted parasitics of ECO_SPEF, the tree built and the scan enable held low.
# The period comes from CLK_PERIOD in the environment, as in the constraints.
set corner $::env(ECO_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(ECO_DATABASE)

# CONSTRAINTS AND PARASITICS
# The port delays count from the mean clock arrival, which needs the wires, so the parasitics are
# read before the constraints and again after them, since set_load drops them on the ports' nets.
read_spef $::env(ECO_SPEF)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(ECO_SPEF)

# PATH GROUPS
# Each end counts once, in the group of its worst path. A path takes the first group that fits:
# ports, then crossings between the clocks, then SRAM pins.
set block [ord::get_db_block]

proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc path_group {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {[$start is_top_level_port]} { return inputs }
    if {[$finish is_top_level_port]} { return outputs }
    if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} { return crossings }
    if {[on_macro $finish]} { return sram_in }
    if {[on_macro $start]} { return sram_out }
    return [expr {[get_name $capture] eq "axi_clk" ? "axi_reg2reg" : "reg2reg"}]
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return port }
    set first [lindex [split $name ./] 0]
    if {[string first . $name] < 0} { return top }
    return [regsub {\[\d+\]$} $first {[*]}]
}

set groups {reg2reg axi_reg2reg inputs outputs sram_in sram_out crossings}

proc group_table {side title} {
    set worst [dict create]
    set total [dict create]
    set failing [dict create]
    foreach group $::groups { dict set total $group 0.0; dict set failing $group 0 }
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
        set slack [get_property $end slack]
        set group [path_group $end]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        if {$slack < 0} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
            dict incr failing $group
        }
    }
    puts "\n$title"
    puts [format "  %-12s %10s %10s %8s" group "WNS (ps)" "TNS (ps)" failing]
    foreach group $::groups {
        set wns [expr {[dict exists $worst $group] ? [format %.1f [dict get $worst $group]] : "none"}]
        puts [format "  %-12s %10s %10.1f %8d" $group $wns [dict get $total $group] [dict get $failing $group]]
    }
}

# SLACK
puts "corner $corner, clk period [get_property [get_clocks clk] period] ps"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
group_table max "setup by group, $corner"
group_table min "hold by group, $corner"

# WORST PATHS
foreach side {max min} {
    puts "\n20 worst [expr {$side eq "max" ? "setup" : "hold"}] ends, $corner"
    puts [format "  %8s  %-12s %-16s %s" "slack" group unit "start -> end"]
    set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
    foreach end [lrange $ends 0 19] {
        set finish [get_property $end endpoint]
        puts [format "  %8.1f  %-12s %-16s %s -> %s" [get_property $end slack] [path_group $end] [unit_of $finish] \
            [get_full_name [get_property $end startpoint]] [get_full_name $finish]]
    }
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# THRESHOLDS
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "threshold %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
