# Clock tree: root gates at the top, SRAM clocks ahead of the register leaves, repair at SS and FF
set load_corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
read_sdc $::env(SDC_DIR)/fre_func.sdc
source /opt/signoff/sdc.tcl

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set out $::env(STAGE_DIR)
source $::env(FLOW_DIR)/clock_procs.tcl


# SRAM port gates
# Where the SRAM clocks are gated by port, a clock gate drives the pins of its port group. The gate
# moves from the root to the SRAM branch, and drives its pins through one leaf buffer.
set port_gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    foreach pin {rclk wclk} {
      set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend port_gates [[$driver getInst] getName] [list $inst $pin]
      }
    }
  }
}
dict for {name pins} $port_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}

# SRAM clock pins
# The tree builder would give the SRAMs a tree balanced to the registers. They get a branch of
# their own instead, built below the trunk and held ahead of the register leaves afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
    lappend srams $inst
  }
}

# trunk
# A small root buffer beside the core_clk pin drives the two root gates, which stand beside it, the
# SRAM branch and one trunk buffer for every other sink. The trunk and SRAM root buffers are of a
# size that the tree builder does not use, so that it keeps them and builds below them.
set pin [$block findBTerm core_clk]
lassign [centre $pin] pin_x pin_y
set core [$block getCoreArea]
set free {}
foreach iterm [[$pin getNet] getITerms] {
  if {[sta_name [$iterm getInst]] ni $::env(ROOT_GATES)} {
    lappend free $iterm
  }
}
set trunk [buffer_ahead [lindex $free 0] $::env(CTS_TRUNK_BUFFER) core_clk_trunk $pin_x [$core yMin]]
set trunk_net [[$trunk findITerm Y] getNet]
foreach iterm [lrange $free 1 end] {
  $iterm disconnect
  $iterm connect $trunk_net
}

# The port's driver would see the trunk buffer's large input, so the root buffer is a small one.
set root [buffer_ahead [$trunk findITerm A] $::env(CTS_PORT_BUFFER) core_clk_root $pin_x [$core yMin]]
set root_net [[$root findITerm Y] getNet]
foreach name $::env(ROOT_GATES) {
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  $iterm connect $root_net
}

set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
$sram_root setLocation $pin_x [$core yMin]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $root_net
[$sram_root findITerm Y] connect $sram_net

# Each SRAM clock pin loads 25 fF, so every SRAM gets a leaf buffer of its own beside its pins, and
# the tree is built over the leaf buffers.
# A leaf buffer draws the most current of any cell near an SRAM. The row ends beside the SRAM halo
# are fed from one side only, so the buffer goes on the first core M5 strap past the halo.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape getDY] > [$core dy] / 2} {
      lappend straps [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
if {[llength $straps] == 0} {
  error "no core M5 strap on VDD"
}
set offset [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
proc leaf_buffer {name sram y} {
  global block straps offset
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)] $name]
  set half [expr {[[$leaf getMaster] getWidth] / 2}]
  if {[$sram getOrient] eq "MY"} {
    set edge [expr {[[$sram getBBox] xMax] + $offset}]
    set x [lindex [lmap strap $straps {expr {$strap - $half >= $edge ? $strap : [continue]}}] 0]
  } else {
    set edge [expr {[[$sram getBBox] xMin] - $offset}]
    set x [lindex [lmap strap $straps {expr {$strap + $half <= $edge ? $strap : [continue]}}] end]
  }
  $leaf setLocation [expr {$x - $half}] $y
  $leaf setPlacementStatus PLACED
  return $leaf
}

if {[dict size $port_gates] == 0} {
  foreach sram $srams {
    set name [string map {. _ \\ {}} [$sram getName]]_clock
    set leaf [leaf_buffer $name $sram [lindex [centre [$sram findITerm rclk]] 1]]
    set leaf_net [odb::dbNet_create $block ${name}_output]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $sram_net
    [$leaf findITerm Y] connect $leaf_net
    foreach pin {rclk wclk} {
      [$sram findITerm $pin] connect $leaf_net
    }
  }
  puts "cts: core_clk_root drives $::env(ROOT_GATES), sram_clock_root for [llength $srams] SRAMs and core_clk_trunk,\
    which drives [llength $free] sinks"
} else {
  # Each gated pin gets a leaf buffer of its own, as in A0, because one buffer at the middle of a
  # column reached the outer macros 27 ps after the middle one at SS (run p12), which left 39.6 ps of
  # advance at FF. The smallest gate is too slow for the column's wire, so the gate is sized up. It
  # stands beside the leaf of its middle macro, on the channel side.
  dict for {name pins} $port_gates {
    set gate [$block findInst $name]
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
    set leaves {}
    foreach pin $pins {
      lassign $pin sram sram_pin
      set leaf_name [string map {. _ \\ {}} [$sram getName]]_$sram_pin
      set leaf [leaf_buffer $leaf_name $sram [lindex [centre [$sram findITerm $sram_pin]] 1]]
      set leaf_net [odb::dbNet_create $block ${leaf_name}_output]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect [[$gate findITerm GCLK] getNet]
      [$leaf findITerm Y] connect $leaf_net
      [$sram findITerm $sram_pin] connect $leaf_net
      lappend leaves [list [lindex [centre $leaf] 1] $leaf $sram]
    }
    lassign [lindex [lsort -integer -index 0 $leaves] [expr {[llength $leaves] / 2}]] y leaf sram
    set box [$leaf getBBox]
    if {[$sram getOrient] eq "MY"} {
      $gate setLocation [$box xMax] [$box yMin]
    } else {
      $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
    }
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $sram_net
  }

  # gate drivers
  # Left to the tree builder, one buffer fed the gates of two units over some 70 um, on a net of the
  # tree's lower half, which gets no rule (C0's run p19: 153 to 159 ps of slew at TT on merge unit
  # 2's gates after the route). With SRAM_GATE_DRIVER set, each unit's gates get a driver of their
  # own at their centre, and the root buffer drives the drivers from the middle of them.
  if {$::env(SRAM_GATE_DRIVER) ne ""} {
    set units [dict create]
    dict for {name pins} $port_gates {
      dict lappend units [lindex [split $name .] 0] [$block findInst $name]
    }
    set driver_x {}
    set driver_y {}
    dict for {unit gates} $units {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_GATE_DRIVER)] ${unit}_sram_clock]
      set driver_net [odb::dbNet_create $block ${unit}_sram_clock_output]
      $driver_net setSigType CLOCK
      set x [expr {round([mean [lmap gate $gates {lindex [centre $gate] 0}]]) - [[$driver getMaster] getWidth] / 2}]
      set y [expr {round([mean [lmap gate $gates {lindex [centre $gate] 1}]]) - [[$driver getMaster] getHeight] / 2}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend driver_x $x
      lappend driver_y $y
      [$driver findITerm A] connect $sram_net
      [$driver findITerm Y] connect $driver_net
      foreach gate $gates {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $driver_net
      }
    }
    $sram_root setLocation [expr {round([mean $driver_x])}] [expr {round([mean $driver_y])}]
    puts "cts: [dict size $units] SRAM gate drivers, [dict keys $units]"
  }
  puts "cts: core_clk_root drives $::env(ROOT_GATES), sram_clock_root [dict size $port_gates] SRAM port gates and\
    core_clk_trunk, which drives [llength $free] sinks"
}

# One tree is built below the trunk buffer, one below the SRAM root and one below each gate. The
# builder does not balance them against each other, so that the root gates stay at the top, and the
# branches are evened out below.
set roots [list [$trunk_net getName] ring_clk]
if {[dict size $port_gates] == 0 || $::env(SRAM_GATE_DRIVER) eq ""} {
  set roots [linsert $roots 1 sram_clock]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $port_gates [$inst getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $roots " "] -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# The builder puts each tree's first buffer at the middle of its sinks, which leaves a root gate or
# the ring_clk port driving the whole trunk. That buffer moves beside its driver.
set drivers {}
foreach name $::env(ROOT_GATES) {
  set gate [$block findInst $name]
  lappend drivers [[$gate findITerm GCLK] getNet] [centre $gate]
}
set ring_pin [$block findBTerm ring_clk]
lappend drivers [$ring_pin getNet] [centre $ring_pin]
foreach {net place} $drivers {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  lassign $place x y
  $first setLocation [expr {max([$core xMin], min([$core xMax] - 2 * $dbu, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - $dbu, $y))}]
  puts "cts: [$first getName] moved beside the driver of [$net getName]"
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latencies

# branch of a register: the first of the given instances met on the way up its clock
proc branch_of {iterm heads} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $heads [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc branch_means {heads} {
  set values [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set branch [branch_of [sta::sta_to_db_pin $pin] $heads]
    if {$branch ne "" && [dict exists $corners SS]} {
      dict lappend values $branch [expr {[dict get $corners SS] * 1e12}]
    }
  }
  return [dict map {branch latencies} $values {mean $latencies}]
}

# branches
# The heads are the two root gates and each tree below the trunk (registers, and the salt word
# gates). Each branch is held back by delay buffers ahead of its head until its mean latency is
# that of the latest branch. Delay ahead of a root gate also gives its enable more time.
set heads [dict create]
foreach name $::env(ROOT_GATES) {
  dict set heads $name CLK
}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict set heads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}
set step $::env(CTS_DELAY_STEP)
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set means [branch_means $heads]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "cts: branch means [dict map {branch value} $means {format %.1f $value}]"
  set added 0
  dict for {branch value} $means {
    set count [expr {int(round(($latest - $value) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set head [$block findInst $branch]
      lassign [centre $head] x y
      buffer_ahead [$head findITerm [dict get $heads $branch]] $::env(CTS_ROOT_BUFFER) \
        clock_delay_[incr delays] $x $y
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# port registers
set port_registers [port_registers]
hold_back_early_registers $port_registers $step
detailed_placement
estimate_parasitics -placement

# SRAM branch
# The SRAM clock pins are held SRAM_ADVANCE ps ahead of the mean register latency at SS by delay
# buffers ahead of their root.
proc sram_mean {srams} {
  set latencies {}
  foreach sram $srams {
    foreach pin {rclk wclk} {
      lappend latencies [pin_latency "[sta_name $sram]/$pin" SS]
    }
  }
  return [mean $latencies]
}
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[mean [dict get [leaf_latencies] core_clk,SS]] - $::env(SRAM_ADVANCE)}]
  set current [sram_mean $srams]
  set count [expr {int(round(($target - $current) / $step))}]
  puts [format "cts: SRAM pins at %.1f ps, target %.1f ps" $current $target]
  if {$count == 0} {
    break
  }
  # A late SRAM branch holds the register branches back instead, ahead of the trunk and the gates.
  if {$count > 0} {
    lassign [centre $sram_root] x y
    for {set index 0} {$index < $count} {incr index} {
      buffer_ahead [$sram_root findITerm A] $::env(CTS_ROOT_BUFFER) clock_delay_[incr delays] $x $y
    }
  } else {
    puts "cts: the SRAM branch is later than its target, so the register branches are held back [expr {-$count}] steps"
    set register_roots [list [$trunk findITerm A]]
    foreach name $::env(ROOT_GATES) {
      lappend register_roots [[$block findInst $name] findITerm CLK]
    }
    foreach iterm $register_roots {
      lassign [centre [$iterm getInst]] x y
      for {set index 0} {$index < -$count} {incr index} {
        buffer_ahead $iterm $::env(CTS_ROOT_BUFFER) clock_delay_[incr delays] $x $y
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# SRAM branch rule
# The tree builder puts its rule on the upper half of a tree's levels only, so the SRAM branch of
# the drivers, which it did not build, takes the rule of the register trunk on every net down to the
# leaf buffers.
if {[dict size $port_gates] > 0 && $::env(SRAM_GATE_DRIVER) ne ""} {
  source $::env(FLOW_DIR)/sram_branch.tcl
  set rule [$trunk_net getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "the trunk net [$trunk_net getName] carries no non-default rule to copy"
  }
  set branch [sram_branch_nets $block $::env(SRAM)]
  foreach net $branch {
    $net setNonDefaultRule $rule
  }
  puts "cts: rule [$rule getName] on [llength $branch] nets of the SRAM branch"
}

# timing repair
# The port budgets follow the tree, so the constraints are read again now that it is built. The scan
# enable is left free while hold is repaired, so that the shift paths from flop to flop are mended
# with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/fre_func.sdc
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
set setup_buffers [expr {[llength [$block getInsts]] - $before}]
detailed_placement
estimate_parasitics -placement

# An input path that repair leaves short gets its capture clock held back, by at most PORT_SKEW ps
# past the mean latency, which is as far as a register on a port path may lie from it.
set leaf_mean [mean [dict get [leaf_latencies] core_clk,SS]]
set short {}
foreach path [find_timing_paths -from [get_ports {desc_* rec_ready epoch_pulse}] -path_delay max -slack_max 0 -group_path_count 1000 \
  -endpoint_path_count 1] {
  lappend short [get_full_name [[$path pin] instance]] [sta::time_sta_ui [$path slack]]
}
set late [dict create]
foreach {name slack} $short {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  set latency [pin_latency $name/CLK SS]
  set count [expr {min(int(ceil(-$slack / $step)), int(floor(($leaf_mean + $::env(PORT_SKEW) - $latency) / $step)))}]
  if {$count > 0} {
    set iterm [$inst findITerm CLK]
    dict lappend late [list [[$iterm getNet] getName] $count] $iterm
  }
}
set held 0
dict for {key iterms} $late {
  lassign $key net count
  lassign [centre [[lindex $iterms 0] getInst]] x y
  set first [buffer_ahead [lindex $iterms 0] $::env(CTS_ROOT_BUFFER) clock_delay_[incr delays] $x $y]
  foreach iterm [lrange $iterms 1 end] {
    $iterm disconnect
    $iterm connect [[$first findITerm Y] getNet]
  }
  for {set index 1} {$index < $count} {incr index} {
    buffer_ahead [$first findITerm A] $::env(CTS_ROOT_BUFFER) clock_delay_[incr delays] $x $y
  }
  incr held [llength $iterms]
}
puts "cts: $held input registers held back for setup"
if {$held} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
  detailed_placement
  estimate_parasitics -placement
}

# The kit's delay cells are barred with its other fractional drives, but they suit hold repair.
unset_dont_use $::env(HOLD_CELLS)
unset_case_analysis [get_ports scan_en]

# The scan inputs have a hold check in shift only, where their minimum input delay is 0 against the
# mean register latency. That check is added here for the repair and stays for the rest of the
# session, because an input delay with a reference pin cannot be taken away again.
unset_path_exceptions -hold -from [get_ports scan_in*]
set core_scan_in {}
for {set bit 0} {$bit < $::env(SCAN_CORE_CHAINS)} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports "scan_in\[$::env(SCAN_CORE_CHAINS)\]"]

set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/fre_cts.odb
write_verilog $out/fre_cts.v

# clock tree report
set report [open $out/clock_tree.txt w]
puts $report "register clock latency, mean of early and late (ps)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" clock corner pins min mean max]
set leaves [leaf_latencies]
dict for {key values} $leaves {
  lassign [split $key ,] clock corner
  set sorted [lsort -real $values]
  puts $report [format "%-10s %6s %8d %8.1f %8.1f %8.1f" $clock $corner [llength $sorted] [lindex $sorted 0] \
    [mean $sorted] [lindex $sorted end]]
}

puts $report "\ncore_clk branches at SS (ps): [dict map {branch value} [branch_means $heads] {format %.1f $value}]"
puts $report "delay buffers between branches: $delays"
foreach name $::env(ROOT_GATES) {
  puts $report [format "%s clock pin at %.1f ps (SS)" $name [pin_latency $name/CLK SS]]
}

set offsets {}
foreach name $port_registers {
  if {![catch {pin_latency $name/CLK SS} latency]} {
    lappend offsets [expr {$latency - [mean [dict get $leaves core_clk,SS]]}]
  }
}
set offsets [lsort -real $offsets]
puts $report [format "port registers: %d, latency from the mean at SS %.1f to %.1f ps" [llength $offsets] \
  [lindex $offsets 0] [lindex $offsets end]]

puts $report "\nSRAM clock advance: mean register latency minus SRAM clock pin latency (ps)"
puts $report [format "%-32s %6s %8s %8s" sram corner latency advance]
set advances [dict create]
foreach sram $srams {
  foreach corner {SS FF} {
    set leaf [mean [dict get $leaves core_clk,$corner]]
    foreach sram_pin {rclk wclk} {
      set latency [pin_latency "[sta_name $sram]/$sram_pin" $corner]
      dict lappend advances $corner [expr {$leaf - $latency}]
      if {$sram_pin eq "rclk"} {
        puts $report [format "%-32s %6s %8.1f %8.1f" [sta_name $sram] $corner $latency [expr {$leaf - $latency}]]
      }
    }
  }
}
dict for {corner values} $advances {
  set sorted [lsort -real $values]
  puts $report [format "advance at %s: min %.1f, max %.1f over %d pins (planned %s)" $corner [lindex $sorted 0] \
    [lindex $sorted end] [llength $sorted] $::env(SRAM_ADVANCE)]
}

# The port gates' enables are timed against the gate's own clock pin, which is earlier than the
# register leaves.
if {[dict size $port_gates] > 0} {
  puts $report "\nSRAM port gates: clock pin latency (ps) and enable setup slack at SS (ps)"
  puts $report [format "%-44s %8s %8s %8s" gate SS FF slack]
  set slacks {}
  dict for {name pins} $port_gates {
    set path [find_timing_paths -to [get_pins $name/ENA] -path_delay max]
    set slack [sta::time_sta_ui [$path slack]]
    lappend slacks $slack
    puts $report [format "%-44s %8.1f %8.1f %8.1f" [string map {\\ {}} $name] [pin_latency $name/CLK SS] \
      [pin_latency $name/CLK FF] $slack]
  }
  puts $report [format "port gate enables: worst setup slack %.1f ps over %d gates" \
    [tcl::mathfunc::min {*}$slacks] [llength $slacks]]
}
puts $report "\nbuffers added by setup repair: $setup_buffers, by hold repair: $hold_buffers"
close $report

report_clock_skew -digits 1 > $out/clock_skew.rpt
report_cts -out_file $out/cts.rpt
source $::env(FLOW_DIR)/reports.tcl
