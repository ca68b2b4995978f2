# Report sessions

# Stop with the report's name in front. Each script sets report to its name.
proc fail {message} {
  puts "$::report: FAIL, $message"
  exit 1
}

# Read the database that an environment variable names
proc open_database {variable} {
  if {![info exists ::env($variable)]} {
    fail "set $variable to a database (.odb)"
  }
  set odb $::env($variable)
  if {![file readable $odb]} {
    fail "$odb cannot be read"
  }
  puts "$::report: reading $odb"
  if {[catch {read_db $odb} message]} {
    fail "$odb is not a database: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    fail "$odb holds no design"
  }
  return $odb
}

# Load one corner's Liberty, every threshold voltage and both register
# files. The scripts time one corner a session, the tt corner too, which
# read_timing_views in flow/common.tcl does not know.
proc read_corner_views {corner} {
  set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  define_corners $corner
  foreach vt $::env(FLOW_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $lib/$macro.lib
  }
}

proc open_timing_session {odb corner label} {
  puts "$label reading $odb"
  read_db $odb
  read_corner_views $corner
}

# Read a mode's SDC files in order against the built tree, as sign-off
# does, with no port left free
proc read_mode_constraints {sdc_files {label ""}} {
  set ::clock_tree_built 1
  foreach file $sdc_files {
    if {$label ne ""} {
      puts "$label reading $file"
    }
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

# Pass a session's figures to the script that started it as a Tcl
# dictionary in a file
proc write_figures {path figures} {
  set channel [open $path w]
  puts $channel $figures
  close $channel
}

proc read_figures {path} {
  set channel [open $path]
  set figures [read $channel]
  close $channel
  return $figures
}

# Count the clock nets and name those without wires
proc unrouted_clock_nets {} {
  set count 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr count
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return [list $count $unrouted]
}

# Extract the routed wires into a SPEF. ASAP7 has one set of RC rules, so
# the file serves every corner.
proc extract_layout {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
