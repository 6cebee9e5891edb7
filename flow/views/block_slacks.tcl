source $::env(SCRIPTS_DIR)/views/load_corner.tcl
source $::env(SCRIPTS_DIR)/views/port_slacks.tcl
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_port_slacks $::env(VIEW_SLACKS)
