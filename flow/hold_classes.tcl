# Hold buffers by the path they serve, and the clock skew behind them, on a database after the tree
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Paths are timed as hold repair saw them: scan enable free, and the scan inputs with their shift check.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_in*]
set core_scan_in {}
for {set bit 0} {$bit < $::env(SCAN_CORE_CHAINS)} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$::env(SCAN_CORE_CHAINS)\]"]
sta::worst_slack_cmd min

set corner FF
set ps 1e12
set scan_pin SI

proc sta_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Hold repair names its buffers holdN.
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# clock leaf and branch
# The leaf is the cell that drives a clock pin. The branch is the first clock gate above it, or the
# clock port where no gate lies between.
set places [dict create]
proc clock_place {net} {
  global places
  set name [$net getName]
  if {[dict exists $places $name]} {
    return [dict get $places $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set port [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "none"}]
    set place [list $port $port]
  } else {
    set inst [$driver getInst]
    set leaf [sta_name $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set place [list $leaf $leaf]
    } else {
      set input [signal_pin $inst 0]
      set above [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? {none none} : [clock_place [$input getNet]]}]
      set place [list $leaf [lindex $above 1]]
    }
  }
  dict set places $name $place
  return $place
}

# latency at a clock pin, the mean of early and late arrival
set latencies [dict create]
proc latency {pin} {
  global latencies corner ps
  set name [get_full_name $pin]
  if {![dict exists $latencies $name]} {
    set value ""
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      if {[dict exists $corners $corner]} {
        set value [expr {[dict get $corners $corner] * $ps}]
      }
    }
    dict set latencies $name $value
  }
  return [dict get $latencies $name]
}

proc early_arrival {pin} {
  global corner ps
  set value ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
    if {[lindex $key 1] eq $corner} {
      set value [expr {$seconds * $ps}]
    }
  }
  return $value
}

proc stats {values} {
  set values [lsort -real [lsearch -all -inline -not $values {}]]
  set count [llength $values]
  if {$count == 0} {
    return [list - - -]
  }
  return [list [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count / 10}]] \
    [lindex $values [expr {$count * 9 / 10}]]]
}

# A path found is freed by the next search, so its facts are taken at once.
proc path_facts {path} {
  global ps
  set start [[[$path path] start_path] pin]
  set launch_pin ""
  if {![$start is_top_level_port]} {
    set pins [[$path path] pins]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
    set launch_pin [lindex $pins [expr {$index + 1}]]
  }
  return [dict create slack [$path slack] start $start end [$path pin] launch_pin $launch_pin \
    capture_pin [[$path target_clk_path] pin] required [expr {[$path data_required_time] * $ps}] \
    margin [expr {[$path margin] * $ps}]]
}

# insertions
# A hold buffer belongs to the insertion at the input of the highest hold buffer above it, found
# through any buffers between them.
set insertions [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  set net [[signal_pin $inst 0] getNet]
  set root $net
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[signal_pin [$driver getInst] 0] getNet]
    if {[is_hold [$driver getInst]]} {
      set root $net
    }
    set driver [$net getFirstOutput]
  }
  dict set insertions [$root getName] $root
}

# Each insertion is walked down through its buffers to the pins it serves. Other buffers below it
# are passed through, since they only carry the same signal further.
proc serves {net depth buffers_name length_name} {
  upvar $buffers_name buffers $length_name length
  set found {}
  if {$depth > 0} {
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $depth]
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      lappend buffers $inst
      set length [expr {max($length, $depth + 1)}]
      lappend found {*}[serves [[signal_pin $inst 1] getNet] [expr {$depth + 1}] buffers length]
    } elseif {$depth > 0 && [is_buffer $inst]} {
      lappend found {*}[serves [[signal_pin $inst 1] getNet] $depth buffers length]
    } elseif {$depth > 0} {
      lappend found [list pin "[sta_name $inst]/[[$iterm getMTerm] getName]" $depth]
    }
  }
  return $found
}

set classes {
  scan "a scan shift"
  sram_read "b SRAM read data"
  sram_input "c SRAM inputs"
  flop "d flop to flop"
  ring "e ring domain, crossings"
  port "f ports"
  untimed "no hold path found"
}
set rows [dict create]
foreach {key label} $classes {
  dict set rows $key [dict create insertions 0 buffers 0 area 0.0 lengths {} launch {} capture {} skew {} check {}]
}
set through 0

dict for {name net} $insertions {
  set buffers {}
  set length 0
  set sinks [serves $net 0 buffers length]

  # worst hold path at FF to the pins served, or through the buffers where no served pin ends a path
  set worst ""
  foreach sink $sinks {
    lassign $sink kind object
    set target [expr {$kind eq "port" ? [get_ports $object] : [get_pins $object]}]
    foreach path [find_timing_paths -to $target -path_delay min -corner $corner -group_path_count 1] {
      if {$worst eq "" || [$path slack] < [dict get $worst slack]} {
        set worst [path_facts $path]
      }
    }
  }
  if {$worst eq ""} {
    foreach inst $buffers {
      incr through
      set output [get_pins "[sta_name $inst]/[[[signal_pin $inst 1] getMTerm] getName]"]
      foreach path [find_timing_paths -through $output -path_delay min -corner $corner -group_path_count 1] {
        set worst [path_facts $path]
      }
      if {$worst ne ""} {
        break
      }
    }
  }

  set class untimed
  set launch ""
  set capture ""
  set check ""
  if {$worst ne ""} {
    dict with worst {}
    set start_port [$start is_top_level_port]
    set start_macro [expr {!$start_port && [[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]}]
    set end_macro [expr {![$end is_top_level_port] && [[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]}]
    set clocks {}
    foreach pin [list $launch_pin $capture_pin] {
      if {$pin ne "" && ![$pin is_top_level_port]} {
        lappend clocks [lindex [clock_place [[sta::sta_to_db_pin $pin] getNet]] 1]
      }
    }
    set clocks [lsort -unique [lmap branch $clocks {expr {[string match *ring_clk* $branch] ? "ring_clk" : "core_clk"}}]]
    if {$start_port || [$end is_top_level_port]} {
      set class port
    } elseif {[$end port_name] eq $scan_pin && !$start_macro} {
      set class scan
    } elseif {$start_macro} {
      set class sram_read
    } elseif {$end_macro} {
      set class sram_input
    } elseif {$clocks ne "core_clk"} {
      set class ring
    } else {
      set class flop
    }
    set capture [latency $capture_pin]
    if {$launch_pin ne ""} {
      set launch [latency $launch_pin]
      set early [early_arrival $launch_pin]
      if {$early ne ""} {
        set check [expr {$required - $margin - $early}]
      }
    }
  }

  set row [dict get $rows $class]
  dict incr row insertions
  dict incr row buffers [llength $buffers]
  foreach inst $buffers {
    set master [$inst getMaster]
    dict set row area [expr {[dict get $row area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict lappend row lengths $length
  dict lappend row launch $launch
  dict lappend row capture $capture
  if {$launch ne "" && $capture ne ""} {
    dict lappend row skew [expr {$capture - $launch}]
  }
  dict lappend row check $check
  dict set rows $class $row
}

# scan neighbours
# Every pair of flops next to each other on a chain, by how their clock pins relate, and the hold
# buffers between them.
set pairs [dict create]
foreach relation {"same leaf" "same branch, other leaf" "other branch"} {
  dict set pairs $relation [dict create pairs 0 buffered 0 buffers 0 skew {}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_TWIN)} {
    continue
  }
  set net [[$inst findITerm $scan_pin] getNet]
  set count 0
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    incr count [is_hold [$driver getInst]]
    set net [[signal_pin [$driver getInst] 0] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(SCAN_TWIN)} {
    continue
  }
  set from [$driver getInst]
  lassign [clock_place [[$from findITerm CLK] getNet]] from_leaf from_branch
  lassign [clock_place [[$inst findITerm CLK] getNet]] to_leaf to_branch
  if {$from_leaf eq $to_leaf} {
    set relation "same leaf"
  } elseif {$from_branch eq $to_branch} {
    set relation "same branch, other leaf"
  } else {
    set relation "other branch"
  }
  set entry [dict get $pairs $relation]
  dict incr entry pairs
  dict incr entry buffered [expr {$count > 0}]
  dict incr entry buffers $count
  set launch [latency [get_pins "[sta_name $from]/CLK"]]
  set capture [latency [get_pins "[sta_name $inst]/CLK"]]
  if {$launch ne "" && $capture ne ""} {
    dict lappend entry skew [expr {$capture - $launch}]
  }
  dict set pairs $relation $entry
}

# report
set lines {}
lappend lines "hold buffers of $::env(INPUT), $parasitics, paths and latencies at $corner"
lappend lines "latency is the mean of early and late arrival at the clock pin; skew is capture minus launch latency"
lappend lines "check skew is the capture edge the hold check uses (late, less reconvergence, plus uncertainty) minus the early launch edge"
lappend lines ""
lappend lines [format "%-26s %10s %8s %9s %10s %9s %9s %21s %11s" class insertions buffers "area um2" \
  "chain len" "launch" "capture" "skew (p10 to p90)" "check skew"]
set total [dict create insertions 0 buffers 0 area 0.0]
foreach {key label} $classes {
  set row [dict get $rows $key]
  if {$key eq "untimed" && [dict get $row insertions] == 0} {
    continue
  }
  foreach field {insertions buffers area} {
    dict set total $field [expr {[dict get $total $field] + [dict get $row $field]}]
  }
  set lengths [lsort -integer [dict get $row lengths]]
  set length [expr {[llength $lengths] ? "[lindex [stats $lengths] 0] (max [lindex $lengths end])" : "-"}]
  lassign [stats [dict get $row skew]] skew low high
  set spread [expr {$skew eq "-" ? "-" : [format "%.1f (%.1f to %.1f)" $skew $low $high]}]
  set values {}
  foreach field {launch capture check} {
    set median [lindex [stats [dict get $row $field]] 0]
    lappend values [expr {$median eq "-" ? "-" : [format %.1f $median]}]
  }
  lassign $values launch capture check
  lappend lines [format "%-26s %10d %8d %9.1f %10s %9s %9s %21s %11s" $label [dict get $row insertions] \
    [dict get $row buffers] [dict get $row area] $length $launch $capture $spread $check]
}
lappend lines [format "%-26s %10d %8d %9.1f" total [dict get $total insertions] [dict get $total buffers] \
  [dict get $total area]]
lappend lines ""
lappend lines [format "%-26s %8s %10s %8s %21s" "scan neighbours" pairs buffered buffers "skew (p10 to p90)"]
dict for {relation entry} $pairs {
  lassign [stats [dict get $entry skew]] skew low high
  set spread [expr {$skew eq "-" ? "-" : [format "%.1f (%.1f to %.1f)" $skew $low $high]}]
  lappend lines [format "%-26s %8d %10d %8d %21s" $relation [dict get $entry pairs] [dict get $entry buffered] \
    [dict get $entry buffers] $spread]
}
lappend lines ""
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(DECAP|FILLER)} [$master getName]]} {
    incr cells
  }
}
lappend lines "standard cells without taps, fill and decap: $cells; insertions timed through a buffer: $through"

foreach line $lines {
  puts $line
}
if {[info exists ::env(OUT)]} {
  set report [open $::env(OUT) w]
  puts $report [join $lines \n]
  close $report
}

# Every hold buffer must fall in exactly one insertion.
if {[dict get $total buffers] != $hold_count} {
  error "the classes hold [dict get $total buffers] buffers, the database $hold_count"
}
