# Clock trees

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

# Run the stage as a string of sessions, each on the database that the one
# before wrote. A session that edits clock nets through the database and
# then times them reads estimates of the nets as they were: in the fifth
# closing run's trial the net above the forward.out_clock leaves (9 loads
# over 154 um) read 14.9 ps of slew through three split rounds and 145.5 ps
# in a session of its own. Every step that times what an earlier step
# edited therefore starts from a database read afresh.
set tree_script [info script]
if {![info exists ::env(CTS_STEP)]} {
  set steps $build/5_cts_steps
  file delete -force $steps
  file mkdir $steps
  set session 0
  set current $build/4_place.odb

  proc tree_session {step args} {
    global steps session current tree_script
    set out [format "%s/%02d_%s.odb" $steps $session $step]
    incr session
    puts "Tree session $session: $step [join $args]"
    exec env CTS_STEP=$step CTS_IN=$current CTS_OUT=$out {*}$args \
      openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) $tree_script >@ stdout 2>@ stderr
    set current $out
    set channel [open $out.result]
    set result [read $channel]
    close $channel
    return $result
  }

  # Size and split until no net is split, at the given slews in ps
  proc split_rounds {slew leaf_slew} {
    set total 0
    for {set round 0} {$round < 6} {incr round} {
      set split [dict get [tree_session split CTS_ROUND=$round CTS_SLEW=$slew CTS_LEAF_SLEW=$leaf_slew] split]
      incr total $split
      if {$split == 0} {
        break
      }
    }
    return $total
  }

  # Build the trees, size the macro buffers, then size and split the nets
  # that are far too slow to be timed
  tree_session build
  tree_session macros
  split_rounds $::env(CTS_SPLIT_EARLY_SLEW) $::env(CTS_SPLIT_EARLY_SLEW)
  tree_session legalize

  # Balance in passes. The first pass aims at the latest sink of the three
  # trees. Each delay buffer takes its pin off the net above it, so the
  # padded nets are lighter, and only the nets still too slow are split
  # then. Each pass then measures how deep the padded trees are without
  # their delay buffers. Where the target lies half a step or more past that
  # depth, a net was split, or the fit rounds left a tree late, the next pass
  # removes the delay buffers and balances again to that depth.
  # A pass that aims lower pads less, which can leave another net too slow.
  # A net split after the padding puts a stage in front of sinks that may
  # have no delay buffer above them, which the fit rounds then cannot bring
  # back. Passes past CTS_BALANCE_PASSES therefore run while a tree ends
  # more than half a step late, up to CTS_BALANCE_PASSES_MAX in all.
  set cap ""
  set depths ""
  set step ""
  set passes $::env(CTS_BALANCE_PASSES)
  for {set pass 0} {$pass < $passes} {incr pass} {
    set balance [list CTS_PASS=$pass CTS_CAP=$cap]
    for {set round 0} {$round < 8} {incr round} {
      set added [dict get [tree_session root {*}$balance CTS_ROUND=$round CTS_DEPTHS=$depths CTS_STEP_PS=$step] added]
      if {$added == 0 || $cap ne ""} {
        break
      }
    }
    if {$cap ne ""} {
      tree_session fill {*}$balance CTS_DEPTHS=$depths
    }
    set target ""
    for {set round 0} {$round < 5} {incr round} {
      set result [tree_session pad {*}$balance CTS_ROUND=$round CTS_TARGET=$target]
      set target [dict get $result target]
      if {[dict get $result added] == 0} {
        break
      }
    }
    tree_session resize
    set split [split_rounds $::env(CTS_SPLIT_SLEW) $::env(CTS_SPLIT_LEAF_SLEW)]
    set fit [dict create changed 1]
    for {set round 0} {$round < 4 && [dict get $fit changed] > 0} {incr round} {
      set fit [tree_session fit CTS_ROUND=$round CTS_TARGET=$target CTS_FIT_EDIT=1]
    }

    # Measure the trees as the last fit round left them
    if {[dict get $fit changed] > 0} {
      set fit [tree_session fit CTS_ROUND=$round CTS_TARGET=$target CTS_FIT_EDIT=0]
    }
    set late [dict get $fit late]
    if {$pass == $passes - 1} {
      if {[llength $late] > 0 && $passes < $::env(CTS_BALANCE_PASSES_MAX)} {
        puts "Balance: [join $late {, }] late after pass $pass, one more pass"
        incr passes
      } else {
        if {$split > 0} {
          puts "Balance: $split nets split in the last pass, a stage late"
        }
        if {[llength $late] > 0} {
          puts "Balance: [join $late {, }] still late after $passes passes"
        }
        break
      }
    }
    set force [expr {$split > 0 || [llength $late] > 0}]
    set result [tree_session depth CTS_TARGET=$target CTS_FORCE=$force]
    if {![dict get $result removed]} {
      break
    }
    set cap [dict get $result depth]
    set depths [dict get $result depths]
    set step [dict get $result step]
  }

  tree_session finish
  file copy -force $current $build/5_cts.odb
  exit
}

# One session: read the database that the step before wrote
set step $::env(CTS_STEP)
set result [dict create]
# Time the edit sessions at the slow corner alone
if {$step ni {build finish}} {
  set ::corners ss
}
load_stage $::env(CTS_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(PLACE_DONT_USE)

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Drive a set of clock pins from a new buffer on a new net
proc clock_buffer {cell name x y input_net loads} {
  return [new_clock_buffer [[ord::get_db] findMaster $cell] $name $input_net $loads \
    [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# Take a buffer out and hand its loads to its input net
proc remove_buffer {inst} {
  set input_net [[lindex [signal_inputs $inst] 0] getNet]
  set output [output_net $inst]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay a clock pin by a chain of delay buffers that runs from the driver of
# the pin's net towards the pin: the buffer nearest the driver stands beside
# it and the others are spread evenly, so that each buffer drives an equal
# share of the wire. The third closing run placed each chain at its pin, and
# one root buffer then drove 24 chains at 13 to 84 um (193 ps of slew on the
# estimate, 122 ps on the routed layout, limit 80).
set ::padding 0

proc pad_clock_pin {iterm count round} {
  set net [$iterm getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] from_x from_y
  lassign [[$iterm getInst] getLocation] to_x to_y
  # A chain whose buffers would each drive more than twice the tree's buffer
  # distance starts a segment away from the driver instead. A trial left one
  # buffer beside its driver with 105 um to a far leaf (118 ps).
  set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $::dbu}]
  set first [expr {$length / $count > 2 * $::env(CTS_BUF_DISTANCE) ? 1 : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($count - 1 - $index + $first) / ($count + $first)}]
    set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
    set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
    set buffer [clock_buffer $::env(CTS_DELAY_BUFFER) clock_pad_${round}_$::padding \
      [microns $x] [microns $y] [$iterm getNet] [list $iterm]]
    set iterm [lindex [signal_inputs $buffer] 0]
    incr ::padding
  }
}

# Find the clock structure
set master_port [$block findBTerm [get_full_name [get_property [get_clocks clk_ck] sources]]]
set master_net [chain_end [$master_port getNet]]
set structure [divided_clock_structure $master_port [get_clocks {clk_h clk_q}]]
set dividers {}
set divider_chain {}
set muxes {}
set bypass_pins {}
dict for {clock parts} $structure {
  lappend dividers [dict get $parts divider]
  lappend divider_chain {*}[dict get $parts passed]
  lappend muxes [dict get $parts mux]
  lappend bypass_pins [dict get $parts bypass]
  puts "$clock: divider [[dict get $parts divider] getName], mux [[dict get $parts mux] getName]"
}

# Write the session's database and its result for the next step
proc end_session {} {
  write_db $::env(CTS_OUT)
  set channel [open $::env(CTS_OUT).result w]
  puts $channel $::result
  close $channel
  exit
}

set families [list $::env(CTS_BUFFER_SIZES) $::env(CTS_GATE_SIZES)]
set trunk_net [$block findNet clock_trunk_net]
set branch_net [$block findNet clock_branch_net]
set root_buffers [dict create clk_ck [$block findInst clock_ck_root]]
foreach clock [dict keys $structure] {
  dict set root_buffers $clock [$block findInst clock_[string range $clock 4 end]_root]
}

if {$step ne "build"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

switch $step {
build {
check_unconstrained
# Swap the dividers to the chosen SLVT cell
foreach inst $dividers {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_DIVIDER_CELL)]
  }
}

# Gather the divider clock pins and the clock pins of the macros' gates on clk_ck
set divider_pins {}
set macro_gate_pins {}
foreach iterm [$master_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[lsearch -exact $dividers $inst] >= 0} {
    lappend divider_pins $iterm
  } elseif {$::env(CTS_MACRO_GATE_HANG) && [is_macro_gate $inst]} {
    lappend macro_gate_pins $iterm
  }
}
puts "Macro gate clock pins: [llength $macro_gate_pins]"

# Disconnect the macro gates
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their gates are hung on the register tree after it
# is built, below a buffer beside their macro.
foreach iterm $macro_gate_pins {
  $iterm disconnect
}

# Move the dividers and muxes to the centre of the core, unless the
# placement has already fixed them, and branch beside the dividers
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set offset 0.0
foreach inst [concat $dividers $divider_chain $muxes] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    continue
  }
  $inst setLocation [expr {round(($centre_x + $offset) * $dbu)}] [expr {round($centre_y * $dbu)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 1.0}]
}
set centre_x 0.0
set centre_y 0.0
foreach inst $dividers {
  lassign [$inst getLocation] x y
  set centre_x [expr {$centre_x + [microns $x] / [llength $dividers]}]
  set centre_y [expr {$centre_y + [microns $y] / [llength $dividers]}]
}
puts [format "Branch point: %.2f %.2f um" $centre_x $centre_y]

# Carry clk_ck from its pin to the branch point
set pin_box [$master_port getBBox]
set pin_x [microns [$pin_box xMin]]
set pin_y [microns [$pin_box yMin]]
set entry_x [expr {min(max($pin_x, [microns [$core xMin]] + 2.0), [microns [$core xMax]] - 2.0)}]
set trunk_buffer [clock_buffer $::env(CTS_TRUNK_BUFFER) clock_trunk $entry_x $pin_y \
  $master_net [net_loads $master_net]]
set trunk_net [output_net $trunk_buffer]
set branch_buffer [clock_buffer $::env(CTS_TRUNK_BUFFER) clock_branch $centre_x [expr {$centre_y - 1.0}] \
  $trunk_net [net_loads $trunk_net]]
set branch_net [output_net $branch_buffer]

# Give the clk_ck registers their own root beside the dividers
set ck_loads {}
foreach iterm [net_loads $branch_net] {
  if {[lsearch -exact $divider_pins $iterm] < 0 && [lsearch -exact $bypass_pins $iterm] < 0} {
    lappend ck_loads $iterm
  }
}
set ck_root_buffer [clock_buffer $::env(CTS_ROOT_BUFFER) clock_ck_root $centre_x [expr {$centre_y + 1.0}] \
  $branch_net $ck_loads]

# Root each divided tree in a strong buffer beside its mux
set divided_roots {}
dict for {clock parts} $structure {
  set mux [dict get $parts mux]
  set net [output_net $mux]
  lassign [$mux getLocation] x y
  lappend divided_roots [clock_buffer $::env(CTS_ROOT_BUFFER) clock_[string range $clock 4 end]_root \
    [microns $x] [expr {[microns $y] + 2.0}] $net [net_loads $net]]
}

# Move each clock gate halfway from its clock root towards the middle of its
# registers, and upsize it. A gate beside its enable logic drives a long wire
# to its own tree. A gate in the middle of its registers waits for a tree of
# its own from the root, which took 80 to 110 ps at ss to the west gates.
set gate_roots [concat [list [output_net $ck_root_buffer]] [lmap buffer $divided_roots {output_net $buffer}]]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated] && [get_name $clock] ne "clk_ck"} {
    lappend gate_roots [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  }
}
set gates [clock_gates $gate_roots]

# Copy each clock gate whose registers spread over more than CTS_GATE_SPAN
# um, one copy for each group of them along the longer side. The gate of
# forward.out_clock serves the forward output registers, which follow the
# fwd_ pins up the whole west edge: in release 1.2 its tree was 253.8 ps
# deep on the estimate, and every other tree was padded to it.
set copies 0
foreach gate $gates {
  set output [output_net $gate]
  set loads [clock_pin_loads $output]
  set places [lmap iterm $loads {[$iterm getInst] getLocation}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set axis [expr {$width > $height ? 0 : 1}]
  set count [expr {int(ceil(max($width, $height) / $::env(CTS_GATE_SPAN)))}]
  if {$count < 2} {
    continue
  }

  # Sort the loads along the longer side and cut them into equal groups
  set sorted [lsort -integer -index 1 [lmap iterm $loads place $places {list $iterm [lindex $place $axis]}]]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set group 1} {$group < $count} {incr group} {
    set name "[$gate getName]_copy_$group"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [signal_inputs $gate] {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy_$group"]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend gates $copy
    incr copies
  }
  puts [format "Clock gate %s: %d loads over %.1f by %.1f um, %d copies" [$gate getName] \
    [llength $loads] $width $height [expr {$count - 1}]]
}
puts "Clock gates: $copies copies added"

set position $::env(CTS_GATE_POSITION)
foreach gate $gates {
  set x 0
  set y 0
  set loads [clock_pin_loads [output_net $gate]]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  foreach iterm [signal_inputs $gate] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] root_x root_y
    }
  }
  set x [expr {round($root_x + $position * ($x / [llength $loads] - $root_x))}]
  set y [expr {round($root_y + $position * ($y / [llength $loads] - $root_y))}]
  if {[$gate getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    $gate setLocation $x $y
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
}
puts "Clock gates: [llength $gates] moved towards their registers"

# Delete generated clocks that share a pin with another clock, which stops
# the tree builder (CTS-0114). They return when the SDC is read after the tree.
set sources [dict create]
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict lappend sources [get_full_name $pin] $clock
  }
}
dict for {pin clocks} $sources {
  if {[llength $clocks] > 1} {
    foreach clock $clocks {
      if {[get_property $clock is_generated]} {
        puts "Generated clock [get_name $clock] on $pin left out until the tree is built"
        delete_generated_clock $clock
      }
    }
  }
}

# Take the dividers and the mux bypass inputs off the branch net while the
# trees are built. The tree builder would otherwise balance them against the
# registers with a string of delay buffers.
foreach iterm [concat $divider_pins $bypass_pins] {
  $iterm disconnect
}

# Build the trees below the branch point
# The builder's own repair of long clock wires is left out. In release 1.2
# it put a BUFx16f on a leaf net, which the split sessions then had to work
# around, and the split sessions fix slew on every clock net anyway.
# Stop the tree builder at the trunk and branch nets, which carry only the
# dividers, the muxes and the root buffers. Dummy loads are left out because
# the builder looks them up in the fast library, which has no layout.
set_cts_config -skip_nets [list [$trunk_net getName] [$branch_net getName]]
clock_tree_synthesis \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -dont_use_dummy_load
estimate_parasitics -placement
report_cts

# Put the dividers and bypass inputs back on the branch net
foreach iterm [concat $divider_pins $bypass_pins] {
  $iterm connect $branch_net
}

# Move the registers that the tree builder left far from their leaf buffer.
# On the tall west groups a leaf wire reached 170 um (60 ps at ss). Each group
# of them goes to the nearest leaf of the same tree, or else to a new buffer
# beside them that the leaf's parent drives.
set limit [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set leaves {}
dict for {inst sinks} [clock_network $gate_roots] {
  if {$sinks > 0 && [is_buffer $inst]} {
    lappend leaves $inst
  }
}
set moved 0
set added 0
foreach leaf $leaves {
  # Group the far registers
  lassign [$leaf getLocation] leaf_x leaf_y
  set groups {}
  foreach iterm [net_loads [output_net $leaf]] {
    set inst [$iterm getInst]
    set output [output_net $inst]
    lassign [$inst getLocation] x y
    if {![is_register $inst] || ($output ne "NULL" && [$output getSigType] eq "CLOCK") ||
        abs($x - $leaf_x) + abs($y - $leaf_y) <= $limit} {
      continue
    }
    set found 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $limit / 2} {
        lset groups $index 2 [concat $members [list $iterm]]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  # Find each group a leaf of the same tree, or a buffer of its own
  foreach group $groups {
    set members [lindex $group 2]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set nearest ""
    foreach other $leaves {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$other ne $leaf && $distance <= $limit / 2 && ($nearest eq "" || $distance < $best) &&
          [tree_top $other] eq [tree_top $leaf]} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest ne ""} {
      foreach iterm $members {
        $iterm disconnect
        $iterm connect [output_net $nearest]
      }
      incr moved [llength $members]
    } else {
      set parent [[lindex [signal_inputs $leaf] 0] getNet]
      clock_buffer [[$leaf getMaster] getName] clock_split_$added [microns $x] [microns $y] $parent $members
      incr added
    }
  }
}
puts "Far registers: $moved moved to other leaves, $added new leaf buffers"

# Remove the clock buffers left driving nothing. Moving far registers can
# take every pin of a small tree's leaf, and an empty clock net stays
# unrouted to the end.
set emptied 0
while {true} {
  set empty {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [llength [net_loads $net]] == 0 &&
        [is_buffer [$driver getInst]]} {
      lappend empty $net
    }
  }
  if {[llength $empty] == 0} {
    break
  }
  foreach net $empty {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "Empty clock nets: $emptied buffers removed"
estimate_parasitics -placement

# Delay each mux bypass input by about a divider's clock to output
# In the shift mode the muxes pass clk_ck to the clk_h and clk_q trees, which
# would then run a divider delay ahead of the clk_ck tree, and every shift
# path from them into clk_ck registers would need hold buffers.
set index 0
foreach iterm $bypass_pins {
  lassign [[$iterm getInst] getLocation] x y
  set loads [list $iterm]
  set step 0
  foreach cell [lreverse $::env(CTS_BYPASS_DELAY)] {
    set buffer [clock_buffer $cell clock_bypass_${index}_$step [microns $x] \
      [expr {[microns $y] + 1.0 + $step}] $branch_net $loads]
    set loads [signal_inputs $buffer]
    incr step
  }
  incr index
}

# Hang each macro on a buffer beside it, a sibling of the nearest register
# leaf's parent. The buffer drives the macro's two gates, which stand at its
# clock pins, so the macro sees two stages below that net, as the leaf's
# registers do, and the balancing pads it to the target. Gates hung on the
# leaf's parent net without the buffer put two gate clock pins of 2 to 6 fF
# there for each macro, and the balancing then split three more nets. A
# buffer and gate as a sibling of the leaf came 8 to 24 ps late at their
# largest sizes (run record *Tree stage trials for release 1.4*).
# Only leaves that no clock gate stands above are taken, because a macro hung
# below a register gate is clocked only while that gate is open.
set ck_root_net [output_net $ck_root_buffer]
set leaves {}
set nets [list $ck_root_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets [output_net $inst]
    } elseif {[is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL" && [$driver getInst] ne $ck_root_buffer} {
    lappend leaves [$driver getInst]
  }
}
puts "Register leaves of clk_ck: [llength $leaves]"
set macro_gates [dict create]
foreach iterm $macro_gate_pins {
  set pin [lindex [net_loads [output_net [$iterm getInst]]] 0]
  dict lappend macro_gates [$pin getInst] $iterm
}
set index 0
dict for {macro iterms} $macro_gates {
  # Place each gate at its own clock pin
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    set gate [$iterm getInst]
    set output [output_net $gate]
    set box [[lindex [net_loads $output] 0] getBBox]
    set macro_box [$macro getBBox]
    if {[$box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$box xCenter]} {
      set gate_x [expr {[microns [$macro_box xMin]] - 2.0}]
    } else {
      set gate_x [expr {[microns [$macro_box xMax]] + 1.0}]
    }
    $output setSigType CLOCK
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_CELL)]
    $gate setLocation [expr {round($gate_x * $dbu)}] [$box yCenter]
    $gate setPlacementStatus PLACED
    incr pin_x [$box xCenter]
    incr pin_y [$box yCenter]
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]

  # Drive the gates from a sibling of the nearest leaf
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set input_net [[lindex [signal_inputs $nearest] 0] getNet]
  set parent [[$input_net getFirstOutput] getInst]
  if {$::env(CTS_MACRO_BUFFER_LEVEL) == 2 && $parent ne $ck_root_buffer} {
    set input_net [[lindex [signal_inputs $parent] 0] getNet]
  }
  set buffer [clock_buffer $::env(CTS_MACRO_BUFFER) clock_macro_$index $gate_x [microns $pin_y] \
    $input_net $iterms]
  odb::dbStringProperty_create $buffer sibling [$nearest getName]
  incr index
}
end_session
}

macros {
# Mean late arrival of a set of clock pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Size each macro buffer and the two gates below it to the registers of the
# leaf beside it
for {set index 0} {[set buffer [$block findInst clock_macro_$index]] ne "NULL"} {incr index} {
  set sibling [$block findInst [[odb::dbStringProperty_find $buffer sibling] getValue]]
  set gates [lmap iterm [net_loads [output_net $buffer]] {$iterm getInst}]
  set pins {}
  foreach gate $gates {
    lappend pins {*}[lmap iterm [net_loads [output_net $gate]] {sta_pin $iterm}]
  }
  set registers [lmap iterm [net_loads [output_net $sibling]] {sta_pin $iterm}]
  set target [mean_arrival $registers]
  set best ""
  foreach cell $::env(CTS_MACRO_BUFFER_SIZES) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    foreach gate_cell $::env(CTS_MACRO_GATE_SIZES) {
      foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
      }
      set error [expr {[mean_arrival $pins] - $target}]
      if {$best eq "" || abs($error) < abs($best)} {
        set best $error
        set best_cells [list $cell $gate_cell]
      }
    }
  }
  lassign $best_cells cell gate_cell
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  }
  puts [format "Macro clock %s: %s and %s, %+.1f ps from its leaf" [$buffer getName] $cell $gate_cell $best]
}

# Buffer the clock pins that lie far from their clock driver, ahead of the
# balancing that times them. This follows the macros, because a macro hung
# beside one of these buffers shares a net with registers that padding then
# cannot delay (112 ps of skew on clk_ck).
puts "Clock leaves: [repair_clock_leaves $::env(CTS_LEAF_REACH) $::env(CTS_LEAF_BUFFER)] buffers added"
end_session
}

split {
# Size every clock buffer and gate to its load, then split each clock net
# whose driver, at its largest size, still gives its loads more slew than
# CTS_SLEW, or CTS_LEAF_SLEW on a leaf: two buffers, each at the middle of
# one half of the loads, take them over. Every load of the net gets the same stage, so the tree
# below stays balanced, and the balancing that follows sees the new stage;
# only a clock buffer or gate alone in its half within CTS_SPLIT_REACH of
# the driver stays on the net (split_clock_nets in flow/backend.tcl).
# In the third closing run the tree builder's root of dfi_rx.arrive_clock
# drove 16 buffers at 32 to 40 um (111 ps on the estimate), parents of far
# leaves and macro buffers 118 to 144 ps, and the clk_q root buffer its tree
# 82 um away (89 ps). A driver that grows to the largest size only in the
# sizing after a split is split in the next round.
set round $::env(CTS_ROUND)
puts "Clock drivers, round $round: [size_clock_drivers $::env(CTS_SLEW_TARGET) $families] upsized"
set split [split_clock_nets $::env(CTS_SLEW) $::env(CTS_LEAF_SLEW) $families $::env(CTS_SPLIT_BUFFER) \
  $::env(CTS_SPLIT_REACH) [list [$trunk_net getName] [$branch_net getName]]]
puts "Clock net split round $round: $split nets split"
dict set result split $split
end_session
}

legalize {
# Legalize the clock cells before the balancing times them. Legalized only
# after the repairs, they moved by up to 8 um and the latest sink came 14 ps
# later than the balance had aimed.
legalize -retry
estimate_parasitics -placement
end_session
}
}

# The latest sink arrival below a clock net, cached for one round of edits
proc latest_below {net} {
  global latest_at
  if {[info exists latest_at($net)]} {
    return $latest_at($net)
  }
  set latest 0.0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {[[$inst getMaster] isBlock] || $output eq "NULL" ||
        ([is_register $inst] && [$output getSigType] ne "CLOCK")} {
      if {[lsearch -exact $::dividers $inst] < 0} {
        set pin [sta_pin $iterm]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    } else {
      set latest [expr {max($latest, [latest_below $output])}]
    }
  }
  set latest_at($net) $latest
  return $latest
}


# The latest sink below a clock net less the delay of the balancing buffers
# on its path: the depth that the tree would have without them
proc is_balancing {inst} {
  set name [$inst getName]
  return [expr {[string match clock_pad_* $name] || [string match clock_clk_*_delay_* $name] ||
    [string match clock_clk_*_fine_* $name]}]
}

proc buffer_delay {inst} {
  set input [sta_pin [lindex [signal_inputs $inst] 0]]
  set output [sta_pin [[output_net $inst] getFirstOutput]]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

proc natural_below {net} {
  set latest 0.0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {[[$inst getMaster] isBlock] || $output eq "NULL" ||
        ([is_register $inst] && [$output getSigType] ne "CLOCK")} {
      if {[lsearch -exact $::dividers $inst] < 0} {
        set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
      }
    } elseif {[is_balancing $inst]} {
      set latest [expr {max($latest, [natural_below $output] - [buffer_delay $inst])}]
    } else {
      set latest [expr {max($latest, [natural_below $output])}]
    }
  }
  return $latest
}

# The delay step: the mean delay of the buffers in front of the roots
proc delay_step {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_clk_*_delay_* [$inst getName]]} {
      lappend delays [buffer_delay $inst]
    }
  }
  if {[llength $delays] == 0} {
    return $::env(CTS_BALANCE_STEP)
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

set roots [dict map {clock buffer} $root_buffers {output_net $buffer}]
set pass [expr {[info exists ::env(CTS_PASS)] ? $::env(CTS_PASS) : 0}]
set cap [expr {[info exists ::env(CTS_CAP)] ? $::env(CTS_CAP) : ""}]

switch $step {
root {
# Delay the earlier trees in front of their root buffers until their latest
# sinks agree. Each delay buffer then drives one input and adds a known step.
# A root takes whole steps only, and the padding below closes the rest: a
# trial that rounded to the nearest step put clk_ck 9.2 ps past the latest
# tree, and the padding then raised every tree to it. In a later pass each
# root takes its steps from its tree's depth in the pass before, measured
# once padded. The padding makes the nets lighter, and the unpadded clk_ck
# tree then read 20 ps deeper than its padded depth, so a root counted from
# it left that much delay to the padding below the root.
set round $::env(CTS_ROUND)
set step [expr {$::env(CTS_STEP_PS) ne "" ? $::env(CTS_STEP_PS) : [delay_step]}]
set latests [dict create]
dict for {clock net} $roots {
  dict set latests $clock [latest_below $net]
}
set latest [tcl::mathfunc::max {*}[dict values $latests]]
if {$cap ne ""} {
  set latest [expr {min($latest, $cap)}]
  set latests $::env(CTS_DEPTHS)
}
puts "Balance pass $pass, round $round: [dict map {clock time} $latests {format %.1f $time}], step [format %.1f $step] ps"
set added 0
dict for {clock net} $roots {
  set count [expr {int(($latest - [dict get $latests $clock]) / $step)}]
  set root [dict get $root_buffers $clock]
  set input [lindex [signal_inputs $root] 0]
  lassign [$root getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    clock_buffer $::env(CTS_DELAY_BUFFER) clock_${clock}_delay_${pass}_${round}_$index \
      [microns $x] [expr {[microns $y] + 2.0}] [$input getNet] [list $input]
    incr added
  }
}
dict set result added $added
end_session
}

pad {
# Delay early branches until their latest sink reaches the target: the
# latest sink of the three trees, or the first pass's depth. The tree builder
# balances gated branches only roughly. The delay buffers go in front of the
# branch's driver, where each drives one input and adds a known step.
set round $::env(CTS_ROUND)
set step [delay_step]
set target $::env(CTS_TARGET)
if {$target eq ""} {
  set target 0.0
  dict for {clock net} $roots {
    set target [expr {max($target, [latest_below $net])}]
  }
  if {$cap ne ""} {
    set target [expr {min($target, $cap)}]
  }
}
set ::padding 0
set pending [dict values $roots]
set added 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set latest [latest_below $net]
  set count [expr {int(($target - $latest) / $step)}]
  set driver [[$net getFirstOutput] getInst]
  set input [lindex [clock_inputs $driver] 0]
  if {$count > 0 && $latest > 0.0 && $input ne ""} {
    pad_clock_pin $input $count ${pass}_$round
    incr added $count
    continue
  }
  set loads [net_loads $net]
  set mixed 0
  foreach iterm $loads {
    set output [output_net [$iterm getInst]]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend pending $output
      set mixed 1
    }
  }
  if {!$mixed} {
    continue
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      continue
    }
    # A register or macro on a net above the leaves is as early as that
    # net, while the net's latest sink lies further down. The first
    # closing run left forward.second_data[255]_reg so, 78 ps ahead of
    # target on the estimate and 30 ps ahead of every other clk_h sink on
    # the routed layout, which set both the clk_h skew and the clk_ck/clk_h
    # spread. Delay each such sink on its own. Sinks on a leaf net are
    # left alone: the leaf's own latest sink already meets the target
    # within a step.
    if {([[$inst getMaster] isBlock] || [is_register $inst])
        && [lsearch -exact $::dividers $inst] < 0} {
      set count [expr {int(($target - [get_property [sta_pin $iterm] arrival_max_rise]) / $step)}]
      if {$count > 0} {
        pad_clock_pin $iterm $count ${pass}_$round
        incr added $count
      }
    }
  }
}
puts [format "Padding pass %d, round %d: target %.1f ps, step %.1f ps, %d delay buffers" \
  $pass $round $target $step $added]
dict set result added $added
dict set result target $target
end_session
}

resize {
# Size the delay buffers and their drivers to the wires that the padding
# gave them. Only a driver whose loads see more slew than the target grows,
# by a step or two, which moves its sinks earlier by a few ps, well inside
# half a padding step.
puts "Clock drivers after padding: [size_clock_drivers $::env(CTS_SLEW_TARGET) $families] upsized"
end_session
}

fill {
# Fill the clk_ck branch past the root's whole steps. A root that takes whole
# steps only left 13.4 ps of the branch's 100 ps unused in the release 1.1
# run, and the padding below the root then put that delay into the clk_ck
# tree. Each finer delay cell is tried in front of the root buffer in turn,
# and the one that brings the branch closest to the balance without passing
# it or the branch limit is kept. The limit is read on the estimate, which
# gave the branch 2.3 ps more than the routed layout in that run.
proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc chain_delay {root head} {
  return [expr {[arrival [lindex [signal_inputs $root] 0]] - [arrival $head]}]
}

set root [dict get $root_buffers clk_ck]
set needed [expr {$cap - [dict get $::env(CTS_DEPTHS) clk_ck]}]
set trunk 0.0
foreach iterm [net_loads $branch_net] {
  if {[lsearch -exact $dividers [$iterm getInst]] >= 0} {
    set trunk [expr {max($trunk, [arrival $iterm])}]
  }
}

# Time the chain from the branch buffer's output
set head [$branch_net getFirstOutput]
set delay [chain_delay $root $head]
set branch [expr {[arrival [[output_net $root] getFirstOutput]] - $trunk}]
set allowed [expr {min($needed, $::env(CTS_BRANCH_LIMIT) - ($branch - $delay))}]
puts [format "Branch fill: branch %.1f ps, delay chain %.1f ps, allowed %.1f ps" $branch $delay $allowed]

# Add finer cells in front of the root, each time the slowest that still
# fits, and return them
proc add_finer {root head allowed count} {
  global pass
  lassign [$root getLocation] x y
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set best ""
    foreach cell $::env(CTS_FINE_DELAY_CELLS) {
      set input [lindex [signal_inputs $root] 0]
      set trial [clock_buffer $cell clock_clk_ck_fine_${pass}_trial [microns $x] [expr {[microns $y] + 2.0}] \
        [$input getNet] [list $input]]
      estimate_parasitics -placement
      set delay [chain_delay $root $head]
      if {$delay <= $allowed && ($best eq "" || $delay > $best_delay)} {
        set best $cell
        set best_delay $delay
      }
      remove_buffer $trial
    }
    if {$best eq ""} {
      break
    }
    set input [lindex [signal_inputs $root] 0]
    lappend added [clock_buffer $best clock_clk_ck_fine_${pass}_[llength $added] [microns $x] \
      [expr {[microns $y] + 2.0}] [$input getNet] [list $input]]
  }
  estimate_parasitics -placement
  return $added
}

# Try the whole steps with up to two finer cells, and one whole step fewer
# with up to three. A finer cell adds 14 to 19 ps here, so a remainder under
# that is filled only by trading a whole step for two finer cells.
set plans {}
foreach fewer {0 1} {
  set steps [lsort [lmap inst [$block getInsts] {
    if {[string match clock_clk_ck_delay_* [$inst getName]]} { $inst getName } else continue
  }]]
  if {$fewer > [llength $steps]} {
    break
  }
  set taken {}
  foreach name [lrange $steps [llength $steps]-$fewer end] {
    set inst [$block findInst $name]
    lappend taken [list $name [[$inst getMaster] getName]]
    remove_buffer $inst
  }
  set added [add_finer $root $head $allowed [expr {2 + $fewer}]]
  set plan_delay [chain_delay $root $head]
  puts [format "Branch fill: %d whole steps fewer and %s, delay chain %.1f ps" $fewer \
    [lmap inst $added {[$inst getMaster] getName}] $plan_delay]
  lappend plans [list $plan_delay $fewer [lmap inst $added {[$inst getMaster] getName}]]
  foreach inst $added {
    remove_buffer $inst
  }
  lassign [$root getLocation] x y
  foreach step $taken {
    set input [lindex [signal_inputs $root] 0]
    clock_buffer [lindex $step 1] [lindex $step 0] [microns $x] [expr {[microns $y] + 2.0}] \
      [$input getNet] [list $input]
  }
}

# Keep the longest chain that fits
lassign [lindex [lsort -real -decreasing -index 0 $plans] 0] plan_delay fewer cells
set steps [lsort [lmap inst [$block getInsts] {
  if {[string match clock_clk_ck_delay_* [$inst getName]]} { $inst getName } else continue
}]]
foreach name [lrange $steps [llength $steps]-$fewer end] {
  remove_buffer [$block findInst $name]
}
lassign [$root getLocation] x y
set index 0
foreach cell $cells {
  set input [lindex [signal_inputs $root] 0]
  clock_buffer $cell clock_clk_ck_fine_${pass}_$index [microns $x] [expr {[microns $y] + 2.0}] \
    [$input getNet] [list $input]
  incr index
}
estimate_parasitics -placement
set delay [chain_delay $root $head]
puts [format "Branch fill: %d whole steps fewer, %d finer cells, delay chain %.1f ps of %.1f" \
  $fewer [llength $cells] $delay $allowed]
dict set result added [llength $cells]
end_session
}

fit {
# Bring back the sinks that a delay buffer put past the target. A delay
# buffer that drives a long wire adds more than a step: in the release 1.1
# run one at the driver of a 45 um leaf wire added 48.6 ps and put
# entries.state[719]_reg 10.5 ps past the target. Each round takes the
# lowest delay or macro buffer above every sink past its limit, and moves it
# to the next faster size, or takes a delay buffer out at the fastest. No
# clk_ck sink may pass the divided clocks' latest sink. A session with
# CTS_FIT_EDIT at 0 only measures. Either way the result names each tree
# whose latest sink lies more than half a step past its limit, which the
# next balance pass takes up.
proc is_sink {inst output} {
  return [expr {[[$inst getMaster] isBlock] || $output eq "NULL" ||
    ([is_register $inst] && [$output getSigType] ne "CLOCK")}]
}

proc late_pads {net limit} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set output [output_net $inst]
    if {[is_sink $inst $output]} {
      continue
    }
    set below [late_pads $output $limit]
    if {[llength $below] > 0} {
      lappend found {*}$below
    } elseif {([string match clock_pad_* [$inst getName]] || [string match clock_macro_* [$inst getName]]) &&
        [latest_below $output] > $limit} {
      lappend found $inst
    }
  }
  return $found
}

# The nearest delay buffer above a cell, or an empty string
proc pad_above {inst} {
  while {true} {
    set input [lindex [clock_inputs $inst] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_pad_* [$inst getName]]} {
      return $inst
    }
  }
}

set target $::env(CTS_TARGET)
set edit $::env(CTS_FIT_EDIT)
set late {}
set divided [expr {max([latest_below [dict get $roots clk_h]], [latest_below [dict get $roots clk_q]])}]
set resized 0
set removed 0
dict for {clock net} $roots {
  set limit [expr {$clock eq "clk_ck" ? min($target, $divided) : $target}]
  set latest [latest_below $net]
  set pads [late_pads $net [expr {$limit + $::env(CTS_FIT_TOLERANCE)}]]
  puts [format "Fit round %d: %s latest %.1f ps, limit %.1f ps, %d delay buffers past it" \
    $::env(CTS_ROUND) $clock $latest $limit [llength $pads]]
  if {$latest - $limit > [delay_step] / 2.0 + $::env(CTS_FIT_TOLERANCE)} {
    lappend late $clock
  }
  if {!$edit} {
    continue
  }
  # Take a delay step off the root of a tree whose late sinks have no delay
  # or macro buffer above them. In the first trial of macro gates one
  # clk_q register, left far from its leaf with a leaf buffer of its own,
  # ended 17.7 ps past the target, and the root's four steps put it there.
  set steps [lmap inst [$block getInsts] {
    if {[string match clock_${clock}_delay_* [$inst getName]]} { set inst } else continue
  }]
  if {[llength $pads] == 0 && [llength $steps] > 0 &&
      $latest - $limit > [delay_step] / 2.0 + $::env(CTS_FIT_TOLERANCE)} {
    remove_buffer [lindex $steps end]
    puts [format "Fit round %d: %s root takes one delay step fewer" $::env(CTS_ROUND) $clock]
    incr removed
    continue
  }
  # Hand the turn of a macro buffer at its largest size to the nearest
  # delay buffer above it
  set done {}
  foreach inst $pads {
    set sizes $::env(CTS_MACRO_BUFFER_SIZES)
    if {[string match clock_macro_* [$inst getName]] &&
        [[$inst getMaster] getName] eq [lindex $sizes end]} {
      set inst [pad_above $inst]
    }
    if {$inst eq "" || $inst in $done} {
      continue
    }
    lappend done $inst
    set sizes $::env(CTS_FIT_SIZES)
    if {[string match clock_macro_* [$inst getName]]} {
      set sizes $::env(CTS_MACRO_BUFFER_SIZES)
    }
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < [llength $sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr resized
    } elseif {[string match clock_pad_* [$inst getName]]} {
      remove_buffer $inst
      incr removed
    }
  }
}
puts "Fit round $::env(CTS_ROUND): $resized delay buffers resized, $removed removed"
dict set result changed [expr {$resized + $removed}]
dict set result late $late
end_session
}

depth {
# Measure how deep the padded trees are without their delay buffers, and
# remove every delay buffer when the target lies half a step or more past
# that
set target $::env(CTS_TARGET)
set step [delay_step]
set depth 0.0
dict for {clock net} $roots {
  set natural [natural_below $net]
  foreach inst [$block getInsts] {
    if {[string match clock_${clock}_delay_* [$inst getName]] || [string match clock_${clock}_fine_* [$inst getName]]} {
      set natural [expr {$natural - [buffer_delay $inst]}]
    }
  }
  puts [format "Balance depth: %s %.1f ps without its delay buffers" $clock $natural]
  set depth [expr {max($depth, $natural)}]
  dict set result depths $clock $natural
}
dict set result depth $depth
dict set result step $step
dict set result removed 0
if {$target - $depth < $step / 2.0 && !$::env(CTS_FORCE)} {
  puts [format "Balance depth: target %.1f ps within half a step of the depth %.1f ps, kept" $target $depth]
  end_session
}
set removed 0
foreach inst [$block getInsts] {
  if {[is_balancing $inst]} {
    remove_buffer $inst
    incr removed
  }
}
puts [format "Balance depth: %d delay buffers removed, the second pass aims at %.1f ps" $removed $depth]
dict set result removed $removed
end_session
}

finish {
# Reorder the scan chains along the trees
source [file dirname [info script]]/scan_reorder.tcl

# Time the tree and the ports against it
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree
if {$::env(CTS_SNAPSHOT)} {
  write_stage 5_cts_tree
}

# Repair setup. Hold follows in a stage of its own.
keep_clock_nets 1
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
keep_clock_nets 0

# Legalize the repaired cells
legalize -retry
global_connect
estimate_parasitics -placement

# Keep every clock cell SLVT
set clock_cells [concat $dividers $divider_chain $muxes \
  [dict keys [clock_network [concat [list $master_net] [dict values $roots]]]]]
set swapped 0
foreach inst [lsort -unique $clock_cells] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swapped
  }
}
puts "Clock cells: [llength [lsort -unique $clock_cells]], $swapped moved to SLVT"

check_supply_pins
report_stage 5_cts
end_session
}
}
