# Timing of one mode at one corner, in a session of its own as sign-off reads it
set load_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The port budgets' reference register is chosen from the clock arrivals when the SDC is read, so
# extracted parasitics come first.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# The SDC's port loads come after the first reading and are timed only once it is read again.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set name $::env(STAGE_DIR)/timing_$::env(MODE)_$::env(CORNER)
set summary [open $name.txt w]
puts $summary [format "%s at %s, %s" $::env(MODE) $::env(CORNER) $parasitics]
foreach {check side} {setup max hold min} {
  puts $summary [format "%-6s worst slack %8.1f ps, total negative slack %10.1f ps, failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
close $summary

if {$::env(MODE) eq "func"} {
  source $::env(FLOW_DIR)/group_summary.tcl
  path_group_summary $name.groups.txt
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $name.hold.rpt
