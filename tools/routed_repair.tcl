# ROUTED REPAIR
# Sourced by flow/route.tcl after the first detailed route and extraction,
# on a level that sets ECO_SETUP_SLACK_MARGIN. laypnr's repair_routed_timing
# repairs setup, hold and the slew and load limits on the extracted wires,
# routes and extracts again after each round, and takes back a round that
# loses. -all_gains keeps a round for any gain, and at the end of a narrow
# miss reroutes late nets that go round. The rounds are bounded by
# ROUTED_REPAIR_ROUNDS. The extraction is the flow's own rule file.
repair_routed_timing -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
  -all_gains -rounds $::env(ROUTED_REPAIR_ROUNDS) -extract_args [list -ext_model_file $::env(RCX_RULES)]
