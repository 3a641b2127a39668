# B1's metal-only ECO on B0's routed database: the loss rule gets its off value. The new logic is
# built from spare gates, and only the nets whose pins change are routed again. ECO_INPUT is the
# start database, ECO_OUTPUT the stem of what the stage writes, and ECO_LAYERS the routing layers
# that the changed nets may use.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc plain {name} { string map {\\ ""} $name }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc inst_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

# CHANGED REGISTERS
# Against B0, the patched RTL changes the next state of each filter's health request register and
# of its credit count, both of which follow the clear request. The loss term of that request is
# the comparison of the loss estimate with loss_threshold. In the mapped netlist it is the last
# net whose fan-in holds all eight threshold registers and none of the registers of the streak
# rule, the good rule or the update's kind and valid. The new term joins there.
set threshold_insts {}
for {set bit 0} {$bit < 8} {incr bit} {
    set found [inst_named "registers.cfg_loss_threshold\\\[$bit\\\]*"]
    if {[llength $found] != 1} { error "found [llength $found] registers for loss_threshold bit $bit" }
    lappend threshold_insts $found
}
set threshold_registers [lmap inst $threshold_insts { plain [$inst getName] }]
set excluded {cfg_loss_streak cfg_good_streak write_loss write_valid reset}

set ::support [dict create]
proc support {net} {
    set key [$net getName]
    if {[dict exists $::support $key]} { return [dict get $::support $key] }
    dict set ::support $key {}
    set inst [driver $net]
    if {$inst eq "NULL"} {
        set sources {}
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set sources [list [plain [$inst getName]]]
    } else {
        set sources {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lappend sources {*}[support [$iterm getNet]]
        }
        set sources [lsort -unique $sources]
    }
    dict set ::support $key $sources
    return $sources
}

proc loss_term {net} {
    set sources [support $net]
    foreach register $::threshold_registers {
        if {$register ni $sources} { return 0 }
    }
    foreach source $sources {
        foreach name $::excluded {
            if {[string match *$name* $source]} { return 0 }
        }
    }
    return 1
}

proc cone_nets {net} {
    set nets [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        set inst [driver $net]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    dict values $nets
}

set filters {}
for {set filter 0} {$filter < 4} {incr filter} {
    set request [inst_named "filter\\\[$filter\\\].filter_unit.health_valid*"]
    if {[llength $request] != 1} { error "filter $filter: found [llength $request] health request registers" }
    set terms {}
    foreach net [cone_nets [[$request findITerm D] getNet]] {
        if {![loss_term $net]} continue
        set last 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loss_term [$output getNet]]} { set last 0 }
            }
        }
        if {$last} { lappend terms $net }
    }
    if {[llength $terms] != 1} { error "filter $filter: [llength $terms] candidate loss terms" }
    set term [lindex $terms 0]
    puts [format "filter %d: loss term %s, driven by %s (%s)" $filter [$term getName] \
        [plain [[driver $term] getName]] [[[driver $term] getMaster] getName]]
    lappend filters [list $filter $term]
}

# SLACK BEFORE
proc path_slack {net kind} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -group_path_count 1]
    if {![llength $paths]} { return "untimed" }
    format %.1f [get_property [lindex $paths 0] slack]
}
if {[info exists ::env(ECO_SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
}
set threshold_nets [lmap inst $threshold_insts { [$inst findITerm QN] getNet }]
puts "\nslack before the change (ps; setup at the slow corner, hold at the fast one)"
foreach net [concat [lmap entry $filters { lindex $entry 1 }] $threshold_nets] {
    puts [format "  %-48s setup %8s  hold %8s" [$net getName] [path_slack $net max] [path_slack $net min]]
}

# SPARES
# A spare is free while every input sits on its island's tie net. The nearest free spare of the
# wanted kind is taken off its tie and keeps dont_touch.
set ::free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> island function]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${island}_low")} {
            set tied 0
        }
    }
    if {$tied} { lappend ::free_spares [list $function $inst] }
}
puts "\nfree spares: [llength $::free_spares]"

set ::used_spares {}
proc take_spare {function x y} {
    set best ""
    set best_distance 0
    foreach entry $::free_spares {
        lassign $entry kind inst
        if {$kind ne $function} continue
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $function" }
    set ::free_spares [lsearch -all -inline -not -index 1 $::free_spares $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set ::changed [$tie getName] $tie
        dict set ::cut [$tie getName] 1
    }
    lappend ::used_spares $best
    puts [format "  %-28s %-20s at %7.2f %7.2f um, %5.1f um from its aim" [$best getName] [[$best getMaster] getName] \
        {*}[lmap value [$best getLocation] { expr {double($value) / $::dbu} }] [expr {double($best_distance) / $::dbu}]]
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::changed $name $net
    return $net
}

proc attach {inst pin net} {
    [$inst findITerm $pin] connect $net
    dict set ::changed [$net getName] $net
}

proc middle {insts} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# NEW LOGIC
# A net that lost a pin is routed anew; one that only gained pins keeps its wire and is extended.
set ::cut [dict create]
set ::moved_driver [dict create]

# THRESHOLD TAPS
# Each threshold bit is taken from the nearest net that carries it or its inverse through the
# register's buffers and inverters, and whose wire lies on M1 and the ECO's layers alone. Such a
# net keeps its wire and gains a branch on those layers.
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
}
lassign [split $::env(ECO_LAYERS) -] low high
set ::allowed_layers [concat [lindex $layer_names 0] \
    [lrange $layer_names [lsearch $layer_names $low] [lsearch $layer_names $high]]]

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} { lappend layers [[[$decoder getTechVia] getTopLayer] getName] }
    }
    lsort -unique $layers
}

proc on_allowed_layers {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni $::allowed_layers} { return 0 }
    }
    return 1
}

proc bit_taps {register} {
    set net [[$register findITerm QN] getNet]
    set taps [list [list $net 1]]
    set pending [list [list $net 1 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted depth
        if {$depth >= 4} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set polarity [expr {$kind eq "INV" ? !$inverted : $inverted}]
                lappend taps [list [$output getNet] $polarity]
                lappend pending [list [$output getNet] $polarity [expr {$depth + 1}]]
            }
        }
    }
    return $taps
}

lassign [middle $threshold_insts] x y
set inverted_taps {}
set true_taps {}
puts "\nthreshold taps"
# A bit with no such net is taken from the nearest one, whose new branch may then leave the layers.
foreach register $threshold_insts {
    set best ""
    foreach tap [bit_taps $register] {
        lassign $tap net inverted
        lassign [[driver $net] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y) + ([on_allowed_layers $net] ? 0 : 1000000000)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    lassign $best net inverted
    puts [format "  %-44s %-28s %-8s %s" [plain [$register getName]] [$net getName] \
        [expr {$inverted ? "inverted" : "true"}] [join [wire_layers $net] " "]]
    if {$inverted} { lappend inverted_taps $net } else { lappend true_taps $net }
}

# loss_rule_on = loss_threshold != 0. NAND2 gives the OR of two inverted bits and OR2 that of two
# true ones, and an INV turns an odd true bit over. Two NOR2 and a NAND2 then give the OR of all
# eight.
set ::changed [dict create]
puts "\nspares taken"
if {[llength $inverted_taps] % 2} {
    set true_taps [lassign $true_taps single]
    set gate [take_spare invx1 $x $y]
    attach $gate A $single
    set net [new_net eco_b1_threshold_inverted]
    attach $gate Y $net
    lappend inverted_taps $net
}
set pairs {}
foreach {first second} $inverted_taps {
    set gate [take_spare nand2x1 $x $y]
    attach $gate A $first
    attach $gate B $second
    set net [new_net eco_b1_threshold_pair_[llength $pairs]]
    attach $gate Y $net
    lappend pairs $net
}
foreach {first second} $true_taps {
    set gate [take_spare or2x2 $x $y]
    attach $gate A $first
    attach $gate B $second
    set net [new_net eco_b1_threshold_pair_[llength $pairs]]
    attach $gate Y $net
    lappend pairs $net
}
set halves {}
foreach {first second} $pairs index {0 1} {
    set gate [take_spare nor2x1 $x $y]
    attach $gate A $first
    attach $gate B $second
    set net [new_net eco_b1_threshold_zero_$index]
    attach $gate Y $net
    lappend halves $net
}
set gate [take_spare nand2x1 $x $y]
attach $gate A [lindex $halves 0]
attach $gate B [lindex $halves 1]
set rule_local [new_net eco_b1_loss_rule_local]
attach $gate Y $rule_local

# loss_rule_on runs to all four filters, so a BUFx4 drives it.
set gate [take_spare bufx4 $x $y]
attach $gate A $rule_local
set rule_on [new_net eco_b1_loss_rule_on]
attach $gate Y $rule_on

# Each filter's loss term is gated where it leaves its driver in the channel between the record
# banks: the driver's output moves to a short new net into an AND2 with loss_rule_on, and the AND2
# drives the term's own net, which keeps its wire to the request logic.
foreach entry $filters {
    lassign $entry filter term
    set source [driver $term]
    lassign [$source getLocation] x y
    set gate [take_spare and2x2 $x $y]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set comparison [new_net eco_b1_loss_compare_$filter]
    $output disconnect
    $output connect $comparison
    attach $gate A $comparison
    attach $gate B $rule_on
    [$gate findITerm Y] connect $term
    dict set ::changed [$term getName] $term
    dict set ::moved_driver [$term getName] 1
    puts [format "filter %d: %s drives %s, and %s now drives %s" $filter [plain [$source getName]] \
        [$comparison getName] [$gate getName] [$term getName]]
}
foreach inst $::used_spares { $inst setDoNotTouch 1 }
dict for {name net} $::changed {
    if {[string match spare_*_low $name]} { $net setDoNotTouch 1 }
}

# ROUTING
# Nets that lost a pin lose their wires, and every changed net is routed on the layers given.
# Every other net is kept from the router.
set layers $::env(ECO_LAYERS)
global_route -start_incremental
dict for {name net} $::changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $::cut $name]} { odb::dbWire_destroy $wire }
}
set kept 0
foreach net [$block getNets] {
    if {[dict exists $::changed [$net getName]] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    incr kept
}
# The nets that may keep to the layers are new, cut, or already wired on them alone. The layout
# tool's own way to hold them there comes from ECO_ROUTING_TCL, which reads ::eco_limited.
set ::eco_limited {}
dict for {name net} $::changed {
    if {[dict exists $::cut $name] || [string match eco_b1_* $name] || [on_allowed_layers $net]} {
        lappend ::eco_limited $name
    }
}
set ::eco_layers $layers
if {[info exists ::env(ECO_ROUTING_TCL)]} { source $::env(ECO_ROUTING_TCL) }
puts "\nnets routed again on $layers: [dict size $::changed]; nets kept: $kept"
foreach name [lsort [dict keys $::changed]] { puts "  $name" }
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/b1_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net [$block getNets] {
    if {![dict exists $::changed [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 0 }
}

# RESULTS
set output $::env(ECO_OUTPUT)
write_db $output.odb
write_def $output.def
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical [[$inst getMaster] getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $output.v
write_sdc -no_timestamp $output.sdc
set file [open $output.nets w]
foreach name [lsort [dict keys $::changed]] { puts $file $name }
close $file
