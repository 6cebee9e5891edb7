read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
# Fill cells have no pins and no model.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)
