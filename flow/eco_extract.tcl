# Parasitics of a routed DEF from OpenROAD's extraction, which reads the same as sign-off's. The next
# round and the timing reports start from them.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_DEF)

# The technology LEF gives the cuts no resistance, so the platform's figures stand in, in the
# units of its Liberty.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
