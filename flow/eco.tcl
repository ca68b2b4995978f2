# Repair on the routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/extracted.tcl
source [file dirname [info script]]/../scripts/timing_session.tcl

set ::clock_tree_built 1
set_dont_use $::env(PLACE_DONT_USE)
load_stage $build/6_2_eco_hold_ss.odb
set_propagated_clock [all_clocks]
route_layers
set block [ord::get_db_block]

# Remove fill, which would stop new cells from being placed
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
if {$fill > 0} {
  remove_fillers
}
puts "ECO: $fill fill cells removed"

# Time the extracted wires of the routed database, and the nets that the
# hold sessions edited by placement
read_extracted [edited_spef 6_2_eco_hold_ss $build/6_route.spef $build/6_route.odb]
report_stage 6_2_eco_before

# Note each cell's master and place, and each net's pins, as routed. The
# hold sessions before this one have already added their buffers.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/6_route.odb
set cells_before [dict create]
foreach inst [[[$routed getChip] getBlock] getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [[[$routed getChip] getBlock] getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
odb::dbDatabase_destroy $routed

# Repair slew, setup and hold
global_route -start_incremental
keep_clock_nets 1
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
keep_clock_nets 0
repair_hold $::env(ECO_HOLD_MARGIN) ports

# Find the new and resized cells, and the nets whose pins changed
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex [cell_state $inst] 0]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set summary [list "ECO: $added cells added, $resized resized, $removed removed, [dict size $touched] nets with new pins"]
puts [lindex $summary 0]

# Stop here when the repair changed nothing, and keep the input as it is
set repair_view [list "" "Worst slack with scan_en free and both corners in one session, as the repairs see it"]
if {$added == 0 && $resized == 0 && $removed == 0 && [dict size $touched] == 0} {
  puts "ECO: the layout needs no change, 6_2_eco.odb is a copy of 6_route.odb"
  file copy -force $build/6_route.odb $build/6_2_eco.odb
  file copy -force $build/6_route.spef $build/6_2_eco.spef
  lappend summary "ECO: no change, database copied from 6_route.odb"
  report_stage 6_2_eco [concat $summary [mode_slack_lines $build/6_2_eco.odb $build/6_2_eco.spef] $repair_view]
  exit
}

# Legalize the new and resized cells only. Every other cell is locked, so
# that no routed cell moves under its wires.
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
legalize -retry
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the nets of every cell that was added, resized or moved
set moved 0
foreach inst $locked {
  if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 64 "$moved locked cells moved in legalization"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Find the wires that join a pin away from its access point, across a
# gcell line from it. The router then meets the pin in a worker that holds
# the wire's end but none of the pin's access points, and stops with
# DRT-1231. Every worker is built in the first passes of an incremental
# route, so a contact that the full route never revisited is reached too.
set grid [$block getGCellGrid]
set lines_x [lsort -integer [$grid getGridX]]
set lines_y [lsort -integer [$grid getGridY]]

proc crosses_line {lines from to} {
  if {$to > $from} {
    return [expr {[lsearch -sorted -integer -bisect $lines $to] > [lsearch -sorted -integer -bisect $lines $from]}]
  }
  if {$to < $from} {
    return [expr {[lsearch -sorted -integer -bisect $lines [expr {$from - 1}]] >
                  [lsearch -sorted -integer -bisect $lines [expr {$to - 1}]]}]
  }
  return 0
}

# Place an access point, given in the master's frame, on the die
proc access_point {inst access} {
  lassign [$access getPoint] x y
  set box [$inst getBBox]
  switch [$inst getOrient] {
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
  }
}

set decoder [odb::dbWireDecoder]
set signal_layers {}
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom top
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top] getRoutingLevel]} {
    lappend signal_layers [$layer getName]
  }
}
set stranded {}
set unjudged 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set points {}
  set vias {}
  set point {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$layer ni $signal_layers} {
        continue
      }
      lappend points [concat $point $layer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      lappend vias $point
    }
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists pin_layers($key)]} {
      set pin_layers($key) {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend pin_layers($key) [[$shape getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    set contacts {}
    foreach point $points {
      lassign $point x y layer
      if {$layer in $pin_layers($key) && [list $x $y] ni $vias &&
          $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend contacts [list $x $y]
      }
    }
    if {[llength $contacts] == 0} {
      continue
    }
    set accesses [$iterm getPrefAccessPoints]
    if {[llength $accesses] == 0} {
      incr unjudged
      continue
    }
    set accesses [lmap access $accesses {access_point [$iterm getInst] $access}]
    foreach contact $contacts {
      lassign $contact x y
      set reached 0
      foreach access $accesses {
        lassign $access access_x access_y
        if {![crosses_line $lines_x $access_x $x] && ![crosses_line $lines_y $access_y $y]} {
          set reached 1
        }
      }
      if {!$reached} {
        break
      }
    }
    if {!$reached} {
      lappend stranded [$net getName]
      puts "  [$net getName] joins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $contact, its access point is at [lindex $accesses 0]"
      dict set touched [$net getName] $net
      break
    }
  }
}
lappend summary "ECO: [llength $stranded] untouched nets join a pin across a gcell line from its access point, $unjudged pins without a stored access point not judged"
puts [lindex $summary end]

# Give every taken net a new database net, which the global router then
# routes. Its incremental route takes up only the nets that change while it
# watches, and the hold sessions before this one added their buffers before
# it began: connecting a pin again or moving a cell by one unit and back
# left 4 of their nets in the fifth closing run without guide or wire.
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    incr rewired
  }
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  dict set touched $name $net
}
lappend summary "ECO: [dict size $touched] nets to route, $rewired wires removed"
puts [lindex $summary end]

# Route the taken nets, then repair antennas. The detailed router takes no
# list of nets and no area. On a routed block its first three passes keep
# the wires and route only the nets without one, but each of them still
# builds a worker on every tile of the die (pass 0 took 8.5 of 21 minutes
# at 12 threads on this block), and -droute_end_iter only ends the passes
# after them.
global_route -end_incremental -verbose
route_in_detail 6_2_eco
if {![design_is_routed]} {
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  puts "ECO: [llength $open] nets without a wire, first ones: [lrange $open 0 19]"
  utl::error FLW 63 "nets remain unrouted after the ECO"
}
lappend summary "ECO detailed route: [drc_markers $reports/6_2_eco_drc.rpt] router violations"
puts [lindex $summary end]
global_connect
check_supply_pins
write_stage 6_2_eco

# Report timing on the extracted wires of the repaired layout, in each mode
# as sign-off times it, then as the repairs see it
time_extracted $build/6_2_eco.spef
report_stage 6_2_eco [concat $summary [mode_slack_lines $build/6_2_eco.odb $build/6_2_eco.spef] $repair_view]
