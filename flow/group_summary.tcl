# Worst setup slack by path group, with the largest slew on that path

# Each group is found by its start or end registers. The hash group takes D0's partial sums too.
proc path_group_targets {} {
  return [list \
    merge_loop -to [get_cells -quiet {u_merge*.u_cell_q*}] \
    sram_read -from [get_cells -quiet -filter "ref_name == $::env(SRAM)" *] \
    hash -to [get_cells -quiet {u_merge*.h_index_q* u_filter.h_* u_lane*.hash_q* u_merge*.i1_partial_q* u_filter.i1_partial_q* u_lane*.raw_partial_q*}] \
    gate_enables -to [get_pins -quiet {u_merge*.u_gate_*.u_cell/ENA u_filter.g_port_clock*.u_gate_*.u_cell/ENA}] \
    port_inputs -from [all_inputs -no_clocks] \
    port_outputs -to [all_outputs]]
}

# The paths are found by their ends alone, with no group_path, which would stay in the session as an
# exception and could steer a repair that follows.
proc path_group_summary {file} {
  set summary [open $file w]
  puts $summary [format "%-14s %10s %14s" group "WNS (ps)" "max slew (ps)"]
  foreach {name option targets} [path_group_targets] {
    if {[llength $targets] == 0} {
      puts $summary [format "%-14s %10s" $name "no match"]
      continue
    }
    # One path comes back for each clock's group, and the worst of them is taken.
    set path ""
    foreach found [find_timing_paths $option $targets -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [$found slack] < [$path slack]} {
        set path $found
      }
    }
    if {$path eq ""} {
      puts $summary [format "%-14s %10s" $name "no path"]
      continue
    }
    # The path's pins run from its end back through the launching clock. The data part ends at the
    # launching register's clock pin or at the input port.
    set slew 0.0
    foreach pin [[$path path] pins] {
      if {[get_property $pin is_port]} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        break
      }
      if {[get_property $pin lib_pin_name] in {CLK rclk}} {
        break
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $summary [format "%-14s %10.1f %14.1f" $name [sta::time_sta_ui [$path slack]] $slew]
  }
  puts $summary [format "worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $summary
}
