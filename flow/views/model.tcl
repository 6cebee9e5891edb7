source $::env(SCRIPTS_DIR)/views/load_corner.tcl
source $::env(SCRIPTS_DIR)/views/port_slacks.tcl
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# The constraints are the standalone ones without the input driving cells,
# the derates and the clock uncertainty, which the top applies itself.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_MODEL)
write_port_slacks $::env(VIEW_SLACKS)
