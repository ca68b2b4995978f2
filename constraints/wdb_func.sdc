# wdb functional mode

set_units -time ps -capacitance fF

# clk_ck from the PHY
create_clock -name clk_ck -period 937.5 [get_ports clk_ck]
set_clock_uncertainty -setup 28.125 [get_clocks clk_ck]

# clk_h and clk_q
# Both are created on the divider flops, whose QN pins carry the clocks' own phase and drive only the
# test clock muxes. The source latency runs from the clk_ck port through the flop.
create_generated_clock -name clk_h -source [get_ports clk_ck] -master_clock clk_ck -divide_by 2 \
    [get_pins clocks.half_divider_reg/QN]
set_clock_uncertainty -setup 56.25 [get_clocks clk_h]
create_generated_clock -name clk_q -source [get_ports clk_ck] -master_clock clk_ck -divide_by 4 \
    [get_pins clocks.quarter_divider_reg/QN]
set_clock_uncertainty -setup 112.5 [get_clocks clk_q]

# clk_cfg, register port
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]

# Hold margin
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Test inputs held off
# test_mode low selects the divided clocks at the muxes, and scan_en low gives every flop its functional D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_ck clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# DFI and phase load, east edge
set ck_outside [at_mean_arrival clk_ck]
set dfi_inputs [get_ports -filter "direction == input" {dfi_* clk_sync}]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$ck_outside -max 609 $dfi_inputs
set_input_delay {*}$ck_outside -min 0 $dfi_inputs
set_output_delay {*}$ck_outside -max 609 $dfi_outputs
set_output_delay {*}$ck_outside -min 0 $dfi_outputs

# Ingress and forwarding, west edge
set h_outside [at_mean_arrival clk_h]
set front_inputs [get_ports -filter "direction == input" {fe_* fwd_*}]
set front_outputs [get_ports -filter "direction == output" {fe_* fwd_*}]
set_input_delay {*}$h_outside -max 845 $front_inputs
set_input_delay {*}$h_outside -min 0 $front_inputs
set_output_delay {*}$h_outside -max 845 $front_outputs
set_output_delay {*}$h_outside -min 0 $front_outputs

# Scheduler link, north edge
set q_outside [at_mean_arrival clk_q]
set sched_inputs [get_ports -filter "direction == input" sch_*]
set sched_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$q_outside -max 1500 $sched_inputs
set_input_delay {*}$q_outside -min 0 $sched_inputs
set_output_delay {*}$q_outside -max 1500 $sched_outputs
set_output_delay {*}$q_outside -min 0 $sched_outputs

# Register port, north edge
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Test ports
# scan_en and the scan ports carry no function here, but the flow lifts the case analysis on scan_en
# to repair the shift paths. scan_en arrives with the clock edge, so its tree to every SE pin has a
# whole clk_ck period. The scan ports keep half a period of their shift clock.
set_input_delay {*}$ck_outside 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ck_outside -max 468.75 $scan_inputs
set_input_delay {*}$ck_outside -min 0 $scan_inputs
set_output_delay {*}$ck_outside -max 468.75 $scan_outputs
set_output_delay {*}$ck_outside -min 0 $scan_outputs
set_input_delay {*}$cfg_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# clk_cfg crossings
# The request, the acknowledge and the words that they qualify cross between clk_cfg and clk_ck
# through two-flop synchronizers. Each crossing is held to one clk_ck period, so a word is settled
# before the synchronized request or acknowledge that qualifies it can be seen, and hold is not timed.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_ck]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ck]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ck] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_ck] -to [get_clocks clk_cfg]

# Asynchronous resets
# rst_n and cfg_rst_n clear the reset synchronizers and gate the handshake outputs at once, and are
# released through the synchronizers. Their assertion is held to one clk_ck period, and hold is not timed.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
