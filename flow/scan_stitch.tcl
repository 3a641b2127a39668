# FIRST PLACEMENT
# The pins are fixed by the floorplan, so the flow skips its placement without pins. Chains are
# stitched by location, which needs one.
set block [ord::get_db_block]
global_placement -skip_io -density $::env(PLACE_DENSITY)

# The net that feeds a pin, followed back through buffers, inverters and clock gates.
proc source_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
}

# SCAN FLOPS BY CLOCK
# A chain holds one clock domain. The first stage of a reset synchronizer may not end a chain.
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [source_of [$inst findITerm CLK]]
    if {$clock ni {clk axi_clk}} {
        error "[$inst getName] is clocked by '$clock', no clock port"
    }
    dict lappend flops $clock $inst
    if {[source_of [$inst findITerm D]] in {rst_n axi_rst_n}} {
        lappend first_stages $inst
    }
}

# CHAINS PER DOMAIN
# Each domain gets the chains that its flops need; the core clock takes the rest.
set chain_count $::env(SCAN_CHAINS)
set chain_length $::env(SCAN_CHAIN_LENGTH)
set axi_chains [expr {max(1, int(ceil([llength [dict get $flops axi_clk]] / double($chain_length))))}]
set domain_chains [dict create axi_clk $axi_chains clk [expr {$chain_count - $axi_chains}]]
dict for {clock count} $domain_chains {
    set size [expr {int(ceil([llength [dict get $flops $clock]] / double($count)))}]
    if {$size > $chain_length} {
        error "$clock needs chains of $size flops, over $chain_length"
    }
}

# ORDER BY LOCATION
# Flops are taken in bands 10 um high, west to east and back, and the run is cut into chains of
# equal length, so every chain covers one stretch of the die.
proc serpentine {insts} {
    set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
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

# STITCH
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
dict for {clock count} $domain_chains {
    set ordered [serpentine [dict get $flops $clock]]
    set size [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set last [lindex $members end]
        if {$last in $first_stages} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        [[lindex $members 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
            [$next findITerm SI] connect [net_of $previous QN]
        }

        # The output port drops its tie and takes the chain's last QN through a buffer.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]] || [string match BUF* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect [net_of [lindex $members end] QN]
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $members end] getLocation]
        $buffer setPlacementStatus PLACED

        puts "scan chain $chain: $clock, [llength $members] flops"
        incr chain
    }
}
global_connect
