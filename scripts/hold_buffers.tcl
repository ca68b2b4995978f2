# Hold buffers by path class

source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/timing_session.tcl

set report hold_buffers
set odb [open_database HOLD_BUFFERS_ODB]
set block [ord::get_db_block]

# The hold repair names its buffers hold followed by a number
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Take buffers by name, since no Liberty is read
proc is_buffer_master {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_port {object} {
  return [string match *_p_odb__dbBTerm $object]
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# The pins and ports that a buffer's output reaches through further
# buffers, taking only hold buffers or any buffer
proc sinks_below {inst only_hold} {
  set sinks {}
  set nets [list [output_net $inst]]
  for {set index 0} {$index < [llength $nets] && $index < 512} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend sinks $port
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      if {[is_buffer_master $load] && (!$only_hold || [is_hold_buffer $load])} {
        lappend nets [output_net $load]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The name of the input port above a buffer, through further buffers, or
# an empty string
proc port_above {inst} {
  for {set step 0} {$step < 256} {incr step} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_master [$driver getInst]]} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# A sink's name: a port's, or an instance's and pin's
proc sink_name {sink} {
  if {[is_port $sink]} {
    return [$sink getName]
  }
  return "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

# With HOLD_BUFFERS_LIST set, each hold buffer is written to that file as a
# line: name, class, cell and the path end it serves (the port, the scan
# input, or the first pin below it)
set listing ""
if {[info exists ::env(HOLD_BUFFERS_LIST)] && $::env(HOLD_BUFFERS_LIST) ne ""} {
  set listing [open $::env(HOLD_BUFFERS_LIST) w]
}

# Sort each hold buffer into the first class that fits: a scan hop, a port
# path, or a functional path
set classes {scan port functional}
foreach class $classes {
  dict set counts $class 0
  dict set masters $class {}
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set class functional
  set end ""
  foreach sink [sinks_below $inst 1] {
    if {![is_port $sink] && [[$sink getMTerm] getName] eq "SI" &&
        [string match SDF* [[[$sink getInst] getMaster] getName]]} {
      set class scan
      set end [sink_name $sink]
      break
    }
  }
  if {$class eq "functional"} {
    set end [port_above $inst]
    if {$end ne ""} {
      set class port
    } else {
      set sinks [sinks_below $inst 0]
      foreach sink $sinks {
        if {[is_port $sink]} {
          set class port
          set end [sink_name $sink]
          break
        }
      }
      if {$end eq "" && [llength $sinks] > 0} {
        set end [sink_name [lindex $sinks 0]]
      }
    }
  }
  if {$listing ne ""} {
    puts $listing "[$inst getName] $class [[$inst getMaster] getName] $end"
  }
  dict incr counts $class
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_.*$} $master {} master
  dict set masters $class $master [expr {[dict exists $masters $class $master] ?
    [dict get $masters $class $master] + 1 : 1}]
}

# Report the counts
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cells
  }
}
puts [format "hold_buffers: %d hold buffers among %d core cells (%.1f%%)" $total $cells \
  [expr {100.0 * $total / max(1, $cells)}]]
puts [format "  %-11s %7s  %s" class buffers cells]
foreach class $classes {
  set list {}
  foreach master [lsort [dict keys [dict get $masters $class]]] {
    lappend list "$master [dict get $masters $class $master]"
  }
  puts [format "  %-11s %7d  %s" $class [dict get $counts $class] [join $list ", "]]
}
if {$listing ne ""} {
  close $listing
}
puts "hold_buffers: done"
