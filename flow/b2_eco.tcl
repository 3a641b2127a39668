# B2's functional ECO on B1's routed database: the slot-bank holds for waiting lane reads. New
# cells go into free sites beside the nets that they join, no B1 cell moves, and only the nets
# whose pins change are routed again. ECO_INPUT is the start database, ECO_SPEF its extracted
# parasitics, ECO_TAPS the nets that the new logic reads or cuts, ECO_SYNTH B2's synthesized
# netlist (for the new registers' names) and ECO_OUTPUT the stem of what the stage writes.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
source $::env(PLATFORM_DIR)/setRC.tcl

proc plain {name} { string map {\\ ""} $name }

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

# START
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# TAPS
# The taps come as one Tcl dict, written from the search's JSON by flow/tcl_dict.py.
set file [open $::env(ECO_TAPS)]
set ::taps [lindex [read $file] 0]
close $file

# SLACK BEFORE
proc slack_through {net kind corner} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -corner $corner -group_path_count 1]
    if {![llength $paths]} { return untimed }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc report_nets {title nets} {
    puts "\n$title (ps; setup at the slow corner, hold at the fast one)"
    foreach net $nets {
        puts [format "  %-48s setup %8s  hold %8s" [plain [$net getName]] [slack_through $net max slow] \
            [slack_through $net min fast]]
    }
}

proc signal_net {name polarity} {
    foreach entry [dict get $::taps signals $name nets] {
        if {[dict get $entry polarity] eq $polarity} { return [net_named [dict get $entry net]] }
    }
    return NULL
}

# The net behind a pin, followed back through hold and repair buffers to the logic that drives it.
proc logic_net {net} {
    while 1 {
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return $net }
        set inst [$iterm getInst]
        if {![regexp {^(hold|rebuffer)} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# NEW CELLS
# Each cell is made at the centre of the instances that it joins and legalized later. Its name
# starts with eco_b2, or is the new register's name in B2's synthesis.
set ::added {}
set ::changed [dict create]
set ::cut [dict create]
proc new_cell {master name} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "cannot make $name ($master)" }
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::changed $name $net
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

# Moves a pin to another net; its old net loses the pin and is routed anew.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::changed [$old getName] $old
        dict set ::cut [$old getName] 1
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
}

# A gate's output net takes its cell's name with _y, since a netlist may not give a cell and a net
# one name.
proc gate {master name inputs} {
    set cell [new_cell $master eco_b2_$name]
    foreach {pin net} $inputs { attach $cell $pin $net }
    set output [new_net eco_b2_${name}_y]
    attach $cell Y $output
    return $output
}

proc register_name {pattern} {
    set names [lsearch -all -inline -glob $::synth_registers $pattern]
    if {[llength $names] != 1} { error "B2's synthesis has [llength $names] registers for $pattern" }
    string map {[ \\[ ] \\]} [lindex $names 0]
}

# REGISTER NAMES
# The new registers take the names that B2's synthesis gives them, so that the proofs pair them.
set ::synth_registers {}
set file [open $::env(ECO_SYNTH)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SDFH\S*\s+\\?(\S+)\s+\(} $line -> name] || [regexp {^\s*DFF\S*\s+\\?(\S+)\s+\(} $line -> name]} {
        if {[string match {slots.lane_hold*} $name] || [string match {free_list.hold_count*} $name]} {
            lappend ::synth_registers $name
        }
    }
}
close $file
puts "new registers in B2's synthesis: [llength $::synth_registers]"
if {[llength $::synth_registers] != 8} { error "expected 8 new registers, found: $::synth_registers" }

# TAPS FROM B1
# ~reset from the nearest of its nets to the slot table, each bank's lane request (complement) and
# lane grant, and the pin where candidate_valid enters each bank's offer.
proc nearest_net {name polarity x y} {
    set best NULL
    set best_distance 0
    foreach entry [dict get $::taps signals $name nets] {
        if {[dict get $entry polarity] ne $polarity} continue
        set net [net_named [dict get $entry net]]
        lassign [location [driver $net]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "no $polarity net for $name" }
    return $best
}

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "found [llength $found] registers for $pattern" }
    lindex $found 0
}

set slot_middle [list [expr {50 * $dbu}] [expr {125 * $dbu}]]
set not_reset [nearest_net reset complement {*}$slot_middle]
puts "\ntaps"
puts "  ~reset: [plain [$not_reset getName]]"

# Each lane request and busy tap sits on paths that are close to the period, so it is taken
# through one small cell placed at its driver: a buffer on the net that carries the complement,
# else an inverter on the true net. The tapped net then sees one pin more and almost no wire.
proc isolated_complement {name bank} {
    set low [signal_net "$name\[$bank\]" complement]
    if {$low ne "NULL"} {
        set cell_net [gate BUFx2_ASAP7_75t_R ${name}_tap_$bank [list A $low]]
        set tapped $low
    } else {
        set tapped [signal_net "$name\[$bank\]" true]
        if {$tapped eq "NULL"} { error "no net for $name\[$bank\]" }
        set cell_net [gate INVx1_ASAP7_75t_R ${name}_tap_$bank [list A $tapped]]
    }
    set cell [[driver $cell_net] getInst]
    lappend ::tap_cells [list $cell [[driver $tapped] getInst]]
    puts [format "  %-12s bank %d: %s (%s)" $name $bank [plain [$tapped getName]] \
        [expr {$tapped eq $low ? "complement, buffered" : "true, inverted"}]]
    return $cell_net
}

set ::tap_cells {}
set lane_request_low {}
set busy_low {}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend lane_request_low [isolated_complement anyhit $bank]
    lappend busy_low [isolated_complement bank_busy $bank]
}

# HOLD ENABLE
# A bank is empty to the search when its four group registers are all low (their QN pins high).
# Holds are made while at least two banks are empty, and for 16 cycles after, by a count loaded
# with 15 and counted down to zero.
set empty {}
for {set bank 0} {$bank < 4} {incr bank} {
    set pins {}
    foreach group {0 1 2 3} pin {A B C D} {
        lappend pins $pin [[[register "free_list.group_any\\\[[expr {4 * $bank + $group}]\\\]*"] findITerm QN] getNet]
    }
    lappend empty [gate AND4x1_ASAP7_75t_R bank_empty_$bank $pins]
}
set either_low [gate OR2x2_ASAP7_75t_R banks_01_empty [list A [lindex $empty 0] B [lindex $empty 1]]]
set either_high [gate OR2x2_ASAP7_75t_R banks_23_empty [list A [lindex $empty 2] B [lindex $empty 3]]]
set few [gate AO222x2_ASAP7_75t_R few_free_banks [list A1 [lindex $empty 0] A2 [lindex $empty 1] \
    B1 [lindex $empty 2] B2 [lindex $empty 3] C1 $either_low C2 $either_high]]

set count {}
set count_low {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [new_cell SDFHx1_ASAP7_75t_R [register_name "free_list.hold_count\\\[$bit\\\]*"]]
    lappend count $flop
    set net [new_net eco_b2_hold_count_low_$bit]
    attach $flop QN $net
    lappend count_low $net
}
lassign $count_low q0 q1 q2 q3
set zero [gate AND4x1_ASAP7_75t_R hold_count_zero [list A $q0 B $q1 C $q2 D $q3]]
set running [gate INVx1_ASAP7_75t_R hold_count_running [list A $zero]]
set low_10 [gate AND2x2_ASAP7_75t_R hold_count_low_10 [list A $q1 B $q0]]
set low_210 [gate AND2x2_ASAP7_75t_R hold_count_low_210 [list A $q2 B $low_10]]
set down [list $q0 [gate XNOR2x1_ASAP7_75t_R hold_count_down_1 [list A $q1 B $q0]] \
    [gate XNOR2x1_ASAP7_75t_R hold_count_down_2 [list A $q2 B $low_10]] \
    [gate XNOR2x1_ASAP7_75t_R hold_count_down_3 [list A $q3 B $low_210]]]
for {set bit 0} {$bit < 4} {incr bit} {
    set next [gate AO21x1_ASAP7_75t_R hold_count_next_$bit [list A1 $running A2 [lindex $down $bit] B $few]]
    attach [lindex $count $bit] D [gate AND2x2_ASAP7_75t_R hold_count_d_$bit [list A $next B $not_reset]]
}
set hold_enable [gate OR2x2_ASAP7_75t_R hold_enable [list A $few B $running]]
set hold_off [gate NAND2x1_ASAP7_75t_R hold_off [list A $hold_enable B $not_reset]]

# HOLDS
# Bank b's hold is set when holds are made, a lane asks for the bank and the bank is busy.
set holds {}
for {set bank 0} {$bank < 4} {incr bank} {
    set flop [new_cell SDFHx1_ASAP7_75t_R [register_name "slots.lane_hold\\\[$bank\\\]*"]]
    lappend holds $flop
    attach $flop D [gate NOR3x1_ASAP7_75t_R lane_hold_d_$bank [list A $hold_off B [lindex $lane_request_low $bank] \
        C [lindex $busy_low $bank]]]
    attach $flop QN [new_net eco_b2_lane_hold_low_$bank]
}

# OFFER
# The hold joins each bank's offer on the branch from candidate_valid, whose paths have the slack,
# and not on the busy side. The pin that takes candidate_valid, through inverters, gets
# candidate_valid & ~hold, or its complement where the pin takes ~candidate_valid.
proc cand_polarity {net cand_low} {
    set inverted 0
    while {$net ne $cand_low} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return "" }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    # cand_low is ~candidate_valid
    expr {$inverted ? "true" : "complement"}
}

set offer_nets {}
for {set bank 0} {$bank < 4} {incr bank} {
    set cand_flop [register "free_list.candidate_valid\\\[$bank\\\]*"]
    set cand_low [[$cand_flop findITerm QN] getNet]
    set pin ""
    foreach entry [dict get $::taps signals "offer\[$bank\]" nets] {
        set offer [net_named [dict get $entry net]]
        set offer_gate [[driver $offer] getInst]
        foreach iterm [$offer_gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set polarity [cand_polarity [$iterm getNet] $cand_low]
            if {$polarity ne ""} {
                set pin $iterm
                break
            }
        }
        if {$pin ne ""} break
    }
    if {$pin eq ""} { error "bank $bank: no gate that drives offer takes candidate_valid" }
    set offer_name [$offer getName]
    lappend offer_nets $offer
    set hold_low [[[lindex $holds $bank] findITerm QN] getNet]
    if {$polarity eq "true"} {
        set joined [gate AND2x2_ASAP7_75t_R offer_candidate_$bank [list A [$pin getNet] B $hold_low]]
    } else {
        set cand [gate INVx1_ASAP7_75t_R candidate_$bank [list A $cand_low]]
        set joined [gate NAND2x1_ASAP7_75t_R offer_candidate_$bank [list A $cand B $hold_low]]
    }
    puts [format "  bank %d: offer %s from %s (%s), pin %s takes candidate_valid (%s)" $bank [plain $offer_name] \
        [plain [$offer_gate getName]] [[$offer_gate getMaster] getName] [[$pin getMTerm] getName] $polarity]
    move_pin $pin $joined
}

# PLACES
# Each new cell starts at the middle of the cells that drive or take its pins. Nets of more than
# twelve pins (the reset, scan enable and clock nets) spread over the die and are left out.
proc aim {cell} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Cells are aimed in rounds, so that a cell whose neighbours are all new follows them. A tap's
# cell stands at the tapped net's driver.
set tap_driver [dict create]
foreach entry $::tap_cells { dict set tap_driver [lindex $entry 0] [lindex $entry 1] }
for {set round 0} {$round < 4} {incr round} {
    foreach cell $::added {
        if {[dict exists $tap_driver $cell]} {
            set point [[dict get $tap_driver $cell] getLocation]
        } else {
            set point [aim $cell]
        }
        if {$point eq ""} continue
        $cell setLocation {*}$point
        $cell setPlacementStatus PLACED
    }
}

# SCAN AND CLOCK
# The chain of every register, from B1's hand-off list of chains.
set ::chain_of [dict create]
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^flop (\d+) \d+ (\S+) } $line -> chain name]} { dict set ::chain_of $name $chain }
}
close $file

# Each new register goes into the core-clock chain whose register lies nearest to it, in front of
# that register: it takes the register's scan input and scan enable, and its QN feeds the
# register's scan input. A chain takes a second new register only when every core-clock chain
# has one. The clock comes from the leaf net of the nearest register of the core clock.
set chained {}
foreach flop [concat $holds $count] {
    lassign [$flop getLocation] x y
    set best ""
    set nearest ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $::added} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} continue
        set chain [dict get $::chain_of [plain [$inst getName]]]
        if {$chain == 0} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
        if {$chain in $chained && [llength [lsort -unique $chained]] < 15} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
            set best_chain $chain
        }
    }
    lappend chained $best_chain
    set scan_in [[$best findITerm SI] getNet]
    attach $flop SI $scan_in
    attach $flop SE [[$best findITerm SE] getNet]
    attach $flop CLK [[$nearest findITerm CLK] getNet]
    move_pin [$best findITerm SI] [[$flop findITerm QN] getNet]
    puts [format "  %-36s chain %2d, in front of %s (%.1f um), clock %s of %s (%.1f um)" [plain [$flop getName]] \
        $best_chain [plain [$best getName]] [expr {double($best_distance) / $dbu}] \
        [[[$nearest findITerm CLK] getNet] getName] [plain [$nearest getName]] [expr {double($nearest_distance) / $dbu}]]
}

foreach cell $::added {
    if {[$block findNet [$cell getName]] ne "NULL"} { error "net and cell share the name [$cell getName]" }
}

# SLACK BEFORE, ON THE JOINED NETS
report_nets "slack before the change" [concat $offer_nets [list $not_reset]]

# LEGAL PLACES
# Fill and decap cells give way within 8 um and two rows of each new cell's aim, the detailed placer
# legalizes the new cells with every other cell locked, and the gaps are filled again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {8 * $dbu}]
set fills {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set bbox [$inst getBBox]
    foreach cell $::added {
        lassign [$cell getLocation] x y
        if {[$bbox xMax] > $x - $reach && [$bbox xMin] < $x + $reach &&
            [$bbox yMax] > $y - 2 * $row_height && [$bbox yMin] < $y + 3 * $row_height} {
            lappend fills $inst
            break
        }
    }
}
foreach inst $fills { odb::dbInst_destroy $inst }
puts "\nfill and decap cells taken out: [llength $fills]"

set locked {}
foreach inst [$block getInsts] {
    if {$inst in $::added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "\nnew cells"
foreach cell $::added {
    lassign [$cell getLocation] x y
    puts [format "  %-40s %-22s at %7.2f %7.2f um" [plain [$cell getName]] [[$cell getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ROUTING
# Nets that lost a pin lose their wires and are routed anew. Nets that only gained pins keep
# their wires and are extended, and every other net is kept from the router. New wire stays on
# the flow's signal layers, below V7.
set_routing_layers -signal M2-M7 -clock M2-M7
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
puts "\nnets routed again or extended: [dict size $::changed] ([dict size $::cut] anew); nets kept: $kept"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/b2_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net [$block getNets] {
    if {![dict exists $::changed [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 0 }
}

# CHANGES
set now [dict create]
foreach inst [$block getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}
set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]
dict for {name entry} $now {
    set fill [string match FILLER_* $name]
    if {![dict exists $start $name]} {
        dict incr counts [expr {$fill ? "fill_added" : "added"}]
        continue
    }
    if {$fill} continue
    lassign [dict get $start $name] master x y
    lassign $entry now_master now_x now_y
    if {$master ne $now_master} { dict incr counts resized }
    if {$x != $now_x || $y != $now_y} { dict incr counts moved }
}
dict for {name entry} $start {
    if {![dict exists $now $name]} { dict incr counts [expr {[string match FILLER_* $name] ? "fill_removed" : "removed"}] }
}
puts "\ncells: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts moved] moved,\
    [dict get $counts resized] resized; fill and decap: [dict get $counts fill_removed] taken out, [dict get $counts fill_added] put in"
if {[dict get $counts removed] || [dict get $counts moved] || [dict get $counts resized]} {
    error "the ECO moved, removed or resized a cell of B1"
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
set file [open $output.cells w]
foreach cell $::added { puts $file [$cell getName] }
close $file
