source $::env(SCRIPTS_DIR)/load.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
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

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# MACROS BY QUERY
# Each group is found by master and instance name and ordered by the numbers
# in the name, so ring 3 sorts before ring 10.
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

set rings [find_macros RM_IHPSG13_1P_512x64_* $::env(RING_MACROS) 2]
set ce_bank [find_macros RM_IHPSG13_1P_512x64_* $::env(CE_BANK_MACROS) 1]
set fft_buffer0 [find_macros RM_IHPSG13_1P_512x32_* $::env(FFT_BUFFER0_MACRO) 1]
set fft_buffer1 [find_macros RM_IHPSG13_1P_512x32_* $::env(FFT_BUFFER1_MACRO) 1]
set covariance [find_macros RM_IHPSG13_1P_256x64_* $::env(COVARIANCE_MACRO) 1]
set stream_state [find_macros RM_IHPSG13_1P_64x64_* $::env(STREAM_STATE_MACRO) 1]

set placed_by_script [concat $rings $ce_bank $fft_buffer0 $fft_buffer1 $covariance $stream_state]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_by_script $inst] < 0} {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [macro_size [lindex $rings 0]] wide_width wide_height
lassign [macro_size $fft_buffer0] buffer_width buffer_height
lassign [macro_size $covariance] covariance_width covariance_height
lassign [macro_size $stream_state] state_width state_height

# AREA
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  foreach pattern $::env(LANE_BAND_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set lane_area [expr {$lane_area + [cell_area $inst]}]
      break
    }
  }
}
if {$lane_area == 0.0} {
  error "floorplan: no cell matches LANE_BAND_CELLS ($::env(LANE_BAND_CELLS))"
}
puts [format "floorplan: synthesized cells %.0f um2 (lane band %.0f um2), macros %.0f um2" \
  $cell_area $lane_area $macro_area]

# CORE SIZE
# The core holds the synthesized cells, grown by scan, the clock trees and
# repair, and the macros at the target utilization. Its height is a whole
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
  set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [snap_down [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}] $site_width]
  set die_height [expr {($core_width + 2 * $margin_x) * $::env(CORE_ASPECT_RATIO)}]
  set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
}

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

# The rows snap the core to the site grid, so the macros follow the core as
# built.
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

# LANE BAND
# The lanes, their ring arbiters and sample fetch and the restart controller
# fill the band under the rings and the opening between the rings at the
# density that the lanes can route at. The band's height is what the opening
# leaves over, across the whole core.
set opening [expr {$core_width - 2 * $wide_width}]
if {$opening < $::env(MACRO_CORRIDOR_MIN)} {
  error [format "floorplan: opening of %.1f um between the rings, under the least of %s um" \
    $opening $::env(MACRO_CORRIDOR_MIN)]
}
if {[info exists ::env(LANE_BAND_HEIGHT)] && $::env(LANE_BAND_HEIGHT) ne ""} {
  set band_height $::env(LANE_BAND_HEIGHT)
} else {
  set lane_rows [expr {$lane_area * $::env(CELL_GROWTH) / ($::env(LANE_BAND_DENSITY) / 100.0)}]
  set opening_rows [expr {($opening - 2 * $halo) * ($wide_height - $halo)}]
  set band_height [expr {max($lane_rows - $opening_rows, 0.0) / $core_width + $halo}]
}
set band_height [expr {ceil($band_height / $row_height) * $row_height}]

set ring_y [expr {$core_top - $wide_height}]
set band_bottom [expr {$ring_y - $band_height}]
set south_height [expr {$band_bottom - $core_bottom}]

# RINGS
# Ring 0 sits flush with the west edge and ring 1 with the east edge, both at
# the north edge with their pins facing south to the lanes under them.
place_macro -macro_name [[lindex $rings 0] getName] -location [list $core_left $ring_y] -orientation R0 -exact
place_macro -macro_name [[lindex $rings 1] getName] \
  -location [list [snap_down [expr {$core_right - $wide_width}] 0.005] $ring_y] -orientation R0 -exact

# SOUTH REGION
# The south macros stand in two rows whose pins face each other across a
# channel, where their users sit. The lower row rests on the macro-free
# south band, which keeps capture, the ports and the pin fan-in, and is
# flipped to face north. The upper row faces south. In the west, the stream
# state faces FFT buffer 0 across the synchronizer and the FFT input. In the
# east, the CE bank faces the covariance and FFT buffer 1 across the
# estimator and the FFT output.
set lower_y [expr {$core_bottom + $::env(SOUTH_BAND) + $halo}]
set lower_pins [expr {$lower_y + $buffer_height}]
set upper_y [expr {$lower_pins + $::env(SOUTH_CHANNEL)}]

# FFT buffer 1 stands in the south-east corner and the covariance west of
# it, so that only the narrower buffer walls off part of the south band,
# east of the MAC pins. Both rest on the band with their pins facing north.
set buffer1_x [snap_down [expr {$core_right - $buffer_width}] 0.005]
set covariance_x [snap_down [expr {$buffer1_x - $::env(SOUTH_CORRIDOR) - $covariance_width}] $site_width]
place_macro -macro_name [$fft_buffer0 getName] -location [list $core_left $lower_y] -orientation MX -exact
place_macro -macro_name [$fft_buffer1 getName] -location [list $buffer1_x $lower_y] -orientation MX -exact
place_macro -macro_name [$covariance getName] -location [list $covariance_x $lower_y] -orientation MX -exact

# The upper row stands one halo under the lane band, so that the channels
# reach up to the band and no logic is split between the two sides of a
# macro. With the stream state at the foot of the channel, the synchronizer
# sat both north and south of it, and the state's read data crowded the
# vertical tracks round its east end (three gcell edges one track short at
# global route). The stream state stands one halo in from the west edge,
# because nets that still pass round its west end found the die margin
# alone short of tracks.
set upper_top [expr {$band_bottom - $halo}]
if {$upper_top - $wide_height < $upper_y} {
  error [format "floorplan: upper row from %.1f um would stand less than %s um above the lower row" \
    [expr {$upper_top - $wide_height}] $::env(SOUTH_CHANNEL)]
}
place_macro -macro_name [$stream_state getName] \
  -location [list [expr {$core_left + $halo}] [expr {$upper_top - $state_height}]] -orientation R0 -exact
place_macro -macro_name [$ce_bank getName] \
  -location [list [snap_down [expr {$core_right - $wide_width}] 0.005] [expr {$upper_top - $wide_height}]] \
  -orientation R0 -exact

foreach inst $placed_by_script {
  $inst setPlacementStatus FIRM
}

# HALOS
# The rows are cut around each macro, and a blockage over the macro and its
# halo keeps the global placer from spreading cells there, which the
# legalizer would then carry far out of the stacks' pockets.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $placed_by_script {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $halo, $core_left)}] [expr {max([microns [$box yMin]] - $halo, $core_bottom)}] \
    [expr {min([microns [$box xMax]] + $halo, $core_right)}] [expr {min([microns [$box yMax]] + $halo, $core_top)}]]
}

# BEHIND FFT BUFFER 1
# Logic placed under FFT buffer 1 would reach the estimator's channel only
# round the buffer, so a soft blockage keeps the global placer out of the
# band there, while port buffers and legalization may still use it. Without
# it, estimator cells filled the corner and 19 gcell edges overflowed at
# global route. A partial blockage at 20% was tried earlier under the
# covariance, and the legalizer then moved the cells that the placer had
# left there by up to 440 um.
set buffer1_box [$fft_buffer1 getBBox]
create_blockage -region [list [expr {[microns [$buffer1_box xMin]] - $halo}] $core_bottom \
  $core_right [expr {[microns [$buffer1_box yMin]] - $halo}]] -soft

# CORE CLOCK ROOT
# The core clock mux stands at the middle of the seam between the lane band
# and the south region, so that the tree starts near the centre of its
# registers and outside every macro. It takes the site grid and the
# orientation of its row.
set mux {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
    set mux [$iterm getInst]
  }
}
if {$mux eq ""} {
  error "floorplan: no clock mux on core_clk"
}
set root_x [expr {round(($core_left + round(($core_width / 2) / $site_width) * $site_width) * $dbu)}]
set root_y [expr {round($band_bottom * $dbu)}]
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
# The reports and the floorplan check read the two regions from here.
set regions [open $::env(RESULTS_DIR)/floorplan_regions.txt w]
puts $regions [format "lane_band %.3f %.3f" $band_bottom $core_top]
puts $regions [format "south_region %.3f %.3f" $core_bottom $band_bottom]
close $regions

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: opening %.1f um between the rings, lane band %.1f um under them, south region %.1f um" \
  $opening $band_height $south_height]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
