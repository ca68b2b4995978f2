# Clock slew on the final layout

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/timing_session.tcl

set report clock_slew

set odb [expr {[info exists ::env(CLOCK_SLEW_ODB)] ? $::env(CLOCK_SLEW_ODB) : "$build/6_final.odb"}]
set work [expr {[info exists ::env(CLOCK_SLEW_WORK)] ? $::env(CLOCK_SLEW_WORK) : "$build/clock_slew"}]
set modes [expr {[info exists ::env(CLOCK_SLEW_MODES)] ? $::env(CLOCK_SLEW_MODES) :
                 {func constraints/wdb_func.sdc shift constraints/wdb_shift.sdc}}]
set jobs [expr {[info exists ::env(CLOCK_SLEW_JOBS)] ? $::env(CLOCK_SLEW_JOBS) : 2}]
set corners {ss ff}
set spef $work/layout.spef

proc to_ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Extract the routed layout once, since every corner and mode reads the same
# wires
proc extract {odb spef} {
  puts "clock_slew: reading $odb"
  read_db $odb
  lassign [unrouted_clock_nets] clock_nets unrouted
  if {$clock_nets == 0} {
    fail "$odb has no clock net"
  }
  if {[llength $unrouted] > 0} {
    fail "[llength $unrouted] of $clock_nets clock nets are not routed, for example [lindex $unrouted 0]"
  }
  puts "clock_slew: extracting parasitics of $clock_nets clock nets and the rest"
  extract_layout $spef
  puts "clock_slew: wrote $spef"
}

# Find the timer's pin of a database pin. Brackets in a name are escaped,
# since get_pins reads them as a pattern.
proc db_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    fail "no single pin $name in the timer"
  }
  return $pin
}

proc add_clock_pin {network_name pin clock} {
  upvar $network_name network
  set name [get_full_name $pin]
  if {[dict exists $network $name]} {
    lassign [dict get $network $name] pin clocks
  } else {
    set clocks {}
  }
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
  dict set network $name [list $pin $clocks]
}

# Add the path from each divider register to the mux behind its divided
# clock. The timer does not count these pins as clock network, because the
# generated clock starts at the mux, but they carry its edges.
proc divider_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set source [get_full_name [get_property $clock sources]]
    set mux [$block findInst [file dirname $source]]
    if {$mux eq "NULL"} {
      fail "[get_name $clock] starts at $source, on no cell"
    }
    set paths 0
    foreach input [signal_inputs $mux] {
      set path [list $input]
      set next $input
      for {set step 0} {$step < 8} {incr step} {
        set net [$next getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
          break
        }
        set driver [$net getFirstOutput]
        lappend path $driver
        set inst [$driver getInst]
        if {[is_register $inst]} {
          foreach iterm $path {
            lappend found [db_pin $iterm] [get_name $clock]
          }
          incr paths
          break
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
          break
        }
        set next [lindex $inputs 0]
        lappend path $next
      }
    }
    if {$paths != 1} {
      fail "[get_name $clock] has $paths divider registers behind [$mux getName], not one"
    }
  }
  return $found
}

# Find the lowest limit that the SDC sets on the clock paths of these
# clocks, for one transition, or nothing
proc clock_limit {clocks transition} {
  set limit ""
  foreach record $::clock_limits {
    lassign $record clock edges value
    if {$clock ni $clocks || ($edges ne "rise_fall" && $edges ne $transition)} {
      continue
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# Time one corner in one mode, from that mode's SDC files in order, and
# write its figures as a Tcl dictionary
proc measure {odb spef corner mode sdc result} {
  set label "clock_slew: $corner $mode:"
  open_timing_session $odb $corner $label
  puts "$label reading $spef"
  read_spef $spef

  # Record each clock-path slew limit as the SDC sets it. set_max_transition
  # keeps no list that Tcl can read back, so the command under it is caught
  # on its way in and then applied as usual.
  set ::clock_limits {}
  rename ::sta::set_slew_limit_clk ::sta::apply_slew_limit_clk
  proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      lappend ::clock_limits [list [get_name $clock] $edges [expr {$slew * 1e12}]]
    }
    ::sta::apply_slew_limit_clk $clock $edges $path_type $min_max $slew
  }

  # Time the mode as sign-off does, on the built tree
  read_mode_constraints $sdc $label
  set limits [lmap record $::clock_limits {
    lassign $record clock edges value
    format "%s %s %.1f" $clock $edges $value
  }]
  puts "$label [llength $::clock_limits] clock-path slew limits: [join $limits {, }]"

  # Collect the clock network: every pin that a clock passes, each clock's
  # source and the divider paths
  set network [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      dict set network [get_full_name $pin] [list $pin [lmap clock [get_property $pin clocks] {get_name $clock}]]
    }
  }
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      add_clock_pin network $pin [get_name $clock]
    }
  }
  set dividers [divider_pins]
  foreach {pin clock} $dividers {
    add_clock_pin network $pin $clock
  }
  set kinds [dict create]
  dict for {name entry} $network {
    set pin [lindex $entry 0]
    if {[$pin is_top_level_port]} {
      dict incr kinds port
    } else {
      dict incr kinds [regsub {_ASAP7_75t_\w+$} [get_property [get_cells -of_objects $pin] ref_name] ""]
    }
  }
  set registers [llength [all_registers -clock_pins]]
  puts "$label [dict size $network] clock pins, [expr {[llength $dividers] / 2}] on divider paths,\
        $registers register clock pins"
  if {[dict size $network] == 0 || $registers == 0} {
    fail "$corner $mode: no clock network found"
  }

  # Check that every clock net carries the extracted parasitics, since a net
  # without them would show the slew of a bare pin
  puts "$label timing"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all -line {^Found \d+ .*unannotated drivers} $annotation] != 2} {
    fail "$corner $mode: cannot read the parasitic annotation report"
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[string match "Found *" $line]} {
      puts "$label $line"
    } elseif {[dict exists $network $line]} {
      incr bare
      puts "$label no parasitics at $line"
    }
  }
  if {$bare > 0} {
    fail "$corner $mode: $bare clock drivers have no extracted parasitics"
  }

  # Compare the slew at every pin with its clocks' limit
  set checked 0
  set unlimited 0
  set over {}
  set worst ""
  set largest ""
  dict for {name entry} $network {
    lassign $entry pin clocks
    set limited 0
    foreach transition {rise fall} {
      set value [get_property $pin slew_max_$transition]
      if {![string is double -strict $value]} {
        fail "$corner $mode: no $transition slew at $name"
      }
      set slew [to_ps $value]
      if {$largest eq "" || $slew > [lindex $largest 1]} {
        set largest [list $name $slew $transition]
      }
      set limit [clock_limit $clocks $transition]
      if {$limit eq ""} {
        continue
      }
      set limited 1
      set margin [expr {$limit - $slew}]
      if {$worst eq "" || $margin < [lindex $worst 3]} {
        set worst [list $name $slew $limit $margin $transition]
      }
      if {$margin < 0} {
        lappend over [list $name $transition $slew $limit]
      }
    }
    if {$limited} {
      incr checked
    } else {
      incr unlimited
    }
  }
  set over [lsort -real -index 2 -decreasing $over]

  # Name the driver of the worst pin's net
  set driver ""
  if {$worst ne ""} {
    set pin [lindex [dict get $network [lindex $worst 0]] 0]
    set net [get_nets -quiet -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [format "%s (%s, %d pins on the net)" [get_full_name $other] \
                    [get_property [get_cells -of_objects $other] ref_name] [llength [get_pins -of_objects $net]]]
    }
  }
  set figures [dict create corner $corner mode $mode sdc $sdc pins [dict size $network] kinds $kinds \
                 checked $checked unlimited $unlimited limits $::clock_limits worst $worst driver $driver \
                 largest $largest \
                 over_count [llength $over] over_pins [llength [lsort -unique [lmap entry $over {lindex $entry 0}]]] \
                 over [lrange $over 0 19]]
  write_figures $result $figures
  puts "$label done"
}

# Run one session as a step of the whole
if {[info exists ::env(CLOCK_SLEW_STEP)]} {
  switch $::env(CLOCK_SLEW_STEP) {
    extract {
      extract $odb $spef
    }
    measure {
      measure $odb $spef $::env(CLOCK_SLEW_CORNER) $::env(CLOCK_SLEW_MODE) $::env(CLOCK_SLEW_SDC) \
        $::env(CLOCK_SLEW_RESULT)
    }
  }
  exit 0
}

# Start a session in the background. Its lines go to a log, and the progress
# lines to the terminal as well.
proc start_session {name settings} {
  global work
  set command [list env {*}$settings CLOCK_SLEW_ODB=$::odb CLOCK_SLEW_WORK=$work \
                 openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) [info script] 2>@1]
  set channel [open "|$command" r]
  set log [open $work/$name.log w]
  fconfigure $channel -blocking 0 -buffering line
  fileevent $channel readable [list forward_lines $channel $log $name]
  incr ::running
}

proc forward_lines {channel log name} {
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match "clock_slew:*" $line]} {
      puts $line
    }
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} {
    puts "clock_slew: the $name session failed ($message), see $::work/$name.log"
    lappend ::failed $name
  }
  close $log
  if {[llength $::queue] > 0} {
    set ::queue [lassign $::queue next settings]
    start_session $next $settings
  }
  incr ::running -1
}

proc wait_sessions {} {
  while {$::running > 0} {
    vwait ::running
  }
}

# Check the inputs
if {![file exists $odb]} {
  fail "no database $odb"
}
if {[llength $modes] == 0 || [llength $modes] % 2 != 0} {
  fail "CLOCK_SLEW_MODES must pair each mode with its SDC files, not '$modes'"
}
foreach {mode sdc} $modes {
  if {[llength $sdc] == 0} {
    fail "no SDC for mode $mode"
  }
  foreach file $sdc {
    if {![file exists $file]} {
      fail "no SDC $file for mode $mode"
    }
  }
}
file mkdir $work
file delete $spef

set running 0
set failed {}
set queue {}
start_session extract [list CLOCK_SLEW_STEP=extract]
wait_sessions
if {[llength $failed] > 0 || ![file exists $spef]} {
  fail "no parasitics extracted from $odb"
}

# Time every corner and mode, a few sessions at a time
foreach corner $corners {
  foreach {mode sdc} $modes {
    set result $work/${corner}_$mode.tcl
    file delete $result
    lappend queue ${corner}_$mode [list CLOCK_SLEW_STEP=measure CLOCK_SLEW_CORNER=$corner \
                                     CLOCK_SLEW_MODE=$mode CLOCK_SLEW_SDC=$sdc CLOCK_SLEW_RESULT=$result]
  }
}
while {$running < $jobs && [llength $queue] > 0} {
  set queue [lassign $queue name settings]
  start_session $name $settings
}
wait_sessions

# Read the figures
set results {}
foreach corner $corners {
  foreach {mode sdc} $modes {
    set result $work/${corner}_$mode.tcl
    if {![file exists $result]} {
      fail "no figures for $corner $mode, see $work/${corner}_$mode.log"
    }
    lappend results [read_figures $result]
  }
}

# Print one row for each corner and mode
set misses 0
puts ""
puts "Clock-path slew of [file tail $odb] with extracted parasitics, largest of rise and fall in ps"
puts [format "%-6s %-6s %7s %9s %7s %7s   %-8s %s" corner mode pins "no limit" slew limit result "worst pin"]
foreach figures $results {
  set corner [dict get $figures corner]
  set mode [dict get $figures mode]
  set worst [dict get $figures worst]
  if {[llength [dict get $figures limits]] == 0} {
    incr misses
    lassign [dict get $figures largest] name slew transition
    puts [format "%-6s %-6s %7d %9d %7.1f %7s   %-8s %s (%s)" $corner $mode [dict get $figures pins] \
            [dict get $figures unlimited] $slew "none" "NO LIMIT" $name $transition]
    continue
  }
  lassign $worst name slew limit margin transition
  set result [expr {[dict get $figures over_count] == 0 ? "pass" : "MISS"}]
  if {$result eq "MISS"} {
    incr misses
  }
  puts [format "%-6s %-6s %7d %9d %7.1f %7.1f   %-8s %s (%s)" $corner $mode [dict get $figures checked] \
          [dict get $figures unlimited] $slew $limit $result $name $transition]
}

# List the pins over their limit
foreach figures $results {
  if {[dict get $figures over_count] == 0} {
    continue
  }
  puts ""
  puts "[dict get $figures over_pins] pins over the limit at [dict get $figures corner] in [dict get $figures mode]\
        mode ([dict get $figures over_count] edges), worst first"
  foreach entry [dict get $figures over] {
    lassign $entry name transition slew limit
    puts [format "  %7.1f %7.1f  %s (%s)" $slew $limit $name $transition]
  }
}

# Name the worst pin of each corner and mode, and what drives it
puts ""
foreach figures $results {
  if {[dict get $figures worst] eq ""} {
    continue
  }
  lassign [dict get $figures worst] name slew
  puts [format "Worst at %s in %s mode: %.1f ps at %s, driven by %s" [dict get $figures corner] \
          [dict get $figures mode] $slew $name [dict get $figures driver]]
}

# Show what the network holds and which limits apply
set figures [lindex $results 0]
puts ""
puts "Clock pins by cell at [dict get $figures corner] in [dict get $figures mode] mode:\
      [join [lmap {kind count} [dict get $figures kinds] {list $kind $count}] {, }]"
foreach figures $results {
  if {[dict get $figures corner] ne [lindex $corners 0]} {
    continue
  }
  set limits [lmap record [dict get $figures limits] {
    lassign $record clock edges value
    format "%s %s %.1f ps" $clock $edges $value
  }]
  if {[llength $limits] == 0} {
    set limits [list "none in [join [dict get $figures sdc] {, }]"]
  }
  puts "Limits in [dict get $figures mode] mode: [join $limits {, }]"
}
puts ""
if {$misses > 0} {
  puts "clock_slew: FAIL, $misses of [llength $results] corner and mode pairs miss or have no limit"
  exit 1
}
puts "clock_slew: PASS"
