# Clock tree report

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/timing_session.tcl

# Take the pair spreads from the pair report's procedures. The path counts
# from the project's root, as the SDC paths do, so that a copy of this script
# in another folder reads the same procedures.
set ::clock_pairs_procs 1
source scripts/clock_pairs.tcl

set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/5_cts.odb"}]
set corners {ss ff}
set synchronous {clk_ck clk_h clk_q}
set domains {clk_ck clk_h clk_q clk_cfg}
set pairs {{clk_ck clk_h} {clk_ck clk_q} {clk_h clk_q}}

# Insertion budget at the slow corner, in ps. Each clock's branch and tree
# share one figure below the branch point, since the tree stage balances the
# sinks and not the segments.
set budget [dict create trunk 60.0 below 330.0 margin 30.0 total 420.0]
set skew_limit 80.0
set spread_limit 80.0

# Measure one corner and write its figures as a Tcl dictionary
proc measure_corner {odb corner result} {
  global platform synchronous domains pairs

  open_timing_session $odb $corner "clock_report: $corner:"

  # Time the functional mode as sign-off does, with its case analysis
  read_mode_constraints $::env(FLOW_SDC)
  set_parasitic_model

  # Extract a routed layout, estimate a placed one
  lassign [unrouted_clock_nets] clock_nets unrouted
  if {[llength $unrouted] < $clock_nets} {
    puts "clock_report: $corner: extracting parasitics"
    set spef [file dirname $result]/$corner.spef
    extract_layout $spef
    read_spef $spef
  } else {
    puts "clock_report: $corner: estimating placed parasitics"
    estimate_parasitics -placement
  }

  # Find the branch point and the root of each tree
  set block [ord::get_db_block]
  set master_port [$block findBTerm [get_full_name [get_property [get_clocks clk_ck] sources]]]
  set structure [divided_clock_structure $master_port [get_clocks {clk_h clk_q}]]
  set branch_pins {}
  set roots [dict create]
  dict for {clock parts} $structure {
    set divider [dict get $parts divider]
    foreach iterm [$divider getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend branch_pins $iterm
      }
    }
    dict set roots $clock [output_net [dict get $parts mux]]
  }
  # Take the clk_ck root from the buffer chain on the branch net that fans
  # out, passing over the delay chains that lead to the muxes' bypass
  # inputs. Up to the release run the report took whichever chain came last,
  # which was a bypass chain, and counted the root buffer into the tree.
  set muxes [lmap parts [dict values $structure] {dict get $parts mux}]
  set branch_net [[lindex $branch_pins 0] getNet]
  foreach iterm [net_loads $branch_net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set net [chain_end [output_net $inst]]
    set bypass 0
    foreach load [net_loads $net] {
      if {[lsearch -exact $muxes [$load getInst]] >= 0} {
        set bypass 1
      }
    }
    if {!$bypass} {
      dict set roots clk_ck $net
    }
  }
  if {![dict exists $roots clk_ck]} {
    utl::error FLW 55 "no clk_ck tree root found beside the dividers on [$branch_net getName]"
  }
  set divider_names [branch_registers $structure]

  # Collect the sinks of each domain by the clocks that reach them, the
  # registers at the branch point left out. all_registers -clock also
  # returns the registers of clocks generated from the one named.
  set arrival [dict create]
  set members [dict create]
  foreach clock $domains {
    dict set members $clock {}
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] in $divider_names} {
      continue
    }
    set name [get_full_name $pin]
    dict set arrival $name [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $domains} {
        dict lappend members [get_name $clock] $name
      }
    }
  }

  # Add the macro clock pins, which only one of their two clock pins reaches
  # as a register
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta_pin $iterm]
      set name [get_full_name $pin]
      if {![dict exists $arrival $name]} {
        dict set arrival $name [get_property $pin arrival_max_rise]
        foreach clock [get_property $pin clocks] {
          dict lappend members [get_name $clock] $name
        }
      }
    }
  }

  puts "clock_report: $corner: [dict size $arrival] sinks timed"

  # Insertion delay by segment
  set figures [dict create corner $corner odb $odb dividers $divider_names]
  set trunk 0.0
  foreach iterm $branch_pins {
    set pin [sta_pin $iterm]
    set trunk [expr {max($trunk, [get_property $pin arrival_max_rise])}]
  }
  dict set figures trunk $trunk
  set total 0.0
  foreach clock $synchronous {
    set net [dict get $roots $clock]
    set driver [$net getFirstOutput]
    set pin [sta_pin $driver]
    set root [get_property $pin arrival_max_rise]
    set latest 0.0
    foreach name [dict get $members $clock] {
      set latest [expr {max($latest, [dict get $arrival $name])}]
    }
    dict set figures divider $clock [expr {$root - $trunk}]
    dict set figures tree $clock [expr {$latest - $root}]
    set total [expr {max($total, $latest)}]
  }
  dict set figures total $total

  puts "clock_report: $corner: measuring skew and spread"

  # Skew within each domain
  foreach clock $domains {
    set times [lmap name [dict get $members $clock] {dict get $arrival $name}]
    if {[llength $times] == 0} {
      utl::error FLW 56 "$clock reaches no sink"
    }
    dict set figures skew $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    dict set figures sinks $clock [llength $times]
    set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap name [dict get $members $clock] {
      list $name [dict get $arrival $name]
    }]]]
    dict set figures extremes $clock [list {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
  }

  # Spread between the sinks of two domains that exchange data, measured as
  # the pair report measures it
  set spreads [pair_spreads $divider_names $pairs "clock_report: $corner:"]
  foreach pair $pairs {
    if {![dict exists $spreads pair $pair spread]} {
      utl::error FLW 57 "no sinks exchange data between [join $pair { and }]"
    }
    dict set figures spread $pair [dict get $spreads pair $pair spread]
    set count 0
    dict for {clock side} [dict get $spreads pair $pair side] {
      incr count [dict get $side count]
    }
    dict set figures exchanging $pair $count
  }

  write_figures $result $figures
  puts "clock_report: $corner: done"
}

# Print a row and count a miss. A limit is a ceiling, a floor is a
# minimum, and a figure is shown without a limit.
proc row {corner item value limit {kind limit}} {
  global misses
  switch $kind {
    floor {
      set result [expr {$value >= $limit ? "pass" : "MISS"}]
    }
    figure {
      set result "shown"
      set limit "-"
    }
    default {
      set result [expr {$value <= $limit ? "pass" : "MISS"}]
    }
  }
  if {$result eq "MISS"} {
    incr misses
  }
  if {$kind eq "figure"} {
    puts [format "%-6s %-34s %9.1f %9s   %s" $corner $item $value $limit $result]
  } else {
    puts [format "%-6s %-34s %9.1f %9.1f   %s" $corner $item $value $limit $result]
  }
}

# Measure each corner in a session of its own, since with both loaded a
# divided clock's latency mixes the corners
if {[info exists ::env(CLOCK_CORNER)]} {
  measure_corner $odb $::env(CLOCK_CORNER) $::env(CLOCK_RESULT)
  exit 0
}

set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "[file dirname $odb]/clock_report"}]
file mkdir $work
set results [dict create]
foreach corner $corners {
  set result $work/$corner.tcl
  file delete $result
  if {[catch {exec env CLOCK_CORNER=$corner CLOCK_RESULT=$result CLOCK_ODB=$odb \
                openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) [info script] \
                >@ stdout 2> $work/$corner.err} message] || ![file exists $result]} {
    puts "clock_report: the $corner session failed: $message"
    exit 1
  }
  dict set results $corner [read_figures $result]
}

set misses 0
puts ""
puts "Clock trees of [file tail $odb], late arrival of the rising edge in ps"
puts [format "%-6s %-34s %9s %9s   %s" corner item measured limit result]
dict for {corner figures} $results {
  set trunk [dict get $figures trunk]
  row $corner "trunk to branch point" $trunk [dict get $budget trunk]
  foreach clock $synchronous {
    set name [expr {$clock eq "clk_ck" ? "branch delay" : "divider and mux"}]
    row $corner "$name, $clock" [dict get $figures divider $clock] {} figure
    row $corner "tree, $clock" [dict get $figures tree $clock] {} figure
    set below [expr {[dict get $figures divider $clock] + [dict get $figures tree $clock]}]
    row $corner "branch and tree, $clock" $below [dict get $budget below]
  }
  set total [dict get $figures total]
  row $corner "insertion delay" $total [dict get $budget total]
  row $corner "margin left" [expr {[dict get $budget total] - $total}] [dict get $budget margin] floor
  foreach clock $domains {
    row $corner "skew, $clock ([dict get $figures sinks $clock] sinks)" [dict get $figures skew $clock] $skew_limit
  }
  foreach pair $pairs {
    set label "spread, [join $pair /] ([dict get $figures exchanging $pair] sinks)"
    row $corner $label [dict get $figures spread $pair] $spread_limit
  }
}
puts ""
puts "Earliest and latest sink of each domain at ss"
dict for {clock extremes} [dict get [dict get $results ss] extremes] {
  lassign $extremes early early_time late late_time
  puts [format "  %-8s %7.1f %s" $clock $early_time $early]
  puts [format "  %-8s %7.1f %s" "" $late_time $late]
}
puts ""
puts "Left out of skew and spread: [join [dict get [dict get $results ss] dividers] {, }]. These registers"
puts "are clocked at the branch point, make the divided clocks and exchange data only with each other and"
puts "the phase register."
puts ""
if {$misses > 0} {
  puts "clock_report: FAIL, $misses misses"
  exit 1
}
puts "clock_report: PASS"
