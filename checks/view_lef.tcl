read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster pte]
if {$master eq "NULL"} { error "no macro pte in $::env(VIEW_LEF)" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}

# OUTLINE FROM THE LAYOUT
# The final DEF's die polygon, in the LEF's units.
set def [open $::env(DEF_FILE)]
set outline {}
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
    if {[string match "DIEAREA *" $line]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $line] {
            lappend outline [list [expr {$x * $dbu / $def_dbu}] [expr {$y * $dbu / $def_dbu}]]
        }
        break
    }
}
close $def
if {[llength $outline] == 2} {
    lassign $outline low high
    set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
if {[llength $outline] < 4} { error "no DIEAREA in $::env(DEF_FILE)" }

proc on_edge {x y x1 y1 x2 y2} {
    expr {($x - $x1) * ($y2 - $y1) == ($y - $y1) * ($x2 - $x1)
        && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

# A point on the outline counts as inside.
proc inside_outline {x y outline} {
    set inside 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x1 y1
        lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
        if {[on_edge $x $y $x1 $y1 $x2 $y2]} { return 1 }
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# A box lies inside a rectilinear outline when its corners do and no corner of the outline is
# strictly inside the box.
proc box_inside {box outline} {
    lassign $box x1 y1 x2 y2
    foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
        if {![inside_outline $x $y $outline]} { return 0 }
    }
    foreach point $outline {
        lassign $point x y
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 0 }
    }
    return 1
}

proc box_of {shape} { list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] }

# Area covered by a set of boxes, counted once where they overlap.
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

set outline_area 0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x1 y1
    lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
    set outline_area [expr {$outline_area + $x1 * $y2 - $x2 * $y1}]
}
set outline_area [expr {abs($outline_area) / 2}]

set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
if {[$master getWidth] != [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    || [$master getHeight] != [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    lappend failures "SIZE [$master getWidth] by [$master getHeight] is not the outline's bounding box"
}

# SIGNAL PINS AGAINST THE NETLIST'S PORTS
set ports [dict create]
set listing [open $::env(PORTS_FILE)]
while {[gets $listing line] >= 0} {
    lassign $line name direction
    dict set ports $name [string toupper $direction]
}
close $listing

set signal_pins 0
set supply {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
            lappend shapes [box_of $shape]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $shapes]} { lappend failures "pin $name has no shape" }
    foreach box $shapes {
        if {![box_inside $box $outline]} { lappend failures "pin $name has a shape outside the outline: $box" }
    }
    if {$type in {POWER GROUND}} {
        dict set supply $name $type
        if {$layers ne {M8 M9}} { lappend failures "supply pin $name is on $layers, not on M8 and M9" }
        continue
    }
    incr signal_pins
    if {![dict exists $ports $name]} {
        lappend failures "pin $name is no port of the netlist"
        continue
    }
    if {[$mterm getIoType] ne [dict get $ports $name]} {
        lappend failures "pin $name is [$mterm getIoType], the port [dict get $ports $name]"
    }
    foreach layer $layers {
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend failures "signal pin $name is on $layer" }
    }
    dict unset ports $name
}
foreach name [dict keys $ports] { lappend failures "port $name has no pin" }
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply $name] || [dict get $supply $name] ne $type} { lappend failures "no $name pin with USE $type" }
}
set port_count [expr {$signal_pins + [dict size $ports]}]
puts "pins: $signal_pins signal, supply [dict keys $supply], against $port_count ports of the netlist"

# OBSTRUCTIONS
# No layer is obstructed outside the outline, which keeps the notch free, and M1 to M7 are
# obstructed over all of it.
set obstructions [dict create]
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    set box [box_of $shape]
    dict lappend obstructions $layer $box
    if {![box_inside $box $outline]} { lappend failures "obstruction on $layer outside the outline: $box" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
        lappend failures "no obstruction on $layer"
        continue
    }
    set covered [union_area [dict get $obstructions $layer]]
    if {$covered != $outline_area} {
        lappend failures "obstruction on $layer covers [expr {$covered / double($dbu * $dbu)}] um2 of the outline's [expr {$outline_area / double($dbu * $dbu)}]"
    }
}
puts "obstructions: [lsort [dict keys $obstructions]], outline [expr {$outline_area / double($dbu * $dbu)}] um2"

foreach failure $failures { puts "VIEW CHECK FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "LEF PASS"
