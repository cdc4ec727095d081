# SRAM clock advance on a routed database with its extracted parasitics, one corner a session
set load_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/load.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_DIR)/clock_procs.tcl

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The report has the layout of the clock tree stage's, so that flow/targets.py reads both.
set corner $::env(CORNER)
set leaves [leaf_latencies]
set report [open $::env(OUT) w]
puts $report "register clock latency, mean of early and late (ps)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" clock corner pins min mean max]
dict for {key values} $leaves {
  lassign [split $key ,] clock leaf_corner
  set sorted [lsort -real $values]
  puts $report [format "%-10s %6s %8d %8.1f %8.1f %8.1f" $clock $leaf_corner [llength $sorted] [lindex $sorted 0] \
    [mean $sorted] [lindex $sorted end]]
}

puts $report "\nSRAM clock advance: mean register latency minus SRAM clock pin latency (ps)"
puts $report [format "%-32s %6s %8s %8s" sram corner latency advance]
set leaf [mean [dict get $leaves core_clk,$corner]]
set advances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  foreach pin {rclk wclk} {
    set latency [pin_latency "[sta_name $inst]/$pin" $corner]
    lappend advances [expr {$leaf - $latency}]
    if {$pin eq "rclk"} {
      puts $report [format "%-32s %6s %8.1f %8.1f" [sta_name $inst] $corner $latency [expr {$leaf - $latency}]]
    }
  }
}
set sorted [lsort -real $advances]
puts $report [format "advance at %s: min %.1f, max %.1f over %d pins (planned %s)" $corner [lindex $sorted 0] \
  [lindex $sorted end] [llength $sorted] $::env(SRAM_ADVANCE)]
close $report
