# Ports are placed by interface on the edges of the plan, each group spread evenly over its stretch
# of edge. Pins lie inside the die, on routing tracks, 0.5 um long.
global pin_length track
set pin_length 0.5
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]

# The router takes the notch for an obstruction on every layer, so pins on its edges stand back
# by two track pitches, clear of the 72 nm that wide metal asks.
set notch_clearance 0.096

# Track grids of the pin layers (platform make_tracks): M4 runs along x, M5 along y.
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}

# Ports in the order of their names' bits, LSB first, as the interface lists them.
proc interface_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
        lappend ports {*}$found
    }
    return $ports
}

# Spread the ports over an edge: side is west, east, south or north of our area, at coordinate
# edge, from begin to end along it.
proc place_interface {ports side edge begin end} {
    global pin_length track
    set layer [expr {$side in {west east} ? "M4" : "M5"}]
    lassign $track($layer) offset pitch
    set count [llength $ports]
    set step [expr {double($end - $begin) / max($count, 1)}]
    if {$step < 2 * $pitch} {
        error "[llength $ports] pins do not fit between $begin and $end on the $side edge"
    }
    set index 0
    foreach port $ports {
        set along [expr {$begin + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $side {
            west  { set location [list [expr {$edge + $pin_length / 2}] $along]; set size [list $pin_length 0.024] }
            east  { set location [list [expr {$edge - $pin_length / 2}] $along]; set size [list $pin_length 0.024] }
            south { set location [list $along [expr {$edge + $pin_length / 2}]]; set size [list 0.024 $pin_length] }
            north { set location [list $along [expr {$edge - $pin_length / 2}]]; set size [list 0.024 $pin_length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

# WEST: RETURN LANES
# Lane 0 on top, next to the slot banks; the entropy banks hold the edge above.
set lane_top 172
set lane_bottom 20
set lane_span [expr {($lane_top - $lane_bottom) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set ports [interface_ports [list return${lane}_valid return${lane}_data*]]
    set end [expr {$lane_top - $lane * $lane_span}]
    place_interface $ports west 0 [expr {$end - $lane_span + 0.5}] $end
}

# NOTCH, WEST-FACING EDGE: PROBE DESCRIPTOR
# Below the entropy bank that stands against this edge.
set ports [interface_ports {descriptor_valid descriptor_ready descriptor_data*}]
place_interface $ports east [expr {$notch_x - $notch_clearance}] [expr {$notch_y + 3}] [expr {$die_height - 46}]

# NOTCH, SOUTH-FACING EDGE: BITMAP READ PORTS
# Port 1 lies west of port 0, as its regfile does.
set middle [expr {($notch_x + $die_width) / 2}]
set ports [interface_ports {bitmap_ready bitmap1_read_valid bitmap1_read_address* bitmap1_data_valid bitmap1_read_data*}]
place_interface $ports north [expr {$notch_y - $notch_clearance}] [expr {$notch_x + 3}] [expr {$middle - 1}]
set ports [interface_ports {bitmap0_read_valid bitmap0_read_address* bitmap0_data_valid bitmap0_read_data*}]
place_interface $ports north [expr {$notch_y - $notch_clearance}] [expr {$middle + 1}] [expr {$die_width - 3}]

# SOUTH: SCAN, AXI4-LITE, NIC TIME, CLOCKS AND RESETS
# The record banks stand on the south edge from x = 40 um, in pairs around the channels of their
# filters. A pin under a bank reaches its first cell only through the strip below the bank, which
# overflows, so the pins take the open stretches: the scan ports and the AXI port west of the
# banks, where the chains begin, and NIC time and the clocks in the channels of filters 0 and 1.
# The clocks enter near the middle of the die.
place_interface [interface_ports {scan_in* scan_out*}] south 0 2 12
set ports [interface_ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
place_interface $ports south 0 12.5 38
place_interface [interface_ports {nic_time*}] south 0 57.7 65.7
place_interface [interface_ports {scan_enable rst_n clk axi_clk axi_rst_n}] south 0 102.2 108.2
