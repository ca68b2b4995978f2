# Scan chain stitching

# Keep the names in a namespace of their own, since the placement step
# sources this file among its own variables
namespace eval scan_stitch {

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chain_file $::env(FLOW_BUILD)/scan_chains.txt
  set chain_count 8
  set config_chain 7
  puts "Scan: stitching $chain_count chains in [$block getName]"

  proc scan_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
      set port [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$port eq "NULL"} {
      utl::error FLW 40 "no port $name"
    }
    return $port
  }

  proc port_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
      $port connect $net
    }
    return $net
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc is_port {object} {
    return [string match *_p_odb__dbBTerm $object]
  }

  # Return the instance pin or port that drives a net
  proc net_driver {net} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return $port
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        return $pin
      }
    }
    return NULL
  }

  proc net_has_loads {net} {
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        return 1
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    return 0
  }

  # Remove the buffers and tie cells left driving nothing, and their nets
  proc sweep_net {net} {
    if {$net eq "NULL" || [net_has_loads $net]} {
      return 0
    }
    set removed 0
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![is_port $driver]} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach input $inputs {
          incr removed [sweep_net $input]
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    return $removed
  }

  # Name the clock that reaches a register's clock pin. Buffers and clock
  # gates are passed, the test muxes name the divided clocks, and any
  # inversion is refused because every chain shifts on rising edges.
  proc clock_of {pin} {
    set divided_clocks {*half_mux* clk_h *quarter_mux* clk_q}
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        return ""
      }
      if {[is_port $driver]} {
        return [$driver getName]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      foreach {pattern clock} $divided_clocks {
        if {[string match $pattern [$inst getName]]} {
          return $clock
        }
      }
      switch -glob $master {
        ICG* { set net [[$inst findITerm CLK] getNet] }
        BUF* - HB* - CKBUF* { set net [[$inst findITerm A] getNet] }
        default { return "" }
      }
    }
    return ""
  }

  # Sort the registers. The clock flops and the registers that feed them stay
  # out of the chains, because the clock flops' outputs are the divided clocks,
  # and the reset synchronizers have asynchronous clears that no scan flop offers.
  set divider_flops {*half_divider_reg *quarter_divider_reg *half_phase* *quarter_phase* *sync_load*}
  set domains {clk_ck clk_h clk_q clk_cfg}
  foreach domain $domains {
    dict set flops $domain {}
  }
  set excluded {}
  set unexpected {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
      set clock [clock_of [$inst findITerm CLK]]
      if {$clock ni $domains} {
        utl::error FLW 41 "scan flop $name is clocked by '$clock', not by clk_ck, clk_h, clk_q or clk_cfg"
      }
      dict lappend flops $clock $inst
    } elseif {[string match DFFASRHQN* $master]} {
      lappend excluded "$name (reset synchronizer)"
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      set divider 0
      foreach pattern $divider_flops {
        if {[string match $pattern $name]} {
          set divider 1
        }
      }
      if {$divider} {
        lappend excluded "$name (divider)"
      } else {
        lappend unexpected "$name ($master)"
      }
    }
  }
  if {[llength $unexpected] > 0} {
    utl::error FLW 42 "[llength $unexpected] registers have no scan twin: [lrange $unexpected 0 9]"
  }
  puts "Scan: [llength $excluded] registers left out of the chains"
  foreach entry [lsort $excluded] {
    puts "  $entry"
  }

  # Pair each synchronizer's first stage with its second stage, so that the
  # chain goes on from the first stage into the second and never ends on it
  set units {}
  foreach domain $domains {
    set names {}
    foreach inst [dict get $flops $domain] {
      dict set names [$inst getName] $inst
    }
    set paired {}
    foreach inst [dict get $flops $domain] {
      set name [$inst getName]
      if {[string match *first_stage* $name]} {
        set second_name [string map {first_stage second_stage} $name]
        if {![dict exists $names $second_name]} {
          utl::error FLW 43 "synchronizer stage $name has no scan flop $second_name in $domain"
        }
        set unit [list $inst [dict get $names $second_name]]
        lappend paired $second_name
      } elseif {[string match *second_stage* $name]} {
        continue
      } else {
        set unit [list $inst]
      }
      dict lappend units $domain [list {*}[centre $inst] $unit]
    }
    foreach inst [dict get $flops $domain] {
      if {[string match *second_stage* [$inst getName]] && [$inst getName] ni $paired} {
        dict lappend units $domain [list {*}[centre $inst] [list $inst]]
      }
    }
    if {![dict exists $units $domain]} {
      dict set units $domain {}
    }
    puts [format "Scan: %-7s %5d scan flops, %d synchronizer pairs" $domain \
      [llength [dict get $flops $domain]] [llength $paired]]
  }

  # Share chains 0 to 6 among the three synchronous domains in proportion to
  # their flops, by largest remainder, and give clk_cfg the last chain
  set synchronous {clk_ck clk_h clk_q}
  set total 0
  foreach domain $synchronous {
    incr total [llength [dict get $flops $domain]]
  }
  set shared [expr {$chain_count - 1}]
  set given 0
  set remainders {}
  foreach domain $synchronous {
    set share [expr {double($shared) * [llength [dict get $flops $domain]] / $total}]
    set count [expr {max(int($share), [llength [dict get $flops $domain]] > 0 ? 1 : 0)}]
    dict set chains_of $domain $count
    incr given $count
    lappend remainders [list $domain [expr {$share - $count}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $shared} {
      break
    }
    dict incr chains_of [lindex $entry 0]
    incr given
  }
  while {$given > $shared} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains_of] 0]
    dict incr chains_of $largest -1
    incr given -1
  }
  dict set chains_of clk_cfg 1

  # Order one group of flops as a U that starts and ends at the south: up
  # through the west half and down through the east half, each half as a
  # serpentine of horizontal bands
  proc serpentine {group upward dbu} {
    if {[llength $group] == 0} {
      return {}
    }
    set xs [lsort -integer [lmap unit $group {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $group {lindex $unit 1}]]
    set width [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) / double($dbu))}]
    set height [expr {max(1.0, ([lindex $ys end] - [lindex $ys 0]) / double($dbu))}]
    set band [expr {min(10.0, max(0.54, sqrt(3.0 * $width * $height / [llength $group])))}]
    set keyed {}
    foreach unit $group {
      lassign $unit x y
      set row [expr {int(($y - [lindex $ys 0]) / ($band * $dbu))}]
      if {!$upward} {
        set row [expr {-$row}]
      }
      set key [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $row $key $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }

  proc u_order {group dbu} {
    set sorted [lsort -integer -index 0 $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1 $dbu] \
      [serpentine [lrange $sorted $half end] 0 $dbu]]
  }

  # Cut each domain into vertical strips of equal flop count, west to east
  set chains {}
  set chain_domain {}
  set next_chain 0
  foreach domain $domains {
    set sorted [lsort -integer -index 0 [dict get $units $domain]]
    set count [dict get $chains_of $domain]
    if {$count == 0} {
      continue
    }
    set flop_total [llength [dict get $flops $domain]]
    set strip {}
    set filled 0
    set strips {}
    foreach unit $sorted {
      lappend strip $unit
      incr filled [llength [lindex $unit 2]]
      if {[llength $strips] < $count - 1 && $filled >= ([llength $strips] + 1) * $flop_total / double($count)} {
        lappend strips $strip
        set strip {}
      }
    }
    lappend strips $strip
    foreach strip $strips {
      set chain [expr {$domain eq "clk_cfg" ? $config_chain : $next_chain}]
      if {$domain ne "clk_cfg"} {
        incr next_chain
      }
      set order {}
      foreach unit [u_order $strip $dbu] {
        lappend order {*}[lindex $unit 2]
      }
      dict set chains $chain $order
      dict set chain_domain $chain $domain
    }
  }
  if {$next_chain != $config_chain} {
    utl::error FLW 44 "synchronous domains fill $next_chain chains, expected $config_chain"
  }

  # Tie every scan enable to scan_en
  set enable_net [port_net [scan_port scan_en]]
  set enables 0
  dict for {chain order} $chains {
    foreach inst $order {
      set pin [$inst findITerm SE]
      set net [$pin getNet]
      set root $net
      while {$root ne "NULL" && $root ne $enable_net} {
        set driver [net_driver $root]
        if {$driver eq "NULL" || [is_port $driver] ||
            ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
          set root NULL
          break
        }
        set root [[[$driver getInst] findITerm A] getNet]
      }
      if {$root eq "NULL"} {
        $pin disconnect
        $pin connect $enable_net
        incr enables
      }
    }
  }
  puts "Scan: $enables scan enables moved to scan_en"

  # Stitch each chain from scan_in through the flops to scan_out. Where the
  # port already has its own buffer, the chain starts behind it.
  set removed 0
  dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set previous [port_net [scan_port "scan_in\[$chain\]"]]
    set loads {}
    foreach pin [$previous getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffered [[[lindex $loads 0] getInst] findITerm Y]
      if {[$buffered getNet] ne "NULL"} {
        set previous [$buffered getNet]
      }
    }
    set length 0.0
    set last_point [lrange [[scan_port "scan_in\[$chain\]"] getFirstPinLocation] 1 2]
    foreach inst $order {
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $previous
      if {$old ne "NULL"} {
        incr removed [sweep_net $old]
      }
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      set point [centre $inst]
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) +
        abs([lindex $point 1] - [lindex $last_point 1])}]
      set last_point $point
    }

    # Drive scan_out from the last QN, through the buffer that held it low
    set port [scan_port "scan_out\[$chain\]"]
    set old [$port getNet]
    set driver [expr {$old eq "NULL" ? "NULL" : [net_driver $old]}]
    if {$driver ne "NULL" && ![is_port $driver] &&
        [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tied [$input getNet]
      $input disconnect
      $input connect $previous
      incr removed [sweep_net $tied]
    } else {
      $port disconnect
      $port connect $previous
      incr removed [sweep_net $old]
    }
    set out_point [lrange [$port getFirstPinLocation] 1 2]
    set length [expr {$length + abs([lindex $out_point 0] - [lindex $last_point 0]) +
      abs([lindex $out_point 1] - [lindex $last_point 1])}]
    puts [format "Scan: chain %d %-7s %5d flops, %6.0f um estimated" $chain \
      [dict get $chain_domain $chain] [llength $order] [expr {$length / $dbu}]]
  }
  puts "Scan: $removed tie and buffer cells removed"

  # Walk each chain back from scan_out and compare it with the plan
  proc previous_flop {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && ![is_port $driver]} {
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return NULL
      }
      set driver [net_driver [[$inst findITerm A] getNet]]
    }
    return $driver
  }

  set lengths {}
  dict for {chain order} $chains {
    set port [scan_port "scan_out\[$chain\]"]
    set walked {}
    set node [previous_flop [$port getNet]]
    while {$node ne "NULL" && ![is_port $node]} {
      lappend walked $node
      if {[llength $walked] > [llength $order]} {
        break
      }
      set node [previous_flop [[$node findITerm SI] getNet]]
    }
    if {$node ne [scan_port "scan_in\[$chain\]"] ||
        [lreverse $walked] ne $order} {
      utl::error FLW 45 "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] as stitched"
    }
    if {[string match *first_stage* [[lindex $order end] getName]]} {
      utl::error FLW 46 "chain $chain ends on the synchronizer stage [[lindex $order end] getName]"
    }
    dict set lengths $chain [llength $order]
  }

  # Write the chain list with the netlist's instance names. Each SDFH flop
  # inverts, so the flop at position i (from 0) holds scan_in inverted i
  # times and shows it on QN inverted once more.
  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  puts $channel "# chain order instance parity"
  puts $channel "# parity: 1 where the flop's QN is scan_in inverted"
  dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    puts $channel "# chain $chain clock [dict get $chain_domain $chain] length [llength $order] scan_out_parity [expr {[llength $order] % 2}]"
  }
  dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set position 0
    foreach inst $order {
      puts $channel "$chain $position [string map {\\ {}} [$inst getName]] [expr {($position + 1) % 2}]"
      incr position
    }
  }
  close $channel

  set synchronous_lengths [lmap chain {0 1 2 3 4 5 6} {dict get $lengths $chain}]
  puts [format "Scan: chains 0-6 hold %d to %d flops, chain 7 holds %d" \
    [tcl::mathfunc::min {*}$synchronous_lengths] [tcl::mathfunc::max {*}$synchronous_lengths] \
    [dict get $lengths 7]]
  puts "Scan: chain list $chain_file"
}
