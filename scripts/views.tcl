# Hand-off views

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/timing_session.tcl

set report views
set odb $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top wdb
set generated [dict create]

# Write a port list with whole buses as BUS[*]
proc port_names {ports} {
  global bus_width
  set singles {}
  set bits [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend bits $bus $index
    } else {
      lappend singles $name
    }
  }
  dict for {bus indices} $bits {
    if {[llength [lsort -unique $indices]] == [dict get $bus_width $bus]} {
      lappend singles "$bus\[*\]"
    } else {
      foreach index [lsort -integer $indices] {
        lappend singles "$bus\[$index\]"
      }
    }
  }
  return $singles
}

# Turn one SDC call into its line at the boundary: ports and clocks by
# name, or nothing where it names a cell or pin inside the block
proc boundary_line {command arguments} {
  set words [list $command]
  set skip 0
  foreach argument $arguments {
    if {$skip} {
      set skip 0
      continue
    }
    if {$argument eq "-reference_pin"} {
      set skip 1
      continue
    }
    set kinds [lsort -unique [lmap item $argument {
      if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} { set kind } else { set kind text }
    }]]
    switch $kinds {
      Port {
        lappend words "\[get_ports {[join [port_names $argument]]}\]"
      }
      Clock {
        lappend words "\[get_clocks {[join [lmap clock $argument {get_name $clock}]]}\]"
      }
      text {
        lappend words [expr {[llength $argument] > 1 ? "{$argument}" : $argument}]
      }
      default {
        return ""
      }
    }
  }
  return [join $words]
}

# Read a mode's SDC and write its clocks and port budgets as seen at the
# block's pins
proc write_boundary_sdc {mode sdc_files output} {
  global lines bus_width
  set lines {}
  set bus_width [dict create]
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus index]} {
      dict incr bus_width $bus
    }
  }
  record_commands {set_units create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                   set_input_delay set_output_delay set_max_delay set_false_path create_generated_clock}
  foreach file $sdc_files {
    puts "views: $mode: reading $file"
    read_sdc $file
  }

  set channel [open $output w]
  puts $channel "# $::top $mode mode at the block's pins"
  puts $channel "# Written by make views (scripts/views.tcl) from [join $sdc_files {, }]."
  puts $channel "# Port budgets count from the clock edge at the registers outside the block, which the chip's tree aligns"
  puts $channel "# with this block's mean register clock arrival. Derates and the crossings inside the block are left out."
  puts $channel ""
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  puts "views: $mode: [llength $lines] constraints in $output"
}

# Pass each call of these SDC commands on to the timer, then to
# views_record
proc record_commands {commands} {
  foreach command $commands {
    rename ::$command ::views_$command
    # Keep each line of the wrapper a plain list, since the timer reads the
    # calling frames to find the SDC line of an exception
    proc ::$command {args} [format {
      set original [linsert $args 0 ::views_%1$s]
      set result [uplevel 1 $original]
      views_record %1$s $args
      return $result
    } $command]
  }
}

# Give a clock's period and edges in ps, as the timer derived them. The
# timer derives a generated clock's edges only when it times, so ask it to
# do so first.
proc clock_edges {name} {
  sta::update_generated_clks
  set clock [get_clocks $name]
  if {![$clock waveform_valid]} {
    fail "no waveform for clock $name"
  }
  return [list [get_property $clock period] [lmap edge [$clock waveform] {format %g [sta::time_sta_ui $edge]}]]
}

# Name an SDC object, or keep a plain word
proc object_name {object} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
    return $object
  }
  return [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
}

# Say where and how a generated clock is made, from its SDC line
proc generated_origin {arguments} {
  set words {}
  set pins {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    set option [string map {_ { }} [string range $argument 1 end]]
    switch -- $argument {
      -name - -comment {
        incr index
      }
      -source - -master_clock {
        incr index
        lappend words "$option [join [lmap object [lindex $arguments $index] {object_name $object}]]"
      }
      -divide_by - -multiply_by - -duty_cycle - -edges - -edge_shift {
        incr index
        lappend words "$option [lindex $arguments $index]"
      }
      -invert - -combinational - -add {
        lappend words $option
      }
      default {
        lappend pins {*}[lmap object $argument {object_name $object}]
      }
    }
  }
  return "generated on [join $pins {, }], [join $words {, }]"
}

# Keep each generated clock's origin, and write the clocks and port budgets
# as seen at the block's pins. A generated clock becomes a clock at the
# boundary with the period and edges that the timer derived for it, since the
# top sees the divided clocks only through the ports that they time.
proc views_record {command arguments} {
  global lines
  if {$command eq "create_generated_clock"} {
    set name [lindex $arguments [lsearch -exact $arguments -name]+1]
    dict set ::generated $name [generated_origin $arguments]
    lassign [clock_edges $name] period edges
    lappend lines "# $name is [dict get $::generated $name] inside the block"
    lappend lines [format "create_clock -name %s -period %g -waveform {%s}" $name $period $edges]
    return
  }
  if {$command in {set_max_delay set_false_path} && ![string match *_p_Port* $arguments]} {
    return
  }
  set line [boundary_line $command $arguments]
  if {$line ne ""} {
    lappend lines $line
  }
}

switch $step {
  layout {
    open_timing_session $odb ss "views:"
    set block [ord::get_db_block]

    # Abstract with every occupied layer obstructed
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    puts "views: wrote $views/$top.lef"

    # Netlists with and without fill, taps and decaps
    write_verilog $views/${top}_physical.v
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells [lsort -unique $physical] $views/$top.v
    puts "views: wrote $views/${top}_physical.v and $views/$top.v, [llength [lsort -unique $physical]] physical cell types left out"

    # Extract the routed wires. ASAP7 has one set of RC rules, so this SPEF
    # serves every corner.
    extract_layout $views/$top.spef
    puts "views: wrote $views/$top.spef"
  }

  model {
    set corner $::env(VIEWS_CORNER)
    open_timing_session $odb $corner "views: $corner:"

    # Leave the driving cell off the clock ports, since write_timing_model
    # counts it into every arc
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {
      set sources {}
      foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
      }
      set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] in $sources} continue else { set port }
      }]
      if {[llength $ports] > 0} {
        ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
      }
    }

    # Time the built tree from the routed wires
    set lines {}
    record_commands create_generated_clock
    read_mode_constraints $::env(VIEWS_SDC) "views: $corner:"
    puts "views: $corner: reading $views/$top.spef"
    read_spef $views/$top.spef
    # Write the model before anything is timed. A session that has timed
    # the design once keeps its derated delays in the model's output arcs,
    # although write_timing_model sets the derates aside.
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
    puts "views: wrote $views/${top}_$corner.lib"

    # Report the clocks and the latency that the chip's tree balances to
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [clock_edges $name] period edges
      if {[dict exists $::generated $name]} {
        set origin [dict get $::generated $name]
      } else {
        set origin "at [join [lmap pin [get_property $clock sources] {get_full_name $pin}] {, }]"
      }
      puts [format "views: %s: clock %s, period %g ps, edges %s, %s" $corner $name $period $edges $origin]
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts [format "views: %s: mean register clock arrival of %s %.1f ps" $corner $name [mean_clock_arrival $name]]
    }
  }

  sdc {
    set mode $::env(VIEWS_MODE)
    open_timing_session $odb ss "views: $mode:"
    write_boundary_sdc $mode $::env(VIEWS_SDC) $views/${top}_$mode.sdc
  }

  flat {
    # Write the mode's constraints as sign-off reads them against the built
    # tree, the divided clocks generated on the divider flops and each port
    # budget referred to its register, for timing the block flat from its
    # netlist and parasitics
    set mode $::env(VIEWS_MODE)
    open_timing_session $odb ss "views: $mode:"
    read_spef $views/$top.spef
    read_mode_constraints $::env(VIEWS_SDC) "views: $mode:"
    write_sdc -no_timestamp $views/${top}_${mode}_flat.sdc
    puts "views: $mode: wrote $views/${top}_${mode}_flat.sdc"
  }

  check {
    # Load each view once, so that one that can't be read stops the build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail "$views/$top.lef holds no $top"
    }
    set pins [llength [$master getMTerms]]
    puts "views: $top.lef: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $pins pins"
    foreach lib [lsort [glob $views/${top}_*.lib]] {
      read_liberty $lib
      set ports [llength [get_lib_pins [file rootname [file tail $lib]]/$top/*]]
      puts "views: [file tail $lib]: $ports ports"
    }
  }
}
