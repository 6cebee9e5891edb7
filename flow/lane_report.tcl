source $::env(SCRIPTS_DIR)/views/load_corner.tcl

# ONE CORNER
# The session holds one corner, because with several loaded the generated
# lane clocks take latencies from both.
foreach input [list $::env(LANE_DB) $::env(LANE_SPEF)] {
  if {![file readable $input]} {
    error "lane report: no file $input"
  }
}
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

set out [open $::env(LANE_OUT) w]
puts $out "corner\t$::env(VIEW_CORNER)"
puts $out "database\t$::env(LANE_DB)"
puts $out "parasitics\t$::env(LANE_SPEF)"

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# CLOCK SINKS
# Latency is the late arrival of a rising edge at the clock pin less the
# arrival at the clock port of the edge that caused it. Under a lane clock's
# inverter that is the falling edge, which reaches the pin before the rising
# one does.
proc edge_arrival {pin transition} {
  set value [get_property $pin arrival_max_$transition]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc sink_latency {pin source} {
  set rise [edge_arrival $pin rise]
  set fall [edge_arrival $pin fall]
  set source_rise [edge_arrival $source rise]
  set source_fall [edge_arrival $source fall]
  if {$rise eq "" || $fall eq "" || $source_rise eq "" || $source_fall eq ""} {
    return {}
  }
  if {$rise < $fall} {
    return [list rise [expr {$rise - $source_rise}]]
  }
  return [list fall [expr {$rise - $source_fall}]]
}

# A hardened block's clock pin stands for the block's own tree, which its
# timing view starts early by its latency; LANE_BLOCK_MASTERS names such
# blocks. Their pins are listed apart and left out of skew and insertion,
# which the clock-tree report over both levels measures.
set block_masters {}
if {[info exists ::env(LANE_BLOCK_MASTERS)]} {
  set block_masters $::env(LANE_BLOCK_MASTERS)
}

set clock_sources [dict create]
foreach clock_name {core_clk fe_clk0 fe_clk1} {
  set clock [get_clocks $clock_name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "lane report: $clock_name has [llength $sources] source pins"
  }
  dict set clock_sources $clock_name $sources
  puts $out "clock\t$clock_name\t[get_property $clock period]\t[get_full_name $sources]"

  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    set kind [expr {$master in $macro_masters ? "macro" : "register"}]
    set latency [sink_latency $pin $sources]
    if {$latency eq {}} {
      puts $out "unmeasured\t$clock_name\t[get_full_name $pin]"
      continue
    }
    if {$master in $block_masters} {
      puts $out [format "block\t%s\t%.4f\t%s" $clock_name [lindex $latency 1] [get_full_name $pin]]
      continue
    }
    puts $out [format "sink\t%s\t%s\t%s\t%.4f\t%s" $clock_name [lindex $latency 0] $kind [lindex $latency 1] \
                 [get_full_name $pin]]
    set sink [list [lindex $latency 1] [lindex $latency 0] $kind $master $pin]
    if {$earliest eq {} || [lindex $latency 1] < [lindex $earliest 0]} {
      set earliest $sink
    }
    if {$latest eq {} || [lindex $latency 1] > [lindex $latest 0]} {
      set latest $sink
    }
  }

  # Sinks that set the skew
  if {$earliest eq {}} {
    puts $out "unmeasured\t$clock_name\tskew sinks"
    continue
  }
  foreach {end sink} [list earliest $earliest latest $latest] {
    lassign $sink latency branch kind master pin
    puts $out [format "skew_sink\t%s\t%s\t%s\t%s\t%.4f\t%s\t%s\t%s" $clock_name $end $branch $kind $latency \
                 [get_full_name [$pin instance]] $master [get_full_name $pin]]
  }
}

# CAPTURE FLOPS
# Each frame and data pin feeds one flop on each branch of its lane clock.
# Delays run from the block pin to the D pin, the worst of both transitions
# and both launching edges; slack is the path's own, against the pin window
# and uncertainty of the constraints.
proc path_figures {port endpoint delay_type} {
  set delay ""
  set slack ""
  foreach path_end [find_timing_paths -from $port -to $endpoint -path_delay $delay_type \
                      -group_path_count 8 -endpoint_path_count 8] {
    set points [get_property $path_end points]
    set path_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set path_slack [get_property $path_end slack]
    if {$delay eq "" || ($delay_type eq "max" ? $path_delay > $delay : $path_delay < $delay)} {
      set delay $path_delay
    }
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  return [list $delay $slack]
}

foreach {clock_name lane} {fe_clk0 fe0 fe_clk1 fe1} {
  set source [dict get $clock_sources $clock_name]
  foreach port [get_ports [list ${lane}_frame ${lane}_data[*]]] {
    set port_name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only]
    if {[llength $endpoints] == 0} {
      puts $out "unmeasured\t$clock_name\t$port_name"
    }
    foreach endpoint $endpoints {
      set clock_pin [get_pins -of_objects [$endpoint instance] -filter "is_register_clock == 1"]
      set latency [sink_latency $clock_pin $source]
      lassign [path_figures $port $endpoint max] late setup
      lassign [path_figures $port $endpoint min] early hold
      if {$latency eq {} || $late eq "" || $early eq ""} {
        puts $out "unmeasured\t$clock_name\t$port_name\t[get_full_name $endpoint]"
        continue
      }
      puts $out [format "capture\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $clock_name [lindex $latency 0] \
                   $port_name $late $early $setup $hold [lindex $latency 1] [get_full_name $endpoint]]
    }
  }
}

puts $out "end"
close $out
