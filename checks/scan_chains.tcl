read_db $::env(DATABASE)
set block [ord::get_db_block]

# The scan inputs and scan outputs that a net reaches past buffers and inverters, with the
# inversions on the way.
proc links_of {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
                }
            }
        }
    }
    return $found
}

# WALK EACH CHAIN
# Every SDFH stores its scan input and drives only QN, so each flop adds an inversion. A chain's
# line gives its flops and 1 where scan_out carries the complement of scan_in.
set chains [open $::env(CHAINS_FILE) w]
set order [open $::env(ORDER_FILE) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    while 1 {
        set links [links_of $net]
        if {[llength $links] != 1} {
            error "scan chain $chain has [llength $links] links after flop $length: $links"
        }
        lassign [lindex $links 0] kind target path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $target" }
            break
        }
        incr length
        incr inversions
        puts $order "$chain $length [$target getName] [[$target getMaster] getName]"
        set net [[$target findITerm QN] getNet]
    }
    puts $chains "$chain $length [expr {$inversions % 2}]"
    puts "scan chain $chain: $length flops, scan_out [expr {$inversions % 2 ? "inverted" : "true"}]"
}
close $chains
close $order
