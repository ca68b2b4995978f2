# Clock subtree: each clock cell below the named cells, with its cell, place,
# input slew, loads, its loads' worst slew and its output's arrival at the slow corner on
# the placement estimate, to the given depth. Run by `make clock-subtree`
# with CLOCK_SUBTREE_ODB (a tree stage database), CLOCK_SUBTREE_ROOTS (cell
# names) and CLOCK_SUBTREE_DEPTH. A root that the database lacks is named as
# absent; a database that cannot be read stops the report with exit status 1.

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/backend.tcl
set ::corners ss
set ::clock_tree_built 1
if {![file readable $::env(CLOCK_SUBTREE_ODB)]} {
  puts "clock_subtree: FAIL, $::env(CLOCK_SUBTREE_ODB) cannot be read"
  exit 1
}
load_stage $::env(CLOCK_SUBTREE_ODB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc place {inst} {
  lassign [box_centre [$inst getBBox]] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.1f, %.1f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set pin [sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc walk {inst depth limit} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return
  }
  set loads [net_loads $net]
  set stages {}
  foreach iterm $loads {
    set load [$iterm getInst]
    set output [output_net $load]
    if {![[$load getMaster] isBlock] && ![is_register $load] && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend stages $load
    }
  }
  set arrival [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise]
  set input [lindex [clock_inputs $inst] 0]
  set slew [expr {$input eq "" ? 0.0 : max([get_property [sta_pin $input] slew_max_rise],
                                           [get_property [sta_pin $input] slew_max_fall])}]
  puts [format "%s%s %s at %s: input slew %.1f ps, %d loads, %d clock cells, worst load slew %.1f ps, output arrival %.1f ps" \
    [string repeat "  " $depth] [$inst getName] [[$inst getMaster] getName] [place $inst] $slew \
    [llength $loads] [llength $stages] [worst_slew $net] $arrival]
  if {$depth < $limit} {
    foreach load $stages {
      walk $load [expr {$depth + 1}] $limit
    }
  }
}

foreach name $::env(CLOCK_SUBTREE_ROOTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "clock_subtree: $name absent"
    continue
  }
  walk $inst 0 $::env(CLOCK_SUBTREE_DEPTH)
}
puts "clock_subtree: done"
