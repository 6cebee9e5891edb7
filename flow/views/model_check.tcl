source $::env(SCRIPTS_DIR)/views/load_corner.tcl
source $::env(SCRIPTS_DIR)/views/port_slacks.tcl

# The model stands alone in a wrapper whose ports carry the block's names,
# so that the same constraints apply to it. The abstract gives the wrapper
# its master.
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_port_slacks $::env(VIEW_SLACKS)
