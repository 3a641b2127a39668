read_liberty $::env(LIBERTY)
set cells [get_lib_cells */pte]
if {[llength $cells] != 1} { error "$::env(LIBERTY) has [llength $cells] cells named pte" }
set cell [lindex $cells 0]
set failures {}

# PINS AGAINST THE NETLIST'S PORTS
set ports [dict create]
set listing [open $::env(PORTS_FILE)]
while {[gets $listing line] >= 0} {
    lassign $line name direction
    dict set ports $name $direction
}
close $listing

set buses {}
set singles {}
set pins 0
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    set direction [get_property $port direction]
    if {[$port is_bus]} {
        lappend buses [list [$port bus_name] $direction]
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} { lappend bits [[$members next] name] }
        $members finish
    } else {
        lappend singles [list [$port name] $direction]
        set bits [list [$port name]]
    }
    foreach bit $bits {
        incr pins
        if {![dict exists $ports $bit]} {
            lappend failures "pin $bit is no port of the netlist"
        } elseif {[dict get $ports $bit] ne $direction} {
            lappend failures "pin $bit is $direction, the port [dict get $ports $bit]"
        }
        dict unset ports $bit
    }
}
$iterator finish
foreach name [dict keys $ports] { lappend failures "port $name has no pin" }
puts "pins: $pins, against [expr {$pins + [dict size $ports]}] ports of the netlist"

# CLOCK TO OUTPUT
# The model is placed alone in a wrapper, and both clock ports get one clock, so the worst output
# arrival is the model's slowest clock-to-output arc. The clock is propagated: an ideal one would
# take the model's clock tree delay off every arc.
set names {}
set declarations {}
set connections {}
foreach entry [concat $buses $singles] {
    lassign $entry name direction
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
        lappend declarations "  $direction \[$high:$low\] $base;"
    } else {
        set base $name
        lappend declarations "  $direction $base;"
    }
    lappend names $base
    lappend connections ".$base\($base\)"
}
set wrapper [open $::env(WRAPPER_FILE) w]
puts $wrapper "module view_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations "\n"]
puts $wrapper "  pte block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER_FILE)
link_design view_wrapper

set period 10000
create_clock -name probe -period $period [get_ports {clk axi_clk}]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock probe [all_outputs]
set clock_to_output [expr {$period - [worst_slack -max]}]
puts [format "clock to output: %.2f" $clock_to_output]

foreach failure $failures { puts "VIEW CHECK FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "LIBERTY PASS"
