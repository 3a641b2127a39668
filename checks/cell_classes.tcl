set problems 0
proc problem {text} {
    global problems
    puts "FAIL: $text"
    incr problems
}

proc get {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return 0
}

proc sum {dictionary} {
    return [tcl::mathop::+ 0 {*}[dict values $dictionary]]
}

# INPUTS
foreach name {DATABASE SYNTH_NETLIST OUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $::env(DATABASE) $::env(SYNTH_NETLIST)] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(OUT_DIR)

# CLASS RULES
# The flow's own cells are known by the name prefixes found in the database. Tie cells are named
# after their loads, so they go by master. DROP_CLASS leaves one class out, so that its cells fall
# under other and the check is seen to fail.
set added_rules {
    {port  {^input[0-9]+$}}
    {port  {^output[0-9]+$}}
    {port  {_port_buffer[0-9]*$}}
    {clock {^clkbuf_}}
    {clock {^macro_clock_buffer_[0-9]+$}}
    {clock {^axi_clock_delay_[0-9]+$}}
    {setup {^rebuffer[0-9]+$}}
    {setup {^remap[0-9]+$}}
    {setup {^load_slew[0-9]+$}}
    {hold  {^hold[0-9]+$}}
}
set dropped [expr {[info exists ::env(DROP_CLASS)] ? $::env(DROP_CLASS) : ""}]
set flow_classes {port clock setup hold}
set aside {taps fill macros}
set class_order {logic registers tie clock port setup hold spare other taps fill macros}
array set class_title {
    logic     "synthesized logic"
    registers "registers (scan flops)"
    tie       "tie cells"
    clock     "clock trees and clock gates"
    port      "port buffers"
    setup     "setup and slew repair"
    hold      "hold buffers"
    spare     "spare gates and their ties"
    other     "other"
    taps      "taps"
    fill      "fill and decaps"
    macros    "SRAM macros"
}

proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} { return "(top)" }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# A clock inverter (CKINVDC) is an inverter that repair may size into.
proc function_of {master_name} {
    regsub {x[0-9p]+.*$} $master_name {} function
    regsub {^CKINVDC$} $function INV function
    return $function
}

proc master_class {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macros }
    if {[regexp {^(FILLER|DECAP)} $name]} { return fill }
    if {[regexp {^TAPCELL} $name]} { return taps }
    if {[regexp {^TIE(HI|LO)} $name]} { return tie }
    if {[regexp {^ICG} $name]} { return clock }
    if {[$master isSequential]} { return registers }
    return logic
}

# SYNTHESIZED NETLIST
set synth_master [dict create]
set synth_class [dict create]
set synth_units [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master_name name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        problem "synthesized cell $name has a master the database lacks: $master_name"
        continue
    }
    dict set synth_master $name $master_name
    set class [master_class $master]
    dict incr synth_class $class
    if {$class ni $aside} { dict incr synth_units [unit_of $name] }
}
close $netlist
if {![dict size $synth_master]} {
    puts "FAIL: no cell read from $::env(SYNTH_NETLIST)"
    exit 1
}

# CLASSES IN THE DATABASE
set final_class [dict create]
set kept_class [dict create]
set inst_class [dict create]
set others {}
set swapped 0
set resized 0
set total 0
foreach inst [$block getInsts] {
    incr total
    set name [plain_name $inst]
    set master [$inst getMaster]
    set class [master_class $master]
    if {[regexp {^spare_[0-9]+_} $name]} {
        set class spare
    } elseif {[dict exists $synth_master $name]} {
        set was [dict get $synth_master $name]
        if {$was ne [$master getName]} {
            if {[regexp {^DFFHQN} $was] && [regexp {^SDFH} [$master getName]]} {
                incr swapped
            } elseif {[function_of $was] eq [function_of [$master getName]]} {
                incr resized
            } else {
                set class other
            }
        }
        if {$class ne "other"} { dict incr kept_class $class }
    } elseif {$class ni {fill taps macros tie}} {
        set class other
        foreach rule $added_rules {
            lassign $rule rule_class pattern
            if {$rule_class ne $dropped && [regexp $pattern $name]} {
                set class $rule_class
                break
            }
        }
    }
    if {$class eq "other"} { lappend others "$name ([$master getName])" }
    dict incr final_class $class
    dict set inst_class $name $class
}

# UNITS OF ADDED CELLS
# An added cell belongs to the unit of the cells it drives, looked for through any buffers the flow
# added in between. A cell that drives only ports takes its driver's unit, and the clock trees
# count apart.
set unit_memo [dict create]
proc load_units {inst} {
    global unit_memo inst_class flow_classes
    set key [$inst getName]
    if {[dict exists $unit_memo $key]} { return [dict get $unit_memo $key] }
    set units {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict get $inst_class [plain_name $load]] in $flow_classes} {
                lappend units {*}[load_units $load]
            } else {
                lappend units [unit_of [plain_name $load]]
            }
        }
        if {[llength [$net getBTerms]]} { lappend units "(ports)" }
    }
    set units [lsort -unique $units]
    dict set unit_memo $key $units
    return $units
}

proc driver_unit {inst} {
    global inst_class flow_classes
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach iterm [[$input getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict get $inst_class [plain_name $driver]] in $flow_classes} {
                return [driver_unit $driver]
            }
            return [unit_of [plain_name $driver]]
        }
    }
    return "(ports)"
}

# HOLD BUFFER ENDPOINTS
# Hold buffers are sorted by the timing endpoints they lead to, through any logic.
set reach_memo [dict create]
proc reached {inst depth} {
    global reach_memo
    set key [$inst getName]
    if {[dict exists $reach_memo $key]} { return [dict get $reach_memo $key] }
    set kinds {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} { lappend kinds "output port" }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                lappend kinds "SRAM input"
            } elseif {[regexp {^ICG} [$master getName]]} {
                lappend kinds "clock gate"
            } elseif {[$master isSequential]} {
                set pin [[$iterm getMTerm] getName]
                lappend kinds [expr {$pin eq "SI" ? "scan input" : $pin eq "SE" ? "scan enable" : "register data"}]
            } elseif {$depth >= 16} {
                lappend kinds "not traced"
            } else {
                lappend kinds {*}[reached $load [expr {$depth + 1}]]
            }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set reach_memo $key $kinds
    return $kinds
}

# UNIT OF EVERY CELL
set final_units [dict create]
set added_units [dict create]
set hold_units [dict create]
set hold_kinds [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set class [dict get $inst_class $name]
    if {$class in $aside} continue
    if {[dict exists $synth_master $name]} {
        dict incr final_units [unit_of $name]
        continue
    }
    if {$class eq "clock"} {
        set unit "(clock trees)"
    } elseif {$class eq "spare"} {
        set unit "(spares)"
    } else {
        set units [load_units $inst]
        if {$units eq {(ports)}} {
            set unit [driver_unit $inst]
        } elseif {[llength $units] == 1} {
            set unit [lindex $units 0]
        } else {
            set unit "(several units)"
        }
    }
    if {$class eq "hold"} {
        dict incr hold_units $unit
        dict incr hold_kinds [join [reached $inst 0] " and "]
    }
    dict incr final_units $unit
    dict incr added_units $unit
}

# CHECKS
set class_sum [sum $final_class]
if {$class_sum != $total || $total != [llength [$block getInsts]]} {
    problem "classes add up to $class_sum, the database holds [llength [$block getInsts]] instances"
}
set cells 0
set synth_cells 0
set kept 0
foreach class $class_order {
    if {$class in $aside} continue
    incr cells [get $final_class $class]
    incr synth_cells [get $synth_class $class]
    incr kept [get $kept_class $class]
}
if {[sum $final_units] != $cells} { problem "units add up to [sum $final_units], the classes to $cells cells" }
if {[sum $synth_units] != $synth_cells} { problem "synthesized units add up to [sum $synth_units], not $synth_cells" }
if {$kept + [sum $added_units] != $cells} { problem "kept and added cells do not add up to $cells" }
if {[llength $others]} {
    problem "[llength $others] cells of no known class, for example: [lrange $others 0 9]"
}

# TABLES
set class_header {class synthesis removed added final}
set class_rows {}
foreach class $class_order {
    set synth [get $synth_class $class]
    set stay [get $kept_class $class]
    set final [get $final_class $class]
    lappend class_rows [list $class_title($class) $synth [expr {$synth - $stay}] [expr {$final - $stay}] $final]
    if {$class eq "other"} {
        lappend class_rows [list "cells" $synth_cells [expr {$synth_cells - $kept}] [expr {$cells - $kept}] $cells]
    }
}
lappend class_rows [list "all instances" [dict size $synth_master] "" "" $total]

proc growth {from to} {
    if {!$from} { return "" }
    return [format "%+.0f%%" [expr {100.0 * ($to - $from) / $from}]]
}

set unit_header {unit synthesis kept "added, not hold" "hold buffers" final growth}
set unit_rows {}
foreach unit [lsort -unique [concat [dict keys $synth_units] [dict keys $final_units]]] {
    set synth [get $synth_units $unit]
    set final [get $final_units $unit]
    set added [get $added_units $unit]
    set hold [get $hold_units $unit]
    lappend unit_rows [list $unit $synth [expr {$final - $added}] [expr {$added - $hold}] $hold $final [growth $synth $final]]
}
set unit_rows [lsort -integer -decreasing -index 5 $unit_rows]
lappend unit_rows [list "total" $synth_cells $kept [expr {[sum $added_units] - [sum $hold_units]}] [sum $hold_units] \
    $cells [growth $synth_cells $cells]]

set hold_header {"hold buffer leads to" count}
set hold_rows {}
dict for {kind count} $hold_kinds { lappend hold_rows [list $kind $count] }
set hold_rows [lsort -integer -decreasing -index 1 $hold_rows]

# OUTPUT
proc write_tsv {path header rows} {
    set file [open $path w]
    puts $file [join $header \t]
    foreach row $rows { puts $file [join $row \t] }
    close $file
}

proc with_commas {value} {
    if {![string is integer -strict $value]} { return $value }
    return [regsub -all {(\d)(?=(\d{3})+$)} $value {\1,}]
}

proc write_rst {file header rows} {
    puts $file ".. list-table::"
    puts $file "   :header-rows: 1"
    puts $file ""
    foreach row [concat [list $header] $rows] {
        set lead "   * - "
        foreach cell $row {
            puts $file [string trimright "$lead[with_commas $cell]"]
            set lead "     - "
        }
    }
    puts $file ""
}

write_tsv $::env(OUT_DIR)/classes.tsv $class_header $class_rows
write_tsv $::env(OUT_DIR)/units.tsv $unit_header $unit_rows
write_tsv $::env(OUT_DIR)/hold.tsv $hold_header $hold_rows
set rst [open $::env(OUT_DIR)/cell_classes.rst w]
foreach {header rows} [list $class_header $class_rows $unit_header $unit_rows $hold_header $hold_rows] {
    write_rst $rst $header $rows
}
close $rst

foreach row $class_rows { puts [format "%-30s %8s %8s %8s %8s" {*}$row] }
puts ""
foreach row $unit_rows { puts [format "%-24s %8s %8s %8s %8s %8s %6s" {*}$row] }
puts ""
foreach row $hold_rows { puts [format "%-44s %8s" {*}$row] }
puts ""
puts "kept from synthesis: $swapped registers swapped to scan flops, $resized cells resized or given another threshold"
puts "database [file normalize $::env(DATABASE)]: $total instances, $cells cells"
if {$problems} {
    puts "CELL CLASSES FAIL: $problems problems"
    exit 1
}
puts "CELL CLASSES PASS"
