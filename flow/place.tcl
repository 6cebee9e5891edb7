source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
# buffer_ports passes over ports under case analysis, so scan_mode and
# scan_en get theirs by hand.
buffer_ports
foreach port {scan_mode scan_en} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}

# SRAM READ REGISTERS
# Each macro output feeds one read register, which takes the read path with
# under half a nanosecond to spare. The register is moved from its global
# place to the first row beyond the halo, in line with its pin, and the
# legalizer then packs the registers along the macro edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_on_top [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
    set load [lindex $loads 0]
    set register [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$register getMaster] getName]]} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set height [[$register getMaster] getHeight]
    if {$pins_on_top} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $height}]
    }
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "place: $moved SRAM read registers moved to their macro pins"

# DESIGN RULES
# scan_en reaches every flop, so repair builds its buffer tree here.
estimate_parasitics -placement
repair_design -case_ports

# SETUP
# Long wires that the placement left on weak gates are mended here, with
# ideal clocks, so that the tree starts from met setup. Hold waits for the
# tree.
repair_timing -setup

# LEGALIZE
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
