# Starting utilization and outline

set target_utilization 54.0
set target_aspect 1.6

proc fail {message} {
  puts "outline: FAIL, $message"
  exit 1
}

if {![info exists ::env(OUTLINE_ODB)]} {
  fail "set OUTLINE_ODB to the floorplan database"
}
set input $::env(OUTLINE_ODB)
if {![file exists $input]} {
  fail "$input does not exist"
}
puts "outline: reading $input"
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the synthesized cells, scan flops included, and the macros. Taps,
# endcaps and fill come with the floorplan and are not counted.
set cell_area 0.0
set macro_area 0.0
set macros 0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} &&
            ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
if {$cells == 0 || $macros == 0} {
  fail "$input has $cells cells and $macros macros"
}
if {$scan_flops == 0} {
  fail "$input has no scan flops, so its cell area is not the area with scan"
}

# Measure die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  fail "$input has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_height / $die_width}]
set core_aspect [expr {$core_height / $core_width}]

# The core is rounded up to whole steps of four sites in width and eight
# rows in height, so that rails pair and tap columns repeat. One step each
# way moves utilization and aspect by the amounts below, which are the
# tolerances. At the planned 112 by 180 um they come to about 0.8 points
# and 0.022.
set site [[lindex [$block getRows] 0] getSite]
set width_step [expr {4 * [$site getWidth] / $dbu}]
set height_step [expr {8 * [$site getHeight] / $dbu}]
set utilization_tolerance [expr {$target_utilization * ($width_step / $core_width + $height_step / $core_height)}]
set aspect_tolerance [expr {($height_step + $target_aspect * $width_step) / $die_width}]

puts [format "outline: %d cells (%d scan flops) %.0f um2, %d macros %.0f um2" \
  $cells $scan_flops $cell_area $macros $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "outline: utilization %.2f%% (target %.1f%%, tolerance %.2f points)" \
  $utilization $target_utilization $utilization_tolerance]
puts [format "outline: die aspect %.4f, core aspect %.4f (target %.2f, tolerance %.4f)" \
  $aspect $core_aspect $target_aspect $aspect_tolerance]

set misses {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend misses [format "utilization %.2f%% is not %.1f%%" $utilization $target_utilization]
}
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend misses [format "die aspect %.4f is not %.2f" $aspect $target_aspect]
}
if {[llength $misses] > 0} {
  fail [join $misses ", "]
}
puts [format "outline: PASS, utilization %.2f%%, die %.4f:1" $utilization $aspect]
