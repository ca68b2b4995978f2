# Timing on extracted wires, for the sessions on the routed layout

# Read one extraction for each corner loaded, then the constraints again, with
# propagated clocks. A port budget counts from the register clock pin
# nearest the mean clock arrival, which the SDC picks when it is read.
# Picked before the wires were read, that pin came 8.8 ps later than
# sign-off's on the fourth closing run, and 6 shift-mode port paths at FF
# that the ECO saw above its margin missed hold at sign-off by up to 2.8 ps.
proc read_extracted {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

# Extract the routed layout, write its SPEF and time it. Run this after the
# database is written, since extraction drops the router's patches.
proc time_extracted {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
}

proc pin_names {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Name the nets whose pins differ from the routed database's, new nets too
proc edited_nets {routed_odb} {
  if {![info exists ::routed_pins]} {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $routed_odb
    set ::routed_pins [dict create]
    foreach net [[[$routed getChip] getBlock] getNets] {
      dict set ::routed_pins [$net getName] [pin_names $net]
    }
    odb::dbDatabase_destroy $routed
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [pin_names $net])} {
      lappend names $name
    }
  }
  return $names
}

# The SPEF that times a database with nets edited since routing: the one
# that the session before wrote, or the extraction where nothing changed
proc edited_spef {stage spef routed_odb} {
  set count [llength [edited_nets $routed_odb]]
  puts "Extracted wires: $count nets edited since routing"
  if {$count == 0} {
    return $spef
  }
  return $::build/${stage}_edited.spef
}

proc spef_units {text} {
  set scale {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1 KOHM 1e3}
  regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> capacitance cap_unit
  regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> resistance res_unit
  return [list [expr {$capacitance * [dict get $scale $cap_unit]}] [expr {$resistance * [dict get $scale $res_unit]}]]
}

# Call body for each net section of a SPEF with the net's name, without
# escapes, and the section's text
proc spef_sections {text body} {
  set lambda [list {name section} $body]
  set start [string first "\n*D_NET " $text]
  while {$start >= 0} {
    set next [string first "\n*D_NET " $text [expr {$start + 1}]]
    set end [expr {$next < 0 ? [string length $text] - 1 : $next}]
    set section [string range $text [expr {$start + 1}] $end]
    regexp {^\*D_NET (\S+)} $section -> name
    uplevel 1 [list apply $lambda [string map {\\ {}} $name] $section]
    set start $next
  }
}

# Write a SPEF in which the nets edited since routing take their placement
# estimate, and every other net its extracted wires. The extraction gives an
# edited net the wires of its old pins (STA-1651) and a new net none, and a
# second read_spef cannot replace them alone, since it drops every net that
# it does not name. The estimate's wires are alike at every corner, and it
# replaces the parasitics of every net in the session, so read the SPEF
# written after it.
proc write_edited_spef {routed_odb spef output} {
  set edited [dict create]
  foreach name [edited_nets $routed_odb] {
    dict set edited [string map {\\ {}} $name] 1
  }
  set whole [file rootname $output]_estimate.spef
  estimate_parasitics -placement -spef_file $whole
  if {[llength $::corners] > 1} {
    set written [lmap corner $::corners {string cat [file rootname $whole] _ $corner .spef}]
  } else {
    set written [list $whole]
  }
  set channel [open [lindex $written 0]]
  set estimate [read $channel]
  close $channel
  file delete {*}$written
  set channel [open $spef]
  set extracted [read $channel]
  close $channel

  # Scale the estimate's values to the extraction's units
  lassign [spef_units $extracted] capacitance resistance
  lassign [spef_units $estimate] estimate_capacitance estimate_resistance
  set cap_factor [expr {$estimate_capacitance / $capacitance}]
  set res_factor [expr {$estimate_resistance / $resistance}]
  set estimated {}
  spef_sections $estimate {
    upvar 1 edited edited cap_factor cap_factor res_factor res_factor estimated estimated
    if {![dict exists $edited $name]} {
      return
    }
    set part ""
    set lines {}
    foreach line [split [string trimright $section] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] eq "*D_NET"} {
        set line "*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * $cap_factor}]"
      } elseif {[string index $line 0] eq "*"} {
        set part [lindex $fields 0]
      } elseif {[llength $fields] >= 3 && $part eq "*CAP"} {
        set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $cap_factor}]"
      } elseif {[llength $fields] == 4 && $part eq "*RES"} {
        set line "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $res_factor}]"
      }
      lappend lines $line
    }
    lappend estimated [join $lines \n]
  }

  # Map the extraction's net indices to names
  set names [dict create]
  set map_start [string first "\n*NAME_MAP" $extracted]
  set map_end [string first "\n*PORTS" $extracted]
  if {$map_start >= 0} {
    foreach line [split [string range $extracted $map_start $map_end] \n] {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      }
    }
  }

  # Copy the header and the unedited nets, then add the estimates
  set channel [open $output w]
  puts -nonewline $channel [string range $extracted 0 [string first "\n*D_NET " $extracted]]
  set kept 0
  spef_sections $extracted {
    upvar 1 names names edited edited channel channel kept kept
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    if {![dict exists $edited $name]} {
      puts -nonewline $channel $section
      incr kept
    }
  }
  foreach section $estimated {
    puts $channel \n$section
  }
  close $channel
  puts "Extracted wires: $kept nets extracted, [llength $estimated] of [dict size $edited] edited nets estimated, in $output"
}
