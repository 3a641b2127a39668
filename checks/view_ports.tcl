# The cells need no library here: only the top's ports are listed.
read_verilog $::env(NETLIST)
link_design pte

set ports [open $::env(PORTS_FILE) w]
foreach port [get_ports *] {
    puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports
puts "ports: [llength [get_ports *]]"
