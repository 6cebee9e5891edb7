source $::env(SCRIPTS_DIR)/views/load_corner.tcl
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# CONSTRAINTS AND WIRES
# Once the tree is built, the port delays count from the registers' mean
# clock arrival and the arcs carry the tree's latency. Before it the clock
# is ideal. A routed stage gives its extracted wires, with the capacitance
# scaled as sign-off scales it at the corner (flow/tile.mk),
# and an earlier one wires estimated from the placement.
if {$::env(VIEW_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_TREE)} {
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_MODEL)
