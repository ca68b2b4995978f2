# Shared set-up for OpenROAD stages

set_thread_count $::env(FLOW_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

suppress_message STA 1212

# The corners that a session loads: both, or one alone where a repair must
# see each corner's clock latency on its own (see repair_hold)
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
}

# The macros have a typical view only, so it serves both corners. The SDC
# derates it.
proc read_timing_views {} {
  global platform
  set lib $platform/lib/NLDM
  define_corners {*}$::corners
  foreach {corner tag} {ss SS ff FF} {
    if {$corner ni $::corners} {
      continue
    }
    foreach vt $::env(FLOW_VT) {
      read_liberty -corner $corner $lib/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib/fakeregfile_128x64.lib
    read_liberty -corner $corner $lib/fakeregfile_32x46.lib
  }
}

# Stop on any SDC object that matches nothing, since STA only warns and then
# drops the constraint.
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set misses [regexp -all -line {not found|no valid objects} $log]
    if {$misses > 0} {
      utl::error FLW 1 "$misses constraints in $sdc match nothing"
    }
  }
  foreach name $::env(FLOW_FREE_PORTS) {
    unset_case_analysis [get_ports $name]
  }
}

# Estimate wires per um as the global router lays them out on the placed
# design. Signal nets over 20 um came out 1.27 times their Steiner length.
# The clock value serves the nets above the leaves. It was fitted when clock
# nets were routed on M5 to M7 only, with a via stack at each end. Leaf nets
# take the signal value.
proc set_parasitic_model {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -resistance 0.0416 -capacitance 0.216
  set_wire_rc -clock -resistance 0.038 -capacitance 0.222
}

proc load_stage {odb} {
  read_db $odb
  read_timing_views
  read_constraints
  set_parasitic_model
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

# Repair hold with the delay cells freed, on one class of paths: all of
# them, registers (between registers and macros, ports left out) or ports
# (from inputs and to outputs). The class's exceptions stay for the rest
# of the session, since removing them (unset_path_exceptions) grew one
# session past 43 GB; the stage reports then say so.
# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, and the repair mends
# misses that one corner alone doesn't have: on the fourth closing run's
# tree, 1,841 endpoints missed with both corners loaded and 1,179 at the
# fast corner alone. Register paths are therefore repaired with one corner
# loaded, each in turn, and port paths with both, since their repair at the
# fast corner alone broke setup at the slow corner on 43 DFI port paths
# (-109 ps). On that tree the split took 1,281 hold buffers where one repair
# of every path at both corners took 2,134, and hold and setup were met at
# each corner read alone.
proc hold_exceptions {class} {
  set exceptions {}
  switch $class {
    all {}
    registers {
      lappend exceptions [list -from [all_inputs]] [list -to [all_outputs]]
    }
    ports {
      set registers [all_registers]
      lappend exceptions [list -from $registers -to $registers]
      set macros [get_cells -quiet -filter "is_macro == 1" *]
      if {[llength $macros] > 0} {
        lappend exceptions [list -from $registers -to $macros] [list -from $macros -to $registers]
      }
    }
    default {
      utl::error FLW 70 "unknown class of hold paths: $class"
    }
  }
  foreach exception $exceptions {
    set_false_path -hold {*}$exception
  }
}

# Mark every clock net dont_touch, or clear the mark, around the repairs
# after the tree stage, so that no repair buffers or resizes a clock net.
# The mark must be cleared again, because the database keeps it and a
# dont_touch net takes no new connection (ODB-0370).
proc keep_clock_nets {flag} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch $flag
    }
  }
}

proc repair_hold {margin {class all}} {
  hold_exceptions $class
  unset_dont_use $::env(CTS_HOLD_CELLS)
  keep_clock_nets 1
  repair_timing -hold -hold_margin $margin \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
  keep_clock_nets 0
  set_dont_use $::env(CTS_HOLD_CELLS)
  if {$class ne "all"} {
    set ::hold_class $class
  }
}

# Legalize with the flow's padding and check the result. With -retry a
# placement that fails is tried again with a wider search, and with -mirror
# cells are flipped to shorten their wires before the check.
proc legalize {args} {
  set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
  if {"-retry" in $args} {
    if {[catch {detailed_placement} message]} {
      puts "Detailed placement: $message, trying again with a wider search"
      detailed_placement -max_displacement $::env(CTS_PLACE_DISPLACEMENT)
    }
  } else {
    detailed_placement
  }
  if {"-mirror" in $args} {
    optimize_mirroring
  }
  check_placement -verbose
}

# Fail on a supply pin that is on no net or on a net of the wrong kind
proc check_supply_pins {} {
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr misses
        if {$misses <= 10} {
          puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  puts "Supply pins: $misses unconnected"
  if {$misses > 0} {
    utl::error FLW 2 "$misses supply pins are unconnected"
  }
}

# Fail on a macro outside the core, off the grid, overlapping another, or in
# an orientation that turns its pins away from a vertical edge
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set misses 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    set where [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  macro $name lies outside the core"
      incr misses
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "  macro $name is off the manufacturing grid"
      incr misses
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "  macro $name has orientation [$inst getOrient]"
      incr misses
    }
    if {![$inst isFixed]} {
      puts "  macro $name is not fixed"
      incr misses
    }
    foreach {other other_box} $boxes {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "  macro $name overlaps $other"
        incr misses
      }
    }
    lappend boxes $name $where
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed, $misses illegal"
  if {$misses > 0} {
    utl::error FLW 3 "$misses illegal macro placements"
  }
}

# Fail on any timing endpoint that no constraint reaches
proc check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 4 "unconstrained endpoints, unclocked registers or bad generated clocks"
  }
  puts "Endpoints: every endpoint constrained, every register clocked"
}

proc report_cell_counts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set macros 0
  set taps 0
  set buffers 0
  set flops 0
  set scan_flops 0
  set area 0.0
  set macro_area 0.0
  array set flavor {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr flavor($vt)
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr flops
      if {[string match SDF* $name]} {
        incr scan_flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "Cells: %d standard cells, %d buffers, %d flops (%d scan), %d taps, %d macros" \
    $cells $buffers $flops $scan_flops $taps $macros]
  puts [format "Flavors: LVT %d, RVT %d, SLVT %d (%.1f%%)" $flavor(L) $flavor(R) $flavor(SL) \
    [expr {100.0 * $flavor(SL) / max($cells, 1)}]]
  puts [format "Area: %.0f um2 of cells, %.0f um2 of macros, core %.0f um2" $area $macro_area $core_area]
  puts [format "Utilization: %.1f%%" [expr {100.0 * ($area + $macro_area) / $core_area}]]
}

# Sum the negative slack of each endpoint that a clock captures, at one
# corner, from every clock or from one. Path groups follow the capture clock.
proc clock_slack {clock scene delay {from ""}} {
  set launch {}
  if {$from ne ""} {
    set launch [list -from [get_clocks $from]]
  }
  set worst ""
  set total 0.0
  set paths [find_timing_paths {*}$launch -path_group $clock -path_delay $delay -scenes $scene \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    set total [expr {$total + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set path [lindex [find_timing_paths {*}$launch -path_group $clock -path_delay $delay -scenes $scene] 0]
    if {$path ne ""} {
      set worst [expr {[$path slack] * 1e12}]
    }
  }
  return [list $worst $total [llength $paths]]
}

# Write the stage's report: cell counts, any extra lines, slack per clock,
# worst paths
proc report_stage {name {lines {}}} {
  global reports
  set file $reports/$name.rpt
  sta::redirect_file_begin $file
  puts "Stage $name"
  puts ""
  report_cell_counts
  if {[info exists ::hold_class]} {
    puts "Hold below: [string trimright $::hold_class s] paths only, as repaired in this session"
  }
  foreach line $lines {
    puts $line
  }
  puts ""
  puts [format "%-8s %-6s %-6s %10s %12s %10s" clock corner check "WNS (ps)" "TNS (ps)" failing]
  foreach scene $::corners {
    foreach delay {max min} {
      foreach clock [all_clocks] {
        lassign [clock_slack [get_name $clock] $scene $delay] worst total count
        if {$worst eq ""} {
          set worst "none"
        } else {
          set worst [format %.1f $worst]
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts [format "%-8s %-6s %-6s %10s %12.1f %10d" [get_name $clock] $scene $check $worst $total $count]
      }
    }
  }
  puts ""
  # Break setup down at the slowest corner loaded
  set slow [lindex $::corners 0]
  puts "Setup at $slow by clock pair"
  puts [format "%-8s %-8s %10s %12s %10s" from to "WNS (ps)" "TNS (ps)" failing]
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      lassign [clock_slack [get_name $to] $slow max [get_name $from]] worst total count
      if {$worst ne ""} {
        puts [format "%-8s %-8s %10.1f %12.1f %10d" [get_name $from] [get_name $to] $worst $total $count]
      }
    }
  }
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      set group [get_name $to]
      set paths [find_timing_paths -from $from -path_group $group -path_delay max -scenes $slow]
      if {[llength $paths] == 0} {
        continue
      }
      puts ""
      puts "Worst setup path from [get_name $from] to $group at $slow"
      report_checks -from $from -path_group $group -path_delay max -scenes $slow -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
    }
  }
  sta::redirect_file_end
  puts "Report: $file"
}

# Route in detail, then repair antennas and route the repaired nets again.
# The DRC report, antenna report and maze log take the stage's name.
proc route_in_detail {name} {
  global build reports
  set route_args [list -output_drc $reports/${name}_drc.rpt -output_maze $build/${name}_maze.log -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $reports/${name}_antennas.rpt]
    puts "Antennas: $violations nets in violation"
    if {$violations == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
}
