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

proc single_load {net driver} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || [[lindex $loads 0] getMTerm] eq "NULL"} {
    return NULL
  }
  return [lindex $loads 0]
}

proc read_register_pin {load} {
  set inst [$load getInst]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]}]
}

# The timing-driven placer can put a buffer, or a chain of them, between a
# macro output and a read register that it placed far from the pin. Such
# buffers are taken out, so that the register comes to the pin too.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved 0
set bypassed 0
foreach macro $macros {
  set box [$macro getBBox]
  set pins_on_top [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set load [single_load $net $iterm]
    set chain {}
    while {$load ne "NULL" && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
      set buffer [$load getInst]
      lappend chain $buffer
      set output [$buffer findITerm X]
      set load [single_load [$output getNet] $output]
    }
    if {$load eq "NULL" || ![read_register_pin $load]} continue
    foreach buffer $chain {
      set buffered [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
    }
    if {[llength $chain] > 0} {
      $load connect $net
      incr bypassed [llength $chain]
    }
    set register [$load getInst]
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
puts "place: $moved SRAM read registers moved to their macro pins, $bypassed buffers taken from their inputs"

# TIE CELLS
# Synthesis ties many pins to one tie cell, and the repairs then buffered
# such a net across the die. The timer gives a constant no slew, so the
# flow passed a tie net with 1.4 ns of slew at the covariance memory's mask
# pins, which sign-off judges like any other net. Each tied pin gets a tie
# cell of its own beside it.
repair_tie_fanout -separation 1

# DESIGN RULES
# scan_en reaches every flop, so repair builds its buffer tree here, with
# the case analysis of the scan ports lifted so that it sees the slew and
# fanout of every net of the tree.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# SETUP
# Long wires that the placement left on weak gates are mended here, with
# ideal clocks, so that the tree starts from met setup. Hold waits for the
# tree.
repair_timing -setup

# LEGALIZE
# Legalizing after the repair moved cells by up to 128 um and took setup
# from +0.46 to -1.17 ns, most of it on the moved read registers. The repair
# therefore runs once more on legal places.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
