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
#
# The swelling aims at 85% of each gcell's routing capacity. At the default
# of 100% the placer's own estimate left its top 1% of gcells at 1.10 of the
# aim, and the estimator's output pass overflowed two gcell edges by one
# track at global route; at 85% the top 1% read 1.06, and none overflowed.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $::env(ROUTABILITY_TARGET) \
  -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
