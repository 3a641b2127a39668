# Hand-off views of a final layout, one kind a session. VIEW=lef writes the abstract and a list of
# the outline and supply straps, VIEW=timing the parasitics and timing model of one corner
# (VIEW_CORNER), and VIEW=sdc the constraints of one mode as they apply to the layout.
set database $::env(VIEW_DATABASE)
set output $::env(VIEW_OUTPUT)

# ABSTRACT
if {$::env(VIEW) eq "lef"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $output

    # The abstract gives the supply pins only their M9 straps and obstructs the notch, so
    # flow/views.py writes both again from the outline and straps listed here.
    set block [ord::get_db_block]
    set shapes [open $::env(VIEW_SUPPLY) w]
    puts $shapes "units [$block getDbUnitsPerMicron]"
    puts $shapes "outline [join [concat {*}[[$block getDieAreaPolygon] getPoints]]]"
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                puts $shapes "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $shapes
    exit
}

# LIBRARIES OF THE CORNER
# The SRAM macros have typical views only, which every corner loads.
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
    ss $::env(SLOW_LIB_FILES) \
    tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries { read_liberty $library }
read_db $database

# PARASITICS
# ASAP7 has one set of extraction rules. Each corner's session extracts for its own model, and the
# SDC session of a mode reads the SS extraction.
set spef $::env(VIEW_SPEF)
if {$::env(VIEW) eq "timing"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# With the tree built, port delays count from the mean clock arrival at the registers. The flow's
# free scan enable is dropped, so functional mode holds it at 0 and shift mode at 1, unless the
# grade's views time the enable (VIEW_SCAN_TIMED): its timing model then has the enable's arcs,
# and its shift constraints time the enable against its port budget.
if {[info exists ::env(VIEW_SCAN_TIMED)]} {
    set ::env(SCAN_ENABLE_FREE) 1
} else {
    unset -nocomplain ::env(SCAN_ENABLE_FREE)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The SDC sets the port loads after the parasitics, and the timer counts them only once it reads
# the SPEF again.
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# VIEW
if {$::env(VIEW) eq "sdc"} {
    write_sdc $output
} else {
    write_timing_model -library_name pte_$::env(VIEW_VARIANT)_$corner $output
}
