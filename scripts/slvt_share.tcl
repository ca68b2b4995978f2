# SLVT share of cells

set limit_pct 25.0

proc fail {message} {
  puts "slvt_share: FAIL, $message"
  exit 1
}

if {![info exists ::env(SLVT_INPUT)]} {
  fail "set SLVT_INPUT to a database (.odb) or a netlist (.v)"
}
set input $::env(SLVT_INPUT)
if {![file exists $input]} {
  fail "$input does not exist"
}

# Read the design
puts "slvt_share: reading $input"
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef/fakeregfile_128x64.lef
  read_lef $lef/fakeregfile_32x46.lef
  suppress_message ORD 2011
  if {[catch {read_verilog $input; link_design wdb} message]} {
    fail "cannot link $input: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no design"
}

# Count logic cells by threshold voltage. Macros, taps, fill and decaps
# carry no logic, so they are left out of the share.
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  switch -regexp -matchvar match [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt_share: $cells logic cells; $macros macros and $physical physical-only cells not counted"
if {$cells == 0} {
  fail "no logic cells in $input"
}

# Report the share of each flavour
dict for {vt count} $counts {
  puts [format "  %-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {[dict get $counts other] > 0} {
  fail "[dict get $counts other] cells of no ASAP7 flavour"
}
if {$share > $limit_pct} {
  fail [format "SLVT share %.2f%% is over the specification's %.0f%%" $share $limit_pct]
}
puts [format "slvt_share: PASS, SLVT share %.2f%% (limit %.0f%%)" $share $limit_pct]
