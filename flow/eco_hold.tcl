# Touch-up on the repaired database: faster threshold twins on the clock cells of SRAM pins whose
# advance at FF lies under the plan's window, then slower twins on paths that the repair's clock
# changes left under ECO_HOLD_MARGIN at FF, in both modes. As in the timing ECO, this session only
# chooses the swaps, and flow/eco_apply.tcl makes them on the repaired database.
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set out $::env(STAGE_DIR)

foreach corner $load_corners {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
foreach corner $load_corners {
  read_spef -corner $corner $::env(SPEF)
}

# shift mode
# The scan paths from flop to flop are timed in the functional mode too. The scan inputs get the
# shift mode's hold check here, a minimum input delay of 0 against the mean register latency, and
# the scan enable is left free, as in the clock-tree stage's hold repair.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set core_scan_in {}
for {set bit 0} {$bit < $::env(SCAN_CORE_CHAINS)} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$::env(SCAN_CORE_CHAINS)\]"]

proc worst {side} {
  return [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

set report [open $out/eco_hold.txt w]
puts $report "before: setup [worst max], hold [worst min]"
set swaps {}

# SRAM clock advance
# The repair's extraction can leave a port group's pins later than the clock tree placed them (merge
# unit 2 of B0 at 42 ps at FF, run p15). The clock cells that serve only such pins (leaf buffers,
# port gate, split and delay buffers) take their faster twins, one threshold a round, while the
# advance at FF stays under SRAM_ADVANCE_MIN plus ECO_HOLD_MARGIN and setup keeps its margin.
source $::env(FLOW_DIR)/clock_procs.tcl
proc sram_advances {} {
  set leaves [leaf_latencies]
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
      continue
    }
    foreach pin {rclk wclk} {
      foreach corner {SS FF} {
        set latency [pin_latency "[sta_name $inst]/$pin" $corner]
        dict set found [$inst findITerm $pin] $corner [expr {[mean [dict get $leaves core_clk,$corner]] - $latency}]
      }
    }
  }
  return $found
}

# SRAM clock pins below a cell, through buffers and gates
proc sram_pins_below {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[$master getName] eq $::env(SRAM)} {
        lappend pins $sink
      } elseif {[regexp {^(BUF|ICG)} [$master getName]] && [[$sink getMTerm] getName] in {A CLK}} {
        lappend pins {*}[sram_pins_below [$sink getInst]]
      } else {
        lappend pins $sink
      }
    }
  }
  return $pins
}

array set faster {R L L SL}
set target [expr {$::env(SRAM_ADVANCE_MIN) + $::env(ECO_HOLD_MARGIN)}]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set advances [sram_advances]
  set late [dict filter $advances script {pin corners} {expr {[dict get $corners FF] < $target}}]
  if {[dict size $late] == 0} {
    break
  }
  # every clock cell above a late pin that serves late pins alone
  set cells {}
  dict for {pin corners} $late {
    set net [$pin getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|ICG)} [[$cell getMaster] getName]]} {
        break
      }
      set below [sram_pins_below $cell]
      if {[llength [lmap sink $below {expr {[dict exists $late $sink] ? [continue] : $sink}}]] > 0} {
        break
      }
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} {
        set input [$cell findITerm CLK]
      }
      set net [$input getNet]
    }
  }
  set count 0
  set setup_before [sta::worst_slack_cmd max]
  set changed {}
  foreach cell $cells {
    set name [[$cell getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}$faster($vt)]
    if {$twin eq "NULL" || ![$cell swapMaster $twin]} {
      continue
    }
    lappend changed $cell $name ${base}$faster($vt)
  }
  set setup_after [sta::worst_slack_cmd max]
  if {[llength $changed] == 0 || ($setup_after < $setup_before && $setup_after < [sta::time_ui_sta $::env(ECO_MARGIN)])} {
    foreach {cell name new} $changed {
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
    puts $report "advance round $round: [dict size $late] pins under $target ps at FF, no swap kept"
    break
  }
  foreach {cell name new} $changed {
    puts $report "advance round $round: [$cell getName] $name to $new"
    lappend swaps [$cell getName] $new $name
  }
  set values [lmap {pin corners} [sram_advances] {dict get $corners FF}]
  puts $report [format "advance round %d: %d pins under %.0f ps at FF, %d clock cells swapped, advance at FF now %.1f to %.1f ps" \
    $round [dict size $late] $target [expr {[llength $changed] / 3}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set values [sram_advances]
foreach corner {SS FF} {
  set list [lmap {pin corners} $values {dict get $corners $corner}]
  puts $report [format "advance at %s: %.1f to %.1f ps over %d pins" $corner [tcl::mathfunc::min {*}$list] \
    [tcl::mathfunc::max {*}$list] [llength $list]]
}

# A data cell on a path under the margin takes its slower twin (SLVT to LVT, LVT to RVT). A swap is
# kept only where the path's hold improves and setup stays above ECO_MARGIN, or gets no worse.
array set slower {SL L L R}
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
      puts $report "round $round: [$inst getName] kept as $name, no gain in hold or a loss in setup"
      continue
    }
    puts $report "round $round: [$inst getName] $name to ${base}$slower($vt) for $endpoint"
    lappend swaps [$inst getName] ${base}$slower($vt) $name
    incr count
  }
  puts $report "round $round: [llength $paths] endpoints under $::env(ECO_HOLD_MARGIN) ps, $count cells swapped, hold [worst min]"
  if {$count == 0} {
    break
  }
}
puts $report "after: setup [worst max], hold [worst min], [expr {[llength $swaps] / 3}] cells swapped"
close $report

set list [open $out/eco_hold_swaps.txt w]
foreach {name master old} $swaps {
  puts $list "$name $master $old"
}
close $list
