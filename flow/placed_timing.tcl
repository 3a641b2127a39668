# Slow-corner timing of a placed stage as sign-off reads functional mode: scan flops, clock gates,
# derates and uncertainty, with the scan enable held low and estimated wires.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_setup_ends.txt

# THRESHOLDS
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
    puts [format "threshold %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
