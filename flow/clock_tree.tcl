# Clock structure queries

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

# Follow an input back through single-input cells. Returns the kind of
# source (register, port or other), the source and the cells passed.
proc trace_source {iterm} {
  set passed {}
  for {set step 0} {$step < 8} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list other "" $passed]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port $port $passed]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list other "" $passed]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list register $inst $passed]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list other $inst $passed]
    }
    lappend passed $inst
    set iterm [lindex $inputs 0]
  }
  return [list other "" $passed]
}

# Find the mux behind each divided clock, the divider register on its
# functional input and the clk_ck pin on its bypass input
proc divided_clock_structure {master_port clocks} {
  set block [ord::get_db_block]
  set structure [dict create]
  foreach clock $clocks {
    set source [get_full_name [get_property $clock sources]]
    set mux [$block findInst [file dirname $source]]
    # Find the mux after a divider that carries the clock itself: the first
    # cell past its single-input chain with an input from the master port
    if {[is_register $mux]} {
      set net [output_net $mux]
      set mux ""
      for {set step 0} {$step < 8 && $mux eq "" && $net ne "NULL"} {incr step} {
        set next NULL
        foreach load [net_loads $net] {
          set inst [$load getInst]
          set inputs [signal_inputs $inst]
          if {[llength $inputs] == 1} {
            set next [output_net $inst]
            continue
          }
          foreach iterm $inputs {
            lassign [trace_source $iterm] kind from
            if {$kind eq "port" && $from eq $master_port} {
              set mux $inst
            }
          }
        }
        set net $next
      }
      if {$mux eq ""} {
        utl::error FLW 51 "no clock mux found after the divider $source of [get_name $clock]"
      }
    }
    set divider ""
    set passed {}
    set bypass ""
    foreach iterm [signal_inputs $mux] {
      lassign [trace_source $iterm] kind from cells
      if {$kind eq "register"} {
        set divider $from
        set passed $cells
      } elseif {$kind eq "port" && $from eq $master_port} {
        set bypass $iterm
      }
    }
    if {$divider eq "" || $bypass eq ""} {
      utl::error FLW 50 "no divider or no clk_ck bypass found at the mux [$mux getName] of [get_name $clock]"
    }
    dict set structure [get_name $clock] [dict create mux $mux divider $divider passed $passed bypass $bypass]
  }
  return $structure
}

# Follow a net down a chain of single-load buffers to the net that fans out
proc chain_end {net} {
  for {set step 0} {$step < 32} {incr step} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] == 0 || ![get_property [lindex $cell 0] is_buffer]} {
      return $net
    }
    set net [output_net $inst]
  }
  return $net
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::buffer_masters($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set ::buffer_masters($name) [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
  }
  return $::buffer_masters($name)
}

# Walk a clock network down from its root nets. Returns the cells passed,
# each with the number of register or macro clock pins that it drives. A
# register whose output net is a clock net is a clock gate and is passed.
proc clock_network {nets} {
  set cells [dict create]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    set sinks 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {[[$inst getMaster] isBlock] || $output eq "NULL" ||
          ([is_register $inst] && [$output getSigType] ne "CLOCK")} {
        incr sinks
      } else {
        lappend nets $output
        dict incr cells $inst 0
      }
    }
    if {$driver ne "NULL"} {
      dict incr cells [$driver getInst] $sinks
    }
  }
  return $cells
}

proc clock_pin_loads {net} {
  return [lmap iterm [net_loads $net] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else continue
  }]
}

# Find the clock gates below a set of nets: cells whose clock pin is driven
# and whose output drives clock pins in turn
proc clock_gates {nets} {
  set gates {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [clock_pin_loads $net] {
      set inst [$iterm getInst]
      set output [output_net $inst]
      if {![[$inst getMaster] isBlock] && $output ne "NULL" && [llength [clock_pin_loads $output]] > 0
          && [lsearch -exact $gates $inst] < 0} {
        lappend gates $inst
        lappend nets $output
      }
    }
  }
  return $gates
}

# The inputs of a clock cell that carry the clock: those on clock nets
proc clock_inputs {inst} {
  return [lmap iterm [signal_inputs $inst] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set iterm } else continue
  }]
}

# The first cell above a clock cell that is not a buffer: its clock gate,
# clock mux or register, or "" where the tree starts at a port
proc tree_top {inst} {
  for {set step 0} {$step < 64 && [is_buffer $inst]} {incr step} {
    set driver [[[lindex [signal_inputs $inst] 0] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
