# Report sessions

set timing_session [file normalize [info script]]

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

# Time the routed layout in each mode at each corner, each in a session of
# its own as sign-off does, and return the worst slack of each clock as
# report lines. The stage's own session leaves scan_en free for the shift
# paths' repair and loads both corners, so that its figures mix the modes
# and, for the divided clocks, the corners.
proc mode_slack_lines {odb spef} {
  set modes [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
  set work [file rootname $spef]_modes
  file mkdir $work
  set lines [list "Worst slack by mode, one corner a session, each mode with its own case analysis"]
  lappend lines [format "%-6s %-6s %-6s %-8s %10s %12s %10s" mode corner check clock "WNS (ps)" "TNS (ps)" failing]
  foreach {mode sdc} $modes {
    foreach corner {ss ff} {
      set result $work/${mode}_$corner.tcl
      file delete $result
      puts "Mode slack: $mode at $corner"
      set command [list env MODE_SLACK_ODB=$odb MODE_SLACK_SPEF=$spef MODE_SLACK_SDC=$sdc \
                     MODE_SLACK_CORNER=$corner MODE_SLACK_RESULT=$result \
                     openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $::timing_session]
      if {[catch {exec {*}$command > $work/${mode}_$corner.log 2>@1}] || ![file exists $result]} {
        utl::error FLW 80 "the $mode session at $corner failed, see $work/${mode}_$corner.log"
      }
      set figures [read_figures $result]
      foreach check {setup hold} {
        dict for {clock checks} $figures {
          lassign [dict get $checks $check] worst total count
          set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
          lappend lines [format "%-6s %-6s %-6s %-8s %10s %12.1f %10d" $mode $corner $check $clock $worst $total $count]
        }
      }
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Run as one of those sessions
if {[info exists ::env(MODE_SLACK_RESULT)]} {
  source [file dirname [info script]]/../flow/common.tcl
  set corner $::env(MODE_SLACK_CORNER)
  read_db $::env(MODE_SLACK_ODB)
  read_corner_views $corner
  read_spef $::env(MODE_SLACK_SPEF)
  read_mode_constraints $::env(MODE_SLACK_SDC)
  set figures [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set figures $name setup [clock_slack $name $corner max]
    dict set figures $name hold [clock_slack $name $corner min]
  }
  write_figures $::env(MODE_SLACK_RESULT) $figures
  exit 0
}
