# A1 stepping: the mirror gate and the sticky leftover bit, mapped onto spare cells of A0's final database
source $::env(FLOW_DIR)/load.tcl
set out $::env(STAGE_DIR)

# limits and addresses
set gate_limit $::env(A1_GATE_LIMIT)
set status_address 0x0002
set type_end 2

# names
# Flops keep the names of their RTL registers, with the mapper's suffix after a dollar sign.
proc plain {name} {
  return [string map {\\ {}} [lindex [split $name $] 0]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set registers [plain [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the database"
  }
  return [dict get $::registers $name]
}

# Scan flops have only QN, so a register's output net carries its complement.
proc complement_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no QN net"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  error "[$net getName] has no driver"
}

# cell functions
# Liberty functions become Tcl expressions over bit vectors, one bit per input combination, so that a
# cone is simulated for every combination of its support at once.
proc compile_function {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()|&']|\S} $text]
  set result ""
  set operand_before 0
  foreach token $tokens {
    set operand [regexp {^([A-Za-z_]|[01(!])} $token]
    if {$operand && $operand_before} {
      append result " & "
    }
    switch -regexp -- $token {
      {^[A-Za-z_]} { append result "\$in($token)"; set operand_before 1 }
      {^1$} { append result "(-1)"; set operand_before 1 }
      {^0$} { append result "0"; set operand_before 1 }
      {^!$} { append result "~"; set operand_before 0 }
      {^[*&]$} { append result " & "; set operand_before 0 }
      {^[+|]$} { append result " | "; set operand_before 0 }
      {^\^$} { append result " ^ "; set operand_before 0 }
      {^\($} { append result "("; set operand_before 0 }
      {^\)$} { append result ")"; set operand_before 1 }
      default { error "cannot read the function $text" }
    }
  }
  return $result
}

set functions [dict create]
proc cell_functions {master} {
  set name [$master getName]
  if {![dict exists $::functions $name]} {
    set found {}
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && $cell ne ""} {
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port function] ne ""} {
          lappend found [$port name] [compile_function [$port function]]
        }
      }
      $ports finish
    }
    dict set ::functions $name $found
  }
  return [dict get $::functions $name]
}

# Values flow forward from the support through every gate whose inputs are all known. A gate that
# reads anything else, a flop or a macro, is not evaluated.
proc simulate {support width} {
  set all [expr {(1 << $width) - 1}]
  set values $support
  set queue [dict keys $support]
  set evaluated 0
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set outputs [cell_functions [$inst getMaster]]
      if {![llength $outputs]} {
        continue
      }
      array unset in
      set complete 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set input_net [$input getNet]
        if {$input_net eq "NULL" || ![dict exists $values [$input_net getName]]} {
          set complete 0
          break
        }
        set in([[$input getMTerm] getName]) [dict get $values [$input_net getName]]
      }
      if {!$complete} {
        continue
      }
      foreach {pin compiled} $outputs {
        set output [[$inst findITerm $pin] getNet]
        if {$output eq "NULL" || [dict exists $values [$output getName]]} {
          continue
        }
        if {[catch {set value [expr "($compiled) & \$all"]}]} {
          continue
        }
        dict set values [$output getName] $value
        lappend queue [$output getName]
      }
      if {[incr evaluated] > 50000} {
        error "the simulation from [join [dict keys $support]] did not end"
      }
    }
  }
  return $values
}

# Column i of a truth table over n variables, as a bit vector of 2^n bits.
proc column {i n} {
  set run [expr {1 << $i}]
  set vector [expr {((1 << $run) - 1) << $run}]
  set length [expr {2 * $run}]
  while {$length < (1 << $n)} {
    set vector [expr {$vector | ($vector << $length)}]
    set length [expr {2 * $length}]
  }
  return $vector
}

# Finds the nets that carry a function of the given nets in either polarity. variables: list of
# {name net inverted}, where an inverted net carries the variable's complement. target: a Tcl
# expression over $v(name). Returns {net polarity} pairs, polarity 1 for the function itself.
proc find_function {variables target} {
  set n [llength $variables]
  set width [expr {1 << $n}]
  set all [expr {(1 << $width) - 1}]
  set support [dict create]
  set i 0
  foreach variable $variables {
    lassign $variable name net inverted
    set value [column $i $n]
    set v($name) $value
    dict set support [$net getName] [expr {$inverted ? ~$value & $all : $value}]
    incr i
  }
  set wanted [expr "($target) & \$all"]
  set found {}
  dict for {name value} [simulate $support $width] {
    if {$value == $wanted} {
      lappend found [$::block findNet $name] 1
    } elseif {$value == (~$wanted & $all)} {
      lappend found [$::block findNet $name] 0
    }
  }
  return $found
}

# the copy of a function in one polarity whose driver lies nearest to a point
proc nearest_copy {found polarity point what} {
  set best ""
  set best_distance 1e9
  foreach {net sign} $found {
    if {$sign != $polarity} {
      continue
    }
    set here [distance [driver_place $net] $point]
    if {$here < $best_distance} {
      set best $net
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no net carries $what in polarity $polarity"
  }
  return $best
}

# spare cells
# Spares are named spare_CLUSTER_KIND_N by flow/spares.tcl. A gate is free while every input is on
# one of its cluster's tie nets and its output is open.
set spares [dict create]
set cluster_places [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([A-Za-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  dict lappend cluster_places $cluster [centre $inst]
  dict lappend spares $kind [list $cluster $inst]
}
if {![dict size $spares]} {
  error "the database holds no spare cells"
}
set cluster_centres [dict create]
dict for {cluster points} $cluster_places {
  dict set cluster_centres $cluster [mean $points]
}

proc is_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc take {kinds point} {
  set best ""
  set best_distance 1e9
  foreach kind $kinds {
    foreach entry [dict get $::spares $kind] {
      lassign $entry cluster inst
      if {[dict exists $::taken [$inst getName]] || ![is_free $inst $cluster]} {
        continue
      }
      set here [distance [dict get $::cluster_centres $cluster] $point]
      if {$here < $best_distance} {
        set best $inst
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kinds"
  }
  dict set ::taken [$best getName] 1
  return $best
}

set taken [dict create]
set changed [dict create]
set used {}

proc touch {net} {
  dict set ::changed [$net getName] 1
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Takes the nearest free spare of a kind, ties its first inputs to the given nets (the rest stay on
# their ties) and drives a new net from it.
proc gate {kinds point inputs name purpose} {
  set inst [take $kinds $point]
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $inputs] > [llength $pins]} {
    error "[$inst getName] has too few inputs for $name"
  }
  foreach iterm [lrange $pins 0 [expr {[llength $inputs] - 1}]] net $inputs {
    reconnect $iterm $net
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  touch $net
  $inst setDoNotTouch 1
  odb::dbStringProperty_create $inst a1_use $purpose
  lappend ::used [list $inst $purpose]
  return $net
}

# incremental global route
# The global router watches the edits below and routes only the nets whose pins change.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_M2)
global_route -start_incremental

# mirror gate
# The valid is gated just after its port buffer, beside the cell that the port buffer drives, so
# that the valid port keeps its buffer and the gate drives one short wire. The flag's inverter sits
# beside the gate and serves as the flag's port buffer: the port drives the wire, as the valid's
# port buffer does, and a spare INVx1 at the flag pin driving it instead was 39 ps slower on
# placement parasitics. Gating ahead of the valid's port buffer (run p8) put the inverter and AND2
# in series with the valid, 12.1 ps short of setup at SS, and left the valid port without a buffer.
# Gating beside the valid's loads (x = 143 um) left the flag port driving 42 fF across the die,
# 66 ps short on placement parasitics.
set flag_net [[$block findBTerm desc_flags\[0\]] getNet]
set valid_net [[$block findBTerm desc_valid] getNet]
if {[llength [$flag_net getITerms]]} {
  error "desc_flags\[0\] is read already"
}
set port_loads [lmap iterm [$valid_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] != 1} {
  error "the descriptor valid pin drives [llength $port_loads] cells, expected its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set outputs [cell_functions [$port_buffer getMaster]]
if {[llength $outputs] != 2 || [string trim [lindex $outputs 1]] ne {$in(A)}} {
  error "the descriptor valid pin drives [$port_buffer getName], which is not a buffer"
}
set valid_buffered [output_net $port_buffer]
set buffered_loads [lmap iterm [$valid_buffered getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {![llength $buffered_loads]} {
  error "the descriptor valid's port buffer drives no cell"
}
set load_place [mean [lmap iterm $buffered_loads {centre [$iterm getInst]}]]

set mirror [gate inv $load_place [list $flag_net] a1_mirror_n "desc_flags\[0\] inverted"]
set gated [gate and2 $load_place [list $valid_buffered $mirror] a1_valid "descriptor valid gated by the mirror flag"]
foreach iterm $buffered_loads {
  reconnect $iterm $gated
}

# leftover_seen
# The spare flop holds the bit, so that its QN output carries the complement. It is taken on the
# clock leaf of the other STATUS register bits, which are never gated, and must be on a scan chain
# already.
set status_register [register u_regs.salt_error_q]
set status_clock [[$status_register findITerm CLK] getNet]
set status_place [centre $status_register]
set flop ""
foreach entry [dict get $spares sdfh] {
  lassign $entry cluster inst
  if {[[$inst findITerm CLK] getNet] ne $status_clock || [dict exists $taken [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm D] getNet] eq "NULL" || ![string match spare_${cluster}_* [[[$inst findITerm D] getNet] getName]]} {
    continue
  }
  set chain_in [[$inst findITerm SI] getNet]
  set chain_out [[$inst findITerm QN] getNet]
  if {$chain_in eq "NULL" || [string match spare_${cluster}_* [$chain_in getName]] || $chain_out eq "NULL" ||
      [llength [$chain_out getITerms]] + [llength [$chain_out getBTerms]] < 2} {
    continue
  }
  if {$flop eq "" || [distance [centre $inst] $status_place] < [distance [centre $flop] $status_place]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no free spare flop on [$status_clock getName], the clock of u_regs.salt_error_q"
}
dict set taken [$flop getName] 1
set flop_place [centre $flop]
set seen_n [[$flop findITerm QN] getNet]

# sources, found by their registers and by function
proc bits {name count} {
  set nets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend nets [complement_net [register "$name\[$i\]"]]
  }
  return $nets
}
set issue_n [complement_net [register u_cdc.issue_q]]
set write_n [complement_net [register u_cdc.write_q]]
set data4_n [complement_net [register u_cdc.data_q\[4\]]]
set leftovers_n [bits u_peel.leftovers_q 9]

set variables {}
set terms {}
set address_bits [bits u_cdc.address_q 16]
for {set i 0} {$i < 16} {incr i} {
  lappend variables [list a$i [lindex $address_bits $i] 1]
  lappend terms [expr {($status_address >> $i) & 1 ? "\$v(a$i)" : "~\$v(a$i)"}]
}
set not_status [nearest_copy [find_function $variables [join $terms " & "]] 0 $flop_place "the STATUS address decode"]

set variables [list [list valid [complement_net [register u_export.rec_valid_q]] 1] \
  [list low [complement_net [register u_export.rec_data_q\[171\]]] 1] \
  [list high [complement_net [register u_export.rec_data_q\[172\]]] 1] \
  [list ready [[$block findBTerm rec_ready] getNet] 0]]
set terms [list {$v(valid)} {$v(ready)} [expr {$type_end & 1 ? {$v(low)} : {~$v(low)}}] \
  [expr {$type_end & 2 ? {$v(high)} : {~$v(high)}}]]
set peel_end [find_function $variables [join $terms " & "]]

set reset [find_function [list [list reset [complement_net [register u_core_reset.stage2_q]] 1]] {$v(reset)}]
set reset_n [nearest_copy $reset 0 $flop_place "the core reset"]

# set term: the end-of-epoch record is taken, the peel sent a leftover record and no reset
# The peel end arrives late from rec_ready, so it meets the other terms in the last two gates before
# the flop, and the count's slack carries the long wire from the peel.
set leftover_place [mean [lmap i {0 1 2 3 4 5 6 7 8} {centre [register u_peel.leftovers_q\[$i\]]}]]
set pairs {}
foreach {a b} [lrange $leftovers_n 0 7] index {01 23 45 67} {
  lappend pairs [gate nand2 $leftover_place [list $a $b] a1_leftovers_$index "leftover count bits $index, any set"]
}
set none_low [gate nor2 $leftover_place [lrange $pairs 0 1] a1_leftovers_none_0_3 "leftover count bits 0 to 3 all clear"]
set none_high [gate nor2 $leftover_place [lrange $pairs 2 3] a1_leftovers_none_4_7 "leftover count bits 4 to 7 all clear"]
set none [gate and2 $leftover_place [list $none_low $none_high] a1_leftovers_none_0_7 "leftover count bits 0 to 7 all clear"]
set any [gate nand2 $leftover_place [list $none [lindex $leftovers_n 8]] a1_leftovers_any "leftover count not zero"]
if {[llength [lmap {net sign} $peel_end {expr {$sign ? $net : [continue]}}]]} {
  set armed [gate and2 $flop_place [list $any $reset_n] a1_seen_armed "leftover count not zero, out of reset"]
  set end [nearest_copy $peel_end 1 $flop_place "the peel end"]
  set set_term [gate and2 $flop_place [list $end $armed] a1_seen_set "peel ended with leftovers"]
} else {
  set armed_n [gate nand2 $flop_place [list $any $reset_n] a1_seen_armed_n "leftover count not zero, out of reset, low"]
  set end_n [nearest_copy $peel_end 0 $flop_place "the peel end"]
  set set_term [gate nor2 $flop_place [list $end_n $armed_n] a1_seen_set "peel ended with leftovers"]
}

# clear term and next state
set access [gate nor2 $flop_place [list $issue_n $not_status] a1_status_access "access to STATUS"]
set bit4 [gate nor2 $flop_place [list $write_n $data4_n] a1_write_bit4 "write with data bit 4 set"]
set clear [gate and2 $flop_place [list $access $bit4] a1_seen_clear "write of one to STATUS bit 4"]
set hold [gate nor2 $flop_place [list $seen_n $clear] a1_seen_hold "leftover_seen kept"]
set kept [gate and2 $flop_place [list $hold $reset_n] a1_seen_kept "leftover_seen kept, out of reset"]
set next [gate or2 $flop_place [list $set_term $kept] a1_seen_d "leftover_seen next"]
reconnect [$flop findITerm D] $next
odb::dbStringProperty_create $flop a1_use "u_regs.leftover_seen_q"
lappend used [list $flop "u_regs.leftover_seen_q"]

# read data
# The term joins the read data ahead of the ring handshake's read data register, whose D input is
# the read mux of bit 4.
set read_register [register u_cdc.read_data_q\[4\]]
set read_place [centre $read_register]
set read_d [$read_register findITerm D]
set read_mux [$read_d getNet]
set write [find_function [list [list write [complement_net [register u_cdc.write_q]] 1]] {$v(write)}]
if {[llength [lmap {net sign} $write {expr {$sign ? $net : [continue]}}]]} {
  set write [nearest_copy $write 1 $read_place "the write flag"]
} else {
  set write [gate inv $read_place [list $write_n] a1_write "write flag"]
}
set reading [gate nor2 $read_place [list $write $seen_n] a1_seen_read "leftover_seen set, for a read"]
set read_term [gate and2 $read_place [list $access $reading] a1_status_read4 "STATUS read of bit 4"]
set read_data [gate or2 $read_place [list $read_mux $read_term] a1_read_data4 "read data bit 4"]
reconnect $read_d $read_data

# count and record
set gates [expr {[llength $used] - 1}]
if {$gates > $gate_limit} {
  error "the ECO takes $gates spare gates, more than $gate_limit"
}
set report [open $out/a1_eco.txt w]
puts $report "spares: $gates gates and 1 flop"
foreach entry $used {
  lassign $entry inst purpose
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] :
      "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"}
  }]
  puts $report [format "%-24s %-22s %8.2f %8.2f  %s: %s" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $purpose [join $pins]]
}
close $report

# The changed nets lose their wires and get new guides, and are routed from the cells' pins in the
# next step. Their old vias onto pins are listed first, because the route must leave the pin layer
# as it was, and so are their vias from M5 to M6, each of which the kit's deck flags.
set pin_layer [[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getLowerLayer] getLowerLayer]
set upper_layer [$tech findLayer M5]
set decoder [odb::dbWireDecoder]
set list [open $out/a1_changed_nets.txt w]
set vias [open $out/a1_pin_vias.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$code == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$code == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$code == $::odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getBottomLayer] in [list $pin_layer $upper_layer]} {
        puts $vias [list [[$decoder getTechVia] getName] {*}$point $name]
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $vias
close $list
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "a1 eco: $gates spare gates and 1 spare flop, [dict size $changed] nets to route"
write_db $out/fre_a1_eco.odb
