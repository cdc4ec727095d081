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
close $out
