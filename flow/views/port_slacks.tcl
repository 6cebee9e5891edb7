# Worst setup and hold slack of the paths from each input and to each
# output, "none" where no constrained path passes the port. The worst path
# is marked "bound" where a set_max_delay or set_min_delay times it.
proc write_port_slacks {file_name} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set out [open $file_name w]
  puts $out "corner\t$::env(VIEW_CORNER)"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay_type} {setup max hold min} {
      set worst none
      set kind path
      foreach path_end [find_timing_paths $side $port -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
          set worst $slack
          set kind [expr {[$path_end is_path_delay] ? "bound" : "path"}]
        }
      }
      puts $out "port\t$name\t$direction\t$check\t$worst\t$kind"
    }
  }
  puts $out "end"
  close $out
}
