# Setup slack at SS by path class, as sign-off reads functional mode, for the C0 plan and trials.
# PATHS_DATABASE names the database. With PATHS_SPEF the wires are extracted ones and the tree is
# built; without it, wires are estimated from placement and a database before the tree takes ideal
# clocks. PATHS_OUTPUT receives the worst path of each class in full. The period comes from
# CLK_PERIOD in the environment, as in the constraints.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(PATHS_DATABASE)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set routed [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""}]
if {$routed} {
    # The port delays count from the mean clock arrival, which needs the wires: the parasitics are
    # read before the constraints and again after them, since set_load drops them on the ports' nets.
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PATHS_SPEF)
} else {
    # Once the tree is built, the port budgets count from the registers' mean clock arrival.
    source $::env(PLATFORM_DIR)/setRC.tcl
    set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
    if {$tree_built} {
        set_wire_rc -clock -layer M5
        set ::clock_tree_built 1
    }
    read_sdc $::env(CONSTRAINTS_SDC)
    if {$tree_built} { set_propagated_clock [all_clocks] }
    estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation

# CLASSES
# A path takes the first class that fits. Units are the first part of a cell's name, with the
# filter's index kept, so that a filter's own paths can be told from paths between filters.
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name $pin]
    if {[string first . $name] < 0} { return top }
    return [lindex [split $name .] 0]
}

proc on_record_bank {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    string match {filter\[*\].filter_unit.g_bank\[*\].u_bank.memory/*} [get_full_name $pin]
}

proc on_bitmap_regfile {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    string match {bitmap*.u_bitmap.memory/*} [get_full_name $pin]
}

proc path_class {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set from [unit_of $start]
    set to [unit_of $finish]
    if {[on_record_bank $start]} { return filter_bank_read }
    if {[on_record_bank $finish]} { return filter_bank_write }
    if {[string match filter* $from] && $from eq $to} { return filter_loop }
    if {$from eq "crossbar" && [string match filter* $to]} { return crossbar_filter }
    if {$from eq "health" && [string match bitmap* $to]} { return health_bitmap }
    if {[on_bitmap_regfile $finish]} { return bitmap_regfile }
    if {[$finish is_top_level_port] && [string match descriptor* [get_full_name $finish]]} { return descriptor_out }
    if {[$start is_top_level_port]} { return inputs }
    if {[$finish is_top_level_port]} { return outputs }
    return other
}

set classes {filter_bank_read filter_bank_write filter_loop crossbar_filter health_bitmap bitmap_regfile descriptor_out
    inputs outputs other}
set worst [dict create]
set total [dict create]
set failing [dict create]
set ends 0
foreach class $classes { dict set total $class 0.0; dict set failing $class 0 }
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    incr ends
    set slack [get_property $end slack]
    set class [path_class $end]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] $end]
    }
    if {$slack < 0} {
        dict set total $class [expr {[dict get $total $class] + $slack}]
        dict incr failing $class
    }
}
if {$ends == 0} {
    puts "PATH CLASSES FAIL: no timed end was found"
    exit 1
}

puts "setup at SS by class, clk period [get_property [get_clocks clk] period] ps, [expr {$routed ? "extracted" : "estimated"}] wires, $ends ends"
puts [format "  %-18s %9s %11s %7s  %s" class "WNS (ps)" "TNS (ps)" failing "worst start -> end"]
foreach class $classes {
    if {![dict exists $worst $class]} {
        puts [format "  %-18s %9s %11.1f %7d" $class none [dict get $total $class] [dict get $failing $class]]
        continue
    }
    lassign [dict get $worst $class] slack start finish
    puts [format "  %-18s %9.1f %11.1f %7d  %s -> %s" $class $slack [dict get $total $class] \
        [dict get $failing $class] $start $finish]
}
report_worst_slack -max
report_tns -max

# WORST PATH OF EACH CLASS
sta::redirect_file_begin $::env(PATHS_OUTPUT)
foreach class $classes {
    if {![dict exists $worst $class]} continue
    lassign [dict get $worst $class] slack start finish path
    sta::report_line "CLASS $class"
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1
}
sta::redirect_file_end
