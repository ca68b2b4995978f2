# Synthesis of wdb

yosys -import
set start_time [clock seconds]

# Use a short temporary path, since ABC hangs on a long one when TERM is unset
set ::env(TMPDIR) /tmp

# Keep scratch files apart from other runs
set scratch build/synth/work.[pid]
file mkdir $scratch

# Unpack run-time copies of the SS libraries
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dir build/synth/lib
file mkdir $lib_dir
proc unpacked {name} {
    set source $::kit_lib/$name
    set target $::lib_dir/[file rootname [file tail $name]]
    if {[file extension $name] ne ".gz"} {
        set target $::lib_dir/$name
    }
    if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
        if {[file extension $name] eq ".gz"} {
            exec gzip -dc $source > $target.[pid]
        } else {
            file copy -force $source $target.[pid]
        }
        file rename -force $target.[pid] $target
    }
    return $target
}

set vt_libs {}
foreach vt {LVT RVT SLVT} {
    dict set vt_libs $vt [list \
        [unpacked asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] \
        [unpacked asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] \
        [unpacked asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] \
        [unpacked asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz] \
        [unpacked asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]]
}
set macro_libs [list [unpacked fakeregfile_128x64.lib] [unpacked fakeregfile_32x46.lib]]

# Read kit cells and macros as black boxes
foreach lib [concat {*}[dict values $vt_libs] $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Count the cells of a selection by type
package require json
proc cell_types {selection} {
    tee -q -o $::scratch/stat.json stat -json $selection
    set channel [open $::scratch/stat.json]
    set types [dict get [json::json2dict [read $channel]] modules \\wdb num_cells_by_type]
    close $channel
    return $types
}

# Read the RTL in design order
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set ways [expr {[info exists ::env(SYNTH_WAYS)] ? $::env(SYNTH_WAYS) : 8}]
log "synth: WAYS=$ways, [llength [dict get $design files]] RTL files"
read_slang --top wdb -G WAYS=$ways --no-implicit-memories --ignore-assertions \
    {*}[dict get $design files]
hierarchy -check -top wdb

# Keep the slot counter's copy of clk_sync apart from the divider's own
# Both registers load clk_sync, and merged they would clock the slot phase from the divider.
select -set phase_registers w:*.sync_load w:*.slot_sync %u {%ci1:+[Q]} {t:$dff} %i
select -assert-count 2 @phase_registers
setattr -set keep 1 @phase_registers

# Synthesize flat, leaving ABC for later
synth -top wdb -flatten -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top wdb -flatten -noabc -run fine:check

# Name every flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*SDFF*
opt_clean -purge

# Map flops to LVT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty [lindex [dict get $vt_libs LVT] 0] {*}$dont_use_args
opt -purge

# Select the clock flops and the registers that feed them
# They stay plain flops outside the chains, because in test mode the muxes bypass them and the clock
# flops' outputs are clocks.
select -set divider c:*.half_divider_reg c:*.quarter_divider_reg \
    c:*.half_phase_reg c:*.quarter_phase_reg c:*.sync_load_reg %u %u %u %u
select -assert-count 5 @divider

# Move the clock flops and the registers that feed them to SLVT
chtype -map DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL @divider
select -assert-count 5 @divider t:DFFHQNx1_ASAP7_75t_SL %i

# Swap plain flops for scan flops
# SI takes the flop's own QN until the chains are stitched after placement, so every output already
# carries the one scan load that a chain gives it and no tie net reaches thousands of pins.
set scan_map $scratch/scan_map.v
set channel [open $scan_map w]
foreach suffix {L R SL} {
    foreach size {1 2 3} {
        puts $channel "module DFFHQNx${size}_ASAP7_75t_$suffix (output QN, input CLK, input D);"
        puts $channel "  SDFHx${size}_ASAP7_75t_$suffix _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(QN), .QN(QN));"
        puts $channel "endmodule"
    }
}
close $channel
techmap -map $scan_map t:DFFHQN* @divider %d

# Tie every scan enable to scan_en
set scan_flops [tee -q -s result.string select -list t:SDFH*]
yosys cd wdb
foreach flop [split [string trim $scan_flops] "\n"] {
    connect -port [string range $flop 4 end] SE scan_en
}
yosys cd
log "synth: [llength [split [string trim $scan_flops] "\n"]] scan flops after [expr {[clock seconds] - $start_time}] s"

# Map logic to LVT and RVT against the clk_ck period
# ORFS's abc_area.script maps for delay despite its name, and it closes more of the clk_ck paths
# than abc_speed.script does, for a tenth more cells.
set map_libs [concat [dict get $vt_libs LVT] [dict get $vt_libs RVT]]
set abc_constraints $scratch/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -D 937 -constr $abc_constraints \
    {*}[concat {*}[lmap lib $map_libs {list -liberty $lib}]] {*}$dont_use_args
log "synth: logic mapped after [expr {[clock seconds] - $start_time}] s"

# Clean up the netlist
splitnets
opt_clean -purge

# Check that each clock flop drives its mux's A1 and nothing else
# The generated clocks are created on these QN pins, so a gate or a second load there would sit inside
# the clock's source path.
foreach divided {half quarter} {
    select -set clock_net c:*.${divided}_divider_reg {%co1:+[QN]} w:* %i
    select -assert-count 1 @clock_net
    select -assert-none @clock_net x:* %i
    select -assert-count 1 @clock_net %co1 @clock_net %d
    select -assert-count 1 @clock_net {%co1:+[A1]} c:*.${divided}_mux.and_or %i
}

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -mapped -assert

# Write the netlist and the cell report
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/wdb/1_synth.v"}]
set cell_report [file rootname $netlist].stat
file mkdir [file dirname $netlist]
tee -q -o $cell_report stat {*}[concat {*}[lmap lib [concat {*}[dict values $vt_libs] $macro_libs] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Count cells by kind and Vt
set by_type [cell_types *]
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 inverters 0 macros 0 L 0 R 0 SL 0]
dict for {type count} $by_type {
    dict incr counts cells $count
    switch -glob $type {
        SDFH* { dict incr counts flops $count; dict incr counts scan_flops $count }
        DFF* { dict incr counts flops $count }
        BUF* { dict incr counts buffers $count }
        INV* { dict incr counts inverters $count }
        fakeregfile* { dict incr counts macros $count }
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> vt]} {
        dict incr counts $vt $count
    }
}
set channel [open $cell_report a]
puts $channel "\n=== wdb, WAYS=$ways ==="
dict for {name count} $counts {
    puts $channel [format "%-12s %7d" $name $count]
    log "synth: $name $count"
}
puts $channel [format "%-12s %7d" seconds [expr {[clock seconds] - $start_time}]]
close $channel
log "synth: done in [expr {[clock seconds] - $start_time}] s"
file delete -force $scratch
