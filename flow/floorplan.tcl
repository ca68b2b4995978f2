# Floorplan of the write data buffer

source [file dirname [info script]]/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(SYNTH_TOP)
read_constraints
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set line_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeregfile_128x64 { lappend line_macros $inst }
      fakeregfile_32x46 { lappend tag_macros $inst }
      default { utl::error FLW 10 "unexpected macro [$inst getName] of [$master getName]" }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $line_macros] != 18 || [llength $tag_macros] != 4} {
  utl::error FLW 11 "found [llength $line_macros] line and [llength $tag_macros] tag macros, expected 18 and 4"
}

# Size the core for the starting utilization, inside a die that stands 1.6:1
# north to south, on whole rows and sites. The die width w solves
# (w - 2 m) (a w - 2 m) = core area, for margin m and aspect a.
set utilization $::env(FP_UTILIZATION)
set aspect $::env(FP_ASPECT)
set margin $::env(FP_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $margin * (1 + $aspect)}]
set constant [expr {4 * $margin * $margin - $core_area}]
set die_width [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {round(($die_height / $aspect - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, target utilization %.0f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "Floorplan: core %.3f x %.3f um (%.0f um2), margin %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $margin]
puts [format "Floorplan: utilization %.2f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the synthesized cell area in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Read slice, group and bank from the generate indices in a macro's name
proc name_index {inst key} {
  if {![regexp "${key}\[^0-9/\]*(\[0-9\]+)" [$inst getName] -> index]} {
    return -1
  }
  return $index
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Line macro geometry
set line_master [[lindex $line_macros 0] getMaster]
set macro_width [expr {double([$line_master getWidth]) / $dbu}]
set macro_height [expr {double([$line_master getHeight]) / $dbu}]
set channel [snap $::env(FP_CHANNEL) $site_width]
set structure_width [expr {2 * $macro_width + $channel}]
set halo $::env(FP_MACRO_HALO)

# Split the width left by both structures into west, middle and east bands
set free_width [expr {$core_width - 2 * $structure_width}]
set west_width [snap [expr {$free_width * $::env(FP_WEST_SHARE)}] $site_width]
set middle_width [snap [expr {$free_width * $::env(FP_MIDDLE_SHARE)}] $site_width]
set east_width [expr {$free_width - $west_width - $middle_width}]
puts [format "Floorplan: bands west %.2f, structure %.2f, middle %.2f, structure %.2f, east %.2f um" \
  $west_width $structure_width $middle_width $structure_width $east_width]
if {$east_width < $west_width / 2} {
  utl::error FLW 12 "core too narrow for both macro structures"
}

# Stand both structures on the south edge of the core. The M4 track pitch
# divides the margin and the macro height, so every stacked macro keeps its
# pins on track.
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set west_x [expr {$core_x + $west_width}]
set east_x [expr {$west_x + $structure_width + $middle_width}]
set rows_west 5
if {$rows_west * $macro_height > $core_height} {
  utl::error FLW 13 "core height [format %.2f $core_height] um is below the west structure"
}

# Place slice j in row j of the west structure and slice j+4 in row j of the
# east one, the mask in row 4 of the west structure. Group 0 stands west of
# the channel mirrored, group 1 east of it, so that all pins face the channel.
foreach inst $line_macros {
  set group [name_index $inst $::env(FP_GROUP_KEY)]
  if {[string match "*$::env(FP_MASK_KEY)*" [$inst getName]]} {
    set slice 8
  } else {
    set slice [name_index $inst $::env(FP_SLICE_KEY)]
  }
  if {$group < 0 || $group > 1 || $slice < 0 || $slice > 8} {
    utl::error FLW 14 "cannot read slice and group from [$inst getName]"
  }
  if {$slice == 8} {
    set row 4
    set x0 $west_x
  } elseif {$slice < 4} {
    set row $slice
    set x0 $west_x
  } else {
    set row [expr {$slice - 4}]
    set x0 $east_x
  }
  set y [expr {$core_y + $row * $macro_height}]
  if {$group == 0} {
    place_at $inst $x0 $y MY
  } else {
    place_at $inst [expr {$x0 + $macro_width + $channel}] $y R0
  }
  puts [format "Macro %-36s slice %d group %d row %d at %.3f %.3f %s" [$inst getName] \
    $slice $group $row [expr {[[$inst getBBox] xMin] / double($dbu)}] $y [$inst getOrient]]
}

# Place the tag macros as two facing columns in the north-west corner, bank
# b in column b mod 2 and row b/2 from the north. Their channel fills the
# west band, so that no thin rows remain beside the west structure.
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]
set tag_channel [expr {$west_width - 2 * $tag_width}]
puts [format "Floorplan: tag channel %.3f um" $tag_channel]
if {$tag_channel < 4.0} {
  utl::error FLW 19 "west band too narrow for the tag macros"
}
set core_top [expr {$core_y + $core_height}]

# Keep the tag macros on the M4 track pitch, so that their pins are on track
set track 0.048
foreach inst $tag_macros {
  set bank [name_index $inst $::env(FP_BANK_KEY)]
  if {$bank < 0 || $bank > 3} {
    utl::error FLW 15 "cannot read the bank from [$inst getName]"
  }
  set y [expr {floor(($core_top - ($bank / 2 + 1) * $tag_height) / $track) * $track}]
  if {$bank % 2 == 0} {
    place_at $inst $core_x $y MY
  } else {
    place_at $inst [expr {$core_x + $tag_width + $tag_channel}] $y R0
  }
  puts [format "Macro %-36s bank %d at %.3f %.3f %s" [$inst getName] $bank \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] $y [$inst getOrient]]
}

# Cut rows around the macros and add taps, endcaps included
tapcell -distance $::env(FP_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Fix the dividers and clock muxes at the centre of the core, where the
# three trees start, one cell a row on free sites
set centre_x [expr {$core_x + $core_width / 2}]
set centre_row [expr {int($core_height / 2 / $row_height)}]
set offset 0
foreach name $::env(FP_CLOCK_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 20 "no clock cell $name"
  }
  set width [[$inst getMaster] getWidth]
  set y [expr {round(($core_y + ($centre_row + $offset) * $row_height) * $dbu)}]
  set x [expr {round(round($centre_x / $site_width) * $site_width * $dbu)}]
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && [$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      set x [$box xMax]
    }
  }
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 21 "no row for clock cell $name at the centre"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Clock cell %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set offset [expr {$offset >= 0 ? -$offset - 1 : -$offset}]
}

# Limit cell density in the channels. Full channels crowd the routes to the
# macro pins at their mouths. The blockages are soft, because the detailed
# placer takes any other blockage as hard and would empty the channels of
# their read registers.
foreach x0 [list $west_x $east_x] rows [list $rows_west 4] {
  set x1 [expr {$x0 + $macro_width + $halo}]
  set x2 [expr {$x0 + $macro_width + $channel - $halo}]
  set y2 [expr {$core_y + $rows * $macro_height}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $::env(FP_CHANNEL_DENSITY)
  $blockage setSoft
  puts [format "Blockage: channel %.3f %.3f %.3f %.3f at %s%% density" \
    $x1 $core_y $x2 $y2 $::env(FP_CHANNEL_DENSITY)]
}

# Place a list of pins evenly along one edge between two positions
proc place_edge_pins {names edge layer from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      set name [string map {[ \\[ ] \\]} $name]
      set port [[ord::get_db_block] findBTerm $name]
    }
    if {$port eq "NULL"} {
      utl::error FLW 16 "no port $name"
    }
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

lassign $::env(FP_PIN_LAYERS_H) layer_h1 layer_h2
lassign $::env(FP_PIN_LAYERS_V) layer_v1 layer_v2

# Pin ingress and forwarding lane j at the height of row j, byte by byte
for {set lane 0} {$lane < 4} {incr lane} {
  set ingress {}
  set forward {}
  for {set byte [expr {8 * $lane}]} {$byte < 8 * $lane + 8} {incr byte} {
    lappend ingress {*}[bus fe_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "fe_strb\[$byte\]"
    lappend forward {*}[bus fwd_data [expr {8 * $byte}] [expr {8 * $byte + 7}]] "fwd_strb\[$byte\]"
  }
  set y0 [expr {$core_y + $lane * $macro_height}]
  set y1 [expr {$y0 + $macro_height}]
  place_edge_pins $ingress west $layer_h1 $y0 $y1
  place_edge_pins $forward west $layer_h2 $y0 $y1
  puts [format "Pins: lane %d west from %.3f to %.3f" $lane $y0 $y1]
}

# Pin ingress and forwarding control at the height of the mask row
set y0 [expr {$core_y + 4 * $macro_height}]
set y1 [expr {$y0 + $macro_height}]
place_edge_pins [list fe_valid fe_ready fe_half {*}[bus fe_addr 0 27]] west $layer_h1 $y0 $y1
place_edge_pins [list fwd_valid fwd_half {*}[bus fwd_tag 0 3]] west $layer_h2 $y0 $y1

# Pin DFI along the east structure, leaving the middle of the east edge to
# clk_ck and clk_sync
set middle [expr {$die_height / 2}]
set gap 1.0
set y0 $core_y
set y1 [expr {$core_y + 4 * $macro_height}]
set write_low {}
set write_high {}
set read_low {}
set read_high {}
for {set byte 0} {$byte < 16} {incr byte} {
  set write [list {*}[bus dfi_wrdata [expr {8 * $byte}] [expr {8 * $byte + 7}]] "dfi_wrdata_dmi\[$byte\]"]
  set read [list {*}[bus dfi_rddata [expr {8 * $byte}] [expr {8 * $byte + 7}]] "dfi_rddata_dmi\[$byte\]"]
  if {$byte < 8} {
    lappend write_low {*}$write
    lappend read_low {*}$read
  } else {
    lappend write_high {*}$write
    lappend read_high {*}$read
  }
}
lappend write_low dfi_wrdata_en
lappend read_low dfi_rddata_valid
set read_high [linsert $read_high 0 dfi_rddata_merge]
if {$y1 < $middle + 10 || $y0 > $middle - 10} {
  utl::error FLW 17 "the middle of the east edge is not beside the east structure"
}
place_edge_pins $write_low east $layer_h1 $y0 [expr {$middle - $gap}]
place_edge_pins $read_low east $layer_h2 $y0 [expr {$middle - $gap}]
place_edge_pins $write_high east $layer_h1 [expr {$middle + $gap}] $y1
place_edge_pins $read_high east $layer_h2 [expr {$middle + $gap}] $y1
place_edge_pins clk_ck east $layer_h2 [expr {$middle - $gap}] [expr {$middle + $gap}]
place_edge_pins clk_sync east $layer_h1 [expr {$middle - $gap}] [expr {$middle + $gap}]

# Pin the scheduler link above the tag match and entries, the register port
# and its clock above the east half, rst_n at the middle
set scheduler {}
foreach port [$block getBTerms] {
  if {[string match sch_* [$port getName]]} {
    lappend scheduler [$port getName]
  }
}
set scheduler [lsort -dictionary $scheduler]
set register [list clk_cfg cfg_rst_n cfg_req cfg_we {*}[bus cfg_addr 0 5] cfg_ack]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend register "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]"
}
set x_middle [expr {$die_width / 2}]
place_edge_pins $scheduler north $layer_v1 $core_x [expr {$x_middle - $gap}]
place_edge_pins rst_n north $layer_v1 [expr {$x_middle - $gap}] [expr {$x_middle + $gap}]
place_edge_pins $register north $layer_v1 [expr {$x_middle + $gap}] [expr {$core_x + $core_width}]

# Pin scan and test at the middle of the south edge
set test [list test_mode scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $test south $layer_v1 [expr {$x_middle - 10}] [expr {$x_middle + 10}]

# Fail on any port left without a side
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 18 "ports without a side: [lrange $unplaced 0 9]"
}

check_macros
report_cell_counts
write_stage 2_floorplan
