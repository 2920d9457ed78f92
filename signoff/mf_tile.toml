include = "signoff/mf_tile.limits.toml"
design = "designs/mf_tile.json"

[files]
synth = "build/flow_tile/results/asap7/mf_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/mf_tile/base/6_final.odb"
gds = "build/flow_tile/results/asap7/mf_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/mf_tile_shift.sdc"]

# The top guarantees the chunk data at least 40 ps, the chunk controls 30 ps and the
# block data, block valid and scan inputs 20 ps after the mean register clock (the boundary hold budget),
# so their minimum input delay may reach those figures.
[[timing.port]]
name = ["chunk_data*"]
modes = ["func"]
input_ns = [0.040, 0.700]

[[timing.port]]
name = ["chunk_*"]
modes = ["func"]
input_ns = [0.030, 0.700]

[[timing.port]]
name = ["blk_*", "scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.700]

[[timing.port]]
name = ["chunk_data*"]
modes = ["shift"]
input_ns = [0.040, 2.0]

[[timing.port]]
name = ["chunk_*"]
modes = ["shift"]
input_ns = [0.030, 2.0]

[[timing.port]]
name = ["blk_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.020, 2.0]

# tile ports keep the tile's share of the stage across its edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# memories of the top's bench, in which the tile is tested
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/mf_sram_model.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the flops are swapped to scan flops"

# the virus run gives sign-off power and IR; -D workload=workload repeats both on the
# sustained run for its IR map
[vars]
workload = "virus"

[power]
workload = "test=${workload}"
from_ns = "${workload}_from_ns"
to_ns = "${workload}_to_ns"
