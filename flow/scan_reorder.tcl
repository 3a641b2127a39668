# SCAN ORDER ON THE TREE
# The chains are stitched by location before the tree exists, so neighbours on a chain often hang
# on different leaves, and the skew between them was padded with hold buffers on the shift path.
# Each chain keeps its flops and its ports, and is reordered so that the flops of one leaf net
# follow each other. The leaves are taken in the order in which the chain first reached them.
set block [ord::get_db_block]

proc driven_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# The scan flop whose SI a net reaches, through the buffers and inverter pairs that repair put on
# it. The cells passed on the way are kept, to be removed if the chain was all they drove.
set ::chain_cells {}
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [driven_pins $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend ::chain_cells [$inst getName]
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set chain 0
set moved_hops 0
set hops_before 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    # TRACE
    set members {}
    set flop [next_flop [$port getNet]]
    while {$flop ne ""} {
        if {$flop in $members} { error "scan chain $chain loops at [$flop getName]" }
        lappend members $flop
        set flop [next_flop [net_of $flop QN]]
    }
    if {![llength $members]} { error "scan chain $chain has no flops" }

    # GROUP BY LEAF
    set leaves [dict create]
    set previous_leaf ""
    foreach flop $members {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $flop
        if {$leaf ne $previous_leaf} { incr hops_before }
        set previous_leaf $leaf
    }
    set ordered [concat {*}[dict values $leaves]]

    # A reset synchronizer's first stage may not end a chain.
    set last [lindex $ordered end]
    if {[string match *first_stage* [$last getName]]} {
        set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
    }

    # RESTITCH
    set first_net [[[lindex $members 0] findITerm SI] getNet]
    foreach flop $members { [$flop findITerm SI] disconnect }
    [[lindex $ordered 0] findITerm SI] connect $first_net
    foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
        [$next findITerm SI] connect [net_of $previous QN]
    }

    # The output port takes the new last flop through its own buffer.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect [net_of [lindex $ordered end] QN]
    } else {
        set port_net [odb::dbNet_create $block "scan_out_reordered_$chain"]
        $out_port disconnect
        $out_port connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_reordered_buffer_$chain"]
        [$buffer findITerm A] connect [net_of [lindex $ordered end] QN]
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation {*}[[lindex $ordered end] getLocation]
        $buffer setPlacementStatus PLACED
    }

    puts "scan chain $chain: [llength $ordered] flops on [dict size $leaves] leaf nets"
    incr moved_hops [dict size $leaves]
    incr chain
}
# CELLS LEFT WITHOUT LOADS
set removed 0
set again 1
while {$again} {
    set again 0
    foreach name [lsort -unique $::chain_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [driven_pins $out]] || [llength [$out getBTerms]])} continue
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        odb::dbInst_destroy $inst
        incr removed
        set again 1
    }
}
puts "cells removed from the old scan paths: $removed"
puts "scan chains reordered: $chain, leaf changes along the chains $hops_before before, $moved_hops after"
