# deliberate test bug: the trunk buffers become their regular-Vt twins, so every sink is late by the same amount
#
#   FAULT_ODB=build/wdb/6_final.odb FAULT_OUTPUT=build/wdb/faults/clock_report/slow_trunk.odb \
#     openroad -no_init -exit tests/cases/faults/clock_report_slow_trunk.tcl
#   CLOCK_ODB=build/wdb/faults/clock_report/slow_trunk.odb openroad -no_init -exit scripts/clock_report.tcl
# clock_report must fail on the trunk. With clock_report_slow_branch.tcl run
# on its output, it must fail on the margin left too. A Vt twin has the same
# outline and pins, so the routed wires still meet every pin.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Walk from the clk_ck port down the single-load buffers to the branch point
set net [[$block findBTerm clk_ck] getNet]
set swapped 0
while {1} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $name -> stem]} {
    break
  }
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    puts "Fault: $name of [$inst getName] has no regular-Vt twin"
    exit 1
  }
  puts "Fault: trunk buffer [$inst getName] is now ${stem}R"
  incr swapped
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$swapped == 0} {
  puts "Fault: the clk_ck port drives no trunk buffer"
  exit 1
}

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
