source $::env(SCRIPTS_DIR)/views/load_corner.tcl
source $::env(SCRIPTS_DIR)/views/port_slacks.tcl
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# REFERENCE ARRIVALS
# Port budgets in the project's constraints count from the clock arrival at
# a reference register. The arrival of each register's clock pin, early and
# late, turns them into plain numbers for the standalone constraints.
write_sdc -digits 6 $::env(VIEW_SDC_RAW)
set out [open $::env(VIEW_ARRIVALS) w]
puts $out "corner\t$corner"
set file [open $::env(VIEW_SDC_RAW)]
set text [read $file]
close $file
set names [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach words $names {
  regexp {\{([^\}]+)\}} $words -> name
  set pin [get_pins $name]
  foreach transition {rise fall} {
    foreach side {min max} {
      set value [get_property $pin arrival_${side}_$transition]
      if {![string is double -strict $value]} {
        error "views: no $side $transition clock arrival at $name"
      }
      puts $out [format "arrival\t%s\t%s\t%s\t%.6f" $name $transition $side $value]
    }
  }
}
puts $out "end"
close $out

write_port_slacks $::env(VIEW_SLACKS)
