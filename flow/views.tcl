# Hand-off views of the final layout. VIEW=lef writes the abstract; VIEW=timing writes the
# parasitics and the timing model of one corner (VIEW_CORNER, slow or fast), with only that
# corner's libraries loaded.
set views $::env(VIEWS_DIR)

if {$::env(VIEW) eq "lef"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/pte.lef
    exit
}

# TIMING VIEW
set corner $::env(VIEW_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional mode, with the tree built, so the port delays count from the mean clock arrival.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pte_$corner.spef
read_spef $views/pte_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pte_$corner $views/pte_$corner.lib
