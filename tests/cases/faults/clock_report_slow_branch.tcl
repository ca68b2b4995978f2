# deliberate test bug: the clk_ck branch buffers become their regular-Vt twins, so every clk_ck sink below the branch point is late
#
#   FAULT_ODB=build/wdb/6_final.odb FAULT_OUTPUT=build/wdb/faults/clock_report/slow_branch.odb \
#     openroad -no_init -exit tests/cases/faults/clock_report_slow_branch.tcl
#   CLOCK_ODB=build/wdb/faults/clock_report/slow_branch.odb openroad -no_init -exit scripts/clock_report.tcl
# clock_report must fail on the clk_ck branch and tree. The divided clocks'
# bypass chains, which also leave the branch point, go into a clock mux and
# keep their cells.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the branch point at the divider flop's clock pin
set divider [$block findInst clocks.half_divider_reg]
if {$divider eq "NULL"} {
  puts "Fault: no divider flop clocks.half_divider_reg"
  exit 1
}
set branch [[$divider findITerm CLK] getNet]

# Collect each buffer chain from the branch point that ends on a net that
# fans out, which only the clk_ck tree's does
set chain {}
foreach start [$branch getITerms] {
  if {![$start isInputSignal]} {
    continue
  }
  set cells {}
  set iterm $start
  while {1} {
    set inst [$iterm getInst]
    if {![regexp {^BUF.*_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} {
      set cells {}
      break
    }
    lappend cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    set loads [lmap pin [$net getITerms] {
      if {[$pin isInputSignal]} { set pin } else continue
    }]
    if {[llength $loads] != 1} {
      break
    }
    set iterm [lindex $loads 0]
  }
  lappend chain {*}$cells
}
if {[llength $chain] == 0} {
  puts "Fault: no buffer chain from [$branch getName] to the clk_ck tree"
  exit 1
}

# Swap the chain to regular Vt
foreach inst $chain {
  set name [[$inst getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem
  set twin [$db findMaster ${stem}R]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    puts "Fault: $name of [$inst getName] has no regular-Vt twin"
    exit 1
  }
  puts "Fault: branch buffer [$inst getName] is now ${stem}R"
}

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
