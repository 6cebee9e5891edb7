read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)

# NOMINAL EXTRACTION
# The rules are nominal only. The slow and fast views are this extraction
# with the capacitance unit scaled, as sign-off times them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
