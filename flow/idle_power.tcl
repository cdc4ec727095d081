# Idle standard-cell power against full load, from RTL activity of the workload's two windows

# inputs
foreach name {INPUT LOAD_ACTIVITY IDLE_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL cannot read $name"
    exit 1
  }
}
if {![info exists ::env(IDLE_LIMIT_PCT)] || ![string is double -strict $::env(IDLE_LIMIT_PCT)]} {
  puts "FAIL IDLE_LIMIT_PCT is not set"
  exit 1
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  puts "FAIL cannot read SPEF $spef"
  exit 1
}
file mkdir $::env(STAGE_DIR)

# typical corner
set load_corners {TT}
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC_DIR)/fre_func.sdc

# parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# Clocks are propagated once a tree drives the gated leaves. Before that a gate output drives
# thousands of pins on one net, and its slew would swamp the clock pins' internal power.
set encode_loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins u_gate_encode.u_cell/GCLK]] \
  -filter "direction == input"]
if {[llength $encode_loads] <= 64} {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated"
} else {
  puts "clocks: ideal, no tree yet ([llength $encode_loads] pins on the encode gate output)"
}

# annotated pins
# Register outputs, clock gate outputs, SRAM read data and input ports take the RTL activity, and
# OpenSTA propagates the rest. Flop names keep their RTL bit with a suffix from mapping
# ($_DFF_P_ and the like). Yosys puts an inverter after each QN, so QN takes the inverse duty.
set targets {}
set total [dict create register 0 gate 0 macro 0 port 0]
proc target {kind pin rtl_name invert} {
  upvar targets targets total total
  dict incr total $kind
  lappend targets $kind $pin [string map {\\ ""} $rtl_name] $invert
}
# Spare flops have their data input tied low, so their outputs hold still in both windows.
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] eq $::env(SRAM)} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set_power_activity -pins $pin -activity 0 -duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}]
    }
    continue
  }
  set rtl_name [regsub {\$_[A-Z0-9_]+_$} [get_full_name $cell] ""]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    target register $pin $rtl_name [expr {[get_property $pin lib_pin_name] eq "QN"}]
  }
}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  target gate [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] "[get_full_name $cell].GCLK" 0
}
foreach cell [get_cells -filter "ref_name == $::env(SRAM)" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    target macro $pin "[get_full_name $cell].[get_property $pin lib_pin_name]" 0
  }
}
foreach port [all_inputs -no_clocks] {
  target port $port [get_full_name $port] 0
}

# RTL activity: bit, transitions per ns, duty
set density_scale [expr {1e9 * [sta::time_ui_sta 1.0]}]
proc read_activity {path} {
  set activity [dict create]
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#"} {
      if {[string match "*window*" $line]} {
        puts [string range $line 2 end]
      }
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      puts "FAIL unreadable line in $path: $line"
      exit 1
    }
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $stream
  return $activity
}

# RTL names of the annotated pins
# Yosys widens a register array written in one loop into one word, so a register named base[w][k]
# that the RTL lacks holds element w * (word / element) + k / element, bit k % element, with the
# lowest element in the lowest bits. An array of single bits gives element w * word + k.
set activity [dict create]
foreach window {load idle} {
  dict set activity $window [read_activity $::env([string toupper $window]_ACTIVITY)]
}
set element_width [dict create]
foreach name [dict keys [dict get $activity load]] {
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $name -> base word bit]} {
    if {![dict exists $element_width $base] || [dict get $element_width $base] <= $bit} {
      dict set element_width $base [expr {$bit + 1}]
    }
  }
}
set word_width [dict create]
foreach {kind pin rtl_name invert} $targets {
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $rtl_name -> base word bit]} {
    if {![dict exists $word_width $base] || [dict get $word_width $base] <= $bit} {
      dict set word_width $base [expr {$bit + 1}]
    }
  }
}
set resolved {}
set matched [dict create register 0 gate 0 macro 0 port 0]
set unmatched {}
foreach {kind pin rtl_name invert} $targets {
  if {![dict exists $activity load $rtl_name]
      && [regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $rtl_name -> base word bit]
      && [dict exists $element_width $base]} {
    set element [dict get $element_width $base]
    set factor [expr {[dict get $word_width $base] / $element}]
    set rtl_name "$base\[[expr {$word * $factor + $bit / $element}]\]\[[expr {$bit % $element}]\]"
  } elseif {![dict exists $activity load $rtl_name]
      && [regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $rtl_name -> base word bit]
      && [dict exists $activity load "$base\[0\]"]} {
    set rtl_name "$base\[[expr {$word * [dict get $word_width $base] + $bit}]\]"
  }
  if {![dict exists $activity load $rtl_name] || ![dict exists $activity idle $rtl_name]} {
    lappend unmatched "$kind $rtl_name"
    continue
  }
  dict incr matched $kind
  lappend resolved $kind $pin $rtl_name $invert
}

# Every kind of pin must be matched by RTL names.
foreach kind {register gate macro port} {
  set share [expr {100.0 * [dict get $matched $kind] / max(1, [dict get $total $kind])}]
  puts [format "%-8s %6d of %6d pins take RTL activity (%.2f%%)" $kind [dict get $matched $kind] \
    [dict get $total $kind] $share]
  if {[dict get $total $kind] == 0 || $share < 99.0} {
    puts "FAIL $kind pins with RTL activity below 99%"
    foreach line [lrange $unmatched 0 19] {
      puts "  not in the RTL activity: $line"
    }
    exit 1
  }
}
foreach line $unmatched {
  puts "not in the RTL activity: $line"
}

# power of one window
# Totals leave out the SRAMs (macro group) and pads, so that only standard cells count.
set results [dict create]
foreach window {load idle} {
  foreach {kind pin rtl_name invert} $resolved {
    lassign [dict get $activity $window $rtl_name] density duty
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    if {$kind eq "port"} {
      set_power_activity -input_ports $pin -density [expr {$density * $density_scale}] -duty $duty
    } else {
      set_power_activity -pins $pin -density [expr {$density * $density_scale}] -duty $duty
    }
  }

  sta::redirect_file_begin $::env(STAGE_DIR)/annotation_$window.rpt
  report_activity_annotation
  sta::redirect_file_end
  set stream [open $::env(STAGE_DIR)/annotation_$window.rpt r]
  set annotation [read $stream]
  close $stream
  if {![regexp {input\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL $window: report_activity_annotation gave no counts"
    exit 1
  }
  puts [format "%s: report_activity_annotation %d of %d pins annotated (%.1f%%), the rest propagated" $window \
    $annotated [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / ($annotated + $unannotated)}]]

  report_power > $::env(STAGE_DIR)/power_$window.rpt
  set powers [sta::design_power [sta::cmd_scene]]
  lassign [lrange $powers 0 2] internal switching leakage
  lassign [lrange $powers 16 18] macro_internal macro_switching macro_leakage
  lassign [lrange $powers 20 22] pad_internal pad_switching pad_leakage
  set cells [expr {$internal + $switching + $leakage - $macro_internal - $macro_switching - $macro_leakage \
    - $pad_internal - $pad_switching - $pad_leakage}]
  dict set results $window $cells

  # each instance's power at full load, for the drop estimate on the grid
  if {$window eq "load" && [info exists ::env(INSTANCE_POWER)]} {
    set stream [open $::env(INSTANCE_POWER) w]
    foreach inst [get_cells *] {
      set instance_total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      puts $stream "[get_full_name $inst]\t$instance_total"
    }
    close $stream
  }
  puts [format "%s: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), SRAMs %.3f mW left out" \
    $window [expr {$cells * 1e3}] [expr {($internal - $macro_internal - $pad_internal) * 1e3}] \
    [expr {($switching - $macro_switching - $pad_switching) * 1e3}] \
    [expr {($leakage - $macro_leakage - $pad_leakage) * 1e3}] \
    [expr {($macro_internal + $macro_switching + $macro_leakage) * 1e3}]]
}

# gated clocks in idle
# With the idle activity in place, every clock gate output and every pin that it drives through
# the tree must be still.
set moving {}
set sinks 0
foreach {kind pin rtl_name invert} $targets {
  if {$kind ne "gate"} {
    continue
  }
  set front [list $pin]
  while {[llength $front] > 0} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    if {[lindex [get_property $driver activity] 0] > 0} {
      lappend moving [get_full_name $driver]
    }
    # The tree's dummy loads leave their outputs open, which STA gives as a NULL net.
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "NULL" || [llength $net] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        lappend front $outputs
      } else {
        incr sinks
        if {[lindex [get_property $load activity] 0] > 0} {
          lappend moving [get_full_name $load]
        }
      }
    }
  }
}
puts "idle: [dict get $total gate] clock gates, $sinks pins behind them, [llength $moving] of them toggling"

# verdict
set ratio [expr {[dict get $results idle] / [dict get $results load]}]
puts [format "idle %.3f mW, full load %.3f mW, ratio %.2f%% (limit %s%%)" [expr {[dict get $results idle] * 1e3}] \
  [expr {[dict get $results load] * 1e3}] [expr {100.0 * $ratio}] $::env(IDLE_LIMIT_PCT)]
set failed 0
if {[llength $moving] > 0} {
  puts "FAIL gated clocks toggle in idle: [lrange $moving 0 4]"
  set failed 1
}
if {100.0 * $ratio > $::env(IDLE_LIMIT_PCT)} {
  puts [format "FAIL idle power %.2f%% of full load" [expr {100.0 * $ratio}]]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "PASS idle power %.2f%% of full load" [expr {100.0 * $ratio}]]
