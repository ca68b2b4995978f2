# Floorplan and scan check

set odb $::env(CHECK_ODB)
puts "check_floorplan: reading $odb"
if {![file exists $odb]} {
  puts "check_floorplan: FAIL, no database $odb"
  exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name misses detail} {
  if {[llength $misses] == 0} {
    puts [format "check_floorplan: %-22s PASS  %s" $name $detail]
    return
  }
  incr ::failures
  puts [format "check_floorplan: %-22s FAIL  %d misses" $name [llength $misses]]
  foreach miss [lrange $misses 0 9] {
    puts "    $miss"
  }
}

proc name_index {name key} {
  if {![regexp "${key}\[^0-9/\]*(\[0-9\]+)" $name -> index]} {
    return -1
  }
  return $index
}

# Sort the macros by slice, group and bank
set line_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set group [name_index [$inst getName] $::env(FP_GROUP_KEY)]
      if {[string match "*$::env(FP_MASK_KEY)*" [$inst getName]]} {
        set slice 8
      } else {
        set slice [name_index [$inst getName] $::env(FP_SLICE_KEY)]
      }
      dict set line_macros $slice $group $inst
    }
    fakeregfile_32x46 {
      dict set tag_macros [name_index [$inst getName] $::env(FP_BANK_KEY)] $inst
    }
  }
}

# Check utilization against the synthesized area kept by the floorplan
set misses {}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
  lappend misses "no synth_cell_area property in the database"
  set detail ""
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set start [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
  set target [expr {100.0 * $::env(FP_UTILIZATION)}]
  if {abs($start - $target) > 1.0} {
    lappend misses [format "starting utilization %.2f%%, target %.0f%%" $start $target]
  }
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {abs($aspect - $::env(FP_ASPECT)) > 0.01} {
    lappend misses [format "die aspect %.3f, target %.3f" $aspect $::env(FP_ASPECT)]
  }
  set detail [format "starting %.2f%%, die %.3f x %.3f um (%.3f:1)" $start [um [$die dx]] [um [$die dy]] $aspect]
}
verdict utilization $misses $detail

# Check the line macros by slice: two facing columns per structure, slice j
# in row j of the west structure, slice j+4 in row j of the east one, the
# mask in row 4 of the west structure
set misses {}
set count 0
for {set slice 0} {$slice <= 8} {incr slice} {
  foreach group {0 1} {
    if {![dict exists $line_macros $slice $group]} {
      lappend misses "no line macro for slice $slice group $group"
    } else {
      incr count
    }
  }
}
if {[llength $misses] == 0} {
  set height [um [[[dict get $line_macros 0 0] getMaster] getHeight]]
  set width [um [[[dict get $line_macros 0 0] getMaster] getWidth]]
  set base [um [[[dict get $line_macros 0 0] getBBox] yMin]]
  set west_x [um [[[dict get $line_macros 0 0] getBBox] xMin]]
  set east_x [um [[[dict get $line_macros 4 0] getBBox] xMin]]
  for {set slice 0} {$slice <= 8} {incr slice} {
    if {$slice == 8} {
      set row 4
      set x0 $west_x
    } else {
      set row [expr {$slice % 4}]
      set x0 [expr {$slice < 4 ? $west_x : $east_x}]
    }
    foreach group {0 1} {
      set box [[dict get $line_macros $slice $group] getBBox]
      set x [expr {$x0 + $group * ($width + $::env(FP_CHANNEL))}]
      set y [expr {$base + $row * $height}]
      if {abs([um [$box xMin]] - $x) > 0.5 || abs([um [$box yMin]] - $y) > 0.01} {
        lappend misses [format "slice %d group %d at %.3f %.3f, expected row %d at %.3f %.3f" \
          $slice $group [um [$box xMin]] [um [$box yMin]] $row $x $y]
      }
    }
  }
  if {$east_x <= $west_x + 2 * $width + $::env(FP_CHANNEL)} {
    lappend misses "east structure does not stand east of the west structure"
  }
}
verdict macro_rows $misses "$count line macros in 5 west and 4 east rows"

# Check that every macro is R0 or MY with its pins facing its partner
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        return west
      }
      return east
    }
  }
  return none
}

set misses {}
set pairs {}
dict for {slice groups} $line_macros {
  lappend pairs [dict get $groups 0] [dict get $groups 1]
}
for {set bank 0} {$bank < 4} {incr bank 2} {
  if {[dict exists $tag_macros $bank] && [dict exists $tag_macros [expr {$bank + 1}]]} {
    lappend pairs [dict get $tag_macros $bank] [dict get $tag_macros [expr {$bank + 1}]]
  } else {
    lappend misses "tag macros $bank and [expr {$bank + 1}] missing"
  }
}
foreach {west east} $pairs {
  foreach inst [list $west $east] side {east west} {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend misses "[$inst getName] in [$inst getOrient]"
    }
    if {[pin_side $inst] ne $side} {
      lappend misses "[$inst getName] has its pins on the [pin_side $inst] edge, away from the channel"
    }
  }
  if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
    lappend misses "[$west getName] does not stand west of [$east getName]"
  }
}
verdict macro_orientation $misses "[expr {[llength $pairs] / 2}] facing pairs"

# Check halos and channel keep-outs: no rows within the halo of a macro, and
# a partial blockage in each line channel
set misses {}
set halo [expr {round($::env(FP_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo - 1 && [$area xMax] > [$box xMin] - $halo + 1 &&
        [$area yMin] < [$box yMax] + $halo - 1 && [$area yMax] > [$box yMin] - $halo + 1} {
      lappend misses "row [$row getName] inside the halo of [$inst getName]"
      break
    }
  }
}
set blockages 0
foreach structure {0 4} {
  if {![dict exists $line_macros $structure 0]} {
    continue
  }
  set x0 [[[dict get $line_macros $structure 0] getBBox] xMax]
  set x1 [[[dict get $line_macros $structure 1] getBBox] xMin]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] >= $x0 && [$area xMax] <= $x1 &&
        [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $::env(FP_CHANNEL_DENSITY)} {
      set found 1
      incr blockages
    }
  }
  if {!$found} {
    lappend misses "no partial blockage in the channel of slice $structure"
  }
}
verdict keepouts $misses "halo $::env(FP_MACRO_HALO) um, $blockages channel blockages"

# Check the side of every port, and the lanes of fe_ and fwd_ at their rows
proc port_side {port} {
  set box [$port getBBox]
  if {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}

set misses {}
set sides {
  fe_* west fwd_* west dfi_* east clk_ck east clk_sync east
  sch_* north cfg_* north clk_cfg north rst_n north
  test_mode south scan_en south scan_in* south scan_out* south
}
set counted 0
foreach port [$block getBTerms] {
  set name [string map {\\ ""} [$port getName]]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set expected none
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend misses "$name is not placed"
    continue
  }
  set side [port_side $port]
  if {$side ne $expected} {
    lappend misses "$name on the $side edge, expected $expected"
  }
  incr counted
  if {[regexp {^(fe_data|fwd_data)\[([0-9]+)\]$} $name -> bus bit] ||
      [regexp {^(fe_strb|fwd_strb)\[([0-9]+)\]$} $name -> bus byte]} {
    set lane [expr {[info exists bit] ? $bit / 64 : $byte / 8}]
    unset -nocomplain bit byte
    if {[dict exists $line_macros $lane 0]} {
      set row [[dict get $line_macros $lane 0] getBBox]
      set y [[$port getBBox] yMin]
      if {$y < [$row yMin] || $y > [$row yMax]} {
        lappend misses [format "%s at y %.3f, outside row %d (%.3f to %.3f)" $name [um $y] $lane \
          [um [$row yMin]] [um [$row yMax]]]
      }
    }
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {clk_ck clk_sync} {
  set port [$block findBTerm $name]
  if {$port ne "NULL" && abs([[$port getBBox] yMin] - $middle) > 2 * $dbu} {
    lappend misses "$name is not at the middle of the east edge"
  }
}
verdict pin_sides $misses "$counted ports, lanes at rows 0 to 3"

# Check that every flop is a scan flop. The reset synchronizers and the
# divider flops are the exceptions: ASAP7 has no scan flop with an
# asynchronous clear, and the dividers keep running in shift mode.
set misses {}
set flops 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan
    continue
  }
  set allowed [string match DFFASRHQN* $master]
  foreach pattern $::env(CHECK_NONSCAN_FLOPS) {
    if {[string match $pattern [$inst getName]]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend misses "[$inst getName] is a $master"
  }
}
set chain_file [file dirname $odb]/scan_chains.txt
set chains "not stitched yet"
if {[file exists $chain_file]} {
  set channel [open $chain_file]
  set headers [regexp -all -inline -line {^# chain ([0-9]+) clock (\S+) length ([0-9]+).*$} [read $channel]]
  close $channel
  set stitched 0
  set count 0
  foreach {line chain clock length} $headers {
    incr stitched $length
    incr count
  }
  if {$count != 8} {
    lappend misses "$count chains in $chain_file, expected 8"
  }
  if {$stitched != $scan} {
    lappend misses "$stitched flops on chains, $scan scan flops"
  }
  set chains "$count chains holding $stitched flops"
}
verdict chains $misses "$scan of $flops flops are scan flops, $chains"

# Check the routing layers: ports, any wire, and the flow's layer settings
# within M2 to M7
set misses {}
set allowed {M2 M3 M4 M5 M6 M7}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] ni {POWER GROUND} && $layer ni $allowed} {
        lappend misses "port [$port getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $allowed} {
      lappend misses "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
foreach setting {FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS} {
  lassign [split $::env($setting) -] bottom top
  if {$bottom ni $allowed || $top ni $allowed} {
    lappend misses "$setting = $::env($setting) leaves M2 to M7"
  }
}
verdict routing_layers $misses "signals $::env(FLOW_SIGNAL_LAYERS), clocks $::env(FLOW_CLOCK_LAYERS)"

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
