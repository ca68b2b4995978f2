# Layout picture shapes

set odb $::env(PICTURE_ODB)
set shapes $::env(PICTURE_SHAPES)
puts "layout_picture: reading $odb"
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind box} {
  global dbu
  format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set channel [open $shapes w]
puts $channel [box_line die [$block getDieArea]]
puts $channel [box_line core [$block getCoreArea]]

# Write macros and standard cells, leaving out taps and fill
set counts [dict create macro 0 cell 0 pin 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  puts $channel [box_line $kind [$inst getBBox]]
  dict incr counts $kind
}

# Write each port by direction
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  foreach bpin [$bterm getBPins] {
    puts $channel [box_line $kind [$bpin getBBox]]
    dict incr counts pin
  }
}
close $channel
puts "layout_picture: [dict get $counts macro] macros, [dict get $counts cell] cells, [dict get $counts pin] pins in $shapes"
