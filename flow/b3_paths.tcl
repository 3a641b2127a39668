# Slack through each net that B3's ECO joined or made, as sign-off reads functional mode: one corner
# a session (ECO_CORNER), the parasitics of ECO_SPEF and the nets listed in ECO_NETS. Run on B2's
# layout it gives the slack before the change, and a net that B2 lacks reads "new".
set corner $::env(ECO_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]

read_spef $::env(ECO_SPEF)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ECO_SPEF)

proc slack_through {name kind} {
    set net [get_nets -quiet $name]
    if {$net eq ""} { return new }
    set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return untimed }
    format %.1f [get_property [lindex $paths 0] slack]
}

set kind [expr {$corner eq "slow" ? "max" : "min"}]
puts "corner $corner, clk period [get_property [get_clocks clk] period] ps, [expr {$kind eq "max" ? "setup" : "hold"}] slack"
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    if {[string match FILLER_* $name]} continue
    puts [format "  %-44s %8s" [string map {\\ ""} $name] [slack_through $name $kind]]
}
