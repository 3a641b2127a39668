foreach library $::env(LIBERTY_FILES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design pte
read_sdc $::env(SDC_FILE)
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
