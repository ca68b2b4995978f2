# Back-end procedures

source [file dirname [info script]]/clock_tree.tcl

# A cell's master, place and orientation, and a net's pins, to compare
# before and after a repair
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Set the routing layers and the global router's capacity on each
proc route_layers {} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Count the markers in a detailed router's report
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}


proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create a clock buffer named name, with an output net of its own named
# name_net, driving loads from input_net, placed at x y in database units
proc new_clock_buffer {master name input_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The next name prefix_N that neither a cell nor a net of the design has,
# counting on from the global counter named index
proc free_clock_name {prefix index} {
  upvar #0 $index counter
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_$counter] ne "NULL" || [$block findNet ${prefix}_${counter}_net] ne "NULL"} {
    incr counter
  }
  set name ${prefix}_$counter
  incr counter
  return $name
}

# Drive the clock pins that lie far from their clock driver from a new buffer
# at their centre, so that no register or macro sees the slew of a long leaf
# wire. Where the driver is a buffer, the new buffer is its sibling on the
# same input net. A buffer behind the leaf added a stage, and its pins came
# 30 ps after the rest of the tree. Clock gates are left out, because a
# buffer in front of a gate moved to its registers adds a stage to the whole
# gated tree. Returns the number of buffers added.
set ::clock_leaf_index 0

proc repair_clock_leaves {reach cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      if {$distance > $reach * $dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $far {
      lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    # Where every load of a buffer's net lies far, move the buffer to them.
    # A sibling would take every pin and leave the buffer driving nothing.
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    if {[llength $far] == $loads && [is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      lassign [box_centre [$inst getBBox]] centre_x centre_y
      lassign [$inst getLocation] location_x location_y
      $inst setLocation [expr {$x - ($centre_x - $location_x)}] [expr {$y - ($centre_y - $location_y)}]
      continue
    }
    set input_net $net
    if {[is_buffer [$driver getInst]]} {
      set input_net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
    }
    new_clock_buffer $master [free_clock_name clock_leaf ::clock_leaf_index] $input_net $far $x $y
    incr added
  }
  return $added
}

# Upsize each clock buffer or gate whose loads see more slew than the target
# at the slow corner, one size a round, until none is over. Each family lists
# a cell's sizes from small to large. Returns the number of cells upsized.
proc size_clock_drivers {target families} {
  set block [ord::get_db_block]
  set upsized 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set larger ""
      foreach family $families {
        set index [lsearch -exact $family $master]
        if {$index >= 0 && $index < [llength $family] - 1} {
          set larger [lindex $family [expr {$index + 1}]]
        }
      }
      if {$larger eq ""} {
        continue
      }
      set worst 0.0
      foreach iterm [net_loads $net] {
        set pin [sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst > $target} {
        $inst swapMaster [[ord::get_db] findMaster $larger]
        incr changed
      }
    }
    puts "Clock driver sizing round $round: $changed upsized"
    if {$changed == 0} {
      break
    }
    incr upsized $changed
    estimate_parasitics -placement
  }
  return $upsized
}

# Split each clock net whose driver is already the largest of its family and
# whose loads still see more slew than the target at the slow corner. The
# loads are halved along the longer side of their box, and each half gets a
# new buffer at its middle, driven by the net. A load that is alone, on its
# net or in its half, gets a buffer halfway to it instead. Every load of a
# split net gains the same stage, save one: a clock buffer or gate that is
# alone in its half and lies within reach (um, driver to load) of the net's
# driver stays on the net. A split buffer in front of it would share no load
# and repeat no long wire; it would only add a stage, which the padding
# below that load then has to match on every other branch. In release 1.4
# the second split of a net with two clock buffers, one 78 um and one 30 um
# from its driver, made a split buffer for each, and the one in front of the
# near buffer lay on the clk_ck tree's latest path (run record *Tree stage,
# release 1.5*). The far one repeats its wire. A net that drives a register
# or macro clock pin is split over leaf_target instead. Nets named in skip
# are left alone. Returns the number of nets that gained a split buffer.
set ::clock_half_index 0

# Whether a load of a clock net is a clock buffer or gate: it drives a clock
# net and is neither a register nor a macro
proc is_clock_stage {iterm} {
  set inst [$iterm getInst]
  set output [output_net $inst]
  return [expr {![[$inst getMaster] isBlock] && ![is_register $inst] &&
                $output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

proc split_clock_nets {target leaf_target families cell reach {skip {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set largest [lmap family $families {lindex $family end}]
  set candidates {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net getName] in $skip ||
        [[[$driver getInst] getMaster] getName] ni $largest} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0} {
      continue
    }
    set worst 0.0
    set limit $target
    foreach iterm $loads {
      set pin [sta_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {[[$inst getMaster] isBlock] || ([is_register $inst] && ($output eq "NULL" || [$output getSigType] ne "CLOCK"))} {
        set limit $leaf_target
      }
    }
    if {$worst > $limit} {
      lappend candidates $net
    }
  }
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  foreach net $candidates {
    lassign [box_centre [[[$net getFirstOutput] getInst] getBBox]] driver_x driver_y
    set added 0
    set points {}
    foreach iterm [net_loads $net] {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    if {[llength $points] == 1} {
      set halves [list $points]
    } else {
      set halves [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]]
    }
    foreach half $halves {
      set x 0
      set y 0
      foreach point $half {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $half]}]
      set y [expr {$y / [llength $half]}]
      if {[llength $half] == 1} {
        set iterm [lindex $half 0 2]
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        if {[llength $halves] == 2 && [is_clock_stage $iterm] && $distance <= $reach} {
          puts [format "Clock net split: %s stays on %s, %.1f um from its driver" \
            [[$iterm getInst] getName] [$net getName] $distance]
          continue
        }
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      new_clock_buffer $master [free_clock_name clock_half ::clock_half_index] $net \
        [lmap point $half {lindex $point 2}] $x $y
      set added 1
    }
    incr split $added
  }
  return $split
}
