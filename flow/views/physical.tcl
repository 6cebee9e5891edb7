read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
set folder $::env(VIEW_DIR)

# NETLISTS
write_verilog $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_power.v

# ABSTRACT
# Every layer in use is blocked over the whole die. The blockage on the
# supply pin layer is then taken out again, because it would cover the pins
# that the top's grid lands on.
set lef_file $folder/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set pin_layer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
  }
}
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set dropping 0
  } elseif {$in_obstruction && [string match "LAYER *" $words]} {
    set dropping [expr {$words eq "LAYER $pin_layer ;"}]
    incr dropped $dropping
  }
  if {!$dropping} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "views: $dropped blockages on $pin_layer in the abstract, not one"
}
set file [open $lef_file w]
puts -nonewline $file [join $kept "\n"]
close $file

# PIN TABLE
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(VIEW_PINS) w]
puts $out "design\t$design"
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
             [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts $out "unplaced\t[$bterm getName]\t[$bterm getSigType]"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      puts $out [format "pin\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] \
                   [$bterm getSigType] [[$box getTechLayer] getName] \
                   [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
puts $out "end"
close $out
