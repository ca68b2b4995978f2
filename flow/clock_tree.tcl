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
# functional input, that input and the clk_ck pin on its bypass input. The
# clock can be created on the mux, on the divider's output or on a
# single-input cell between them: the search goes down from the clock's
# source through single-input cells to the first cell, not a register, that
# has both a divider and the bypass on its inputs.
proc divided_clock_structure {master_port clocks} {
  set block [ord::get_db_block]
  set structure [dict create]
  foreach clock $clocks {
    set source [get_full_name [get_property $clock sources]]
    set cells [list [$block findInst [file dirname $source]]]
    set found ""
    for {set step 0} {$step < 8 && $found eq "" && [llength $cells] > 0} {incr step} {
      set next {}
      foreach inst $cells {
        set divider ""
        set bypass ""
        foreach iterm [signal_inputs $inst] {
          lassign [trace_source $iterm] kind from passed
          if {$kind eq "register"} {
            set divider [list divider $from passed $passed input $iterm]
          } elseif {$kind eq "port" && $from eq $master_port} {
            set bypass $iterm
          }
        }
        if {![is_register $inst] && $divider ne "" && $bypass ne ""} {
          set found [dict create mux $inst {*}$divider bypass $bypass]
          break
        }
        if {$step == 0 || [llength [signal_inputs $inst]] == 1} {
          set net [output_net $inst]
          if {$net ne "NULL"} {
            lappend next {*}[lmap load [net_loads $net] {$load getInst}]
          }
        }
      }
      set cells $next
    }
    if {$found eq ""} {
      utl::error FLW 50 "no clock mux with a divider and a clk_ck bypass found from $source, the source of [get_name $clock]"
    }
    dict set structure [get_name $clock] $found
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

# A clock gate whose loads are all macro clock pins
proc is_macro_gate {inst} {
  set output [output_net $inst]
  if {![string match ICG* [[$inst getMaster] getName]] || $output eq "NULL"} {
    return 0
  }
  set loads [net_loads $output]
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return [expr {[llength $loads] > 0}]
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
