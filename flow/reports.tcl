# Placed timing by path group, cell density by region, and design area, into the stage folder
set out $::env(STAGE_DIR)

# path groups
source $::env(FLOW_DIR)/group_summary.tcl
path_group_summary $out/timing_summary.txt
foreach {name option targets} [path_group_targets] {
  if {[llength $targets] > 0} {
    group_path -name $name $option $targets
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $out/timing_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $out/timing_groups.rpt
report_checks -path_delay max -from [get_cells -quiet -filter "ref_name == $::env(SRAM)" *] \
  -to [get_cells -quiet {u_merge*.d_*}] -format full_clock_expanded -digits 1 > $out/timing_merge_read.rpt

report_tns > $out/timing_tns.rpt
report_wns >> $out/timing_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
# these two print to the log only, so their output is caught into files
sta::redirect_file_begin $out/area.rpt
report_design_area
report_cell_usage
sta::redirect_file_end

# density by region
# The core is cut into 10.8 um bins, and each bin gives the cell area over its area outside the
# SRAMs. The map prints tenths (9 for 90% and more, . for no free area).
set bin [expr {round(10.8 * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set used [lrepeat [expr {$columns * $rows}] 0.0]
set blocked [lrepeat [expr {$columns * $rows}] 0.0]
proc spread {list_name box core bin columns rows} {
  upvar $list_name values
  set x0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set x1 [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set y0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set y1 [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      set left [expr {max([$box xMin], [$core xMin] + $x * $bin)}]
      set right [expr {min([$box xMax], [$core xMin] + ($x + 1) * $bin)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $y * $bin)}]
      set top [expr {min([$box yMax], [$core yMin] + ($y + 1) * $bin)}]
      set index [expr {$y * $columns + $x}]
      lset values $index [expr {[lindex $values $index] + double($right - $left) * ($top - $bottom)}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    spread blocked [$inst getBBox] $core $bin $columns $rows
  } else {
    spread used [$inst getBBox] $core $bin $columns $rows
  }
}
set map [open $out/density_map.txt w]
puts $map "cell density in 10.8 um bins, north at the top, tenths"
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line ""
  for {set x 0} {$x < $columns} {incr x} {
    set index [expr {$y * $columns + $x}]
    set width [expr {min($bin, [$core xMax] - [$core xMin] - $x * $bin)}]
    set height [expr {min($bin, [$core yMax] - [$core yMin] - $y * $bin)}]
    set free [expr {double($width) * $height - [lindex $blocked $index]}]
    if {$free < 0.1 * $width * $height} {
      append line " ."
    } else {
      append line [format " %d" [expr {min(9, int(10 * [lindex $used $index] / $free))}]]
    }
  }
  puts $map $line
}

# density of each channel and strip
proc region_density {block box} {
  set used 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    } else {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {$used / (double([$box dx]) * [$box dy] - $blocked)}]
}
puts $map "\nregion density (cells over the region's area outside the SRAMs)"
# The channel regions are known only in the placement session.
if {![info exists channel_regions]} {
  set channel_regions {}
}
set index 0
foreach region $channel_regions {
  lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set box [odb::new_Rect $x0 $y0 $x1 $y1]
  puts $map [format "channel %d  %.1f%% (limit %.0f%% in global placement)" $index \
    [expr {100 * [region_density $block $box]}] [expr {100 * $::env(CHANNEL_DENSITY)}]]
  incr index
}
close $map
