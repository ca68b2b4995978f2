# Hold repair, one session for each mode, class of paths and set of corners
#
# HOLD_IN and HOLD_OUT name the stage databases read and written,
# HOLD_CLASS the paths repaired (all, registers or ports, see repair_hold),
# HOLD_MODE the constraints (func or shift) and HOLD_MARGIN the margin in
# ps. FLOW_CORNERS gives the corners loaded. With HOLD_SPEF the session
# times the extracted wires of a routed database and leaves its new buffers
# to the ECO, which places and routes them; without it the buffers are
# legalized here. On extracted wires each session writes a SPEF in which
# the nets edited since routing take their placement estimate
# (HOLD_OUT_edited.spef), and the next session reads it.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extracted.tcl

# Each repair runs in a session of its own. The resizer keeps the hold
# buffers that it found in the session's first repair, so after the setup
# repair of the tree stage it used only BUFx2 and never the freed delay
# cells. The SDCs of the two modes are read in sessions of their own too,
# because switching them in one session crashed the timer.
# In the shift mode the test muxes pass clk_ck to the clk_h and clk_q trees
# without the dividers, and paths from those trees into the clk_ck tree
# launch about a divider delay earlier than in the functional mode.
set ::clock_tree_built 1
switch $::env(HOLD_MODE) {
  func {}
  shift {
    set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
  }
  default {
    utl::error FLW 71 "unknown mode $::env(HOLD_MODE)"
  }
}
set extracted [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""}]
set name $::env(HOLD_OUT)
set_dont_use $::env(PLACE_DONT_USE)
load_stage $build/$::env(HOLD_IN).odb
set_propagated_clock [all_clocks]
if {$extracted} {
  set spef $build/$::env(HOLD_SPEF)
  set routed [file rootname $spef].odb
  read_extracted [edited_spef $::env(HOLD_IN) $spef $routed]
} else {
  estimate_parasitics -placement
}
report_stage ${name}_before

set before [llength [[ord::get_db_block] getInsts]]
repair_hold $::env(HOLD_MARGIN) $::env(HOLD_CLASS)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "Hold, $::env(HOLD_MODE) mode, class $::env(HOLD_CLASS), corners $::corners: $added buffers added"

# Time the extracted wires again and put a delay cell in front of each
# endpoint still under the margin. The resizer estimates every net that it
# edits, one that it restores too, and in this session that net keeps the
# estimate. In the fifth closing run's shift-mode ECO session the estimate
# of the port net sch_rd_ready was 6.8 ps slower than its wire, the repair
# counted sched_link.read_accept_q_reg/D as mended without a cell on its
# path, and sign-off found it 5.8 ps short at FF. The nets whose pins the
# repairs changed have no wire that joins their new pins, so they are
# estimated by placement.
if {$extracted} {
  write_edited_spef $routed $spef $build/${name}_edited.spef
  read_extracted $build/${name}_edited.spef
  hold_exceptions $::env(HOLD_CLASS)
  set block [ord::get_db_block]
  set cell [lindex $::env(CTS_HOLD_CELLS) end]
  set mended {}
  foreach scene $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
      set slack [expr {[$path slack] * 1e12}]
      set pin [get_full_name [$path pin]]
      if {$slack >= $::env(HOLD_MARGIN) || $pin in $mended} {
        continue
      }
      if {[get_property [$path pin] is_port]} {
        puts [format "Hold on extracted wires: %s at %s, %.1f ps, a port, left" $pin $scene $slack]
        continue
      }
      lassign [[[sta::sta_to_db_pin [$path pin]] getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      unset_dont_use $cell
      insert_buffer -buffer_cell $cell -load_pins [$path pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_mend_[llength $mended] -net_name hold_mend_[llength $mended]_net
      set_dont_use $cell
      puts [format "Hold on extracted wires: %s at %s, %.1f ps, delay cell added" $pin $scene $slack]
      lappend mended $pin
    }
  }
  puts "Hold on extracted wires: [llength $mended] endpoints given a delay cell"

  # Time the delay cells' nets too, and leave the SPEF to the next session
  if {[llength $mended] > 0} {
    write_edited_spef $routed $spef $build/${name}_edited.spef
    read_extracted $build/${name}_edited.spef
    hold_exceptions $::env(HOLD_CLASS)
  }
  report_stage $name [list "Hold buffers added: $added" "Delay cells added: [llength $mended]"]
}

if {!$extracted} {
  legalize -retry
  global_connect
  check_supply_pins
  estimate_parasitics -placement
  report_stage $name [list "Hold buffers added: $added"]
}
write_stage $name
