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

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# BASE CELLS
# Every cell of the base keeps its place. Fill gives way to the new cells
# and is placed again around them.
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers

# PATCH
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}

proc eco_inst {name master x y} {
  # The base stores its instance names with escaped brackets, as read from
  # Verilog, and a new instance must too, or DEF and SPEF readers take its
  # brackets for a bus index and lose its pins.
  set name [string map {[ \\[ ] \\]} $name]
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists in the base"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_rewire {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no base instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

set ::eco_added {}
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_added] cells added, [dict size $touched] nets touched by the patch"
global_connect

# PLACEMENT OF THE NEW CELLS
# The base cells stay locked until the results are written, so that neither
# legalisation nor the repairs move them.
proc set_base_status {status} {
  global base_places
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
set_base_status LOCKED
# The new cells start at the centres of their pins, and those of the rebuilt
# read multiplexer meet at one spot by the command parser, where one gcell
# edge crowded by a track. A site of padding on either side spreads them.
set_placement_padding -instances [get_cells $::eco_added] -left 1 -right 1
detailed_placement

# TIMING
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ECO_ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR
# Repair may size and buffer the new cells and buffer any net, but no base
# cell is resized or removed. The scan ports' case analysis is lifted for the
# design rules, as in the flow.
set base_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} {
    lappend base_cells [$inst getName]
  }
}
set_dont_touch [get_cells $base_cells]
estimate_parasitics -placement
report_slack stdout "TIMING WITH THE PATCH PLACED (ns)"
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_slack stdout "TIMING AFTER THE REPAIR OF THE PATCH (ns)"

# SPARES
# The spare clusters go in after the repair, so that it leaves their ties
# alone.
set patch_cells [llength $::eco_added]
source $::env(ECO_SPARES_PATCH)
puts "eco: [expr {[llength $::eco_added] - $patch_cells}] spare cells added"
global_connect
detailed_placement

# GLOBAL ROUTE OF THE TOUCHED NETS
# Every net of a new or moved cell, and every net whose pins the patch
# changed, loses its wires and is routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name]} {
    lassign [dict get $base_places $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
global_route -start_incremental
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion_file $::env(REPORTS_DIR)/eco_congestion.rpt
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
puts "eco: $rerouted nets routed again"


# HOLD AT GLOBAL ROUTE
estimate_parasitics -global_routing
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
puts "eco: hold repair at global route touched [dict size $touched] nets"
estimate_parasitics -global_routing
report_slack stdout "TIMING AT THE ECO'S GLOBAL ROUTE (ns)"
set crowded 0
if {[file exists $congestion_file]} {
  set markers [open $congestion_file]
  foreach line [split [read $markers] \n] {
    if {[string match "violation type:*" $line]} {
      incr crowded
    }
  }
  close $markers
}
if {$crowded > 0} {
  error "eco: $crowded crowded gcell edges after the global route"
}

# FILL AND DETAILED ROUTE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

# The database and DEF are written before extraction, which drops the
# router's patches. They take the names of the flow's routed stage, so that
# the final stage, the checks and the views read them as they read a flow
# route.
proc write_routed {} {
  global base_cells
  unset_dont_touch [get_cells $base_cells]
  set_base_status PLACED
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_def $::env(RESULTS_DIR)/5_route.def
  set_base_status LOCKED
  set_dont_touch [get_cells $base_cells]
}
write_routed

# HOLD ON THE EXTRACTED WIRES
# As in the flow, hold short of the margin on the nominal extraction is
# repaired once more with buffers, and their nets are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
read_spef $spef
set hold [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene shift_fast],
                    [sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene shift_slow])}]
puts [format "eco: extracted hold WNS %.3f ns, margin %s ns" $hold $::env(ECO_HOLD_SLACK_MARGIN)]
if {$hold < $::env(ECO_HOLD_SLACK_MARGIN)} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: hold repair touched [dict size $touched] nets"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  write_routed
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# REPORT
write_route_report $::env(REPORTS_DIR)/5_route.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
