# Detailed route of the nets that the A1 ECO changed, on A0's routed database
#
# The router may move the wires of neighbouring nets from V1 up, which the stepping allows. It may
# not change the pin layer (M1) below V1. A V1 via carries a foot on M1, which may stand a little out
# of the cell's pin. Where the route removes or moves an old via whose foot stood out, that piece of
# M1 is put back as a patch on the via's net, as A0 drew it. A new via whose foot stands out of its
# pin is counted here, and flow/layer_compare.py shows it in the GDS.
source $::env(FLOW_DIR)/load.tcl
set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set changed [dict create]
set list [open $::env(CHANGED_NETS) r]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the database"
  }
  dict set changed $name 1
}
close $list

set pin_layer [[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getLowerLayer] getLowerLayer]

# a master's box placed: the orientation first, then the origin
proc placed_box {inst box} {
  lassign [$inst getOrigin] x y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
    MX { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
    MY { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
    R180 { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
    default { error "[$inst getName] has orientation [$inst getOrient]" }
  }
}

# the pin layer's boxes of every cell pin on a net
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::pin_layer} {
          lappend boxes [placed_box [$iterm getInst] $box]
        }
      }
    }
  }
  return $boxes
}

# A box is covered when the pin boxes that overlap it cover its area: the pin layer is drawn in
# rectangles, so the covered area is summed over the box's pieces cut at every pin edge.
proc covered {box boxes} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach pin $boxes {
    lassign $pin u1 v1 u2 v2
    foreach u [list $u1 $u2] {
      if {$u > $x1 && $u < $x2} { lappend xs $u }
    }
    foreach v [list $v1 $v2] {
      if {$v > $y1 && $v < $y2} { lappend ys $v }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach pin $boxes {
        lassign $pin u1 v1 u2 v2
        if {$cx > $u1 && $cx < $u2 && $cy > $v1 && $cy < $v2} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

proc foot {via x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::pin_layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "[$via getName] has no shape on [$::pin_layer getName]"
}

# the net whose cell pin holds a point, among the pins of the changed nets (run p8's sign-off found
# 26 shorts where a restored foot stayed on a spare's tie net)
proc pin_owner {x y default} {
  foreach name [dict keys $::changed] {
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $::pin_layer} {
            continue
          }
          lassign [placed_box [$iterm getInst] $box] u1 v1 u2 v2
          if {$x >= $u1 && $x <= $u2 && $y >= $v1 && $y <= $v2} {
            return $net
          }
        }
      }
    }
  }
  return $default
}

# Every via whose bottom layer is the given one: {via x y} -> net name.
proc vias_on {bottom} {
  set found [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set point {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$code == $::odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] eq $bottom} {
        dict set found [list [[$decoder getTechVia] getName] {*}$point] [$net getName]
      }
    }
  }
  return $found
}

# A0's vias onto the pin layer and from M5 to M6: those of the nets that kept their wires, and
# those that flow/a1_eco.tcl listed before it took the changed nets' wires away.
set before [vias_on $pin_layer]
set upper_layer [$tech findLayer M5]
set upper_before [vias_on $upper_layer]
set list [open $::env(PIN_VIAS) r]
while {[gets $list line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[[$tech findVia [lindex $line 0]] getBottomLayer] eq $upper_layer} {
    dict set upper_before [lrange $line 0 2] [lindex $line 3]
  } else {
    dict set before [lrange $line 0 2] [lindex $line 3]
  }
}
close $list
puts "a1 route: [dict size $before] vias onto the pin layer before the route"

# pin access
# The router keeps the pin access that A0's route found, which covers every pin of each cell pattern,
# the spares' open outputs too. Finding it again on a routed database left hundreds of violations that
# the router did not clear (run p8), and this build crashes when it writes a new set back over the old.
# The preferred access points stay where A0 put them. Moving one to a place where the via's foot
# stays inside the pin stopped the router with DRT-1231 on other cells that share the point (run p9).

# non-default rules
# Read back from the routed database, the clock nets' non-default spacing was judged against the
# rails and neighbours that A0's route had placed at the LEF's spacing: 524 metal spacing violations
# on M1 and M2 (run p8), mostly between VDD or VSS and a gate's clock net, which the router could not
# clear. Sign-off holds every net to the LEF's spacing, so the rules are taken off for this route and
# put back after it.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "a1 route: non-default rules taken off [expr {[llength $ndr_nets] / 2}] nets for the route"

detailed_route -output_drc $out/a1_route_drc.rpt -drc_report_iter_step 1 -no_pin_access -verbose 1

foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}

set drc [open $out/a1_route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "a1 route: $violations routing violations"

# pin layer
set after [vias_on $pin_layer]
set restored 0
set moved 0
set outside 0
set encoder [odb::dbWireEncoder]
set report [open $out/a1_pin_layer.txt w]
dict for {key name} $before {
  if {[dict exists $after $key]} {
    continue
  }
  incr moved
  lassign $key via_name x y
  set net [$block findNet $name]
  set via_foot [foot [$tech findVia $via_name] $x $y]
  # The pin under the via may have moved to another net (a spare's input taken off its tie), and
  # the foot then belongs to that net, or it would short the pin to its old net.
  if {[dict exists $changed $name]} {
    set net [pin_owner $x $y $net]
  }
  if {[covered $via_foot [pin_boxes $net]]} {
    continue
  }
  lassign $via_foot x1 y1 x2 y2
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath $pin_layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  puts $report "restored: [$net getName] (A0: $name) $via_name at $x $y"
  incr restored
}
dict for {key name} $after {
  if {[dict exists $before $key]} {
    continue
  }
  lassign $key via_name x y
  if {![covered [foot [$tech findVia $via_name] $x $y] [pin_boxes [$block findNet $name]]]} {
    puts $report "outside: $name $via_name at $x $y has a foot out of its pin"
    incr outside
  }
}
puts "a1 route: $moved old vias onto the pin layer moved or removed, $restored feet out of their pins restored as patches"
puts "a1 route: $outside new vias with a foot out of their pin"

set upper_new 0
dict for {key name} [vias_on $upper_layer] {
  if {![dict exists $upper_before $key]} {
    puts $report "upper: $name [lindex $key 0] at [lrange $key 1 2] is a new via from M5 to M6"
    incr upper_new
  }
}
close $report
puts "a1 route: $upper_new new vias from M5 to M6"

if {$violations > 0} {
  error "the A1 route left $violations violations, see $out/a1_route_drc.rpt"
}
write_db $out/fre_a1_routed.odb
