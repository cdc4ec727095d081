# Timing ECO on the routed database: threshold swaps that keep every footprint and every wire.
# Extraction drops the router's patches from the database, so this session only chooses the swaps,
# and flow/eco_apply.tcl makes them on the routed database in a session of its own.
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set out $::env(STAGE_DIR)

# The extraction is read back for each corner, since the timer annotates one corner at a time. It
# comes ahead of the SDC, whose port budgets take their reference register from the clock arrivals.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/fre_route.spef
foreach corner $load_corners {
  read_spef -corner $corner $out/fre_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
# The SDC's port loads come after the first reading and are timed only once it is read again.
foreach corner $load_corners {
  read_spef -corner $corner $out/fre_route.spef
}

proc worst {side} {
  return [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
set report [open $out/eco.txt w]
puts $report "before: setup [worst max], hold [worst min]"

# swaps
# A cell on a path that misses setup at SS takes its SLVT twin, which has the same footprint and
# pins, so no wire moves. Rounds repeat while paths still miss and cells were swapped.
# The clock tree keeps its cells, since a swap there moves every register below it.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

set swapped 0
set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # find_timing_paths takes its slack in ps, as the SDC gives it, and converts it itself.
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_MARGIN) \
    -group_path_count 200 -endpoint_path_count 1]
  # The paths' cells are gathered first, since a timing update ends the paths.
  set candidates {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [lsearch -exact $candidates [$db_pin getInst]] < 0} {
        lappend candidates [$db_pin getInst]
      }
    }
  }
  set count 0
  foreach inst $candidates {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] || [$inst isDoNotTouch] || [drives_clock $inst]} {
      continue
    }
    set hold_worst_before [expr {min(0.0, [sta::worst_slack_cmd min])}]
    set hold_total_before [sta::total_negative_slack_cmd min]
    set twin [[ord::get_db] findMaster ${base}SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      continue
    }
    # A faster cell can break hold on a short path through it, at FF. A swap that makes hold worse
    # than before it is undone. A hold miss elsewhere must not stop every swap, so the test is the
    # worst hold slack and the total of the hold misses against their values before the swap.
    set hold_worst [sta::worst_slack_cmd min]
    set hold_total [sta::total_negative_slack_cmd min]
    if {$hold_worst < 0 && ($hold_worst < $hold_worst_before || $hold_total < $hold_total_before)} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      puts $report "round $round: [$inst getName] kept as $name for hold"
      continue
    }
    puts $report "round $round: [$inst getName] $name to ${base}SL"
    lappend swaps [$inst getName] ${base}SL $name
    incr count
  }
  incr swapped $count
  puts $report "round $round: [llength $paths] paths under $::env(ECO_MARGIN) ps, $count cells swapped, setup [worst max]"
  if {$count == 0} {
    break
  }
}
# hold swaps
# A data cell on a path with less than ECO_HOLD_MARGIN of hold slack takes its slower twin (SLVT to
# LVT, LVT to RVT). A swap is kept only where the path's hold improves and setup stays above its
# margin, or gets no worse.
array set slower {SL L L R}
set hold_swapped 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 200 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path $paths {
    set endpoint [get_full_name [[$path path] pin]]
    foreach pin [[$path path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin isOutputSignal] && [lsearch -exact $candidates [$db_pin getInst]] < 0} {
        lappend candidates [$db_pin getInst] $endpoint
      }
    }
  }
  set count 0
  foreach {inst endpoint} $candidates {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base vt] || [$inst isDoNotTouch] || [drives_clock $inst]} {
      continue
    }
    set pin [get_pins $endpoint]
    set hold_before [get_property $pin slack_min]
    set setup_before [sta::worst_slack_cmd max]
    if {$hold_before >= $::env(ECO_HOLD_MARGIN) || ![$inst swapMaster [[ord::get_db] findMaster ${base}$slower($vt)]]} {
      continue
    }
    set setup_after [sta::worst_slack_cmd max]
    if {[get_property $pin slack_min] <= $hold_before
        || ($setup_after < $setup_before && $setup_after < [sta::time_ui_sta $::env(ECO_MARGIN)])} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      puts $report "hold round $round: [$inst getName] kept as $name, no gain in hold or a loss in setup"
      continue
    }
    puts $report "hold round $round: [$inst getName] $name to ${base}$slower($vt) for $endpoint"
    lappend swaps [$inst getName] ${base}$slower($vt) $name
    incr count
  }
  incr hold_swapped $count
  puts $report "hold round $round: [llength $paths] endpoints under $::env(ECO_HOLD_MARGIN) ps, $count cells swapped, hold [worst min]"
  if {$count == 0} {
    break
  }
}

puts $report "after: setup [worst max], hold [worst min], $swapped cells swapped for setup, $hold_swapped for hold"
close $report

set list [open $out/eco_swaps.txt w]
foreach {name master old} $swaps {
  puts $list "$name $master $old"
}
close $list
