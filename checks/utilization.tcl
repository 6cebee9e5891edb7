read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {![file readable $::env(CHECK_DB)]} {
  error "utilization check: no file $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $::env(CHECK_OUT) w]
puts $out "database\t$::env(CHECK_DB)"
puts $out [format "core\t%.3f\t%.3f" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]

# AREA BY LEF CLASS
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  dict incr count $kind
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $cell_area : $cell_area}]
}
dict for {kind instances} $count {
  puts $out [format "class\t%s\t%d\t%.3f" $kind $instances [dict get $area $kind]]
}

puts $out "end"
close $out
