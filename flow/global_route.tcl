# Global route, and repair on its parasitics at SS and FF
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set out $::env(STAGE_DIR)

# global route
# M2 carries the cells' pin access as well as wires, so it keeps more of its tracks in reserve.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_M2)
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/group_summary.tcl
path_group_summary $out/timing_summary_before_repair.txt
set report [open $out/timing_global_route.txt w]
puts $report [format "after global route: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair on global-route parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10

# Hold is repaired with the scan enable free, so that shift paths are mended too. The scan inputs
# get the hold check that they have in shift, as in the clock-tree stage.
unset_dont_use $::env(HOLD_CELLS)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set core_scan_in {}
for {set bit 0} {$bit < $::env(SCAN_CORE_CHAINS)} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$::env(SCAN_CORE_CHAINS)\]"]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

global_connect
global_route -start_incremental

# edge gaps
# Where a row's upper or lower edge faces no other row (the core edges, and the rows cut at the
# SRAM halos), a one-site filler between two logic cells breaks the kit's gate spacing rule
# (GATE.S.1), because most logic cells end their gates 0.5 nm past the filler's. With
# CLOSE_EDGE_GAPS set, such a gap is closed by moving one of the two cells a site along the row,
# where that leaves no new one-site gap on its other side. The moves come inside the incremental
# route, so that the moved cells' nets get new guides.
if {[info exists ::env(CLOSE_EDGE_GAPS)] && $::env(CLOSE_EDGE_GAPS)} {
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set closed 0
  set left_open 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cells {}
    foreach inst [$block getInsts] {
      set cell_box [$inst getBBox]
      if {[$cell_box yMin] == [$box yMin] && [$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax] &&
          [[$inst getMaster] getType] ne "BLOCK"} {
        lappend cells [list [$cell_box xMin] [$cell_box xMax] $inst]
      }
    }
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index + 1 < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] - left_end left
      lassign [lindex $cells [expr {$index + 1}]] right_start right_end right
      if {$right_start - $left_end != $site || [string match TAPCELL* [[$left getMaster] getName]] ||
          [string match TAPCELL* [[$right getMaster] getName]]} {
        continue
      }
      set bare 0
      foreach neighbour [list [$box yMax] [expr {[$box yMin] - $height}]] {
        set covered 0
        if {[dict exists $spans $neighbour]} {
          foreach span [dict get $spans $neighbour] {
            if {[lindex $span 0] <= $left_end && $right_start <= [lindex $span 1]} {
              set covered 1
            }
          }
        }
        if {!$covered} {
          set bare 1
        }
      }
      if {!$bare} {
        continue
      }

      # The right cell moves left, or the left cell right, unless it abuts a cell behind it, where
      # the move would open a one-site gap there.
      set moved 0
      set after [expr {$index + 2 < [llength $cells] ? [lindex $cells [expr {$index + 2}] 0] : [$box xMax]}]
      set before [expr {$index > 0 ? [lindex $cells [expr {$index - 1}] 1] : [$box xMin]}]
      lassign [lindex $cells $index] left_start
      if {[$right getPlacementStatus] eq "PLACED" && $after > $right_end} {
        $right setLocation [expr {[lindex [$right getLocation] 0] - $site}] [lindex [$right getLocation] 1]
        lset cells [expr {$index + 1}] [list [expr {$right_start - $site}] [expr {$right_end - $site}] $right]
        set moved 1
      } elseif {[$left getPlacementStatus] eq "PLACED" && $left_start > $before} {
        $left setLocation [expr {[lindex [$left getLocation] 0] + $site}] [lindex [$left getLocation] 1]
        lset cells $index [list [expr {$left_start + $site}] [expr {$left_end + $site}] $left]
        set moved 1
      }
      if {$moved} {
        incr closed
      } else {
        incr left_open
      }
    }
  }
  check_placement -verbose
  puts "global route: $closed one-site gaps closed in rows with a bare edge, $left_open left open"
}
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

estimate_parasitics -global_routing
puts $report [format "after repair: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
path_group_summary $out/timing_summary.txt

# The kit's technology LEF has no antenna rules, so repair has nothing to mend. It runs to say so.
repair_antennas

write_db $out/fre_global_route.odb
