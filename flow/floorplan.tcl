# Floorplan: outline, SRAM columns, rows, taps and pins
source $::env(FLOW_DIR)/load.tcl

# outline
# The outline is fixed from RTL freeze on, so a later netlist changes only the utilisation.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set core_x $margin
set core_y $margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: cells and SRAMs %.0f um2, core %.3f x %.3f um, utilisation %.1f%%" $cell_area \
  $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# SRAM columns
# West to east: the filter column (R0, pins west), then for each sub-table a set A column (MY, pins
# east), its logic channel and a set B column (R0, pins west). Back-to-back columns abut, and each
# column is centred vertically.
proc macro_of {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set sram [[ord::get_db] findMaster $::env(SRAM)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set tables 3
set channel [expr {($core_width - $::env(WEST_STRIP) - $::env(EAST_STRIP) - (1 + 2 * $tables) * $sram_width) / $tables}]
puts [format "floorplan: channels %.2f um wide" $channel]

# A column that starts a back-to-back pair is put on the site grid, and its partner abuts it exactly.
set site 0.054
proc on_sites {x origin site} {
  return [expr {$origin + $site * round(($x - $origin) / $site)}]
}
set x [on_sites [expr {$core_x + $::env(WEST_STRIP)}] $core_x $site]
set columns [list [list $x R0 {^u_filter\.u_ram_\d+\.u_macro$}]]
set x [expr {$x + $sram_width}]
for {set t 0} {$t < $tables} {incr t} {
  lappend columns [list $x MY "^u_merge$t\\.u_ram_a\\d\\.u_macro\$"]
  set x [on_sites [expr {$x + $sram_width + $channel}] $core_x $site]
  lappend columns [list $x R0 "^u_merge$t\\.u_ram_b\\d\\.u_macro\$"]
  set x [expr {$x + $sram_width}]
}

set placed 0
foreach column $columns {
  lassign $column x orientation pattern
  set stack [macro_of $macros $pattern]
  if {[llength $stack] == 0} {
    error "no SRAM matches $pattern"
  }
  # M4 pins sit on their tracks when the SRAM's lower edge is on a 48 nm step.
  set y [expr {$core_y + ($core_height - [llength $stack] * $sram_height) / 2}]
  set y [expr {0.048 * round($y / 0.048)}]
  foreach inst $stack {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $sram_height}]
    incr placed
  }
}
if {$placed != [llength $macros]} {
  error "$placed of [llength $macros] SRAMs placed by the column plan"
}

# rows and taps
# Rows shorter than 14 um beside an SRAM are removed, so that every row that is left holds taps.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

# pins on the sides that the port table gives
set sides [dict create west left east right north top south bottom]
set spec [open doc/interface.rst]
set ports [dict create]
while {[gets $spec line] >= 0} {
  if {[regexp {^``(\w+)``\s+(in|out)\s+\d+\s+(west|east|north|south)\s} $line -> port direction side]} {
    dict lappend ports $side $port
  }
}
close $spec
set west_end [expr {[info exists ::env(WEST_END_PORTS)] ? $::env(WEST_END_PORTS) : {}}]
set side_pins 0
foreach side {west east north south} {
  set names {}
  set end_names {}
  foreach port [dict get $ports $side] {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^$port\(\\\[(\\d+)\\\]\)?\$" [$bterm getName] -> - bit]} {
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      if {$port in $west_end} {
        lappend end_names [lindex $bit 1]
      } else {
        lappend names [lindex $bit 1]
      }
    }
  }
  set_io_pin_constraint -region [dict get $sides $side]:* -pin_names $names -group -order
  incr side_pins [llength $names]

  # A port of the ingress unit on the south or north side is taken out of its side's group and
  # placed at the west end of that side, over the west strip.
  if {[llength $end_names]} {
    set west_x [expr {$core_x + $::env(WEST_STRIP) / 2.0}]
    set_io_pin_constraint -region [dict get $sides $side]:$core_x-$west_x -pin_names $end_names -group -order
    incr side_pins [llength $end_names]
  }
}
if {$side_pins != [llength [$block getBTerms]]} {
  error "the port table places $side_pins of [llength [$block getBTerms]] pins"
}
place_pins -hor_layers $::env(PIN_LAYER_SIDES) -ver_layers $::env(PIN_LAYER_ENDS) -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_DIR)/fre_floorplan.odb
set summary_file $::env(STAGE_DIR)/fre_floorplan.json
set summary_stage floorplan
source $::env(FLOW_DIR)/summary.tcl
