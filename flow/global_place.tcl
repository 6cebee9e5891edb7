source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PADDING
# The last crowded gcells, beside the estimator's channel, held a mux tree of
# AND-OR-invert cells, which have the most pins for their width. Those cells
# keep a free site at their right.
set_placement_padding -masters $::env(PADDED_MASTERS) -right 1

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
