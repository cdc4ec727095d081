# Timing model read back by OpenSTA: ports, clocks and arcs through a wrapper, and one input and one
# output against the block's own timing at the same corner
source $::env(FLOW_DIR)/handoff_ports.tcl
suppress_msg 1212 1111
set corner $::env(CORNER)
set top $::env(TOP)
set checks $::env(HANDOFF_DIR)/checks

read_liberty $::env(LIB)
set library $::env(HANDOFF_DESIGN)_$corner
if {![llength [get_lib_cells -quiet $library/$top]]} {
  fail "cell $library/$top not in $::env(LIB)"
  finish "timing model $corner"
}

# ports
set ports [interface_ports $::env(INTERFACE)]
set expected {VDD VSS}
set clock_ports {}
foreach port $ports {
  lassign $port name direction bits side use
  if {[regexp {^\w+ clock,} $use]} {
    lappend clock_ports $name
  }
  foreach bit [port_bits $name $bits] {
    lappend expected $bit
    set pin [get_lib_pins -quiet "$library/$top/$bit"]
    if {![llength $pin]} {
      fail "port $bit missing"
      continue
    }
    set model_direction [get_property [lindex $pin 0] direction]
    if {$model_direction ne "${direction}put"} {
      fail "port $bit is $model_direction, the interface has ${direction}put"
    }
    if {$name in $clock_ports && ![get_property [lindex $pin 0] is_clock]} {
      fail "port $bit is not a clock"
    }
  }
}
foreach pin [get_lib_pins -quiet $library/$top/*] {
  set name [get_full_name $pin]
  if {$name ni $expected && "$name\[0\]" ni $expected} {
    fail "port $name not in the interface"
  }
}

# wrapper
# The block sits alone in a wrapper whose ports carry the same names, so each arc is timed from an
# ideal clock edge at the block's pin.
set wrapper [open $checks/wrapper_$corner.v w]
puts $wrapper "module ${top}_wrapper ("
set declarations {}
set connections {}
foreach port $ports {
  lassign $port name direction bits
  set range [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  lappend declarations "  ${direction}put $range$name"
  lappend connections "    .$name\($name\)"
}
puts $wrapper "[join $declarations ",\n"]\n);"
puts $wrapper "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $wrapper "endmodule"
close $wrapper
read_verilog $checks/wrapper_$corner.v
link_design ${top}_wrapper

# clocks as the hand-off constraints give them
set source [open $checks/model_$corner.sdc]
foreach command [split [read $source] \n] {
  if {[regexp {^create_clock } $command]} {
    eval $command
  }
}
close $source

# A name in the untimed list that ends in * stands for every bit that begins with the rest.
proc is_untimed {bit} {
  foreach name $::env(HANDOFF_UNTIMED) {
    if {$bit eq $name || ([string index $name end] eq "*" && [string first [string range $name 0 end-1] $bit] == 0)} {
      return 1
    }
  }
  return 0
}

foreach port $ports {
  lassign $port name direction bits side use
  if {$name in $clock_ports} continue
  set clocks [all_clocks]
  if {[regexp {on ``(\w+)``} $use -> stated]} {
    set clocks [get_clocks $stated]
  }
  foreach bit [port_bits $name $bits] {
    foreach clock $clocks {
      if {$direction eq "in"} {
        set_input_delay 0 -clock $clock -add_delay [get_ports $bit]
      } else {
        set_output_delay 0 -clock $clock -add_delay [get_ports $bit]
      }
    }
  }
}
set_load $::env(HANDOFF_LOAD_FF) [all_outputs]

# Only a propagated clock takes the model's clock tree latency into its arcs, as at a top whose tree
# is built. A port without a clock of its own is timed against every clock, and the clocks are
# asynchronous.
set_propagated_clock [all_clocks]
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# arcs
# Every input that the block reads needs a setup arc and every output a clock-to-output arc, on the
# clock that the interface names, and within one period of it. A port that the block does not use
# has none.
set counts [dict create setup 0 hold 0 clock_to_output 0 untimed 0]
foreach port $ports {
  lassign $port name direction bits side use
  if {$name in $clock_ports} continue
  set stated ""
  regexp {on ``(\w+)``} $use -> stated
  foreach bit [port_bits $name $bits] {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from [get_ports $bit] -path_delay max]
    } else {
      set ends [find_timing_paths -to [get_ports $bit] -path_delay max]
    }
    if {[is_untimed $bit]} {
      if {[llength $ends]} {
        fail "port $bit has arcs but is listed as untimed"
      }
      dict incr counts untimed
      continue
    }
    if {![llength $ends]} {
      fail "port $bit has no [expr {$direction eq "in" ? "setup" : "clock-to-output"} ] arc"
      continue
    }
    set end [lindex $ends 0]
    set clock [get_property [$end target_clk] name]
    set period [get_property [get_clocks $clock] period]
    if {$stated ne "" && $clock ne $stated} {
      fail "port $bit is timed on $clock, the interface names $stated"
    }
    if {$direction eq "in"} {
      set value [expr {$period - [sta::time_sta_ui [$end slack]]}]
      if {abs($value) >= $period} {
        fail [format "port %s needs %.1f ps of setup against a %.1f ps period" $bit $value $period]
      }
      dict incr counts setup
      if {[llength [find_timing_paths -from [get_ports $bit] -path_delay min]]} {
        dict incr counts hold
      }
    } else {
      set value [sta::time_sta_ui [$end data_arrival_time]]
      if {$value <= 0 || $value >= $period} {
        fail [format "port %s clock to output %.1f ps against a %.1f ps period" $bit $value $period]
      }
      dict incr counts clock_to_output
    }
  }
}
dict for {key value} $counts {
  puts "ports with $key $value"
}

# against the block
# The block's own figures come from the final database at this corner, from its pins, with the
# external load HANDOFF_LOAD_FF on the output, which the block's own net already adds its pin to.
# The model adds the capacitance of its output pin to the external load, so the comparison takes that
# capacitance off the load here, and both then drive the same total.
lassign $::env(HANDOFF_COMPARE) compare_input compare_output compare_clock
set lib_pins [get_lib_pins */$::env(TOP)/$compare_output]
if {[llength $lib_pins] != 1} {
  fail "the model has [llength $lib_pins] pins named $compare_output"
  finish "timing model $corner"
}
set pin_cap [get_property [lindex $lib_pins 0] capacitance]
if {![string is double -strict $pin_cap]} {
  fail "no capacitance on the model's pin $compare_output"
  finish "timing model $corner"
}
set_load [expr {$::env(HANDOFF_LOAD_FF) - $pin_cap}] [get_ports $compare_output]
puts [format "load %s %.3f fF external and %.3f fF of the model's pin" $compare_output \
  [expr {$::env(HANDOFF_LOAD_FF) - $pin_cap}] $pin_cap]
set block {}
set channel [open $checks/block_$corner.txt]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 4} {
    dict set block [lindex $line 0] [lindex $line 2] [lindex $line 3]
  }
}
close $channel

proc first_path {args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    error "no timed path for $args"
  }
  return [lindex $ends 0]
}

set period [get_property [get_clocks $compare_clock] period]
puts [format "%-32s %10s %10s %8s" "$corner figure (ps)" model block difference]
foreach edge {rise fall} {
  set model [dict create]
  set slack [sta::time_sta_ui [[first_path -${edge}_from [get_ports $compare_input] -path_delay max] slack]]
  dict set model setup [expr {$period - $slack}]
  set slack [sta::time_sta_ui [[first_path -${edge}_from [get_ports $compare_input] -path_delay min] slack]]
  dict set model hold [expr {-$slack}]
  set end [first_path -${edge}_to [get_ports $compare_output] -path_delay max]
  dict set model clock_to_output [sta::time_sta_ui [$end data_arrival_time]]
  foreach {figure port} [list setup $compare_input hold $compare_input clock_to_output $compare_output] {
    set value [dict get $model $figure]
    set reference [dict get $block $figure $edge]
    puts [format "%-32s %10.2f %10.2f %8.2f" "$figure $port $edge" $value $reference [expr {$value - $reference}]]
    if {abs($value - $reference) > $::env(HANDOFF_TOLERANCE_PS)} {
      fail [format "%s %s %s: model %.2f ps, block %.2f ps" $figure $port $edge $value $reference]
    }
  }
}

finish "timing model $corner"
