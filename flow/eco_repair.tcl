# Slew and capacitance repair on the routed database, and an incremental route of what changed
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)

# The parasitics were extracted from this database in a session of their own, because extraction
# drops the router's patches and this session writes the database back.
foreach corner $load_corners {
  read_spef -corner $corner $::env(SPEF)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_M2)
set_dont_use $::env(DONT_USE)

# nets over a limit
set report [open $out/repair.txt w]
fconfigure $report -buffering line
set repair_nets {}
foreach corner $load_corners {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 1
  set checks [sta::redirect_string_end]
  set count 0
  foreach line [split $checks \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name"
    }
    dict set repair_nets [get_full_name [get_nets -of_objects $pin]] 1
    incr count
  }
  puts $report "before: $count pins over a limit at $corner"
}
puts $report "before: [dict size $repair_nets] nets to repair: [dict keys $repair_nets]"

# clock sinks over the clock slew target at TT, from flow/eco_repair_clocks.tcl
set clock_actions {}
set file [open $::env(CLOCK_ACTIONS) r]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend clock_actions $line
  }
}
close $file
puts $report "before: [llength $clock_actions] clock sinks over the target"

# A split leaf's far sinks keep their clock arrival at SS. Fed from the leaf buffer's input, they
# would skip the leaf wire's delay, some 40 ps at FF on a salt word gate, which broke hold on the
# scan path out of its word. Each buffer between the leaf buffer's input and the sinks counts as
# one CTS_DELAY_STEP, the split buffer included, and delay buffers make up the rest.
source $::env(FLOW_DIR)/clock_procs.tcl
set split_window [expr {[info exists ::env(SRAM_SPLIT_WINDOW)] ? $::env(SRAM_SPLIT_WINDOW) : ""}]
set split_delays [dict create]
foreach action $clock_actions {
  if {[lindex $action 0] ne "split"} {
    continue
  }
  set net [$block findNet [lindex $action 1]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "clock action $action does not match the database"
  }
  set leaf [[$net getFirstOutput] getInst]
  set arrivals {}
  foreach sink [lrange $action 2 end] {
    lappend arrivals [pin_latency [join $sink /] SS]
  }
  set input [pin_latency [$leaf getName]/A SS]
  set count [expr {max(1, int(round(([mean $arrivals] - $input) / $::env(CTS_DELAY_STEP))))}]
  dict set split_delays $action [expr {$count - 1}]
  puts $report [format "before: sinks of %s at %.1f ps at SS, its leaf buffer's input at %.1f ps, %d delay buffers" \
    [$net getName] [mean $arrivals] $input [expr {$count - 1}]]

  # SRAM port gates
  # Their arrival at SS is only what the slow wire gave them. Where SRAM_SPLIT_WINDOW is set (low and
  # high advance in ps), the count is the one that puts the macro pins below the gates furthest
  # inside that window at both SS and FF, each buffer counting CTS_DELAY_STEP at SS and as much less
  # at FF as the leaf buffer's input arrives earlier there.
  if {$split_window eq ""} {
    continue
  }
  set macro_pins {}
  foreach sink [lrange $action 2 end] {
    set gate [$block findInst [lindex $sink 0]]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      set macro_pins {}
      break
    }
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      foreach macro [[[[$load getInst] findITerm Y] getNet] getITerms] {
        if {[$macro isInputSignal] && [[[$macro getInst] getMaster] getName] eq $::env(SRAM)} {
          lappend macro_pins "[sta_name [$macro getInst]]/[[$macro getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  lassign $split_window low high
  set shifts {}
  set advances {}
  foreach corner {SS FF} {
    set leaf_mean [mean [dict get [leaf_latencies] core_clk,$corner]]
    set corner_arrivals [lmap sink [lrange $action 2 end] {pin_latency [join $sink /] $corner}]
    set corner_input [pin_latency [$leaf getName]/A $corner]
    dict set shifts $corner [list [expr {$corner_input - [mean $corner_arrivals]}] \
      [expr {$::env(CTS_DELAY_STEP) * $corner_input / $input}]]
    dict set advances $corner [lmap pin $macro_pins {expr {$leaf_mean - [pin_latency $pin $corner]}}]
  }
  set best {}
  for {set candidate 1} {$candidate <= $count + 3} {incr candidate} {
    set margin {}
    foreach corner {SS FF} {
      lassign [dict get $shifts $corner] offset step
      foreach advance [dict get $advances $corner] {
        set predicted [expr {$advance - $offset - $candidate * $step}]
        lappend margin [expr {min($predicted - $low, $high - $predicted)}]
      }
    }
    set margin [tcl::mathfunc::min {*}$margin]
    if {$best eq {} || $margin > [lindex $best 1]} {
      set best [list $candidate $margin]
    }
  }
  dict set split_delays $action [expr {[lindex $best 0] - 1}]
  puts $report [format "before: %s feeds SRAM port gates, %d delay buffers put its %d macro pins %.1f ps inside %s to %s ps" \
    [$net getName] [expr {[lindex $best 0] - 1}] [llength $macro_pins] [lindex $best 1] $low $high]
}

if {[dict size $repair_nets] == 0 && [llength $clock_actions] == 0} {
  close $report
  write_db $out/fre_repair.odb
  exit
}

# repair
# Only the nets over a limit are repaired, so that nets on paths with little slack keep their
# wires. Every other net is held by dont_touch for the repair alone. The margin allows for the
# routed wire, which runs longer than the repair's estimate.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# A sink moves to the leaf of the same parent that already runs past it. A leaf that is routed
# again has one of its sinks taken off and put back, which marks it for the incremental global
# route, so that it gets new guides on the clock's layers. A split leaf's far sinks move to a new
# buffer of the leaf buffer's master, placed at their centre and fed from the leaf buffer's input,
# so that they get the same tree level and a short wire.
set clock_nets {}
set splits 0
foreach action $clock_actions {
  switch [lindex $action 0] {
    swap {
      lassign $action - inst_name pin_name from_name to_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set to [$block findNet $to_name]
      if {$iterm eq "NULL" || $to eq "NULL" || [[$iterm getNet] getName] ne $from_name} {
        error "clock action $action does not match the database"
      }
      $iterm disconnect
      $iterm connect $to
      lappend clock_nets [$block findNet $from_name] $to
      puts $report "clock: $inst_name/$pin_name moved from $from_name to $to_name"
    }
    reroute {
      set net [$block findNet [lindex $action 1]]
      if {$net eq "NULL"} {
        error "clock action $action does not match the database"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
          break
        }
      }
      lappend clock_nets $net
      puts $report "clock: [$net getName] routed again"
    }
    split {
      set net [$block findNet [lindex $action 1]]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "clock action $action does not match the database"
      }
      set leaf [[$net getFirstOutput] getInst]
      set parent [[$leaf findITerm A] getNet]
      set sinks {}
      set x 0
      set y 0
      foreach sink [lrange $action 2 end] {
        lassign $sink inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
          error "clock action $action does not match the database"
        }
        lassign [$iterm getAvgXY] - pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend sinks $iterm
      }
      set name clock_split_[incr splits]
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
      $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks] / $row_height * $row_height}]
      $buffer setPlacementStatus PLACED
      set split_net [odb::dbNet_create $block ${name}_output]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $split_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $split_net
      }
      lappend clock_nets $net $split_net $parent
      lassign [$buffer getLocation] x y
      for {set index 1} {$index <= [dict get $split_delays $action]} {incr index} {
        set delay [buffer_ahead [$buffer findITerm A] $::env(CTS_ROOT_BUFFER) ${name}_delay_$index $x $y]
        lappend clock_nets [[$delay findITerm Y] getNet]
      }
      # A split below a net with a rule keeps it on its new nets, where the SRAM branch is ruled.
      if {$split_window ne "" && [$parent getNonDefaultRule] ne "NULL"} {
        foreach new_net [lrange $clock_nets [lsearch -exact $clock_nets $split_net] end] {
          if {$new_net ne $parent} {
            $new_net setNonDefaultRule [$parent getNonDefaultRule]
          }
        }
      }
      puts $report "clock: [llength $sinks] sinks of [$net getName] moved to $name ([[$leaf getMaster] getName]),\
        behind [dict get $split_delays $action] delay buffers"
    }
    default {
      error "unknown clock action $action"
    }
  }
}

set untouched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $repair_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
foreach net $untouched {
  $net setDoNotTouch 0
}

# Only new and resized cells may move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts $report "resized $name [dict get $masters $name] to [[$inst getMaster] getName]"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] == 0 && [dict size $repair_nets] > 0} {
  error "repair_design changed no cell on [dict size $repair_nets] nets over a limit"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# pin access
# The router keeps the first route's pin access. Finding it again for every cell took 38 min a
# pass and left the route stalled (run p8), and this build crashes when the router writes new
# access over an existing set. A new or resized cell therefore takes the access of a placed cell
# of the same master and orientation at the same offset to every routing track up to M5, and is
# moved along its row by a few sites where no such cell sits at its own offset.
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set site [[lindex [$block getRows] 0] getSite]
set x_period [$site getWidth]
set y_period [$site getHeight]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] < 1 || [[$grid getTechLayer] getRoutingLevel] > 5} {
    continue
  }
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    set x_period [lcm $x_period [lindex [$grid getGridPatternX $i] 2]]
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    set y_period [lcm $y_period [lindex [$grid getGridPatternY $i] 2]]
  }
}
puts $report "pin access: cells match at the same offset modulo $x_period by $y_period database units"

proc free_at {inst x} {
  set width [[$inst getMaster] getWidth]
  set y [lindex [$inst getLocation] 1]
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    lassign [$other getLocation] ox oy
    if {$oy == $y && $ox < $x + $width && $ox + [[$other getMaster] getWidth] > $x} {
      return 0
    }
  }
  return 1
}
set site_width [$site getWidth]
foreach inst $changed {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set references {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getMaster] eq $master && [$other getOrient] eq [$inst getOrient] &&
        [$other getPinAccessIdx] >= 0 && [dict exists $masters [$other getName]] &&
        ([lindex [$other getLocation] 1] - $y) % $y_period == 0} {
      lappend references $other
    }
  }
  set done 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set new_x [expr {$x + $step * $site_width}]
    foreach other $references {
      if {([lindex [$other getLocation] 0] - $new_x) % $x_period == 0 && ($step == 0 || [free_at $inst $new_x])} {
        $inst setLocation $new_x $y
        $inst setPinAccessIdx [$other getPinAccessIdx]
        puts $report "pin access: [$inst getName] takes that of [$other getName], moved by $step sites"
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "no placed [$master getName] in [$inst getOrient] at the offset of [$inst getName] within 8 sites"
  }
}
check_placement -verbose

# Every net on a changed cell is routed again from its new guides.
set rerouted {}
foreach net $clock_nets {
  if {[lsearch -exact $rerouted $net] < 0} {
    lappend rerouted $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "changed: [llength $changed] cells, [llength $rerouted] nets"
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# fill
# The fill goes back ahead of the router, as in the route stage, since the decaps carry M1
# obstructions that the router must see.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# non-default rules
# Read back from the routed database, the clock nets' non-default spacing is judged against rails
# that the first route placed at the LEF's spacing, and the router stalls on those pairs (run p8:
# 590 to 522 violations). Sign-off holds every net to the LEF's spacing, so the rules are taken
# off for this route and put back after it.
set rule_route off
if {[info exists ::env(CLOCK_RULE_ROUTE)]} {
  set rule_route $::env(CLOCK_RULE_ROUTE)
}
if {$rule_route ni {off on}} {
  error "CLOCK_RULE_ROUTE is $rule_route, expected off or on"
}
set ndr_nets {}
set ndr_layers {}
if {$rule_route eq "off"} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ndr_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts $report "route: non-default rules taken off [expr {[llength $ndr_nets] / 2}] nets"
} else {
  # With the rules left on, the wires kept from the first route still hold new wires at the rule's
  # spacing, and the nets routed again are drawn with it. The stalled pairs of run p8 were pin
  # access on M1 and M2 beside the rails, below the clock layers, so there alone each rule takes
  # the layer's own width and spacing for this route.
  set clock_level [$block getMinLayerForClock]
  set rules {}
  set ruled 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      incr ruled
      dict set rules [$rule getName] $rule
    }
  }
  if {$clock_level <= 0} {
    error "the database holds no clock routing layers"
  }
  dict for {name rule} $rules {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $clock_level} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend ndr_layers $layer_rule [$layer_rule getWidth] [$layer_rule getSpacing]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  puts $report "route: non-default rules kept on $ruled nets, [dict size $rules] rules at the layer's own width\
    and spacing below routing level $clock_level for the route"
}

# timing ECO swaps
# A cell that the timing ECO swapped keeps the pin access of its routed master, whose index the new
# master may not have, and the router aborts on it. Each such cell goes back to its routed master
# for the route, which has the same pins, and takes the ECO's master again after it.
set eco_swaps {}
set channel [open $::env(ECO_SWAPS) r]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] name master routed
  if {![dict exists $eco_swaps $name]} {
    dict set eco_swaps $name routed $routed
  }
  dict set eco_swaps $name master $master
}
close $channel
dict for {name swap} $eco_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [[ord::get_db] findMaster [dict get $swap routed]]]} {
    error "cannot take $name back to [dict get $swap routed] for the route"
  }
}
puts $report "route: [dict size $eco_swaps] cells of the timing ECO on their routed masters"

# route
detailed_route -output_drc $out/repair_drc.rpt -drc_report_iter_step 1 -no_pin_access -verbose 1

dict for {name swap} $eco_swaps {
  if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swap master]]]} {
    error "cannot swap $name to [dict get $swap master] after the route"
  }
}

foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
foreach {layer_rule width spacing} $ndr_layers {
  $layer_rule setWidth $width
  $layer_rule setSpacing $spacing
}

set drc [open $out/repair_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts $report "after: $violations routing violations"
close $report
if {$violations > 0} {
  error "detailed route left $violations violations, see $out/repair_drc.rpt"
}

write_db $out/fre_repair.odb
