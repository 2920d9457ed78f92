# bump feed points for the IR analysis come from flow/enschede_mf/bumps.toml (make top-bumps)
include = ["signoff/enschede_mf.limits.toml", "flow/enschede_mf/bumps.toml"]
design = "design.json"
# the flat top with eight tiles runs several times longer than a tile in every tool
patience = 3
related_clocks = [["clk", "lite_clk"]]

# Scan ports carry data only in shift. In func and mbist scan_in keeps the input stream's
# budget, and the SDC gives it a second cycle, since scan_en low keeps every scan flop on
# D. Nothing samples scan_out outside shift, so there its budget of 100 ps only keeps the
# port timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]

[files]
synth = "build/flow_top/results/asap7/enschede_mf/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/enschede_mf/base/6_final.odb"
gds = "build/flow_top/results/asap7/enschede_mf/base/6_final.gds"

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
lef = "build/flow_tile/results/asap7/mf_tile/base/mf_tile.lef"
gds = "build/flow_tile/results/asap7/mf_tile/base/6_final.gds"
lib = { slow = "build/flow_tile/results/asap7/mf_tile/base/mf_tile_slow.lib", typical = "build/flow_tile/results/asap7/mf_tile/base/mf_tile_typical.lib", fast = "build/flow_tile/results/asap7/mf_tile/base/mf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by placement, so scan_out[35:32] are tied low in the RTL"

# AXI4-Lite inputs that no register reads
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so the two low address bits are unused, and CTRL and MIN_LEN take only wdata[5:0] under wstrb[0]"

# resets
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

# tck crossings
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

# the virus run gives sign-off power and IR; -D workload=workload repeats both on the
# sustained run for its IR map
[vars]
workload = "virus"

[power]
workload = "test=${workload}"
from_ns = "${workload}_from_ns"
to_ns = "${workload}_to_ns"
