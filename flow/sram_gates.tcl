# SRAM port gates at one corner: clock pin slew and latency, and the advance of the macro pins that
# each gate clocks. Parasitics come from SPEF where it is given, else from the placement or from
# the global route's guides.
set load_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]

if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(PARASITICS)
}

set corner $::env(CORNER)
set leaf [mean [dict get [leaf_latencies] core_clk,$corner]]

# gates and the macro pins below them, through their leaf buffers
set gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set leaf_buffer [[$net getFirstOutput] getInst]
    set driver [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend gates [sta_name [$driver getInst]] "[sta_name $inst]/$pin"
  }
}
if {[dict size $gates] == 0} {
  error "no SRAM port gate drives a leaf buffer"
}

set report [open $::env(OUT) w]
puts $report "SRAM port gates at $corner, parasitics from $::env(PARASITICS), mean register latency [format %.1f $leaf] ps"
puts $report [format "%-44s %8s %8s %6s %8s %8s" gate "slew ps" "clock ps" pins "min adv" "max adv"]
set slews {}
set advances {}
foreach name [lsort [dict keys $gates]] {
  set slew [get_property [get_pins $name/CLK] slew_max]
  if {$slew eq ""} {
    error "no slew at $name/CLK"
  }
  lappend slews $slew
  set gate_advances [lmap pin [dict get $gates $name] {expr {$leaf - [pin_latency $pin $corner]}}]
  lappend advances {*}$gate_advances
  puts $report [format "%-44s %8.1f %8.1f %6d %8.1f %8.1f" $name $slew [pin_latency $name/CLK $corner] \
    [llength $gate_advances] [tcl::mathfunc::min {*}$gate_advances] [tcl::mathfunc::max {*}$gate_advances]]
}
puts $report [format "gates at %s: %d, clock pin slew at most %.1f ps, advance %.1f to %.1f ps over %d macro pins" \
  $corner [dict size $gates] [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$advances] \
  [tcl::mathfunc::max {*}$advances] [llength $advances]]
close $report
