# Scan shift as the shift constraints give it: every flop clocked and every endpoint timed
set load_corners {SS}
source $::env(FLOW_DIR)/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

check_setup -verbose -no_clock -unconstrained_endpoints > $::env(OUT).setup

# pins that check_setup lists
set unclocked {}
set unconstrained {}
set listed 0
set list_name ""
set setup [open $::env(OUT).setup]
while {[gets $setup line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) (\d+) (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line -> count kind]} {
    set list_name [expr {[string match unclocked* $kind] ? "unclocked" : "unconstrained"}]
    incr listed $count
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $list_name ne ""} {
    lappend $list_name $pin
  } elseif {[string trim $line] ne ""} {
    puts "FAIL unread line of check_setup: $line"
    exit 1
  }
}
close $setup
if {$listed != [llength $unclocked] + [llength $unconstrained]} {
  puts "FAIL check_setup counted $listed pins and listed [expr {[llength $unclocked] + [llength $unconstrained]}]"
  exit 1
}
foreach pin [concat $unclocked $unconstrained] {
  set missing($pin) 1
}

# A reset synchroniser's first stage samples the reset pin, which the constraints bound by a maximum
# delay and no clock, so check_setup lists it in every mode.
set reset_inputs {}
set untimed {}
set reset_pins [get_ports {core_rst_n ring_rst_n}]
foreach sink [get_fanout -from $reset_pins -flat -endpoints_only] {
  set reset_sink([get_full_name $sink]) 1
}
foreach pin $unconstrained {
  set from_reset 0
  if {[info exists reset_sink($pin)]} {
    set starts {}
    foreach start [get_fanin -to [get_pins $pin] -flat -startpoints_only] {
      lappend starts [get_full_name $start]
    }
    set from_reset [expr {[llength [lsearch -all -inline -not -regexp $starts {^(core|ring)_rst_n$}]] == 0}]
  }
  if {$from_reset} {
    lappend reset_inputs $pin
  } else {
    lappend untimed $pin
  }
}

# Flops behind each clock gate, found by walking the gate's clock net through the tree's buffers.
proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[gated_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

set report [open $::env(OUT) w]
set gated 0
set gated_missing 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set flops [gated_flops [[$gate findITerm GCLK] getNet]]
  set short {}
  foreach flop $flops {
    foreach pin {CLK D SI} {
      set name [string map {\\ {}} [$flop getName]]
      if {[info exists missing($name/$pin)]} {
        lappend short $name/$pin
      }
    }
  }
  incr gated [llength $flops]
  incr gated_missing [llength $short]
  puts $report [format "gate %s: %d flops, %d pins without shift timing %s" [$gate getName] [llength $flops] \
    [llength $short] [lrange $short 0 2]]
}

# hold paths into the salt words and the record register, as examples (no parasitics are read, so
# their slacks mean nothing here)
foreach {unit pattern} {"salt words" u_salt* "record register" u_export.rec_data_q*} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" [get_cells -filter "name =~ $pattern" *]] \
    -filter "name == SI"]
  set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "no hold path into the $unit"
    incr gated_missing
  } else {
    puts $report "hold paths into the $unit, such as [get_full_name [[lindex $paths 0] pin]]"
  }
}

puts $report [format "shift: %d unclocked register pins, %d unconstrained endpoints (%d of them from a reset pin), %d flops behind clock gates, %d of their pins without shift timing" \
  [llength $unclocked] [llength $unconstrained] [llength $reset_inputs] $gated $gated_missing]
close $report
puts [exec tail -n 3 $::env(OUT)]

if {$gated == 0} {
  puts "FAIL no flop found behind a clock gate"
  exit 1
}
if {[llength $unclocked] || [llength $untimed] || $gated_missing} {
  puts "FAIL shift leaves [llength $unclocked] register pins unclocked, [llength $untimed] endpoints untimed and $gated_missing pins behind clock gates without shift timing"
  exit 1
}
puts "PASS every flop is clocked and every endpoint timed in shift"
