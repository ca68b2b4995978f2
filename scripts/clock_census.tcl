# Clock cells by role

source [file dirname [info script]]/../flow/clock_tree.tcl
source [file dirname [info script]]/timing_session.tcl

set report clock_census
set odb [open_database CLOCK_CENSUS_ODB]
set block [ord::get_db_block]

proc is_sink {iterm} {
  set inst [$iterm getInst]
  set output [output_net $inst]
  return [expr {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getSigType] ne "CLOCK"}]
}

# Follow a chain of pad buffers down to what it delays: a register or macro
# pin, or a clock cell
proc pad_end {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] != 1} {
      return cell
    }
    set load [lindex $loads 0]
    if {[is_sink $load]} {
      return sink
    }
    set inst [$load getInst]
    if {![string match clock_pad_* [$inst getName]]} {
      return cell
    }
  }
  return cell
}

# Name each cell that drives a clock net by its role
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    clock_trunk - clock_branch - clock_*_root { return root }
    clock_bypass_* { return "bypass delay" }
    clock_clk_*_delay_* - clock_clk_*_fine_* - delaybuf_* { return "balancing delay" }
    clock_pad_* {
      return [expr {[pad_end $inst] eq "sink" ? "early-sink pad" : "balancing delay"}]
    }
    clock_macro_* { return macro }
    clock_half_* { return split }
    clock_split_* - clock_leaf_* - clkbuf_leaf_* { return leaf }
    clkbuf_* { return "tree level" }
    wire* { return "repair buffer" }
  }
  if {[is_macro_gate $inst]} {
    return "macro gate"
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match DFF* $master] || [string match INV* $master] || [string match AO* $master]} {
    return divider
  }
  return other
}

set roles [dict create]
set clock_cells [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $clock_cells [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set role [role $inst]
  dict set clock_cells [string map {\\ {}} [$inst getName]] $role
  dict incr roles $role
}

set order {root "bypass delay" divider gate "tree level" leaf split macro "macro gate" "balancing delay" "early-sink pad" "repair buffer" other}
puts ""
puts "Clock cells of [file tail $odb] by role"
puts [format "%-18s %7s" role cells]
set total 0
foreach role $order {
  if {[dict exists $roles $role]} {
    puts [format "%-18s %7d" $role [dict get $roles $role]]
    incr total [dict get $roles $role]
  }
}
puts [format "%-18s %7d" total $total]
if {[dict exists $roles other]} {
  set unknown [dict keys [dict filter $clock_cells value other]]
  fail "[dict get $roles other] clock cells have no known role: [join [lrange $unknown 0 9] {, }]"
}

# Fail on a repair buffer, which stands outside the tree stage's balance
if {[dict exists $roles "repair buffer"]} {
  set repairs [dict keys [dict filter $clock_cells value "repair buffer"]]
  fail "[dict get $roles {repair buffer}] repair buffers on clock nets: [join [lrange $repairs 0 9] {, }]"
}

puts "clock_census: done"
