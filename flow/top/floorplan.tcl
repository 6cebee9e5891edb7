source $::env(SCRIPTS_DIR)/load.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set tile_halo $::env(TILE_HALO)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# MACROS BY QUERY
# Each group is found by master and instance name and ordered by the numbers
# in the name, so that lane 3 sorts before lane 10.
proc find_macros {master_pattern name_pattern expected} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![string match $master_pattern [$master getName]]} continue
    if {![string match $name_pattern [$inst getName]]} continue
    lappend found [$inst getName]
  }
  if {[llength $found] != $expected} {
    error "floorplan: $expected instances of $master_pattern named $name_pattern expected, [llength $found] found"
  }
  return [lmap name [lsort -dictionary $found] { $::block findInst $name }]
}

set tiles [find_macros $::env(TILE_MASTER) $::env(TILE_INSTANCES) 6]
set ce_banks [find_macros RM_IHPSG13_1P_512x64_* $::env(CE_BANK_MACROS) 3]
set fft_buffer0 [find_macros RM_IHPSG13_1P_512x32_* $::env(FFT_BUFFER0_MACRO) 1]
set fft_buffer1 [find_macros RM_IHPSG13_1P_512x32_* $::env(FFT_BUFFER1_MACRO) 1]
set covariance [find_macros RM_IHPSG13_1P_256x64_* $::env(COVARIANCE_MACRO) 1]
set stream_state [find_macros RM_IHPSG13_1P_64x64_* $::env(STREAM_STATE_MACRO) 1]

set srams [concat $ce_banks $fft_buffer0 $fft_buffer1 $covariance $stream_state]
set placed_by_script [concat $tiles $srams]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_by_script $inst] < 0} {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
set tile_master [[lindex $tiles 0] getMaster]
lassign [macro_size [lindex $tiles 0]] tile_width tile_height
lassign [macro_size [lindex $ce_banks 0]] bank_width bank_height
lassign [macro_size $fft_buffer0] buffer_width buffer_height
lassign [macro_size $covariance] covariance_width covariance_height
lassign [macro_size $stream_state] state_width state_height

# TILE PIN EDGE
# The tile's signal pins face the channel from both rows. Which edge they are
# on is read from the tile's abstract.
set pin_y {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} continue
  set box [$mterm getBBox]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[llength $pin_y] == 0} {
  error "floorplan: the tile [$tile_master getName] has no signal pins"
}
set low_pins [llength [lmap y $pin_y { if {$y < $tile_height / 2} { set y } else continue }]]
if {$low_pins == [llength $pin_y]} {
  set upper_orient R0
  set lower_orient MX
} elseif {$low_pins == 0} {
  set upper_orient MX
  set lower_orient R0
} else {
  error "floorplan: the tile has pins on its north and south halves ($low_pins of [llength $pin_y] low)"
}

# AREA
set cell_area 0.0
set channel_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$master ne $tile_master} {
      set sram_area [expr {$sram_area + [area_of $master]}]
    }
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  foreach pattern $::env(CHANNEL_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set channel_area [expr {$channel_area + [area_of $master]}]
      break
    }
  }
}
if {$channel_area == 0.0} {
  error "floorplan: no cell matches CHANNEL_CELLS ($::env(CHANNEL_CELLS))"
}
# The tiles stand a whole number of sites apart, at least one gap between.
set gap $::env(TILE_GAP)
set tile_pitch [expr {ceil(($tile_width + $gap) / $site_width - 1e-6) * $site_width}]
set rows_width [expr {2 * $tile_pitch + $tile_width}]
set tile_area [expr {($rows_width + $tile_halo) * (2 * $tile_height + 3 * $tile_halo)}]
puts [format "floorplan: top cells %.0f um2 (channel %.0f um2), SRAMs %.0f um2, tiles %.2f x %.2f um, %.0f um2 with halos" \
  $cell_area $channel_area $sram_area $tile_width $tile_height $tile_area]

# CORE SIZE
# The tile rows take the tiles with their halos, in which no cell of the top
# may stand: three tiles and two gaps of two halos across, one more halo on
# the east, and two tile heights with three halos, the channel aside. The
# rest of the core holds the top's own cells, grown by scan, the clock tree
# and repair, and its SRAMs at the target utilization. The height is a whole
# number of rows, chosen so that the die with its margins comes nearest to
# 5:4.
set margin_x [snap_down $::env(CORE_MARGIN) $site_width]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
  lassign $::env(FLOORPLAN_CORE) core_width core_height
  set core_width [snap_down $core_width $site_width]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  puts "floorplan: core fixed at $core_width x $core_height um"
} else {
  set own_area [expr {($cell_area * $::env(CELL_GROWTH) + $sram_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_area [expr {$tile_area + $own_area}]
  set core_width [snap_down [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}] $site_width]
  set die_height [expr {($core_width + 2 * $margin_x) * $::env(CORE_ASPECT_RATIO)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  puts [format "floorplan: core area %.0f um2 = tile rows %.0f + (cells %.0f x %.2f + SRAMs %.0f) / %.2f" \
    $core_area $tile_area $cell_area $::env(CELL_GROWTH) $sram_area [expr {$::env(CORE_UTILIZATION) / 100.0}]]
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# TRACKS
# Signal layers take the cell grid (0.48 across, 0.42 along the rows), which
# the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# CHANNEL
# The round assembler, the restart controller and the sample merge sit
# between the tile rows, at the density that they can route at with every
# tile pin above or below them. The rows of the channel lie between the two
# tile halos.
set rows_left [expr {$core_left + $::env(TILE_WEST_CORRIDOR)}]
set rows_right [expr {$rows_left + $rows_width}]
set channel_rows [expr {$channel_area * $::env(CELL_GROWTH) / ($::env(CHANNEL_DENSITY) / 100.0) / $rows_width}]
set channel [expr {max($channel_rows, $::env(CHANNEL_MIN)) + 2 * $tile_halo}]
set channel [expr {ceil($channel / $row_height) * $row_height}]

# TILE ROWS
# Tiles 0 to 2 stand at the north edge and tiles 3 to 5 under the channel,
# west to east. The lower row is mirrored, so that both rows' pins face the
# channel.
set upper_y [expr {$core_top - $tile_height}]
set lower_y [expr {$upper_y - $channel - $tile_height}]
if {$rows_right > $core_right} {
  error [format "floorplan: tile rows of %.1f um from %.1f um pass the core edge at %.1f um" \
    $rows_width $rows_left $core_right]
}
foreach inst $tiles index {0 1 2 3 4 5} {
  set column [expr {$index % 3}]
  set x [expr {$rows_left + $column * $tile_pitch}]
  if {$index < 3} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation $upper_orient -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation $lower_orient -exact
  }
}

# SOUTH MACRO ROW
# Under the lower tile row, one halo below it, stand the SRAMs of the
# synchronizer, each centred under a tile and clear of the gaps between the
# tiles, which carry the channel's wires to the south. Their pins face south
# to their users: the stream state under tile 5, nearest the channel's east
# end, where the synchronizer takes the merged samples, and FFT buffer 0,
# which the synchronizer writes and the FFT reads, west of it under tile 4.
# Under tile 3, at the west end, the stream state was 1.8 mm from the
# synchronizer's two burst engines, and a write data pin missed setup by
# 0.07 ns.
set south_top [expr {$lower_y - $tile_halo}]
foreach inst [list $fft_buffer0 $stream_state] tile [lrange $tiles 4 5] {
  lassign [macro_size $inst] width height
  if {$width + 2 * $halo > $tile_width + $gap} {
    error "floorplan: [$inst getName] does not fit under a tile"
  }
  set x [snap_down [expr {[microns [lindex [$tile getLocation] 0]] + ($tile_width - $width) / 2}] 0.005]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$south_top - $height}]] -orientation R0 -exact
}

# EAST STRIP
# East of the tile rows the estimator holds the channel-estimate banks and
# its back ends, one to a bank, flush with the east edge. A column of rows
# stays free between the tile halos and the banks' halos. Bank 0 stands at
# the north edge and bank 1 at the floor of the channel, so that the channel
# opens east between them, each facing south to its back end. The covariance
# memory, which the front end writes and every back end reads, stands back
# to back over bank 2 at the top of the south region: the covariance faces
# north to the back ends above it, and bank 2 faces south to the last back
# end and the front end in the south-east.
set bank_x [snap_down [expr {$core_right - $bank_width}] 0.005]
if {$bank_x - $halo < $rows_right + $tile_halo} {
  error [format "floorplan: east strip of %.1f um, narrower than a CE bank with its halo (%.1f um)" \
    [expr {$core_right - $rows_right - $tile_halo}] [expr {$bank_width + $halo}]]
}
set bank_tops [list $core_top [expr {$lower_y + $tile_height}] [expr {$south_top + $bank_height}]]
foreach inst $ce_banks top $bank_tops {
  place_macro -macro_name [$inst getName] -location [list $bank_x [expr {$top - $bank_height}]] \
    -orientation R0 -exact
}
set covariance_y [lindex $bank_tops 2]
place_macro -macro_name [$covariance getName] \
  -location [list [snap_down [expr {$core_right - $covariance_width}] 0.005] $covariance_y] -orientation MX -exact
set east_rows [expr {[lindex $bank_tops 1] - $bank_height - $covariance_y - $covariance_height - 2 * $halo}]
if {$east_rows < $::env(EAST_ROWS_MIN)} {
  error [format "floorplan: %.1f um of rows between bank 1 and the covariance, under the least of %s um" \
    $east_rows $::env(EAST_ROWS_MIN)]
}

# SOUTH-EAST CORNER
# FFT buffer 1, which the FFT writes once a symbol and the estimator reads
# and writes in each of its passes, takes the south-east corner facing north,
# across the estimator's output rows from bank 2.
set buffer1_x [snap_down [expr {$core_right - $buffer_width}] 0.005]
place_macro -macro_name [$fft_buffer1 getName] -location [list $buffer1_x $core_bottom] -orientation MX -exact
set corner_rows [expr {$south_top - $core_bottom - $buffer_height - 2 * $halo}]
if {$corner_rows < $::env(CORNER_ROWS_MIN)} {
  error [format "floorplan: %.1f um of rows between bank 2 and FFT buffer 1, under the least of %s um" \
    $corner_rows $::env(CORNER_ROWS_MIN)]
}

foreach inst $placed_by_script {
  $inst setPlacementStatus FIRM
}

# HALOS
# The rows are cut around each macro, and a blockage over the macro and its
# halo keeps the global placer from spreading cells there.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $placed_by_script {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $halo, $core_left)}] [expr {max([microns [$box yMin]] - $halo, $core_bottom)}] \
    [expr {min([microns [$box xMax]] + $halo, $core_right)}] [expr {min([microns [$box yMax]] + $halo, $core_top)}]]
}

# COVARIANCE PIN EDGE
# The covariance memory's pins face north, and every back end above reads
# them. Global routes overflowed by one track at the two ends of that edge in
# every run, with cells packed up to the halo. The rows along the edge are
# held to a lower density.
set box [$covariance getBBox]
create_blockage -max_density $::env(COVARIANCE_EDGE_DENSITY) -region [list \
  [expr {[microns [$box xMin]] - $halo - $::env(COVARIANCE_EDGE_DEPTH)}] [expr {[microns [$box yMax]] + $halo}] \
  $core_right [expr {[microns [$box yMax]] + $halo + $::env(COVARIANCE_EDGE_DEPTH)}]]

# STACK WEST EDGE
# Bank 2 and the covariance memory stand one on the other at the east edge,
# and the wires to both and to the estimator's output rows run north and
# south along their west side. Global routes overflowed there, with cells
# packed up to the halo, so the rows along that side are held to a lower
# density too.
set bank2_box [[lindex $ce_banks 2] getBBox]
create_blockage -max_density $::env(STACK_EDGE_DENSITY) -region [list \
  [expr {[microns [$bank2_box xMin]] - $halo - $::env(STACK_EDGE_DEPTH)}] [expr {[microns [$bank2_box yMin]] - $halo}] \
  [expr {[microns [$bank2_box xMin]] - $halo}] [expr {[microns [$box yMax]] + $halo}]]

# Bank 1 stands at the east end of the channel, and the channel's wires to
# the east strip pass its west side too.
set bank1_box [[lindex $ce_banks 1] getBBox]
create_blockage -max_density $::env(STACK_EDGE_DENSITY) -region [list \
  [expr {[microns [$bank1_box xMin]] - $halo - $::env(STACK_EDGE_DEPTH)}] [expr {[microns [$bank1_box yMin]] - $halo}] \
  [expr {[microns [$bank1_box xMin]] - $halo}] [expr {[microns [$bank1_box yMax]] + $halo}]]

# CORE CLOCK ROOT
# The core clock mux stands in the channel over the gap between the tiles
# nearest the middle of the core, so that the tree starts among the tiles'
# clock pins and its trunk to the south passes the lower row through that
# gap. The core_clk pin comes right under it.
set mux {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  error "floorplan: no clock mux on core_clk"
}
set middle [expr {($core_left + $core_right) / 2}]
set root_x {}
foreach column {1 2} {
  set gap_middle [expr {$rows_left + $column * $tile_pitch - ($tile_pitch - $tile_width) / 2}]
  if {$root_x eq "" || abs($gap_middle - $middle) < abs($root_x - $middle)} {
    set root_x $gap_middle
  }
}
set root_x [expr {round(($core_left + round(($root_x - $core_left) / $site_width) * $site_width) * $dbu)}]

# The MAC bus channel's pins run east from the core clock pin and must end
# short of the halo of FFT buffer 1 in the south-east corner.
set mac_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(core|cmd|evt|fec)_} [$bterm getName]]} {
    incr mac_pins
  }
}
set mac_end [expr {[microns $root_x] + ($mac_pins - 1) * $::env(MAC_PIN_PITCH)}]
if {$mac_end > $buffer1_x - $halo} {
  error [format "floorplan: the MAC pins end at %.1f um, within the halo of FFT buffer 1 at %.1f um" \
    $mac_end $buffer1_x]
}

set root_y [expr {round(($lower_y + $tile_height + $channel / 2) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$root_y >= [$box yMin] && $root_y < [$box yMax] && $root_x >= [$box xMin] && $root_x < [$box xMax]} {
    $mux setOrient [$row getOrient]
    $mux setLocation $root_x [$box yMin]
    $mux setPlacementStatus FIRM
  }
}
if {[$mux getPlacementStatus] ne "FIRM"} {
  error "floorplan: no row at the core clock root"
}

# REGIONS
# The reports and the floorplan check read the regions from here, as boxes.
set regions [open $::env(RESULTS_DIR)/floorplan_regions.txt w]
puts $regions [format "channel %.3f %.3f %.3f %.3f" $rows_left [expr {$lower_y + $tile_height}] $rows_right $upper_y]
puts $regions [format "east_strip %.3f %.3f %.3f %.3f" [expr {$rows_right + $tile_halo}] $south_top $core_right $core_top]
puts $regions [format "south_region %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $south_top]
close $regions

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: tile rows %.1f um wide, channel %.1f um between the rows, east strip %.1f um, south region %.1f um" \
  $rows_width [expr {$channel - 2 * $tile_halo}] [expr {$core_right - $rows_right - $tile_halo}] \
  [expr {$south_top - $core_bottom}]]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
