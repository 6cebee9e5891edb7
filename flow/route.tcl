read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# CORNERS AND MODES
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

source $::env(SCRIPTS_DIR)/route_report.tcl

# HARDENED BLOCKS
# A level with hardened blocks adds what their abstracts leave out.
if {[file exists $::env(SCRIPTS_DIR)/block_antennas.tcl]} {
  source $::env(SCRIPTS_DIR)/block_antennas.tcl
}

# GLOBAL ROUTE
# Signals stay on Metal2 to Metal5, and Metal1 carries the cell pins. The
# lower layers lose most capacity, because pin access crowds Metal2 and
# Metal3 and crowding there slows detailed routing far more than a detour
# on Metal4 or Metal5. The router stops on an edge over its tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router can finish with overflow left, which it then marks in the
# congestion report, one marker for each crowded gcell edge. A route that
# stores no markers leaves the last route's markers in the database and
# writes them into its own report, so each route starts from none.
set congestion_file $::env(REPORTS_DIR)/5_1_congestion.rpt
proc clear_route_markers {congestion_file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $congestion_file
}
clear_route_markers $congestion_file
# A level may give the router more rounds to remove overflow than its stock
# limit, after which it stops on a die that is not far too full.
set route_rounds {}
if {[info exists ::env(GLOBAL_ROUTE_ROUNDS)] && $::env(GLOBAL_ROUTE_ROUNDS) ne ""} {
  set route_rounds [list -congestion_iterations $::env(GLOBAL_ROUTE_ROUNDS)]
}
global_route -congestion_report_file $congestion_file -verbose {*}$route_rounds

# DESIGN RULES ON ROUTED WIRES
# The repairs on placement estimates left up to 3.76 ns of extracted slew on
# the reset and scan enable nets of the capture flops, against 2.51 ns. The
# rules are repaired again on the global route's parasitics, with a margin,
# and the changed nets routed again.
#
# Both modes hold the scan ports by case analysis, so the timer gives no
# slew on the scan enable tree, while sign-off judges it in every mode. The
# analysis is lifted for the repair. Without that, a tree that placement had
# built from fanout alone kept one sg13g2_buf_1 on a net across the die
# (4.06 ns of slew at the capture flops).
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP ON ROUTED WIRES
# Where the global route's detours around macros cost setup, a level repairs
# it here, on the same parasitics, before hold.
if {[info exists ::env(GLOBAL_ROUTE_SETUP_MARGIN)] && $::env(GLOBAL_ROUTE_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
}

# HOLD ON ROUTED WIRES
# In shift mode the delayed lane clocks meet the core tree on the paths into
# the FIFO synchronizers, and the extracted hold there came out 0.07 ns short
# of what the estimates after the tree had shown.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
clear_route_markers $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
# An edge is crowded when its wires exceed the capacity that the layer
# adjustments leave, and over capacity when they exceed even the tracks that
# the least adjustment keeps back, floor(capacity / (1 - least)), which is no
# more than the tracks the edge has. A crowded edge within its tracks costs
# the detailed router time; an edge over capacity stops the route.
set least_adjustment 1.0
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set least_adjustment [expr {min($least_adjustment, $adjustment)}]
}
proc crowded_edges {congestion_file} {
  set congested 0
  if {[file exists $congestion_file]} {
    set markers [open $congestion_file]
    foreach line [split [read $markers] \n] {
      if {[string match "violation type:*" $line]} {
        incr congested
      }
    }
    close $markers
  }
  return $congested
}
proc edges_over_capacity {congestion_file least_adjustment} {
  set over 0
  set markers [open $congestion_file]
  set text [read $markers]
  close $markers
  set edges [regexp -all {violation type:} $text]
  set read 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr read
    if {$usage > int(floor($capacity / (1.0 - $least_adjustment)))} {
      incr over
    }
  }
  if {$read != $edges} {
    error "route: $edges crowded edges in $congestion_file, but $read with capacity and usage"
  }
  return $over
}
set congested [crowded_edges $congestion_file]

# OVERFLOW LEFT BY THE REPAIRS
# The incremental route leaves overflow where the repairs' new nets landed
# (179 crowded edges at the six-lane top), and a full route of the repaired
# design spreads it again (5 to 10). That route can move nets around crowded
# pin edges into long detours, so design rules and setup are repaired on its
# wires, for three rounds or as many as the level gives. The rounds stop at
# the first route that the judgement below accepts, because later rounds
# only move the crowded edges (2, then 14 and 12 at the six-lane top).
set repair_rounds 3
if {[info exists ::env(GLOBAL_ROUTE_REPAIR_ROUNDS)] && $::env(GLOBAL_ROUTE_REPAIR_ROUNDS) ne ""} {
  set repair_rounds $::env(GLOBAL_ROUTE_REPAIR_ROUNDS)
}
proc route_accepted {congested congestion_file least_adjustment} {
  estimate_parasitics -global_routing
  set over 0
  if {$congested > 0} {
    set over [edges_over_capacity $congestion_file $least_adjustment]
  }
  set setup [sta::worst_slack -max -scene slow]
  puts [format "route: %d crowded gcell edges, %d over capacity, setup WNS %.3f ns" $congested $over $setup]
  return [expr {$over == 0 && $setup >= $::env(ROUTE_LEAST_SETUP_SLACK)}]
}
for {set round 0} {$round < $repair_rounds && $congested > 0
                   && ![route_accepted $congested $congestion_file $least_adjustment]} {incr round} {
  clear_route_markers $congestion_file
  global_route -congestion_report_file $congestion_file {*}$route_rounds
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[info exists ::env(GLOBAL_ROUTE_SETUP_MARGIN)] && $::env(GLOBAL_ROUTE_SETUP_MARGIN) ne ""} {
    repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN)
  }
  detailed_placement
  clear_route_markers $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  set congested [crowded_edges $congestion_file]
  puts "route: $congested crowded gcell edges after full global route $round"
}

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_antenna.rpt]

estimate_parasitics -global_routing
set report_file $::env(REPORTS_DIR)/5_1_global_route.rpt
set report [open $report_file w]
puts $report "crowded gcell edges after global route $congested"
if {$congested > 0} {
  puts $report "gcell edges over capacity after global route [edges_over_capacity $congestion_file $least_adjustment]"
}
puts $report "antenna violations after repair $antennas\n"
report_slack $report "TIMING AT GLOBAL ROUTE (ns)"
close $report
report_slack stdout "TIMING AT GLOBAL ROUTE (ns)"
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 >> $report_file
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $report_file
}
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 3 >> $report_file

# JUDGEMENT
# A global route alone is kept with its report whatever its result, so that
# it can be read. A detailed route starts only from a global route without
# overflow and with setup nearly met at the slow corner.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY) ne ""} {
  write_db $::env(RESULTS_DIR)/5_1_global_route.odb
  write_def $::env(RESULTS_DIR)/5_1_global_route.def
  exit
}
set over_capacity 0
if {$congested > 0} {
  set over_capacity [edges_over_capacity $congestion_file $least_adjustment]
}
puts "route: $congested crowded gcell edges, $over_capacity over capacity"
if {$over_capacity > 0} {
  error "route: $over_capacity gcell edges over capacity after global route"
}
set setup [sta::worst_slack -max -scene slow]
if {$setup < $::env(ROUTE_LEAST_SETUP_SLACK)} {
  error [format "route: setup WNS %.3f ns at global route, under %s ns" $setup $::env(ROUTE_LEAST_SETUP_SLACK)]
}

# FILL
# Filler cells go in before the detailed route, which then routes around
# them. Decap cells are left out because they break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef

# ECO ON EXTRACTED WIRES
# A level that gives ECO_SETUP_SLACK_MARGIN has setup and hold repaired on
# the extracted wires by the router's own routed repair (tools/), which
# routes and extracts again after each round and takes back a round that
# loses. At the six-lane top the stock repair_timing on these parasitics
# was taken back (-0.305 ns, worse once timed in full), and the routed
# repair reached -0.151 ns.
set hold [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene shift_fast],
                    [sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene shift_slow])}]
puts [format "route: extracted hold WNS %.3f ns, ECO margin %s ns" $hold $::env(ECO_HOLD_SLACK_MARGIN)]
set routed_repair [expr {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] && $::env(ECO_SETUP_SLACK_MARGIN) ne ""}]

# CLOCK PIN DELAYS
# A level may delay clock pins that the routed tree reaches early:
# CLOCK_PIN_DELAYS holds pairs of a pin pattern and a count of buffers
# (CLOCK_PIN_DELAY_CELL) put in front of those pins, one chain for each leaf
# net of the tree. They serve useful skew, for registers whose clock comes
# early against the registers that launch into them, with slack to spare on
# the paths that they launch, and balance, for sinks the extracted tree
# reaches well before the rest. The new cells are placed, the nets of new
# and moved cells are routed again, and the routed repair follows.
if {[info exists ::env(CLOCK_PIN_DELAYS)] && $::env(CLOCK_PIN_DELAYS) ne ""} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set chains 0
  foreach {pattern stages} $::env(CLOCK_PIN_DELAYS) {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      error "route: clock pin delays name $pattern, which matches no pin"
    }
    set by_net [dict create]
    foreach pin $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    dict for {net loads} $by_net {
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PIN_DELAY_CELL) -load_pins $loads \
          -buffer_name clock_delay_${chains}_$stage -net_name clock_delay_${chains}_$stage]
        set loads [list "[$buffer getName]/A"]
      }
      incr chains
    }
  }
  # Sign-off reads the slow corner with more capacitance than this
  # extraction, and one tie net to the reset pins of bank 2's read
  # registers then had 2.578 ns of slew against 2.507. The limits are
  # repaired here on the extracted wires with the margins of global route.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: clock pin delays, $chains buffer chains, [dict size $touched] nets routed again"
  clear_route_markers $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  read_spef $::env(RESULTS_DIR)/5_route.spef
  puts [format "route: setup WNS %.3f ns after the clock pin delays" [sta::worst_slack -max -scene slow]]
}

if {$routed_repair} {
  puts [format "route: extracted setup WNS %.3f ns, ECO margin %s ns" [sta::worst_slack -max -scene slow] \
    $::env(ECO_SETUP_SLACK_MARGIN)]
  source $::env(ROUTED_REPAIR_SCRIPT)
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_def $::env(RESULTS_DIR)/5_route.def
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  read_spef $::env(RESULTS_DIR)/5_route.spef
}

# HOLD ECO
# Sign-off times the fast corner with minimum RC, which read the shift-mode
# paths from the core into the lane-side FIFO synchronizers 0.05 ns shorter
# than this nominal extraction, and failed them by 0.014 ns. Where hold on
# the extracted wires is short of the margin, hold buffers are added on those
# parasitics, and the nets of new and moved cells are routed again.
if {!$routed_repair && $hold < $::env(ECO_HOLD_SLACK_MARGIN)} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  detailed_placement

  # Every net of a new or moved cell loses its wires and is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clear_route_markers $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  # The ECO's incremental route is measured against tracks that the routed
  # nets already hold, so its crowded edges are reported here and the
  # detailed route's rule checks judge it.
  set congested [crowded_edges $congestion_file]
  puts "route: $congested crowded gcell edges after the global route of the ECO"
  puts "route: ECO touched [dict size $touched] nets"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_def $::env(RESULTS_DIR)/5_route.def
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route.spef
  read_spef $::env(RESULTS_DIR)/5_route.spef
}

write_route_report $::env(REPORTS_DIR)/5_route.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
