# One timing ECO round on a routed database. ECO_INPUT and ECO_SPEF are the round's start and its
# extracted parasitics, ECO_OUTPUT the stem of what it writes (.odb, .def, .v, .sdc), and ECO_ROUND
# its number. The core period comes from CLK_PERIOD, as in the constraints.
set round $::env(ECO_ROUND)
set slvt_cap 25.0                ;# percent of cells
set change_share 4.0             ;# percent of A0's cells added or moved over all rounds

# DESIGN AND CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Sign-off's functional mode: the scan enable held low and the tree built, so the port delays
# count from the registers' mean clock arrival. The parasitics go in before the constraints for
# that mean and again after them, since set_load drops them on the ports' nets.
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FROZEN PARTS
# The clock nets, the cells that drive them and the macros are kept as they are.
set frozen 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
            $inst setDoNotTouch 1
            incr frozen
        }
    }
}
puts "clock network cells kept: $frozen"

# START
proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isBlock]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    list $slvt $cells [expr {100.0 * $slvt / $cells}]
}

proc report_round {title} {
    puts "\n$title"
    foreach corner {slow fast} {
        puts [format "  %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

set start [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# The first round records A0's size in the database, and every round adds its own changes to the
# totals there, so that the share of added and moved cells counts over all rounds.
proc total {block name} {
    set property [odb::dbIntProperty_find $block $name]
    expr {$property eq "NULL" ? 0 : [$property getValue]}
}
proc set_total {block name value} {
    set property [odb::dbIntProperty_find $block $name]
    if {$property eq "NULL"} { odb::dbIntProperty_create $block $name $value } else { $property setValue $value }
}
if {[total $block eco_start_cells] == 0} {
    set base 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE" || [[$inst getMaster] isBlock]} { incr base }
    }
    set_total $block eco_start_cells $base
}
set base [total $block eco_start_cells]
set budget [expr {int($change_share / 100.0 * $base) - [total $block eco_added] - [total $block eco_moved]}]
puts "round $round: $base cells in A0, $budget more may be added or moved"

report_round "round $round start (extracted)"
lassign [slvt_share $block] slvt cells share
puts [format "SLVT at start: %d of %d cells, %.2f%%" $slvt $cells $share]

# REPAIR
# Cones of logic are never rebuilt, and registers never copied, so that the netlist differs from
# A0's only by sizes, thresholds, buffers, clones and swaps of like pins. Cell moves would spend
# the budget of moved cells on cells that keep their size.
# Setup keeps 10 ps in hand for the wires of changed nets, which are estimated here. Hold is
# repaired to 10 ps for the same reason, so that the fast corner keeps 5 ps once they are
# extracted, and ends that meet that get no padding.
set setup_margin 10
set hold_margin 10
remove_fillers
global_route -start_incremental

# The layout tool's own options that keep repair to these changes come from the flow's settings.
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options -verbose
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -verbose
report_round "round $round repaired (extracted wires, estimates on changed nets)"

# PLACEMENT
# Only new and resized cells are legalized; every other cell is locked where it stands.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $start $name] master
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGES
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start $name]} { lappend added $inst; continue }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $inst }
    if {[$inst getOrigin] ne [list $x $y]} { lappend moved $inst }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - [llength $added])}]

# The spare gates and their ties stay as A0 placed them, for later metal-only fixes.
set spares_touched [lsearch -all -inline -regexp [lmap inst [concat $added $resized $moved] { $inst getName }] {^spare_}]
puts "spare cells changed: [llength $spares_touched]"
if {[llength $spares_touched]} { error "the round changed spare cells: $spares_touched" }
set_total $block eco_added [expr {[total $block eco_added] + [llength $added]}]
set_total $block eco_moved [expr {[total $block eco_moved] + [llength $moved]}]
lassign [slvt_share $block] slvt cells share
puts [format "round %s: added %d, removed %d, moved %d, resized %d; SLVT %d of %d cells, %.2f%%" $round \
    [llength $added] $removed [llength $moved] [llength $resized] $slvt $cells $share]
puts [format "over all rounds: added %d, moved %d, %.2f%% of A0's %d cells" [total $block eco_added] \
    [total $block eco_moved] [expr {100.0 * ([total $block eco_added] + [total $block eco_moved]) / $base}] $base]
report_round "round $round placed (before detailed routing)"

if {$share > $slvt_cap} { error "SLVT share [format %.2f $share]% is over the cap of $slvt_cap%" }
if {[llength $added] + [llength $moved] > $budget} {
    error "round $round adds or moves [expr {[llength $added] + [llength $moved]}] cells, over the $budget left"
}

# ROUTING
# The nets of changed cells lose their wires and are routed again; all others keep theirs.
set touched [dict create]
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${round}_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
# Parasitics are extracted from the DEF afterwards, in a session of their own.
set output $::env(ECO_OUTPUT)
write_db $output.odb
write_def $output.def
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical [[$inst getMaster] getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $output.v
write_sdc -no_timestamp $output.sdc
