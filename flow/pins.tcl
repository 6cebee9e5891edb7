source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer $::env(IO_LAYER)
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc bus_bits {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# PIN ORDER
# West to east: the pad-ring segment (lane 0, lane 1, scan), then the MAC bus
# channel. Each lane clock sits in the middle of its frame and data pins.
proc lane_pins {lane} {
  return [concat ${lane}_rst_n ${lane}_frame [bus_bits ${lane}_data 7 5] ${lane}_clk [bus_bits ${lane}_data 4 0]]
}
set scan_pins [concat scan_clk scan_mode scan_en [bus_bits scan_in 7 0] [bus_bits scan_out 7 0]]
set pad_segment [concat [lane_pins fe0] [lane_pins fe1] $scan_pins]
set mac_segment [concat core_clk core_rst_n \
  cmd_valid cmd_last [bus_bits cmd_data 31 0] cmd_ready \
  evt_valid evt_last [bus_bits evt_data 31 0] evt_ready \
  fec_valid fec_last [bus_bits fec_data 63 0] fec_ready]

set ordered [concat $pad_segment $mac_segment]
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "pins: [llength $ordered] pins in the order, [llength [$block getBTerms]] ports in the design"
}
foreach name $ordered {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: no port $name"
  }
}

# PLACES
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

proc clock_mux {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      return $inst
    }
  }
  error "pins: no clock mux on $port"
}

# The core clock pin lines up under the core clock root, so that its wire
# climbs straight north to the tree.
set core_root [clock_mux core_clk]
if {[$core_root getPlacementStatus] ne "FIRM"} {
  error "pins: the core clock root is not placed"
}
set core_clock_x [microns [lindex [$core_root getLocation] 0]]

proc place_row {names start pitch} {
  set x $start
  foreach name $names {
    set x [expr {round($x / $::site_width) * $::site_width}]
    place_pin -pin_name $name -layer $::layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Lanes and scan from the south-west corner, a gap of four pitches apart
set lane_pitch $::env(LANE_PIN_PITCH)
set x [expr {$core_left + $::env(MACRO_HALO) + 2 * $lane_pitch}]
set x [place_row [lane_pins fe0] $x $lane_pitch]
set x [place_row [lane_pins fe1] [expr {$x + 3 * $lane_pitch}] $lane_pitch]
set x [place_row $scan_pins [expr {$x + 3 * $lane_pitch}] $::env(SCAN_PIN_PITCH)]
if {$x > $core_clock_x} {
  error [format "pins: pad-ring segment ends at %.1f um, past the core clock pin" $x]
}

# MAC bus channel from the core clock pin towards the south-east corner
set x [place_row $mac_segment $core_clock_x $::env(MAC_PIN_PITCH)]
if {$x - $::env(MAC_PIN_PITCH) > $core_right} {
  error [format "pins: MAC segment ends at %.1f um, past the core" $x]
}

# LANE CLOCK ROOTS
# Each lane clock mux and its inverter are fixed just above the lane clock
# pin, so that the capture flops get a short local tree.
proc clock_inverter {mux} {
  set net [[$mux findITerm X] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "pins: no inverted clock after [$mux getName]"
}

# A fixed cell takes the site grid and the orientation of its row.
proc fix_cell {inst x y} {
  set x [expr {round(round($x / $::site_width) * $::site_width * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  error "pins: no row under [$inst getName] at [microns $x] [microns $y]"
}

set core_bottom [microns [$core yMin]]
foreach lane {fe0 fe1} {
  set pin [lindex [[$block findBTerm ${lane}_clk] getBPins] 0]
  set pin_x [microns [[$pin getBBox] xMin]]
  set mux [clock_mux ${lane}_clk]
  set row_y [expr {$core_bottom + 3.5 * $row_height}]
  set next_x [fix_cell $mux $pin_x $row_y]
  fix_cell [clock_inverter $mux] [expr {[microns $next_x] + $site_width}] $row_y
}

write_db $::env(RESULTS_DIR)/2_2_pins.odb
