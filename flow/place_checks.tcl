# Fails the placed stage on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or a supply pin left open. Names that match nothing are counted from the timer's warnings.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set misses 0

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

# CONSTRAINTS, IN EACH MODE
unset -nocomplain ::env(SCAN_ENABLE_FREE)
foreach mode {func shift} {
    puts "MODE $mode"
    read_sdc $::env(PROJECT_CONSTRAINTS)/$mode.sdc
    check_setup -verbose
}

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { miss "[$inst getName] is not placed" }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            miss "[$inst getName] overlaps [$other getName]"
        }
    }
}
check_placement -verbose

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

puts "place checks: $misses misses"
if {$misses} { exit 1 }
