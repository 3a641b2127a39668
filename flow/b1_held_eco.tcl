# B1's netlist edit for the held-wire route. The loss rule gets its off value from spare gates as in
# b1_eco.tcl, but the threshold bits are taken at their registers' output pins and each gated term
# joins the loss term's own wire near its old driver. The four terms take their gates together,
# the tightest first, each the candidate that leaves it the most slack. No wire is routed here: the
# edited DEF goes to b1_held_route.tcl, which routes the new connections with every existing wire
# held.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/b1_wires.tcl

# The threshold bits and the loss terms keep their wires, and ::joins lists the pins where new
# wire meets them.
set ::joins {}
source [file dirname [info script]]/b1_loss_terms.tcl

# THRESHOLD BITS
# Each bit is taken from its register's own output net (QN, the inverted bit), which gains one load
# and keeps its wire.
puts "\nthreshold taps"
set taps {}
foreach register $threshold_insts {
    set net [[$register findITerm QN] getNet]
    lappend taps $net
    lappend ::joins [list keep [$net getName] [$register getName] QN]
    puts [format "  %-44s %s" [plain [$register getName]] [$net getName]]
}

# LOSS RULE
lassign [middle $threshold_insts] x y
puts "\nspares taken"
set rule_on [loss_rule $taps {} $x $y]

# JOINS
# The old driver moves onto a new net into an AND2, and the AND2 drives the term. The term's wire
# leaves the old driver's pin through one via onto a short piece of M2. Both are taken out, and the
# AND2 joins the rest of the wire where that piece ended, next to the old driver and on the wire's
# lowest layer.
proc cut_at_pin {net iterm} {
    set box [$iterm getBBox]
    set paths [wire_paths [$net getWire]]
    set pin_via {}
    foreach path $paths {
        lassign $path start point via
        if {[llength $path] != 3 || [lindex $point 0] ne "point" || [lindex $via 0] ne "tech_via"} continue
        if {[[[lindex $via 2] getBottomLayer] getRoutingLevel] != 1} continue
        lassign [lrange $point 2 3] x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend pin_via $path
        }
    }
    if {[llength $pin_via] != 1} { error "[$net getName]: [llength $pin_via] vias on its old driver's pin" }
    set via [lindex $pin_via 0 2 2]
    lassign [lrange [lindex $pin_via 0 1] 2 3] x y
    set layer [$via getTopLayer]

    set pieces {}
    foreach path $paths {
        lassign $path start first second
        if {[llength $path] != 3 || [lindex $start 0] ne "path" || [lindex $start 1] ne $layer} continue
        if {[lindex $first 0] ne "point" || [lindex $second 0] ne "point"} continue
        if {[lrange $first 2 3] eq [list $x $y]} { lappend pieces [list $path {*}[lrange $second 2 3]] }
        if {[lrange $second 2 3] eq [list $x $y]} { lappend pieces [list $path {*}[lrange $first 2 3]] }
    }
    if {[llength $pieces] != 1} { error "[$net getName]: [llength $pieces] pieces from the via on its old driver's pin" }
    lassign [lindex $pieces 0] piece join_x join_y

    write_paths [$net getWire] [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $paths [lindex $pin_via 0]] $piece]
    list $layer $join_x $join_y [list $x $y [$via getName]]
}

# TIMING
# B0's extraction and the functional constraints, with the scan enable held low, as sign-off reads
# them at SS.
read_spef $::env(ECO_SPEF)
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ECO_SPEF)

proc setup_through {net} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "[$net getName] is not timed" }
    get_property [lindex $paths 0] slack
}

# TERM ORDER
# The terms take their gates together, the tightest first by its setup slack on B0.
set ranked {}
foreach entry $filters {
    lassign $entry filter term
    lappend ranked [list $filter $term [setup_through $term]]
}
set ranked [lsort -real -index 2 $ranked]
puts "\nterms by their setup slack on B0"
foreach entry $ranked { puts [format "  filter %d  %7.1f ps" [lindex $entry 0] [lindex $entry 2]] }

# CANDIDATES
# A term is formed by an AND2, or by a NAND2 with an INV of either strength after it, from one
# island. Every such gate or pair of the three islands nearest the old driver that still hold one
# is a candidate.
proc island_of {inst} {
    regexp {^spare_([0-9]+)_} [$inst getName] -> island
    return $island
}

proc free_of {island function} {
    set found {}
    foreach entry $::free_spares {
        lassign $entry kind inst
        if {$kind eq $function && [island_of $inst] eq $island} { lappend found $inst }
    }
    return $found
}

proc candidates {x y} {
    set islands [dict create]
    foreach entry $::free_spares {
        lassign $entry kind inst
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        set island [island_of $inst]
        if {![dict exists $islands $island] || $distance < [dict get $islands $island]} {
            dict set islands $island $distance
        }
    }
    set found {}
    foreach {island distance} [lsort -stride 2 -index 1 -integer [dict get $islands]] {
        set shapes {}
        foreach and2 [free_of $island and2x2] { lappend shapes [list $and2] }
        foreach nand2 [free_of $island nand2x1] {
            foreach inv [concat [free_of $island invx3] [free_of $island invx1]] { lappend shapes [list $nand2 $inv] }
        }
        if {![llength $shapes]} continue
        foreach shape $shapes { lappend found [list $distance $shape] }
        if {[llength [lsort -unique [lmap item $found { island_of [lindex $item 1 0] }]]] == 3} break
    }
    return $found
}

# A candidate is wired in: the comparison and loss_rule_on into its inputs and its output onto the
# term. Undone, its inputs go back to their tie net.
proc wire_candidate {shape comparison rule_on term} {
    foreach inst $shape {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { [$iterm getNet] setDoNotTouch 0; $iterm disconnect }
        }
    }
    set first [lindex $shape 0]
    [$first findITerm A] connect $comparison
    [$first findITerm B] connect $rule_on
    if {[llength $shape] == 2} {
        set middle [odb::dbNet_create [ord::get_db_block] eco_b1_loss_trial]
        [$first findITerm Y] connect $middle
        [[lindex $shape 1] findITerm A] connect $middle
    }
    [[lindex $shape end] findITerm Y] connect $term
}

proc unwire_candidate {shape} {
    foreach inst $shape {
        set tie [[ord::get_db_block] findNet spare_[island_of $inst]_low]
        $tie setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
    }
    foreach inst $shape {
        [[ord::get_db_block] findNet spare_[island_of $inst]_low] setDoNotTouch 1
        $inst setDoNotTouch 1
    }
    set middle [[ord::get_db_block] findNet eco_b1_loss_trial]
    if {$middle ne "NULL"} { odb::dbNet_destroy $middle }
}

# CHOICE
# Each candidate is timed with B0's extracted wires, and those that it adds or changes estimated
# from placement by the platform's wire figures, and the term takes the one with the
# most setup slack through its net, the nearer one where two lie within 0.5 ps.
proc gate_term_best {filter term rule_on} {
    set source [driver $term]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    lassign [$source getLocation] x y
    set comparison [new_net eco_b1_loss_compare_$filter]
    $output disconnect
    $output connect $comparison
    source $::env(PLATFORM_DIR)/setRC.tcl
    set best ""
    foreach candidate [candidates $x $y] {
        lassign $candidate distance shape
        wire_candidate $shape $comparison $rule_on $term
        estimate_parasitics -placement
        read_spef $::env(ECO_SPEF)
        set slack [setup_through $term]
        unwire_candidate $shape
        puts [format "  filter %d: %-44s %5.1f um, %7.1f ps" $filter [join [lmap inst $shape { $inst getName }] " + "] \
            [expr {double($distance) / $::dbu}] $slack]
        if {$best eq "" || $slack > [lindex $best 0] + 0.5} { set best [list $slack $shape] }
    }
    if {$best eq ""} { error "filter $filter: no free spare forms the term" }
    set shape [lindex $best 1]

    # The chosen gates leave the free list and their ties, as take_spare does.
    foreach inst $shape {
        set ::free_spares [lsearch -all -inline -not -index 1 $::free_spares $inst]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            dict set ::changed [$tie getName] $tie
            dict set ::cut [$tie getName] 1
        }
        lappend ::used_spares $inst
    }
    set first [lindex $shape 0]
    attach $first A $comparison
    attach $first B $rule_on
    if {[llength $shape] == 2} {
        set middle [new_net eco_b1_loss_inverted_$filter]
        attach $first Y $middle
        attach [lindex $shape 1] A $middle
    }
    set gate [lindex $shape end]
    [$gate findITerm Y] connect $term
    dict set ::changed [$term getName] $term
    puts [format "filter %d takes %s (%.1f ps)" $filter [join [lmap inst $shape { $inst getName }] " + "] [lindex $best 0]]
    list $source $output $gate $comparison
}

puts "\ngates of the terms"
foreach entry $ranked {
    lassign $entry filter term
    lassign [gate_term_best $filter $term $rule_on] source output gate comparison
    lassign [cut_at_pin $term $output] layer join_x join_y removed
    set half [expr {[$layer getWidth] / 2}]
    lappend ::joins [list keep [$term getName] [$gate getName] Y]
    lappend ::joins [list target [$term getName] [$layer getName] [expr {$join_x - $half}] [expr {$join_y - $half}] \
        [expr {$join_x + $half}] [expr {$join_y + $half}]]
    puts [format "filter %d: %s drives %s, %s now drives %s, joined on %s at %d %d (via %s taken out)" $filter \
        [plain [$source getName]] [$comparison getName] [$gate getName] [$term getName] [$layer getName] $join_x $join_y $removed]
}
foreach inst $::used_spares { $inst setDoNotTouch 1 }

# Nets that lost a pin lose their wires.
dict for {name net} $::changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $::cut $name]} { odb::dbWire_destroy $wire }
}

# RESULTS
set output $::env(ECO_OUTPUT)
write_def $output.def
set file [open $output.nets w]
foreach name [lsort [dict keys $::changed]] { puts $file $name }
close $file
set file [open $output.joins w]
foreach join $::joins { puts $file $join }
close $file
puts "\nnets changed: [dict size $::changed]"
foreach name [lsort [dict keys $::changed]] { puts "  $name" }
