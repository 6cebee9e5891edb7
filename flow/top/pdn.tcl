source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/2_3_scan_replace.odb

set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs have a separate array supply, which joins VDD here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 vertical and TopMetal2 horizontal straps, as
# in the flat block. The TopMetal2 straps are the block's supply pins.
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# LANE TILES
# A tile's supply pins are its own TopMetal1 straps. The top's TopMetal1
# stops at the tile, and its TopMetal2 straps cross the tile and drop onto
# the tile's straps wherever they meet.
define_pdn_grid -macro -name tile_grid -cells $::env(TILE_MASTER) -voltage_domains CORE -halo 2.0
add_pdn_connect -grid tile_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins. Metal5 stripes cross them every
# 20 um, VDD at 10 um from the macro edge, so that both the short VDD! pins
# and the VDDARRAY! pins are reached in either orientation and in the 64-word
# macro, and the TopMetal1 straps above take the stripes.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(TILE_MASTER) && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -macro -name sram_grid -cells $srams -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(PDN_MACRO_STRAP_WIDTH) \
  -pitch $::env(PDN_MACRO_STRAP_PITCH) -spacing 8.0 -offset 9.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The clock spines' rows get rails with the rest.
source $::env(SCRIPTS_DIR)/clock_spines.tcl
add_clock_spines
pdngen
remove_clock_spines

# Every tile must be reached on both supplies.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName] has no $net connection"
    }
  }
}

write_db $::env(RESULTS_DIR)/2_4_pdn.odb
