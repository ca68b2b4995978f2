# Quick timing of the synthesized netlist

set mode [expr {[info exists ::env(SYNTH_MODE)] ? $::env(SYNTH_MODE) : "func"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/wdb/1_synth.v"}]
puts "synth_sta: $mode mode on $netlist"

# Read the standard cells first, so that the session works in ps and fF
suppress_msg 1212
foreach lib [lsort [glob build/synth/lib/asap7sc7p5t_*_SS_*.lib]] {
    read_liberty $lib
}
read_liberty build/synth/lib/fakeregfile_128x64.lib
read_liberty build/synth/lib/fakeregfile_32x46.lib
read_verilog $netlist
link_design wdb
read_sdc constraints/wdb_$mode.sdc

# Report ideal-clock timing without wires
set report [file rootname $netlist]_sta_$mode.rpt
check_setup -verbose > $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {fanout} \
        -digits 1 >> $report
}

# Print the worst setup slack of each clock pair
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set path [find_timing_paths -from $from -to $to -path_delay max]
        if {[llength $path]} {
            puts "synth_sta: [get_name $from] to [get_name $to] setup slack [format %.1f [get_property [lindex $path 0] slack]] ps"
        }
    }
}
puts "synth_sta: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "synth_sta: report in $report"
