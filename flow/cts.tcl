# CLOCK WIRES
# Clock nets are routed on M4 and above, and their long runs on M5, so the tree is built with
# M5's resistance in place of the platform's figure for all clock wires.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net here and join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the clock for the tree: [llength $::macro_clock_pins]"
