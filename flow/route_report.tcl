proc report_slack {report title} {
  puts $report $title
  puts $report [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
    puts $report [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# ROUTED DESIGN REPORT
# The router's violations, open nets, antennas, design rules and the
# extracted timing of every mode and corner
proc write_route_report {report_file drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $drc
  }

  # A signal net with two or more pins and no wire is unrouted.
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  set report [open $report_file w]
  puts $report "router DRC violations $violations"
  puts $report "unrouted nets $unrouted"
  puts $report "antenna violations [check_antennas]"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  puts $report "max slew violations [sta::max_slew_violation_count]"
  puts $report "max capacitance violations [sta::max_capacitance_violation_count]\n"
  report_slack $report "TIMING AFTER DETAILED ROUTE, EXTRACTED (ns)"
  puts $report ""
  close $report
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene >> $report_file
    report_clock_skew -scenes $scene >> $report_file
  }
  foreach scene {slow fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 5 >> $report_file
    report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $report_file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  report_design_area >> $report_file
}
