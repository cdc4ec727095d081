# Outline, macros, cells with their signal nets, and pins of a database, in um, for the floorplan picture
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(OUTPUT) w]

foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out [join [list $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
}

# instances
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set line [list [expr {[$master isBlock] ? "macro" : "cell"}] [string map {\\ {}} [$inst getName]] \
    [$master getName] [$master getType] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend line [$net getId]
    }
  }
  puts $out [join $line \t]
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out [join [list pin [$bterm getName] [$bterm getIoType] [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
}

# SRAM port gates
# A clock gate met on the way up from an SRAM clock pin, through buffers only, gates that pin. The
# buffer next to the pin is its leaf buffer, or "-" before the clock tree stage.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set leaf -
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        puts $out [join [list gate [string map {\\ {}} [$cell getName]] $leaf \
          [string map {\\ {}} [$inst getName]] $pin] \t]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      if {$leaf eq "-"} {
        set leaf [string map {\\ {}} [$cell getName]]
      }
      set net [[$cell findITerm A] getNet]
    }
  }
}
close $out
