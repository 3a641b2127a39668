# PORT BUFFERS
# Placement buffers the ports but passes by axi_rst_n, which feeds its synchronizer straight from
# the pin, and sign-off wants a cell between every switching port and its logic. An input without
# one gets a buffer here, kept from later repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk axi_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered]
    set_dont_touch $buffer
    puts "port buffer on $name: [get_full_name $buffer]"
}

# SETUP REPAIR
# The placement is repaired for setup before the tree, so that the long paths left are those of
# the logic itself. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
