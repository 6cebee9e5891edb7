source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# REGIONS
# The floorplan writes the heights of the lane band and the south region,
# both across the whole core.
set core [$block getCoreArea]
set regions {}
set source [open $::env(RESULTS_DIR)/floorplan_regions.txt]
foreach line [split [read $source] \n] {
  if {[llength $line] != 3} continue
  lassign $line name low high
  lappend regions [string map {_ " "} $name] [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]
}
close $source
if {[llength $regions] != 6} {
  error "report_place: floorplan_regions.txt names [expr {[llength $regions] / 3}] regions, two expected"
}
lappend regions core [$core yMin] [$core yMax]

# DENSITY
# Cell area over the area of the rows in the region, so that macros, halos
# and cut rows count as blocked.
foreach {name low high} $regions {
  set cells($name) 0.0
  set sites($name) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
  foreach {name low high} $regions {
    if {$middle >= $low && $middle < $high} {
      set sites($name) [expr {$sites($name) + $area}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  foreach {name low high} $regions {
    if {$middle >= $low && $middle < $high} {
      set cells($name) [expr {$cells($name) + $area}]
    }
  }
}

puts $report "CELL DENSITY"
puts $report [format "%-14s %12s %12s %8s %10s" region "cells um2" "rows um2" density "vs core"]
set total [expr {$cells(core) / $sites(core)}]
foreach {name low high} $regions {
  if {$sites($name) == 0.0} {
    error "report_place: region $name has no rows"
  }
  set density [expr {$cells($name) / $sites($name)}]
  puts $report [format "%-14s %12.0f %12.0f %7.1f%% %+9.1f%%" $name $cells($name) $sites($name) \
    [expr {100 * $density}] [expr {100 * ($density - $total)}]]
}

# TIMING
# Slow corner, ideal clocks, with the derates and uncertainty of the mode's
# constraints and wires estimated from the placement.
if {[info exists ::env(REPORT_SDC)] && $::env(REPORT_SDC) ne ""} {
  read_sdc $::env(REPORT_SDC)
  source $::env(RC_FILE)
  estimate_parasitics -placement

  puts $report "\nTIMING [file tail $::env(REPORT_SDC)]"
  puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $report [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  close $report

  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -path_group $name -group_path_count 5 -format end >> $::env(REPORT_FILE)
    report_checks -path_delay max -path_group $name -fields {slew cap fanout} -digits 3 >> $::env(REPORT_FILE)
    report_checks -path_delay min -path_group $name -group_path_count 5 -format end >> $::env(REPORT_FILE)
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
} else {
  close $report
}
