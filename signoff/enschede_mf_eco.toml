# Metal-only ECO of the top (make eco-top) against its base database from make views. The
# settings below repeat those of signoff/enschede_mf.toml, which cannot be included because
# its [files] name the base, so a change there must be made here too.
include = ["signoff/enschede_mf.limits.toml", "flow/enschede_mf/bumps.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "lite_clk"]]

[vars]
base = "build/views/enschede_mf"
eco = "build/flow_top/results/asap7/enschede_mf/eco"
synth = "build/flow_top/results/asap7/enschede_mf/base/1_2_yosys.v"
tile = "build/flow_tile/results/asap7/mf_tile/base"
workload = "virus"

# Only the metal and via layers of signal routing may change. Cells, fill cells, supply
# straps on M8 and M9, pins and outline stay as in the base.
[frozen]
start = "${base}/enschede_mf.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]

[files]
synth = "${synth}"
odb = "${eco}/6_final.odb"
gds = "${eco}/6_final.gds"

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]

[[mode]]
name = "func"
sdc = ["flow/constraints/enschede_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/enschede_mf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/enschede_mf_mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/mf_sram_model.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "mf_tile"
lef = "${tile}/mf_tile.lef"
gds = "${tile}/6_final.gds"
lib = { slow = "${tile}/mf_tile_slow.lib", typical = "${tile}/mf_tile_typical.lib", fast = "${tile}/mf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by placement, so scan_out[35:32] are tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so the two low address bits are unused, and CTRL and MIN_LEN take only wdata[5:0] under wstrb[0]"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted and released through its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func", "mbist"]
reason = "AXI4-Lite reset, asserted and released through its three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset, released while tck is stopped; it reaches only TAP flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_mbist_request_sync.*"]
reason = "MBIST request level from the TAP into the core through a two-flop synchronizer; the core takes its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_status_sync.request*"]
to = ["u_mbist_status_sync.u_request_sync.*"]
reason = "status handshake request from tck into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_status_sync.acknowledge*"]
to = ["u_mbist_status_sync.u_acknowledge_sync.*"]
reason = "status handshake acknowledge from the core into tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_status_sync.hold*"]
to = ["u_mbist_status_sync.data_out*"]
reason = "MBIST status and busy word, held in the core from one acknowledge to the next request and taken in tck only once the acknowledge has passed its synchronizer"

[power]
workload = "test=${workload}"
from_ns = "${workload}_from_ns"
to_ns = "${workload}_to_ns"
