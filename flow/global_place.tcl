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

# Routability-driven placement spreads cells out of gcells that its own
# route estimate finds crowded. On the 5:4 outline of 63%, placement by
# timing alone left one gcell edge one track short at global route, each
# time at a macro end (the stream state's east end, then the estimator's
# channel).
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
