read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/3_3_place.odb
read_sdc -mode func $::env(SDC_FILE)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# SHIFT CLOCK INTO THE LANES
# In shift mode every register runs on scan_clk. The lane capture flops sit
# at the end of short local trees and got it 1.57 ns before the mean arrival
# at the block's port registers, over the 3% of the 40 ns period that sign-off
# allows. Delay cells on the scan input of each lane clock mux bring the
# lanes' shift clock near the core tree's; the functional lane clock does not
# pass them.
set block [ord::get_db_block]
foreach mux $::env(LANE_CLOCK_MUXES) {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "cts: no lane clock mux $mux"
  }
  lassign [$inst getLocation] x y
  foreach cell $::env(LANE_SHIFT_DELAY_CELLS) {
    insert_buffer -buffer_cell $cell -load_pins [list $mux/A1] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name lane_shift_delay -net_name lane_shift_clock
  }
}
detailed_placement

# CLOCK TREES
# One call builds every functional tree from its clock mux. core_clk starts
# at its mux, fixed at the middle of the seam, and each lane clock gets a
# tree of its own from the mux beside its pins. The SRAM clock pins are sinks
# of the register tree like any flop. The library's fanout limit of 8 binds
# the leaves, and the skew bound keeps the builder from trading skew for
# timing.
# CLOCK SPINES
# A level may open rows for the tree that placement did not have.
if {[file exists $::env(SCRIPTS_DIR)/clock_spines.tcl]} {
  source $::env(SCRIPTS_DIR)/clock_spines.tcl
  add_clock_spines
}

# A level may name the cells of its tree (CTS_BUF_LIST); else the builder
# picks them from the libraries.
set tree_cells {}
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
  set tree_cells [list -buf_list $::env(CTS_BUF_LIST)]
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$tree_cells

# CLOCK PORT TO ROOT
# The builder drives the core clock mux, its one sink on the port's net,
# from an sg13g2_inv_1, which with the mux took 0.6 ns at the slow corner
# before the tree had begun. The buffers and inverters between such a port
# and the first other cell are sized up. The shift is the same for every
# sink, so skew is kept.
if {[info exists ::env(CLOCK_ROOT_PORTS)]} {
  set block [ord::get_db_block]
  foreach port $::env(CLOCK_ROOT_PORTS) {
    set resized 0
    set net [[$block findBTerm $port] getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(sg13g2_(?:buf|inv))_\d+$} [[$inst getMaster] getName] -> kind]} break
      set strong [[ord::get_db] findMaster ${kind}_$::env(CLOCK_ROOT_DRIVE)]
      if {[$inst getMaster] ne $strong} {
        $inst swapMaster $strong
        incr resized
      }
      set net [[$inst findITerm [expr {$kind eq "sg13g2_inv" ? "Y" : "X"}]] getNet]
    }
    puts "cts: $resized cells resized between $port and its root"
  }
  detailed_placement
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints read only once the tree is built. The shift mode is timed
# alongside, so that hold repair covers the scan paths too.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_slack {report title} {
  puts $report $title
  puts $report [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
    puts $report [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

set report_file $::env(REPORTS_DIR)/4_cts.rpt
set report [open $report_file w]
report_slack $report "BEFORE REPAIR (ns)"
close $report

# REPAIR
# Hold into the SRAM address, data and enable pins needs a margin at the
# fast corner, so the margin is kept everywhere.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# The setup repair takes out buffers that no timed path needs, and the scan
# enable, held by case analysis, loses parts of its tree with them (fanouts
# of 9 and 11 were seen). Design rules are repaired again before hold, with
# the case analysis of the scan ports lifted, since the repair passes over
# nets that a constant drives and once left a net of 26 loads in the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE
# The enable reaches every flop, so its port must drive a tree of buffers
# and inverters, and no net of the tree may break the fanout limit.
set block [ord::get_db_block]
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
set enable_fanout 0
while {[llength $enable_nets] > 0} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    incr enable_buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend enable_nets [$output getNet]
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
if {$enable_buffers == 0 || $enable_fanout > 8} {
  error "cts: scan_en has $enable_buffers buffers and a largest fanout of $enable_fanout"
}

# REPORT
set report [open $report_file a]
report_slack $report "\nAFTER REPAIR (ns)"
puts $report "\nscan_en tree: $enable_buffers buffers, largest fanout $enable_fanout\n"
close $report

foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report_file
  report_clock_skew -scenes $scene >> $report_file
}
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 >> $report_file
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
