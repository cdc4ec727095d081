# Clock pins over the clock slew target at TT on a routed and extracted database, and what the
# repair stage does with each. Sign-off judges clock slew at TT only, so this session loads TT alone.
#
# A sink far from its leaf's other pins is moved to the leaf of the same clock that already has a
# pin near it (the same parent net, so the same gate and the same tree level), where one lies
# within SWAP_DISTANCE um. A sink with no such leaf keeps its leaf, and the leaf's wire is routed
# again from new guides on the clock's layers, or, where CLOCK_LONG_LEAF is split and the leaf is
# driven by a buffer, its sinks over the target get a buffer of their own beside them, fed from the
# leaf buffer's input. Each line of CLOCK_ACTIONS is one of
#   swap PIN_INSTANCE PIN_NAME FROM_NET TO_NET
#   reroute NET
#   split NET {PIN_INSTANCE PIN_NAME} ...
# with the database's names. An empty file means no clock pin is over the target.
set load_corners {TT}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set reach [expr {$::env(SWAP_DISTANCE) * $dbu}]

# every clock sink on a clock net, from the database: register, gate and macro clock pins, as
# sign-off counts them. The tree's own buffers and inverters are left out.
set pins 0
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew eq "" } {
      error "no slew at [get_full_name $pin]"
    }
    # the property is in the user's unit, ps
    if {$slew > $::env(CLOCK_SLEW_TARGET)} {
      lappend over $iterm $slew
    }
  }
}
if {$pins == 0} {
  error "no clock pins found"
}

proc distance {inst x y} {
  set loc [$inst getLocation]
  return [expr {abs([lindex $loc 0] - $x) + abs([lindex $loc 1] - $y)}]
}

set split [expr {$::env(CLOCK_LONG_LEAF) eq "split"}]
if {!$split && $::env(CLOCK_LONG_LEAF) ne "reroute"} {
  error "CLOCK_LONG_LEAF is $::env(CLOCK_LONG_LEAF), not reroute or split"
}
set splits [dict create]
set actions [open $::env(CLOCK_ACTIONS) w]
set report [open [file rootname $::env(CLOCK_ACTIONS)].txt w]
puts $report "$pins clock sinks at TT, [expr {[llength $over] / 2}] over $::env(CLOCK_SLEW_TARGET) ps"
foreach {iterm slew} $over {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  # the leaf's driver, and the net that drives it
  set parent NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      foreach input [[$other getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
  }
  set best ""
  set best_distance $reach
  set leaf_driver ""
  if {$parent ne "NULL"} {
    set leaf_driver [[[$net getFirstOutput] getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$leaf_driver getName]]} {
      set leaf_driver ""
    }
    foreach sibling [$parent getITerms] {
      if {![$sibling isInputSignal]} {
        continue
      }
      foreach output [[$sibling getInst] getITerms] {
        set leaf [$output getNet]
        if {![$output isOutputSignal] || $leaf eq "NULL" || $leaf eq $net} {
          continue
        }
        foreach sink [$leaf getITerms] {
          if {[$sink isInputSignal] && [set d [distance [$sink getInst] $x $y]] < $best_distance} {
            set best $leaf
            set best_distance $d
          }
        }
      }
    }
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$best ne ""} {
    puts $actions [list swap [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$best getName]]
    puts $report [format "%s %.1f ps on %s: moved to %s, whose nearest pin is %.1f um away" $pin_name $slew \
      [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  } elseif {$split && $leaf_driver ne ""} {
    dict lappend splits [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    puts $report [format "%s %.1f ps on %s: no leaf of the same parent within %s um, given a %s of its own" $pin_name \
      $slew [$net getName] $::env(SWAP_DISTANCE) [$leaf_driver getName]]
  } else {
    puts $actions [list reroute [$net getName]]
    puts $report [format "%s %.1f ps on %s: no leaf of the same parent within %s um, routed again" $pin_name $slew \
      [$net getName] $::env(SWAP_DISTANCE)]
  }
}
# The sinks of one leaf that lie within SWAP_DISTANCE um of each other share a buffer, so that a
# leaf with far sinks on two sides gets one buffer on each side.
dict for {name sinks} $splits {
  set groups {}
  foreach sink $sinks {
    set inst [$block findInst [lindex $sink 0]]
    lassign [$inst getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      foreach member [lindex $groups $index] {
        if {[distance [$block findInst [lindex $member 0]] $x $y] < $reach} {
          lset groups $index end+1 $sink
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    puts $actions [list split $name {*}$group]
  }
}
close $actions
close $report
