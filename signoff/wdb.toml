# wdb sign-off configuration
include = "signoff/wdb.limits.toml"
design = "design.json"

[files]
synth = "build/wdb/1_synth.v"
odb = "build/wdb/6_final.odb"
gds = "build/wdb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdb_func.sdc", "constraints/wdb_clock_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdb_shift.sdc", "constraints/wdb_clock_slew.sdc"]

# own models with the LEF's pin names
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds the test inputs low"

# The register port's four-phase handshake at the ports, with the request
# held for several edges after its acknowledge (scripts/cfg_handshake.sh runs
# it alone, and on a planted fault)
[[extra_bench]]
top = "wdb_cfg_handshake_tb"
files = ["tests/wdb_cfg_handshake_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "bits 31 to 16 carry only the ID constant 0x5744, and these bits are 0 in it and in every other register"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field lies above bit 15"

# Crossings between clk_cfg and clk_ck, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.request_reg", "reg_port.ack_ck_reg"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_port.request_address[*]_reg", "reg_port.request_wdata[*]_reg", "reg_port.request_we_reg"]
reason = "request fields, held from the request's rise until its acknowledge, read in clk_ck only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["reg_port.read_data_ck[*]_reg"]
to = ["reg_port.cfg_rdata[*]_reg"]
reason = "read data, held in clk_ck from the acknowledge until the request falls, loaded in clk_cfg only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["clocks.reset_ck_sync.first_stage_reg", "clocks.reset_ck_sync.second_stage_reg", "clocks.rst_h_n_reg", "clocks.rst_q_n_reg"]
reason = "rst_n is asserted at once and released through the clk_ck synchronizer, then through one clk_q and one clk_h stage fed from it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["reg_port.cfg_reset_sync.first_stage_reg", "reg_port.cfg_reset_sync.second_stage_reg"]
reason = "cfg_rst_n is asserted at once and released through a two-flop clk_cfg synchronizer"

[[crossing]]
scheme = "reset"
from = ["clocks.reset_ck_sync.second_stage_reg"]
reason = "the clk_ck reset clears the clk_cfg synchronizer that holds register accesses off while the register file is in reset"

# Scan ports carry no function in func mode, where scan_en holds every SI
# pin off. The flow lifts that case to repair shift paths, so they keep the
# shift mode's half-period budget against their own clock and stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[power]
workload = "test=workload"
