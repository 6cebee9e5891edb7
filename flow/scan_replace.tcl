source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_2_pins.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
set twins {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan_replace: no master $scan"
  }
  dict set twins $plain $master
}

# SCAN ENABLE
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# SWAP
# Each flop is rebuilt under its own name on its scan twin, with the same
# connections, and its scan enable on the scan_en port. The scan data pins
# stay open until the chains are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master [dict get $twins [[$inst getMaster] getName]]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  if {$status ne "NONE"} {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_replace: $left flops still without scan"
}
puts "scan_replace: [llength $flops] flops on scan twins"

write_db $::env(RESULTS_DIR)/2_3_scan_replace.odb
