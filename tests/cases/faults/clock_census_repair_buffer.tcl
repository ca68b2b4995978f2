# deliberate test bug: a repair buffer, named as the resizer names its own, drives half the loads of a clock leaf net
#
#   FAULT_ODB=build/wdb/6_final.odb FAULT_OUTPUT=build/wdb/faults/clock_census/repair_buffer.odb \
#     openroad -no_init -exit tests/cases/faults/clock_census_repair_buffer.tcl
#   CLOCK_CENSUS_ODB=build/wdb/faults/clock_census/repair_buffer.odb openroad -no_init -exit scripts/clock_census.tcl
# clock_census must fail on the repair buffer.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Find a clock leaf net with two or more loads
set leaf NULL
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [llength [$net getITerms]] > 2} {
    set leaf $net
    break
  }
}
if {$leaf eq "NULL"} {
  puts "Fault: no clock leaf net with two or more loads"
  exit 1
}

# Move half of its loads behind the new buffer
set loads {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] wire99999]
set net [odb::dbNet_create $block net99999]
$net setSigType CLOCK
foreach iterm [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
  $iterm disconnect
  $iterm connect $net
}
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $net
$buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "Fault: wire99999 drives [expr {[llength $loads] / 2}] of [llength $loads] loads of [$leaf getName]"

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
