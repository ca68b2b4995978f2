# wdb scan shift mode

set_units -time ps -capacitance fF

# Shift clocks
create_clock -name clk_ck -period 10000 [get_ports clk_ck]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Test inputs held on
# test_mode high passes clk_ck through both clock muxes, so the clk_h and clk_q flops shift on clk_ck,
# and scan_en high selects every scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_ck clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports of the clk_cfg domain and its chain
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_outputs [get_ports -filter "direction == output" {cfg_* scan_out[7]}]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Every other port against clk_ck
set ck_outside [at_mean_arrival clk_ck]
set ck_inputs [get_ports -filter "direction == input" {fe_* sch_* dfi_* clk_sync scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ck_outputs [get_ports -filter "direction == output" {fe_* fwd_* sch_* dfi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ck_outside -max 5000 $ck_inputs
set_input_delay {*}$ck_outside -min 0 $ck_inputs
set_output_delay {*}$ck_outside -max 5000 $ck_outputs
set_output_delay {*}$ck_outside -min 0 $ck_outputs

# clk_cfg crossings
# The two shift clocks come from separate tester pins and no chain crosses between them. The functional
# crossings keep a bound of one shift period, and hold is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_ck]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_ck]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ck] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_ck] -to [get_clocks clk_cfg]

# Asynchronous resets
# rst_n and cfg_rst_n are held inactive by the tester while a chain shifts. Their paths keep a bound
# of one shift period, and hold is not timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
