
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
# starts with eco_b3, or is the new register's name in B3's synthesis.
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
    set cell [new_cell $master eco_b3_$name]
    foreach {pin net} $inputs { attach $cell $pin $net }
    set output [new_net eco_b3_${name}_y]
    attach $cell Y $output
    return $output
}

proc register_name {pattern} {
    set names [lsearch -all -inline -glob $::synth_registers $pattern]
    if {[llength $names] != 1} { error "B3's synthesis has [llength $names] registers for $pattern" }
    string map {[ \\[ ] \\]} [lindex $names 0]
}

# REGISTER NAMES
# The new registers take the names that B3's synthesis gives them, so that the proofs pair them.
set ::synth_registers {}
set file [open $::env(ECO_SYNTH)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*SDFH\S*\s+\\?(\S+)\s+\(} $line -> name] || [regexp {^\s*DFF\S*\s+\\?(\S+)\s+\(} $line -> name]} {
        if {[regexp {^free_list\.(group_count|bank_lfsr|settle_count)} $name]} {
            lappend ::synth_registers $name
        }
    }
}
close $file
puts "new registers in B3's synthesis: [llength $::synth_registers]"
if {[llength $::synth_registers] != 13} { error "expected 13 new registers, found: $::synth_registers" }

# TAPS FROM B2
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

set pointer [list [register "free_list.next_bank\\\[0\\\]*"] [register "free_list.next_bank\\\[1\\\]*"]]
set pointer_d [list [[[lindex $pointer 0] findITerm D] getNet] [[[lindex $pointer 1] findITerm D] getNet]]
set pointer_middle [[lindex $pointer 0] getLocation]
set not_reset [nearest_net reset complement {*}$pointer_middle]
puts "\ntaps"
puts "  ~reset: [plain [$not_reset getName]]"
puts "  next_bank inputs: [plain [[lindex $pointer_d 0] getName]], [plain [[lindex $pointer_d 1] getName]]"

# allocate_take sits on the generator's issue paths, so it is taken through one small cell at its
# driver: a buffer on a net that carries its complement, else an inverter on the true net.
set ::tap_cells {}
set take_low [signal_net allocate_take complement]
if {$take_low ne "NULL"} {
    set take_tapped $take_low
    set take_low [gate BUFx2_ASAP7_75t_R take_tap [list A $take_tapped]]
} else {
    set take_tapped [signal_net allocate_take true]
    if {$take_tapped eq "NULL"} { error "no net for allocate_take" }
    set take_low [gate INVx1_ASAP7_75t_R take_tap [list A $take_tapped]]
}
lappend ::tap_cells [list [[driver $take_low] getInst] [[driver $take_tapped] getInst]]
puts "  allocate_take: [plain [$take_tapped getName]] ([expr {[string match *BUF* [[[[driver $take_low] getInst] getMaster] getName]] ? "complement, buffered" : "true, inverted"}])"
set take [gate INVx1_ASAP7_75t_R take [list A $take_low]]

# GROUP COUNT
# Flops drive QN, the complement of the stored bit.
proc new_register {pattern low_name} {
    set flop [new_cell SDFHx1_ASAP7_75t_R [register_name $pattern]]
    attach $flop QN [new_net $low_name]
    return $flop
}

set count {}
foreach bit {0 1} {
    lappend count [new_register "free_list.group_count\\\[$bit\\\]*" eco_b3_group_count_low_$bit]
}
set c0_low [[[lindex $count 0] findITerm QN] getNet]
set c1_low [[[lindex $count 1] findITerm QN] getNet]
set count_next_0 [gate XNOR2x1_ASAP7_75t_R group_count_next_0 [list A $c0_low B $take]]
set count_carry [gate NOR2x1_ASAP7_75t_R group_count_carry [list A $c0_low B $take_low]]
set count_next_1 [gate XNOR2x1_ASAP7_75t_R group_count_next_1 [list A $c1_low B $count_carry]]
attach [lindex $count 0] D [gate AND2x2_ASAP7_75t_R group_count_d_0 [list A $count_next_0 B $not_reset]]
attach [lindex $count 1] D [gate AND2x2_ASAP7_75t_R group_count_d_1 [list A $count_next_1 B $not_reset]]
set group_end [gate NOR3x1_ASAP7_75t_R group_end [list A $take_low B $c0_low C $c1_low]]
set group_hold [gate INVx1_ASAP7_75t_R group_hold [list A $group_end]]

# LFSR
# Shifts towards bit 0 at a group's end, with bit 0 XOR bit 1 into bit 6. The core reset loads 1.
set lfsr {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend lfsr [new_register "free_list.bank_lfsr\\\[$bit\\\]*" eco_b3_bank_lfsr_low_$bit]
}
set low {}
foreach flop $lfsr { lappend low [[$flop findITerm QN] getNet] }
set feedback_low [gate XNOR2x1_ASAP7_75t_R bank_lfsr_feedback [list A [lindex $low 0] B [lindex $low 1]]]
set zero_low [gate AO22x1_ASAP7_75t_R bank_lfsr_next_0 [list A1 $group_end A2 [lindex $low 1] \
    B1 $group_hold B2 [lindex $low 0]]]
attach [lindex $lfsr 0] D [gate NAND2x1_ASAP7_75t_R bank_lfsr_d_0 [list A $zero_low B $not_reset]]
for {set bit 1} {$bit < 7} {incr bit} {
    set shifted [expr {$bit < 6 ? [lindex $low [expr {$bit + 1}]] : $feedback_low}]
    set next [gate AOI22x1_ASAP7_75t_R bank_lfsr_next_$bit [list A1 $group_end A2 $shifted \
        B1 $group_hold B2 [lindex $low $bit]]]
    attach [lindex $lfsr $bit] D [gate AND2x2_ASAP7_75t_R bank_lfsr_d_$bit [list A $next B $not_reset]]
}

# SETTLE COUNT
# Loaded with 15 while a bank is empty to the search and counted down to zero, as B2's hold count.
# B2's ECO already joins the empty-bank flags in pairs.
set settle {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend settle [new_register "free_list.settle_count\\\[$bit\\\]*" eco_b3_settle_count_low_$bit]
}
set settle_low {}
foreach flop $settle { lappend settle_low [[$flop findITerm QN] getNet] }
lassign $settle_low q0 q1 q2 q3
set any_empty [gate OR2x2_ASAP7_75t_R banks_any_empty [list A [net_named eco_b2_banks_01_empty_y] \
    B [net_named eco_b2_banks_23_empty_y]]]
set settled [gate AND4x1_ASAP7_75t_R settle_count_zero [list A $q0 B $q1 C $q2 D $q3]]
set settling [gate INVx1_ASAP7_75t_R settle_count_running [list A $settled]]
set low_10 [gate AND2x2_ASAP7_75t_R settle_count_low_10 [list A $q1 B $q0]]
set low_210 [gate AND2x2_ASAP7_75t_R settle_count_low_210 [list A $q2 B $low_10]]
set down [list $q0 [gate XNOR2x1_ASAP7_75t_R settle_count_down_1 [list A $q1 B $q0]] \
    [gate XNOR2x1_ASAP7_75t_R settle_count_down_2 [list A $q2 B $low_10]] \
    [gate XNOR2x1_ASAP7_75t_R settle_count_down_3 [list A $q3 B $low_210]]]
for {set bit 0} {$bit < 4} {incr bit} {
    set next [gate AO21x1_ASAP7_75t_R settle_count_next_$bit [list A1 $settling A2 [lindex $down $bit] B $any_empty]]
    attach [lindex $settle $bit] D [gate AND2x2_ASAP7_75t_R settle_count_d_$bit [list A $next B $not_reset]]
}

# POINTER
# At a group's end, once settled, next_bank takes the LFSR's two low bits as a further step. The
# old input already holds zero in reset, so the step is kept out of it there.
set step_off [gate NAND3x1_ASAP7_75t_R bank_step_off [list A $group_end B $settled C $not_reset]]
set step_0 [gate NOR2x1_ASAP7_75t_R bank_step_0 [list A $step_off B [lindex $low 0]]]
set step_1 [gate NOR2x1_ASAP7_75t_R bank_step_1 [list A $step_off B [lindex $low 1]]]
lassign $pointer_d d0 d1
set carry [gate AND2x2_ASAP7_75t_R next_bank_carry [list A $d0 B $step_0]]
set upper [gate XOR2x1_ASAP7_75t_R next_bank_upper [list A $d1 B $step_1]]
set pointer_new [list [gate XOR2x1_ASAP7_75t_R next_bank_0 [list A $d0 B $step_0]] \
    [gate XOR2x1_ASAP7_75t_R next_bank_1 [list A $upper B $carry]]]
foreach flop $pointer net $pointer_new { move_pin [$flop findITerm D] $net }
set joined_nets $pointer_d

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
# The chain of every register, from B2's hand-off list of chains.
set ::chain_of [dict create]
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^flop (\d+) \d+ (\S+) } $line -> chain name]} { dict set ::chain_of $name $chain }
}
close $file

# Each new register goes in front of a core-clock chain register near it: it takes the register's
# scan input and scan enable, and its QN feeds the register's scan input. The scan input's net
# then drives the new register instead of the old one, so a near register keeps that net, often a
# functional output, as it was. Each new register already in a chain counts as 10 um more, which
# spreads them over the chains that pass by. The clock comes from the leaf net of that register,
# so that the new scan link sees no skew, unless the nearest core-clock register is more than
# 20 um closer. A leaf takes two new registers at most: six on one leaf took its clock pins over
# the kit's 60 ps of slew at TT in the first sign-off, so a third goes to the nearest register
# on another leaf.
set chain_load [dict create]
set leaf_load [dict create]
foreach flop [concat $count $lfsr $settle] {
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
        set leaf_full [expr {[dict exists $leaf_load [$clock getName]] && [dict get $leaf_load [$clock getName]] >= 2}]
        if {!$leaf_full && ($nearest eq "" || $distance < $nearest_distance)} {
            set nearest $inst
            set nearest_distance $distance
        }
        set score [expr {$distance + 10 * $dbu * ([dict exists $chain_load $chain] ? [dict get $chain_load $chain] : 0)}]
        if {$best eq "" || $score < $best_score} {
            set best $inst
            set best_score $score
            set best_distance $distance
            set best_chain $chain
        }
    }
    dict incr chain_load $best_chain
    set scan_in [[$best findITerm SI] getNet]
    attach $flop SI $scan_in
    attach $flop SE [[$best findITerm SE] getNet]
    set best_clock [[[$best findITerm CLK] getNet] getName]
    set best_full [expr {[dict exists $leaf_load $best_clock] && [dict get $leaf_load $best_clock] >= 2}]
    if {$best_full || $best_distance - $nearest_distance > 20 * $dbu} { set best_leaf $nearest } else { set best_leaf $best }
    dict incr leaf_load [[[$best_leaf findITerm CLK] getNet] getName]
    attach $flop CLK [[$best_leaf findITerm CLK] getNet]
    move_pin [$best findITerm SI] [[$flop findITerm QN] getNet]
    puts [format "  %-36s chain %2d, in front of %s (%.1f um), clock %s of %s (%.1f um)" [plain [$flop getName]] \
        $best_chain [plain [$best getName]] [expr {double($best_distance) / $dbu}] \
        [[[$best_leaf findITerm CLK] getNet] getName] [plain [$best_leaf getName]] \
        [expr {double($best_leaf eq $best ? $best_distance : $nearest_distance) / $dbu}]]
}
puts "new registers by chain: $chain_load"
puts "new registers by clock leaf: $leaf_load"

foreach cell $::added {
    if {[$block findNet [$cell getName]] ne "NULL"} { error "net and cell share the name [$cell getName]" }
}

# SLACK BEFORE, ON THE JOINED NETS
report_nets "slack before the change" [concat $joined_nets [list $take_tapped $not_reset]]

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
detailed_route -output_drc $::env(REPORTS_DIR)/b3_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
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
    error "the ECO moved, removed or resized a cell of B2"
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
