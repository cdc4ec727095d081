# Standard-cell area by floorplan region, inside the SRAM halos, written to $OUT
source $::env(FLOW_DIR)/load.tcl

set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM stacks
# Columns that abut form one stack, as in the spare plan.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  if {[dict exists $columns $x]} {
    lassign [dict get $columns $x] right low high
    dict set columns $x [list $right [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set columns $x [list [$box xMax] [$box yMin] [$box yMax]]
  }
}
set stacks {}
foreach left [lsort -integer [dict keys $columns]] {
  lassign [dict get $columns $left] right low high
  if {[llength $stacks] && [lindex $stacks end 1] == $left} {
    lassign [lindex $stacks end] first - first_low first_high
    lset stacks end [list $first $right [expr {min($low, $first_low)}] [expr {max($high, $first_high)}]]
  } else {
    lappend stacks [list $left $right $low $high]
  }
}
set stacks [lmap stack $stacks {lmap value $stack {expr {$value / double($dbu)}}}]
if {[llength $stacks] != 4} {
  error "found [llength $stacks] SRAM stacks, not 4"
}

# regions
# The west strip, the three channels and the east strip run the full core height between the
# halos. The strips above and below the stacks make the north and south regions.
set regions {}
set left $core_x0
set names {west channel0 channel1 channel2}
foreach stack $stacks name $names {
  lappend regions [list $name $left $core_y0 [expr {[lindex $stack 0] - $halo}] $core_y1]
  set left [expr {[lindex $stack 1] + $halo}]
}
lappend regions [list east $left $core_y0 $core_x1 $core_y1]
set north {}
set south {}
foreach stack $stacks {
  lassign $stack x0 x1 y0 y1
  lappend north [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] $core_y1]
  lappend south [list [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] [expr {$y0 - $halo}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# cell area by region, fill and decap left out
set area [dict create west 0.0 channel0 0.0 channel1 0.0 channel2 0.0 east 0.0 north 0.0 south 0.0]
set other 0.0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set total [expr {$total + $cell}]
  set found ""
  foreach region $regions {
    if {[inside $x $y [lrange $region 1 4]]} {
      set found [lindex $region 0]
      break
    }
  }
  if {$found eq ""} {
    foreach box $north {
      if {[inside $x $y $box]} {
        set found north
      }
    }
    foreach box $south {
      if {[inside $x $y $box]} {
        set found south
      }
    }
  }
  if {$found eq ""} {
    set other [expr {$other + $cell}]
  } else {
    dict set area $found [expr {[dict get $area $found] + $cell}]
  }
}

set out [open $::env(OUT) w]
puts $out [format "%-9s %8s %8s %9s %9s %8s" region width height "area" cells density]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set size [expr {($x1 - $x0) * ($y1 - $y0)}]
  set cells [dict get $area $name]
  puts $out [format "%-9s %8.2f %8.2f %9.1f %9.1f %7.1f%%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] $size $cells \
    [expr {100 * $cells / $size}]]
}
foreach name {north south} boxes [list $north $south] {
  set size 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set size [expr {$size + ($x1 - $x0) * max(0.0, $y1 - $y0)}]
  }
  set cells [dict get $area $name]
  lassign [lindex $boxes 0] x0 y0 x1 y1
  puts $out [format "%-9s %8s %8.2f %9.1f %9.1f %7.1f%%" $name - [expr {$y1 - $y0}] $size $cells \
    [expr {100 * $cells / $size}]]
}
puts $out [format "%-9s %8s %8s %9s %9.1f" halos - - - $other]
puts $out [format "%-9s %8.2f %8.2f %9.1f %9.1f" core [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] $total]
close $out
