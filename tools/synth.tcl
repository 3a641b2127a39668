# gatesyn tools/synth.tcl SOURCES..
# Environment: PLATFORM_DIR, RESULTS_DIR, REPORTS_DIR, SDC_FILE, FILTER_PIPES, NUM_CORES.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Slow corner (WC) in three thresholds; the macros' typical views come last, as the first file sets the units.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# The platform's list, and every flop without a scan twin. DFFHQx4 would take every register, and
# SDFH, ICG and latches enter only by the scan swap and the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}

# RULES
# Registers keep their names and the stored value of the source, for the sign-off's register checks
# and the equivalence proof.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells carry the path of their unit, for counts by unit in a flat netlist.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top pte -parameter FILTER_PIPES=$::env(FILTER_PIPES) {*}$argv
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Layout loses time that the estimate doesn't see, so synthesis takes a late derate 5% above the
# constraints' own.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $results/1_2_stages

# RESULTS
write_netlist -flat -paths $results/1_2_yosys.v
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_stat.txt
report_checks -path_count 20 > $reports/synth_checks.txt
