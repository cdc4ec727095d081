# Placement: global placement with a density limit in the table channels, repair and legalisation
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC_DIR)/fre_func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# channel density
# Each table channel holds one slice at about 60% of its area before the clock tree and repair, so
# the placer is held to a limit there and spills the rest into the north and south strips.
set halo $::env(MACRO_HALO)
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  if {[dict exists $columns $x]} {
    lassign [dict get $columns $x] right orientation low high
    dict set columns $x [list $right $orientation [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set columns $x [list [$box xMax] [$inst getOrient] [$box yMin] [$box yMax]]
  }
}

# A channel runs from a set A column (MY) to the column east of it.
set lefts [lsort -integer [dict keys $columns]]
set channel_regions {}
for {set i 0} {$i < [llength $lefts] - 1} {incr i} {
  lassign [dict get $columns [lindex $lefts $i]] right orientation low high
  if {$orientation ne "MY"} {
    continue
  }
  set region [list [expr {$right / double($dbu) + $halo}] [expr {$low / double($dbu)}] \
    [expr {[lindex $lefts $i+1] / double($dbu) - $halo}] [expr {$high / double($dbu)}]]
  create_blockage -region $region -max_density [expr {100 * $::env(CHANNEL_DENSITY)}]
  puts "place: channel [format {%.2f %.2f %.2f %.2f} {*}$region] limited to $::env(CHANNEL_DENSITY)"
  lappend channel_regions $region
}
if {[llength $channel_regions] != 3} {
  error "found [llength $channel_regions] table channels, not 3"
}

# root clock gates
# The encode and peel gates stand in the first row beside the core_clk pin, so that they are the
# first sinks the tree reaches. They are fixed there ahead of placement, which also draws their
# enable logic towards them, and the tree builder leaves a fixed gate where it is.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set first_row ""
foreach row [$block getRows] {
  if {$first_row eq "" || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
    set first_row $row
  }
}
set row_box [$first_row getBBox]
set site_width [[$first_row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set x [expr {[$row_box xMin] + $site_width * (($pin_x - [$row_box xMin]) / $site_width)}]
foreach name $::env(ROOT_GATES) {
  set gate [$block findInst $name]
  set width [[$gate getMaster] getWidth]
  set free 0
  while {!$free} {
    set free 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$row_box xMin] + $site_width * int(ceil(double([lindex $span 1] - [$row_box xMin]) / $site_width))}]
        set free 0
      }
    }
  }
  $gate setOrient [$first_row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  puts [format "place: %s fixed at %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
  set x [expr {$x + $width}]
}

# port registers
# The port budgets count from a register at the edge. Placed by their fan-out, the ingress
# registers sat up to 130 um from the west pins, beside the control registers that they feed (B0,
# run p17), so a port path crossed half the block and back. Where PORT_REGISTERS names a unit,
# its registers are fixed in a block beside the west pins, in the west half of the west strip.
if {[info exists ::env(PORT_REGISTERS)] && $::env(PORT_REGISTERS) ne ""} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "$::env(PORT_REGISTERS).*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no register matches $::env(PORT_REGISTERS).*"
  }
  set flops [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

  set die [$block getDieArea]
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
  }
  set centre [expr {($low + $high) / 2}]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] + $dbu}]
  set right [expr {[$core xMin] + round($::env(WEST_STRIP) / 2.0 * $dbu)}]

  # Rows are taken nearest the pins first, each from the core edge eastward past the taps.
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $centre)}] $row
  }]]
  set placed 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    if {[$row_box xMin] > $left || $placed == [llength $flops]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
          && [$box xMin] < $right} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set x [expr {[$row_box xMin] + $site_width * int(ceil(double($left - [$row_box xMin]) / $site_width))}]
    while {$placed < [llength $flops]} {
      set flop [lindex $flops $placed]
      set width [[$flop getMaster] getWidth]
      set free 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x [expr {[$row_box xMin] + $site_width * int(ceil(double([lindex $span 1] - [$row_box xMin]) / $site_width))}]
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      if {$x + $width > $right} {
        break
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$row_box yMin]
      $flop setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr placed
    }
  }
  if {$placed != [llength $flops]} {
    error "$placed of [llength $flops] port registers fit beside the west pins"
  }
  puts [format "place: %d registers of %s fixed beside the west pins, around y %.2f" $placed $::env(PORT_REGISTERS) \
    [expr {$centre / double($dbu)}]]
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The detailed placer takes a partial blockage as a full one, so the limits go once they have served.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source $::env(FLOW_DIR)/spares.tcl

# scan chains by location, ahead of the port buffers and legalisation
source $::env(FLOW_DIR)/stitch.tcl

# port buffers and electrical repair
# Both commands pass over nets under case analysis, so the scan enable is freed while they run and
# gets its buffer tree for shift.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set legal [open $::env(STAGE_DIR)/timing_legalised.txt w]
puts $legal [format "before timing repair: worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $legal
repair_timing -setup -max_passes 4 -repair_tns 0
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose

# supplies of the port, repair and timing buffers
global_connect

write_db $::env(STAGE_DIR)/fre_place.odb
write_verilog $::env(STAGE_DIR)/fre_place.v

estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl

set summary_file $::env(STAGE_DIR)/fre_place.json
set summary_stage place
set summary_floorplan [file dirname $::env(STAGE_DIR)]/floorplan/fre_floorplan.json
source $::env(FLOW_DIR)/summary.tcl
