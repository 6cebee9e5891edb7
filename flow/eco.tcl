# ECO ON THE ROUTED DESIGN
# A level that names changes in ECO_DRIVER_BUFFERS, ECO_LOAD_BUFFERS or
# ECO_CLOCK_PIN_DELAYS gets them here, on the routed database of 5_route, in
# a stage of its own (5_3_eco) that the final stage and the routed checks
# then read. The route itself is not run again: only the nets of new and
# moved cells lose their wires and are routed again, around every other
# wire.
#
# The changes are timed as sign-off times the slow and fast corners, on the
# route's extraction with its capacitance scaled by SPEF_SCALE_slow and
# SPEF_SCALE_fast (ECO_SPEF_SLOW, ECO_SPEF_FAST). The result is extracted
# again at nominal, as the route stage extracts it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# A level laid out against an abstract of a block times the ECO against the
# block that is built (ECO_SLOW_LIB_FILES, ECO_FAST_LIB_FILES).
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
if {[info exists ::env(ECO_SLOW_LIB_FILES)] && $::env(ECO_SLOW_LIB_FILES) ne ""} {
  set slow_libs $::env(ECO_SLOW_LIB_FILES)
  set fast_libs $::env(ECO_FAST_LIB_FILES)
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
source $::env(SCRIPTS_DIR)/route_report.tcl

foreach input [list $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
  if {![file readable $input]} {
    error "eco: no file $input"
  }
}
foreach {scene spef} [list slow $::env(ECO_SPEF_SLOW) shift_slow $::env(ECO_SPEF_SLOW) \
                           fast $::env(ECO_SPEF_FAST) shift_fast $::env(ECO_SPEF_FAST)] {
  read_spef -corner $scene $spef
}

proc eco_slacks {when} {
  puts [format "eco: %s, setup WNS %.3f ns slow, hold WNS %.3f ns fast, %.3f ns fast in shift mode\
    (sign-off's scaled parasitics)" $when [sta::worst_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene shift_fast]]
}
eco_slacks "routed design"

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# DRIVER BUFFERS
# ECO_DRIVER_BUFFERS holds pairs of an output pin pattern and a buffer cell.
# Each matched pin's net gets the buffer after its driver, placed at the
# driver, so that the driver sees one short wire and the buffer drives the
# net. A tile's output pin gets it just outside the tile's edge at the pin,
# since the tile's origin can lie a millimetre from the pin.
set changes 0
if {[info exists ::env(ECO_DRIVER_BUFFERS)]} {
  foreach {pattern cell} $::env(ECO_DRIVER_BUFFERS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "eco: driver buffers name $pattern, which matches no pin"
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        error "eco: driver buffers name [get_full_name $pin], which is not an output"
      }
      set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [$driver getLocation]
      if {[[$driver getMaster] isBlock]} {
        set pin_box [[$driver findITerm [get_property $pin lib_pin_name]] getBBox]
        set tile_box [$driver getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set step 4000
        set edges [list [expr {$x - [$tile_box xMin]}] [expr {[$tile_box xMax] - $x}] \
                        [expr {$y - [$tile_box yMin]}] [expr {[$tile_box yMax] - $y}]]
        switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
          0 { set x [expr {[$tile_box xMin] - $step}] }
          1 { set x [expr {[$tile_box xMax] + $step}] }
          2 { set y [expr {[$tile_box yMin] - $step}] }
          3 { set y [expr {[$tile_box yMax] + $step}] }
        }
        set location [list $x $y]
      }
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name eco_drive_$changes -net_name eco_drive_$changes]
      puts "eco: [get_full_name $pin] drives [$buffer getName] ($cell)"
      incr changes
    }
  }
}

# LOAD BUFFERS
# ECO_LOAD_BUFFERS holds pairs of an input pin pattern and a buffer cell.
# Each net that reaches matched pins gets one buffer in front of those pins
# alone, placed by them, so that a net whose tree the repair drew over a long
# wire reaches them through a short one.
if {[info exists ::env(ECO_LOAD_BUFFERS)]} {
  foreach {pattern cell} $::env(ECO_LOAD_BUFFERS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "eco: load buffers name $pattern, which matches no pin"
    }
    set by_net [dict create]
    foreach pin $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    dict for {net loads} $by_net {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name eco_load_$changes -net_name eco_load_$changes]
      puts "eco: [$buffer getName] ($cell) drives [llength $loads] pins of $net"
      incr changes
    }
  }
}

# CLOCK PIN DELAYS
# ECO_CLOCK_PIN_DELAYS holds pairs of a clock pin pattern and a count of
# buffers (CLOCK_PIN_DELAY_CELL) put in front of those pins, one chain for
# each net that reaches them, as the route stage's CLOCK_PIN_DELAYS.
if {[info exists ::env(ECO_CLOCK_PIN_DELAYS)]} {
  foreach {pattern stages} $::env(ECO_CLOCK_PIN_DELAYS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "eco: clock pin delays name $pattern, which matches no pin"
    }
    set by_net [dict create]
    foreach pin $pins {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    dict for {net loads} $by_net {
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PIN_DELAY_CELL) -load_pins $loads \
          -buffer_name eco_clock_delay_${changes}_$stage -net_name eco_clock_delay_${changes}_$stage]
        set loads [list "[$buffer getName]/A"]
      }
      puts "eco: $stages x $::env(CLOCK_PIN_DELAY_CELL) before [llength [dict get $by_net $net]] pins of $net"
      incr changes
    }
  }
}
if {$changes == 0} {
  error "eco: the level names no change"
}
eco_slacks "after $changes changes, before the route"

# SIZING
# With ECO_SETUP_MARGIN, cells on paths under that setup slack on the scaled
# parasitics are sized up in place; no buffer is added or taken out, no
# logic is rebuilt and the clock tree is left alone.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -sequence size -skip_last_gasp -skip_size_down -setup_margin $::env(ECO_SETUP_MARGIN)
  eco_slacks "after sizing to a margin of $::env(ECO_SETUP_MARGIN) ns"
}

# HOLD
# With ECO_HOLD_MARGIN, paths under that hold slack on the scaled fast
# parasitics get delay buffers. Sign-off's hold at the fast corner can read
# a few tens of picoseconds under this timing. A delay buffer can take over
# a driver's whole load, so slew and capacitance are repaired after it with
# the route's margins (302 fF against 300 fF on one in run 032 without).
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  eco_slacks "after hold repair to a margin of $::env(ECO_HOLD_MARGIN) ns"
}

# ROUTE OF THE CHANGED NETS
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
puts "eco: [dict size $touched] nets routed again"
set congestion_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
file delete -force $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_def $::env(RESULTS_DIR)/5_3_eco.def

# EXTRACTION AND REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_spef $::env(RESULTS_DIR)/5_3_eco.spef
write_route_report $::env(REPORTS_DIR)/5_3_eco.rpt $::env(REPORTS_DIR)/5_3_eco_drc.rpt
