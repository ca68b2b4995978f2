# Clock-pair arrival spread

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc cell_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc sink_summary {arrival names} {
  set ranked [lsort -real -index 1 [lmap name $names {list $name [dict get $arrival $name]}]]
  return [dict create count [llength $ranked] earliest [lindex $ranked 0] latest [lindex $ranked end]]
}

# Spread of each pair of clocks in the timed design: the late arrivals of
# the register and macro clock pins that a timed path joins to a register or
# macro of the other clock, dividers left out. The clock report takes its
# spreads from here too.
proc pair_spreads {dividers pairs label} {
  set block [ord::get_db_block]

  # List the sinks of the trees: register and macro clock pins. Clock gates
  # are cells of the tree, so a path into a gate's enable is left out.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $dividers} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set sinks [get_full_name $pin] 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        dict set sinks [get_full_name [sta_pin $iterm]] 1
      }
    }
  }
  puts "$label [dict size $sinks] register and macro clock pins"

  # Collect the register pairs of each direction. Every endpoint that the
  # second clock captures from the first gives its capturing clock pin, and
  # its fan-in gives each register of the first clock that launches into it.
  set arrival [dict create]
  set divider_links 0
  set figures [dict create]
  foreach pair $pairs {
    lassign $pair first second
    set members [dict create $first {} $second {}]
    set worst ""
    foreach {from to} [list $first $second $second $first] {
      puts "$label timing $from to $to"
      set launching [dict create]
      set capturing [dict create]
      set links 0
      set endpoints 0
      set other 0
      # Keep the pins alone, since a later query can free the path ends
      set ends {}
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_check]} {
          lappend ends [$path_end pin] [[$path_end target_clk_path] pin]
        } else {
          incr other
        }
      }
      foreach {end capture} $ends {
        set capture_name [get_full_name $capture]
        if {[cell_name $capture] in $dividers} {
          incr divider_links
        }
        if {![dict exists $sinks $capture_name]} {
          incr other
          continue
        }

        # Keep the registers and macros of the launching clock in the fan-in
        set starts {}
        foreach start [get_fanin -to $end -startpoints_only -flat] {
          set launch_name [get_full_name $start]
          if {$from ni [lmap clock [get_property $start clocks] {get_name $clock}]} {
            continue
          }
          if {[cell_name $start] in $dividers} {
            incr divider_links
          } elseif {[dict exists $sinks $launch_name]} {
            lappend starts $start
          }
        }
        if {[llength $starts] == 0} {
          incr other
          continue
        }

        incr endpoints
        dict set capturing $capture_name 1
        dict set arrival $capture_name [late_arrival $capture]
        foreach start $starts {
          set launch_name [get_full_name $start]
          dict set launching $launch_name 1
          dict set arrival $launch_name [late_arrival $start]
          incr links
          set difference [expr {[dict get $arrival $capture_name] - [dict get $arrival $launch_name]}]
          if {$worst eq "" || abs($difference) > abs([lindex $worst 2])} {
            set worst [list $launch_name $capture_name $difference]
          }
        }
      }
      dict set figures direction "$from $to" [dict create endpoints $endpoints links $links other $other \
        launching [dict size $launching] capturing [dict size $capturing]]
      dict lappend members $from {*}[dict keys $launching]
      dict lappend members $to {*}[dict keys $capturing]
    }

    # Sum up each side and the spread over both
    set everything {}
    foreach clock $pair {
      set names [lsort -unique [dict get $members $clock]]
      if {[llength $names] == 0} {
        dict set figures pair $pair side $clock [dict create count 0]
        continue
      }
      dict set figures pair $pair side $clock [sink_summary $arrival $names]
      lappend everything {*}$names
    }
    if {[llength $everything] > 0} {
      set times [lmap name $everything {dict get $arrival $name}]
      dict set figures pair $pair spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      lassign $worst launch capture difference
      dict set figures pair $pair worst [list $launch [dict get $arrival $launch] $capture \
                                           [dict get $arrival $capture] $difference]
    }
  }

  dict set figures divider_links $divider_links
  return $figures
}

# Stop here when another script reads only the procedures above
if {[info exists ::clock_pairs_procs]} {
  return
}

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/timing_session.tcl

set report clock_pairs
set odb [expr {[info exists ::env(CLOCK_PAIRS_ODB)] ? $::env(CLOCK_PAIRS_ODB) : "$build/6_final.odb"}]
set work [expr {[info exists ::env(CLOCK_PAIRS_WORK)] ? $::env(CLOCK_PAIRS_WORK) : "$build/clock_pairs"}]
set sdc_files [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/wdb_func.sdc"}]
set corners {ss ff}
set pairs {{clk_ck clk_h} {clk_ck clk_q} {clk_h clk_q}}
set limit 80.0
set spef $work/layout.spef

# Extract the routed layout once, since ASAP7 has one set of RC rules for
# every corner
proc extract {odb spef} {
  puts "clock_pairs: reading $odb"
  read_db $odb
  lassign [unrouted_clock_nets] clock_nets unrouted
  if {$clock_nets == 0 || [llength $unrouted] > 0} {
    fail "$odb is not a routed layout: [llength $unrouted] of $clock_nets clock nets have no wires"
  }
  puts "clock_pairs: extracting parasitics"
  extract_layout $spef
}

# Time one corner of the functional mode and write its figures as a Tcl
# dictionary
proc measure {odb spef corner result} {
  global sdc_files pairs
  set label "clock_pairs: $corner:"

  # Time the built tree as sign-off does
  open_timing_session $odb $corner $label
  read_mode_constraints $sdc_files $label
  puts "$label reading $spef"
  read_spef $spef

  # Find the divider registers
  set block [ord::get_db_block]
  set master_port [$block findBTerm [get_full_name [get_property [get_clocks clk_ck] sources]]]
  set dividers {}
  dict for {clock parts} [divided_clock_structure $master_port [get_clocks {clk_h clk_q}]] {
    lappend dividers [[dict get $parts divider] getName]
  }

  # Measure the pairs
  set figures [dict merge [dict create corner $corner odb $odb dividers $dividers] \
                 [pair_spreads $dividers $pairs $label]]
  write_figures $result $figures
  puts "$label done"
}

# Run one session as a step of the whole
if {[info exists ::env(CLOCK_PAIRS_STEP)]} {
  switch $::env(CLOCK_PAIRS_STEP) {
    extract {
      extract $odb $spef
    }
    measure {
      measure $odb $spef $::env(CLOCK_PAIRS_CORNER) $::env(CLOCK_PAIRS_RESULT)
    }
  }
  exit 0
}

proc session {name settings} {
  global odb work
  puts "clock_pairs: $name session started"
  set command [list env {*}$settings CLOCK_PAIRS_ODB=$odb CLOCK_PAIRS_WORK=$work \
                 openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) [info script]]
  set status [catch {exec {*}$command > $work/$name.log 2>@1}]
  set channel [open $work/$name.log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "clock_pairs:*" $line]} {
      puts $line
    }
  }
  close $channel
  if {$status != 0} {
    puts "clock_pairs: the $name session failed, see $work/$name.log"
    return 0
  }
  return 1
}

# Check the inputs
if {![file exists $odb]} {
  fail "no database $odb"
}
foreach file $sdc_files {
  if {![file exists $file]} {
    fail "no SDC $file"
  }
}
file mkdir $work
file delete $spef

# Extract, then time each corner in a session of its own, since with both
# loaded a divided clock's latency mixes the corners
if {![session extract [list CLOCK_PAIRS_STEP=extract]] || ![file exists $spef]} {
  fail "no parasitics extracted from $odb"
}
set results {}
foreach corner $corners {
  set result $work/$corner.tcl
  file delete $result
  if {![session $corner [list CLOCK_PAIRS_STEP=measure CLOCK_PAIRS_CORNER=$corner CLOCK_PAIRS_RESULT=$result]] ||
      ![file exists $result]} {
    fail "no figures for $corner, see $work/$corner.log"
  }
  lappend results [read_figures $result]
}

# Print the sinks of each side
puts ""
puts "Arrival spread between synchronous clocks at the sinks that exchange data, [file tail $odb]"
puts "Late arrival of the rising edge in ps, extracted parasitics, one corner a session"
puts ""
puts [format "%-6s %-14s %-7s %9s %9s %6s  %9s %9s" corner pair side launching capturing sinks earliest latest]
foreach figures $results {
  set corner [dict get $figures corner]
  foreach pair $pairs {
    lassign $pair first second
    foreach clock $pair {
      set partner [expr {$clock eq $first ? $second : $first}]
      set out [dict get $figures direction "$clock $partner"]
      set in [dict get $figures direction "$partner $clock"]
      set side [dict get $figures pair $pair side $clock]
      set times {- -}
      if {[dict get $side count] > 0} {
        set times [list [format %.1f [lindex [dict get $side earliest] 1]] [format %.1f [lindex [dict get $side latest] 1]]]
      }
      set name [expr {$clock eq $first ? [join $pair /] : ""}]
      puts [format "%-6s %-14s %-7s %9d %9d %6d  %9s %9s" $corner $name $clock [dict get $out launching] \
              [dict get $in capturing] [dict get $side count] {*}$times]
    }
  }
}

# Print the spread of each pair against the limit
set misses 0
puts ""
puts [format "%-6s %-14s %7s %7s   %-6s %s" corner pair spread limit result "worst linked pair: launch -> capture, difference"]
foreach figures $results {
  set corner [dict get $figures corner]
  foreach pair $pairs {
    if {![dict exists $figures pair $pair spread]} {
      incr misses
      puts [format "%-6s %-14s %7s %7.1f   %-6s %s" $corner [join $pair /] - $limit "MISS" "no sinks exchange data"]
      continue
    }
    set spread [dict get $figures pair $pair spread]
    set result [expr {$spread <= $limit ? "pass" : "MISS"}]
    if {$result eq "MISS"} {
      incr misses
    }
    lassign [dict get $figures pair $pair worst] launch launch_time capture capture_time difference
    puts [format "%-6s %-14s %7.1f %7.1f   %-6s %s (%.1f) -> %s (%.1f), %+.1f" $corner [join $pair /] $spread $limit \
            $result $launch $launch_time $capture $capture_time $difference]
  }
}

# Name the earliest and latest sink of each side
foreach figures $results {
  puts ""
  puts "Earliest and latest sinks at [dict get $figures corner]"
  foreach pair $pairs {
    foreach clock $pair {
      set side [dict get $figures pair $pair side $clock]
      if {[dict get $side count] == 0} {
        continue
      }
      puts [format "  %-14s %-7s %7.1f %s" [join $pair /] $clock {*}[lreverse [dict get $side earliest]]]
      puts [format "  %-14s %-7s %7.1f %s" "" "" {*}[lreverse [dict get $side latest]]]
    }
  }
}

# Say what is counted
set figures [lindex $results 0]
set left_out 0
dict for {direction entry} [dict get $figures direction] {
  incr left_out [dict get $entry other]
}
puts ""
set dividers [join [dict get $figures dividers] {, }]
set divider_links [dict get $figures divider_links]
puts "A sink exchanges data when a timed path joins it to a register or macro of the other clock of the pair,"
puts "in either direction. Left out: the dividers $dividers, which are clocked at the branch point and"
puts "exchange data only with each other and the phase register ($divider_links timed paths to the other clocks),"
puts "and $left_out path ends at no register or macro or launched from ports only (ports, clock gate enables)."
puts ""
if {$misses > 0} {
  puts "clock_pairs: FAIL, $misses of [expr {[llength $pairs] * [llength $corners]}] pairs and corners over $limit ps"
  exit 1
}
puts "clock_pairs: PASS"
