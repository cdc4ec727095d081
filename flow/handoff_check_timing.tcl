# Parasitics and constraints read back by OpenSTA with the logical netlist, against the final database
source $::env(FLOW_DIR)/handoff_ports.tcl
suppress_msg 1212 1111
set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(HANDOFF_DIR)/checks
set tag $::env(CHECK_TAG)

foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# parasitics
# A driver is left unannotated only where its net has no load, as on the unused outputs of spare
# cells and clock load cells, and on the descriptor flags that A0 does not read.
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $checks/annotation_$tag.txt
set channel [open $checks/annotation_$tag.txt]
set section ""
set counts [dict create unannotated 0 partial 0 loaded 0]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[sta::find_pin $name] ne "NULL"} {
      set net [get_nets -quiet -of_objects [sta::find_pin $name]]
    } else {
      fail "parasitics: driver $name not in the netlist"
      continue
    }
    if {$net eq "NULL"} {
      set net {}
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      dict incr counts loaded
      if {[dict get $counts loaded] <= 10} {
        fail "parasitics: $name drives a load but has no parasitics"
      }
    }
  }
}
close $channel
if {$section eq ""} {
  fail "parasitics: no annotation report in annotation_$tag.txt"
}
if {[dict get $counts loaded] > 10} {
  fail "parasitics: [dict get $counts loaded] drivers with loads have no parasitics"
}
if {[dict get $counts partial]} {
  fail "parasitics: [dict get $counts partial] drivers are partly annotated"
}
puts "parasitics: [dict get $counts unannotated] drivers unannotated, [dict get $counts loaded] of them with loads"

# constraints
# The hand-off SDC must give exactly the checks and slacks that the project's SDC gave on the
# database.
read_sdc $::env(SDC)
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $checks/setup_$tag.txt
set database [open $checks/sdc_${mode}_setup.txt]
set expected [read $database]
close $database
set database [open $checks/setup_$tag.txt]
set found [read $database]
close $database
if {$found ne $expected} {
  fail "constraints: check_setup differs from the database's (sdc_${mode}_setup.txt, setup_$tag.txt)"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set compared 0
set database [open $checks/sdc_${mode}_timing.txt]
while {[gets $database line] >= 0} {
  lassign $line line_corner - database_setup - database_hold
  if {$line_corner ne $corner} continue
  incr compared
  puts [format "%s %s setup %.2f ps hold %.2f ps, on the database %.2f and %.2f" $mode $corner $setup $hold \
    $database_setup $database_hold]
  if {abs($setup - $database_setup) > 0.01 || abs($hold - $database_hold) > 0.01} {
    fail "constraints: slack differs from the database's"
  }
}
close $database
if {!$compared} {
  fail "constraints: the database was not timed at $corner"
}

finish "parasitics and $mode constraints at $corner"
