source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_STAGE).odb

# CONNECTIONS
# Fill and antenna cells join the rails like every other cell.
global_connect
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "final: $unconnected supply pins without a net"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
