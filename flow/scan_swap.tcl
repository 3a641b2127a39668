# SCAN FLOPS
# Each DFFHQN takes the SDFH of the same drive and threshold. Both store D and drive QN, so the
# function stays; SE joins the scan enable here and SI is wired when the chains are stitched.
# The scan twin has two pins more, which swapMaster refuses, so the cell is made anew under its name.
set db [ord::get_db]
set block [ord::get_db_block]

proc replace_master {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    return $inst
}

set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
set unmatched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set inst [replace_master $inst $scan_master]
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        lappend unmatched "[$inst getName] ($master)"
    }
}

# Every register must be on a chain.
if {[llength $unmatched]} {
    error "registers without a scan twin: [lrange $unmatched 0 9]"
}
puts "scan swap: $swapped flops take scan twins"
