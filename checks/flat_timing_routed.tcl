# FLAT TIMING OF THE ROUTED LEVELS
# One corner and one mode a session: with several corners loaded, a clock's
# latency mixes them.
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach input [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) \
                 $::env(FLAT_SDC)] {
  if {![file readable $input]} {
    error "flat timing: no file $input"
  }
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
if {![link_design -hier -no_black_boxes $::env(DESIGN_NAME)]} {
  error "flat timing: the top does not link with the tile's netlist"
}
set tiles [get_cells -filter "ref_name == $::env(TILE_MASTER)" *]
set linked [lsearch -all -inline [lmap tile $tiles { get_property $tile is_hierarchical }] 1]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT) || [llength $linked] != [llength $tiles]} {
  error "flat timing: $::env(FLAT_TILE_COUNT) tiles linked to the tile's netlist expected,\
    [llength $tiles] found, [llength $linked] of them linked"
}

# CONSTRAINTS AND WIRES
# The tree is built at both levels, so every clock is propagated through
# the tiles' own trees and no latency stands on a tile pin.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[llength [all_clocks]] == 0} {
  error "flat timing: the constraints define no clock"
}
set_propagated_clock [all_clocks]
unset_clock_latency [get_pins -quiet [lmap tile $tiles { string cat [get_full_name $tile] /core_clk }]]
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# REPORT
set report [open $::env(FLAT_REPORT) w]
puts $report "FLAT TIMING corner $corner, mode [file rootname [file tail $::env(FLAT_SDC)]], propagated clocks"
puts $report "top [file tail $::env(FLAT_TOP_NETLIST)] [file tail $::env(FLAT_TOP_SPEF)],\
  tile [file tail $::env(FLAT_TILE_NETLIST)] [file tail $::env(FLAT_TILE_SPEF)] x [llength $tiles]"
foreach {check delay} {setup max hold min} {
  puts $report [format "%s WNS %.3f ns TNS %.3f ns (whole design)" $check [sta::worst_slack -$delay] \
    [sta::total_negative_slack -$delay]]
}
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
set found 0
foreach {check delay} {setup max hold min} {
  foreach {label pins} [list "into the tiles" $inputs "out of the tiles" $outputs] {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    incr found [llength $paths]
    if {[llength $paths] == 0} {
      puts $report "boundary $check $label: no path"
      continue
    }
    set worst [lindex $paths 0]
    puts $report [format "boundary %s %s: WNS %.3f ns over %d endpoints, %s to %s" $check $label \
      [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
if {$found == 0} {
  error "flat timing: no path crosses a tile boundary"
}
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $delay -through $inputs -group_path_count 5 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $delay -through $outputs -group_path_count 5 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $delay -through $outputs -format full_clock_expanded -digits 3 >> $::env(FLAT_REPORT)
}
report_parasitic_annotation >> $::env(FLAT_REPORT)
